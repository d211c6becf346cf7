# Revision B0: 833 MHz by a timing round on the routed A0 levels
#
# make -f eco/b0.mk reads build/rop_slice and build/jasper_rop, which the A0
# flow builds, and writes build/rop_slice_b0 and build/jasper_rop_b0.

# No level of its own, whatever the caller's environment says
LEVEL =
include flow/common.mk

.DEFAULT_GOAL := b0

B0_PERIOD = 1200
A0_SLICE = build/rop_slice
A0_TOP = build/jasper_rop
B0_SLICE = build/rop_slice_b0
B0_TOP = build/jasper_rop_b0

# Stage environments of the A0 levels, the top's against the B0 slice
SLICE_STAGE_ENV = $(MAKE) -s --no-print-directory -f flow/slice.mk env
TOP_STAGE_ENV = $(MAKE) -s --no-print-directory -f flow/top.mk env-top SLICE_VIEWS=$(B0_SLICE)/views
B0_CORNERS = ss tt ff
SLICE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(HOLD_LEF) $(SLVT_LEF) $(LEF_DIR)/fakeram_256x128.lef
TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(HOLD_LEF) $(SLVT_LEF) $(LEF_DIR)/fakeram_256x64.lef $(B0_SLICE)/views/rop_slice.lef

.PHONY: b0 b0-slice b0-top

b0: b0-slice b0-top

# Slice round
b0-slice: $(B0_SLICE)/6_final.gds $(foreach corner,$(B0_CORNERS),$(B0_SLICE)/views/rop_slice_$(corner).lib) \
  $(B0_SLICE)/views/rop_slice.lef

$(B0_SLICE)/eco.stamp: $(A0_SLICE)/6_final.odb constraints/rop_slice.func.sdc flow/slice_settings.tcl \
  eco/b0_timing.tcl flow/common.tcl FORCE
	@mkdir -p $(B0_SLICE)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "period=$(B0_PERIOD)" --var "slvt=$(SLVT_LEF) $(SLVT_LIBS_SS) $(SLVT_LIBS_TT) $(SLVT_LIBS_FF)"

$(B0_SLICE)/6_final.odb: $(B0_SLICE)/eco.stamp
	@echo "== B0 round of rop_slice"
	eval "$$($(SLICE_STAGE_ENV))"; CORE_PERIOD=$(B0_PERIOD) ECO_START=$(A0_SLICE)/6_final.odb ECO_DIR=$(B0_SLICE) \
	  $(OPENROAD_TCL) eco/b0_timing.tcl 2>&1 | tee $(B0_SLICE)/logs/eco.log

$(B0_SLICE)/6_final.gds: $(B0_SLICE)/6_final.odb
	@echo "== GDS of rop_slice B0"
	$(call gds_merge,$(B0_SLICE),rop_slice,$(SLICE_LEFS),$(CELL_GDS) $(HOLD_GDS) $(SLVT_GDS))

# The abstract is A0's, since the round keeps outline, pins and blockages
$(B0_SLICE)/views/rop_slice.lef: $(A0_SLICE)/views/rop_slice.lef
	@mkdir -p $(dir $@)
	cp $< $@

# One corner a session, as for A0
$(B0_SLICE)/views/rop_slice_%.lib: $(B0_SLICE)/6_final.odb flow/timing_view.tcl constraints/rop_slice.func.sdc
	@mkdir -p $(dir $@)
	eval "$$($(SLICE_STAGE_ENV))"; CORE_PERIOD=$(B0_PERIOD) BUILD_DIR=$(B0_SLICE) VIEW_CORNER=$* VIEW_SOURCE=6_final \
	  VIEW_OUT=$@ $(OPENROAD_TCL) flow/timing_view.tcl 2>&1 | tee $(B0_SLICE)/logs/timing_view_$*.log

# Top round, against the B0 slice's views
b0-top: $(B0_TOP)/6_final.gds

$(B0_TOP)/eco.stamp: $(A0_TOP)/6_final.odb $(foreach corner,$(B0_CORNERS),$(B0_SLICE)/views/rop_slice_$(corner).lib) \
  constraints/jasper_rop.func.sdc flow/top_settings.tcl eco/b0_timing.tcl flow/common.tcl FORCE
	@mkdir -p $(B0_TOP)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --var "period=$(B0_PERIOD)" --var "slvt=$(SLVT_LEF) $(SLVT_LIBS_SS) $(SLVT_LIBS_TT) $(SLVT_LIBS_FF)"

$(B0_TOP)/6_final.odb: $(B0_TOP)/eco.stamp
	@echo "== B0 round of jasper_rop"
	eval "$$($(TOP_STAGE_ENV))"; CORE_PERIOD=$(B0_PERIOD) ECO_START=$(A0_TOP)/6_final.odb ECO_DIR=$(B0_TOP) \
	  $(OPENROAD_TCL) eco/b0_timing.tcl 2>&1 | tee $(B0_TOP)/logs/eco.log

$(B0_TOP)/6_final.gds: $(B0_TOP)/6_final.odb $(B0_SLICE)/6_final.gds $(B0_SLICE)/views/rop_slice.lef
	@echo "== GDS of jasper_rop B0"
	$(call gds_merge,$(B0_TOP),jasper_rop,$(TOP_LEFS),$(CELL_GDS) $(HOLD_GDS) $(SLVT_GDS) $(B0_SLICE)/6_final.gds)
