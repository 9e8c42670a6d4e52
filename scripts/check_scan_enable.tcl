# Fall of scan_en at every scan enable and clock gate test enable against the launch pulse, capture mode, slow corner

set report [open $::env(CHECK_REPORT) w]
proc say {text} {
  puts $::report $text
  puts $text
}
proc fail {text} {
  lappend ::failures $text
  say "  FAIL $text"
}
set failures {}

# Without CHECK_SPEF, a placed database is timed on estimated wires.
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [concat [list $::env(CHECK_ODB)] $parasitics] {
  if {![file exists $file]} {
    say "FAIL no file $file"
    close $report
    exit 1
  }
}

source $::env(PLATFORM_TCL)
set ::env(CORNERS) slow
source flow/read_libraries.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
if {$parasitics ne ""} {
  if {![read_spef -corner slow $parasitics]} {
    say "FAIL cannot read $parasitics"
    close $report
    exit 1
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Capture mode with scan_en free
# The capture constraints hold scan_en at 0 by case analysis. We lift it, so
# that the fall can be timed from the pin. Their derates and uncertainties stay.
set ::clock_tree_built 1
read_sdc constraints/prach_capture.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
say "Scan enable against the launch pulse, capture mode, slow corner, [file tail $::env(CHECK_ODB)]\
  [expr {$parasitics eq "" ? "with estimated wires" : "with [file tail $parasitics]"}]"

# Clock trees, one per OCC and one for the clk_cfg switch
set domain_of_prefix {u_occ_core clk_core u_occ_rx clk_rx u_switch_cfg clk_cfg}
set tree_roots {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.u_clk_join\.u_cell$} [$inst getName] -> prefix]} {
    if {![dict exists $domain_of_prefix $prefix]} {
      fail "unknown clock root $prefix"
      continue
    }
    dict set tree_roots [[$inst findITerm Y] getNet] [dict get $domain_of_prefix $prefix]
  }
}
if {[dict size $tree_roots] != 3} {
  fail "expected the two OCCs and the clk_cfg switch, found [dict values $tree_roots]"
}

# Domain of a flop or gate, from its clock pin up through gates and buffers
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::tree_roots $net]} { return [dict get $::tree_roots $net] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Loads of scan_en
# The walk passes buffers, hold cells and logic, which synthesis shares
# between the two OCC scan gate enables. A load that is not one of the kinds
# below is an error, so no pin goes unchecked.
set pins {}
set sync_pins {}
set unexpected {}
set pending [list [[$block findBTerm scan_en] getNet]]
set drivers [list scan_en]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set full [get_full_name [sta::find_pin [$iterm getName]]]

    if {[string match SDFH* $master] && $pin eq "SE"} {
      dict set pins $full [list [clock_domain $inst] "scan flops"]
    } elseif {[string match ICG* $master] && $pin eq "SE"} {
      dict set pins $full [list [clock_domain $inst] "clock gates"]
    } elseif {[string match ICG* $master] && $pin eq "ENA" && [regexp {^u_occ_(core|rx)\.u_scan_gate\.} $name]} {
      dict set pins $full [list clk_cfg "OCC scan gates"]
    } elseif {[string match DFF* $master] && $pin eq "D" && [regexp {^u_occ_(core|rx)\.u_mode_sync\.sync_first} $name -> side]} {
      set domain clk_$side
      if {[dict exists $sync_pins $domain]} { lappend unexpected "$full, a second synchronizer" }
      dict set sync_pins $domain \
        [list [sta::find_pin [$iterm getName]] [sta::find_pin [[$inst findITerm CLK] getName]] [string map {\\ ""} $name]]
    } elseif {![[$inst getMaster] isBlock] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          lappend drivers [get_full_name [sta::find_pin [$output getName]]]
        }
      }
    } else {
      lappend unexpected "$full ($master)"
    }
  }
}
foreach load $unexpected {
  fail "scan_en reaches $load"
}
dict for {pin entry} $pins {
  if {[lindex $entry 0] eq ""} { fail "no clock tree found for $pin" }
}

# Every net of the scan_en tree must have extracted parasitics.
if {$parasitics ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [lmap line [split [sta::redirect_string_end] \n] { string trim $line }]
  foreach driver $drivers {
    if {$driver in $unannotated} { fail "no parasitics for the net of $driver" }
  }
}

# Bound at the OCC launch
# The fall passes the two synchronizer flops (u_mode_sync) and sets
# pulse_first, which opens the functional gate for the next edge. If the
# first sync flop takes the fall on clock edge 0, scan_en_sync falls on edge
# 1, pulse_first rises on edge 2 and edge 3 launches. A late resolve only
# moves this one edge later. Edge 0 comes no sooner than the fall at the sync
# D less its hold time, so every pin p of the domain must meet
#   a_p + setup_p <= a_sync - hold_sync - L_sync + 3 T + L_p - uncertainty
# with the latest fall at p, the earliest at the sync, the latest clock at
# the sync and the earliest at p. We time it as a setup check, with an input
# delay on scan_en that puts edge 0 at that time and a multicycle of 3.
set launch_edge 3

# clk_cfg flops capture on scan_clk from the tester, which holds scan_clk
# low for 64 ns around every change of scan_en, so they and the OCC scan
# gates are timed from the fall to the first scan_clk edge 64 ns later.
set quiet_window 64000.0

proc ps {seconds} { return [expr {$seconds * 1e12}] }
proc clock_rise {pin side} {
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    lassign $key clock corner edge
    if {$edge eq "rise"} { return [list $clock [ps $time]] }
  }
  return {}
}

set scan_enable [get_ports scan_en]
set summary {}
foreach domain {clk_core clk_rx clk_cfg} {
  set members [dict filter $pins script {pin entry} { expr {[lindex $entry 0] eq $domain} }]
  if {![dict size $members]} {
    fail "$domain: no scan enable pins found"
    continue
  }

  if {$domain eq "clk_cfg"} {
    set clock scan_clk
    set period [get_property [get_clocks $clock] period]
    set offset [expr {$period - $quiet_window}]
    set_input_delay $offset -clock $clock $scan_enable
    set figures [format "first scan_clk edge %.0f ps after the fall at the pin" $quiet_window]
  } else {
    set clock $domain
    set period [get_property [get_clocks $clock] period]
    if {![dict exists $sync_pins $domain]} {
      fail "$domain: no scan_en synchronizer found in its OCC"
      continue
    }
    lassign [dict get $sync_pins $domain] sync_pin sync_clock sync_name

    set_input_delay 0 -clock $clock $scan_enable
    set sync_end [lindex [find_timing_paths -fall_from $scan_enable -to $sync_pin -path_delay min] 0]
    lassign [clock_rise $sync_clock max] sync_clock_name sync_latency
    if {$sync_end eq "" || $sync_clock_name ne $clock} {
      fail "$domain: cannot time the fall at $sync_name"
      unset_input_delay -clock $clock $scan_enable
      continue
    }
    set sync_arrival [ps [$sync_end data_arrival_time]]
    set sync_hold [ps [$sync_end margin]]
    set offset [expr {$sync_latency + $sync_hold - $sync_arrival}]
    unset_input_delay -clock $clock $scan_enable
    set_input_delay $offset -clock $clock $scan_enable
    set_multicycle_path -setup $launch_edge -from $scan_enable -to [get_clocks $clock]
    set figures [format "synchronizer %s: earliest fall %.1f ps, hold %.1f ps, latest clock %.1f ps, so edge 0 leaves the clock pin %.1f ps after the fall" \
      $sync_name $sync_arrival $sync_hold $sync_latency [expr {-$offset}]]
  }

  # Every pin of the domain must have its own setup check on the domain clock.
  set ends [find_timing_paths -fall_from $scan_enable -to [get_clocks $clock] -path_delay max \
              -group_path_count 1000000 -endpoint_path_count 1]
  set checked {}
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    if {![dict exists $members $pin] || ![$end is_check] || [get_name [$end target_clk]] ne $clock} continue
    dict set checked $pin $end
  }
  unset_input_delay -clock $clock $scan_enable

  set untimed [lmap pin [dict keys $members] { if {[dict exists $checked $pin]} continue; set pin }]
  if {[llength $untimed]} {
    fail "$domain: [llength $untimed] of [dict size $members] pins untimed, first [lindex $untimed 0]"
  }
  if {![dict size $checked]} {
    fail "$domain: no pin timed"
    continue
  }

  set kinds {}
  set latest 0.0
  set latest_pin ""
  set earliest_clock 1e9
  dict for {pin end} $checked {
    dict incr kinds [lindex [dict get $members $pin] 1]
    set arrival [expr {[ps [$end data_arrival_time]] - $offset}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
    set earliest_clock [expr {min($earliest_clock, [ps [$end target_clk_delay]])}]
  }
  if {![dict exists $kinds "scan flops"]} {
    fail "$domain: no scan flops"
  }
  set ranked [lsort -real -index 1 [dict values [dict map {pin end} $checked { list $pin [ps [$end slack]] }]]]
  lassign [lindex $ranked 0] worst_pin worst_slack
  set worst_end [dict get $checked $worst_pin]
  dict set summary $domain [list $clock [dict size $checked] $latest $worst_slack $worst_pin]

  say ""
  say [format "  %s on %s (period %.1f ps): %d pins checked, %s" $domain $clock $period [dict size $checked] \
    [join [lmap {kind count} $kinds { format "%d %s" $count $kind }] ", "]]
  say "    $figures"
  say [format "    latest fall %.1f ps at %s, earliest clock %.1f ps" $latest $latest_pin $earliest_clock]
  say [format "    worst slack %.1f ps at %s (fall %.1f ps, clock %.1f ps, setup %.1f ps)" $worst_slack $worst_pin \
    [expr {[ps [$worst_end data_arrival_time]] - $offset}] [ps [$worst_end target_clk_delay]] [ps [$worst_end margin]]]
  foreach row [lrange $ranked 1 4] {
    say [format "      %8.1f  %s" [lindex $row 1] [lindex $row 0]]
  }
  if {$worst_slack < 0} {
    fail [format "%s: scan_en falls %.1f ps late at %s" $domain [expr {-$worst_slack}] $worst_pin]
  }
}

# Summary
say ""
say [format "  %-9s %-9s %6s %12s %12s  %s" domain clock pins "latest fall" "worst slack" "worst pin"]
dict for {domain row} $summary {
  say [format "  %-9s %-9s %6d %12.1f %12.1f  %s" $domain {*}$row]
}
say ""
if {[llength $failures] || [dict size $summary] != 3} {
  say "FAIL [llength $failures] failures"
  close $report
  exit 1
}
say PASS
close $report
exit 0
