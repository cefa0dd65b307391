# =============================================================================
# eco.mk: laypnr rules for the scan enable and metal ECOs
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

# The functional change in spare cells and metal only, with the layers whose
# wires or vias it changed at the end of its log
$(BUILD)/16_metal_eco.odb: $(BUILD)/16_metal_eco.hash
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	BUILD=$(BUILD) $(LAYPNR) -log $(BUILD)/logs/16_metal_eco.log flow/16_metal_eco.tcl > /dev/null \
	  || { tail -30 $(BUILD)/logs/16_metal_eco.log; rm -f $@; exit 1; }
	python3 scripts/eco_layers.py $(BUILD)/15_scan_enable.def $(BUILD)/16_metal_eco.def \
	  > $(BUILD)/reports/16_metal_eco.layers.txt || { rm -f $@; exit 1; }
	@cat $(BUILD)/reports/16_metal_eco.layers.txt >> $(BUILD)/logs/16_metal_eco.log
	@grep -h -e '^ECO' -e '^corner' -e '^cells added' -e '^router' $(BUILD)/logs/16_metal_eco.log || true

$(BUILD)/16_metal_eco.def $(BUILD)/16_metal_eco.v $(BUILD)/16_metal_eco.spef: \
  $(BUILD)/16_metal_eco.odb ;
