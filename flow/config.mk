# ORFS settings for prach, by stage

include flow/synth.mk

# Floorplan
export DIE_AREA := $(shell python3 flow/floorplan.py --die)
export CORE_AREA := $(shell python3 flow/floorplan.py --core)
export FOOTPRINT_TCL = $(OBJECTS_DIR)/floorplan_pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
# The scan swap and the tree hook read the flow's constraints again, and the
# flow no longer passes SDC_FILE to them.
export FLOW_SDC := $(SDC_FILE)
export MACRO_PLACEMENT_TCL = $(OBJECTS_DIR)/floorplan_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/pdn.tcl
export LAYER_PARASITICS_FILE = flow/set_rc.tcl

# Setup repair before placement was still running after six minutes at
# 113,000 cells, with WNS stuck near -90 ps, so the floorplan only removes
# synthesis buffers. Placement is timing driven, and repair follows the tree.
export REMOVE_ABC_BUFFERS = 1

# M1 carries the rails and the cells' pins, so signal routes start on M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SCAN_CHAINS = 16

# Clock tree
# The hook builds the trees of clk_core and clk_rx stage by stage, and the
# trunks and leaf cells of all three. The builder makes only the clk_cfg
# switch's distribution, in BUFx12 SLVT.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
  -macro_clustering_size 20 -macro_clustering_max_diameter 20 \
  -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL -apply_ndr none -repair_clock_nets \
  -clk_nets {cfg_clock}
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl

# Port budgets follow the tree, so repair waits until the hook has read the
# flow's constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
include flow/route.mk
