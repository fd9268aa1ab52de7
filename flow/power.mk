# POWER AND DROP

POWER_BUILD = $(BUILD)/power
BUMP_PITCH = 60
BUMP_DIAMETER = 30

# One VDD site on the die's vertical axis, which puts a column within 1.4 um of each partition's center
# line, and 15.2 um above the notch, so that the band's lowest row of pads just clears it.
BUMP_ABOVE_NOTCH = 15.2

POWER_TOP_ODB     ?= $(BUILD)/mimo_detector/results/6_final.odb

POWER_BUMPS = openroad -python -no_init -exit flow/power_bumps.py --diameter $(BUMP_DIAMETER) \
	--above-notch $(BUMP_ABOVE_NOTCH)

.PHONY: power-bumps power-bumps-check power-drop power-drop-check

# BUMP SITES
# power-bumps writes the feed points for [power] in signoff/mimo_detector.toml. Run it again, and paste
# its output there, whenever the outline or the M9 mesh moves: power-bumps-check then fails.
power-bumps:
	mkdir -p $(POWER_BUILD)
	$(POWER_BUMPS) --pitch $(BUMP_PITCH) --odb $(POWER_TOP_ODB) --out $(POWER_BUILD)/bumps.toml

power-bumps-check:
	$(POWER_BUMPS) --pitch $(BUMP_PITCH) --odb $(POWER_TOP_ODB) --check signoff/mimo_detector.toml

# FLOW'S OWN DROP ANALYSIS
# The final report's analysis on an earlier stage of the top, whose grid is final from the floorplan on.
# psm's own total must hold the four partitions: the check fails below IR_POWER_FLOOR_MW.
POWER_DROP_STAGE ?= 3_place
POWER_DROP_LOG ?= $(BUILD)/mimo_detector/logs/ir_drop_$(POWER_DROP_STAGE).log
IR_POWER_FLOOR_MW ?= 200

power-drop:
	$(MAKE) --no-print-directory mimo_detector-run RUN_SCRIPT=flow/mimo_detector/ir_drop.tcl \
	  RUN_LOG_NAME_STEM=ir_drop_$(POWER_DROP_STAGE) IR_DROP_STAGE=$(POWER_DROP_STAGE)
	$(MAKE) --no-print-directory power-drop-check

power-drop-check:
	awk -v floor=$(IR_POWER_FLOOR_MW) ' \
	  /^Net  / { net = $$3 } \
	  /^Total power/ { count++; mw = $$4 * 1e3; failed += mw < floor; \
	    printf "%s  %s analysis power %.1f mW, floor %s mW\n", (mw < floor ? "FAIL" : "PASS"), net, mw, floor } \
	  /^Worstcase IR drop/ { drop = $$4 * 1e3 } \
	  /^Percentage drop/ { printf "      %s drop %.1f mV, %s %%\n", net, drop, $$4 } \
	  END { if (count != 2) print "FAIL  " count + 0 " drop reports, expected VDD and VSS"; \
	    exit (failed || count != 2) }' $(POWER_DROP_LOG)
