# prach release 1.3: release 1.2's function with four RTL mends, laid out
# afresh by the flow of release 1.1 and signed off with the same locked limits
include = ["signoff/prach.limits.toml", "signoff/prach.bumps.toml", "signoff/prach.common.toml"]
design = "eco/fixes/design.json"

# Six times every tool's usual time, as for release 1.1
patience = 6

[vars]
results = "build/fixes/flow/results/asap7/prach/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
