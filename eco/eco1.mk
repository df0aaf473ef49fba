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

.PHONY: eco1-source eco1-synth eco1-cones eco1-layout eco1-function eco1-own-checks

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

# CHANGED CONES
# The registers whose next state changed, and the cells that their cones need above the
# nets that the base netlist already has. The counts set the ECO's goals.
eco1-cones: $(ECO1)/cones/patch.tcl

$(ECO1_STAMPS)/cones: $(SYNTH_NETLIST) $(BUILD)/final/$(TOP).v $(ECO1_SYNTH) scripts/eco_cones.py FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LIB_FILES))

$(ECO1)/cones/patch.tcl: $(ECO1_STAMPS)/cones
	@rm -rf $(ECO1)/cones && mkdir -p $(ECO1)/cones
	python3 scripts/eco_cones.py --synthesized $(SYNTH_NETLIST) --layout $(BUILD)/final/$(TOP).v \
	    --new $(ECO1_SYNTH) --lib $(LIB_FILES) \
	    --tcl $@.new --report $(ECO1)/cones/cones.rpt
	@mv $@.new $@

# LAYOUT ECO
# The patch goes into release 1.2's final database with both corners loaded. Hold at the
# rewired ends is then mended at the fast corner alone, shift mode first, as in the base
# flow's ECO, and the last database gives the final views.
ECO1_BASE_DB := $(FINAL_DB)

define eco1_stage
$(ECO1_STAMPS)/$(1): $(2) $(ECO1)/cones/patch.tcl flow/settings.tcl flow/setup.tcl flow/$(3).tcl $(4) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$(wildcard $$(basename $(2)).spef),$(5) $(6) $(7) $$(DONT_USE_CELLS))

$(ECO1)/$(1)/$(TOP).odb: $(ECO1_STAMPS)/$(1)
	@rm -rf $(ECO1)/$(1) && mkdir -p $(ECO1)/$(1)
	@start=$$$$(date +%s); \
	INPUT_DB=$(2) SDC_FILE=$(4) LIB_FILES="$(5)" FAST_LIB_FILES="$(6)" $(7) \
	    PATCH_TCL=$(ECO1)/cones/patch.tcl ENDS_FILE=$(ECO1)/patch/$(TOP)_ends.txt \
	    RCX_RULES=$(RCX_RULES) OUTPUT=$(ECO1)/$(1)/$(TOP) \
	    $$(call ROUTE,flow/$(3).tcl,$(ECO1)/$(1)/$(1).log) > /dev/null \
	    || { tail -20 $(ECO1)/$(1)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(ECO1)/$(1)/time.txt
	@grep -E "^(eco1:|worst slack|tns|Design area)" $(ECO1)/$(1)/$(1).log | tail -8
endef

$(eval $(call eco1_stage,patch,$(ECO1_BASE_DB),eco1,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES),ECO_STEP=patch))
$(eval $(call eco1_stage,hold_shift,$(ECO1)/patch/$(TOP).odb,eco1,constraints/shift.sdc,$(FAST_LIB_FILES),,ECO_STEP=hold ECO_MODE=shift))
$(eval $(call eco1_stage,hold_func,$(ECO1)/hold_shift/$(TOP).odb,eco1,constraints/func.sdc,$(FAST_LIB_FILES),,ECO_STEP=hold ECO_MODE=func))
$(eval $(call eco1_stage,final,$(ECO1)/hold_func/$(TOP).odb,final,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES),))

eco1-layout: $(ECO1_GDS)

$(ECO1_GDS): $(ECO1_DB) flow/gds.py
	KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	    klayout -zz -rd def_file=$(ECO1)/final/$(TOP).def -rd gds_file=$@ -rd top_name=$(TOP) \
	    -r flow/gds.py > $(ECO1)/final/gds.log 2>&1 || { tail -20 $(ECO1)/final/gds.log; exit 1; }
	@tail -1 $(ECO1)/final/gds.log

# OWN CHECKS ON THE ECO'S LAYOUT
# The base's checks, pointed at the ECO's final database and parasitics, its netlist and
# patched RTL. The scan chains are the base's, since the ECO adds no register.
eco1-own-checks: $(ECO1_DB)
	@$(MAKE) --no-print-directory own-checks CHECKS=$(ECO1)/checks CHECK_DB=$(ECO1_DB) \
	    SPEF_FILE=$(ECO1)/final/$(TOP).spef SCAN_DB=$(ECO1_DB) SCAN_CHAINS=$(BUILD)/cts/scan_chains.txt \
	    HANDOFF_DB=$(ECO1_DB) CHECK_SYNTH_NETLIST=$(ECO1_SYNTH) CHECK_RTL_FILES="$(ECO1_RTL)"

# PICTURE WITH THE ECO'S CELLS
$(ECO1)/final/$(TOP).png: $(ECO1_DB) flow/layout_picture.py
	klayout -zz -rd def_file=$(ECO1)/final/$(TOP).def -rd lef_files="$(CELL_LEFS)" -rd output=$@ \
	    -rd width=600 -rd marked=eco1_ -r flow/layout_picture.py > $(ECO1)/final/picture.log 2>&1 \
	    || { tail -5 $(ECO1)/final/picture.log; exit 1; }
	@tail -1 $(ECO1)/final/picture.log

# FUNCTION CHECKS OF THE PATCHED COPY
# The lock, the design description, the patched testbench with its coverage and mutants
# on the patched RTL, and the patched model's self-checks.
eco1-function: $(ECO1)/design.json
	python3 $(ECO1_SRC)/model/test_model.py
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml -j 8 --only lock,design,bench,coverage,mutants --out $(ECO1)/function
