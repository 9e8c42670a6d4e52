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
STAGE = python3 flow/stage.py --stamps $(BUILD)/stamps

RTL_FILES := $(shell sed -e 's@//.*@@' -e 's/\#.*//' $(RTL_FILE_LIST))
CONSTRAINTS = $(wildcard constraints/*.sdc) flow/prach_flow.sdc
SYNTH_INPUTS = $(RTL_FILE_LIST) $(RTL_FILES) $(CONSTRAINTS) flow/synth.mk flow/synth.tcl
FLOORPLAN_INPUTS = $(BUILD)/stamps/synth.sha256 flow/floorplan.py flow/scan_swap.tcl flow/pdn.tcl flow/config.mk
PLACE_INPUTS = $(BUILD)/stamps/floorplan.sha256 flow/scan_stitch.tcl flow/config.mk

PLACED = $(RESULTS)/3_3_place_gp.odb
RESIZED = $(RESULTS)/3_4_place_resized.odb

.PHONY: synth floorplan place ci bench signoff-early check-floorplan check-constraints timing-place picture picture-final scan-sim clean-flow \
  bumps cts check-clocks grt route eco eco-vt finish views signoff signoff-run own-checks $(OWN_CHECKS)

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
FINAL_PICTURE ?= doc/images/final.png

picture-final: finish
	PLACED_ODB=$(FINAL) PLACEMENT_TXT=$(REPORTS)/placement_final.txt openroad -no_splash -exit scripts/dump_placement.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(REPORTS)/placement_final.txt $(FINAL_PICTURE)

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

# ECO_MODES = 1 also mends hold in shift and capture, timed one mode and
# corner a session (release 1.3). Release 1.1 was signed off without it.
ECO_MODES ?= 0
ECO_MODE_INPUTS = flow/mode_hold.tcl flow/mode_timing.tcl flow/read_libraries.tcl $(SDC_CHECKS)

# ECO_ROUTE = guides routes every net again on the global routes that it was
# routed on, and new ones for the changed nets (release 1.3); by default every
# net is routed globally and in detail from scratch.
ECO_ROUTE ?= all

# ECO_SKEW = 1 delays the clocks of flops that end logic-bound setup paths,
# and swaps no pins in setup repair; the SLVT stage then holds those clocks
# to the skew limit (release 1.3)
ECO_SKEW ?= 0

eco: route
	$(STAGE) eco --key "repair=$(ECO_REPAIR)$(if $(filter 1,$(ECO_MODES)), modes=1)$(if $(filter guides,$(ECO_ROUTE)), route=guides)$(if $(filter 1,$(ECO_SKEW)), skew=1)" \
	  --inputs $(BUILD)/stamps/route.sha256 flow/eco.tcl flow/extract.tcl flow/hold_cells.tcl \
	  $(if $(filter 1,$(ECO_MODES)),$(ECO_MODE_INPUTS)) $(if $(filter 1,$(ECO_SKEW)),flow/useful_skew.tcl) --outputs $(ECO) -- \
	  $(ORFS) NUM_CORES=12 ECO_REPAIR=$(ECO_REPAIR) ECO_MODES=$(ECO_MODES) ECO_ROUTE=$(ECO_ROUTE) ECO_SKEW=$(ECO_SKEW) \
	  run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# Setup that the ECO's reroute left, mended by threshold-voltage swaps on the
# routed wires. It changes nothing where setup is met.
eco-vt: eco
	$(STAGE) eco_vt --key "$(if $(filter 1,$(ECO_MODES)),modes=1)$(if $(filter 1,$(ECO_SKEW)), skew=1)" \
	  --inputs $(BUILD)/stamps/eco.sha256 flow/eco_vt.tcl $(if $(filter 1,$(ECO_MODES)),$(ECO_MODE_INPUTS)) \
	  $(if $(filter 1,$(ECO_SKEW)),flow/skew_limit.tcl) --outputs $(ECO) -- \
	  $(ORFS) NUM_CORES=12 ECO_MODES=$(ECO_MODES) ECO_SKEW=$(ECO_SKEW) run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt

# The final database, netlist, DEF and SPEF, and the GDS
finish: eco-vt
	$(STAGE) finish --inputs $(BUILD)/stamps/eco_vt.sha256 --outputs $(FINAL) $(FINAL_GDS) -- \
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
OWN_CHECKS = scan-final occ-sim xcheck proofs clocks-final scan-enable-final cells-final floorplan-final

# Checks of another build (release 1.3's) write under their own VERIFY folder
VERIFY ?= build/verify

scan-final: finish
	BUILD_DIR=$(CURDIR)/$(VERIFY)/scan_final verify/scan/run.sh $(FINAL)

# OCC simulation on a final database, by default this build's. OCC_RESULTS
# and OCC_OUT take another one, for example the ECO's, and its own folder.
OCC_RESULTS ?= $(RESULTS)
OCC_OUT ?= $(VERIFY)/occ_final

occ-sim: finish
	rm -rf $(OCC_OUT) && mkdir -p $(OCC_OUT)
	for corner in slow fast; do \
	  $(ORFS) NUM_CORES=2 run RUN_SCRIPT=verify/occ/final_sdf.tcl RUN_LOG_NAME_STEM=occ_sdf_$$corner OCC_CORNER=$$corner \
	    OCC_ODB=$(OCC_RESULTS)/6_final.odb OCC_SPEF=$(OCC_RESULTS)/6_final.spef OCC_SDC=$(OCC_RESULTS)/6_final.sdc \
	    OCC_DIR=$(abspath $(OCC_OUT)) || exit 1; \
	done
	BUILD_DIR=$(abspath $(OCC_OUT)) verify/occ/run.sh $(OCC_RESULTS)/6_final.v

xcheck:
	FILE_LIST=$(CURDIR)/$(RTL_FILE_LIST) BUILD_DIR=$(CURDIR)/$(VERIFY)/xcheck verify/xcheck/run.sh

# The same on the final netlist, where an unknown condition stays unknown, with
# clk_cfg starting up to 200 ns after the other clocks. Release 1.1 fails it
# (its register port's power-up defect), so only release 1.3's checks run it.
xcheck-netlist: finish
	BUILD_DIR=$(CURDIR)/$(VERIFY)/xcheck_netlist verify/xcheck/run_netlist.sh $(CURDIR)/$(RESULTS)/6_final.v

# Formal checks that cover surviving mutants (under a minute, one thread)
RTL_DIR = $(patsubst %/,%,$(dir $(RTL_FILE_LIST)))

proofs:
	RTL_DIR=$(RTL_DIR) BUILD_DIR=$(CURDIR)/$(VERIFY)/proofs verify/proofs/run.sh

# Counter rules of releases 1.2 and 1.3, on a patched copy's register blocks
counter-proofs:
	COUNTER_RTL="$(RTL_DIR)/prach_rx_regs.sv $(RTL_DIR)/prach_core_regs.sv" BUILD_DIR=$(CURDIR)/$(VERIFY)/proofs \
	  verify/proofs/run.sh counters

clocks-final: $(if $(CLOCKS_OWN),finish)
	$(call clock_checks,clocks_final,$(CLOCKS_RESULTS)/6_final.odb,$(CLOCKS_RESULTS)/6_final.spef,$(CLOCKS_REPORT))

# Fall of scan_en at every scan enable and clock gate test enable against the
# OCC launch pulse, in capture at the slow corner. Another build's final
# database can be checked with SCAN_ENABLE_RESULTS set to its results folder.
# The report must end with a PASS line, so a session that stops early fails.
SCAN_ENABLE_RESULTS ?= $(RESULTS)
SCAN_ENABLE_REPORT ?= $(REPORTS)/scan_enable_final.txt
SCAN_ENABLE_OWN = $(filter $(RESULTS),$(SCAN_ENABLE_RESULTS))

scan-enable-final: $(if $(SCAN_ENABLE_OWN),finish)
	mkdir -p $(dir $(SCAN_ENABLE_REPORT)) && rm -f $(SCAN_ENABLE_REPORT)
	$(ORFS) NUM_CORES=4 run RUN_SCRIPT=scripts/check_scan_enable.tcl RUN_LOG_NAME_STEM=scan_enable_final \
	  CHECK_ODB=$(SCAN_ENABLE_RESULTS)/6_final.odb CHECK_SPEF=$(SCAN_ENABLE_RESULTS)/6_final.spef \
	  CHECK_REPORT=$(SCAN_ENABLE_REPORT)
	tail -n 1 $(SCAN_ENABLE_REPORT) | grep -qx PASS

cells-final: finish
	CHECK_ODB=$(FINAL) openroad -no_splash -exit scripts/check_cells.tcl

floorplan-final: finish
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_final \
	  FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_ODB=$(FINAL)

own-checks: $(OWN_CHECKS)

.PHONY: proofs counter-proofs xcheck-netlist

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
# and the own checks on this 47 GB machine, the kernel killed one for memory
# (run 26).
signoff: finish views fixes-finish
	status=0; $(MAKE) -k -j3 signoff-run own-checks fixes-own-checks || status=1; \
	$(MAKE) -k -j2 fixes-signoff-run fixes-views || status=1; \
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

SIGNOFF_CONFIG ?= signoff/prach.toml

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out $(BUILD)/signoff_early

# What CI runs on every landing: both releases' benches beside both flows up
# to placement, then the checks on each placed design side by side.
ci:
	$(MAKE) -j4 bench fixes-bench place fixes-place
	$(MAKE) -j6 check-constraints signoff-early check-floorplan fixes-placed-checks

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/stamps

# Release 1.3: release 1.2's function with four RTL mends, laid out afresh.
# The patches of eco/counters and then eco/fixes apply to a copy of the
# sources, and the copy runs through the frozen design's own flow in a build
# folder of its own. Release 1.1 above stays as it is.
FIXES_DIR = build/fixes
FIXES_BUILD = $(FIXES_DIR)/flow
FIXES_RESULTS = $(FIXES_BUILD)/results/asap7/prach/base
FIXES_PATCHES = $(sort $(wildcard eco/counters/*.patch)) $(sort $(wildcard eco/fixes/*.patch))
FIXES_COPY = rtl tb model tests
FIXES_MAKE = $(MAKE) --no-print-directory BUILD=$(FIXES_BUILD) RTL_FILE_LIST=$(FIXES_DIR)/rtl/files.f \
  VERIFY=$(FIXES_DIR)/verify SIGNOFF_CONFIG=signoff/prach_fixes.toml FINAL_PICTURE=doc/images/final_fixes.png \
  ECO_MODES=1 ECO_ROUTE=guides ECO_SKEW=1

fixes-source: $(FIXES_DIR)/stamp

$(FIXES_DIR)/stamp: $(FIXES_PATCHES) $(shell git ls-files $(FIXES_COPY) 2>/dev/null)
	rm -rf $(addprefix $(FIXES_DIR)/,$(FIXES_COPY))
	mkdir -p $(FIXES_DIR)
	cp -r $(FIXES_COPY) $(FIXES_DIR)/
	for patch in $(FIXES_PATCHES); do patch -s -d $(FIXES_DIR) -p1 < $$patch || exit 1; done
	sed -i 's@^rtl/@$(FIXES_DIR)/rtl/@' $(FIXES_DIR)/rtl/files.f
	touch $@

# The bench of release 1.3 on the patched copy, with its coverage and mutants
fixes-bench: fixes-source
	signoff run signoff/prach_fixes.toml --only lock,design,bench,coverage,mutants --out build/signoff/prach_fixes_bench

# The flow's stages, checks and views of release 1.3, by the same rules
fixes-place fixes-finish fixes-views fixes-picture-final: fixes-%: fixes-source
	$(FIXES_MAKE) $*

fixes-placed-checks: fixes-source
	$(FIXES_MAKE) -j3 check-constraints signoff-early check-floorplan

fixes-own-checks: fixes-source
	$(FIXES_MAKE) -k -j4 own-checks counter-proofs xcheck-netlist

fixes-signoff-run: fixes-source
	$(FIXES_MAKE) finish
	status=0; signoff run signoff/prach_fixes.toml $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/ir_summary.py build/signoff/prach_fixes/ir > build/signoff/ir_worst_fixes.txt || status=1; \
	exit $$status

.PHONY: fixes-source fixes-bench fixes-place fixes-finish fixes-views fixes-picture-final fixes-placed-checks \
  fixes-own-checks fixes-signoff-run
