# prach release 1.2: saturating counters, a functional ECO on release 1.1's
# final database, signed off with the same locked limits as release 1.1
include = ["signoff/prach.limits.toml", "signoff/prach.bumps.toml", "signoff/prach.common.toml",
  "signoff/prach_counters.removed.toml"]
design = "eco/counters/design.json"

# Six times every tool's usual time, as for release 1.1
patience = 6

[vars]
results = "build/eco/counters/flow/results/asap7/prach/base"
start = "build/flow/results/asap7/prach/base"

# The patched netlist: release 1.1's synthesized netlist with the changed
# cones of the patched RTL's synthesis in place of the old ones, as the plan
# writes it. The bench on netlists and the equivalence check judge the new
# function on it, and the register comparison judges the final netlist
# against the patched RTL. The patched RTL's own synthesis packs the
# detector's record array into other registers than release 1.1's, so the
# equivalence check could not pair 68 of them with the final netlist's
# (run 21).
[files]
synth = "build/eco/counters/plan/prach_patched.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Release 1.1's final database is the start. Every start cell keeps its place,
# the clock tree, pins and outline are unchanged. The ECO removes the old cone
# cells that lost every load, listed in prach_counters.removed.toml as the
# plan writes it. Fill is not counted as a start cell.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the removed cells belong to the old counter cones, which the new cones replace, and have no load left"

# The committed list of removed cells equals the one that the plan writes
[[rebuilt]]
committed = "signoff/prach_counters.removed.toml"
built = "build/eco/counters/plan/removed.toml"

# The ECO's own targets, from the plan of the patched synthesis (the run
# record of release 1.2 derives them): the 1,188 cells of the changed cones
# with at most two fill cells each for the gaps beside them, and the 1,628
# nets whose pins change with as many again for the routed nets that cross a
# new cell and for the router's own repairs
[[goal]]
figure = "cells_added"
max = 3564

[[goal]]
figure = "nets_rerouted"
max = 3256
