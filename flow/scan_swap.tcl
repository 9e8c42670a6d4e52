# Scan flops and clock gate test enables, after the floorplan
#
# scan_replace crashes on this kit, and odb's swapMaster refuses masters with
# extra pins, so each flop is rebuilt as SDFH under its own name and group.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Exceptions that name a flop
# The timer drops a destroyed instance from every exception that names it,
# and keeps an exception whose -to list has emptied with its -from alone. The
# Gray pointer bound names its first synchronizer stages, so after the swap it
# stood as a 904.2 ps bound on every path from clk_core until the tree step,
# and repair chased paths that sign-off does not time so. The exceptions from
# clk_core are taken out before the swap (once the flops are gone the timer
# crashes on them) and read again after it.
unset_path_exceptions -from [get_clocks clk_core]

# Clock roots
# The OCCs and the clk_cfg switch stay out of the chains, because their flops
# make the very clocks that shift and capture run on. Each is found by its
# functional gate.
set clock_roots {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.u_func_gate\.u_cell$} [$inst getName] -> prefix]} {
    lappend clock_roots $prefix.
  }
}
if {[llength $clock_roots] != 3} {
  error "expected two OCCs and the clk_cfg switch, found: $clock_roots"
}

proc under_clock_root {name roots} {
  foreach prefix $roots {
    if {[string first $prefix $name] == 0} { return 1 }
  }
  return 0
}

# Flops
# Reset synchronizers stay plain too, since the tester drives the domain's
# reset through their bypass.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
  set name [$inst getName]
  if {[under_clock_root $name $clock_roots] || [string first reset_stage $name] >= 0} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "Scan flops: $swapped swapped to SDFH, $kept left plain"

# Clock gate test enables
# Synthesis tied SE low on the gates it inferred. In shift they must pass
# scan_clk whatever their enable, so SE follows scan_en. The OCC gates keep
# their own tie.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[under_clock_root [$inst getName] $clock_roots]} continue
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "Clock gates: $gates test enables tied to scan_en"

# Tie cells left without a load
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr ties
    }
  }
}
puts "Tie cells: $ties removed"

# The swapped flops take the flow's constraints again
read_sdc $::env(FLOW_SDC)
