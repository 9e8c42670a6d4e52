[options]
mode prove
aigsmt z3
timeout 600

[engines]
abc pdr

[script]
read_slang --top counters_check prach_rx_regs.sv prach_core_regs.sv counters.sv
prep -top counters_check
# A read above the last counter selects no entry. Its mux is mapped here so
# that the undefined data becomes free, since SBY maps it only after its own
# setundef.
memory_map
techmap t:$shiftx t:$bmux
setundef -undriven -anyseq
setundef -anyseq
