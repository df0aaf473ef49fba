# ECO 4: HAND-OVER OF A CAPTURED SYMBOL
# Release 1.5's database is rebuilt by the base flow and ECOs 1 to 3, untouched. Their
# patches and then ECO 4's are applied to a copy of the RTL, testbench, model and cases,
# the copy is synthesized with the base settings, the changed cones go into ECO 3's final
# database by ECO 1's script, and the revision moves to minor 6 by wires alone.
ECO4 := build/eco4
ECO4_SRC := $(ECO4)/src
ECO4_STAMPS := $(ECO4)/stamps
ECO4_PATCHES := $(sort $(wildcard eco/handoff_*.patch))
ECO4_RTL = $(sort $(wildcard $(ECO4_SRC)/rtl/*.v))
ECO4_SYNTH := $(ECO4)/synth/$(TOP).v
ECO4_DB := $(ECO4)/final/$(TOP).odb
ECO4_GDS := $(ECO4)/final/$(TOP).gds
ECO4_REVISION := 0x0601

.PHONY: eco4-source eco4-synth eco4-cones eco4-layout eco4-function eco4-function-ci eco4-own-checks

# PATCHED COPY
eco4-source: $(ECO4)/design.json

$(ECO4_STAMPS)/source: $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO1_COPIED) scripts/eco_design.py \
    design.json FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO4)/design.json: $(ECO4_STAMPS)/source
	@rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)/tests
	@cp -r rtl tb model $(ECO4_SRC)/
	@cp -r tests/cases $(ECO4_SRC)/tests/
	@for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO4_SRC) < $$patch > /dev/null \
	        || { echo "eco4: $$patch does not apply"; exit 1; }; \
	done
	@if find $(ECO4_SRC) -name '*.rej' | grep -q .; then echo "eco4: rejected hunks"; exit 1; fi
	python3 scripts/eco_design.py design.json $(ECO4_SRC) $@

# SYNTHESIS OF THE PATCHED RTL
eco4-synth: $(ECO4_SYNTH)

$(ECO4_STAMPS)/synth: $(ECO4)/design.json tools/synth.tcl tools/tools.mk constraints/func.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO4_RTL),$(PREEQ_LANES) $(LIB_FILES) $(DONT_USE_CELLS) $(THREADS))

$(ECO4_SYNTH): $(ECO4_STAMPS)/synth
	@rm -rf $(ECO4)/synth && mkdir -p $(ECO4)/synth/reports
	RTL_FILES="$(ECO4_RTL)" SDC_FILE=constraints/func.sdc NETLIST=$@ STAGES_DIR=$(ECO4)/synth/stages \
	REPORT_DIR=$(ECO4)/synth/reports $(SYNTHESIZE) > $(ECO4)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO4)/synth/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(ECO4)/synth/synth.log)

# CHANGED CONES
# Against release 1.5: ECO 3's synthesized netlist and its final layout. Each revision bit
# is one free input, drawn alike for the revision cell of the synthesized netlists and for
# the ties of the layout, so that the cones leave them alone and the revision step moves
# bits 8 and 9. The spare cells are left out of the layout's netlist. The layout keeps
# release 1.4's name for the engine's idle register, which resets to 1 since ECO 3.
# Unchanged registers are proved in the changed registers' own instances, since the
# engine's multipliers stay undecided, and one pair there needs more than the default
# conflict limit.
ECO4_RENAMES := u_fft_engine/engine_idle$$_SDFF_PP1_=u_fft_engine/engine_idle$$_SDFF_PP0_
ECO4_FREE := g_revision\[([0-9]+)\]\.u_revision/
ECO4_LAYOUT_FREE := ^eco2_revision_([0-9]+)_(high|low)$$
ECO4_SPARES := ^spare_
ECO4_PROOF_SCOPE := instance
ECO4_CONFLICTS := 5000000

eco4-cones: $(ECO4)/cones/patch.tcl

$(ECO4_STAMPS)/cones: $(ECO3_SYNTH) $(ECO3)/final/$(TOP).v $(ECO4_SYNTH) scripts/eco_cones.py FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LIB_FILES) $(ECO4_FREE) $(ECO4_LAYOUT_FREE) $(ECO4_RENAMES) $(ECO4_SPARES) $(ECO4_PROOF_SCOPE) $(ECO4_CONFLICTS))

$(ECO4)/cones/patch.tcl: $(ECO4_STAMPS)/cones
	@rm -rf $(ECO4)/cones && mkdir -p $(ECO4)/cones
	python3 scripts/eco_cones.py --synthesized $(ECO3_SYNTH) --layout $(ECO3)/final/$(TOP).v \
	    --new $(ECO4_SYNTH) --lib $(LIB_FILES) --prefix eco4 --free '$(ECO4_FREE)' \
	    --layout-free '$(ECO4_LAYOUT_FREE)' --spares '$(ECO4_SPARES)' \
	    --proof-scope $(ECO4_PROOF_SCOPE) --conflicts $(ECO4_CONFLICTS) \
	    $(addprefix --rename ',$(addsuffix ',$(ECO4_RENAMES))) --tcl $@.new --report $(ECO4)/cones/cones.rpt
	@mv $@.new $@

# LAYOUT ECO
# The patch goes into release 1.5's final database by ECO 1's script, revision bits 8 and
# 9 move their loads between their ties by the metal trial's script, hold at the rewired
# ends is mended at the fast corner as in ECO 1, and the last database gives the final
# views.
define eco4_stage
$(ECO4_STAMPS)/$(1): $(2) $(ECO4)/cones/patch.tcl flow/settings.tcl flow/setup.tcl flow/$(3).tcl $(4) $(8) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$(wildcard $$(basename $(2)).spef),$(5) $(6) $(7) $$(DONT_USE_CELLS))

$(ECO4)/$(1)/$(TOP).odb: $(ECO4_STAMPS)/$(1)
	@rm -rf $(ECO4)/$(1) && mkdir -p $(ECO4)/$(1)
	@start=$$$$(date +%s); \
	INPUT_DB=$(2) SDC_FILE=$(4) LIB_FILES="$(5)" FAST_LIB_FILES="$(6)" $(7) \
	    PATCH_TCL=$(ECO4)/cones/patch.tcl ENDS_FILE=$(ECO4)/patch/$(TOP)_ends.txt \
	    RCX_RULES=$(RCX_RULES) OUTPUT=$(ECO4)/$(1)/$(TOP) \
	    $$(call ROUTE,flow/$(3).tcl,$(ECO4)/$(1)/$(1).log) > /dev/null \
	    || { tail -20 $(ECO4)/$(1)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(ECO4)/$(1)/time.txt
	@grep -E "^(eco1:|eco2:|worst slack|tns|Design area)" $(ECO4)/$(1)/$(1).log | tail -8
endef

$(eval $(call eco4_stage,patch,$(ECO3_DB),eco1,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES),ECO_STEP=patch))
$(eval $(call eco4_stage,revision,$(ECO4)/patch/$(TOP).odb,eco2_metal,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES),NEW_REVISION=$(ECO4_REVISION),flow/eco_route.tcl))
$(eval $(call eco4_stage,hold_shift,$(ECO4)/revision/$(TOP).odb,eco1,constraints/shift.sdc,$(FAST_LIB_FILES),,ECO_STEP=hold ECO_MODE=shift))
$(eval $(call eco4_stage,hold_func,$(ECO4)/hold_shift/$(TOP).odb,eco1,constraints/func.sdc,$(FAST_LIB_FILES),,ECO_STEP=hold ECO_MODE=func))
$(eval $(call eco4_stage,final,$(ECO4)/hold_func/$(TOP).odb,final,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES),))

eco4-layout: $(ECO4_GDS)

$(ECO4_GDS): $(ECO4_DB) flow/gds.py
	KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	    klayout -zz -rd def_file=$(ECO4)/final/$(TOP).def -rd gds_file=$@ -rd top_name=$(TOP) \
	    -r flow/gds.py > $(ECO4)/final/gds.log 2>&1 || { tail -20 $(ECO4)/final/gds.log; exit 1; }
	@tail -1 $(ECO4)/final/gds.log

# OWN CHECKS ON THE ECO'S LAYOUT
# As on ECO 2's layout, with the spare report on this one.
eco4-own-checks: $(ECO4_DB)
	@$(MAKE) --no-print-directory own-checks CHECKS=$(ECO4)/checks CHECK_DB=$(ECO4_DB) \
	    SPEF_FILE=$(ECO4)/final/$(TOP).spef SCAN_DB=$(ECO4_DB) SCAN_CHAINS=$(BUILD)/cts/scan_chains.txt \
	    HANDOFF_DB=$(ECO4_DB) CHECK_SYNTH_NETLIST=$(ECO4_SYNTH) CHECK_RTL_FILES="$(ECO4_RTL)" \
	    SPARE_DEF=$(ECO4)/final/$(TOP).def OWN_CHECKS="$(OWN_CHECKS) spare-report"

# PICTURE WITH THE ECO'S CELLS
$(ECO4)/final/$(TOP).png: $(ECO4_DB) flow/layout_picture.py
	klayout -zz -rd def_file=$(ECO4)/final/$(TOP).def -rd lef_files="$(CELL_LEFS)" -rd output=$@ \
	    -rd width=600 -rd marked="spare_ eco4_" -r flow/layout_picture.py > $(ECO4)/final/picture.log 2>&1 \
	    || { tail -5 $(ECO4)/final/picture.log; exit 1; }
	@tail -1 $(ECO4)/final/picture.log

# FUNCTION CHECKS OF THE PATCHED COPY
# CI runs the lock, design and bench checks; make signoff runs coverage and mutants too.
eco4-function: $(ECO4)/design.json
	python3 $(ECO4_SRC)/model/test_model.py
	$(SIGNOFF) run signoff/$(TOP)_eco4.toml -j 8 --only lock,design,bench,coverage,mutants --out $(ECO4)/function

eco4-function-ci: $(ECO4)/design.json
	python3 $(ECO4_SRC)/model/test_model.py
	$(SIGNOFF) run signoff/$(TOP)_eco4.toml -j 8 --only lock,design,bench --out $(ECO4)/function
