# Common flow stages

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

# Tools
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
THREADS ?= 4
OPENROAD_TCL = $(OPENROAD) -exit -no_init -threads $(THREADS)
OPENROAD_PY = $(OPENROAD) -python -exit -threads $(THREADS)
STAMP = $(PYTHON) flow/stamp.py

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef

# Clock period of clk_core in ps; revision B0 runs at 1200
CORE_PERIOD ?= 1250

# Vt: logic in VT_LIST, flops and clock cells in FLOP_VT (SLVT stays out of A0)
VT_LIST ?= LVT RVT
FLOP_VT ?= RVT
FLOP_TAG = $(patsubst %VT,%,$(FLOP_VT))
vt_tag = $(patsubst %VT,%,$(1))

# Liberty of one corner (SS, TT or FF): logic in every Vt, sequential cells in FLOP_VT
corner_logic_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
corner_seq_lib = $(LIB_DIR)/asap7sc7p5t_SEQ_$(FLOP_VT)_$(1)_nldm_220123.lib

# Macros have one typical view, loaded at every corner
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib) $(EXTRA_LIBS)
MACRO_LEFS = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef) $(EXTRA_LEFS)
CELL_LEFS = $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# The kit's SRAM Vt, slower than RVT, which only the hold swaps on a routed
# level use; no other stage reads it
HOLD_LEF = $(LEF_DIR)/asap7sc7p5t_28_SRAM_1x_220121a.lef
HOLD_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SRAM_220121a.gds
hold_libs = $(LIB_DIR)/asap7sc7p5t_AO_SRAM_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_SRAM_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SRAM_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_SRAM_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_SRAM_$(1)_nldm_220123.lib
HOLD_LIBS_SS = $(call hold_libs,SS)
HOLD_LIBS_FF = $(call hold_libs,FF)
HOLD_LIBS_TT = $(call hold_libs,TT)

# The kit's SLVT, which only the setup swaps of revision B0 use (at most 25%
# of a level's cells); A0 and every earlier stage leave it out. Flops are not
# swapped, so the SEQ library stays out.
SLVT_LEF = $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
slvt_libs = $(LIB_DIR)/asap7sc7p5t_AO_SLVT_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_$(1)_nldm_211120.lib.gz
SLVT_LIBS_SS = $(call slvt_libs,SS)
SLVT_LIBS_FF = $(call slvt_libs,FF)
SLVT_LIBS_TT = $(call slvt_libs,TT)

# Kit cells come first, so that the session's units are the kit's ps and fF
LIBS_SS = $(call corner_logic_libs,SS) $(call corner_seq_lib,SS) $(MACRO_LIBS)
LIBS_FF = $(call corner_logic_libs,FF) $(call corner_seq_lib,FF) $(MACRO_LIBS)
LIBS_TT = $(call corner_logic_libs,TT) $(call corner_seq_lib,TT) $(MACRO_LIBS)

# Cells kept out of mapping and repair. The x1p and xp cells are the
# platform's choice for routability; DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TAP_CELL = TAPCELL_ASAP7_75t_$(FLOP_TAG)
TIEHI_CELL = TIEHIx1_ASAP7_75t_$(FLOP_TAG) H
TIELO_CELL = TIELOx1_ASAP7_75t_$(FLOP_TAG) L
BUFFER_CELL = BUFx2_ASAP7_75t_$(FLOP_TAG) A Y
ABC_DRIVER = BUFx2_ASAP7_75t_$(FLOP_TAG)
ABC_LOAD = 3.898

# Scan cells
FLOP_CELL = DFFHQNx1_ASAP7_75t_$(FLOP_TAG)
SCAN_CELL = SDFHx1_ASAP7_75t_$(FLOP_TAG)
ENABLE_BUFFERS = --leaf-buffer BUFx4_ASAP7_75t_$(FLOP_TAG) --buffer BUFx12f_ASAP7_75t_$(FLOP_TAG)

# Build folders
BUILD_DIR = build/$(LEVEL)
SYNTH_DIR ?= $(BUILD_DIR)
LOG_DIR = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports
VIEW_DIR = $(BUILD_DIR)/views
SYNTH_BLACKBOXES ?=

export LEVEL CORE_PERIOD PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS
export LIBS_SS LIBS_FF LIBS_TT MACRO_LIBS DONT_USE TAP_CELL
export HOLD_LEF HOLD_LIBS_SS HOLD_LIBS_FF HOLD_LIBS_TT
export SLVT_LEF SLVT_LIBS_SS SLVT_LIBS_FF SLVT_LIBS_TT
export TIEHI_CELL TIELO_CELL BUFFER_CELL ABC_DRIVER ABC_LOAD
export FLOP_CELL SCAN_CELL SDC SETTINGS BUILD_DIR LOG_DIR REPORT_DIR VIEW_DIR

.PHONY: FORCE synth floorplan place cts route route-repair final views views-place abstract clean-stamps env
FORCE:

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl flow/synth_stats.py
SYNTH_VARS = --var "top=$(LEVEL)" --var "period=$(CORE_PERIOD)" --var "vt=$(VT_LIST)/$(FLOP_VT)" \
  --var "blackboxes=$(SYNTH_BLACKBOXES)" --var "macros=$(MACROS)" --var "dont_use=$(DONT_USE)"

synth: $(SYNTH_DIR)/1_synth.v

$(SYNTH_DIR)/1_synth.stamp: $(SYNTH_INPUTS) FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS) $(SYNTH_VARS)

$(SYNTH_DIR)/1_synth.v: $(SYNTH_DIR)/1_synth.stamp
	@mkdir -p $(SYNTH_DIR)/logs
	@echo "== synthesis of $(LEVEL)"
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	SYNTH_LIBS="$(call corner_logic_libs,SS)" SYNTH_SEQ_LIB="$(call corner_seq_lib,SS)" \
	  $(YOSYS) -q -c flow/synth.tcl -l $(SYNTH_DIR)/logs/1_synth.log > /dev/null
	$(PYTHON) flow/synth_stats.py --level $(LEVEL) --stat $(SYNTH_DIR)/synth_stat.json \
	  --out $(BUILD_DIR)/synth_stats.txt --json $(SYNTH_DIR)/synth_stats.json --lef $(CELL_LEFS) $(MACRO_LEFS)

# Floorplan: outline and tracks, macros, scan flops, taps and grid, pins
floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_1_outline.stamp: $(BUILD_DIR)/1_synth.v $(SDC) $(SETTINGS) flow/floorplan.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "libs=$(LIBS_SS) $(LIBS_FF)" --var "period=$(CORE_PERIOD)"

$(BUILD_DIR)/2_1_outline.odb: $(BUILD_DIR)/2_1_outline.stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "== floorplan outline of $(LEVEL)"
	$(OPENROAD_TCL) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_1_outline.log

$(BUILD_DIR)/2_2_macros.stamp: $(BUILD_DIR)/2_1_outline.odb $(SETTINGS) $(MACRO_SCRIPT) flow/settings.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD_DIR)/2_2_macros.odb: $(BUILD_DIR)/2_2_macros.stamp
	@echo "== macros of $(LEVEL)"
	$(OPENROAD_PY) $(MACRO_SCRIPT) $(BUILD_DIR)/2_1_outline.odb $@ 2>&1 | tee $(LOG_DIR)/2_2_macros.log

$(BUILD_DIR)/2_3_scan.stamp: $(BUILD_DIR)/2_2_macros.odb scripts/scan_swap.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "cells=$(FLOP_CELL) $(SCAN_CELL) $(SCAN_ENABLE)"

$(BUILD_DIR)/2_3_scan.odb: $(BUILD_DIR)/2_3_scan.stamp
	@echo "== scan flops of $(LEVEL)"
	$(OPENROAD_PY) scripts/scan_swap.py --flop $(FLOP_CELL) --scan $(SCAN_CELL) --enable $(SCAN_ENABLE) \
	  $(BUILD_DIR)/2_2_macros.odb $@ 2>&1 | tee $(LOG_DIR)/2_3_scan.log

$(BUILD_DIR)/2_4_grid.stamp: $(BUILD_DIR)/2_3_scan.odb $(SETTINGS) $(PDN_TCL) flow/grid.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "tap=$(TAP_CELL)"

$(BUILD_DIR)/2_4_grid.odb: $(BUILD_DIR)/2_4_grid.stamp
	@echo "== taps and grid of $(LEVEL)"
	PDN_TCL=$(PDN_TCL) $(OPENROAD_TCL) flow/grid.tcl 2>&1 | tee $(LOG_DIR)/2_4_grid.log

$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/2_4_grid.odb $(SETTINGS) $(PIN_SCRIPT) flow/settings.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	@echo "== pins of $(LEVEL)"
	$(OPENROAD_PY) $(PIN_SCRIPT) $(BUILD_DIR)/2_4_grid.odb $@ 2>&1 | tee $(LOG_DIR)/2_5_pins.log

# Placement: global, scan chains, repair, detailed
place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/3_1_global.stamp: $(BUILD_DIR)/2_floorplan.odb $(SDC) $(SETTINGS) flow/global_place.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "libs=$(LIBS_SS) $(LIBS_FF)" --var "period=$(CORE_PERIOD)"

$(BUILD_DIR)/3_1_global.odb: $(BUILD_DIR)/3_1_global.stamp
	@echo "== global placement of $(LEVEL)"
	$(OPENROAD_TCL) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/3_1_global.log

$(BUILD_DIR)/3_2_chains.stamp: $(BUILD_DIR)/3_1_global.odb scripts/scan_stitch.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "chains=$(SCAN_CHAINS)" --var "cells=$(SCAN_CELL) $(BUFFER_CELL)"

$(BUILD_DIR)/3_2_chains.odb: $(BUILD_DIR)/3_2_chains.stamp
	@echo "== scan chains of $(LEVEL)"
	$(OPENROAD_PY) scripts/scan_stitch.py --scan $(SCAN_CELL) --buffer $(firstword $(BUFFER_CELL)) \
	  --chains $(SCAN_CHAINS) --report $(REPORT_DIR)/scan_chains.txt \
	  $(BUILD_DIR)/3_1_global.odb $@ 2>&1 | tee $(LOG_DIR)/3_2_chains.log

$(BUILD_DIR)/3_3_enable.stamp: $(BUILD_DIR)/3_2_chains.odb scripts/scan_enable.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "enable=$(SCAN_ENABLE) $(ENABLE_BUFFERS)"

$(BUILD_DIR)/3_3_enable.odb: $(BUILD_DIR)/3_3_enable.stamp
	@echo "== scan enable tree of $(LEVEL)"
	$(OPENROAD_PY) scripts/scan_enable.py --enable $(SCAN_ENABLE) $(ENABLE_BUFFERS) \
	  $(BUILD_DIR)/3_2_chains.odb $@ 2>&1 | tee $(LOG_DIR)/3_3_enable.log

$(BUILD_DIR)/3_place.stamp: $(BUILD_DIR)/3_3_enable.odb $(SDC) $(SETTINGS) flow/place.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "libs=$(LIBS_SS) $(LIBS_FF)" --var "period=$(CORE_PERIOD)"

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.stamp
	@echo "== repair and detailed placement of $(LEVEL)"
	$(OPENROAD_TCL) flow/place.tcl 2>&1 | tee $(LOG_DIR)/3_4_place.log

# Clock tree, scan chains along its leaves, and repair
cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_1_tree.stamp: $(BUILD_DIR)/3_place.odb $(SDC) $(SETTINGS) flow/cts.tcl flow/clock_tree_edit.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "libs=$(LIBS_SS) $(LIBS_FF)" --var "period=$(CORE_PERIOD)"

$(BUILD_DIR)/4_1_tree.odb: $(BUILD_DIR)/4_1_tree.stamp
	@echo "== clock tree of $(LEVEL)"
	$(OPENROAD_TCL) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/4_1_tree.log

$(BUILD_DIR)/4_1_chains.stamp: $(BUILD_DIR)/4_1_tree.odb scripts/scan_reorder.py scripts/scan_stitch.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "chains=$(SCAN_CHAINS)" --var "cells=$(SCAN_CELL)"

$(BUILD_DIR)/4_1_chains.odb: $(BUILD_DIR)/4_1_chains.stamp
	@echo "== scan chains of $(LEVEL) along the clock tree"
	$(OPENROAD_PY) scripts/scan_reorder.py --scan $(SCAN_CELL) --chains $(SCAN_CHAINS) \
	  --report $(REPORT_DIR)/scan_chains_tree.txt $(BUILD_DIR)/4_1_tree.odb $@ 2>&1 | tee $(LOG_DIR)/4_1_chains.log

$(BUILD_DIR)/4_cts.stamp: $(BUILD_DIR)/4_1_chains.odb $(SDC) $(SETTINGS) flow/cts_repair.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "libs=$(LIBS_SS) $(LIBS_FF)" --var "period=$(CORE_PERIOD)"

$(BUILD_DIR)/4_2_func.odb: $(BUILD_DIR)/4_cts.stamp
	@echo "== clock tree repair of $(LEVEL)"
	TREE_SOURCE=4_1_chains $(OPENROAD_TCL) flow/cts_repair.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log

$(BUILD_DIR)/4_3_shift.stamp: $(BUILD_DIR)/4_2_func.odb $(SHIFT_SDC) $(SETTINGS) flow/shift_hold.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "libs=$(LIBS_SS) $(LIBS_FF)"

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_3_shift.stamp
	@echo "== shift hold repair of $(LEVEL)"
	SHIFT_SDC=$(SHIFT_SDC) $(OPENROAD_TCL) flow/shift_hold.tcl 2>&1 | tee $(LOG_DIR)/4_3_shift.log

# Global route with repair, then detailed route
route: $(BUILD_DIR)/5_2_route.odb

$(BUILD_DIR)/5_0_clock.stamp: $(BUILD_DIR)/4_cts.odb $(SDC) $(SETTINGS) flow/clock_nets.tcl flow/clock_tree_edit.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "libs=$(LIBS_SS)" --var "period=$(CORE_PERIOD)"

$(BUILD_DIR)/5_0_clock.odb: $(BUILD_DIR)/5_0_clock.stamp
	@echo "== clock net rule and balance of $(LEVEL)"
	$(OPENROAD_TCL) flow/clock_nets.tcl 2>&1 | tee $(LOG_DIR)/5_0_clock.log

$(BUILD_DIR)/5_1_grt.stamp: $(BUILD_DIR)/5_0_clock.odb $(SDC) $(SETTINGS) flow/global_route.tcl flow/clock_tree_edit.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "libs=$(LIBS_SS) $(LIBS_FF)" --var "period=$(CORE_PERIOD)"

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/5_1_grt.stamp
	@echo "== global route of $(LEVEL)"
	$(OPENROAD_TCL) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/5_1_grt.log

$(BUILD_DIR)/5_2_route.stamp: $(BUILD_DIR)/5_1_grt.odb $(SETTINGS) flow/detail_route.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_2_route.stamp
	@echo "== detailed route of $(LEVEL)"
	$(OPENROAD_TCL) flow/detail_route.tcl 2>&1 | tee $(LOG_DIR)/5_2_route.log

# Timing of the routed level against its extracted wires
route-repair: $(BUILD_DIR)/5_3_repair.odb

$(BUILD_DIR)/5_3_repair.stamp: $(BUILD_DIR)/5_2_route.odb $(SDC) $(SETTINGS) flow/route_repair.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "libs=$(LIBS_SS) $(LIBS_FF)" --var "period=$(CORE_PERIOD)"

$(BUILD_DIR)/5_3_repair.odb: $(BUILD_DIR)/5_3_repair.stamp
	@echo "== timing of the routed $(LEVEL)"
	$(OPENROAD_TCL) flow/route_repair.tcl 2>&1 | tee $(LOG_DIR)/5_3_repair.log

# Setup and hold by Vt swaps on the routed level
$(BUILD_DIR)/5_4_swap.stamp: $(BUILD_DIR)/5_3_repair.odb $(SDC) $(SETTINGS) flow/route_swap.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "libs=$(LIBS_SS) $(LIBS_FF) $(HOLD_LIBS_SS) $(HOLD_LIBS_FF)" --var "period=$(CORE_PERIOD)"

$(BUILD_DIR)/5_4_swap.odb: $(BUILD_DIR)/5_4_swap.stamp
	@echo "== Vt swaps of the routed $(LEVEL)"
	$(OPENROAD_TCL) flow/route_swap.tcl 2>&1 | tee $(LOG_DIR)/5_4_swap.log

# Hold delay cells on the endpoints that the swaps left, routed incrementally
$(BUILD_DIR)/5_5_eco.stamp: $(BUILD_DIR)/5_4_swap.odb $(SDC) $(SETTINGS) flow/route_eco.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "libs=$(LIBS_SS) $(LIBS_FF) $(HOLD_LIBS_SS) $(HOLD_LIBS_FF)" --var "period=$(CORE_PERIOD)"

# Status 3 asks for a new session, which removes the wires of the nets that
# the last one could not route
$(BUILD_DIR)/5_5_eco.odb: $(BUILD_DIR)/5_5_eco.stamp
	@echo "== hold delay cells of the routed $(LEVEL)"
	rm -f $(BUILD_DIR)/5_5_eco_reroute.txt
	: > $(LOG_DIR)/5_5_eco.log
	for attempt in 1 2 3; do \
	  status=0; \
	  ECO_ATTEMPT=$$attempt $(OPENROAD_TCL) flow/route_eco.tcl 2>&1 | tee -a $(LOG_DIR)/5_5_eco.log || status=$$?; \
	  [ $$status -eq 3 ] || exit $$status; \
	done; \
	exit 1

# Fill, netlist, DEF and parasitics, then the GDS merged from the cells'
final: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.stamp: $(BUILD_DIR)/5_5_eco.odb $(SDC) flow/final.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "libs=$(LIBS_SS) $(LIBS_FF)" --var "period=$(CORE_PERIOD)"

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.stamp
	@echo "== fill and hand-off files of $(LEVEL)"
	$(OPENROAD_TCL) flow/final.tcl 2>&1 | tee $(LOG_DIR)/6_final.log

CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
PYTHON_EXE ?= python3
KLAYOUT ?= klayout

# Merge the cells' and blocks' GDS into a routed DEF: $(call gds_merge,FOLDER,DESIGN,LEF files,GDS files)
define gds_merge
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(abspath $(3)) --reference-dir $(abspath $(1))
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(4)" -rd seal_file="" -rd out_file=$(1)/6_final.part.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/6_gds.log
	mv $(1)/6_final.part.gds $(1)/6_final.gds
endef

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(CELL_GDS) $(EXTRA_GDS)
	@echo "== GDS of $(LEVEL)"
	$(call gds_merge,$(BUILD_DIR),$(LEVEL),$(TECH_LEF) $(CELL_LEFS) $(HOLD_LEF) $(MACRO_LEFS),$(CELL_GDS) $(HOLD_GDS) $(EXTRA_GDS))

# Views for the level above: the abstract from the floorplan, timing from
# placement for the top's placement, and from the routed level for the rest
abstract: $(VIEW_DIR)/$(LEVEL).lef

$(VIEW_DIR)/$(LEVEL).stamp: $(BUILD_DIR)/2_floorplan.odb flow/abstract.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(VIEW_DIR)/$(LEVEL).lef: $(VIEW_DIR)/$(LEVEL).stamp
	@mkdir -p $(VIEW_DIR)
	$(OPENROAD_TCL) flow/abstract.tcl 2>&1 | tee $(LOG_DIR)/abstract.log

PLACE_VIEWS = $(foreach corner,ss ff,$(VIEW_DIR)/place/$(LEVEL)_$(corner).lib)
TIMING_VIEWS = $(foreach corner,ss tt ff,$(VIEW_DIR)/$(LEVEL)_$(corner).lib)

views-place: abstract $(PLACE_VIEWS)
views: abstract $(TIMING_VIEWS)

$(VIEW_DIR)/place/$(LEVEL)_%.stamp: $(BUILD_DIR)/3_place.odb $(SDC) flow/timing_view.tcl flow/common.tcl FORCE
	@mkdir -p $(VIEW_DIR)/place
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "corner=$*" --var "period=$(CORE_PERIOD)"

$(VIEW_DIR)/$(LEVEL)_%.stamp: $(BUILD_DIR)/6_final.odb $(SDC) flow/timing_view.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "corner=$*" --var "period=$(CORE_PERIOD)"

# One corner a session, so that each view keeps its own clock-to-output
$(VIEW_DIR)/place/$(LEVEL)_%.lib: $(VIEW_DIR)/place/$(LEVEL)_%.stamp
	VIEW_CORNER=$* VIEW_SOURCE=3_place VIEW_OUT=$@ $(OPENROAD_TCL) flow/timing_view.tcl 2>&1 | tee $(LOG_DIR)/place_view_$*.log

$(VIEW_DIR)/$(LEVEL)_%.lib: $(VIEW_DIR)/$(LEVEL)_%.stamp
	VIEW_CORNER=$* VIEW_SOURCE=6_final VIEW_OUT=$@ $(OPENROAD_TCL) flow/timing_view.tcl 2>&1 | tee $(LOG_DIR)/timing_view_$*.log

# Drop the stamps so that every stage runs again
clean-stamps:
	rm -f $(BUILD_DIR)/*.stamp $(VIEW_DIR)/*.stamp

# Print the stages' environment, to run one stage by hand: eval "$(make -s -f flow/slice.mk env)"
ENV_NAMES = LEVEL CORE_PERIOD PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS LIBS_SS LIBS_FF LIBS_TT MACRO_LIBS \
  DONT_USE TAP_CELL FLOP_CELL SCAN_CELL SDC SETTINGS BUILD_DIR LOG_DIR REPORT_DIR VIEW_DIR PDN_TCL HOLD_LEF HOLD_LIBS_SS HOLD_LIBS_FF HOLD_LIBS_TT \
  SLVT_LEF SLVT_LIBS_SS SLVT_LIBS_FF SLVT_LIBS_TT
env:
	@$(foreach name,$(ENV_NAMES),echo "export $(name)='$(strip $($(name)))'";)
