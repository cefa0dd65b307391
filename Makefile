# =============================================================================
# Makefile: IFEC decoder slice build
# =============================================================================

DESIGN  ?= ifec
BUILD   ?= build/$(DESIGN)
THREADS ?= 8

# -----------------------------------------------------------------------------
# Level
# -----------------------------------------------------------------------------

# A derivative level has its own source list and layout settings, which every
# layout stage and check reads through FLOW_CONFIG. Both follow DESIGN and
# not the environment, where a calling make of another level exports its own.
ifeq ($(DESIGN),ifec)
RTL_LIST    := rtl/files.f
FLOW_CONFIG := flow/config.tcl
else
RTL_LIST    := rtl/$(DESIGN).f
FLOW_CONFIG := flow/$(DESIGN)/config.tcl
endif

# The fast grade has release 2.1's function, so it is built from the patched
# copy of the sources (see below) and not from the frozen RTL
FROZEN_LIST := $(RTL_LIST)
ifeq ($(DESIGN),ifec_fast)
RTL_LIST    := $(BUILD)/eco/src/$(FROZEN_LIST)
endif

# The database that a level hands off: ifec's metal-only ECO of its spared
# base (the scan enable repair of its leakage recovery), and the leakage
# recovery of ifec64 and of the fast grade, whose layout constraints time the
# scan enable from the clock tree on
ifeq ($(DESIGN),ifec)
HANDOFF_STAGE := 16_metal_eco
else
HANDOFF_STAGE := 13_leakage
endif

export HANDOFF_STAGE

# Spare cells: the layouts of ifec from release 2.1 and of the fast grade
# place groups of them once the chains are stitched (6_spares), and the clock
# trees start from that stage. ifec64 keeps its release 2.0 layout, without
# spares.
ifeq ($(DESIGN),ifec64)
PLACED_STAGE := 6_place
else
PLACED_STAGE := 6_spares
endif

export PLACED_STAGE

# Layout constraints: a level's own file, where it has one, sources func.sdc.
# The views also read the shift constraints, which time the scan enable.
ifeq ($(DESIGN),ifec_fast)
LAYOUT_SDC := constraints/ifec_fast_func.sdc constraints/ifec_fast_layout.sdc
VIEW_SDC   := constraints/ifec_fast_shift.sdc constraints/shift_se.sdc
else
LAYOUT_SDC := constraints/func.sdc $(wildcard constraints/$(DESIGN)_layout.sdc)
VIEW_SDC   := constraints/shift_se.sdc
endif

export FLOW_CONFIG

.DEFAULT_GOAL := groute

include tools/synth.mk
include tools/layout.mk
include tools/equiv.mk
include tools/leakage.mk
include tools/views.mk
include tools/eco.mk
include tools/power.mk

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

LAYOUT_COMMON = flow/config.tcl $(filter-out flow/config.tcl,$(FLOW_CONFIG)) flow/common.tcl \
                flow/path_groups.tcl flow/vt_plan.tcl $(LAYOUT_SDC) $(LAYOUT_TOOL_FILES)

STAGE_INPUTS_2_floorplan = $(LAYOUT_COMMON) flow/2_floorplan.tcl flow/pdn.tcl $(BUILD)/1_synth.v
STAGE_INPUTS_3_scan      = $(LAYOUT_COMMON) flow/3_scan.tcl $(wildcard flow/scan_swap.tcl) $(BUILD)/2_floorplan.odb
STAGE_INPUTS_4_gplace    = $(LAYOUT_COMMON) flow/4_gplace.tcl $(BUILD)/3_scan.odb
STAGE_INPUTS_5_stitch    = $(LAYOUT_COMMON) flow/5_stitch.tcl $(wildcard flow/scan_stitch.tcl) $(BUILD)/4_gplace.odb
STAGE_INPUTS_6_place     = $(LAYOUT_COMMON) flow/6_place.tcl $(BUILD)/5_stitch.odb
STAGE_INPUTS_6_spares    = $(LAYOUT_COMMON) flow/6_spares.tcl $(BUILD)/6_place.odb
STAGE_INPUTS_7_groute    = $(LAYOUT_COMMON) flow/7_groute.tcl $(BUILD)/$(PLACED_STAGE).odb
STAGE_INPUTS_8_cts       = $(LAYOUT_COMMON) flow/8_cts.tcl $(BUILD)/$(PLACED_STAGE).odb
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
spares:    $(BUILD)/6_spares.odb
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
$(BUILD)/11_final.gds $(BUILD)/13_leakage.gds $(BUILD)/15_scan_enable.gds $(BUILD)/16_metal_eco.gds: $(BUILD)/%.gds: $(BUILD)/%.def $(BUILD)/klayout.lyt
	cd $(BUILD) && GDS_ALLOW_EMPTY='fakeram7_64x256' klayout -zz \
	  -rd design_name=$(DESIGN) -rd in_def=$*.def -rd in_files="$(KIT_GDS)" \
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
# Scan enable repair
# -----------------------------------------------------------------------------

# The shift mode of release 1.1 times the scan enable; its hold into the SE
# pins is repaired on the leakage-recovered database, with the parasitics
# that the views stage extracted from it
STAGE_INPUTS_15_scan_enable = $(LAYOUT_COMMON) $(ECO_TOOL_FILES) flow/15_scan_enable.tcl \
                              constraints/shift_se.sdc $(BUILD)/13_leakage.odb $(BUILD)/13_leakage.spef

$(BUILD)/15_scan_enable.hash: $(STAGE_INPUTS_15_scan_enable)

scan-enable: $(BUILD)/15_scan_enable.gds

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Every view comes from the level's hand-off database, HANDOFF_STAGE, with
# the shift constraints that time the scan enable
VIEWS      = $(BUILD)/views
HANDOFF    = $(BUILD)/$(HANDOFF_STAGE)
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN),.gds .v .lef .spef .sdc _shift.sdc \
               _func_ss.lib _func_ff.lib _shift_ss.lib _shift_ff.lib _vt_mix.rpt)

STAGE_INPUTS_14_spef     = $(LAYOUT_COMMON) $(VIEW_TOOL_FILES) flow/14_spef.tcl $(BUILD)/13_leakage.odb
STAGE_INPUTS_14_abstract = $(LAYOUT_COMMON) $(VIEW_TOOL_FILES) flow/14_abstract.tcl $(HANDOFF).odb
STAGE_INPUTS_14_model    = $(LAYOUT_COMMON) $(VIEW_TOOL_FILES) flow/14_model.tcl $(VIEW_SDC) \
                           $(HANDOFF).odb $(HANDOFF).spef
STAGE_INPUTS_14_sdc      = $(LAYOUT_COMMON) $(VIEW_TOOL_FILES) flow/14_sdc.tcl $(VIEW_SDC) \
                           $(HANDOFF).odb $(HANDOFF).spef

$(foreach stage,14_spef 14_abstract 14_model 14_sdc, \
  $(eval $(BUILD)/$(stage).hash: $(STAGE_INPUTS_$(stage))))

$(BUILD)/10_eco.spef: $(BUILD)/10_eco.odb ;

$(VIEWS)/$(DESIGN).v: $(HANDOFF).v
$(VIEWS)/$(DESIGN).spef: $(HANDOFF).spef
$(VIEWS)/$(DESIGN).gds: $(HANDOFF).gds
$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds:
	@mkdir -p $(@D)
	cp $< $@

# A missed target stops the hand-off, with the report shown
$(VIEWS)/$(DESIGN)_vt_mix.rpt: $(HANDOFF).def scripts/vt_mix_report.py
	@mkdir -p $(@D)
	python3 scripts/vt_mix_report.py $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep -e '^total' -e '^Vt mix' $@

$(VIEWS)/MANIFEST.txt: $(VIEW_FILES) scripts/view_manifest.py
	python3 scripts/view_manifest.py --design $(DESIGN) --database $(HANDOFF_STAGE) --output $@ $(VIEW_FILES)

views handoff: $(HANDOFF).gds $(VIEWS)/MANIFEST.txt
	@cat $(VIEWS)/MANIFEST.txt

# -----------------------------------------------------------------------------
# Patched sources of the metal-only ECO
# -----------------------------------------------------------------------------

# Release 2.1 changes the function of ifec by the patches in eco/, applied in
# order to a copy of the RTL, the bench and the models; the frozen sources
# stay as they are, so that make still rebuilds the spared base from them.
# The copy is made again when a patch or a copied file changes its content.
ECO_DIR     = $(BUILD)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN  = design.json
ECO_COPIED  = $(wildcard rtl/*.sv rtl/*.f rtl/model/*.sv tb/*.sv tb/*.f model/*.py tests/reset_x/*.sv) $(ECO_DESIGN)

# The fast grade's copy takes one more bench patch, which names its top
# module as the module under test, and its own design description
ifeq ($(DESIGN),ifec_fast)
ECO_PATCHES += designs/ifec_fast_bench.patch designs/ifec_fast_reset_x.patch
ECO_DESIGN   = designs/ifec_fast.json
endif

STAGE_INPUTS_eco_src = $(ECO_PATCHES) $(ECO_COPIED) scripts/eco_design.py
$(BUILD)/eco_src.hash: $(STAGE_INPUTS_eco_src)

$(ECO_DIR)/design.json: $(BUILD)/eco_src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests
	cp -r tests/reset_x $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/$(FROZEN_LIST)
	python3 scripts/eco_design.py $(ECO_DESIGN) $(ECO_SRC) > $@.new
	mv $@.new $@

# The fast grade's synthesis reads the copy
ifeq ($(DESIGN),ifec_fast)
$(BUILD)/1_synth.hash: $(ECO_DIR)/design.json
endif

eco-src: $(ECO_DIR)/design.json

# Synthesis of the patched copy, with the level's own settings, which the ECO
# stage compares with the base's and the ECO's sign-off proves equal to its
# netlist
eco-synth: eco-src
	$(MAKE) BUILD=$(ECO_DIR) RTL_LIST=$(ECO_SRC)/rtl/files.f synth

# -----------------------------------------------------------------------------
# Metal-only ECO
# -----------------------------------------------------------------------------

# The registers whose next state the patched synthesis changes, and each
# change as a gate of the spare mix on the spared base's netlist
STAGE_INPUTS_eco_edits = scripts/eco_derive.py $(BUILD)/1_synth.v $(ECO_DIR)/1_synth.v \
                         $(BUILD)/15_scan_enable.v
$(BUILD)/eco_edits.hash: $(STAGE_INPUTS_eco_edits)

$(ECO_DIR)/edits.txt: $(BUILD)/eco_edits.hash
	python3 scripts/eco_derive.py --base $(BUILD)/1_synth.v --patched $(ECO_DIR)/1_synth.v \
	  --database $(BUILD)/15_scan_enable.v --liberty $(LIB_FILES) --output $@.new \
	  > $(ECO_DIR)/edits.log 2>&1 || { cat $(ECO_DIR)/edits.log; rm -f $@.new; exit 1; }
	@cut -c1-300 $(ECO_DIR)/edits.log
	mv $@.new $@

STAGE_INPUTS_16_metal_eco = $(LAYOUT_COMMON) $(ECO_TOOL_FILES) flow/16_metal_eco.tcl scripts/eco_layers.py \
                            $(ECO_DIR)/edits.txt $(BUILD)/15_scan_enable.odb $(BUILD)/15_scan_enable.spef
$(BUILD)/16_metal_eco.hash: $(STAGE_INPUTS_16_metal_eco)

# The patched synthesis first, which the stage's inputs read
metal-eco: eco-synth
	$(MAKE) $(BUILD)/16_metal_eco.gds

# Windows of the die that hold the ECO's changed wires, and which of them
# the DRC draws of the given sign-off runs judged; it fails while one is left
ECO_DRC_RUNS ?= build/signoff/ifec_metal_eco

eco-drc-windows:
	python3 scripts/eco_drc_windows.py $(BUILD)/15_scan_enable.def $(BUILD)/16_metal_eco.def $(ECO_DRC_RUNS)

# The ECO's abstract against the spared base's
ECO_LEF  ?= $(VIEWS)/$(DESIGN).lef
BASE_LEF ?= $(BUILD)/base_views/$(DESIGN).lef

check-eco-lef:
	cmp $(ECO_LEF) $(BASE_LEF) && echo "check_eco_lef: PASS, the hand-off abstract equals the spared base's"

# The abstract against ifec's, shape by shape, cell names aside
ABSTRACT_REFERENCE ?= build/ifec/views/ifec.lef
ABSTRACT_CANDIDATE ?= $(VIEWS)/$(DESIGN).lef

check-abstract:
	python3 scripts/compare_abstract.py $(ABSTRACT_REFERENCE) $(ABSTRACT_CANDIDATE)

placed-abstract: $(BUILD)/placed_views/$(DESIGN).lef

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# Cells coloured by region, on the final placement of ifec and on the
# hand-off database of a derivative level
ifeq ($(DESIGN),ifec)
PICTURE_DEF ?= $(BUILD)/11_final.def
PICTURE     ?= doc/layout.png
else
PICTURE_DEF ?= $(HANDOFF).def
PICTURE     ?= doc/layout_$(DESIGN).png
endif

$(PICTURE): $(PICTURE_DEF) scripts/layout_picture.py
	python3 scripts/layout_picture.py $< $@ $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(KIT_LEFS)))

picture: $(PICTURE)

# Usage of every global-route cell against its capacity, with the regions,
# after placement (7_groute) or after the clock trees and repair (9_route)
CONGESTION_STAGE ?= 7_groute
CONGESTION_MAP   ?= $(BUILD)/reports/$(CONGESTION_STAGE)_congestion.png

$(CONGESTION_MAP): $(BUILD)/$(CONGESTION_STAGE).def scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py $(BUILD)/reports/$(CONGESTION_STAGE).gcells.csv $< $@

congestion-map: $(CONGESTION_MAP)

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

# Each check reads what the build made and builds nothing, so that it can also
# run on a copy of the build with a planted fault. A missing input fails it.
SCAN_NETLIST  ?= $(BUILD)/11_final.v
RESET_NETLIST ?= $(BUILD)/1_synth.v
VT_MIX_INPUT  ?= $(BUILD)/11_final.v
FLOORPLAN_DEF ?= $(BUILD)/6_place.def
CLOCK_DEF     ?= $(BUILD)/11_final.def
CLOCK_SPEF    ?= $(BUILD)/10_eco.spef
HANDOFF_LEF   ?= $(BUILD)/views/ifec.lef
LEF_DEF       ?= $(BUILD)/11_final.def

# Shift through every chain of the netlist, against the stitched order
check-scan-shift:
	tclsh scripts/scan_shift_sim.tcl $(SCAN_NETLIST) $(BUILD)/scan_chains.txt

# Four-state reset of the RTL and of a netlist, with the level's top, and
# with RESET_BENCH the bench of the patched copy, which the fast grade takes
# by default
ifeq ($(DESIGN),ifec_fast)
RESET_BENCH ?= $(ECO_SRC)/tests/reset_x/ifec_reset_x_tb.sv
else
RESET_BENCH ?= tests/reset_x/ifec_reset_x_tb.sv
endif

check-reset-rtl:
	BUILD=$(BUILD) RESET_TOP=$(DESIGN) RESET_BENCH=$(RESET_BENCH) tools/reset_sim.sh $(RTL_LIST)

check-reset-netlist:
	BUILD=$(BUILD) RESET_TOP=$(DESIGN) RESET_BENCH=$(RESET_BENCH) tools/reset_sim.sh $(RESET_NETLIST)

# The combine's largest4 against the two max levels it replaces, for every
# input (ifec64's stage 3)
check-largest4:
	@mkdir -p $(BUILD)
	cc -O2 -o $(BUILD)/largest4 tests/largest4/largest4_exhaustive.c
	$(BUILD)/largest4

# ifec64's layout against its recorded checksums
check-ifec64-layout:
	grep -v '^#' tests/cases/ifec64_layout.sha256 | sha256sum --check --strict

# ifec's spared base and metal-only ECO against their recorded checksums
check-ifec-layout:
	grep -v '^#' tests/cases/ifec_layout.sha256 | sha256sum --check --strict

# Cells of a database by region, ACS loop class and flavour, as the Vt plan
# by stage sees them, the spares in a row of their own
VT_CLASS_DB ?= $(BUILD)/3_scan.odb

vt-classes:
	@mkdir -p $(BUILD)/reports
	BUILD=$(BUILD) VT_CLASS_DB=$(VT_CLASS_DB) VT_CLASS_REPORT=$(BUILD)/reports/vt_classes_$(basename $(notdir $(VT_CLASS_DB))).rpt \
	  $(LAYOUT_SHELL) scripts/vt_classes.tcl

# Worst setup slack of each path group of a layout stage at SS, with global
# route parasitics where the stage has a global route
PLACED_PATHS_STAGE ?= 7_groute

placed-paths:
	BUILD=$(BUILD) PLACED_PATHS_STAGE=$(PLACED_PATHS_STAGE) \
	  PLACED_PATHS_REPORT=$(BUILD)/reports/$(PLACED_PATHS_STAGE).paths.rpt \
	  $(LAYOUT_SHELL) scripts/placed_paths.tcl > $(BUILD)/logs/placed_paths_$(PLACED_PATHS_STAGE).log \
	  || { tail -20 $(BUILD)/logs/placed_paths_$(PLACED_PATHS_STAGE).log; exit 1; }
	@cat $(BUILD)/reports/$(PLACED_PATHS_STAGE).paths.rpt

# Pin places of a level, generated from the abstract of the release whose
# places a new layout keeps (ifec's file serves the fast grade too)
PINS_SOURCE  ?= $(VIEWS)/$(DESIGN).lef
PINS_RELEASE ?= the hand-off
PINS_FILE    := $(if $(filter ifec,$(DESIGN)),flow/pins.tcl,flow/$(DESIGN)/pins.tcl)

pins:
	python3 scripts/abstract_pins.py $(PINS_SOURCE) \
	  --source "$(notdir $(PINS_SOURCE)) of $(PINS_RELEASE) (SHA-256 $$(sha256sum $(PINS_SOURCE) | cut -c1-16)...)" \
	  > $(PINS_FILE)

# The fast grade's bench simulates its wrapper: one run of the bench on the
# level's patched copy, with the defines of its design description and a
# probe bound into ifec_fast that prints its own instance path
BENCH_TOP_DESIGN ?= $(ECO_DIR)/design.json
BENCH_TOP_WORK    = $(BUILD)/bench_top

check-bench-top:
	BENCH_TOP_WORK=$(BENCH_TOP_WORK) tools/bench_top.sh $(BENCH_TOP_DESIGN) $(RTL_LIST)

# The bench's core_reset run with the counter test of eco/ patched into a
# copy of the frozen bench, on a level's frozen RTL. The patched copies of
# ifec's ECO and of the fast grade hold that test, and their sign-off runs it.
CORE_RESET_RTL ?= $(FROZEN_LIST)
ifeq ($(DESIGN),ifec)
CORE_RESET_DESIGN ?= design.json
else
CORE_RESET_DESIGN ?= designs/$(DESIGN).json
endif

check-core-reset:
	@if [ "$(DESIGN)" = ifec_fast ]; then \
	  echo "check_core_reset: FAIL, the fast grade runs the test from its patched copy in sign-off"; exit 2; fi
	CORE_RESET_WORK=$(BUILD)/core_reset tools/core_reset.sh $(CORE_RESET_DESIGN) $(CORE_RESET_RTL)

# Mutants of the frozen RTL that the frozen bench lets pass in sign-off's
# draw and that the counter test must catch: each patch under
# tests/mutants/DESIGN/core_reset is applied to a copy of the RTL, and
# check-core-reset must fail on it with a failure of the bench
CORE_RESET_MUTANTS = $(sort $(wildcard tests/mutants/$(DESIGN)/core_reset/*.patch))

check-core-reset-mutants:
	@test -n "$(CORE_RESET_MUTANTS)" \
	  || { echo "check_core_reset_mutants: FAIL, no patch under tests/mutants/$(DESIGN)/core_reset"; exit 2; }
	@failed=0; \
	for patch in $(CORE_RESET_MUTANTS); do \
	  copy=$(BUILD)/core_reset_mutants/$$(basename $$patch .patch); \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  if ! patch -p1 -s --no-backup-if-mismatch -d $$copy < $$patch; then \
	    echo "FAIL  $$patch does not apply"; failed=1; continue; fi; \
	  sed "s|^rtl/|$$copy/rtl/|" $(FROZEN_LIST) > $$copy/files.f; \
	  if $(MAKE) --no-print-directory check-core-reset DESIGN=$(DESIGN) CORE_RESET_RTL=$$copy/files.f \
	       > $$copy/check.log 2>&1; then \
	    echo "FAIL  $$patch survives the counter test"; failed=1; \
	  elif grep -q '^BENCH FAIL' $$copy/check.log; then \
	    echo "PASS  $$patch caught: $$(grep -m1 '^BENCH FAIL' $$copy/check.log)"; \
	  else \
	    echo "FAIL  $$patch: the counter test did not run, see $$copy/check.log"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check_core_reset_mutants: PASS, the counter test catches every mutant"; \
	else echo "check_core_reset_mutants: FAIL"; exit 1; fi

# Survivors of sign-off's mutant draw against the unmutated design, port by
# port at every clock edge, over the bench runs of the design description
# from four start states and the level's extra runs
MUTANT_WORK ?= $(BUILD)/mutant_compare

check-mutant-survivors:
	MUTANT_WORK=$(MUTANT_WORK) MUTANT_EXTRA_RUNS=tests/mutants/$(DESIGN)/extra_runs.txt \
	  tools/mutant_compare.sh $(ECO_DIR)/design.json $(wildcard tests/mutants/$(DESIGN)/survivors/*.patch)

# Threshold-voltage shares of a netlist
check-vt-mix:
	tclsh scripts/vt_mix.tcl $(VT_MIX_INPUT)

# Spare cell groups of a DEF: mix, flavours, tie nets, share and distance from
# the registers. SPARES_USED is the number of spares that an ECO has taken.
SPARES_DEF  ?= $(BUILD)/15_scan_enable.def
SPARES_USED ?= 0

check-spares:
	python3 scripts/check_spares.py $(SPARES_DEF) --chains $(BUILD)/scan_chains.txt --used $(SPARES_USED) \
	  $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(KIT_LEFS)))

# Outline, regions, macros, pins and utilization of a placed or routed DEF
check-floorplan:
	BUILD=$(BUILD) DEF=$(FLOORPLAN_DEF) openroad -no_init -exit scripts/check_floorplan.tcl

# Global route overflow by region, none allowed in the ACS arrays
OVERFLOW_DEF    ?= $(BUILD)/7_groute.def
OVERFLOW_REPORT ?= $(BUILD)/reports/7_groute.congestion.rpt

check-overflow:
	tclsh flow/check_overflow.tcl $(OVERFLOW_DEF) $(OVERFLOW_REPORT)

# Skew and insertion delay of the final trees, on the routed parasitics
check-clock-skew:
	@mkdir -p $(BUILD)/logs
	BUILD=$(BUILD) DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF) $(LAYOUT_SHELL) scripts/clock_skew.tcl \
	  > $(BUILD)/logs/clock_skew.log 2>&1 \
	  || { sed -n '/^Clock tree check/,$$p' $(BUILD)/logs/clock_skew.log; exit 1; }
	@sed -n '/^Clock tree check/,$$p' $(BUILD)/logs/clock_skew.log

# The lane tracks and the pins of the hand-off abstract, against the routed DEF
check-lef:
	python3 scripts/check_lef.py --lef $(HANDOFF_LEF) --def $(LEF_DEF) \
	  --tech-lef $(ASAP7)/lef/asap7_tech_1x_201209.lef

# -----------------------------------------------------------------------------
# Reports from a sign-off run
# -----------------------------------------------------------------------------

SIGNOFF_OUT ?= build/signoff/ifec
REPORTS      = $(BUILD)/reports

# Worst path of each timing group, from the run's own slacks, re-reported on
# its database, parasitics and constraints for the largest stage delays.
# SCAN_ENABLE_TIMED=1 adds the scan enable group, for a run whose shift
# constraints time the scan enable.
SCAN_ENABLE_TIMED ?=
worst-paths:
	@mkdir -p $(REPORTS)
	SIGNOFF_OUT=$(SIGNOFF_OUT) ROOT=. THREADS=4 OUT=$(REPORTS)/worst_paths_$(notdir $(SIGNOFF_OUT)).rst \
	  WORST_PATHS_SCAN_ENABLE=$(SCAN_ENABLE_TIMED) \
	  openroad -no_init -exit scripts/worst_paths.tcl
	@cat $(REPORTS)/worst_paths_$(notdir $(SIGNOFF_OUT)).rst

# Slew at every pin in the layout stage's timing and in sign-off's, side by
# side for clock, scan enable and signal nets (SS, one mode). The stage's
# view runs in the layout tool, which reads its own database; sign-off's
# view repeats sign-off's timing script.
SLEW_MODE ?= func
SLEW_SDC  ?= $(if $(filter ifec_fast,$(DESIGN)),constraints/ifec_fast_func.sdc,constraints/func.sdc)
SLEW_DB   ?= $(BUILD)/11_final.odb
SLEW_SPEF ?= $(BUILD)/10_eco.spef

slew-compare:
	@mkdir -p $(REPORTS) $(BUILD)/logs
	BUILD=$(BUILD) LAYOUT=$(SLEW_DB) SPEF=$(SLEW_SPEF) SDC="$(SLEW_SDC)" LABEL=stage-$(SLEW_MODE) \
	  OUT=$(REPORTS)/slews_stage_$(SLEW_MODE).tsv $(LAYOUT_SHELL) scripts/pin_slews.tcl \
	  > $(BUILD)/logs/slews_stage_$(SLEW_MODE).log 2>&1 \
	  || { tail -5 $(BUILD)/logs/slews_stage_$(SLEW_MODE).log; exit 1; }
	BUILD=$(BUILD) SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing/$(SLEW_MODE)/SS LABEL=signoff-$(SLEW_MODE) \
	  OUT=$(REPORTS)/slews_signoff_$(SLEW_MODE).tsv openroad -no_init -exit scripts/pin_slews.tcl \
	  > $(BUILD)/logs/slews_signoff_$(SLEW_MODE).log 2>&1 \
	  || { tail -5 $(BUILD)/logs/slews_signoff_$(SLEW_MODE).log; exit 1; }
	python3 scripts/slew_compare.py $(REPORTS)/slews_stage_$(SLEW_MODE).tsv \
	  $(REPORTS)/slews_signoff_$(SLEW_MODE).tsv > $(REPORTS)/slews_$(SLEW_MODE).txt \
	  || { cat $(REPORTS)/slews_$(SLEW_MODE).txt; exit 1; }
	@cat $(REPORTS)/slews_$(SLEW_MODE).txt

# The routed ECO's count of pins over its slew and load limits, with the
# pins named, on 10_eco with cells optionally swapped (ECO_LIMIT_SWAP holds
# instance and master pairs)
ECO_LIMIT_SWAP ?=

eco-limit-pins:
	BUILD=$(BUILD) DEF=$(BUILD)/10_eco.def SPEF=$(BUILD)/10_eco.spef SWAP="$(ECO_LIMIT_SWAP)" \
	  openroad -no_init -exit scripts/eco_limit_pins.tcl

# Leakage at TT 25 C of standard cells and SRAMs, before and after recovery
# and after the scan enable repair
leakage-split:
	python3 scripts/leakage_split.py build/signoff/ifec/power/instances.tsv \
	  build/signoff/ifec_leakage/power/instances.tsv build/signoff/ifec_scan_enable/power/instances.tsv

# Clock offset of each SRAM and the slacks of its paths, from which the
# specification derives the clock offset windows (by default from the
# database it derives them from)
SRAM_DEF  ?= $(BUILD)/13_leakage.def
SRAM_SPEF ?= $(BUILD)/13_leakage.spef

sram-paths:
	@mkdir -p $(REPORTS) $(BUILD)/logs
	BUILD=$(BUILD) DEF=$(SRAM_DEF) SPEF=$(SRAM_SPEF) $(LAYOUT_SHELL) scripts/sram_paths.tcl \
	  > $(BUILD)/logs/sram_paths.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/sram_paths.log; exit 1; }
	@sed -n '/^SRAM paths/,$$p' $(BUILD)/logs/sram_paths.log | tee $(REPORTS)/sram_paths_$(basename $(notdir $(SRAM_DEF))).txt

# A derivative level's SRAM clock offset windows, written from the SRAM path
# report of the database named by SRAM_DEF and SRAM_SPEF (make sram-paths)
sram-windows:
	python3 scripts/sram_windows.py $(REPORTS)/sram_paths_$(basename $(notdir $(SRAM_DEF))).txt \
	  flow/$(DESIGN)/sram_windows.tcl --source "$(SRAM_DEF) with $(SRAM_SPEF)"

# Hold cells of a routed stage by place (region, SRAM channel) and by the
# endpoint group that they serve (scan in, scan enable, SRAM input, D)
HOLD_DEF ?= $(BUILD)/11_final.def

hold-buffers:
	@mkdir -p $(REPORTS) $(BUILD)/logs
	BUILD=$(BUILD) DEF=$(HOLD_DEF) openroad -no_init -exit scripts/hold_buffers.tcl \
	  > $(BUILD)/logs/hold_buffers.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/hold_buffers.log; exit 1; }
	@sed -n '/^Hold buffers/,$$p' $(BUILD)/logs/hold_buffers.log \
	  | tee $(REPORTS)/hold_buffers_$(basename $(notdir $(HOLD_DEF))).txt

# Workload power and static IR drop of a stage before sign-off, from the
# activity of the stage netlist on the workload run (a trial's first power
# figure, and the grid's check before routing)
POWER_SPEF ?=

power-estimate: $(BUILD)/$(POWER_STAGE).odb $(BUILD)/power/$(POWER_STAGE).saif
	@mkdir -p $(BUILD)/logs $(REPORTS)
	BUILD=$(BUILD) POWER_DB=$< POWER_ACTIVITY=$(BUILD)/power/$(POWER_STAGE).saif POWER_SPEF=$(POWER_SPEF) \
	  POWER_REPORT=$(REPORTS)/power_$(POWER_STAGE).rpt \
	  $(LAYOUT_SHELL) scripts/power_estimate.tcl > $(BUILD)/logs/power_$(POWER_STAGE).log 2>&1 \
	  || { tail -5 $(BUILD)/logs/power_$(POWER_STAGE).log; exit 1; }
	@cat $(REPORTS)/power_$(POWER_STAGE).rpt

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	scripts/ci.sh

# Rebuilds ifec's spared base to GDS and its global route at placement,
# its leakage recovery and its scan enable repair, the metal-only ECO and
# its hand-off views, then ifec64 and the fast grade to GDS, their global
# route at placement, their leakage recovery and views, and signs off the
# eight databases and runs the own checks on each
signoff: gds groute leakage scan-enable metal-eco views $(BUILD)/base_views/$(DESIGN).lef
	$(MAKE) DESIGN=ifec64 gds groute views
	$(MAKE) DESIGN=ifec_fast eco-src gds groute views
	scripts/signoff.sh

.PHONY: floorplan scan gplace stitch place spares groute cts route eco final gds picture congestion-map ci signoff \
        leakage scan-enable views handoff check-scan-shift check-reset-rtl check-reset-netlist check-vt-mix check-spares \
        check-floorplan check-overflow check-clock-skew check-lef check-largest4 worst-paths leakage-split sram-paths hold-buffers \
        power-estimate eco-src eco-synth metal-eco check-eco-lef check-abstract check-ifec64-layout check-ifec-layout eco-drc-windows \
        vt-classes placed-paths check-bench-top check-core-reset check-core-reset-mutants pins placed-abstract check-mutant-survivors \
        slew-compare eco-limit-pins
