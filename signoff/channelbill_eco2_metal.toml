include = ["signoff/channelbill.limits.toml", "signoff/channelbill_block.toml"]
name = "channelbill_$trial"
design = "build/$trial/design.json"

# Not a release. A revision change on a copy of ECO 2's final database by moving the loads
# of revision bits to their other ties, judged by frozen, equiv and timing against the RTL
# synthesized with the new revision. The trial eco2_metal takes minor revision 4 to 5, and
# eco2_metal_all moves all 16 bits (-D trial=eco2_metal_all).
[vars]
trial = "eco2_metal"

[files]
synth = "build/$trial/synth/channelbill.v"
def = "build/$trial/final/channelbill.def"
gds = "build/$trial/final/channelbill.gds"

[frozen]
start = "build/eco2/final/channelbill.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only change leaves every cell, its place and the fill as they are"
