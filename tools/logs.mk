# LOG LINES
# The synthesis log's line with the cell count and the clock estimate.
SYNTH_SUMMARY = grep -E "FLOW-040" $(1)
