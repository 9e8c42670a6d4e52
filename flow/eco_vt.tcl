# Setup left after the ECO's reroute, mended by threshold voltage alone
#
# The ECO routes every net again after its repair, and the new wires can take
# back what the repair gained: in run 28 sizing reached +8.8 ps on the old
# wires and the rerouted design read -7.6 ps. A cell of another threshold
# voltage has the same footprint and pins, so a swap needs no new wire and the
# extracted parasitics stay valid. Hold is then checked at the fast corner, and
# the database is written only if both hold.

utl::set_metrics_stage "eco_vt__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The ECO's last extraction is of this database
set spef $::env(RESULTS_DIR)/5_eco.spef
if {[file mtime $spef] < [file mtime $::env(RESULTS_DIR)/6_1_fill.odb]} {
  utl::error FLW 940 "$spef is older than 6_1_fill.odb"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc constraints/prach_func.sdc
set_propagated_clock [all_clocks]

proc slack_summary {label} {
  puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
slack_summary "before the swaps"

# The late capture clocks against the skew limit, where ECO_SKEW = 1
set capped 0
if {[env_var_equals ECO_SKEW 1]} {
  source flow/skew_limit.tcl
  set capped [limit_capture_delays]
  if {$capped} { slack_summary "after the delay buffer swaps" }
}
if {[sta::worst_slack_cmd max] >= 0 && !$capped} {
  utl::info FLW 941 "no setup miss: nothing to change"
  exit 0
}

# Every cell of each failing path that is not yet SLVT, its flops included,
# takes its SLVT twin, until no path fails by 5 ps (the margin for the step to
# sign-off's own timing) or no cell is left to swap. The resizer's own
# Vt-swap move leaves the flops alone and crashed on a pin swap without a
# global route (run 28), so the swaps are made here.
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max 5e-12 -sort_by_slack] {
    foreach point [get_property $path points] {
      foreach inst [get_cells -quiet -of_objects [get_property $point pin]] {
        dict set names [get_full_name $inst] 1
      }
    }
  }
  set changed 0
  foreach name [dict keys $names] {
    set inst [get_cells $name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [get_property $inst ref_name] -> base]} continue
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$twin eq ""} continue
    replace_cell $inst [lindex $twin 0]
    incr changed
  }
  if {!$changed} break
  incr swapped $changed
  slack_summary "after round $round"
}
utl::info FLW 943 "$swapped cells swapped to SLVT"
slack_summary "after the swaps"
if {[sta::worst_slack_cmd max] < 0} {
  utl::error FLW 944 "setup still fails after the swaps: the database is not written"
}
if {[sta::worst_slack_cmd min] < 0} {
  utl::error FLW 942 "the swaps broke hold: the database is not written"
}

# A faster flop also reaches the next SI pin of its chain sooner, so with
# ECO_MODES = 1 (release 1.3) shift and capture are timed again, one mode and
# corner a session, on the swapped database. Should hold fail there, the
# ECO's own database is put back.
if {[env_var_equals ECO_MODES 1]} {
  set result $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $result $::env(RESULTS_DIR)/6_1_fill_eco.odb
  orfs_write_db $result
  source flow/mode_hold.tcl
  set summaries [lindex [time_modes {shift capture} swapped] 0]
  dict for {mode_corner slacks} $summaries {
    if {[lindex $slacks 1] < 0} {
      file rename -force $::env(RESULTS_DIR)/6_1_fill_eco.odb $result
      utl::error FLW 945 "the swaps broke hold in [join $mode_corner { at }]: the database is not written"
    }
  }
  file delete $::env(RESULTS_DIR)/6_1_fill_eco.odb
} else {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
