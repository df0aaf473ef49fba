# TOOLS
# Every run takes four threads, so results repeat and other runs keep their cores.
THREADS := 4

SYNTHESIS := gatesyn
ROUTER := laypnr
EQUIVALENCE := eqcheck
VIEWER := openroad
TIMER := sta
SIGNOFF := signoff

comma := ,
empty :=
space := $(empty) $(empty)

# SYNTHESIS
# The script reads its inputs from the environment that the Makefile exports.
SYNTHESIZE = $(SYNTHESIS) tools/synth.tcl

# LAYOUT
ROUTE = $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# The timer's warnings for a constraint whose object list matches nothing.
UNMATCHED_CONSTRAINT = grep -E 'STA-(0349|035[0-9]|036[0-9]|047[0-9])' $(1)

# STAND-ALONE TIMING
# The timer reads Verilog, Liberty, SPEF and SDC only, as an integrator's timer would. Its
# warnings for an object list that matches nothing carry bare numbers.
TIME = $(TIMER) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1
UNMATCHED_TIMED_CONSTRAINT = grep -E '^(Warning (349|35[0-9]|36[0-9]|47[0-9]):|Error)' $(1)

# EQUIVALENCE
# The reference is the RTL written as word-level cells, with the SRAMs as boxes, and
# without the scan outputs, which the stitched chains drive. The job
# lists every input clock, holds the scan muxes in functional mode by scan_en, and turns
# the rule against new clock pulses off, since the block has several related clocks.
REFERENCE = $(SYNTHESIS) ref --threads $(THREADS) --top $(TOP) -G PREEQ_LANES=$(PREEQ_LANES) \
    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
    $(addprefix --lib ,$(LIB_FILES)) -o $(1) $(RTL_FILES)

EQUIVALENCE_TEMPLATE := tools/eqcheck/job.yaml.in
EQUIVALENCE_JOB = sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' \
    -e "s|@LIB_FILES@|'$(subst $(space),'$(comma) ',$(strip $(LIB_FILES)))'|" \
    $(EQUIVALENCE_TEMPLATE) > $(1)/job.yaml

# The checker refuses a path through a link, so it runs in the real folder.
EQUIVALENT = (cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml)

# the equivalence step under the checker's name
.PHONY: eqcheck
eqcheck: equivalence

# PICTURES AND SIGN-OFF
DRAW = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -no_splash -exit $(1)
SHRINK = QT_QPA_PLATFORM=offscreen klayout -zz -rd input=$(1) -rd output=$(2) -rd width=$(3) \
    -r flow/shrink_picture.py
EARLY = $(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --early $(1) --out $(2)
