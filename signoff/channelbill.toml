include = ["signoff/channelbill.limits.toml", "signoff/channelbill_block.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/channelbill.v"
def = "build/flow/final/channelbill.def"
gds = "build/flow/final/channelbill.gds"
