# Jasper-ROP build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SLICE_MAKE = $(MAKE) --no-print-directory -f flow/slice.mk
TOP_MAKE = $(MAKE) --no-print-directory -f flow/top.mk

-include tb/bench.mk
-include model/murphi/model.mk
-include signoff/signoff.mk

.PHONY: help synth-slice floorplan-slice global-place-slice place-slice views-place-slice route-slice final-slice views-slice check-slice
.PHONY: synth-top place-top final-top check-top

help:
	@echo "make bench               build the testbench and run every run"
	@echo "make cases               regenerate tests/cases from the reference model"
	@echo "make model               run the Murphi models"
	@echo "make place-slice         rop_slice through placement"
	@echo "make final-slice         rop_slice through routing to GDS"
	@echo "make place-top           jasper_rop through placement"
	@echo "make final-top           jasper_rop through routing to GDS"
	@echo "make b0                  revision B0: the timing round on both routed A0 levels"
	@echo "make handoff             hand-off views of both revisions in build/handoff"
	@echo "make signoff             every level to GDS, both revisions, sign-off and the own checks"
	@echo "make ci                  the checks that CI runs"

# Slice partition
synth-slice:
	$(SLICE_MAKE) synth

floorplan-slice:
	$(SLICE_MAKE) floorplan

global-place-slice:
	$(SLICE_MAKE) build/rop_slice/3_3_enable.odb

place-slice:
	$(SLICE_MAKE) place

views-place-slice:
	$(SLICE_MAKE) views-place

route-slice:
	$(SLICE_MAKE) route

final-slice:
	$(SLICE_MAKE) final

views-slice:
	$(SLICE_MAKE) views

check-slice:
	$(SLICE_MAKE) check

# Top level
synth-top:
	$(SLICE_MAKE) synth-top

place-top:
	$(TOP_MAKE) place-top

final-top:
	$(TOP_MAKE) final-top

check-top:
	$(TOP_MAKE) check-top

# Revision B0 on the routed A0 levels
.PHONY: b0 handoff
b0:
	$(MAKE) --no-print-directory -f eco/b0.mk b0

# Hand-off views of both revisions under build/handoff
handoff:
	scripts/handoff.sh
