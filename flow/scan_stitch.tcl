# Scan chains stitched by location, after global placement
#
# Each chain stays inside one clock domain, so shift needs no lockup latch.
# SDFH has only QN, so every chain inverts from one flop to the next.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Clock roots
set domains {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.u_func_gate\.u_cell$} [$inst getName] -> prefix]} {
    set join [$block findInst $prefix.u_clk_join.u_cell]
    dict set domains [[$join findITerm Y] getNet] $prefix
  }
}

# Domain of a flop, traced from its clock pin up through gates and buffers
proc clock_domain {inst domains} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[dict exists $domains $net]} {
      return [dict get $domains $net]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock root found for [$inst getName]"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# The flop that the first stage of a synchronizer feeds, through at most one inverter
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || ![$iterm isInputSignal]} continue
    set master [[$load getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      return $load
    }
    if {[string match INV* $master]} {
      foreach next [[[$load findITerm Y] getNet] getITerms] {
        if {[string match SDFH* [[[$next getInst] getMaster] getName]] && [[$next getMTerm] getName] eq "D"} {
          return [$next getInst]
        }
      }
    }
  }
  error "synchronizer [$inst getName] feeds no second stage"
}

# Units to chain: single flops, and synchronizer stages kept in order, so that
# no first stage drives anything but its own second stage
set units {}
set paired {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string first sync_first [$inst getName]] >= 0} {
    set second [second_stage $inst]
    dict set paired [$second getName] 1
    dict lappend units [clock_domain $inst $domains] [list $inst $second]
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string first sync_first [$inst getName]] >= 0 || [dict exists $paired [$inst getName]]} continue
  dict lappend units [clock_domain $inst $domains] [list $inst]
}

# Chains per domain, each new chain going to the domain with the longest chains
set chains_of {}
dict for {domain members} $units {
  dict set chains_of $domain 1
}
for {set chain [dict size $chains_of]} {$chain < $chain_count} {incr chain} {
  set longest ""
  set length 0
  dict for {domain chains} $chains_of {
    set size [expr {double([llength [dict get $units $domain]]) / $chains}]
    if {$size > $length} {
      set longest $domain
      set length $size
    }
  }
  dict incr chains_of $longest
}

# Order by location: bands from south to north, then a serpentine across each band
proc serpentine {members band} {
  set keyed {}
  foreach unit $members {
    lassign [location [lindex $unit 0]] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Scan inputs, past the port buffer. The placer buffers the ports before the
# chains exist, when a scan input has no load, so each scan input gets a
# buffer of its own at its pin here. Run 12 had none on scan_in[3] and
# scan_in[15] where hold repair had put none, which the electrical check
# refuses.
proc port_net {name chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$chain]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# Drive a scan output from the chain's last flop. The port buffer, if any, is
# kept. Without one, a buffer of our own keeps the tester's load off the
# flop's functional net.
proc drive_output {name net chain} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $name] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
    return
  }
  if {$driver ne "NULL"} {
    odb::dbInst_destroy $driver
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $buffer setLocation {*}[location [$iterm getInst]]
    }
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

set dbu [[$block getTech] getDbUnitsPerMicron]
set chain 0
set report {}
dict for {domain chains} $chains_of {
  set ordered [serpentine [dict get $units $domain] [expr {round(5.4 * $dbu)}]]
  set size [expr {int(ceil(double([llength $ordered]) / $chains))}]
  for {set part 0} {$part < $chains} {incr part} {
    set members [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set previous [port_net "scan_in\[$chain\]" $chain]
    set flops 0
    foreach unit $members {
      foreach inst $unit {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        incr flops
      }
    }
    drive_output "scan_out\[$chain\]" $previous $chain
    lappend report [format "chain %2d  %-16s %5d flops" $chain $domain $flops]
    incr chain
  }
}
puts [join $report \n]
set summary [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $summary [join $report \n]
close $summary

# Supplies of the cells added here and by the placer's port buffering
global_connect
