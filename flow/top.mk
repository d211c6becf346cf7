# Top-level flow: pin order, floorplan, grid and placement of jasper_rop
#
# make place-top runs pin-fit-top, floorplan-top, grid-top and placement in turn;
# check-top and ir-top judge the placed top.

ifndef corner_logic_libs
include flow/common.mk
endif

.DEFAULT_GOAL := place-top

TOP_DIR ?= build/jasper_rop
TOP_NETLIST ?= $(TOP_DIR)/synth/1_synth.v
TOP_SDC ?= constraints/jasper_rop.func.sdc
TOP_PORTS ?= $(if $(wildcard $(TOP_NETLIST)),$(TOP_NETLIST),rtl/jasper_rop.sv)
TOP_THREADS ?= 3
PIN_ORDER ?= flow/pin_order.txt
SLICE_VIEWS ?= build/rop_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/rop_slice.lef
# Place against the routed slice's views where they exist, else the placed slice's
SLICE_LIB_SS ?= $(firstword $(wildcard $(SLICE_VIEWS)/rop_slice_ss.lib) $(SLICE_VIEWS)/place/rop_slice_ss.lib)
SLICE_LIB_FF ?= $(firstword $(wildcard $(SLICE_VIEWS)/rop_slice_ff.lib) $(SLICE_VIEWS)/place/rop_slice_ff.lib)

# Planning power of one slice for the drop estimate, in mW
SLICE_POWER_MW ?= 40

TOP_SCAN_CHAINS = scan_in[0]:scan_out[0]:clk_core scan_in[1]:scan_out[1]:clk_core scan_in[2]:scan_out[2]:clk_reg
TOP_MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib
TOP_SCRIPTS = flow/top_common.tcl flow/top_settings.tcl flow/common.tcl
TOP_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads $(TOP_THREADS)
TOP_OPENROAD_PY = $(OPENROAD) -python -exit -threads $(TOP_THREADS)

TOP_ENV = LEVEL=jasper_rop SETTINGS=flow/top_settings.tcl BUILD_DIR=$(TOP_DIR) \
  REPORT_DIR=$(TOP_DIR)/reports LOG_DIR=$(TOP_DIR)/logs PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(LEF_DIR)/fakeram_256x64.lef $(SLICE_LEF)" \
  LIBS_SS="$(call corner_logic_libs,SS) $(call corner_seq_lib,SS) $(TOP_MACRO_LIBS) $(wildcard $(SLICE_LIB_SS))" \
  LIBS_FF="$(call corner_logic_libs,FF) $(call corner_seq_lib,FF) $(TOP_MACRO_LIBS) $(wildcard $(SLICE_LIB_FF))" \
  DONT_USE="$(DONT_USE)" TAP_CELL=$(TAP_CELL) FLOP_CELL=$(FLOP_CELL) SCAN_CELL=$(SCAN_CELL) \
  SDC=$(TOP_SDC) TOP_NETLIST=$(TOP_NETLIST) \
  PIN_ORDER=$(PIN_ORDER) SLICE_POWER_MW=$(SLICE_POWER_MW)

# Run one stage, timed, with its log beside the databases
define top_run
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "== $(1) of jasper_rop"
	@start=$$(date +%s); $(TOP_ENV) $(2) 2>&1 | tee $(TOP_DIR)/logs/$(1).log; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(TOP_DIR)/logs/$(1).log
endef

# Synthesis belongs to synth-top
$(TOP_NETLIST):
	@echo "no top netlist at $@: run make synth-top, or give TOP_NETLIST"; exit 1

.PHONY: pin-order-top check-pin-order-top pin-fit-top floorplan-top grid-top place-top check-top ir-top clean-top

# Pin order, committed with its generator
pin-order-top:
	$(PYTHON) scripts/pin_order.py $(TOP_PORTS) --output $(PIN_ORDER)

check-pin-order-top:
	@mkdir -p $(TOP_DIR)
	$(PYTHON) scripts/pin_order.py $(TOP_PORTS) --output $(TOP_DIR)/pin_order.txt
	@if diff -q $(PIN_ORDER) $(TOP_DIR)/pin_order.txt > /dev/null; then \
	  echo "check-pin-order-top: $(PIN_ORDER) matches the ports of $(TOP_PORTS)"; \
	else \
	  echo "check-pin-order-top: $(PIN_ORDER) differs from the ports of $(TOP_PORTS), run make pin-order-top"; exit 1; \
	fi

# The slice's views by content, so that the slice's own rules never run from here
$(TOP_DIR)/slice_views.stamp: FORCE
	@mkdir -p $(TOP_DIR)
	@$(STAMP) $@ $(SLICE_LEF) $(wildcard $(SLICE_LIB_SS) $(SLICE_LIB_FF))

# South pin fit, the first step at the top
pin-fit-top: $(TOP_DIR)/reports/pin_fit.txt
$(TOP_DIR)/reports/pin_fit.txt: flow/top_pin_fit.tcl flow/top_pins.tcl $(TOP_SCRIPTS) $(PIN_ORDER) \
  $(TOP_DIR)/slice_views.stamp $(wildcard $(TOP_NETLIST))
	$(call top_run,1_pin_fit,$(TOP_OPENROAD) flow/top_pin_fit.tcl)

# Outline, slices, banks, rows, taps and pins
floorplan-top: $(TOP_DIR)/2_1_floorplan.odb
$(TOP_DIR)/2_1_floorplan.odb: flow/top_floorplan.tcl flow/top_pins.tcl $(TOP_SCRIPTS) $(TOP_DIR)/reports/pin_fit.txt $(TOP_NETLIST)
	$(call top_run,2_1_floorplan,$(TOP_OPENROAD) flow/top_floorplan.tcl)

$(TOP_DIR)/2_3_scan.odb: $(TOP_DIR)/2_1_floorplan.odb scripts/scan_swap.py
	$(call top_run,2_3_scan,$(TOP_OPENROAD_PY) scripts/scan_swap.py --flop $(FLOP_CELL) --scan $(SCAN_CELL) \
	  --enable scan_en $(TOP_DIR)/2_1_floorplan.odb $@)

grid-top: $(TOP_DIR)/2_floorplan.odb
$(TOP_DIR)/2_4_grid.odb: flow/top_pdn.tcl $(TOP_SCRIPTS) $(TOP_DIR)/2_3_scan.odb
	$(call top_run,2_4_grid,$(TOP_OPENROAD) flow/top_pdn.tcl)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_4_grid.odb
	cp $< $@

# Global placement, scan chains, then repair and detailed placement
place-top: $(TOP_DIR)/3_place.odb
$(TOP_DIR)/3_1_global.odb: flow/top_global_place.tcl flow/top_regions.tcl $(TOP_SCRIPTS) $(TOP_DIR)/2_floorplan.odb $(TOP_SDC) \
  $(TOP_DIR)/slice_views.stamp
	$(call top_run,3_1_global,$(TOP_OPENROAD) flow/top_global_place.tcl)

# Chain order of the top. Along the spine's rows (scan_stitch_rows.py) the
# chains cut the overflow of a 44.7 um spine from 149,108 to 17,827 (run
# r21), but at the 68 um spine they left 1,552 of horizontal overflow in the
# south half against 45 with the bands of the slice's order (run r24).
TOP_CHAIN_SCRIPT ?= scripts/scan_stitch.py

$(TOP_DIR)/3_2_chains.odb: $(TOP_DIR)/3_1_global.odb scripts/scan_stitch.py $(TOP_CHAIN_SCRIPT)
	$(call top_run,3_2_chains,$(TOP_OPENROAD_PY) $(TOP_CHAIN_SCRIPT) --scan $(SCAN_CELL) \
	  --buffer $(firstword $(BUFFER_CELL)) --chains $(TOP_SCAN_CHAINS) --report $(TOP_DIR)/reports/scan_chains.txt \
	  $(TOP_DIR)/3_1_global.odb $@)

# Build the scan enable tree by location before repair, which would otherwise
# chain slew buffers across the whole spine
$(TOP_DIR)/3_3_enable.odb: $(TOP_DIR)/3_2_chains.odb scripts/scan_enable.py
	$(call top_run,3_3_enable,$(TOP_OPENROAD_PY) scripts/scan_enable.py --enable scan_en $(ENABLE_BUFFERS) \
	  $(TOP_DIR)/3_2_chains.odb $@)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_3_enable.odb flow/top_place.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(call top_run,3_3_place,$(TOP_OPENROAD) flow/top_place.tcl)

# Judge the placed top
check-top: $(TOP_DIR)/3_place.odb
	$(call top_run,check,$(TOP_OPENROAD) flow/top_check.tcl)

ir-top: $(TOP_DIR)/3_place.odb
	$(call top_run,4_ir,$(TOP_OPENROAD) flow/top_ir.tcl)

clean-top:
	rm -rf $(TOP_DIR)/*.odb $(TOP_DIR)/*.stamp $(TOP_DIR)/pin_fit.v $(TOP_DIR)/reports $(TOP_DIR)/logs

# Clock tree, routing and hand-off files, against the routed slice's views
SLICE_FINAL_SS ?= $(SLICE_VIEWS)/rop_slice_ss.lib
SLICE_FINAL_FF ?= $(SLICE_VIEWS)/rop_slice_ff.lib
SLICE_FINAL_TT ?= $(SLICE_VIEWS)/rop_slice_tt.lib
SLICE_GDS ?= build/rop_slice/6_final.gds
SLICE_LATENCY_SS ?= $(SLICE_VIEWS)/rop_slice_ss.latency
TOP_ROUTE_ENV = $(TOP_ENV) SLICE_LATENCY_SS=$(SLICE_LATENCY_SS) \
  LIBS_SS="$(call corner_logic_libs,SS) $(call corner_seq_lib,SS) $(TOP_MACRO_LIBS) $(SLICE_FINAL_SS)" \
  LIBS_FF="$(call corner_logic_libs,FF) $(call corner_seq_lib,FF) $(TOP_MACRO_LIBS) $(SLICE_FINAL_FF)" \
  LIBS_TT="$(call corner_logic_libs,TT) $(call corner_seq_lib,TT) $(TOP_MACRO_LIBS) $(SLICE_FINAL_TT)"
TOP_CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

define top_route_run
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "== $(1) of jasper_rop"
	@start=$$(date +%s); $(TOP_ROUTE_ENV) $(2) 2>&1 | tee $(TOP_DIR)/logs/$(1).log; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(TOP_DIR)/logs/$(1).log
endef

.PHONY: cts-top route-check-top route-top final-top

$(TOP_DIR)/slice_timing.stamp: FORCE
	@mkdir -p $(TOP_DIR)
	@$(STAMP) $@ $(SLICE_FINAL_SS) $(SLICE_FINAL_FF) $(SLICE_LATENCY_SS)

TOP_SHIFT_SDC ?= constraints/jasper_rop.shift.sdc

cts-top: $(TOP_DIR)/4_cts.odb
$(TOP_DIR)/4_1_tree.odb: $(TOP_DIR)/3_place.odb flow/cts.tcl flow/top_port_registers.tcl flow/clock_tree_edit.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_DIR)/slice_timing.stamp
	$(call top_route_run,4_1_tree,$(TOP_OPENROAD) flow/cts.tcl)

# Scan chains stitched again in the order of the tree, as in the slice
$(TOP_DIR)/4_1_chains.odb: $(TOP_DIR)/4_1_tree.odb scripts/scan_reorder.py scripts/scan_stitch.py
	$(call top_route_run,4_1_chains,$(TOP_OPENROAD_PY) scripts/scan_reorder.py --scan $(SCAN_CELL) \
	  --chains $(TOP_SCAN_CHAINS) --report $(TOP_DIR)/reports/scan_chains_tree.txt $(TOP_DIR)/4_1_tree.odb $@)

$(TOP_DIR)/4_2_func.odb: $(TOP_DIR)/4_1_chains.odb flow/cts_repair.tcl flow/top_tree_balance.tcl flow/clock_tree_edit.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_DIR)/slice_timing.stamp
	$(call top_route_run,4_cts,TREE_SOURCE=4_1_chains $(TOP_OPENROAD) flow/cts_repair.tcl)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_2_func.odb flow/shift_hold.tcl $(TOP_SCRIPTS) $(TOP_SHIFT_SDC)
	$(call top_route_run,4_3_shift,SHIFT_SDC=$(TOP_SHIFT_SDC) $(TOP_OPENROAD) flow/shift_hold.tcl)

# Three rounds of the global router that keep and report the overflow, to judge a floorplan
route-check-top: $(TOP_DIR)/4_cts.odb flow/top_route_check.tcl
	$(call top_route_run,5_0_route_check,$(TOP_OPENROAD) flow/top_route_check.tcl)

route-top: $(TOP_DIR)/5_2_route.odb
$(TOP_DIR)/5_0_clock.odb: $(TOP_DIR)/4_cts.odb flow/clock_nets.tcl flow/clock_tree_edit.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(call top_route_run,5_0_clock,$(TOP_OPENROAD) flow/clock_nets.tcl)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/5_0_clock.odb flow/global_route.tcl flow/clock_tree_edit.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(call top_route_run,5_1_grt,$(TOP_OPENROAD) flow/global_route.tcl)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb flow/detail_route.tcl $(TOP_SCRIPTS)
	$(call top_route_run,5_2_route,$(TOP_OPENROAD) flow/detail_route.tcl)

$(TOP_DIR)/5_3_repair.odb: $(TOP_DIR)/5_2_route.odb flow/route_repair.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(call top_route_run,5_3_repair,$(TOP_OPENROAD) flow/route_repair.tcl)

$(TOP_DIR)/5_4_swap.odb: $(TOP_DIR)/5_3_repair.odb flow/route_swap.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(call top_route_run,5_4_swap,$(TOP_OPENROAD) flow/route_swap.tcl)

# Status 3 asks for a new session, which removes the wires of the nets that
# the last one could not route
$(TOP_DIR)/5_5_eco.odb: $(TOP_DIR)/5_4_swap.odb flow/route_eco.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	@echo "== 5_5_eco of jasper_rop"
	rm -f $(TOP_DIR)/5_5_eco_reroute.txt
	: > $(TOP_DIR)/logs/5_5_eco.log
	for attempt in 1 2 3; do \
	  status=0; \
	  ECO_ATTEMPT=$$attempt $(TOP_ROUTE_ENV) $(TOP_OPENROAD) flow/route_eco.tcl 2>&1 | tee -a $(TOP_DIR)/logs/5_5_eco.log || status=$$?; \
	  [ $$status -eq 3 ] || exit $$status; \
	done; \
	exit 1

final-top: $(TOP_DIR)/6_final.gds
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_5_eco.odb flow/final.tcl $(TOP_SCRIPTS) $(TOP_SDC)
	$(call top_route_run,6_final,$(TOP_OPENROAD) flow/final.tcl)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(SLICE_GDS)
	@echo "== GDS of jasper_rop"
	$(call gds_merge,$(TOP_DIR),jasper_rop,$(TECH_LEF) $(CELL_LEFS) $(HOLD_LEF) $(LEF_DIR)/fakeram_256x64.lef $(SLICE_LEF),$(TOP_CELL_GDS) $(HOLD_GDS) $(SLICE_GDS))

# The slice's own rules build its GDS and views
$(SLICE_GDS) $(SLICE_FINAL_SS) $(SLICE_FINAL_FF) $(SLICE_LATENCY_SS):
	@echo "no $@: run make final-slice views-slice"; exit 1

# Print the routed stages' environment, to run one stage by hand: eval "$(make -s -f flow/top.mk env-top)"
TOP_ENV_NAMES = LEVEL SETTINGS BUILD_DIR REPORT_DIR LOG_DIR PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS LIBS_SS LIBS_FF LIBS_TT \
  HOLD_LEF HOLD_LIBS_SS HOLD_LIBS_FF HOLD_LIBS_TT SLVT_LEF SLVT_LIBS_SS SLVT_LIBS_FF SLVT_LIBS_TT \
  DONT_USE TAP_CELL FLOP_CELL SCAN_CELL SDC TOP_NETLIST PIN_ORDER SLICE_POWER_MW SLICE_LATENCY_SS
env-top:
	@$(TOP_ROUTE_ENV) $(PYTHON) -c "import os, shlex; [print('export %s=%s' % (name, shlex.quote(os.environ[name]))) for name in '$(TOP_ENV_NAMES)'.split()]"
