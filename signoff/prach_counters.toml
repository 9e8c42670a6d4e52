# prach release 1.2: saturating counters, a functional ECO on release 1.1's
# final database. The same locked limits as release 1.1.
include = ["signoff/prach.limits.toml", "signoff/prach.bumps.toml", "signoff/prach.common.toml"]
design = "eco/counters/design.json"
patience = 6

[vars]
results = "build/eco/counters/flow/results/asap7/prach/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
