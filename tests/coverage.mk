# LINE AND BRANCH COVERAGE
# The sign-off's coverage check measures both levels over every bench run.
COVERAGE_DIR ?= $(BUILD)/coverage

.PHONY: coverage

coverage:
	signoff run signoff/det_tile.toml --only coverage -j 2 --out $(COVERAGE_DIR)/det_tile
	signoff run signoff/mimo_detector.toml --only coverage -j 2 --out $(COVERAGE_DIR)/mimo_detector
