# Mbeya-MIMO detector: model, simulation, flow and sign-off
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
export BUILD THREADS

.PHONY: all model cases test signoff release clean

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
include flow/handoff.mk
include flow/power.mk
include flow/spine_rule.mk
include tests/coverage.mk

# SIGN-OFF BUILD
# Both levels from their sources to GDS with their ECOs, the partition's views, the sign-off at both
# levels, flat timing, the hand-off views and the own checks, with independent work side by side
# (see flow/signoff_build.sh). Every step whose inputs exist runs, and the target fails at the end if
# any step failed.
signoff:
	bash flow/signoff_build.sh

# RELEASE BARS
# Both levels with --release on the build, the partition first (see flow/release_bars.sh). The record
# that make signoff wrote must be committed first.
release:
	bash flow/release_bars.sh

clean:
	rm -rf $(BUILD)/det_tile $(BUILD)/mimo_detector $(BUILD)/signoff
