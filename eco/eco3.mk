# ECO 3: RESETS AGAINST REQUESTS
# Release 1.4's database is rebuilt by the base flow and ECO 1 and 2, untouched. Their
# patches and then ECO 3's are applied to a copy of the RTL, testbench, model and cases,
# the copy is synthesized with the base settings, the changed cones go into ECO 2's final
# database by ECO 1's script, and the revision moves to minor 5 by wires alone.
ECO3 := build/eco3
ECO3_SRC := $(ECO3)/src
ECO3_STAMPS := $(ECO3)/stamps
ECO3_PATCHES := $(sort $(wildcard eco/reset_*.patch))
ECO3_RTL = $(sort $(wildcard $(ECO3_SRC)/rtl/*.v))
ECO3_SYNTH := $(ECO3)/synth/$(TOP).v
ECO3_DB := $(ECO3)/final/$(TOP).odb
ECO3_GDS := $(ECO3)/final/$(TOP).gds
ECO3_REVISION := 0x0501

.PHONY: eco3-source eco3-synth eco3-cones eco3-layout eco3-function eco3-function-ci eco3-own-checks

# PATCHED COPY
eco3-source: $(ECO3)/design.json

$(ECO3_STAMPS)/source: $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO1_COPIED) scripts/eco_design.py \
    design.json FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO3)/design.json: $(ECO3_STAMPS)/source
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)/tests
	@cp -r rtl tb model $(ECO3_SRC)/
	@cp -r tests/cases $(ECO3_SRC)/tests/
	@for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch > /dev/null \
	        || { echo "eco3: $$patch does not apply"; exit 1; }; \
	done
	@if find $(ECO3_SRC) -name '*.rej' | grep -q .; then echo "eco3: rejected hunks"; exit 1; fi
	python3 scripts/eco_design.py design.json $(ECO3_SRC) $@

# SYNTHESIS OF THE PATCHED RTL
eco3-synth: $(ECO3_SYNTH)

$(ECO3_STAMPS)/synth: $(ECO3)/design.json tools/synth.tcl tools/tools.mk constraints/func.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO3_RTL),$(PREEQ_LANES) $(LIB_FILES) $(DONT_USE_CELLS) $(THREADS))

$(ECO3_SYNTH): $(ECO3_STAMPS)/synth
	@rm -rf $(ECO3)/synth && mkdir -p $(ECO3)/synth/reports
	RTL_FILES="$(ECO3_RTL)" SDC_FILE=constraints/func.sdc NETLIST=$@ STAGES_DIR=$(ECO3)/synth/stages \
	REPORT_DIR=$(ECO3)/synth/reports $(SYNTHESIZE) > $(ECO3)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO3)/synth/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(ECO3)/synth/synth.log)

# CHANGED CONES
# Against release 1.4: ECO 2's synthesized netlist and its final layout. Each revision bit
# is one free input, drawn alike for the revision cell of the synthesized netlists and for
# the ties of the layout, so that the cones leave them alone and the revision step moves
# bit 8. The spare cells are left out of the layout's netlist. The engine's idle register
# now resets to 1, which synthesis puts in its name. Unchanged registers are proved in the
# changed registers' own instances, since the engine's multipliers stay undecided, and one
# pair there needs more than the default conflict limit.
ECO3_RENAMES := u_fft_engine/engine_idle$$_SDFF_PP1_=u_fft_engine/engine_idle$$_SDFF_PP0_
ECO3_FREE := g_revision\[([0-9]+)\]\.u_revision/
ECO3_LAYOUT_FREE := ^eco2_revision_([0-9]+)_(high|low)$$
ECO3_SPARES := ^spare_
ECO3_PROOF_SCOPE := instance
ECO3_CONFLICTS := 5000000

eco3-cones: $(ECO3)/cones/patch.tcl

$(ECO3_STAMPS)/cones: $(ECO2_SYNTH) $(ECO2)/final/$(TOP).v $(ECO3_SYNTH) scripts/eco_cones.py FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LIB_FILES) $(ECO3_FREE) $(ECO3_LAYOUT_FREE) $(ECO3_RENAMES) $(ECO3_SPARES) $(ECO3_PROOF_SCOPE) $(ECO3_CONFLICTS))

$(ECO3)/cones/patch.tcl: $(ECO3_STAMPS)/cones
	@rm -rf $(ECO3)/cones && mkdir -p $(ECO3)/cones
	python3 scripts/eco_cones.py --synthesized $(ECO2_SYNTH) --layout $(ECO2)/final/$(TOP).v \
	    --new $(ECO3_SYNTH) --lib $(LIB_FILES) --prefix eco3 --free '$(ECO3_FREE)' \
	    --layout-free '$(ECO3_LAYOUT_FREE)' --spares '$(ECO3_SPARES)' \
	    --proof-scope $(ECO3_PROOF_SCOPE) --conflicts $(ECO3_CONFLICTS) \
	    $(addprefix --rename ',$(addsuffix ',$(ECO3_RENAMES))) --tcl $@.new --report $(ECO3)/cones/cones.rpt
	@mv $@.new $@

# LAYOUT ECO
# The patch goes into release 1.4's final database by ECO 1's script, revision bit 8
# takes its loads from its low tie to its high tie by the metal trial's script, hold at
# the rewired ends is mended at the fast corner as in ECO 1, and the last database gives
# the final views.
define eco3_stage
$(ECO3_STAMPS)/$(1): $(2) $(ECO3)/cones/patch.tcl flow/settings.tcl flow/setup.tcl flow/$(3).tcl $(4) $(8) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$(wildcard $$(basename $(2)).spef),$(5) $(6) $(7) $$(DONT_USE_CELLS))

$(ECO3)/$(1)/$(TOP).odb: $(ECO3_STAMPS)/$(1)
	@rm -rf $(ECO3)/$(1) && mkdir -p $(ECO3)/$(1)
	@start=$$$$(date +%s); \
	INPUT_DB=$(2) SDC_FILE=$(4) LIB_FILES="$(5)" FAST_LIB_FILES="$(6)" $(7) \
	    PATCH_TCL=$(ECO3)/cones/patch.tcl ENDS_FILE=$(ECO3)/patch/$(TOP)_ends.txt \
	    RCX_RULES=$(RCX_RULES) OUTPUT=$(ECO3)/$(1)/$(TOP) \
	    $$(call ROUTE,flow/$(3).tcl,$(ECO3)/$(1)/$(1).log) > /dev/null \
	    || { tail -20 $(ECO3)/$(1)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(ECO3)/$(1)/time.txt
	@grep -E "^(eco1:|eco2:|worst slack|tns|Design area)" $(ECO3)/$(1)/$(1).log | tail -8
endef

$(eval $(call eco3_stage,patch,$(ECO2_DB),eco1,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES),ECO_STEP=patch))
$(eval $(call eco3_stage,revision,$(ECO3)/patch/$(TOP).odb,eco2_metal,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES),NEW_REVISION=$(ECO3_REVISION),flow/eco_route.tcl))
$(eval $(call eco3_stage,hold_shift,$(ECO3)/revision/$(TOP).odb,eco1,constraints/shift.sdc,$(FAST_LIB_FILES),,ECO_STEP=hold ECO_MODE=shift))
$(eval $(call eco3_stage,hold_func,$(ECO3)/hold_shift/$(TOP).odb,eco1,constraints/func.sdc,$(FAST_LIB_FILES),,ECO_STEP=hold ECO_MODE=func))
$(eval $(call eco3_stage,final,$(ECO3)/hold_func/$(TOP).odb,final,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES),))

eco3-layout: $(ECO3_GDS)

$(ECO3_GDS): $(ECO3_DB) flow/gds.py
	KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	    klayout -zz -rd def_file=$(ECO3)/final/$(TOP).def -rd gds_file=$@ -rd top_name=$(TOP) \
	    -r flow/gds.py > $(ECO3)/final/gds.log 2>&1 || { tail -20 $(ECO3)/final/gds.log; exit 1; }
	@tail -1 $(ECO3)/final/gds.log

# OWN CHECKS ON THE ECO'S LAYOUT
# As on ECO 2's layout, with the spare report on this one.
eco3-own-checks: $(ECO3_DB)
	@$(MAKE) --no-print-directory own-checks CHECKS=$(ECO3)/checks CHECK_DB=$(ECO3_DB) \
	    SPEF_FILE=$(ECO3)/final/$(TOP).spef SCAN_DB=$(ECO3_DB) SCAN_CHAINS=$(BUILD)/cts/scan_chains.txt \
	    HANDOFF_DB=$(ECO3_DB) CHECK_SYNTH_NETLIST=$(ECO3_SYNTH) CHECK_RTL_FILES="$(ECO3_RTL)" \
	    SPARE_DEF=$(ECO3)/final/$(TOP).def OWN_CHECKS="$(OWN_CHECKS) spare-report"

# PICTURE WITH THE ECO'S CELLS
$(ECO3)/final/$(TOP).png: $(ECO3_DB) flow/layout_picture.py
	klayout -zz -rd def_file=$(ECO3)/final/$(TOP).def -rd lef_files="$(CELL_LEFS)" -rd output=$@ \
	    -rd width=600 -rd marked="spare_ eco3_" -r flow/layout_picture.py > $(ECO3)/final/picture.log 2>&1 \
	    || { tail -5 $(ECO3)/final/picture.log; exit 1; }
	@tail -1 $(ECO3)/final/picture.log

# FUNCTION CHECKS OF THE PATCHED COPY
# CI runs the lock, design and bench checks; make signoff runs coverage and mutants too.
eco3-function: $(ECO3)/design.json
	python3 $(ECO3_SRC)/model/test_model.py
	$(SIGNOFF) run signoff/$(TOP)_eco3.toml -j 8 --only lock,design,bench,coverage,mutants --out $(ECO3)/function

eco3-function-ci: $(ECO3)/design.json
	python3 $(ECO3_SRC)/model/test_model.py
	$(SIGNOFF) run signoff/$(TOP)_eco3.toml -j 8 --only lock,design,bench --out $(ECO3)/function
