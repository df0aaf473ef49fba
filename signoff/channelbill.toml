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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after placement"

