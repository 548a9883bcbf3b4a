SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
JOBS ?= 8
PYTHON ?= python3

export FLOW_HOME ?= /opt/orfs/flow

include flow/partition.mk
include flow/top.mk
include flow/checks.mk
include flow/ir.mk

.PHONY: help ci cases model signoff

help:
	@echo "make ci                 the checks that CI runs on every landing"
	@echo "make cases              regenerate tests/cases from the reference model"
	@echo "make model              Murphi protocol models (needs rumur)"
	@echo "make partition-place    partition from RTL to placed database"
	@echo "make top-place          top level from RTL to placed database"
	@echo "make signoff            every level to GDS and whole sign-off runs"

# REFERENCE MODEL AND VECTORS
cases:
	$(PYTHON) model/gen_cases.py

model:
	bash model/murphi/run.sh

# CI
ci:
	bash scripts/ci.sh

# SIGN-OFF
# Every level to GDS, the sign-off command on each, and the project's own checks. It takes hours and runs
# outside CI.
signoff:
	bash scripts/make_signoff.sh
