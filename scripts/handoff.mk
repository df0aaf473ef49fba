# HAND-OFF VIEWS
# Every view is written from the final database that make signoff leaves, and no rule here
# starts a layout stage: a missing final file stops the build with a message.
HANDOFF ?= build/handoff
HANDOFF_WORK := $(HANDOFF)/work
FINAL_DIR ?= $(BUILD)/final
FINAL_VIEWS := $(addprefix $(FINAL_DIR)/$(TOP).,odb def spef gds)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff

HANDOFF_LEF := $(HANDOFF)/$(TOP).lef
HANDOFF_NETLIST := $(HANDOFF)/$(TOP).v
HANDOFF_PHYSICAL := $(HANDOFF)/$(TOP)_physical.v
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_func_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)
HANDOFF_READBACKS := $(addprefix $(HANDOFF_WORK)/,router.passed physical.passed netlist.passed \
    $(foreach corner,$(HANDOFF_CORNERS),timer_$(corner).passed) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc_$(mode)_$(corner).passed)))

.PHONY: handoff handoff-views handoff-readback handoff-bad-inputs crossing-report

handoff: handoff-views handoff-readback
	@cat $(HANDOFF_WORK)/*.passed
	@ls -l $(HANDOFF_VIEWS)

handoff-views: $(HANDOFF_VIEWS)
handoff-readback: $(HANDOFF_READBACKS)

# FINAL DATABASE
$(HANDOFF_WORK)/final.stamp: FORCE
	@for file in $(FINAL_VIEWS); do \
	    test -s $$file || { echo "handoff: $$file is missing; run make signoff first"; exit 1; }; \
	done
	$(call stamp,$(FINAL_VIEWS))

# GDS, NETLISTS AND LEF ABSTRACT
$(HANDOFF)/$(TOP).gds: $(HANDOFF_WORK)/final.stamp
	@cp $(FINAL_DIR)/$(TOP).gds $@

$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL) &: $(HANDOFF_WORK)/final.stamp \
    scripts/handoff_abstract.tcl
	@INPUT_DB=$(FINAL_DIR)/$(TOP).odb OUTPUT=$(HANDOFF)/$(TOP) WORK=$(HANDOFF_WORK) \
	    $(call ROUTE,scripts/handoff_abstract.tcl,$(HANDOFF_WORK)/abstract.log) > /dev/null \
	    || { tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }
	@grep "^handoff_abstract" $(HANDOFF_WORK)/abstract.log

# STAND-ALONE CONSTRAINTS
# Each mode's SDC is resolved in a session with both corners and the final parasitics, so
# the reference register of each port budget is the one nearest the mean at both. The
# timing models take the functional mode without input drivers, since the model would
# count a driver's delay into every arc.
$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_WORK)/final.stamp constraints/%.sdc scripts/handoff_sdc.tcl \
    flow/setup.tcl flow/settings.tcl
	@INPUT_DB=$(FINAL_DIR)/$(TOP).odb SDC_FILE=constraints/$*.sdc SPEF_FILE=$(FINAL_DIR)/$(TOP).spef \
	    FAST_LIB_FILES="$(FAST_LIB_FILES)" MODE=$* KEEP_DRIVERS=1 OUTPUT=$@ \
	    $(call ROUTE,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log) > /dev/null \
	    || { tail -5 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	@grep "^handoff_sdc" $(HANDOFF_WORK)/sdc_$*.log

$(HANDOFF_WORK)/$(TOP)_func_model.sdc: $(HANDOFF_WORK)/final.stamp constraints/func.sdc \
    scripts/handoff_sdc.tcl flow/setup.tcl flow/settings.tcl
	@INPUT_DB=$(FINAL_DIR)/$(TOP).odb SDC_FILE=constraints/func.sdc SPEF_FILE=$(FINAL_DIR)/$(TOP).spef \
	    FAST_LIB_FILES="$(FAST_LIB_FILES)" MODE=func KEEP_DRIVERS=0 OUTPUT=$@ \
	    $(call ROUTE,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_func_model.log) > /dev/null \
	    || { tail -5 $(HANDOFF_WORK)/sdc_func_model.log; exit 1; }

# PARASITICS AND TIMING MODELS
# One session for each corner, so that no clock latency of one corner reaches the other's
# model. Each session extracts the final database afresh, as the final stage does.
define handoff_corner
$(HANDOFF)/$(TOP)_func_$(1).lib $(HANDOFF)/$(TOP)_$(1).spef &: $(HANDOFF_WORK)/final.stamp \
    $(HANDOFF_WORK)/$(TOP)_func_model.sdc scripts/handoff_corner.tcl flow/setup.tcl flow/settings.tcl
	@LIB_FILES="$(LIB_FILES_$(1))" FAST_LIB_FILES= INPUT_DB=$(FINAL_DIR)/$(TOP).odb \
	    SDC_FILE=$(HANDOFF_WORK)/$(TOP)_func_model.sdc RCX_RULES=$(RCX_RULES) CORNER=$(1) \
	    OUTPUT=$(HANDOFF)/$(TOP) \
	    $$(call ROUTE,scripts/handoff_corner.tcl,$(HANDOFF_WORK)/corner_$(1).log) > /dev/null \
	    || { tail -5 $(HANDOFF_WORK)/corner_$(1).log; exit 1; }
	@grep "^handoff_corner" $(HANDOFF_WORK)/corner_$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# READ-BACKS
# Each read-back leaves a .passed file only when it ran to its end without an error.

# The router reads the LEF and the slow model with the block as a macro in a small top.
$(HANDOFF_WORK)/macro_top.v: $(HANDOFF_NETLIST) scripts/handoff_top.tcl
	@tclsh scripts/handoff_top.tcl $(TOP) $(HANDOFF_NETLIST) $@

$(HANDOFF_WORK)/router.passed: $(HANDOFF_LEF) $(HANDOFF)/$(TOP)_func_ss.lib $(HANDOFF_WORK)/macro_top.v \
    scripts/handoff_read_router.tcl
	@rm -f $@
	@BLOCK_LEF=$(HANDOFF_LEF) BLOCK_LIB=$(HANDOFF)/$(TOP)_func_ss.lib TOP_NETLIST=$(HANDOFF_WORK)/macro_top.v \
	    REPORT=$@.new $(call ROUTE,scripts/handoff_read_router.tcl,$(HANDOFF_WORK)/read_router.log) > /dev/null \
	    || { tail -5 $(HANDOFF_WORK)/read_router.log; exit 1; }
	@mv $@.new $@

# The router links the netlist with physical cells against the cells' LEF.
$(HANDOFF_WORK)/physical.passed: $(HANDOFF_PHYSICAL) scripts/handoff_read_physical.tcl
	@rm -f $@
	@PHYSICAL_NETLIST=$(HANDOFF_PHYSICAL) COUNTS=$(HANDOFF_WORK)/instances.txt REPORT=$@.new \
	    $(call ROUTE,scripts/handoff_read_physical.tcl,$(HANDOFF_WORK)/read_physical.log) > /dev/null \
	    || { tail -5 $(HANDOFF_WORK)/read_physical.log; exit 1; }
	@mv $@.new $@

# The timer reads each corner's model with the block as a macro in the same top.
$(HANDOFF_WORK)/timer_%.passed: $(HANDOFF)/$(TOP)_func_%.lib $(HANDOFF_WORK)/macro_top.v \
    scripts/handoff_read_model.tcl
	@rm -f $@
	@BLOCK_LIB=$(HANDOFF)/$(TOP)_func_$*.lib TOP_NETLIST=$(HANDOFF_WORK)/macro_top.v CORNER=$* \
	    REPORT=$@.new $(call TIME,scripts/handoff_read_model.tcl,$(HANDOFF_WORK)/read_model_$*.log) \
	    || { $(call UNMATCHED_TIMED_CONSTRAINT,$(HANDOFF_WORK)/read_model_$*.log); tail -5 $(HANDOFF_WORK)/read_model_$*.log; exit 1; }
	@if $(call UNMATCHED_TIMED_CONSTRAINT,$(HANDOFF_WORK)/read_model_$*.log); then exit 1; fi
	@mv $@.new $@

# The timer links the netlist without physical cells against the slow cell libraries.
$(HANDOFF_WORK)/netlist.passed: $(HANDOFF_NETLIST) scripts/handoff_read_netlist.tcl
	@rm -f $@
	@NETLIST=$(HANDOFF_NETLIST) COUNTS=$(HANDOFF_WORK)/instances.txt REPORT=$@.new \
	    $(call TIME,scripts/handoff_read_netlist.tcl,$(HANDOFF_WORK)/read_netlist.log) \
	    || { tail -5 $(HANDOFF_WORK)/read_netlist.log; exit 1; }
	@mv $@.new $@

# The router's timer reads each mode's SDC on the final netlist, linked from Liberty alone,
# with each corner's libraries and parasitics. The stand-alone timer passes no clock through
# a clock gate whose test enable is held high, and so leaves clk_est and clk_ctl untimed in
# shift mode. $(1) is the mode and $(2) the corner.
define handoff_sdc_readback
$(HANDOFF_WORK)/sdc_$(1)_$(2).passed: $(HANDOFF)/$(TOP)_$(1).sdc $(HANDOFF_NETLIST) $(HANDOFF)/$(TOP)_$(2).spef \
    scripts/handoff_read_sdc.tcl
	@rm -f $$@
	@LIB_FILES="$(LIB_FILES_$(2))" NETLIST=$(HANDOFF_NETLIST) SPEF_FILE=$(HANDOFF)/$(TOP)_$(2).spef \
	    SDC_FILE=$(HANDOFF)/$(TOP)_$(1).sdc MODE=$(1) CORNER=$(2) REPORT=$$@.new \
	    $$(call ROUTE,scripts/handoff_read_sdc.tcl,$(HANDOFF_WORK)/read_sdc_$(1)_$(2).log) > /dev/null \
	    || { $$(call UNMATCHED_CONSTRAINT,$(HANDOFF_WORK)/read_sdc_$(1)_$(2).log); \
	    tail -5 $(HANDOFF_WORK)/read_sdc_$(1)_$(2).log; exit 1; }
	@if $$(call UNMATCHED_CONSTRAINT,$(HANDOFF_WORK)/read_sdc_$(1)_$(2).log); then exit 1; fi
	@mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc_readback,$(mode),$(corner)))))

# READ-BACKS ON BAD INPUTS
# Each case copies the views, breaks one of them, and runs the read-back that must catch
# it. The GDS and SPEF files, which no read-back writes, are linked rather than copied. A read-back that passes, or fails for another reason than the one given, fails here.
# $(1) case, $(2) view, $(3) sed edit, $(4) read-back, $(5) message expected.
BAD_HANDOFF := build/handoff_bad

define bad_input
	@rm -rf $(BAD_HANDOFF) && mkdir -p $(BAD_HANDOFF) && rm -f $(HANDOFF_WORK)/bad_$(1).log
	@cp -a $(HANDOFF_WORK) $(filter-out %.gds %.spef,$(HANDOFF_VIEWS)) $(BAD_HANDOFF)/
	@cp -al $(filter %.gds %.spef,$(HANDOFF_VIEWS)) $(BAD_HANDOFF)/ && rm -f $(BAD_HANDOFF)/work/*.passed
	@sed -e '$(3)' $(HANDOFF)/$(2) > $(BAD_HANDOFF)/$(2)
	@if cmp -s $(HANDOFF)/$(2) $(BAD_HANDOFF)/$(2); then echo "case $(1): the edit left $(2) unchanged"; exit 1; fi
	@if $(MAKE) --no-print-directory HANDOFF=$(BAD_HANDOFF) $(BAD_HANDOFF)/work/$(4) > $(HANDOFF_WORK)/bad_$(1).log 2>&1; \
	then echo "case $(1): $(4) passed on a bad $(2)"; exit 1; fi
	@grep -q -- '$(5)' $(HANDOFF_WORK)/bad_$(1).log \
	    || { tail -5 $(HANDOFF_WORK)/bad_$(1).log; echo "case $(1): $(4) failed, but not with '$(5)'"; exit 1; }
	@echo "case $(1): $(4) fails as it should: $$(grep -m1 -- '$(5)' $(HANDOFF_WORK)/bad_$(1).log)"

endef

handoff-bad-inputs: handoff-views handoff-readback
	$(call bad_input,lef_supply,$(TOP).lef,/^  PIN VSS/$(comma)/^  END VSS/d,router.passed,no supply pin VSS)
	$(call bad_input,lef_pin,$(TOP).lef,/^  PIN ds_in\[7\]/$(comma)/^  END ds_in\[7\]/{/RECT/d},router.passed,pin ds_in\[7\] has no shape)
	$(call bad_input,physical_netlist,$(TOP)_physical.v,0$(comma)/^ TAPCELL/{/^ TAPCELL/d},physical.passed,physical netlist holds)
	$(call bad_input,netlist,$(TOP).v,0$(comma)/^ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_Q /,netlist.passed,INVx1_ASAP7_75t_Q)
	$(call bad_input,model_clock,$(TOP)_func_ff.lib,/^    pin("clk_dsp")/$(comma)/clock : true/{/clock : true/d},timer_ff.passed,clk_dsp is no clock pin)
	$(call bad_input,sdc_unmatched,$(TOP)_func.sdc,s/get_ports div_sync]/get_ports div_synch]/,sdc_func_ss.passed,div_synch. not found)
	$(call bad_input,sdc_open,$(TOP)_shift.sdc,/^set_output_delay/d,sdc_shift_ff.passed,leave paths or ports untimed)
	@rm -rf $(BAD_HANDOFF)

# CROSSING-ARRIVAL REPORT
# The own check's measurement runs on the final database at each corner and lists every
# register pair besides. The 80 ps verdict is the own check's, so a miss there does not stop
# the report, while a listing that is missing or cut short does.
CROSSING := $(HANDOFF_WORK)/crossing

# $(1) is the corner.
define crossing_corner
@LIB_FILES="$(LIB_FILES_$(1))" INPUT_DB=$(FINAL_DIR)/$(TOP).odb SDC_FILE=constraints/func.sdc \
    SPEF_FILE=$(FINAL_DIR)/$(TOP).spef CORNER=$(1) REPORT=$(CROSSING)/groups_$(1).txt \
    PAIRS=$(CROSSING)/pairs_$(1).txt \
    $(call ROUTE,scripts/crossing_arrivals.tcl,$(CROSSING)/arrivals_$(1).log) > /dev/null || true

endef

crossing-report: $(HANDOFF)/crossing_arrivals.rpt
	@sed -n '1,/^total/p' $<

$(HANDOFF)/crossing_arrivals.rpt: $(HANDOFF_WORK)/final.stamp scripts/crossing_arrivals.tcl \
    scripts/crossing_pairs.tcl scripts/clock_domains.tcl scripts/parasitics.tcl flow/setup.tcl
	@mkdir -p $(CROSSING) && rm -f $(CROSSING)/pairs_*.txt
	$(foreach corner,$(HANDOFF_CORNERS),$(call crossing_corner,$(corner)))
	@tclsh scripts/crossing_pairs.tcl $(CROSSING)/pairs_ss.txt $(CROSSING)/pairs_ff.txt $@.new
	@mv $@.new $@
