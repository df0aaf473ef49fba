# SIMULATION OF THE OWN CHECKS
# Poppy simulates in four states, so every register starts at X. The kit's cell models run
# without their specify blocks.
SIMULATOR := poppy
SIMULATE = $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) -nospecify \
    --top $(1) -f $(2) $(3)
