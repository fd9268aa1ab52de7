# Mbeya-MIMO detector: model, simulation, flow and sign-off
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
export BUILD THREADS

.PHONY: all model cases test signoff clean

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
# Both levels from their sources to GDS, the partition's views for the top,
# then the sign-off at both levels and the project's own checks. Every step
# runs, and the target fails at the end if any of them failed.
SIGNOFF_STEPS = det_tile-place det_tile-gds det_tile-eco det_tile-eco2 det_tile-eco-vt det_tile-views mimo_detector-place mimo_detector-gds mimo_detector-eco
SIGNOFF_CHECKS = own-checks scan-sim-det_tile scan-sim-mimo_detector flat-timing

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { failed="$$failed $$step"; break; }; \
	done; \
	for level in det_tile mimo_detector; do \
	  signoff run signoff/$$level.toml -j $(THREADS) || failed="$$failed signoff-$$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff build: failed:$$failed"; exit 1; fi; \
	echo "signoff build: every step passed"

clean:
	rm -rf $(BUILD)/det_tile $(BUILD)/mimo_detector $(BUILD)/signoff
