# Hapuku-DSP base revision: one flat level, modes func and shift
include = "signoff/hapuku_dsp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/hapuku_dsp.v"
odb = "build/final/hapuku_dsp.odb"
gds = "build/final/hapuku_dsp.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL ties scan_out low and leaves scan_in unread"

# crossings
# With scan_mode high the reset synchronizers pass the ports straight through,
# and both resets are held inactive while a pattern shifts.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers; the tester holds both resets inactive during shift and capture"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets of both domains, and their AND for the FIFO, each through a two-flop reset synchronizer in the domain it resets"

[[crossing]]
scheme = "synchroniser"
from = ["bridge.write_gray", "bridge.write_count[2]", "bridge.read_gray", "bridge.read_count[2]"]
reason = "Gray pointers of the ring write FIFO; synthesis merges the top Gray bit with the top count bit"

[[crossing]]
scheme = "qualified"
from = ["bridge.entries"]
reason = "FIFO words, written one clk cycle or more before the synchronized write pointer announces them"

[[crossing]]
scheme = "qualified"
from = ["bridge.result_data", "bridge.result_reason", "bridge.result_status"]
reason = "result register, loaded with the read-pointer increment and read on the ring side only once the synchronized read pointer equals the write pointer"
