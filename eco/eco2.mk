# ECO 2: SPARE CELLS AND REVISION CELLS
# Release 1.3's database is rebuilt by the base flow and ECO 1, untouched. ECO 1's patches
# and then ECO 2's are applied to a copy of the RTL, testbench, model and cases, the copy
# is synthesized with the base settings, and the changed cones, the revision cells' unused
# ties and the spare clusters are added to ECO 1's final database.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_STAMPS := $(ECO2)/stamps
ECO2_PATCHES := $(sort $(wildcard eco/revision_*.patch))
ECO2_RTL = $(sort $(wildcard $(ECO2_SRC)/rtl/*.v))
ECO2_SYNTH := $(ECO2)/synth/$(TOP).v
ECO2_DB := $(ECO2)/final/$(TOP).odb
ECO2_GDS := $(ECO2)/final/$(TOP).gds

# Revision cells, which the cone finder takes as free inputs, so that every revision bit is
# wired to its cell and not only the bits whose value changed.
ECO2_FREE := g_revision\[[0-9]+\]\.u_revision/

.PHONY: eco2-source eco2-synth eco2-cones eco2-layout eco2-function eco2-function-ci eco2-own-checks eco2-spares

# PATCHED COPY
eco2-source: $(ECO2)/design.json

$(ECO2_STAMPS)/source: $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO1_COPIED) scripts/eco_design.py design.json FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO2)/design.json: $(ECO2_STAMPS)/source
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests
	@cp -r rtl tb model $(ECO2_SRC)/
	@cp -r tests/cases $(ECO2_SRC)/tests/
	@for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch > /dev/null \
	        || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@if find $(ECO2_SRC) -name '*.rej' | grep -q .; then echo "eco2: rejected hunks"; exit 1; fi
	python3 scripts/eco_design.py design.json $(ECO2_SRC) $@

# SYNTHESIS OF THE PATCHED RTL
eco2-synth: $(ECO2_SYNTH)

$(ECO2_STAMPS)/synth: $(ECO2)/design.json tools/synth.tcl tools/tools.mk constraints/func.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO2_RTL),$(PREEQ_LANES) $(LIB_FILES) $(DONT_USE_CELLS) $(THREADS))

$(ECO2_SYNTH): $(ECO2_STAMPS)/synth
	@rm -rf $(ECO2)/synth && mkdir -p $(ECO2)/synth/reports
	RTL_FILES="$(ECO2_RTL)" SDC_FILE=constraints/func.sdc NETLIST=$@ STAGES_DIR=$(ECO2)/synth/stages \
	REPORT_DIR=$(ECO2)/synth/reports $(SYNTHESIZE) > $(ECO2)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO2)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040" $(ECO2)/synth/synth.log

# CHANGED CONES
# Against release 1.3: ECO 1's synthesized netlist and its final layout.
eco2-cones: $(ECO2)/cones/patch.tcl

$(ECO2_STAMPS)/cones: $(ECO1_SYNTH) $(ECO1)/final/$(TOP).v $(ECO2_SYNTH) scripts/eco_cones.py FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LIB_FILES) $(ECO2_FREE))

$(ECO2)/cones/patch.tcl: $(ECO2_STAMPS)/cones
	@rm -rf $(ECO2)/cones && mkdir -p $(ECO2)/cones
	python3 scripts/eco_cones.py --synthesized $(ECO1_SYNTH) --layout $(ECO1)/final/$(TOP).v \
	    --new $(ECO2_SYNTH) --lib $(LIB_FILES) --prefix eco2 --free '$(ECO2_FREE)' \
	    --tcl $@.new --report $(ECO2)/cones/cones.rpt
	@mv $@.new $@

# LAYOUT ECO
# The patch goes into release 1.3's final database by ECO 1's script. The spare clusters and
# the revision cells' unused ties then go into free sites beside their places, hold at the
# rewired ends is mended at the fast corner as in ECO 1, and the last database gives the
# final views.
ECO2_BASE_DB := $(ECO1_DB)

define eco2_stage
$(ECO2_STAMPS)/$(1): $(2) $(ECO2)/cones/patch.tcl flow/settings.tcl flow/setup.tcl flow/$(3).tcl $(4) $(8) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$(wildcard $$(basename $(2)).spef),$(5) $(6) $(7) $$(DONT_USE_CELLS))

$(ECO2)/$(1)/$(TOP).odb: $(ECO2_STAMPS)/$(1)
	@rm -rf $(ECO2)/$(1) && mkdir -p $(ECO2)/$(1)
	@start=$$$$(date +%s); \
	INPUT_DB=$(2) SDC_FILE=$(4) LIB_FILES="$(5)" FAST_LIB_FILES="$(6)" $(7) \
	    PATCH_TCL=$(ECO2)/cones/patch.tcl ENDS_FILE=$(ECO2)/patch/$(TOP)_ends.txt \
	    RCX_RULES=$(RCX_RULES) OUTPUT=$(ECO2)/$(1)/$(TOP) \
	    $$(call ROUTE,flow/$(3).tcl,$(ECO2)/$(1)/$(1).log) > /dev/null \
	    || { tail -20 $(ECO2)/$(1)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(ECO2)/$(1)/time.txt
	@grep -E "^(eco1:|eco2:|worst slack|tns|Design area)" $(ECO2)/$(1)/$(1).log | tail -8
endef

$(eval $(call eco2_stage,patch,$(ECO2_BASE_DB),eco1,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES),ECO_STEP=patch))

# SPARE PLAN
# Clusters of the mix below, tie first, over the control registers at a planning radius
# of 20 um, so that each stays within 25 um once its cells take the nearest free sites. The
# top of the channel between capture_c1_b0_m0 and capture_c1_b0_m1 has no free site, and
# its registers may be up to 45 um from a cluster. The IR box is the top-row spot beside
# capture_c3_b0 that holds the block's worst static drop.
ECO2_MIX := TIELOx1_ASAP7_75t_R=1,INVx2_ASAP7_75t_R=2,NAND2x1_ASAP7_75t_R=2,NOR2x1_ASAP7_75t_R=2,AOI21x1_ASAP7_75t_R=2,OAI21x1_ASAP7_75t_R=2,AO22x1_ASAP7_75t_R=1,BUFx2_ASAP7_75t_R=1,SDFHx1_ASAP7_75t_R=1
ECO2_RADIUS := 20
ECO2_REACH := 25
ECO2_FULL_CHANNEL := 48.6 205 57.3 258.12
ECO2_FULL_CHANNEL_REACH := 45
ECO2_IR_BOX := 288 245 352.08 258.12

eco2-spares: $(ECO2)/plan/spares.tcl

$(ECO2_STAMPS)/plan: $(ECO2)/patch/$(TOP).odb $(ECO2)/cones/patch.tcl scripts/eco_spares.py FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO2)/patch/$(TOP).def,$(ECO2_MIX) $(ECO2_RADIUS) $(ECO2_REACH) \
	    $(ECO2_FULL_CHANNEL) $(ECO2_FULL_CHANNEL_REACH) $(ECO2_IR_BOX) $(CELL_LEFS))

$(ECO2)/plan/spares.tcl: $(ECO2_STAMPS)/plan
	@rm -rf $(ECO2)/plan && mkdir -p $(ECO2)/plan
	python3 scripts/eco_spares.py --def $(ECO2)/patch/$(TOP).def --lef $(CELL_LEFS) \
	    --patch $(ECO2)/cones/patch.tcl --mix $(ECO2_MIX) --radius $(ECO2_RADIUS) --reach $(ECO2_REACH) \
	    --exempt-box "$(ECO2_FULL_CHANNEL)" --exempt-reach $(ECO2_FULL_CHANNEL_REACH) --ir-box "$(ECO2_IR_BOX)" \
	    --tcl $@.new --report $(ECO2)/plan/spares.rpt
	@mv $@.new $@

$(eval $(call eco2_stage,spares,$(ECO2)/patch/$(TOP).odb,eco2_spares,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES),SPARES_TCL=$(ECO2)/plan/spares.tcl,$(ECO2)/plan/spares.tcl flow/eco_route.tcl))
$(eval $(call eco2_stage,hold_shift,$(ECO2)/spares/$(TOP).odb,eco1,constraints/shift.sdc,$(FAST_LIB_FILES),,ECO_STEP=hold ECO_MODE=shift))
$(eval $(call eco2_stage,hold_func,$(ECO2)/hold_shift/$(TOP).odb,eco1,constraints/func.sdc,$(FAST_LIB_FILES),,ECO_STEP=hold ECO_MODE=func))
$(eval $(call eco2_stage,final,$(ECO2)/hold_func/$(TOP).odb,final,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES),))

eco2-layout: $(ECO2_GDS)

$(ECO2_GDS): $(ECO2_DB) flow/gds.py
	KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	    klayout -zz -rd def_file=$(ECO2)/final/$(TOP).def -rd gds_file=$@ -rd top_name=$(TOP) \
	    -r flow/gds.py > $(ECO2)/final/gds.log 2>&1 || { tail -20 $(ECO2)/final/gds.log; exit 1; }
	@tail -1 $(ECO2)/final/gds.log

# METAL TRIALS
# Not released. The change that the revision cells are for, on a copy of ECO 2's final
# database by wires alone, held to base_layers by its own configuration against a copy of
# the RTL synthesized with the new revision: minor revision 4 to 5 (one bit), and every
# bit to its other value (revision 0x0401 to 0xFBFE), so that each revision cell is seen
# to move.
.PHONY: eco2-metal-trial eco2-metal-all-trial

# name, new revision, RTL patch
define metal_trial
$(1)_SRC := build/$(1)/src

build/$(1)/stamps/source: $(ECO2)/design.json $(3) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$(ECO2_RTL))

build/$(1)/design.json: build/$(1)/stamps/source
	@rm -rf build/$(1)/src && mkdir -p build/$(1)
	@cp -r $(ECO2_SRC) build/$(1)/src
	@patch -p1 --batch --forward --no-backup-if-mismatch -d build/$(1)/src < $(3) > /dev/null \
	    || { echo "eco2: $(3) does not apply"; exit 1; }
	python3 scripts/eco_design.py design.json build/$(1)/src $$@

build/$(1)/stamps/synth: build/$(1)/design.json tools/synth.tcl tools/tools.mk constraints/func.sdc FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$(sort $$(wildcard build/$(1)/src/rtl/*.v)),$$(PREEQ_LANES) $$(LIB_FILES) $$(DONT_USE_CELLS) $$(THREADS))

build/$(1)/synth/$(TOP).v: build/$(1)/stamps/synth
	@rm -rf build/$(1)/synth && mkdir -p build/$(1)/synth/reports
	RTL_FILES="$$(sort $$(wildcard build/$(1)/src/rtl/*.v))" SDC_FILE=constraints/func.sdc NETLIST=$$@ \
	STAGES_DIR=build/$(1)/synth/stages REPORT_DIR=build/$(1)/synth/reports $$(SYNTHESIZE) \
	    > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040" build/$(1)/synth/synth.log

build/$(1)/stamps/final: $(ECO2_DB) flow/eco2_metal.tcl flow/eco_route.tcl flow/settings.tcl flow/setup.tcl constraints/func.sdc FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(ECO2)/final/$(TOP).spef,$(2) $$(LIB_FILES) $$(FAST_LIB_FILES))

build/$(1)/final/$(TOP).odb: build/$(1)/stamps/final
	@rm -rf build/$(1)/final && mkdir -p build/$(1)/final
	INPUT_DB=$(ECO2_DB) SDC_FILE=constraints/func.sdc LIB_FILES="$$(LIB_FILES)" FAST_LIB_FILES="$$(FAST_LIB_FILES)" \
	    NEW_REVISION=$(2) RCX_RULES=$$(RCX_RULES) OUTPUT=build/$(1)/final/$(TOP) \
	    $$(call ROUTE,flow/eco2_metal.tcl,build/$(1)/final/metal.log) > /dev/null \
	    || { tail -20 build/$(1)/final/metal.log; exit 1; }
	@grep -E "^(eco2:|worst slack|tns)" build/$(1)/final/metal.log

build/$(1)/final/$(TOP).gds: build/$(1)/final/$(TOP).odb flow/gds.py
	KLAYOUT_TECH=$$(KLAYOUT_TECH) CELL_GDS="$$(CELL_GDS)" \
	    klayout -zz -rd def_file=build/$(1)/final/$(TOP).def -rd gds_file=$$@ -rd top_name=$(TOP) \
	    -r flow/gds.py > build/$(1)/final/gds.log 2>&1 || { tail -20 build/$(1)/final/gds.log; exit 1; }
endef

$(eval $(call metal_trial,eco2_metal,0x0501,eco/metal_trial_rtl.patch))
$(eval $(call metal_trial,eco2_metal_all,0xFBFE,eco/metal_all_rtl.patch))

eco2-metal-trial: build/eco2_metal/synth/$(TOP).v build/eco2_metal/final/$(TOP).gds
	$(SIGNOFF) run signoff/$(TOP)_eco2_metal.toml -j 4 --only frozen,equiv,timing --out build/eco2_metal/signoff \
	    > build/eco2_metal/signoff.log 2>&1; status=$$?; tail -30 build/eco2_metal/signoff.log; exit $$status

eco2-metal-all-trial: build/eco2_metal_all/synth/$(TOP).v build/eco2_metal_all/final/$(TOP).gds
	$(SIGNOFF) run signoff/$(TOP)_eco2_metal.toml -D trial=eco2_metal_all -j 4 --only frozen,equiv \
	    --out build/eco2_metal_all/signoff > build/eco2_metal_all/signoff.log 2>&1; \
	    status=$$?; tail -30 build/eco2_metal_all/signoff.log; exit $$status

# SPARE REPORT
# The spares and revision cells of a final layout (ECO 2's unless SPARE_DEF names another)
# against the plan's figures. The halo is flow/settings.tcl's.
ECO2_CLUSTERS := 41
HALO := 1.0 0.27

SPARE_DEF ?= $(ECO2)/final/$(TOP).def

spare-report: $(ECO2_DB)
	python3 scripts/spare_report.py --def $(SPARE_DEF) --lef $(CELL_LEFS) \
	    --mix $(ECO2_MIX) --clusters $(ECO2_CLUSTERS) --reach $(ECO2_REACH) \
	    --full-channel "$(ECO2_FULL_CHANNEL)" --full-channel-reach $(ECO2_FULL_CHANNEL_REACH) \
	    --ir-box "$(ECO2_IR_BOX)" --halo "$(HALO)"

# OWN CHECKS ON THE ECO'S LAYOUT
# The base's checks and the spare report, pointed at ECO 2's final database and
# parasitics, its netlist and patched RTL. The scan chains are the base's, since the spare
# flops stay out of every chain.
eco2-own-checks: $(ECO2_DB)
	@$(MAKE) --no-print-directory own-checks CHECKS=$(ECO2)/checks CHECK_DB=$(ECO2_DB) \
	    SPEF_FILE=$(ECO2)/final/$(TOP).spef SCAN_DB=$(ECO2_DB) SCAN_CHAINS=$(BUILD)/cts/scan_chains.txt \
	    HANDOFF_DB=$(ECO2_DB) CHECK_SYNTH_NETLIST=$(ECO2_SYNTH) CHECK_RTL_FILES="$(ECO2_RTL)" \
	    OWN_CHECKS="$(OWN_CHECKS) spare-report"

# PICTURE WITH THE ECO'S CELLS
$(ECO2)/final/$(TOP).png: $(ECO2_DB) flow/layout_picture.py
	klayout -zz -rd def_file=$(ECO2)/final/$(TOP).def -rd lef_files="$(CELL_LEFS)" -rd output=$@ \
	    -rd width=600 -rd marked="spare_ eco2_revision_" -r flow/layout_picture.py > $(ECO2)/final/picture.log 2>&1 \
	    || { tail -5 $(ECO2)/final/picture.log; exit 1; }
	@tail -1 $(ECO2)/final/picture.log

# FUNCTION CHECKS OF THE PATCHED COPY
# CI runs the lock, design and bench checks only: with coverage and mutants as well it
# took 20.6 minutes, over its 20. make signoff runs all of them.
eco2-function: $(ECO2)/design.json
	python3 $(ECO2_SRC)/model/test_model.py
	$(SIGNOFF) run signoff/$(TOP)_eco2.toml -j 8 --only lock,design,bench,coverage,mutants --out $(ECO2)/function

eco2-function-ci: $(ECO2)/design.json
	python3 $(ECO2_SRC)/model/test_model.py
	$(SIGNOFF) run signoff/$(TOP)_eco2.toml -j 8 --only lock,design,bench --out $(ECO2)/function
