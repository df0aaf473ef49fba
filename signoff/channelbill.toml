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

