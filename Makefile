SHELL := /bin/bash
.DEFAULT_GOAL := help

include mk/sources.mk
include mk/sim.mk mk/model.mk mk/flow.mk mk/top.mk mk/checks.mk mk/targets.mk mk/scan.mk mk/signoff.mk mk/ci.mk mk/eco.mk

.PHONY: help
help:
	@echo "make ci                what CI runs (bench, mutants, lane_bank through placement, early sign-off, checks)"
	@echo "make bench             build and run every bench run on the RTL"
	@echo "make model             Murphi protocol models (needs rumur)"
	@echo "make lane_bank-place   the partition through placement"
	@echo "make cowes_gemv-place  the top through placement"
	@echo "make eco-bench         the bench on a copy of the sources with eco/fairness.patch applied"
	@echo "make signoff           both levels from the sources to GDS, then sign-off and the own checks (hours)"
