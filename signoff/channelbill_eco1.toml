include = ["signoff/channelbill.limits.toml", "signoff/channelbill_block.toml"]
design = "build/eco1/design.json"

# Release 1.3 is release 1.2's routed database with ECO 1 (opcode 8, identification read),
# patched by flow/eco1.tcl. The netlist that the equivalence check holds the layout to is
# the patched RTL's synthesis with the base settings.
[files]
synth = "build/eco1/synth/channelbill.v"
def = "build/eco1/final/channelbill.def"
gds = "build/eco1/final/channelbill.gds"

[frozen]
start = "build/flow/final/channelbill.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "ECO 1 is made on release 1.2's routed database without reopening its placement, clock trees or pins"
