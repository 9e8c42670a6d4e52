# prach sign-off, flat at one level
include = ["signoff/prach.limits.toml", "signoff/prach.bumps.toml", "signoff/prach.common.toml"]
design = "design.json"

# The flow's results folder; another run's copy can be judged with -D results=FOLDER
[vars]
results = "build/flow/results/asap7/prach/base"

# About 100,000 cells, flat: every tool gets six times its usual time. At
# four, the reset tests on the final netlist took 17.5 to 18.7 of their 20
# minutes in run 10, and in run 12, with another flow run on the machine,
# three of them ran past it.
patience = 6

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
