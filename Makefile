# =============================================================================
# Makefile: IFEC decoder slice build
# =============================================================================

BUILD   ?= build/ifec
THREADS ?= 8

.DEFAULT_GOAL := groute

include tools/synth.mk
include tools/layout.mk
include tools/equiv.mk

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage stamp holds the checksums of its inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date alone.
$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

LAYOUT_COMMON = flow/config.tcl flow/common.tcl $(sdc_file) $(LAYOUT_TOOL_FILES)
sdc_file      = constraints/func.sdc

STAGE_INPUTS_2_floorplan = $(LAYOUT_COMMON) flow/2_floorplan.tcl flow/pdn.tcl $(BUILD)/1_synth.v
STAGE_INPUTS_3_scan      = $(LAYOUT_COMMON) flow/3_scan.tcl $(wildcard flow/scan_swap.tcl) $(BUILD)/2_floorplan.odb
STAGE_INPUTS_4_gplace    = $(LAYOUT_COMMON) flow/4_gplace.tcl $(BUILD)/3_scan.odb
STAGE_INPUTS_5_stitch    = $(LAYOUT_COMMON) flow/5_stitch.tcl $(wildcard flow/scan_stitch.tcl) $(BUILD)/4_gplace.odb
STAGE_INPUTS_6_place     = $(LAYOUT_COMMON) flow/6_place.tcl $(BUILD)/5_stitch.odb
STAGE_INPUTS_7_groute    = $(LAYOUT_COMMON) flow/7_groute.tcl $(BUILD)/6_place.odb

$(foreach stage,2_floorplan 3_scan 4_gplace 5_stitch 6_place 7_groute, \
  $(eval $(BUILD)/$(stage).hash: $(STAGE_INPUTS_$(stage))))

floorplan: $(BUILD)/2_floorplan.odb
scan:      $(BUILD)/3_scan.odb
gplace:    $(BUILD)/4_gplace.odb
stitch:    $(BUILD)/5_stitch.odb
place:     $(BUILD)/6_place.odb
groute:    $(BUILD)/7_groute.odb

# -----------------------------------------------------------------------------
# Picture and floorplan check
# -----------------------------------------------------------------------------

doc/layout.png: $(BUILD)/6_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ openroad -no_init -exit flow/picture.tcl \
	  > $(BUILD)/logs/picture.log 2>&1

picture: doc/layout.png

check-floorplan: $(BUILD)/6_place.def
	BUILD=$(BUILD) DEF=$< openroad -no_init -exit scripts/check_floorplan.tcl

signoff:

.PHONY: floorplan scan gplace stitch place groute picture check-floorplan signoff
