include tools/tools.mk
include tools/logs.mk

.DEFAULT_GOAL := all

TOP := channelbill
PREEQ_LANES ?= 1
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

BUILD := build/flow
STAMPS := $(BUILD)/stamps

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Slow corner in three threshold flavours, SRAMs last since the first library sets the units.
VT_FLAVOURS := RVT LVT SLVT
LIB_FILES := $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl

# Small and fractional drives crowd the pins, DFFHQx4 has no scan twin, and scan flops and
# clock gates come only from the RTL and the scan swap.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

export TOP PREEQ_LANES RTL_FILES THREADS PLATFORM_DIR LIB_FILES TECH_LEF CELL_LEFS SET_RC_TCL DONT_USE_CELLS

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
GRID_DB := $(BUILD)/grid/$(TOP).odb
PLACE_DB := $(BUILD)/place/$(TOP).odb
CTS_DB := $(BUILD)/cts/$(TOP).odb
GROUTE_DB := $(BUILD)/groute/$(TOP).odb
ROUTE_DB := $(BUILD)/route/$(TOP).odb
ECO_DB := $(BUILD)/eco/$(TOP).odb
FINAL_DB := $(BUILD)/final/$(TOP).odb
FINAL_GDS := $(BUILD)/final/$(TOP).gds

# From the clock tree on, the fast corner is timed beside the slow one. The SRAMs have a
# typical view only, which serves both corners.
FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.SECONDARY: $(STAMPS)/timing_func $(STAMPS)/timing_shift

.PHONY: function model-check spare-cases all synth floorplan grid place timing congestion check-floorplan ci-flow ci equivalence early \
    picture picture-final clean cts groute route eco final gds signoff signoff-eco2 signoff-eco1 signoff-base FORCE

all: timing congestion check-floorplan equivalence picture

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and settings, and is rewritten only when that
# hash changes, so a stage is redone when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth: tools/synth.tcl tools/tools.mk constraints/func.sdc $(RTL_FILES) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PREEQ_LANES) $(LIB_FILES) $(DONT_USE_CELLS) $(THREADS))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth/reports
	SDC_FILE=constraints/func.sdc NETLIST=$@ STAGES_DIR=$(BUILD)/synth/stages \
	REPORT_DIR=$(BUILD)/synth/reports $(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040" $(BUILD)/synth/synth.log

# FLOORPLAN, SCAN SWAP AND GRID
floorplan: $(FLOORPLAN_DB)

$(STAMPS)/floorplan: $(SYNTH_NETLIST) flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/scan.tcl \
    constraints/func.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LIB_FILES) $(DONT_USE_CELLS))

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	@mkdir -p $(dir $@)
	NETLIST=$(SYNTH_NETLIST) SDC_FILE=constraints/func.sdc OUTPUT=$(basename $@) \
	    $(call ROUTE,flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log) > /dev/null \
	    || { tail -5 $(BUILD)/floorplan/floorplan.log; exit 1; }

grid: $(GRID_DB)

$(STAMPS)/grid: $(FLOORPLAN_DB) flow/settings.tcl flow/setup.tcl flow/pdn.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(GRID_DB): $(STAMPS)/grid
	@mkdir -p $(dir $@)
	INPUT_DB=$(FLOORPLAN_DB) SDC_FILE=constraints/func.sdc OUTPUT=$(basename $@) \
	    $(call ROUTE,flow/pdn.tcl,$(BUILD)/grid/grid.log) > /dev/null \
	    || { tail -5 $(BUILD)/grid/grid.log; exit 1; }

# PLACEMENT
place: $(PLACE_DB)

$(STAMPS)/place: $(GRID_DB) flow/settings.tcl flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl \
    scripts/clock_domains.tcl constraints/func.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(PLACE_DB): $(STAMPS)/place
	@mkdir -p $(dir $@)
	INPUT_DB=$(GRID_DB) SDC_FILE=constraints/func.sdc OUTPUT=$(basename $@) \
	    $(call ROUTE,flow/place.tcl,$(BUILD)/place/place.log) > /dev/null \
	    || { tail -5 $(BUILD)/place/place.log; exit 1; }

# CLOCK TREES, GLOBAL ROUTE, DETAILED ROUTE, ECO AND FINAL VIEWS
# Each stage reads the database of the one before, in the mode that $(4) constrains, and
# writes its own database and DEF. $(5) is the Liberty the stage loads and $(6) the fast
# corner's beside it: both corners for every stage but the last two ECO passes, which load
# the fast corner alone, as sign-off times hold there. The ECO runs twice for each mode,
# shift first: with both corners loaded, then with the fast corner alone.
define layout_stage
$(STAMPS)/$(1): $(2) flow/settings.tcl flow/setup.tcl flow/$(3).tcl $(4) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(5) $(6) $$(DONT_USE_CELLS))

$(BUILD)/$(1)/$(TOP).odb: $(STAMPS)/$(1)
	@rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)
	@start=$$$$(date +%s); \
	INPUT_DB=$(2) SDC_FILE=$(4) LIB_FILES="$(5)" FAST_LIB_FILES="$(6)" \
	    RCX_RULES=$(RCX_RULES) OUTPUT=$(BUILD)/$(1)/$(TOP) \
	    $$(call ROUTE,flow/$(3).tcl,$(BUILD)/$(1)/$(1).log) > /dev/null \
	    || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(BUILD)/$(1)/time.txt
	@grep -E "^(worst slack|tns|Design area)" $(BUILD)/$(1)/$(1).log | tail -6
endef

$(eval $(call layout_stage,cts,$(PLACE_DB),clock,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES)))
$(eval $(call layout_stage,groute,$(CTS_DB),global_route,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES)))
$(eval $(call layout_stage,route,$(GROUTE_DB),detail_route,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES)))
$(eval $(call layout_stage,eco_shift,$(ROUTE_DB),eco,constraints/shift.sdc,$(LIB_FILES),$(FAST_LIB_FILES)))
$(eval $(call layout_stage,eco_func,$(BUILD)/eco_shift/$(TOP).odb,eco,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES)))
$(eval $(call layout_stage,eco_hold_shift,$(BUILD)/eco_func/$(TOP).odb,eco,constraints/shift.sdc,$(FAST_LIB_FILES),))
$(eval $(call layout_stage,eco,$(BUILD)/eco_hold_shift/$(TOP).odb,eco,constraints/func.sdc,$(FAST_LIB_FILES),))
$(eval $(call layout_stage,final,$(ECO_DB),final,constraints/func.sdc,$(LIB_FILES),$(FAST_LIB_FILES)))

cts: $(CTS_DB)
groute: $(GROUTE_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DB) flow/gds.py
	KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	    klayout -zz -rd def_file=$(BUILD)/final/$(TOP).def -rd gds_file=$@ -rd top_name=$(TOP) \
	    -r flow/gds.py > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	@tail -1 $(BUILD)/final/gds.log

# OWN CHECKS
# The measurements read the final database with its extracted parasitics.
CHECK_DB := $(FINAL_DB)
SPEF_FILE := $(BUILD)/final/$(TOP).spef
include scripts/checks.mk

# The hand-off views are release 1.6's, from ECO 4's final database. An earlier release's
# come from make handoff FINAL_DIR=build/eco3/final HANDOFF=build/handoff_1.5 (eco2 for 1.4,
# eco1 for 1.3, flow for 1.2).
FINAL_DIR ?= build/eco4/final
include scripts/handoff.mk
include eco/eco1.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco4.mk

# FULL SIGN-OFF
# Release 1.6 is release 1.2's database with ECOs 1 to 4. Every base stage from synthesis
# to the GDS, then the four ECOs, then the sign-off command on ECO 4's configuration, which
# writes its figures to runs/signoff.csv for the record check, and the own checks on ECO 4's
# layout. Both run to the end, so that a miss in one does not hide the other. Four jobs
# keep the run within the memory of the machine.
SIGNOFF_OUT := $(BUILD)/signoff

# configuration, output folder, own-check target
define signoff_run
	@status=0; \
	$(SIGNOFF) run signoff/$(1).toml -j 4 --record --out $(2) > $(2).log 2>&1 || status=1; \
	tail -40 $(2).log; \
	$(MAKE) --no-print-directory $(3) || status=1; \
	exit $$status
endef

signoff: $(FINAL_GDS) $(ECO1_GDS) $(ECO2_GDS) $(ECO3_GDS) $(ECO4_GDS) $(ECO4)/final/$(TOP).png
	@sha256sum $(BUILD)/final/$(TOP).def $(ECO1)/final/$(TOP).def $(ECO2)/final/$(TOP).def \
	    $(ECO3)/final/$(TOP).def
	$(call signoff_run,$(TOP)_eco4,$(ECO4)/signoff,eco4-own-checks)

# Release 1.5 as it was signed off: ECO 3's configuration and the own checks on its layout.
signoff-eco3: $(FINAL_GDS) $(ECO1_GDS) $(ECO2_GDS) $(ECO3_GDS) $(ECO3)/final/$(TOP).png
	$(call signoff_run,$(TOP)_eco3,$(ECO3)/signoff,eco3-own-checks)

# Release 1.4 as it was signed off: ECO 2's configuration and the own checks on its layout.
signoff-eco2: $(FINAL_GDS) $(ECO1_GDS) $(ECO2_GDS) $(ECO2)/final/$(TOP).png
	$(call signoff_run,$(TOP)_eco2,$(ECO2)/signoff,eco2-own-checks)

# Release 1.3 as it was signed off: ECO 1's configuration and the own checks on its layout.
signoff-eco1: $(FINAL_GDS) $(ECO1_GDS) $(ECO1)/final/$(TOP).png
	$(call signoff_run,$(TOP)_eco1,$(ECO1)/signoff,eco1-own-checks)

# Release 1.2 as it was signed off: the base configuration and the own checks on the
# base's final database.
signoff-base: $(FINAL_GDS) $(BUILD)/final/$(TOP).png
	$(call signoff_run,$(TOP),$(SIGNOFF_OUT),own-checks)

# TIMING IN BOTH MODES
timing: $(BUILD)/place/timing_func.rpt $(BUILD)/place/timing_shift.rpt

$(STAMPS)/timing_%: $(PLACE_DB) constraints/%.sdc flow/setup.tcl flow/settings.tcl flow/report.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

# A constraint whose objects match nothing fails the run.
$(BUILD)/place/timing_%.rpt: $(STAMPS)/timing_%
	INPUT_DB=$(PLACE_DB) SDC_FILE=constraints/$*.sdc REPORT=$@.new \
	    $(call ROUTE,flow/report.tcl,$(BUILD)/place/timing_$*.log) > /dev/null \
	    || { tail -30 $(BUILD)/place/timing_$*.log; exit 1; }
	@if $(call UNMATCHED_CONSTRAINT,$(BUILD)/place/timing_$*.log); then exit 1; fi
	@mv $@.new $@ && grep -E "^(mode|wns|tns|hold_wns)" $@

# CONGESTION
congestion: $(BUILD)/place/congestion.rpt

$(STAMPS)/congestion: $(PLACE_DB) flow/settings.tcl flow/setup.tcl flow/congestion.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/place/congestion.rpt: $(STAMPS)/congestion
	INPUT_DB=$(PLACE_DB) SDC_FILE=constraints/func.sdc REPORT=$@ \
	    $(call ROUTE,flow/congestion.tcl,$(BUILD)/place/congestion.log) > /dev/null \
	    || { tail -5 $(BUILD)/place/congestion.log; exit 1; }
	@grep -E "^Total " $(BUILD)/place/congestion.log

# PLACED-DESIGN CHECK
check-floorplan: $(BUILD)/place/check_floorplan.rpt

$(STAMPS)/check_floorplan: $(PLACE_DB) $(FLOORPLAN_DB) scripts/check_floorplan.tcl scripts/spare_cells.tcl \
    scripts/clock_domains.tcl constraints/func.sdc flow/settings.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/place/check_floorplan.rpt: $(STAMPS)/check_floorplan
	INPUT_DB=$(PLACE_DB) START_DEF=$(BUILD)/floorplan/$(TOP).def REPORT=$@.new \
	    $(call ROUTE,scripts/check_floorplan.tcl,$(BUILD)/place/check_floorplan.log) > /dev/null \
	    || { cat $@.new; exit 1; }
	@mv $@.new $@ && tail -3 $@

# EQUIVALENCE OF THE PLACED NETLIST WITH THE RTL
# The stitched chains drive scan_out, which the RTL ties low, so both sides are compared
# without the scan outputs, and with scan_en at 0.
SCAN_OUTPUTS := scan_out
equivalence: $(BUILD)/equivalence/passed

$(STAMPS)/equivalence: $(PLACE_DB) $(RTL_FILES) tools/tools.mk $(EQUIVALENCE_TEMPLATE) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PREEQ_LANES))

$(BUILD)/equivalence/passed: $(STAMPS)/equivalence
	@rm -rf $(BUILD)/equivalence && mkdir -p $(BUILD)/equivalence/inputs
	sed -e 's/^    scan_in,$$/    scan_in);/' -e '/^    scan_out);$$/d' \
	    -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	    $(BUILD)/place/$(TOP).v > $(BUILD)/equivalence/inputs/netlist.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equivalence/inputs/stages
	$(call REFERENCE,$(BUILD)/equivalence/inputs/reference.v) > $(BUILD)/equivalence/reference.log 2>&1
	$(call EQUIVALENCE_JOB,$(BUILD)/equivalence)
	$(call EQUIVALENT,$(BUILD)/equivalence) > $(BUILD)/equivalence/check.log 2>&1 \
	    || { tail -20 $(BUILD)/equivalence/check.log; exit 1; }
	@tail -3 $(BUILD)/equivalence/check.log
	@touch $@

# CI: SYNTHESIS TO PLACEMENT, CHECKS AND EQUIVALENCE
ci-flow:
	@mkdir -p $(BUILD)
	@: > $(BUILD)/ci_times.txt
	@for target in synth floorplan grid place timing congestion check-floorplan equivalence; do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$target || exit 1; \
	    echo "$$target $$(( $$(date +%s) - start )) s" >> $(BUILD)/ci_times.txt; \
	done
	@cat $(BUILD)/ci_times.txt

# FUNCTION CHECKS OF THE SIGN-OFF COMMAND AND THE MODEL'S SELF-CHECKS
function:
	$(SIGNOFF) run signoff/$(TOP).toml -j 8 --only lock,design,bench,coverage,mutants --out build/function

model-check:
	python3 model/test_model.py

# The spare report against its cases, each of which must give its own verdict.
spare-cases:
	bash tests/cases/spares/run_cases.sh

# CI judges release 1.6's patched copy. The function checks of the earlier releases'
# copies (function, eco1-function, eco2-function, eco3-function) are left to be run by hand.
ci: model-check eco4-function-ci spare-cases ci-flow early

# EARLY SIGN-OFF ON THE PLACED LAYOUT
early: $(PLACE_DB)
	$(call EARLY,$(BUILD)/place/$(TOP).def,$(BUILD)/early)

# PICTURE
picture: $(BUILD)/place/$(TOP).png

$(STAMPS)/picture: $(PLACE_DB) flow/picture.tcl flow/shrink_picture.py FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/place/$(TOP).png: $(STAMPS)/picture
	DEF=$(BUILD)/place/$(TOP).def IMAGE=$(abspath $(BUILD)/place/full.png) \
	    $(call DRAW,flow/picture.tcl) > $(BUILD)/place/picture.log 2>&1
	$(call SHRINK,$(BUILD)/place/full.png,$@,742) >> $(BUILD)/place/picture.log 2>&1

# The routed layout, drawn from the final DEF as macros, cell density and the M9 straps, so
# that the three can be told apart at the README's size.
picture-final: $(BUILD)/final/$(TOP).png

$(BUILD)/final/$(TOP).png: $(FINAL_DB) flow/layout_picture.py
	klayout -zz -rd def_file=$(BUILD)/final/$(TOP).def -rd lef_files="$(CELL_LEFS)" -rd output=$@ \
	    -rd width=600 -r flow/layout_picture.py > $(BUILD)/final/picture.log 2>&1 \
	    || { tail -5 $(BUILD)/final/picture.log; exit 1; }

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/grid $(BUILD)/place $(BUILD)/equivalence \
	    $(BUILD)/early $(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/eco_shift $(BUILD)/eco_func \
	    $(BUILD)/eco_hold_shift $(BUILD)/eco \
	    $(BUILD)/final \
	    $(STAMPS) $(BUILD)/ci_times.txt
