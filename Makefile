# Jasper-ROP build

SHELL := /bin/bash
.DEFAULT_GOAL := help

-include flow/common.mk
-include flow/slice.mk
-include flow/top.mk
-include tb/bench.mk
-include model/murphi/model.mk
-include signoff/signoff.mk

.PHONY: help
help:
	@echo "make bench        build the testbench and run every run"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model        run the Murphi models"
	@echo "make place-slice  rop_slice through placement"
	@echo "make place-top    jasper_rop through placement"
	@echo "make ci           the checks that CI runs"
	@echo "make signoff      every level to GDS and sign-off"
