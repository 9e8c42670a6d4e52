# prach: RTL to placement, checks and sign-off

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD = build/flow
RESULTS = $(BUILD)/results/asap7/prach/base
OBJECTS = $(BUILD)/objects/asap7/prach/base
LOGS = $(BUILD)/logs/asap7/prach/base
REPORTS = $(BUILD)/reports/asap7/prach/base
RTL_FILE_LIST ?= rtl/files.f

# The platform sets its own list, so ours goes on the command line. The flow's
# steps run one at a time (-j1), whatever the jobs of the make that calls it.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) RTL_FILE_LIST=$(RTL_FILE_LIST) DONT_USE_CELLS="$(DONT_USE)"
STAGE = python3 flow/stage.py

RTL_FILES := $(shell sed -e 's@//.*@@' -e 's/\#.*//' $(RTL_FILE_LIST))
CONSTRAINTS = $(wildcard constraints/*.sdc) flow/prach_flow.sdc
SYNTH_INPUTS = $(RTL_FILE_LIST) $(RTL_FILES) $(CONSTRAINTS) flow/synth.mk flow/synth.tcl
FLOORPLAN_INPUTS = $(BUILD)/stamps/synth.sha256 flow/floorplan.py flow/scan_swap.tcl flow/pdn.tcl flow/config.mk
PLACE_INPUTS = $(BUILD)/stamps/floorplan.sha256 flow/scan_stitch.tcl flow/config.mk

PLACED = $(RESULTS)/3_3_place_gp.odb
RESIZED = $(RESULTS)/3_4_place_resized.odb

.PHONY: synth floorplan place ci bench signoff-early check-floorplan check-constraints timing-place picture picture-final scan-sim clean-flow \
  bumps cts check-clocks grt route eco finish views signoff signoff-run own-checks $(OWN_CHECKS)

synth:
	$(STAGE) synth --key "$(DONT_USE)" --inputs $(SYNTH_INPUTS) --outputs $(RESULTS)/1_synth.odb -- \
	  $(ORFS) clean_synth synth

floorplan: synth
	$(STAGE) floorplan --inputs $(FLOORPLAN_INPUTS) --outputs $(RESULTS)/2_floorplan.odb -- \
	  sh -c 'python3 flow/floorplan.py --tcl $(OBJECTS) && $(ORFS) do-floorplan'

place: floorplan
	$(STAGE) place --inputs $(PLACE_INPUTS) --outputs $(PLACED) -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Checks on the placed design
check-floorplan: place
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan \
	  FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_ODB=$(PLACED)

SDC_CHECKS = flow/prach_flow.sdc constraints/prach_func.sdc constraints/prach_shift.sdc constraints/prach_capture.sdc

check-constraints: $(foreach sdc,$(SDC_CHECKS),check-sdc-$(basename $(notdir $(sdc))))

check-sdc-%: place
	$(ORFS) run RUN_SCRIPT=scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$* \
	  CHECK_ODB=$(PLACED) CHECK_SDC=$(filter %/$*.sdc,$(SDC_CHECKS))

# Worst paths after placement and design repair, per mode
timing-place: place
	$(STAGE) resize --inputs $(BUILD)/stamps/place.sha256 --outputs $(RESIZED) -- $(ORFS) do-3_4_place_resized
	for mode in func capture shift; do \
	  $(ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	    REPORT_ODB=$(RESIZED) REPORT_MODE=$$mode REPORT_FILE=$(REPORTS)/timing_$$mode.txt || exit 1; \
	done
	cat $(REPORTS)/timing_*.txt

# Shift through every chain on the scan-inserted netlist
scan-sim: place
	verify/scan/run.sh $(PLACED)

# README picture of the placed design
picture: place
	PLACED_ODB=$(PLACED) PLACEMENT_TXT=$(REPORTS)/placement.txt openroad -no_splash -exit scripts/dump_placement.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(REPORTS)/placement.txt doc/images/placed.png

# README picture of the final routed database
picture-final: finish
	PLACED_ODB=$(FINAL) PLACEMENT_TXT=$(REPORTS)/placement_final.txt openroad -no_splash -exit scripts/dump_placement.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(REPORTS)/placement_final.txt doc/images/final.png

# Clock tree, from the global placement through resize and detailed placement
CTS_INPUTS = $(BUILD)/stamps/place.sha256 flow/pre_cts.tcl flow/post_cts.tcl flow/hold_cells.tcl flow/config.mk flow/route.mk
CLOCK_TREE = $(RESULTS)/4_1_cts.odb

cts: place
	$(STAGE) cts --inputs $(CTS_INPUTS) --outputs $(CLOCK_TREE) -- \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts

# Insertion, skew, port registers, clock slew and worst slack per mode and
# corner. Each corner gets a session of its own, because with the slow and fast
# corners loaded together the fast corner's hold was timed on slow delays.
# Arguments: log name, database, parasitics (empty before routing), report.
define clock_checks
	mkdir -p $(dir $(4)) && rm -f $(4)
	status=0; \
	for mode in func shift capture; do \
	  for corner in slow fast typical; do \
	    $(ORFS) run RUN_SCRIPT=scripts/check_clocks.tcl RUN_LOG_NAME_STEM=$(1)_$${mode}_$$corner \
	      CHECK_ODB=$(2) CHECK_SPEF=$(3) CHECK_MODE=$$mode CHECK_CORNERS=$$corner \
	      CHECK_REPORT=$(4) || status=1; \
	  done; \
	done; \
	cat $(4); \
	exit $$status
endef

# Another build's databases can be checked with CLOCKS_RESULTS set to its
# results folder. The flow stages run only for this build's own.
CLOCKS_RESULTS ?= $(RESULTS)
CHECK_CLOCKS_REPORT ?= $(REPORTS)/clocks.txt
CLOCKS_REPORT ?= $(REPORTS)/clocks_final.txt
CLOCKS_OWN = $(filter $(RESULTS),$(CLOCKS_RESULTS))

check-clocks: $(if $(CLOCKS_OWN),cts)
	$(call clock_checks,check_clocks,$(CLOCKS_RESULTS)/4_1_cts.odb,,$(CHECK_CLOCKS_REPORT))

# Global routing with repair, then detailed routing and filler cells. The
# router runs on 12 threads, pinned like the rest of the flow.
ROUTE_INPUTS = $(BUILD)/stamps/cts.sha256 flow/route.mk flow/pre_grt.tcl flow/hold_cells.tcl
GLOBAL_ROUTE = $(RESULTS)/5_1_grt.odb
ROUTED = $(RESULTS)/5_route.odb
FINAL = $(RESULTS)/6_final.odb
FINAL_GDS = $(RESULTS)/6_final.gds

grt: cts
	$(STAGE) grt --inputs $(ROUTE_INPUTS) --outputs $(GLOBAL_ROUTE) -- \
	  $(ORFS) do-4_cts do-5_1_grt

route: grt
	$(STAGE) route --inputs $(BUILD)/stamps/grt.sha256 --outputs $(ROUTED) -- \
	  $(ORFS) NUM_CORES=12 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database: timing repair with extracted parasitics where
# setup or hold fails, routed incrementally. Writes 6_1_fill.odb in place of
# the flow's fill step, which only copies the database on this kit.
ECO = $(RESULTS)/6_1_fill.odb

ECO_REPAIR ?= 1

eco: route
	$(STAGE) eco --key "repair=$(ECO_REPAIR)" --inputs $(BUILD)/stamps/route.sha256 flow/eco.tcl flow/extract.tcl flow/hold_cells.tcl \
	  --outputs $(ECO) -- $(ORFS) NUM_CORES=12 ECO_REPAIR=$(ECO_REPAIR) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# The final database, netlist, DEF and SPEF, and the GDS
finish: eco
	$(STAGE) finish --inputs $(BUILD)/stamps/eco.sha256 --outputs $(FINAL) $(FINAL_GDS) -- \
	  $(ORFS) do-6_final.sdc do-6_report do-gds

# Hand-off views: GDS, LEF, Liberty at each corner (a session each), the
# scan-inserted netlist, SPEF and the SDC of each mode
VIEWS = $(BUILD)/views

# $(1) flow command, $(2) results folder, $(3) views folder
define write_views
	rm -rf $(3) && mkdir -p $(3)
	for corner in lef slow fast typical; do \
	  $(1) run RUN_SCRIPT=flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	    VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef VIEW_DIR=$(3) || exit 1; \
	done
	cp $(2)/6_final.gds $(3)/prach.gds
	cp $(2)/6_final.v $(3)/prach.v
	for corner in SS TT FF; do cp $(2)/6_final.spef $(3)/prach_$$corner.spef; done
	for mode in func shift capture; do \
	  $(1) run RUN_SCRIPT=flow/write_views.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode VIEW_CORNER=sdc VIEW_MODE=$$mode \
	    VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef VIEW_DIR=$(3) || exit 1; \
	done
	ls -l $(3)
endef

views: finish
	$(call write_views,$(ORFS),$(RESULTS),$(VIEWS))

# IR feed points of the bump sites, read from the floorplan's M9 straps
bumps: floorplan
	BUMP_ODB=$(RESULTS)/2_floorplan.odb openroad -no_splash -exit scripts/bump_sources.tcl > signoff/prach.bumps.toml

# The project's own checks on the routed design
OWN_CHECKS = scan-final occ-sim xcheck proofs clocks-final cells-final floorplan-final

scan-final: finish
	BUILD_DIR=$(CURDIR)/build/verify_scan_final verify/scan/run.sh $(FINAL)

# OCC simulation on a final database, by default this build's. OCC_RESULTS
# and OCC_OUT take another one, for example the ECO's, and its own folder.
OCC_RESULTS ?= $(RESULTS)
OCC_OUT ?= build/verify/occ_final

occ-sim: finish
	rm -rf $(OCC_OUT) && mkdir -p $(OCC_OUT)
	for corner in slow fast; do \
	  $(ORFS) NUM_CORES=2 run RUN_SCRIPT=verify/occ/final_sdf.tcl RUN_LOG_NAME_STEM=occ_sdf_$$corner OCC_CORNER=$$corner \
	    OCC_ODB=$(OCC_RESULTS)/6_final.odb OCC_SPEF=$(OCC_RESULTS)/6_final.spef OCC_SDC=$(OCC_RESULTS)/6_final.sdc \
	    OCC_DIR=$(abspath $(OCC_OUT)) || exit 1; \
	done
	BUILD_DIR=$(abspath $(OCC_OUT)) verify/occ/run.sh $(OCC_RESULTS)/6_final.v

xcheck:
	verify/xcheck/run.sh

# Formal checks that cover surviving mutants (about 13 minutes, one thread)
proofs:
	verify/proofs/run.sh

clocks-final: $(if $(CLOCKS_OWN),finish)
	$(call clock_checks,clocks_final,$(CLOCKS_RESULTS)/6_final.odb,$(CLOCKS_RESULTS)/6_final.spef,$(CLOCKS_REPORT))

cells-final: finish
	CHECK_ODB=$(FINAL) openroad -no_splash -exit scripts/check_cells.tcl

floorplan-final: finish
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_final \
	  FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_ODB=$(FINAL)

own-checks: $(OWN_CHECKS)

.PHONY: proofs

# Scan chain table of doc/scan.rst, traced again on the final database and
# compared with the committed one. SCAN_RUN is the run that the table names.
.PHONY: scan-doc
SCAN_RUN ?= run 15

scan-doc: finish
	$(ORFS) run RUN_SCRIPT=scripts/scan_chain_table.py RUN_LOG_NAME_STEM=scan_doc \
	  SCAN_ODB=$(FINAL) SCAN_TABLE=$(BUILD)/scan_chains.inc SCAN_RUN="$(SCAN_RUN)"
	diff -u doc/scan_chains.inc $(BUILD)/scan_chains.inc

# The whole sign-off run, beside the project's own checks. Every one runs,
# and the target fails if any of them does.
# The sign-off command writes its timing reports per mode and corner under
# build/signoff/prach/timing; the worst IR drop per rail is listed beside them.
signoff-run: finish
	status=0; signoff run signoff/prach.toml $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/ir_summary.py build/signoff/prach/ir > build/signoff/ir_worst.txt || status=1; \
	exit $$status

# The two sign-off runs go one after the other. Side by side with each other
# and the own checks on this 47 GB machine, the kernel killed release 1.2's
# for memory (run 26).
signoff: finish views eco-finish
	status=0; $(MAKE) -k -j3 signoff-run own-checks eco-own-checks || status=1; \
	$(MAKE) -k -j2 eco-signoff-run eco-views || status=1; \
	exit $$status

# Worst path of each mode and check and the worst IR drop per rail, excerpted
# from a sign-off run's reports for the integration notes. It reads the
# reports as they are and builds nothing.
.PHONY: report-excerpts
SIGNOFF_OUT ?= build/signoff/prach
REPORT_RUN ?= run 17
REPORT_EXCERPTS ?= doc/signoff_reports.inc

report-excerpts:
	python3 scripts/report_excerpts.py $(SIGNOFF_OUT) --run "$(REPORT_RUN)" --output $(REPORT_EXCERPTS)

# Sign-off
bench:
	signoff run signoff/prach.toml --only lock,design,bench,coverage,mutants

# The bench of release 1.2 on the patched copy, with its coverage
eco-bench: eco-source
	signoff run signoff/prach_counters.toml --only lock,design,bench,coverage --out build/signoff/prach_counters_bench

signoff-early: place
	signoff run signoff/prach.toml --early $(PLACED)

# What CI runs on every landing. The bench runs beside the flow, and the
# checks on the placed design run side by side.
ci:
	$(MAKE) -j3 bench eco-bench place
	$(MAKE) -j6 check-constraints signoff-early check-floorplan

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/stamps

# Release 1.2: saturating counters, a functional ECO on release 1.1's final
# database. The patches of eco/counters apply to a copy of the sources; the
# frozen design above stays as it is.
ECO_DIR = build/eco/counters
ECO_BUILD = $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_BUILD)/results/asap7/prach/base
ECO_PATCHES = $(sort $(wildcard eco/counters/*.patch))
ECO_COPY = rtl tb model tests

eco-source: $(ECO_DIR)/stamp

$(ECO_DIR)/stamp: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPY) 2>/dev/null)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model $(ECO_DIR)/tests
	mkdir -p $(ECO_DIR)
	cp -r $(ECO_COPY) $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_DIR) -p1 < $$patch || exit 1; done
	sed -i 's@^rtl/@$(ECO_DIR)/rtl/@' $(ECO_DIR)/rtl/files.f
	touch $@

ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_BUILD) RTL_FILE_LIST=$(ECO_DIR)/rtl/files.f DONT_USE_CELLS="$(DONT_USE)"
ECO_STAGE = python3 flow/stage.py --stamps $(ECO_BUILD)/stamps

# The patched RTL through the frozen design's own synthesis
eco-synth: eco-source
	$(ECO_STAGE) synth --key "$(DONT_USE)" --inputs $(ECO_DIR)/rtl/files.f $$(cat $(ECO_DIR)/rtl/files.f) $(CONSTRAINTS) \
	  flow/synth.mk flow/synth.tcl --outputs $(ECO_RESULTS)/1_2_yosys.v -- $(ECO_ORFS) clean_synth synth

# Both netlists before technology mapping, for the comparison of cones
ECO_GENERIC = $(ECO_DIR)/plan
eco-generic: eco-synth
	mkdir -p $(ECO_GENERIC)
	$(ECO_STAGE) generic --key "$(DONT_USE)" --inputs $(RESULTS)/1_1_yosys_canonicalize.rtlil \
	  $(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil flow/eco_generic.tcl flow/synth.mk \
	  --outputs $(ECO_GENERIC)/old_generic.json $(ECO_GENERIC)/new_generic.json -- $(MAKE) --no-print-directory eco-generic-run

eco-generic-run:
	$(ORFS) run-yosys RUN_YOSYS_ARGS="-q -c flow/eco_generic.tcl" \
	  ECO_GENERIC_IN=$(CURDIR)/$(RESULTS)/1_1_yosys_canonicalize.rtlil ECO_GENERIC_OUT=$(CURDIR)/$(ECO_GENERIC)/old_generic.json & \
	old=$$!; \
	$(ECO_ORFS) run-yosys RUN_YOSYS_ARGS="-q -c flow/eco_generic.tcl" \
	  ECO_GENERIC_IN=$(CURDIR)/$(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil ECO_GENERIC_OUT=$(CURDIR)/$(ECO_GENERIC)/new_generic.json; \
	status=$$?; wait $$old && exit $$status

# The plan: changed cones of the patched netlist against the start database
ECO_START = $(RESULTS)
ECO_PLAN = $(ECO_DIR)/plan/edits.tcl
ECO_SUMMARY = $(ECO_DIR)/plan/summary.json

eco-plan: eco-generic
	test -f $(ECO_START)/6_final.odb || { echo "no start database $(ECO_START)/6_final.odb: run make finish"; exit 1; }
	$(ECO_STAGE) plan --inputs $(ECO_GENERIC)/old_generic.json $(ECO_GENERIC)/new_generic.json $(ECO_RESULTS)/1_2_yosys.v \
	  $(ECO_START)/6_final.v $(ECO_START)/1_2_yosys.v flow/eco_cones.py \
	  --outputs $(ECO_PLAN) $(ECO_SUMMARY) $(ECO_DIR)/plan/removed.toml $(ECO_DIR)/plan/prach_patched.v -- \
	  python3 flow/eco_cones.py --old-generic $(ECO_GENERIC)/old_generic.json --new-generic $(ECO_GENERIC)/new_generic.json \
	    --new $(ECO_RESULTS)/1_2_yosys.v --final $(ECO_START)/6_final.v --prefix eco_counters \
	    --tcl $(ECO_PLAN) --summary $(ECO_SUMMARY) --frozen $(ECO_DIR)/plan/removed.toml \
	    --old-synth $(ECO_START)/1_2_yosys.v --patched $(ECO_DIR)/plan/prach_patched.v

# The edits, placement and routing on the start database. A try that stops
# on a pin without access (DRT-1231) is made again with that pin's net also
# routed anew, six tries at most.
ECO_FINAL = $(ECO_RESULTS)/6_final.odb
ECO_EXTRA = $(ECO_DIR)/plan/access_nets.txt

eco-route: eco-plan
	$(ECO_STAGE) route --inputs $(ECO_PLAN) $(ECO_START)/6_final.odb flow/eco_functional.tcl flow/eco_route.sh \
	  --outputs $(ECO_RESULTS)/6_1_fill.odb -- env ECO_ORFS='$(ECO_ORFS)' sh flow/eco_route.sh $(ECO_START) $(ECO_RESULTS) $(ECO_PLAN) $(ECO_EXTRA)

# Final report, netlist, SPEF and GDS of the ECO's database
ECO_FINAL = $(ECO_RESULTS)/6_final.odb

eco-finish: eco-route
	$(ECO_STAGE) finish --inputs $(ECO_BUILD)/stamps/route.sha256 --outputs $(ECO_FINAL) $(ECO_RESULTS)/6_final.gds -- \
	  $(ECO_ORFS) do-6_final.sdc do-6_report do-gds

# The ECO alone, on an existing build of release 1.1 whose stages it does not
# run again
# Hand-off views of release 1.2, as release 1.1's
ECO_VIEWS = $(ECO_DIR)/views

eco-views: eco-finish
	$(call write_views,$(ECO_ORFS),$(ECO_RESULTS),$(ECO_VIEWS))

eco-counters: eco-finish

# Sign-off of release 1.2 and the project's own checks on its database
ECO_OWN_CHECKS = eco-scope eco-scan-final eco-occ-sim eco-xcheck eco-proofs eco-clocks-final eco-cells-final eco-floorplan-final

eco-signoff-run: eco-finish
	status=0; signoff run signoff/prach_counters.toml $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/ir_summary.py build/signoff/prach_counters/ir > build/signoff/ir_worst_counters.txt || status=1; \
	exit $$status

# The patch touches only the two register blocks, and the final netlist
# differs from release 1.1's only in the plan's edits. With release 1.1's
# register comparison this stands in for release 1.2's, whose random runs
# never move the detector (see signoff/pending).
eco-scope: eco-finish
	python3 scripts/check_eco_scope.py --patch eco/counters/rtl.patch --allowed rtl/prach_rx_regs.sv rtl/prach_core_regs.sv \
	  --plan $(ECO_PLAN) --start $(ECO_START)/6_final.v --final $(ECO_RESULTS)/6_final.v --prefix eco_counters

eco-scan-final: eco-finish
	BUILD_DIR=$(CURDIR)/build/verify_scan_counters verify/scan/run.sh $(ECO_FINAL)

eco-occ-sim: eco-finish
	$(MAKE) --no-print-directory occ-sim OCC_RESULTS=$(ECO_RESULTS) OCC_OUT=build/verify/occ_counters

eco-xcheck: eco-source
	FILE_LIST=$(ECO_DIR)/rtl/files.f BUILD_DIR=$(CURDIR)/build/verify/xcheck_counters verify/xcheck/run.sh

# Counter rules of release 1.2 on the patched register blocks
eco-proofs: eco-source
	verify/proofs/run.sh counters

eco-clocks-final: eco-finish
	$(MAKE) --no-print-directory clocks-final CLOCKS_RESULTS=$(ECO_RESULTS) CLOCKS_REPORT=$(ECO_BUILD)/reports/clocks_final.txt

eco-cells-final: eco-finish
	CHECK_ODB=$(ECO_FINAL) openroad -no_splash -exit scripts/check_cells.tcl

eco-floorplan-final: eco-finish
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_counters \
	  FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_ODB=$(ECO_FINAL)

eco-own-checks: $(ECO_OWN_CHECKS)

# README picture of release 1.2's database, the ECO's cells in magenta
picture-counters: eco-finish
	PLACED_ODB=$(ECO_FINAL) PLACEMENT_TXT=$(ECO_BUILD)/placement_final.txt openroad -no_splash -exit scripts/dump_placement.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(ECO_BUILD)/placement_final.txt doc/images/final_counters.png

.PHONY: eco-views picture-counters eco-bench eco-source eco-synth eco-generic eco-generic-run eco-plan eco-route eco-finish eco-counters \
  eco-signoff-run eco-own-checks $(ECO_OWN_CHECKS)
