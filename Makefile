# ----------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of Dunker-ACQ
# ----------------------------------------------------------------------

SHELL  := /bin/bash
PYTHON ?= python3

.DEFAULT_GOAL := help

include model/model.mk
include tests/unit/fft/fft.mk
include tests/unit/lane/lane.mk
include tests/unit/packer/packer.mk
include tests/unit/phasor/phasor.mk
include tests/unit/shell/shell.mk
include tests/unit/search/search.mk
include tests/survivors/survivors.mk
include tests/proofs/proofs.mk
include flow/flow.mk
include flow/kit.mk
include flow/eco.mk
include flow/handoff.mk
include tests/scan/scan.mk
include tests/reset/reset.mk
include tests/checks/checks.mk

# ----------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------

.PHONY: help test unit ci signoff

help:
	@echo "make test        continuous-integration steps (scripts/ci_steps.sh)"
	@echo "make model-check reference model checks"
	@echo "make unit        unit tests of the RTL units"
	@echo "make place LEVEL=acq_lane|dunker_acq   flow through placement"
	@echo "make gds LEVEL=acq_lane|dunker_acq     flow to GDS"
	@echo "make handoff     hand-off views of both ECO levels in build/handoff"
	@echo "make signoff     both levels to GDS, sign-off and the project's checks"

unit: unit-fft unit-lane unit-packer unit-phasor unit-shell unit-search

test ci:
	scripts/ci_steps.sh

signoff:
	scripts/signoff_steps.sh
