# ECO 1: IDENTIFICATION READ
# Release 1.2's database is rebuilt by the base flow, untouched. The patches below are applied
# to a copy of the RTL, testbench, model and cases, the copy is synthesized with the base
# settings, and flow/eco1.tcl patches the changed cones into the base's final database.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_STAMPS := $(ECO1)/stamps
ECO1_PATCHES := $(sort $(wildcard eco/ident_*.patch))
ECO1_COPIED := $(sort $(wildcard rtl/*.v tb/* model/*.py tests/cases/*.hex tests/cases/*/*.hex))
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*.v))
ECO1_SYNTH := $(ECO1)/synth/$(TOP).v
ECO1_DB := $(ECO1)/final/$(TOP).odb
ECO1_GDS := $(ECO1)/final/$(TOP).gds

.PHONY: eco1-source eco1-synth eco1-cones eco1-layout eco1-function eco1-signoff

# PATCHED COPY
eco1-source: $(ECO1)/design.json

$(ECO1_STAMPS)/source: $(ECO1_PATCHES) $(ECO1_COPIED) scripts/eco_design.py design.json FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO1)/design.json: $(ECO1_STAMPS)/source
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl tb model $(ECO1_SRC)/
	@cp -r tests/cases $(ECO1_SRC)/tests/
	@for patch in $(ECO1_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch > /dev/null \
	        || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@if find $(ECO1_SRC) -name '*.rej' | grep -q .; then echo "eco1: rejected hunks"; exit 1; fi
	python3 scripts/eco_design.py design.json $(ECO1_SRC) $@

# SYNTHESIS OF THE PATCHED RTL
# The base script and settings, the same lane count and threads, on the patched copy.
eco1-synth: $(ECO1_SYNTH)

$(ECO1_STAMPS)/synth: $(ECO1)/design.json tools/synth.tcl tools/tools.mk constraints/func.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO1_RTL),$(PREEQ_LANES) $(LIB_FILES) $(DONT_USE_CELLS) $(THREADS))

$(ECO1_SYNTH): $(ECO1_STAMPS)/synth
	@rm -rf $(ECO1)/synth && mkdir -p $(ECO1)/synth/reports
	RTL_FILES="$(ECO1_RTL)" SDC_FILE=constraints/func.sdc NETLIST=$@ STAGES_DIR=$(ECO1)/synth/stages \
	REPORT_DIR=$(ECO1)/synth/reports $(SYNTHESIZE) > $(ECO1)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO1)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040" $(ECO1)/synth/synth.log
