# =============================================================================
# equiv.mk: eqcheck proof of a netlist against the RTL
# =============================================================================

# Leave the default goal to the including Makefile
equiv_goal := $(.DEFAULT_GOAL)

EQ_NETLIST ?= $(BUILD)/1_synth.v
EQ_BUDGET  ?= 3600

# eqcheck refuses any path through a symbolic link, and build/ is one
EQ_DIR = $(shell realpath -m $(BUILD))/equiv/$(basename $(notdir $(EQ_NETLIST)))

# Scan outputs are not compared, so they leave both designs as ports
DROP_SCAN_OUT = perl -0pe 's/(module\s+$(DESIGN)\s*\(.*?)\s*,\s*scan_out\b/$$1/s; \
                           s/^(\s*)output(\s*\[15:0\])?\s*scan_out\s*;/$$1wire$$2 scan_out;/m'

EQ_LIBERTY = $(subst $(eval) ,$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))
comma := ,

equiv: $(EQ_NETLIST) $(BUILD)/1_synth.v
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in

	@echo "gatesyn ref -o $(EQ_DIR)/in/ref.v"
	@gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	  --threads $(THREADS) --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v \
	  -f $(RTL_LIST) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@awk '$$1 ~ /^(x|z|undriven|latch|full_case|parallel_case|stop)$$/' $(EQ_DIR)/in/ref.findings

	@$(DROP_SCAN_OUT) $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	@cp -r $(BUILD)/synth_stages $(EQ_DIR)/in/stages
	@sed -e "s|@TOP@|$(DESIGN)|g; s|@LIBERTY@|$(EQ_LIBERTY)|; s|@THREADS@|$(THREADS)|; s|@BUDGET@|$(EQ_BUDGET)|" \
	  tools/equiv.yaml > $(EQ_DIR)/job.yaml

	@echo "eqcheck $(EQ_NETLIST) in $(EQ_DIR)"
	@cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.log || tail -5 eqcheck.log; exit $$status

# A netlist against a golden netlist of the same level, register by
# register, for instance a new synthesis of ifec against a release's
EQ_GOLDEN   ?=
EQ_PAIR_DIR  = $(shell realpath -m $(BUILD))/equiv/paired_$(basename $(notdir $(EQ_NETLIST)))

equiv-netlist: $(EQ_NETLIST)
	@test -n "$(EQ_GOLDEN)" || { echo "EQ_GOLDEN names no golden netlist"; exit 1; }
	@rm -rf $(EQ_PAIR_DIR)
	@mkdir -p $(EQ_PAIR_DIR)/in
	@cp $(EQ_GOLDEN) $(EQ_PAIR_DIR)/in/golden.v
	@cp $(EQ_NETLIST) $(EQ_PAIR_DIR)/in/candidate.v
	@echo "eqcheck $(EQ_GOLDEN) $(EQ_NETLIST) --paired in $(EQ_PAIR_DIR)"
	@cd $(EQ_PAIR_DIR) && eqcheck in/golden.v in/candidate.v --top $(DESIGN) --paired \
	  --clock clk --clock aclk $(addprefix --lib ,$(LIB_FILES)) --threads $(THREADS) --wall $(EQ_BUDGET) \
	  --report report.json --log eqcheck.log > run.log 2>&1; \
	  status=$$?; grep -h -A2 -e '^EQUIVALENT' -e '^NOT EQUIVALENT' run.log || tail -5 run.log; exit $$status

.PHONY: equiv equiv-netlist

.DEFAULT_GOAL := $(equiv_goal)
