# Late capture clocks for logic-bound setup paths, for the ECO of release 1.3
#
# In run 32 the worst setup paths ran through 27 SLVT gates from the
# correlator's product words to its lane sums, and the launch flop's clock
# arrived 43 ps after the capture flop's. Sizing had nothing left to give
# there, and the ECO's pin swaps, judged on the old nets' parasitics, were
# lost again once the nets were routed. So each leaf cell (clock gate or leaf
# buffer) whose flops end a path under the margin gets delay buffers at its
# clock input, as the scan_clk branches do at the tree step, where every
# cell that it clocks has room on the paths that it launches. The ECO's hold
# repair and mode delay chains then take care of the paths into those flops.

# Setup margin, room kept on the launching side, and the most that one delay
# buffer was seen to give at SS (ps)
set ::skew_margin 5.0
set ::skew_room 10.0
set ::skew_first 25.0
set ::skew_cell BUFx2_ASAP7_75t_R
set ::skew_most 3

proc worst_setup_to {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

proc worst_setup_from {inst_name} {
  set path [lindex [find_timing_paths -path_delay max -from [get_cells $inst_name] -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

# Failing flop endpoints, grouped by the leaf cell that clocks them
proc capture_groups {} {
  set groups {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $::skew_margin -sort_by_slack] {
    set pin [get_property $path endpoint]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    foreach iterm [$clock_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      dict lappend groups [[$iterm getInst] getName] [list [get_full_name $pin] [get_property $path slack]]
    }
  }
  return $groups
}

proc delay_capture_clocks {} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set inserted 0
  dict for {leaf ends} [capture_groups] {
    set cell [$block findInst $leaf]
    set master [[$cell getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set input [$cell findITerm CLK]
    } elseif {[regexp {^BUF} $master]} {
      set input [$cell findITerm A]
    } else {
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends { lindex $end 1 }]]

    # Every cell on the leaf net must launch with room to spare
    set room 1e6
    foreach iterm [[[$cell findITerm [expr {[regexp {^ICG} $master] ? "GCLK" : "Y"}]] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set room [expr {min($room, [worst_setup_from [[$iterm getInst] getName]])}]
    }
    set allowed [expr {$room - $::skew_room}]
    if {$allowed < $::skew_first} {
      puts [format "%s: %d endpoints down to %.1f ps, launching room %.1f ps, left alone" $leaf [llength $ends] $worst $room]
      continue
    }

    # One buffer first, to learn its delay here, then more while the
    # launching side has room for them
    set location [lmap value [$cell getLocation] { expr {double($value) / $dbu} }]
    set pins [lmap end $ends { lindex $end 0 }]
    set count 0
    set step $::skew_first
    while {$count < $::skew_most && ($count + 1) * $step <= $allowed} {
      insert_buffer -buffer_cell $::skew_cell -load_pins [list [$input getName]] -location $location \
        -buffer_name skew_delay_$inserted
      incr inserted
      incr count
      set now [tcl::mathfunc::min {*}[lmap pin $pins { worst_setup_to [get_pins $pin] }]]
      set step [expr {($now - $worst) / $count}]
      if {$now >= $::skew_margin || $step < 3.0} break
    }
    puts [format "%s: %d endpoints from %.1f to %.1f ps, %d delay buffers of %.1f ps, launching room %.1f ps" \
      $leaf [llength $ends] $worst $now $count $step $room]
  }
  utl::info FLW 960 "$inserted delay buffers at leaf clock inputs for setup"
  return $inserted
}
