# The guard lets the checks run both from the Makefile that includes this file and from a
# command line that names it.
ifndef CHECKS_INCLUDED
CHECKS_INCLUDED := 1

include tools/own_checks.mk

CHECKS := build/checks

# INPUTS
# The measurements read the database with clock trees, the scan shift the database whose
# chains were last stitched, by clock leaf after the trees, with its chain file beside it.
CHECK_DB ?= $(BUILD)/cts/$(TOP).odb
SCAN_DB ?= $(BUILD)/cts/$(TOP).odb
SCAN_CHAINS ?= $(dir $(SCAN_DB))scan_chains.txt
START_DEF ?= $(BUILD)/floorplan/$(TOP).def
SPEF_FILE ?=
CHECK_RTL_FILES ?= $(RTL_FILES)
CHECK_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
export SPEF_FILE

CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(PLATFORM_DIR)/verilog/fakeram7_256x256.v $(PLATFORM_DIR)/verilog/fakeram_256x128.v

# CORNERS
# Each corner is timed in a session of its own, so that no clock latency mixes two corners.
LIB_FILES_ss := $(LIB_FILES)
LIB_FILES_ff := $(subst _SS_,_FF_,$(LIB_FILES))
LIB_FILES_tt := $(subst _SS_,_TT_,$(LIB_FILES))

.PHONY: own-checks scan-shift scan-enable reset-xcheck clock-tree crossing-arrivals slvt-share \
    utilization scan-chains handoff-paths divider-states \
    hold-classes clock-advance macro-clock-slew macro-clock-table clock-path-levels

OWN_CHECKS := scan-shift scan-enable reset-xcheck clock-tree crossing-arrivals slvt-share utilization \
    scan-chains handoff-paths divider-states clock-advance macro-clock-slew hold-classes

# ALL OWN CHECKS
# Every check runs, so that one miss does not hide the others.
own-checks:
	@mkdir -p $(CHECKS)
	@: > $(CHECKS)/own_checks.txt
	@for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f scripts/checks.mk $$check; \
	    then echo "PASS $$check" >> $(CHECKS)/own_checks.txt; \
	    else echo "FAIL $$check" >> $(CHECKS)/own_checks.txt; fi; \
	done
	@cat $(CHECKS)/own_checks.txt
	@! grep -q '^FAIL' $(CHECKS)/own_checks.txt

# SCAN SHIFT
# The netlist is written from the stitched database, and each chain shifts a random
# pattern from scan_in to scan_out with scan_mode and scan_en at 1.
scan-shift: $(SCAN_DB)
	@rm -rf $(CHECKS)/scan_shift && mkdir -p $(CHECKS)/scan_shift
	@test -s $(SCAN_CHAINS) || { echo "no chain file $(SCAN_CHAINS)"; exit 1; }
	INPUT_DB=$(SCAN_DB) NETLIST=$(CHECKS)/scan_shift/$(TOP).v \
	    $(call ROUTE,scripts/write_netlist.tcl,$(CHECKS)/scan_shift/netlist.log) > /dev/null
	tclsh scripts/cell_models.tcl $(CELL_MODELS) $(CHECKS)/scan_shift/cells.v
	@printf '%s\n' $(CHECKS)/scan_shift/cells.v $(MACRO_MODELS) $(CHECKS)/scan_shift/$(TOP).v \
	    scripts/scan_shift_tb.sv > $(CHECKS)/scan_shift/files.f
	$(call SIMULATE,scan_shift_tb,$(CHECKS)/scan_shift/files.f,+chains=$(SCAN_CHAINS)) \
	    > $(CHECKS)/scan_shift/shift.log 2>&1 || { grep -E "^chain|FAIL|rror" $(CHECKS)/scan_shift/shift.log; exit 1; }
	@grep -E "^chain|SCAN SHIFT" $(CHECKS)/scan_shift/shift.log

# SCAN ENABLE TREE
# The tree that repair builds for scan_en is checked in shift mode, on the database with
# clock trees.
scan-enable: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	INPUT_DB=$(CHECK_DB) SDC_FILE=constraints/shift.sdc REPORT=$(CHECKS)/scan_enable.rpt \
	    $(call ROUTE,scripts/scan_enable.tcl,$(CHECKS)/scan_enable.log) > /dev/null \
	    || { cat $(CHECKS)/scan_enable.rpt 2>/dev/null || tail -5 $(CHECKS)/scan_enable.log; exit 1; }
	@cat $(CHECKS)/scan_enable.rpt

# RESET FROM X
# The RTL starts from X, takes a full reset with div_sync and running clocks, and is read
# through its ports only.
reset-xcheck:
	@rm -rf $(CHECKS)/reset_xcheck && mkdir -p $(CHECKS)/reset_xcheck
	tclsh scripts/cell_models.tcl $(CELL_MODELS) $(CHECKS)/reset_xcheck/cells.v
	@printf '%s\n' $(CHECKS)/reset_xcheck/cells.v $(MACRO_MODELS) $(CHECK_RTL_FILES) \
	    scripts/reset_xcheck_tb.sv > $(CHECKS)/reset_xcheck/files.f
	$(call SIMULATE,reset_xcheck_tb,$(CHECKS)/reset_xcheck/files.f,-G PREEQ_LANES=$(PREEQ_LANES)) \
	    > $(CHECKS)/reset_xcheck/reset.log 2>&1 || { grep -E "FAIL|rror" $(CHECKS)/reset_xcheck/reset.log; exit 1; }
	@grep -E "^status|^timing|RESET XCHECK" $(CHECKS)/reset_xcheck/reset.log

# MEASUREMENTS AT ONE CORNER
# $(1) is the script, $(2) the corner and $(3) the report's suffix.
MEASURE = LIB_FILES="$(LIB_FILES_$(2))" INPUT_DB=$(CHECK_DB) SDC_FILE=constraints/func.sdc \
    CORNER=$(2) REPORT=$(CHECKS)/$(1)_$(2).$(3) \
    $(call ROUTE,scripts/$(1).tcl,$(CHECKS)/$(1)_$(2).log) > /dev/null

# CLOCK TREES
# Skew within each domain and insertion from the clock ports. Both corners are measured
# before the verdict.
clock-tree: $(CHECK_DB)
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/clock_tree_*
	@status=0; \
	$(call MEASURE,clock_tree,ss,rpt) || status=1; \
	$(call MEASURE,clock_tree,ff,rpt) || status=1; \
	cat $(CHECKS)/clock_tree_ss.rpt $(CHECKS)/clock_tree_ff.rpt || status=1; \
	exit $$status

# CROSSING ARRIVALS
crossing-arrivals: $(CHECK_DB)
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/crossing_arrivals*
	@status=0; \
	$(call MEASURE,crossing_arrivals,ss,txt) || status=1; \
	$(call MEASURE,crossing_arrivals,ff,txt) || status=1; \
	grep -h "^crossing_arrivals\|^Error" $(CHECKS)/crossing_arrivals_ss.log $(CHECKS)/crossing_arrivals_ff.log; \
	tclsh scripts/crossing_report.tcl $(CHECKS)/crossing_arrivals_ss.txt \
	    $(CHECKS)/crossing_arrivals_ff.txt $(CHECKS)/crossing_arrivals.rpt || status=1; \
	exit $$status

# CLOCK ADVANCE
# Each macro's advance over its driving registers and the readout capture registers' lead
# over their read bits, with the hold slack at their data pins, at both corners.
clock-advance: $(CHECK_DB)
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/clock_advance_*
	@status=0; \
	$(call MEASURE,clock_advance,ss,rpt) || status=1; \
	$(call MEASURE,clock_advance,ff,rpt) || status=1; \
	cat $(CHECKS)/clock_advance_ss.rpt $(CHECKS)/clock_advance_ff.rpt || status=1; \
	exit $$status

# MACRO CLOCK SLEW
# The slew at each macro's clock pin at SS, TT and FF. The plan holds the pins to the
# 60 ps at TT that the sign-off command's clock check holds at the registers' clock pins
# only, so TT gives the verdict and the other corners give figures.
MACRO_CLOCK_SLEW_LIMIT := 60

macro-clock-slew: $(CHECK_DB)
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/macro_clock_slew_*
	@status=0; \
	$(call MEASURE,macro_clock_slew,ss,rpt) || status=1; \
	SLEW_LIMIT=$(MACRO_CLOCK_SLEW_LIMIT) $(call MEASURE,macro_clock_slew,tt,rpt) || status=1; \
	$(call MEASURE,macro_clock_slew,ff,rpt) || status=1; \
	cat $(CHECKS)/macro_clock_slew_ss.rpt $(CHECKS)/macro_clock_slew_tt.rpt \
	    $(CHECKS)/macro_clock_slew_ff.rpt || status=1; \
	grep -q "^macro_clock_slew tt: .*, 0 failed" $(CHECKS)/macro_clock_slew_tt.rpt || status=1; \
	exit $$status

# MACRO CLOCK TABLE
# The branch of every macro clock pin and its advance at SS, TT and FF, as the plan's
# macro clock table lists them. Figures only.
macro-clock-table: $(CHECK_DB)
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/macro_clock_table_*
	@$(call MEASURE,macro_clock_table,ss,tsv)
	@$(call MEASURE,macro_clock_table,tt,tsv)
	@$(call MEASURE,macro_clock_table,ff,tsv)
	@tclsh scripts/macro_clock_merge.tcl $(CHECKS)/macro_clock_table_ss.tsv $(CHECKS)/macro_clock_table_tt.tsv \
	    $(CHECKS)/macro_clock_table_ff.tsv $(CHECKS)/macro_clock_table.txt
	@cat $(CHECKS)/macro_clock_table.txt

# CLOCK PATH LEVELS
# The latest clk_dsp register's clock path level by level at SS (cell and wire delay,
# slew, routed length by layer, capacitance), the paths of the registers named in
# COMPARE_REGISTERS, the 20 latest registers, and every tree net. Figures only.
COMPARE_REGISTERS ?=
export COMPARE_REGISTERS

clock-path-levels: $(CHECK_DB)
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/clock_path_levels_*
	@$(call MEASURE,clock_path_levels,ss,txt)
	@sed -n '1,/^latest clk_dsp registers/p' $(CHECKS)/clock_path_levels_ss.txt

# HOLD CELLS BY CLASS
# Every hold cell is classed by the endpoint it serves, and timed in each mode at both
# corners for the margin its chain gives. The report counts the cells by class and by the
# mode and corner that needs them most.
HOLD_TIMING = LIB_FILES="$(LIB_FILES_$(2))" INPUT_DB=$(CHECK_DB) SDC_FILE=constraints/$(1).sdc \
    CORNER=$(2) REPORT=$(CHECKS)/hold_classes/$(1)_$(2).txt \
    $(call ROUTE,scripts/hold_classes.tcl,$(CHECKS)/hold_classes/$(1)_$(2).log) > /dev/null

hold-classes: $(CHECK_DB)
	@rm -rf $(CHECKS)/hold_classes && mkdir -p $(CHECKS)/hold_classes
	@$(call HOLD_TIMING,func,ss)
	@$(call HOLD_TIMING,func,ff)
	@$(call HOLD_TIMING,shift,ss)
	@$(call HOLD_TIMING,shift,ff)
	@tclsh scripts/hold_report.tcl $(foreach mode,func shift,$(foreach corner,ss ff, \
	    $(CHECKS)/hold_classes/$(mode)_$(corner).txt)) $(CHECKS)/hold_classes.rpt
	@cat $(CHECKS)/hold_classes.rpt

# SLVT SHARE, STARTING UTILIZATION AND CHAIN LENGTHS
# All three come from the placed-design check, run on the database that the measurements
# read.
$(CHECKS)/check_floorplan.rpt: $(CHECK_DB) $(START_DEF) scripts/check_floorplan.tcl FORCE
	@mkdir -p $(CHECKS) && rm -f $@
	-INPUT_DB=$(CHECK_DB) START_DEF=$(START_DEF) REPORT=$@ \
	    $(call ROUTE,scripts/check_floorplan.tcl,$(CHECKS)/check_floorplan.log) > /dev/null

slvt-share: $(CHECKS)/check_floorplan.rpt
	@grep -E "^(PASS|FAIL|OPEN) +slvt_share " $< || { echo "no SLVT share in $<"; exit 1; }
	@grep -qE "^PASS +slvt_share " $<

utilization: $(CHECKS)/check_floorplan.rpt
	@grep -E "^(PASS|FAIL|OPEN) +utilization " $< || { echo "no utilization in $<"; exit 1; }
	@grep -qE "^PASS +utilization " $<

scan-chains: $(CHECKS)/check_floorplan.rpt
	@grep -E "^(PASS|FAIL) +scan_(stitching|chains) " $< || { echo "no scan chains in $<"; exit 1; }
	@grep -qE "^(PASS|FAIL) +scan_chains " $< || { echo "no chain lengths in $<"; exit 1; }
	@! grep -qE "^FAIL +scan_(stitching|chains) " $<

# HANDOFF PATHS
# Each readout capture register in clk_est takes its read register's output with no cell
# between, in the synthesized netlist and in the final database. Both are read before the
# verdict, and a report without its verdict line fails.
HANDOFF_DB ?= $(FINAL_DB)

handoff-paths: $(CHECK_SYNTH_NETLIST) $(HANDOFF_DB)
	@rm -rf $(CHECKS)/handoff_paths && mkdir -p $(CHECKS)/handoff_paths
	@status=0; \
	NETLIST=$(CHECK_SYNTH_NETLIST) INPUT_DB= REPORT=$(CHECKS)/handoff_paths/synth.rpt \
	    $(call ROUTE,scripts/handoff_paths.tcl,$(CHECKS)/handoff_paths/synth.log) > /dev/null || status=1; \
	INPUT_DB=$(HANDOFF_DB) REPORT=$(CHECKS)/handoff_paths/final.rpt \
	    $(call ROUTE,scripts/handoff_paths.tcl,$(CHECKS)/handoff_paths/final.log) > /dev/null || status=1; \
	for netlist in synth final; do \
	    grep -h "^FAIL" $(CHECKS)/handoff_paths/$$netlist.rpt 2>/dev/null | head -5; \
	    grep -h "^handoff_paths" $(CHECKS)/handoff_paths/$$netlist.rpt 2>/dev/null \
	        || { echo "no verdict for the $$netlist netlist"; tail -3 $(CHECKS)/handoff_paths/$$netlist.log; status=1; }; \
	done; \
	exit $$status


# DIVIDER START STATES
# The clock control alone starts from each divider register and gate latch state and must
# take its phase from one div_sync pulse. The bench reaches inside the module by name, so it
# runs here rather than among the bench's runs.
DIVIDER_RTL := rtl/clock_control.v rtl/clock_gate.v rtl/reset_sync.v rtl/bit_sync.v rtl/scan_mux.v

divider-states:
	@rm -rf $(CHECKS)/divider && mkdir -p $(CHECKS)/divider
	tclsh scripts/cell_models.tcl $(CELL_MODELS) $(CHECKS)/divider/cells.v
	@printf '%s\n' $(CHECKS)/divider/cells.v $(DIVIDER_RTL) tb/divider_tb.sv > $(CHECKS)/divider/files.f
	$(call SIMULATE,divider_tb,$(CHECKS)/divider/files.f,) > $(CHECKS)/divider/divider.log 2>&1 \
	    || { grep -E "DIVIDER|rror" $(CHECKS)/divider/divider.log | head -5; exit 1; }
	@grep -E "^DIVIDER PASS" $(CHECKS)/divider/divider.log || { tail -5 $(CHECKS)/divider/divider.log; exit 1; }

endif
