# Rajang-DBF build

SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
BUILD ?= build

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: help vectors vectors-check equiv bench bench-slice bench-chip mutants mutants-chip mutants-slice coverage early test signoff clean

help:
	@echo "make test        checks run at every landing (see README)"
	@echo "make vectors     regenerate tests/cases from the reference model"
	@echo "make equiv       RTL changes after the freeze proven equal to the frozen RTL"
	@echo "make bench       testbench on the RTL at both levels"
	@echo "make slice-place slice flow through placement"
	@echo "make slice-views slice abstract and timing models for the chip"
	@echo "make slice-final slice to its routed database and GDS"
	@echo "make chip-place  chip flow through placement"
	@echo "make chip-final  chip to its routed database and GDS"
	@echo "make checks      flat timing, clock trees, capture and lane skew, latency, utilization, GDS and pin antennas, TM2.bR"
	@echo "make sim         scan shift and four-state reset simulations"
	@echo "make handoff     hand-off views from the sign-off databases, read back and checked"
	@echo "make signoff     every level to GDS, the sign-off runs and the own checks"

# reference model vectors
vectors:
	$(PYTHON) model/dbf_cases.py

vectors-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/dbf_cases.py --out $(BUILD)/cases
	diff -r --exclude=README.rst tests/cases $(BUILD)/cases
	@echo "vectors: committed cases match the model"

# RTL changes after the freeze, proven equal to the frozen RTL
equiv:
	EQUIV_OUT=$(BUILD)/equiv bash tests/equiv/run.sh

# testbench on the RTL
bench: bench-chip bench-slice

bench-chip:
	$(SIGNOFF) run signoff/chip.toml --only lock,design,bench --out $(BUILD)/signoff/chip-bench

bench-slice:
	$(SIGNOFF) run signoff/slice.toml --only lock,design,bench --out $(BUILD)/signoff/slice-bench

# mutants and coverage of the testbench
SIGNOFF_JOBS ?= 12

mutants: mutants-chip mutants-slice

mutants-chip:
	$(SIGNOFF) run signoff/chip.toml --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/chip-mutants

mutants-slice:
	$(SIGNOFF) run signoff/slice.toml --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/slice-mutants

coverage:
	$(SIGNOFF) run signoff/chip.toml --only coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/chip-coverage

# checks at every landing
early: early-slice early-chip

test: vectors-check equiv reset-paths bench mutants coverage slice-place chip-place early
	@echo "test: all landing checks passed"

include flow/slice/slice.mk
include flow/chip/chip.mk
include flow/checks.mk
include flow/sim.mk
include flow/negative.mk
include flow/handoff.mk

# every level to GDS, the sign-off runs and the own checks
# The chip reads the views of the routed slice, and the simulations the routed
# netlists. The own checks all run, and the target fails after them if any failed.
signoff: export SLICE_VIEW_SOURCE = 6_final
signoff:
	$(MAKE) slice-signoff
	$(MAKE) slice-views
	$(MAKE) chip-signoff
	$(MAKE) -k slice-final-check checks sim SIM_SLICE_NETLIST=$(BUILD)/signoff/slice/layout/final.v \
	  SIM_CHIP_NETLIST=$(BUILD)/signoff/chip/layout/final.v

clean:
	rm -rf $(BUILD)/*
