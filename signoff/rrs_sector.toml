include = ["signoff/rrs_sector.limits.toml", "signoff/rrs_sector.landings.toml"]
design = "designs/rrs_sector.json"

[files]
synth = "build/rrs_sector/synth.v"
odb = "build/rrs_sector/final.odb"
gds = "build/rrs_sector/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rrs_sector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rrs_sector.shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets and the arm crossing, as the constraints note
# explains. The same driver and load stand at the matching top ports.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["lnk_rx_*", "lnk_tx_*"]
input_ns = [0.0, 1.31]

[[timing.port]]
name = "lnk_active"
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["ring_rdata*", "ring_rvalid*", "ring_wtime*", "ring_stime*", "ring_epoch*", "cfg_*", "sts_addr*"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_raddr*", "ring_ren*"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["txr_*", "sts_data*", "cg_busy"]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.69]

# Scan ports have 30% of their chain's period on either side.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["func"]
input_ns = [0.0, 0.282]
output_ns = [0.0, 0.282]

[[timing.port]]
name = ["scan_in[3]", "scan_out[3]"]
modes = ["func"]
input_ns = [0.0, 0.599]
output_ns = [0.0, 0.599]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# CROSSINGS
# Registers go by their names in the synthesized netlist, where a register
# takes the name of its highest-level net. The write pointer's Gray code
# therefore goes by the write synchronizer's async_in, and the read
# pointer's top bit by the binary count that synthesis merged with it.
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_rx_fifo.u_write_gray_sync.async_in*", "u_ingress.u_tx_fifo.u_write_gray_sync.async_in*",
        "u_ingress.u_rx_fifo.read_gray*", "u_ingress.u_tx_fifo.read_gray*",
        "u_ingress.u_rx_fifo.read_count[3]*", "u_ingress.u_tx_fifo.read_count[3]*"]
reason = "Gray pointers of the two ingress FIFOs, each into a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.rx_overflow_toggle*", "u_ingress.tx_overflow_toggle*",
        "u_ingress.rx_overflow_echo*", "u_ingress.tx_overflow_echo*"]
reason = "overflow event toggles to the core side and their echoes back to the link side"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_rx_fifo.storage*", "u_ingress.u_tx_fifo.storage*"]
reason = "FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.rx_link_stamp*", "u_ingress.tx_link_stamp*"]
reason = "the start stamp is written with its start word and read when that word leaves the FIFO, and a new start needs 128 idle link cycles, so it is stable while read"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lnk_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released by a two-flop reset synchronizer in each domain they clear"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lnk_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the resets, and it holds them steady while the chains shift"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains; the RTL ties scan_out low"

# POWER
[power]
workload = "test=workload"
mode = "func"

# FAULTS
[[fault]]
patch = "signoff/faults/meter_reset_dropped.patch"
fails = "bench"
