# ECO on the routed design: timing repair on extracted parasitics

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extraction drops the detailed router's patches from the database in memory,
# so it runs in a session of its own on the database as written, and this
# session only reads the parasitics back.
proc extract {odb} {
  set spef $::env(RESULTS_DIR)/5_eco.spef
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set block [ord::get_db_block]

# A net must not share its name with an instance: in the written Verilog the
# two stand in one scope, and Yosys and Icarus refuse the netlist. The clock
# tree hook named each split clock gate's copy and its output net alike
# (<gate>_leaf_<n>); such nets take the suffix _clk here, as the last change
# before the final report writes the netlist.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_clk
    while {[$block findNet $new] ne "NULL"} { append new _ }
    $net rename $new
    incr renamed
  }
  utl::info FLW 923 "$renamed nets renamed apart from instances of the same name"
}

rename_clashing_nets
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
extract $::env(RESULTS_DIR)/6_1_fill.odb

# The ECO times the functional mode with sign-off's own constraints, read once
# the parasitics are in, since the port budgets count from the built tree.
# With the flow's constraints it had chased endpoints that sign-off passes
# (a leaf clock gate's enable at -18 ps, which sign-off had at +102 ps), and
# left sign-off's worst ones alone. Setup misses at sign-off are the same in
# func and capture, and shift runs at 100 MHz.
set ::clock_tree_built 1
read_sdc constraints/prach_func.sdc
set_propagated_clock [all_clocks]
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

proc slack_summary {label} {
  puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
slack_summary "before the ECO"
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 924 "$electrical slew and load limits exceeded"
# ECO_REPAIR = 0 measures only and changes nothing (make eco ECO_REPAIR=0)
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 1}]
if {!$repair} {
  utl::warn FLW 922 "ECO_REPAIR = 0: the routed design is passed on unrepaired"
}

# Where every cell stands now
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Late capture clocks, where ECO_SKEW = 1 (release 1.3). The mode sessions
# below read the database from disk, so it is written again with the delay
# buffers, still unlegalized. The incremental global route starts first, so
# that it routes the new nets: in run 33 six of them had no guide, and the
# detailed router left them open.
set incremental 0
if {$repair && [env_var_equals ECO_SKEW 1]} {
  remove_fillers
  global_route -start_incremental
  set incremental 1
  source flow/useful_skew.tcl
  if {[delay_capture_clocks]} {
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    slack_summary "after the clock delays"
  }
}

# Hold in shift and capture, where ECO_MODES = 1 (release 1.3)
set mode_misses {}
if {$repair && [env_var_equals ECO_MODES 1]} {
  source flow/mode_hold.tcl
  set mode_misses [lindex [time_modes {shift capture} before] 1]
  utl::info FLW 930 "[dict size $mode_misses] endpoints under $::mode_margin ps of hold in shift or capture"
}
if {!$repair || ([sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $electrical == 0
    && ![dict size $mode_misses])} {
  if {$repair} { utl::info FLW 920 "no setup, hold, slew or load miss at either corner: nothing to change" }
  exit 0
}

if {!$incremental} {
  remove_fillers
  global_route -start_incremental
}

# Inputs without a port buffer
# The placer buffers the ports before the scan chains are stitched, when the
# scan inputs have no load yet, so a scan input kept a buffer only where hold
# repair had put one. In run 12 scan_in[3] and scan_in[15] met their first
# flop's SI pin directly, which the electrical check does not accept, and the
# second missed hold in shift by 2.3 ps. Each such input gets a BUFx2 at its pin.
set dbu [[$block getTech] getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set bare {}
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { lappend bare [$iterm getName] }
  }
  if {![llength $bare]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $bare -location $location -buffer_name port_buffer_$port_buffers
  incr port_buffers
}
utl::info FLW 928 "$port_buffers inputs buffered at their pins"

# Nets over the slew limit on the extracted wires
# With the extracted parasitics read in, repair_design judges slew on wire
# load models (EST-0027). In run 12 it found one violation where the timer
# reads 63 pins over, and in run 10 all 60 pins over were the loads of one
# BUFx6f net with 95 OA211 loads. Every net with a load over its limit gets a
# BUFx4 for each group of up to 16 loads, at the group's centre, as the tree
# step does for clock gate enables.
proc bisect {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slow_nets {}
foreach line [split $slew_report \n] {
  if {![string match *VIOLATED* $line]} continue
  set pin [get_pins -quiet [string map {\\ {}} [lindex $line 0]]]
  if {$pin eq ""} {
    utl::error FLW 925 "slew report: no pin named [lindex $line 0]"
  }
  dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
}
if {[sta::max_slew_violation_count] > 0 && ![dict size $slow_nets]} {
  utl::error FLW 926 "the timer counts slew violations, but none was read from its report"
}
set split_buffers 0
foreach name [dict keys $slow_nets] {
  set net [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [$iterm getName] $x $y]
  }
  if {[llength $loads] <= 16} continue
  foreach group [bisect $loads 16] {
    set xs [lmap load $group { lindex $load 1 }]
    set ys [lmap load $group { lindex $load 2 }]
    set location [list [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}] \
      [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap load $group { lindex $load 0 }] \
      -location $location -buffer_name slew_split_$split_buffers
    incr split_buffers
  }
}
utl::info FLW 927 "[dict size $slow_nets] nets over the slew limit, $split_buffers buffers splitting their loads"

# Setup first, then hold. The parasitics are extracted now, so hold takes 5 ps
# of margin in place of global route's 10, since every path that it buffers
# sends its nets back to the router. Setup keeps 20 ps for the wires that the
# router lays again: in run 12 the repair reached +5.7 ps at a margin of 5,
# and after every net was routed again the worst setup slack was -13.3 ps.
set ::env(HOLD_SLACK_MARGIN) 5
set ::env(SETUP_SLACK_MARGIN) 20
# Slew and load without margin: the limits are now read on extracted wires,
# and in run 9 ten pins were 2 ps over at FF.
if {$electrical} {
  repair_design -slew_margin 0 -cap_margin 0
}

# The global routes read back from the routed database can reach only some
# of a net's pins. A buffering move on such a net stops the repair
# (RSZ-0074, run 28, on the QN net of a correlator flop that starts the
# block's longest path). The repair then runs again with sizing, Vt swaps
# and pin swaps alone, which build no tree.
# With ECO_SKEW = 1 the repair swaps no pins: a swapped pin keeps the old
# net's parasitics until the net is routed again, and in run 32 the swaps that
# took setup from -25.5 ps to -1.2 ps on those parasitics ended at -35.5 ps
# once routed.
if {[env_var_equals ECO_SKEW 1]} {
  set ::env(SKIP_PIN_SWAP) 1
}
if {[catch {repair_timing_helper -setup} message]} {
  if {$message ne "RSZ-0074"} {
    error $message
  }
  utl::warn FLW 929 "setup repair stopped on a net without a whole global route (RSZ-0074), so it runs again without buffering"
  repair_timing_helper -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
}

# The HB delay cells serve hold repair only. In runs 12 and 13 they were free
# during setup repair too, which split a critical net of the IFFT with an
# HB1xp67 (99 ps at SS). Its output net had no wire yet, so the repair saw
# +5.7 ps and +20.4 ps there, and once routed it was sign-off's worst path
# in both runs (-13.3 ps and -15.0 ps).
source flow/hold_cells.tcl
repair_timing_helper -hold
if {[dict size $mode_misses]} {
  insert_delay_chains $mode_misses
}

# Only new and resized cells move in legalization
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before [$inst getName]] location master
    if {$master eq [[$inst getMaster] getName]} { $inst setPlacementStatus LOCKED }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Every signal net is routed again. On run 10's database an incremental
# route, of the touched nets alone and then with the nets of every cell beside
# a changed cell, stopped twice in its second iteration on the same three pins
# of untouched IFFT flops that had lost their access points (DRT-1231), and on
# run 30's it stopped five times on nine pins of untouched flops. In run 28 the
# incremental global route, ended after the repair, was congested (GRT-0116),
# because it had taken the nets with wires as routed. So it ends with
# congestion allowed. By default every net is then routed globally from
# scratch. ECO_ROUTE = guides (release 1.3) keeps the global routes instead:
# the untouched nets keep the guides that they were routed on, and only the
# changed nets take new ones. In run 30 the new global routes took setup from
# +2.8 ps on the old wires to -32.2 ps.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
  }
  incr changed
}

proc remove_all_wires {} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

proc route_all {arguments} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route {*}$arguments
}

set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set destroyed [remove_all_wires]
utl::info FLW 921 "$changed cells new, moved or resized; the wires of $destroyed nets removed"
global_route -end_incremental -allow_congestion
if {[env_var_equals ECO_ROUTE guides]} {
  set bare 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getGuides]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr bare }
  }
  if {$bare} {
    utl::error FLW 935 "$bare nets with two or more pins have no global route"
  }
  detailed_route {*}$arguments
  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
  }
  if {$open} {
    utl::error FLW 936 "$open nets with two or more pins have no wires after detailed routing"
  }
} else {
  route_all $arguments
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

rename_clashing_nets
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
extract $::env(RESULTS_DIR)/6_1_fill.odb
slack_summary "after the ECO"
if {[dict size $mode_misses]} {
  time_modes {func shift capture} after
}
