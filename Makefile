# abiuret-daq build and test

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

ROOT  := $(abspath .)
BUILD := $(ROOT)/build
CORE_FILES := $(shell grep -v '^rtl/top/' rtl/files.f)

help:
	@echo "make test      lint, unit tests, short top-level testbench, synthesis, pack, planted faults (CI)"
	@echo "make release   full-size runs: four seeds, routed checks, bitstreams, full testbench, coverage,"
	@echo "               netlist smoke test, four-state run, training statistics, Murphi models"
	@echo "make model     Murphi models of the merge and the register crossing"

CI_CHECKS := lint docs-check decoder-growth interface-check pinout-check training-test unit-test unit-decoder unit-bridge unit-readout select-check tb-short signoff-selftest floorplan-selftest kept-copies-selftest route-seed-selftest gate-selftest mutation

test:
	scripts/run_checks.sh --lane "synth pack kept-copies" $(CI_CHECKS)

# Full-size runs for a release, from a clean checkout after scripts/install_tools.sh --full
RELEASE_CHECKS := tb-full tb-coverage netlist-smoke fourstate training-stats model

release:
	scripts/run_checks.sh --logs $(BUILD)/release --lane "synth kept-copies pnr-seeds signoff-seeds" $(RELEASE_CHECKS)

lint:
	@echo "lint: verilator on the core"
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module concentrator_core rtl/lint.vlt $(CORE_FILES)
	@echo "lint: passed"

docs-check:
	python3 scripts/check_docs.py doc/spec.rst doc/interface.rst doc/design_review.rst doc/pinout.rst doc/timing.rst \
	  doc/clock_reset_plan.rst doc/floorplan.rst

unit-decoder:
	tests/unit/decoder/run.sh

unit-bridge:
	tests/unit/bridge/run.sh

unit-readout:
	tests/unit/sram/run.sh

select-check:
	tests/unit/select4/run.sh

mutation:
	python3 scripts/mutation/mutate.py run --work $(BUILD)/mutation

include $(wildcard mk/*.mk)

.PHONY: help lint test release docs-check unit-decoder unit-bridge unit-readout select-check mutation
