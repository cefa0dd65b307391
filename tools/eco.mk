# =============================================================================
# eco.mk: laypnr rule for the scan enable repair stage
# =============================================================================

# Outside layout.mk, whose checksum every earlier stage reads
ECO_TOOL_FILES = tools/eco.mk

$(BUILD)/15_scan_enable.odb: $(BUILD)/15_scan_enable.hash
	@mkdir -p $(BUILD)/logs
	BUILD=$(BUILD) $(LAYPNR) -log $(BUILD)/logs/15_scan_enable.log flow/15_scan_enable.tcl > /dev/null \
	  || { tail -30 $(BUILD)/logs/15_scan_enable.log; rm -f $@; exit 1; }
	@grep -h -e '^scan_en' -e '^corner' -e '^fill' -e '^cells added' -e '^router' \
	  -e '^empty' $(BUILD)/logs/15_scan_enable.log || true

$(BUILD)/15_scan_enable.def $(BUILD)/15_scan_enable.v $(BUILD)/15_scan_enable.spef: \
  $(BUILD)/15_scan_enable.odb ;
