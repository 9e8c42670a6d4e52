# Clock insertion, skew, slew and port-register offsets of a built tree, one mode and corner a session

# With a second corner loaded, OpenSTA times the fast corner's paths on slow
# delays, so a session takes exactly one corner.
set session_corner $::env(CHECK_CORNERS)
if {[llength $session_corner] != 1 || $session_corner ni {slow fast typical}} {
  puts "FAIL CHECK_CORNERS must name one corner of slow, fast and typical, not '$session_corner'"
  exit 1
}

source $::env(PLATFORM_TCL)
set ::env(CORNERS) $session_corner
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
source flow/read_libraries.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  # A routed design: its extracted parasitics
  if {![file exists $::env(CHECK_SPEF)]} {
    puts "FAIL no parasitics $::env(CHECK_SPEF)"
    exit 1
  }
  read_spef -corner $session_corner $::env(CHECK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set mode $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc constraints/prach_$mode.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Limits (ps)
set insertion_limit 350.0
set skew_limit 80.0
set port_limit 25.0
set slew_limit 60.0

set block [ord::get_db_block]
set failures {}

# Walk a clock net down through buffers, inverters and, if asked, clock gates
# and the OCC joins. Returns the nets passed and the register pins reached.
proc walk {net through_gates} {
  set nets {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        if {$pin eq "CLK"} { lappend sinks $iterm }
      } elseif {[regexp {^(BUF|HB|INV)} $master]
                || ($through_gates && [regexp {^ICG} $master] && $pin eq "CLK")
                || ($through_gates && [string match *.u_clk_join.u_cell [$inst getName]])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return [list $nets $sinks]
}

# Late or early clock arrival at a pin, {clock corner} -> ps
proc arrivals {pin side} {
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    lassign $key clock corner edge
    if {$edge eq "rise"} { dict set found [list $clock $corner] [expr {$time * 1e12}] }
  }
  return $found
}

# Clock sources
set sources {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  dict set sources $name [arrivals $port max]
}

# Trees, one per OCC or switch, and the control registers ahead of them
set trees {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.u_clk_join\.u_cell$} [$inst getName] -> prefix]} {
    dict set trees $prefix [lindex [walk [[$inst findITerm Y] getNet] 1] 1]
  }
}
foreach port {clk_core clk_rx clk_cfg} {
  dict set trees "$port pin" [lindex [walk [[$block findBTerm $port] getNet] 0] 1]
}

set report [open $::env(CHECK_REPORT) a]
proc say {text} {
  puts $::report $text
  puts $text
}
say "Mode $mode, corner $session_corner, [file tail $::env(CHECK_ODB)]"

# Insertion and skew
# Insertion counts from the clock pin, late at each corner with the derate,
# and is held to the limit at every flop and macro clock pin. Macros are
# listed apart. The controller flops on each pin's trunk ("pin" rows) are
# held to the insertion limit but not to the skew limit: they clock only the
# OCC's own pulse logic and synchronizers, and no data path joins them to
# the domain's flops.
say [format "  %-22s %-9s %-6s %6s %8s %8s %8s %8s" tree clock corner flops min max mean skew]
set groups {}
set macro_rows {}
dict for {tree sinks} $trees {
  foreach iterm $sinks {
    set pin [sta::find_pin [$iterm getName]]
    set late [arrivals $pin max]
    dict for {key time} $late {
      lassign $key clock corner
      set insertion [expr {$time - [dict get $sources $clock [list $clock $corner]]}]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_rows [list [$iterm getName] $clock $corner $insertion]
        continue
      }
      dict lappend groups [list $tree $clock $corner] $insertion
      if {$mode eq "shift" && $clock eq "scan_clk"} {
        dict lappend groups [list "all trees" $clock $corner] $insertion
      }
    }
  }
}
set means {}
dict for {key values} $groups {
  lassign $key tree clock corner
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means [list $clock $corner] $mean
  say [format "  %-22s %-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $tree $clock $corner [llength $values] \
    $low $high $mean [expr {$high - $low}]]
  if {$corner eq "slow" && $high > $insertion_limit} { lappend failures "$tree $clock insertion $high" }
  if {[string match "* pin" $tree]} continue
  if {$high - $low > $skew_limit} { lappend failures "$tree $clock $corner skew [expr {$high - $low}]" }
}
say ""
say "  SRAM clock pins, late insertion"
foreach row [lsort -index 0 $macro_rows] {
  say [format "    %-64s %-9s %-6s %8.1f" {*}$row]
  lassign $row name clock corner insertion
  if {$corner eq "slow" && $insertion > $insertion_limit} { lappend failures "$name $clock insertion $insertion" }
}

# Port registers against the mean arrival, as the port budgets count
set inputs {rx_axis_* pass_in[*] rpt_ready cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
set outputs {pass_out[*] rpt_valid rpt_data[*] cfg_ack cfg_err cfg_rdata[*]}
if {$mode eq "shift"} {
  lappend inputs {scan_in[*]}
  lappend outputs {scan_out[*]}
}
# Registers reached from the ports through logic, forward from inputs and
# back from outputs
proc register_cone {nets forward} {
  set found {}
  set seen {}
  set pending $nets
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {$forward != [$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(SDFH|DFF)} [$master getName]]} {
        dict set found [string map {\\ ""} [$inst getName]]/CLK 1
        continue
      }
      if {[$master isBlock] || [regexp {^ICG} [$master getName]] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach next [$inst getITerms] {
        if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
          if {[$next getNet] ne "NULL" && [[$next getNet] getSigType] ni {POWER GROUND}} { lappend pending [$next getNet] }
        }
      }
    }
  }
  return $found
}

proc port_nets {patterns} {
  set nets {}
  foreach port [get_ports $patterns] {
    lappend nets [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  }
  return $nets
}

set port_pins [dict merge [register_cone [port_nets $inputs] 1] [register_cone [port_nets $outputs] 0]]

say ""
say [format "  %-9s %-6s %6s %10s %10s %10s  %s" clock corner ports "mean" "worst off" "limit" "worst register"]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins clock_means
  if {![dict size $clock_means]} continue
  dict for {corner mean} $clock_means {
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin corners} $pins {
      set full [sta::get_full_name $pin]
      if {![dict exists $port_pins $full] || ![dict exists $corners $corner]} continue
      incr count
      set off [expr {([dict get $corners $corner] - $mean) * 1e12}]
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_pin $full
      }
    }
    if {!$count} continue
    say [format "  %-9s %-6s %6d %10.1f %10.1f %10.1f  %s" $name $corner $count [expr {$mean * 1e12}] $worst \
      $port_limit $worst_pin]
    if {abs($worst) > $port_limit} { lappend failures "$name $corner port register $worst_pin [format %.1f $worst]" }
  }
}

# Slew at every pin of every clock net
set nets {}
foreach port {clk_core clk_rx clk_cfg scan_clk} {
  lappend nets {*}[lindex [walk [[$block findBTerm $port] getNet] 1] 0]
}
set worst_slews {}
set over 0
set count 0
foreach net [lsort -unique $nets] {
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL"} continue
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
    incr count
    if {$slew > $slew_limit} { incr over }
    lappend worst_slews [list $slew [$iterm getName]]
  }
}
set worst_slews [lrange [lsort -real -decreasing -index 0 $worst_slews] 0 9]
say ""
say [format "  clock pins %d, over %.0f ps: %d, worst %.1f ps at %s" $count $slew_limit $over {*}[lindex $worst_slews 0]]
foreach row [lrange $worst_slews 1 end] {
  say [format "    %8.1f  %s" {*}$row]
}
if {$over && $session_corner eq "typical"} { lappend failures "$over clock pins over $slew_limit ps" }

# Worst setup at the slow corner and hold at the fast one, per capturing clock
proc worst_ends {clock side corner count args} {
  set slacks {}
  foreach end [find_timing_paths -to [get_clocks $clock] -path_delay $side -corner $corner \
                 -group_path_count $count {*}$args] {
    set captured [$end target_clk]
    if {$captured ne "NULL" && [get_name $captured] eq $clock} { lappend slacks [get_property $end slack] }
  }
  return $slacks
}

set checks {slow {max setup} fast {min hold}}
if {[dict exists $checks $session_corner]} {
  set corner $session_corner
  lassign [dict get $checks $corner] side check
  say ""
  say [format "  %-9s %-5s %-6s %9s %11s %8s" clock check corner WNS TNS failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [worst_ends $name $side $corner 100]
    if {![llength $ends]} {
      say [format "  %-9s %-5s %-6s %9s" $name $check $corner "no paths"]
      continue
    }
    set slacks [worst_ends $name $side $corner 100000 -slack_max 0]
    set total [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] : 0.0}]
    say [format "  %-9s %-5s %-6s %9.1f %11.1f %8d" $name $check $corner [tcl::mathfunc::min {*}$ends] $total \
      [llength $slacks]]
  }
}

say ""
foreach failure $failures {
  say "  FAIL $failure"
}
if {![llength $failures]} { say "  pass" }
say ""
close $report
exit [expr {[llength $failures] > 0}]
