# =============================================================================
# Makefile: IFEC decoder slice build
# =============================================================================

BUILD   ?= build/ifec
THREADS ?= 8

.DEFAULT_GOAL := groute

include tools/synth.mk
include tools/layout.mk
include tools/equiv.mk
include tools/leakage.mk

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
STAGE_INPUTS_8_cts       = $(LAYOUT_COMMON) flow/8_cts.tcl $(BUILD)/6_place.odb
STAGE_INPUTS_9_route     = $(LAYOUT_COMMON) flow/9_route.tcl $(BUILD)/8_cts.odb
STAGE_INPUTS_10_eco      = $(LAYOUT_COMMON) flow/10_eco.tcl $(BUILD)/9_route.odb
STAGE_INPUTS_11_final    = $(LAYOUT_COMMON) flow/11_final.tcl $(BUILD)/10_eco.odb

$(foreach stage,$(LAYOUT_STAGES), \
  $(eval $(BUILD)/$(stage).hash: $(STAGE_INPUTS_$(stage))))

floorplan: $(BUILD)/2_floorplan.odb
scan:      $(BUILD)/3_scan.odb
gplace:    $(BUILD)/4_gplace.odb
stitch:    $(BUILD)/5_stitch.odb
place:     $(BUILD)/6_place.odb
groute:    $(BUILD)/7_groute.odb
cts:       $(BUILD)/8_cts.odb
route:     $(BUILD)/9_route.odb
eco:       $(BUILD)/10_eco.odb
final:     $(BUILD)/11_final.odb
gds:       $(BUILD)/11_final.gds

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

ASAP7    = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(ASAP7)/lef/fakeram7_64x256.lef
KIT_GDS  = $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The technology file names its LEFs relative to the DEF's folder, and KLayout
# drops the signal vias without an error when streaming from anywhere else
$(BUILD)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) --reference-dir $(BUILD)

# The kit has no layout for the SRAM, so its cell is left empty as a black box
$(BUILD)/11_final.gds $(BUILD)/13_leakage.gds: $(BUILD)/%.gds: $(BUILD)/%.def $(BUILD)/klayout.lyt
	cd $(BUILD) && GDS_ALLOW_EMPTY='fakeram7_64x256' klayout -zz \
	  -rd design_name=ifec -rd in_def=$*.def -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=$*.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/$*_gds.log 2>&1 \
	  || { tail -20 logs/$*_gds.log; rm -f $*.gds; exit 1; }
	@grep -h -e ERROR -e 'ignored' $(BUILD)/logs/$*_gds.log || true

# -----------------------------------------------------------------------------
# Leakage recovery
# -----------------------------------------------------------------------------

# Threshold swaps on the signed-off database, which needs no new routing
STAGE_INPUTS_13_leakage = $(LAYOUT_COMMON) $(LEAKAGE_TOOL_FILES) flow/13_leakage.tcl \
                          $(BUILD)/11_final.odb $(BUILD)/10_eco.spef

$(BUILD)/13_leakage.hash: $(STAGE_INPUTS_13_leakage)

leakage: $(BUILD)/13_leakage.gds

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEWS      = $(BUILD)/views
VIEW_FILES = $(addprefix $(VIEWS)/ifec,.lef _ss.lib _ff.lib .v .spef .sdc _shift.sdc .gds)

STAGE_INPUTS_12_abstract = $(LAYOUT_COMMON) flow/12_abstract.tcl $(BUILD)/11_final.odb
STAGE_INPUTS_12_model    = $(LAYOUT_COMMON) flow/12_model.tcl $(BUILD)/11_final.odb $(BUILD)/10_eco.spef
STAGE_INPUTS_12_sdc      = $(LAYOUT_COMMON) flow/12_sdc.tcl constraints/shift.sdc \
                           $(BUILD)/11_final.odb $(BUILD)/10_eco.spef

$(foreach stage,12_abstract 12_model 12_sdc, \
  $(eval $(BUILD)/$(stage).hash: $(STAGE_INPUTS_$(stage))))

$(BUILD)/10_eco.spef: $(BUILD)/10_eco.odb ;

$(VIEWS)/ifec.v: $(BUILD)/11_final.v
$(VIEWS)/ifec.spef: $(BUILD)/10_eco.spef
$(VIEWS)/ifec.gds: $(BUILD)/11_final.gds
$(VIEWS)/ifec.v $(VIEWS)/ifec.spef $(VIEWS)/ifec.gds:
	@mkdir -p $(@D)
	cp $< $@

views handoff: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# The lane tracks and the pins of an abstract, against the routed DEF
HANDOFF_LEF ?= $(VIEWS)/ifec.lef

check-lef: $(HANDOFF_LEF) $(BUILD)/11_final.def
	python3 scripts/check_lef.py --lef $(HANDOFF_LEF) --def $(BUILD)/11_final.def \
	  --tech-lef $(ASAP7)/lef/asap7_tech_1x_201209.lef

# -----------------------------------------------------------------------------
# Picture and floorplan check
# -----------------------------------------------------------------------------

# Cells coloured by region, on the final placement
PICTURE_DEF ?= $(BUILD)/11_final.def

doc/layout.png: $(PICTURE_DEF) scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(KIT_LEFS)))

picture: doc/layout.png

FLOORPLAN_DEF ?= $(BUILD)/6_place.def

check-floorplan: $(FLOORPLAN_DEF)
	BUILD=$(BUILD) DEF=$< openroad -no_init -exit scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Clock tree check
# -----------------------------------------------------------------------------

# Skew and insertion delay of the final trees, on the routed parasitics
CLOCK_DEF  ?= $(BUILD)/11_final.def
CLOCK_SPEF ?= $(BUILD)/10_eco.spef

clock-skew: $(CLOCK_DEF)
	BUILD=$(BUILD) DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF) $(LAYOUT_SHELL) scripts/clock_skew.tcl \
	  > $(BUILD)/logs/clock_skew.log 2>&1 \
	  || { sed -n '/^Clock tree check/,$$p' $(BUILD)/logs/clock_skew.log; exit 1; }
	@sed -n '/^Clock tree check/,$$p' $(BUILD)/logs/clock_skew.log

# -----------------------------------------------------------------------------
# Reset simulation and Vt mix
# -----------------------------------------------------------------------------

RESET_NETLIST ?= $(BUILD)/1_synth.v
VT_MIX_INPUT  ?= $(BUILD)/11_final.v

reset-sim:
	BUILD=$(BUILD) tools/reset_sim.sh rtl/files.f

reset-sim-netlist: $(RESET_NETLIST)
	BUILD=$(BUILD) tools/reset_sim.sh $<

vt-mix: $(VT_MIX_INPUT)
	tclsh scripts/vt_mix.tcl $<

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	scripts/ci.sh

# Rebuilds to GDS and the hand-off views, then signs off the block and its
# leakage recovery
signoff: gds views
	scripts/signoff.sh

.PHONY: floorplan scan gplace stitch place groute cts route eco final gds picture \
        check-floorplan clock-skew reset-sim reset-sim-netlist vt-mix ci signoff leakage
