# =============================================================================
# leakage.mk: laypnr rule for the leakage recovery stage
# =============================================================================

# Outside layout.mk, whose checksum every earlier stage reads
LEAKAGE_TOOL_FILES = tools/leakage.mk

$(BUILD)/13_leakage.odb: $(BUILD)/13_leakage.hash
	@mkdir -p $(BUILD)/logs
	BUILD=$(BUILD) $(LAYPNR) -log $(BUILD)/logs/13_leakage.log flow/13_leakage.tcl > /dev/null \
	  || { tail -30 $(BUILD)/logs/13_leakage.log; rm -f $@; exit 1; }
	@grep -h -e '^ECO' -e '^corner' -e 'worst slack' -e '^ACS' $(BUILD)/logs/13_leakage.log || true

$(BUILD)/13_leakage.def $(BUILD)/13_leakage.v: $(BUILD)/13_leakage.odb ;
