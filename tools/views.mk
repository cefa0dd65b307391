# =============================================================================
# views.mk: laypnr rules for the hand-off views
# =============================================================================

# Outside layout.mk, whose checksum every layout stage reads, so that a change
# here redoes the views alone
VIEW_TOOL_FILES = tools/views.mk

# Hand-off views, each corner and each mode in a session of its own
define view_session
@mkdir -p $(BUILD)/logs
BUILD=$(BUILD) $(2) $(LAYPNR) -log $(BUILD)/logs/$(1).log flow/$(3).tcl > /dev/null \
  || { tail -30 $(BUILD)/logs/$(1).log; rm -f $@; exit 1; }
@grep -h -e '^lanes' -e '^block' -e '^model' -e '^worst' -e 'written' $(BUILD)/logs/$(1).log || true
endef

$(BUILD)/13_leakage.spef: $(BUILD)/14_spef.hash
	$(call view_session,14_spef,,14_spef)

$(BUILD)/views/$(DESIGN).lef: $(BUILD)/14_abstract.hash
	$(call view_session,14_abstract,,14_abstract)

# DESIGN_MODE_CORNER.lib
$(BUILD)/views/$(DESIGN)_%.lib: $(BUILD)/14_model.hash
	$(call view_session,14_model_$*,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)),14_model)

$(BUILD)/views/$(DESIGN).sdc: $(BUILD)/14_sdc.hash
	$(call view_session,14_sdc_func,MODE=func,14_sdc)

$(BUILD)/views/$(DESIGN)_shift.sdc: $(BUILD)/14_sdc.hash
	$(call view_session,14_sdc_shift,MODE=shift,14_sdc)

# The abstract of the spared base, which the metal-only ECO's must equal
$(BUILD)/base_views/$(DESIGN).lef: $(BUILD)/14_abstract.hash $(BUILD)/15_scan_enable.odb
	$(call view_session,14_abstract_base,HANDOFF_STAGE=15_scan_enable VIEWS_DIR=$(BUILD)/base_views,14_abstract)

# The abstract of the placed database, which CI compares before any routing
$(BUILD)/placed_views/$(DESIGN).lef: $(BUILD)/$(PLACED_STAGE).odb flow/14_abstract.tcl
	$(call view_session,14_abstract_placed,HANDOFF_STAGE=$(PLACED_STAGE) VIEWS_DIR=$(BUILD)/placed_views,14_abstract)
