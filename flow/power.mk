# POWER AND DROP

POWER_BUILD = $(BUILD)/power
BUMP_PITCH = 100
BUMP_DIAMETER = 50

POWER_TOP_ODB     ?= $(BUILD)/mimo_detector/results/6_final.odb

POWER_BUMPS = openroad -python -no_init -exit flow/power_bumps.py --diameter $(BUMP_DIAMETER)

.PHONY: power-bumps power-bumps-check

# BUMP SITES
# power-bumps writes the feed points for [power] in signoff/mimo_detector.toml. Run it again, and paste
# its output there, whenever the outline or the M9 mesh moves: power-bumps-check then fails.
power-bumps:
	mkdir -p $(POWER_BUILD)
	$(POWER_BUMPS) --pitch $(BUMP_PITCH) --odb $(POWER_TOP_ODB) --out $(POWER_BUILD)/bumps.toml

power-bumps-check:
	$(POWER_BUMPS) --pitch $(BUMP_PITCH) --odb $(POWER_TOP_ODB) --check signoff/mimo_detector.toml
