# =============================================================================
# synth.mk: gatesyn rule for the level's 1_synth.v
# =============================================================================

# Leave the default goal to the including Makefile
synth_goal := $(.DEFAULT_GOAL)

DESIGN       ?= ifec
BUILD        ?= build/$(DESIGN)
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
SYNTH_EFFORT ?= high
SYNTH_SDC    ?= $(if $(filter ifec_fast,$(DESIGN)),constraints/ifec_fast_func.sdc,constraints/func.sdc)
RTL_LIST     ?= rtl/files.f

# Read when the stamp is made, since a level's list can lie in a copy that
# make builds first
RTL_FILES     = $(shell sed -e 's|//.*||' $(RTL_LIST) 2>/dev/null)

# -----------------------------------------------------------------------------
# Libraries, SS corner
# -----------------------------------------------------------------------------

NLDM      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_FILES = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
              $(firstword $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
            $(NLDM)/fakeram7_64x256.lib

# -----------------------------------------------------------------------------
# Content stamp
# -----------------------------------------------------------------------------

# The stamp is rewritten only when the sources, libraries or options change,
# so a fresh checkout or a touched file does not start a new synthesis.
SYNTH_INPUTS  = $(RTL_LIST) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(LIB_FILES)
SYNTH_OPTIONS = top=$(DESIGN) effort=$(SYNTH_EFFORT) $(shell gatesyn --version)

$(BUILD)/1_synth.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) | sed 's| .*/| |'; echo '$(SYNTH_OPTIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(BUILD)/1_synth.v $(BUILD)/1_synth.sdc &: $(BUILD)/1_synth.hash
	@mkdir -p $(BUILD)/synth
	@echo "gatesyn tools/synth.tcl > $(BUILD)/synth/synth.log"
	@BUILD=$(BUILD) THREADS=$(THREADS) SYNTH_TOP=$(DESIGN) SYNTH_EFFORT=$(SYNTH_EFFORT) RTL_LIST=$(RTL_LIST) \
	  SDC_FILE=$(SYNTH_SDC) LIB_FILES="$(LIB_FILES)" \
	  gatesyn tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 \
	  || { rm -f $(BUILD)/1_synth.v; tail -40 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h '^Note: \[FLOW-04[012]\]' $(BUILD)/synth/synth.log
	@cat $(BUILD)/synth/vt_mix.txt
	cp $(SYNTH_SDC) $(BUILD)/1_synth.sdc

synth: $(BUILD)/1_synth.v

.PHONY: synth FORCE
FORCE:

.DEFAULT_GOAL := $(synth_goal)
