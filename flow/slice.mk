# Slice partition flow

LEVEL = rop_slice
SLICE_RTL ?= rtl/rop_slice.sv $(sort $(wildcard rtl/slice_*.sv)) rtl/rop_sram_256x128.sv rtl/rop_clock_gate.sv rtl/rop_sync.sv
RTL_FILES = $(SLICE_RTL)
MACROS = fakeram_256x128
SDC = constraints/rop_slice.func.sdc
SHIFT_SDC = constraints/rop_slice.shift.sdc
SETTINGS = flow/slice_settings.tcl
MACRO_SCRIPT = flow/slice_macros.py
PIN_SCRIPT = flow/slice_pins.py
SCAN_ENABLE = scan_en
SCAN_CHAINS = $(foreach chain,0 1 2 3,scan_in[$(chain)]:scan_out[$(chain)])

# Set before the include, whose grid stage stamps the script's content
PDN_TCL = flow/slice_pdn.tcl

include flow/common.mk

.PHONY: all outline check ir synth-top
.DEFAULT_GOAL := all

all: final views check

# Outline from the synthesized area; with WRITE=1 it updates the settings
outline: $(BUILD_DIR)/1_synth.v
	$(PYTHON) flow/slice_outline.py --stats $(BUILD_DIR)/synth_stats.json --settings $(SETTINGS) $(if $(WRITE),--write)

# Floorplan and scan targets on the placed slice
CHECK_STAGE ?= 3_place

check: $(BUILD_DIR)/$(CHECK_STAGE).odb
	$(OPENROAD_PY) scripts/check_floorplan.py $(BUILD_DIR)/$(CHECK_STAGE).odb --settings $(SETTINGS) --scan $(SCAN_CELL) \
	  --flop $(FLOP_CELL) --enable $(SCAN_ENABLE) --chains $(SCAN_CHAINS) 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# Static drop at placement, each instance loaded with its power from a
# sign-off power report of the workload (the clock tree is not built yet)
IR_POWER ?= build/signoff/rop_slice/power/instances.tsv

ir: $(BUILD_DIR)/3_place.odb
	IR_ODB=$< IR_POWER=$(IR_POWER) IR_TAG=3_ir $(OPENROAD_TCL) flow/slice_ir.tcl 2>&1 | tee $(LOG_DIR)/3_ir.log

# Synthesis of the top, with the slice as a black box. The slice's sources
# are read too, since the elaborator resolves a black box's own instances.
TOP_RTL ?= rtl/jasper_rop.sv $(sort $(wildcard rtl/rop_*.sv) $(wildcard rtl/slice_*.sv))

synth-top:
	$(MAKE) -f flow/common.mk LEVEL=jasper_rop SYNTH_DIR=build/jasper_rop/synth RTL_FILES="$(TOP_RTL)" \
	  SYNTH_BLACKBOXES=rop_slice MACROS="fakeram_256x64 fakeram_256x128" build/jasper_rop/synth/1_synth.v
