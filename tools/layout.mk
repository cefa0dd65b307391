# =============================================================================
# layout.mk: laypnr rules for the layout stages
# =============================================================================

LAYPNR            = laypnr -no_init -exit -threads $(THREADS)
LAYOUT_TOOL_FILES = tools/layout.mk
FLOW_HOME        ?= /opt/orfs/flow

export FLOW_HOME

# Each stage reads the database of the stage before it, through its stamp
define layout_stage
$(BUILD)/$(1).odb: $(BUILD)/$(1).hash
	@mkdir -p $(BUILD)/logs
	BUILD=$(BUILD) SCAN_CHAIN_REPORT=$(BUILD)/scan_chains.txt \
	  $(LAYPNR) -log $(BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null \
	  || { tail -30 $(BUILD)/logs/$(1).log; rm -f $$@; exit 1; }
	@grep -h -e '^outline' -e '^region' -e '^reserved' -e 'ACS' -e '^wns' -e '^tns' \
	  -e 'worst slack' $(BUILD)/logs/$(1).log || true
endef

$(foreach stage,2_floorplan 3_scan 4_gplace 5_stitch 6_place 7_groute, \
  $(eval $(call layout_stage,$(stage))))

$(BUILD)/6_place.def: $(BUILD)/6_place.odb
$(BUILD)/7_groute.def: $(BUILD)/7_groute.odb
