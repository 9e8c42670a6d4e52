# Skew of the late capture clocks on routed wires, for the SLVT stage of
# release 1.3
#
# The ECO chooses its clock delays before their nets have wires. In run 34 the
# two delay buffers ahead of _167141__leaf_7 put its flops at 342.1 ps at SS,
# 83.9 ps after the domain's earliest flop, against the 80 ps skew limit. Each
# leaf whose flops end up more than 76 ps after the earliest flop of their
# clock gives its delay buffers their SLVT twins, which have the same
# footprint and pins and need no new wire. The 4 ps left is for the step to
# the final report's extraction.

set ::skew_spread 76.0

# Latest and earliest late arrival (ps) at SS of each clock at a pin
proc slow_arrivals {pin} {
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if {$corner ne "slow" || $edge ne "rise"} continue
    set time [expr {$time * 1e12}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} { dict set found $clock $time }
  }
  return $found
}

# The leaf behind a delay buffer chain
proc delayed_leaf {buffer} {
  while {1} {
    set net [[$buffer findITerm Y] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getInst] }
    }
    if {![string match skew_delay_* [$next getName]]} { return $next }
    set buffer $next
  }
}

proc limit_capture_delays {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max

  # Earliest flop of each clock, the OCC control flops aside: they hang on
  # the trunk ahead of the tree and are not held to the skew limit
  set earliest {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {[string match *_trunk_* $driver]} continue
    dict for {clock time} [slow_arrivals [sta::find_pin [$clock_pin getName]]] {
      if {![dict exists $earliest $clock] || $time < [dict get $earliest $clock]} { dict set earliest $clock $time }
    }
  }

  # Delay buffers by leaf
  set chains {}
  foreach inst [$block getInsts] {
    if {[string match skew_delay_* [$inst getName]]} {
      dict lappend chains [[delayed_leaf $inst] getName] $inst
    }
  }

  set swapped 0
  dict for {leaf buffers} $chains {
    set cell [$block findInst $leaf]
    set output [$cell findITerm [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? "GCLK" : "Y"}]]
    set spread 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      dict for {clock time} [slow_arrivals [sta::find_pin [$iterm getName]]] {
        set spread [expr {max($spread, $time - [dict get $earliest $clock])}]
      }
    }
    if {$spread <= $::skew_spread} continue
    foreach buffer $buffers {
      replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */BUFx2_ASAP7_75t_SL] 0]
      incr swapped
    }
    puts [format "%s: flops %.1f ps after the earliest, %d delay buffers to SLVT" $leaf $spread [llength $buffers]]
  }
  utl::info FLW 961 "$swapped delay buffers swapped to SLVT for the skew limit"
  return $swapped
}
