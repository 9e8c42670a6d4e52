# The synthesis of flow/synth.tcl up to technology mapping, for the ECO's
# comparison of cones. ABC maps for delay over the whole flat design, so a
# small change of the RTL moves buffers and cell choices everywhere; before
# ABC the unchanged logic has the same structure in both netlists.
yosys -import
read_rtlil $::env(ECO_GENERIC_IN)
hierarchy -check -top $::env(DESIGN_NAME)

set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete {t:$print}
renames -wire
opt -purge

clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero
opt_clean -purge
write_json $::env(ECO_GENERIC_OUT)
