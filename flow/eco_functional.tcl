# Functional ECO on a routed final database: the planned cone edits, placement
# of the new cells with every start cell locked, and routing of the nets whose
# pins changed

utl::set_metrics_stage "eco_functional__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Where every start cell stands, and the fill that the new cells may displace
set start_status {}
set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    continue
  }
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
utl::info FLW 930 "[dict size $start_status] start cells, [llength $fill] fill cells taken out"

global_route -start_incremental

# Cone edits of the plan
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 931 "no net $name in the database" }
  return $net
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 932 "no instance $name in the database" }
  return $inst
}
proc eco_net {name} {
  odb::dbNet_create $::block $name
}
proc eco_cell {name master connections} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { utl::error FLW 933 "no cell $master" }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend ::new_cells $inst
}
proc eco_connect {inst pin net} {
  set iterm [[find_inst $inst] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net]
}
proc eco_remove {name} {
  set inst [find_inst $name]
  set box [$inst getBBox]
  lappend ::vacated [list [$box xMin] [$box xMax] [$box yMin] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
proc eco_remove_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set new_cells {}
set vacated {}
source $::env(ECO_PLAN)
global_connect
utl::info FLW 934 "[llength $new_cells] cells added by the plan"

# First positions: each new cell at the centre of the placed loads of its
# output, from the registers back up the cone, so that a cone stays beside
# the registers that it feeds. A cone's inputs come from units far apart (the
# ingress in the north, the register port in the south-east), and the centre
# of all its pins can lie in the middle of the die.
proc load_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
foreach inst [lreverse $new_cells] {
  set location [load_centre $inst]
  if {![llength $location]} { utl::error FLW 935 "no placed load for [$inst getName]" }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# A buffer at the driver of every start net that a new cone reads
# The new cones stand beside the counters, while their inputs come from far
# away. In run 21, where the new cells hung straight on the start nets, 31
# pins slewed at up to 393 ps at SS against 320, the register address bits
# among them, and the register read path from u_regport.hold_addr missed
# setup by 83 ps under the new loads. Each such net now gains one BUFx4 input
# beside its driver, and the BUFx4 drives the new loads.
set inputs 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match eco_counters_* [$net getName]]} continue
  set loads {}
  set driver {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {![dict exists $start_status [$inst getName]]} {
      lappend loads [$iterm getName]
    }
  }
  if {![llength $loads]} continue
  if {$driver eq ""} { utl::error FLW 946 "net [$net getName] read by new cells has no driver" }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_counters_input_$inputs -net_name eco_counters_input_net_$inputs
  incr inputs
}
utl::info FLW 946 "$inputs start nets read by the new cones, each through a buffer at its driver"

# The cells that the ECO adds: the plan's and the input buffers
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} { lappend new_cells $inst }
}
utl::info FLW 945 "[llength $new_cells] cells added with the input buffers"

# Only the new cells move in legalization
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement -verbose

# Where the new cells stand, in bands of 20 um from the south edge
set bands {}
foreach inst $new_cells {
  dict incr bands [expr {[lindex [$inst getLocation] 1] / (20 * $dbu) * 20}]
}
foreach band [lsort -integer [dict keys $bands]] {
  utl::info FLW 942 "new cells at y = $band to [expr {$band + 20}] um: [dict get $bands $band]"
}
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# Nets whose pins changed lose their wires and are routed again. So do the
# nets of pins that had no access point in an earlier try (DRT-1231), since a
# net routed anew gets access points at every pin.
set reroute {}
foreach name $eco_touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set reroute $name $net }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set reroute [$net getName] $net }
  }
}
if {[env_var_exists_and_non_empty ECO_ACCESS_PINS] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set handle [open $::env(ECO_ACCESS_PINS)]
  foreach pin [split [string trim [read $handle]] \n] {
    if {$pin eq ""} continue
    set slash [string last / $pin]
    set iterm [[find_inst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL"} { utl::error FLW 938 "pin $pin has no net" }
    dict set reroute [$net getName] $net
    utl::info FLW 939 "net [$net getName] of pin $pin is routed anew"
  }
  close $handle
}

# Routed nets that merely cross a new cell keep their wires, and the router
# rips up only those that conflict with the new pins. Routing every net that
# crossed a new cell on M1 or M2 anew changed 847 nets in run 22, and the
# router's own rip-ups changed 66 in run 25a.
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 937 "[dict size $reroute] nets to route"
set handle [open $::env(ECO_REROUTED) w]
puts $handle [join [lsort [dict keys $reroute]] \n]
close $handle

global_route -end_incremental

# The router checks the clock nets without the tree's non-default rule, which
# goes back on after routing. With it, the routed database read back showed
# 346 spacing markers on M2 between clock wires and their neighbours in the
# router's first iteration, all over the die, and the router ripped up the
# untouched nets around them, whose pins it then could not reach (DRT-1231).
# The kit's own rules, which the sign-off deck checks, still hold there.
set clock_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set held NULL
    if {[$net getWire] ne "NULL"} {
      set held [odb::dbWire_create $block]
      $held append [$net getWire]
    }
    lappend clock_rules $net $rule $held
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 943 "[expr {[llength $clock_rules] / 3}] nets routed without their non-default rule"

set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments

# The router writes every wire of a net that it read without the rule back
# without it, so in run 22 213 clock nets came out unchanged in shape but
# with TAPER on every path, and counted as rerouted. Where the layers, points
# and vias are the same, the held wire with its rule goes back.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        lappend shapes path [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        lappend shapes [$decoder getPoint]
      } \
      $odb::dbWireDecoder_VIA {
        lappend shapes [[$decoder getVia] getName]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend shapes [[$decoder getTechVia] getName]
      } \
      $odb::dbWireDecoder_RECT {
        lappend shapes rect
      }
  }
  return $shapes
}
set kept 0
set moved {}
foreach {net rule held} $clock_rules {
  $net setNonDefaultRule $rule
  set wire [$net getWire]
  if {$held eq "NULL"} {
    lappend moved [$net getName]
  } elseif {[wire_shapes $wire] eq [wire_shapes $held]} {
    odb::dbWire_destroy $wire
    $held attach $net
    incr kept
  } else {
    odb::dbWire_destroy $held
    lappend moved [$net getName]
  }
}
utl::info FLW 948 "$kept nets keep their wire with the rule, [llength $moved] were rerouted: $moved"

# Scan input buffers in RVT
# Hold in shift from scan_in[2] to u_detector.floor_sum[10] stood at +0.4 ps
# at FF in release 1.1 and at -0.9 ps after the ECO (run 22), where the
# rerouted nets moved the clock arrivals at the two ends by under a
# picosecond. Every scan input's port buffer takes the RVT cell of the same
# size, whose footprint and pins are the same, so no wire changes. The scan
# inputs have nanoseconds of setup slack in shift.
set swapped 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regsub {^(BUFx[0-9]+)_ASAP7_75t_L$} [[$inst getMaster] getName] {\1_ASAP7_75t_R} rvt]} {
      $inst swapMaster [$db findMaster $rvt]
      incr swapped
    }
  }
}
utl::info FLW 947 "$swapped scan input buffers swapped to RVT"

# Fill goes back after routing, as in the flow, where no new cell stands and
# under its old name. The gaps that a displaced fill cell or a removed cell
# leaves beside the new cells get new fill cells, widest first. The placer's own fill step
# can't do it here: it does not see the fill put back, and overlapped it.
set rows {}
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  set master [$db findMaster $name]
  if {$master ne "NULL"} { lappend fill_masters [list [$master getWidth] $master] }
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
set restored 0
set gap_fill 0
foreach item [concat $fill [lmap span $vacated { list removed {} $span {} }]] {
  lassign $item name master location orient
  if {$name eq "removed"} {
    # The span of an old cone cell that the plan removed
    lassign $location x0 x1 y orient
  } else {
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    $cell setOrient $orient
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    set box [$cell getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
  }
  set spans {}
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span low high
      if {$low < $x1 && $x0 < $high} { lappend spans $span }
    }
  }
  if {$name ne "removed" && ![llength $spans]} {
    incr restored
    continue
  }
  # Free stretches of the span, each filled from its left end
  if {$name ne "removed"} { odb::dbInst_destroy $cell }
  set free {}
  set start $x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $start} { lappend free [list $start [expr {min($low, $x1)}]] }
    set start [expr {max($start, $high)}]
  }
  if {$start < $x1} { lappend free [list $start $x1] }
  foreach stretch $free {
    lassign $stretch x end
    foreach pair $fill_masters {
      lassign $pair width fill_master
      while {$x + $width <= $end} {
        set gap [odb::dbInst_create $block $fill_master ECO_FILL_$gap_fill]
        $gap setOrient $orient
        $gap setLocation $x $y
        $gap setPlacementStatus PLACED
        incr gap_fill
        set x [expr {$x + $width}]
      }
    }
    if {$x != $end} { utl::error FLW 944 "a gap of [expr {$end - $x}] dbu at ($x, $y) fits no fill cell" }
  }
}
utl::info FLW 936 "[expr {[llength $fill] - $restored}] fill cells gave way to new cells, $gap_fill new fill cells close the gaps, [llength $vacated] cells removed"

global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
