# scan_clk balance, port budgets, repair and the trunks' rule

set block [ord::get_db_block]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# Every net of a tree, through clock gates too
proc leaf_nets_all {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend leaves $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|ICG|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $leaves
}

# Earliest, latest and mean late scan_clk arrival at the flops of a tree, at
# the slow corner
proc scan_span {root_name} {
  sta::worst_slack_cmd max
  set times {}
  foreach leaf [leaf_nets_all [[ord::get_db_block] findNet $root_name]] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
      set pin [sta::find_pin [$iterm getName]]
      set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
      dict for {key time} $arrivals {
        lassign $key clock corner edge
        if {$clock eq "scan_clk" && $corner eq "slow" && $edge eq "rise"} { lappend times [expr {$time * 1e12}] }
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# scan_clk balance
# In shift the three trees form one scan_clk domain, whose skew must stay
# within 80 ps and whose port registers must stay within 25 ps of its mean.
# Each tree whose mean arrival is more than 13 ps ahead of the latest tree's
# mean (8 ps, about half a delay buffer, beyond a 5 ps allowance) gets
# buffers on its scan_clk branch, right at its scan gate, so that
# the functional insertion stays as built.
proc scan_mean {root_name} {
  lassign [scan_span $root_name] earliest latest mean
  return $mean
}
set means {}
dict for {prefix root_name} $::clock_roots {
  dict set means $prefix [scan_mean $root_name]
}
set target [expr {[tcl::mathfunc::max {*}[dict values $means]] - 5.0}]
set ::dbu [[$block getTech] getDbUnitsPerMicron]

proc add_delay {prefix count first} {
  set gate [[ord::get_db_block] findInst $prefix.u_scan_gate.u_cell]
  set clock_pin [$gate findITerm CLK]
  set location [lmap value [$gate getLocation] { expr {double($value) / $::dbu} }]
  for {set index $first} {$index < $first + $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [$clock_pin getName]] \
      -location $location -buffer_name ${prefix}_scan_delay_$index
  }
  estimate_parasitics -placement
}

# One buffer first, to learn its delay here, then the rest of the chain
dict for {prefix mean} $means {
  set added 0
  if {$target - $mean > 8.0} {
    add_delay $prefix 1 0
    set added 1
    set stepped [scan_mean [dict get $::clock_roots $prefix]]
    set step [expr {max($stepped - $mean, 1.0)}]
    set mean $stepped
    for {set round 0} {$round < 3 && $target - $mean > $step / 2} {incr round} {
      set count [expr {max(1, round(($target - $mean) / $step))}]
      add_delay $prefix $count $added
      incr added $count
      set before $mean
      set mean [scan_mean [dict get $::clock_roots $prefix]]
      set step [expr {max(($mean - $before) / $count, 1.0)}]
    }
  }
  lassign [scan_span [dict get $::clock_roots $prefix]] earliest latest mean
  utl::info FLW 912 [format "%s: scan_clk %.1f to %.1f ps, mean %.1f ps against %.1f ps, %d delay buffers" \
    $prefix $earliest $latest $mean $target $added]
}

# Port budgets now count from the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Scan chains by leaf cell
# The chains were stitched by location before the tree existed, so one link
# in two went from one leaf cell to another, and at the tree step of run 10
# 62% of the 3,401 hold buffers sat on such links. Each chain now visits
# the flops of one leaf cell after another, in the order in which it first
# reached each leaf, so that a chain crosses between leaves only once per
# leaf. A synchronizer's two stages stay together and in order. No cell
# moves, and buffers left without a load are removed.
proc chain_link {net} {
  set pending [list [list $net {}]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net path
    if {[llength [$net getBTerms]] && [string match scan_out* [[lindex [$net getBTerms] 0] getName]]} {
      return [list port $net $path]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst $path]
      }
      if {[regexp {^(BUF|HB)} $master] && [llength $path] < 8} {
        lappend pending [list [[$inst findITerm Y] getNet] [concat $path [list $inst]]]
      }
    }
  }
  error "scan chain link from [$net getName] reaches no scan input or scan output"
}

proc leaf_of {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

set restitched 0
set crossings_before 0
set crossings_after 0
set removed 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  # Walk the chain as stitched
  set port [$block findBTerm "scan_in\[$chain\]"]
  set start [[$port getNet] getName]
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set start [[[$iterm getInst] findITerm Y] getNet]
      set start [$start getName]
    }
  }
  set flops {}
  set link_buffers {}
  set net [$block findNet $start]
  while 1 {
    lassign [chain_link $net] kind target buffers
    if {$kind eq "port"} break
    lappend flops $target
    set net [[$target findITerm QN] getNet]
  }
  # The buffer that leads from the last flop to scan_out
  lassign [chain_link [[[lindex $flops end] findITerm QN] getNet]] kind port_net out_buffers
  set out_input [[lindex $out_buffers 0] findITerm A]

  # Units and their leaf cells, in chain order
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set inst [lindex $flops $index]
    if {[string first sync_first [$inst getName]] >= 0} {
      incr index
      lappend units [list $inst [lindex $flops $index]]
    } else {
      lappend units [list $inst]
    }
  }
  set groups {}
  set last ""
  foreach unit $units {
    set leaf [leaf_of [lindex $unit 0]]
    if {$leaf ne $last} { incr crossings_before }
    set last $leaf
    dict lappend groups $leaf $unit
  }

  # Stitch again, one leaf after another
  set previous [$block findNet $start]
  set last ""
  dict for {leaf members} $groups {
    if {$leaf ne $last} { incr crossings_after }
    set last $leaf
    foreach unit $members {
      foreach inst $unit {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
    }
  }
  $out_input disconnect
  $out_input connect $previous
  incr restitched
}

# Buffers that drove only scan inputs before
set unloaded 1
while {$unloaded} {
  set unloaded 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set unloaded 1
    }
  }
}
utl::info FLW 917 "$restitched scan chains stitched by leaf cell: $crossings_before links between leaf cells before, $crossings_after after, $removed buffers removed"
estimate_parasitics -placement

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb

# Hold delay cells
# The platform's *xp* pattern bars the kit's HB delay cells along with its
# weak gates. With BUFx2 alone, repair took 8,784 hold buffers, 939 of them in
# one 20 um tile at the pass-through's west pins, where global routing then
# overflowed. Each HB cell gives the delay of several BUFx2.
source flow/hold_cells.tcl

# Clock gate enables
# The copies of a split gate share its ENA and SE nets, so one net can reach
# dozens of gates across the die. In the first routed run one buffer drove
# 102 gate SE pins and another 65 ENA pins; the placement estimate kept them
# under the slew limit, and the extracted slew was 0.67 ns. Each such net
# gets a buffer for every group of up to 16 gates, at the group's centre. A
# fanout limit on the whole design did the same, but also buffered 1,200 data
# nets and left setup 164 ps short.
set enable_groups 0
set enable_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach pin {ENA SE} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lassign [$inst getLocation] x y
    dict lappend enable_nets [$net getName] [list [$iterm getName] $x $y]
  }
}
set enable_buffer 0
dict for {name loads} $enable_nets {
  if {[llength $loads] <= 16} continue
  foreach group [bisect $loads 16] {
    set xs [lmap load $group { lindex $load 1 }]
    set ys [lmap load $group { lindex $load 2 }]
    set location [list [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $::dbu}] \
      [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $::dbu}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap load $group { lindex $load 0 }] \
      -location $location -buffer_name enable_buffer_$enable_buffer
    incr enable_buffer
  }
  incr enable_groups
}
utl::info FLW 915 "$enable_buffer buffers on $enable_groups clock gate enable nets"

# An enable that reaches 4 to 16 gate copies gets one SLVT buffer beside its
# driver. At the tree step of run 10 the worst setup paths all ended at such
# pins: a comparator's AOI21x1, the kit's largest AOI21, drove 7 copies spread
# over the die at 241 ps of slew, 62 ps short, and repair left it.
set driver_buffers 0
dict for {name loads} $enable_nets {
  if {[llength $loads] < 4 || [llength $loads] > 16} continue
  if {![string match */ENA [lindex $loads 0 0]]} continue
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  set location [lmap value [$driver getLocation] { expr {double($value) / $::dbu} }]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [lmap load $loads { lindex $load 0 }] \
    -location $location -buffer_name enable_driver_$driver_buffers
  incr driver_buffers
}
utl::info FLW 916 "$driver_buffers clock gate enable nets buffered at their drivers"

repair_design

repair_timing_helper
detailed_placement
check_placement -verbose

# Double spacing on the trunks and the distribution: the nets from each clock
# pin through the trunk buffers to its controller, and from each controller
# through the tree's buffers to the leaf cells. The width stays at the
# minimum, since the kit allows only odd multiples of it (1, 5, 9 and so on
# on M4 to M7), and in run 9 double-width trunks left 24 router markers and
# 31 deck width markers. The leaf nets get no rule: they are short, and on
# every clock net the rule took tracks that global routing needed.
create_ndr -name clock_spacing -spacing {M2:M7 *2}
set rule_nets 0
set visited {}
foreach port {clk_core clk_rx clk_cfg scan_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    if {[llength [$net getBTerms]] == 0} {
      assign_ndr -ndr clock_spacing -net [$net getName]
      incr rule_nets
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[regexp {^(BUF|HB)} $master] && ![string match *_leaf_*_buffer [$inst getName]]
          && ![string match sram_clock_buffer_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match *.u_clk_join.u_cell [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match *.u_*_gate.u_cell [$inst getName]]} {
        set output [[$inst findITerm GCLK] getNet]
      }
      if {$output ne "" && $output ne "NULL"} { lappend pending $output }
    }
  }
}
utl::info FLW 914 "double spacing on $rule_nets trunk and distribution nets"
