include = "signoff/channelbill.limits.toml"
design = "design.json"
related_clocks = [["clk_dsp", "clk_est", "clk_ctl"]]

[files]
synth = "build/flow/synth/channelbill.v"
def = "build/flow/final/channelbill.def"
gds = "build/flow/final/channelbill.gds"

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# POWER
# The chip feeds each rail from bumps on a 50 um pitch over the block. Each bump lands on
# one of the rail's M9 straps, which run north to south 50 um apart.
[power]
mode = "func"
sources.VDD = [
    ["M9", 37.0, 25.0], ["M9", 37.0, 75.0], ["M9", 37.0, 125.0], ["M9", 37.0, 175.0], ["M9", 37.0, 225.0],
    ["M9", 87.0, 25.0], ["M9", 87.0, 75.0], ["M9", 87.0, 125.0], ["M9", 87.0, 175.0], ["M9", 87.0, 225.0],
    ["M9", 137.0, 25.0], ["M9", 137.0, 75.0], ["M9", 137.0, 125.0], ["M9", 137.0, 175.0], ["M9", 137.0, 225.0],
    ["M9", 187.0, 25.0], ["M9", 187.0, 75.0], ["M9", 187.0, 125.0], ["M9", 187.0, 175.0], ["M9", 187.0, 225.0],
    ["M9", 237.0, 25.0], ["M9", 237.0, 75.0], ["M9", 237.0, 125.0], ["M9", 237.0, 175.0], ["M9", 237.0, 225.0],
    ["M9", 287.0, 25.0], ["M9", 287.0, 75.0], ["M9", 287.0, 125.0], ["M9", 287.0, 175.0], ["M9", 287.0, 225.0],
    ["M9", 337.0, 25.0], ["M9", 337.0, 75.0], ["M9", 337.0, 125.0], ["M9", 337.0, 175.0], ["M9", 337.0, 225.0],
]
sources.VSS = [
    ["M9", 12.0, 25.0], ["M9", 12.0, 75.0], ["M9", 12.0, 125.0], ["M9", 12.0, 175.0], ["M9", 12.0, 225.0],
    ["M9", 62.0, 25.0], ["M9", 62.0, 75.0], ["M9", 62.0, 125.0], ["M9", 62.0, 175.0], ["M9", 62.0, 225.0],
    ["M9", 112.0, 25.0], ["M9", 112.0, 75.0], ["M9", 112.0, 125.0], ["M9", 112.0, 175.0], ["M9", 112.0, 225.0],
    ["M9", 162.0, 25.0], ["M9", 162.0, 75.0], ["M9", 162.0, 125.0], ["M9", 162.0, 175.0], ["M9", 162.0, 225.0],
    ["M9", 212.0, 25.0], ["M9", 212.0, 75.0], ["M9", 212.0, 125.0], ["M9", 212.0, 175.0], ["M9", 212.0, 225.0],
    ["M9", 262.0, 25.0], ["M9", 262.0, 75.0], ["M9", 262.0, 125.0], ["M9", 262.0, 175.0], ["M9", 262.0, 225.0],
    ["M9", 312.0, 25.0], ["M9", 312.0, 75.0], ["M9", 312.0, 125.0], ["M9", 312.0, 175.0], ["M9", 312.0, 225.0],
]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_frontend.u_fifo.wr_gray", "u_frontend.u_fifo.rd_gray"]
reason = "Gray pointers of the front-end FIFO, each bit into a two-flop bit_sync of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.u_dsp_reset_sync.stage_3", "u_clock_control.u_fe_reset_sync.stage_3"]
reason = "reset state of clk_dsp and fe_clk, each into a two-flop bit_sync of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_frontend.u_fifo.g_entry[*].word"]
to = ["u_frontend.u_fifo.data_q"]
reason = "FIFO words, read only from entries that the synchronized write pointer shows written, and held until the read pointer passes them"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_est_n", "rst_ctl_n", "rst_fe_n"]
to = ["u_clock_control.u_dsp_reset_sync.stage_1", "u_clock_control.u_est_reset_sync.stage_1", "u_clock_control.u_ctl_reset_sync.stage_1", "u_clock_control.u_fe_reset_sync.stage_1"]
modes = ["func"]
reason = "raw reset ports into the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_est_n", "rst_ctl_n", "rst_fe_n"]
modes = ["shift"]
reason = "in shift mode scan_mode passes each reset port straight to its domain, and the tester holds it steady while the chains shift"

[[crossing]]
scheme = "other"
from = ["u_frontend.u_fifo.g_entry[*].word"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of the fe_clk chain drives scan_out, which is read only while the chains shift"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
# The specification budgets the scan ports in shift mode only. In functional mode no
# flop takes its SI pin and scan_out changes only while the chains shift, so the ports
# keep the short budget that the functional constraints give them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after placement"

