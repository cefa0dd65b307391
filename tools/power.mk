# =============================================================================
# power.mk: Poppy workload activity of a stage netlist
# =============================================================================

# Leave the default goal to the including Makefile
power_goal := $(.DEFAULT_GOAL)

POWER_STAGE ?= 7_groute
POWER_UNITS ?= $(if $(filter ifec64,$(DESIGN)),64,32)
POWER_DIR    = $(BUILD)/power
STDCELL      = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The kit models one flavour; the others share its functions under their names
$(POWER_DIR)/cells_%.v:
	@mkdir -p $(@D)
	cat $(STDCELL)/asap7sc7p5t_*_RVT_*.v $(STDCELL)/empty.v | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$*/g" > $@

# Zero-delay simulation of the stage netlist on the workload run, whose
# switching activity the power estimate reads. Global routing adds no cell,
# so 7_groute takes the netlist of 6_place.
$(POWER_DIR)/7_groute.saif: $(BUILD)/6_place.v
$(POWER_DIR)/6_place.saif: $(BUILD)/6_place.v
$(POWER_DIR)/11_final.saif: $(BUILD)/11_final.v
$(POWER_DIR)/%.saif: $(foreach vt,R L SL,$(POWER_DIR)/cells_$(vt).v) tb/ifec_ref_model.sv tb/ifec_tb.sv
	poppy sim --threads $(THREADS) -nospecify --timescale 1ns/1ps --top ifec_tb \
	  $(filter %.v,$^) rtl/model/fakeram7_64x256.sv tb/ifec_ref_model.sv tb/ifec_tb.sv \
	  +define+IFEC_ACS_UNITS=$(POWER_UNITS) +test=workload +seed=1 \
	  --activity $@.new --activity-scope ifec_tb.dut > $(POWER_DIR)/$*_sim.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/$*_sim.log; rm -f $@.new; exit 1; }
	@grep -h 'FIGURE\|BENCH' $(POWER_DIR)/$*_sim.log | tail -3
	@mv $@.new $@

.DEFAULT_GOAL := $(power_goal)
