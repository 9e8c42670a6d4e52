# prach sign-off settings that follow the implementation, shared by release
# 1.1 (prach.toml) and the counter ECO of release 1.2 (prach_counters.toml)

# Modes
[[mode]]
name = "func"
sdc = ["constraints/prach_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prach_capture.sdc"]

# In shift the tester runs every pin against scan_clk at 100 MHz. It drives
# inputs at most 2.5 ns after the edge and strobes outputs 2.5 ns before the next.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# SRAM macros, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan is added by the flow after floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for SDFH, ties clock gate test enables to scan_en and stitches the chains after placement"

# Root record array of the detector
# Synthesis merges the reads of entries slot and slot + 1 into one wide port,
# so the four 68-bit records come out as two 136-bit words and their flops
# carry other indices (info_entries[0][68] holds entry 1, bit 0). Gate
# simulation and the equivalence check pass over them.
[[retimed]]
registers = ["u_detector.info_entries"]
reason = "synthesis widens the detector's four-entry record array to two double-width words, which renames its flops"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin enters its domain through a three-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx_n", "rst_cfg_n"]
modes = ["shift", "capture"]
reason = "in test mode the synchronizer's bypass lets the tester drive each domain's reset directly, and it holds the pin steady around shift and capture"

# test_mode and scan_en enter the same synchronizers, but func and capture
# hold both by case analysis and shift is not searched, so they form no
# crossing that an entry could take.
[[crossing]]
scheme = "synchroniser"
from = ["occ_core_en", "occ_rx_en"]
reason = "OCC enables that each OCC takes through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*write_gray", "*read_gray"]
reason = "Gray-coded pointers of the descriptor and return FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["*read_binary[4]", "*write_binary[4]"]
reason = "the top bit of each FIFO pointer: a Gray code's top bit equals the binary count's, and synthesis keeps one register for both, so this register is the Gray pointer's top bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.rx_req", "u_regport.core_req", "u_target_rx.ack", "u_target_core.ack"]
reason = "four-phase register handshake between clk_cfg and each domain"

[[crossing]]
scheme = "synchroniser"
from = ["*u_rx_clear.rx_phase", "*u_core_clear.core_phase"]
reason = "phase of the occasion buffer clear handshake, one code step at a time"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_*", "u_target_rx.rdata_out", "u_target_rx.err_out", "u_target_core.rdata_out", "u_target_core.err_out"]
reason = "address, data and result held stable while the synchronized request or acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["*storage*"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"
