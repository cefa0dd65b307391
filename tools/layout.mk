# =============================================================================
# layout.mk: laypnr rules for the layout stages
# =============================================================================

LAYPNR            = laypnr -no_init -exit -threads $(THREADS)
LAYOUT_SHELL      = $(LAYPNR)
LAYOUT_TOOL_FILES = tools/layout.mk
LAYOUT_STAGES     = 2_floorplan 3_scan 4_gplace 5_stitch 6_place 6_spares 7_groute \
                    8_cts 9_route 10_eco 11_final
FLOW_HOME        ?= /opt/orfs/flow

export FLOW_HOME

# The tree builder trades skew for slack unless it is given a bound
export CTS_ARGS   = -max_skew 40

# Each stage reads the database of the stage before it, through its stamp
define layout_stage
$(BUILD)/$(1).odb: $(BUILD)/$(1).hash
	@mkdir -p $(BUILD)/logs
	BUILD=$(BUILD) SCAN_CHAIN_REPORT=$(BUILD)/scan_chains.txt \
	  $(LAYPNR) -log $(BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null \
	  || { tail -30 $(BUILD)/logs/$(1).log; rm -f $$@; exit 1; }
	@grep -h -e '^outline' -e '^region' -e '^reserved' -e 'ACS' -e '^wns' -e '^tns' \
	  -e 'worst slack' -e '^corner' -e '^SRAM' -e '^aclk' -e '^ECO' -e '^router' \
	  -e '^empty' -e '^scan_en' -e '^spares: [0-9]' $(BUILD)/logs/$(1).log || true
endef

$(foreach stage,$(LAYOUT_STAGES), \
  $(eval $(call layout_stage,$(stage))))

# The views come with the database. The empty recipe has make look at their
# dates again, or a later rule takes an old view for current.
$(foreach stage,6_place 6_spares 7_groute 8_cts 9_route 10_eco 11_final, \
  $(eval $(BUILD)/$(stage).def: $(BUILD)/$(stage).odb ;))
$(BUILD)/11_final.v: $(BUILD)/11_final.odb ;
$(BUILD)/6_place.v: $(BUILD)/6_place.odb ;
$(BUILD)/6_spares.v: $(BUILD)/6_spares.odb ;

# Constraint, macro and supply checks on a stage's database
CHECK_STAGE ?= 5_stitch

check-constraints: $(BUILD)/$(CHECK_STAGE).odb
	BUILD=$(BUILD) STAGE=$(CHECK_STAGE) $(LAYPNR) -log $(BUILD)/logs/check_$(CHECK_STAGE).log \
	  flow/check_constraints.tcl > /dev/null \
	  || { grep -e FAIL -e faults $(BUILD)/logs/check_$(CHECK_STAGE).log; exit 1; }
	@grep -h -e FAIL -e faults $(BUILD)/logs/check_$(CHECK_STAGE).log

.PHONY: check-constraints
