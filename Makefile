# Mbeya-MIMO detector: model, simulation, flow and sign-off
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
export BUILD THREADS

.PHONY: all model cases test clean

all: cases

# MODEL AND CASES
model:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py --out tests/cases

# LANDING CHECKS
test:
	bash tests/ci.sh

# PER-BLOCK FLOWS
include flow/det_tile/rules.mk
include flow/mimo_detector/rules.mk

# OWN CHECKS AND COVERAGE
include flow/checks.mk
include flow/scan.mk
include flow/flat.mk
include tests/coverage.mk

clean:
	rm -rf $(BUILD)/det_tile $(BUILD)/mimo_detector $(BUILD)/signoff
