# SDF, OCC cell list and OCC clock latency of the final database at one corner

source $::env(PLATFORM_TCL)
set corner $::env(OCC_CORNER)
set ::env(CORNERS) $corner
source flow/read_libraries.tcl

foreach name {OCC_ODB OCC_SPEF OCC_SDC} {
  if {![file exists $::env($name)]} {
    puts "FAIL missing $::env($name)"
    exit 1
  }
}
read_db $::env(OCC_ODB)
read_spef -corner $corner $::env(OCC_SPEF)
read_sdc $::env(OCC_SDC)
set_propagated_clock [all_clocks]

# SDF delays carry no derate, so the arrivals below are taken without the
# 5% variation derate too, and the simulation can be held to them.
unset_timing_derate

set out_dir $::env(OCC_DIR)
file mkdir $out_dir
write_sdf -corner $corner -divider / -digits 4 -no_timestamp -gzip $out_dir/prach_$corner.sdf.gz

# OCC and switch cells with their whole fan-in
# The walk stops only at ports, so it takes in the clock tree from each clock
# pin, the mode input buffers and any hold cells on the OCC control paths.
set block [ord::get_db_block]
set pending {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(occ_core|occ_rx|switch_cfg)\.} [$inst getName]]} { lappend pending $inst }
}
set cells [dict create]
set ports [dict create]
while {[llength $pending]} {
  set pending [lassign $pending inst]
  set name [$inst getName]
  if {[dict exists $cells $name]} continue
  dict set cells $name [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] { dict set ports [$bterm getName] 1 }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} { lappend pending [$driver getInst] }
    }
  }
}
set channel [open $out_dir/cells_$corner.txt w]
dict for {name master} $cells { puts $channel "$name $master" }
close $channel
puts "OCC cut: [dict size $cells] cells, inputs [lsort [dict keys $ports]]"

# Clock latency at every output pin of the cut
# One line per pin, clock and clock edge: the output edge, then the early and
# late delay in ps from that clock edge at its port.
set channel [open $out_dir/latency_$corner.txt w]
dict for {name master} $cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_min rise_max fall_min fall_max]} continue
      set clock_edge [expr {$edge eq "^" ? "rise" : "fall"}]
      set edge_time [expr {$edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
      foreach out_edge {rise fall} early [list $rise_min $fall_min] late [list $rise_max $fall_max] {
        if {$early eq "---"} continue
        puts $channel [format "%s %s %s %s %.4f %.4f" [$iterm getName] $clock $clock_edge $out_edge \
                         [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
      }
    }
  }
}
close $channel

# Clock latency at every flop and macro clock pin
# One line per pin and clock: the kind of sink, then the early and late rise
# latency and the early and late fall latency in ps, each from the same edge
# at the clock port. Only edges that reach the pin uninverted are kept.
# The path iterator reads arrivals that a search has already found, so a full
# search runs first.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set channel [open $out_dir/sinks_$corner.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(DFF|SDFH)} [$master getName]]} {
    set kind flop
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {$kind eq "flop" && [[$iterm getMTerm] getName] ne "CLK"} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set vertex [lindex [$pin vertices] 0]
    set found [dict create]
    foreach edge {rise fall} mark {^ v} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock clock_mark]} continue
          if {$clock_mark ne $mark} continue
          set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
          if {[dict exists $found $clock $edge $side]} {
            set latency [tcl::mathfunc::$side $latency [dict get $found $clock $edge $side]]
          }
          dict set found $clock $edge $side $latency
        }
        $paths finish
      }
    }
    dict for {clock times} $found {
      if {[dict size $times] != 2} continue
      puts $channel [format "%s %s %s %.4f %.4f %.4f %.4f" [$iterm getName] $clock $kind \
                       [dict get $times rise min] [dict get $times rise max] \
                       [dict get $times fall min] [dict get $times fall max]]
    }
  }
}
close $channel
