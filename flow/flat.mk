# FLAT TIMING ACROSS BOTH LEVELS
# Runs from the project's root, on its own (make -f flow/flat.mk flat-timing) or included by the Makefile.
SHELL := /bin/bash
BUILD ?= build
FLAT_BUILD = $(BUILD)/flat
FLAT_STAGE ?= final
FLAT_THREADS ?= 2
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_STRICT ?= 1
FLAT_OUT = $(FLAT_BUILD)/$(FLAT_STAGE)

# INPUTS
# The routed levels come from the flow's results. Before routing, FLAT_STAGE=place writes netlists and
# SPEF estimated from the placed databases into the build folder, and the clocks stay ideal.
ifeq ($(FLAT_STAGE),final)
FLAT_TILE_NETLIST ?= $(BUILD)/det_tile/results/6_final.v
FLAT_TILE_SPEF    ?= $(BUILD)/det_tile/results/6_final.spef
FLAT_TOP_NETLIST  ?= $(BUILD)/mimo_detector/results/6_final.v
FLAT_TOP_SPEF     ?= $(BUILD)/mimo_detector/results/6_final.spef
FLAT_CLOCKS       ?= propagated
FLAT_WRITE_INPUTS  =
else
FLAT_TILE_ODB     ?= $(BUILD)/det_tile/results/3_place.odb
FLAT_TOP_ODB      ?= $(BUILD)/mimo_detector/results/3_place.odb
FLAT_INPUTS        = $(FLAT_OUT)/inputs
FLAT_TILE_NETLIST ?= $(FLAT_INPUTS)/det_tile.v
FLAT_TILE_SPEF    ?= $(FLAT_INPUTS)/det_tile.spef
FLAT_TOP_NETLIST  ?= $(FLAT_INPUTS)/mimo_detector.v
FLAT_TOP_SPEF     ?= $(FLAT_INPUTS)/mimo_detector.spef
FLAT_CLOCKS       ?= ideal
FLAT_WRITE_INPUTS  = flat-inputs
endif

FLAT_ENV = FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS)
FLAT_TIME = /usr/bin/time -f "elapsed_s %e\nmax_rss_kb %M"
FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit

.PHONY: flat-inputs flat-timing flat-timing-bad scan-enable-report

flat-inputs:
	mkdir -p $(FLAT_INPUTS)
	openroad -python -no_init -no_splash -exit -threads $(FLAT_THREADS) flow/flat_inputs.py --odb $(FLAT_TILE_ODB) \
	  --netlist $(FLAT_TILE_NETLIST) --spef $(FLAT_TILE_SPEF) 2>&1 | tee $(FLAT_INPUTS)/det_tile.log; \
	  test $${PIPESTATUS[0]} -eq 0
	openroad -python -no_init -no_splash -exit -threads $(FLAT_THREADS) flow/flat_inputs.py --odb $(FLAT_TOP_ODB) \
	  --netlist $(FLAT_TOP_NETLIST) --spef $(FLAT_TOP_SPEF) 2>&1 | tee $(FLAT_INPUTS)/mimo_detector.log; \
	  test $${PIPESTATUS[0]} -eq 0

# TIMING
# One session for each corner and mode, so that every figure belongs to exactly one corner.
flat-timing: $(FLAT_WRITE_INPUTS)
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    run=$(FLAT_OUT)/$${mode}_$${corner}; \
	    rm -rf $$run; mkdir -p $$run; \
	    echo "flat timing: $$mode $$corner in $$run"; \
	    $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$run \
	      $(FLAT_TIME) -o $$run/usage.txt $(FLAT_STA) flow/flat_timing.tcl > $$run/sta.log 2>&1 || \
	      { tail -5 $$run/sta.log; echo "flat timing: $$mode $$corner stopped, see $$run/sta.log"; exit 1; }; \
	    grep "^Flat timing" $$run/sta.log; \
	  done; \
	done
	python3 flow/flat_report.py --runs $(FLAT_OUT) --stage $(FLAT_STAGE) --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS) $(if $(filter 1,$(FLAT_STRICT)),--strict)

# SCAN ENABLE AT EACH LEVEL
# scan_en's worst setup and hold paths on each routed level, to its scan flops, its clock gates and, at the
# top, the partitions' scan_en pins on their views, one session a corner.
SCAN_ENABLE_OUT = $(BUILD)/scan_enable
SCAN_ENABLE_MODE ?= shift
SCAN_ENABLE_VIEWS ?= $(BUILD)/det_tile/views

scan-enable-report:
	@mkdir -p $(SCAN_ENABLE_OUT)
	@for level in det_tile mimo_detector; do \
	  for corner in SS TT FF; do \
	    run=$(SCAN_ENABLE_OUT)/$${level}_$(SCAN_ENABLE_MODE)_$$corner; \
	    SCAN_LEVEL=$$level SCAN_MODE=$(SCAN_ENABLE_MODE) SCAN_CORNER=$$corner SCAN_OUT=$$run.rpt \
	      SCAN_NETLIST=$(BUILD)/$$level/results/6_final.v SCAN_SPEF=$(BUILD)/$$level/results/6_final.spef \
	      SCAN_VIEWS=$(SCAN_ENABLE_VIEWS) $(FLAT_STA) flow/scan_enable_report.tcl > $$run.log 2>&1 || \
	      { tail -5 $$run.log; echo "scan enable: $$level $$corner stopped, see $$run.log"; exit 1; }; \
	    grep "^Scan enable" $$run.log; \
	  done; \
	done

# BAD INPUTS
# Each case must stop the session, on the fault it was made with. The good inputs are those that
# FLAT_STAGE=place has written.
FLAT_BAD = $(FLAT_BUILD)/bad
FLAT_GOOD = $(FLAT_BUILD)/place/inputs
FLAT_BAD_ENV = FLAT_TILE_NETLIST=$(FLAT_GOOD)/det_tile.v FLAT_TILE_SPEF=$(FLAT_GOOD)/det_tile.spef \
	FLAT_TOP_NETLIST=$(FLAT_GOOD)/mimo_detector.v FLAT_TOP_SPEF=$(FLAT_GOOD)/mimo_detector.spef FLAT_CLOCKS=ideal

flat-timing-bad:
	@for input in det_tile.v det_tile.spef mimo_detector.v mimo_detector.spef; do \
	  test -s $(FLAT_GOOD)/$$input || { echo "missing $(FLAT_GOOD)/$$input: run flat-inputs FLAT_STAGE=place"; exit 1; }; \
	done
	@mkdir -p $(FLAT_BAD)
	@$(FLAT_BAD_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT_BAD)/missing_spef \
	  FLAT_TILE_SPEF=$(FLAT_BAD)/no_such.spef $(FLAT_STA) flow/flat_timing.tcl > $(FLAT_BAD)/missing_spef.log 2>&1; \
	  test $$? -ne 0 && grep -q "FLAT_TILE_SPEF: .* is missing or empty" $(FLAT_BAD)/missing_spef.log || \
	  { echo "flat-timing-bad: a missing SPEF did not stop the run"; exit 1; }
	@$(FLAT_BAD_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT_BAD)/unlinked \
	  FLAT_TILE_NETLIST=tests/cases/flat_tile_renamed.v $(FLAT_STA) flow/flat_timing.tcl > $(FLAT_BAD)/unlinked.log 2>&1; \
	  test $$? -ne 0 && grep -q "det_tile.* not found" $(FLAT_BAD)/unlinked.log || \
	  { echo "flat-timing-bad: an unlinked partition did not stop the run"; exit 1; }
	@$(FLAT_BAD_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT_BAD)/foreign_spef \
	  FLAT_TILE_SPEF=tests/cases/flat_foreign.spef $(FLAT_STA) flow/flat_timing.tcl > $(FLAT_BAD)/foreign_spef.log 2>&1; \
	  test $$? -ne 0 && grep -q "does not match the netlist" $(FLAT_BAD)/foreign_spef.log || \
	  { echo "flat-timing-bad: a SPEF of another netlist did not stop the run"; exit 1; }
	@python3 flow/flat_report.py --runs tests/cases/flat_truncated --modes func --corners SS \
	  --out $(FLAT_BAD)/truncated > $(FLAT_BAD)/truncated.log 2>&1; \
	  test $$? -ne 0 && grep -q "ERROR.*ports.csv" $(FLAT_BAD)/truncated.log || \
	  { echo "flat-timing-bad: a truncated table was accepted"; exit 1; }
	@test -s $(FLAT_OUT)/func_SS/ports.csv || { echo "missing $(FLAT_OUT)/func_SS: run flat-timing first"; exit 1; }
	@for side in max min; do \
	  rm -rf $(FLAT_BAD)/over_$$side; mkdir -p $(FLAT_BAD)/over_$$side; \
	  cp -r $(FLAT_OUT)/func_SS $(FLAT_BAD)/over_$$side/func_SS; \
	  python3 -c "import csv,sys; path, side = sys.argv[1:]; rows = list(csv.reader(open(path))); \
	    row = next(r for r in rows[1:] if r[5] == 'timed'); \
	    b, e, m = (6, 7, 8) if side == 'max' else (9, 10, 11); \
	    row[e] = str(float(row[b]) + 1.0 if side == 'max' else float(row[b]) - 1.0); row[m] = '-1.0'; \
	    csv.writer(open(path, 'w', newline='')).writerows(rows)" $(FLAT_BAD)/over_$$side/func_SS/ports.csv $$side; \
	  python3 flow/flat_report.py --runs $(FLAT_BAD)/over_$$side --modes func --corners SS --strict \
	    > $(FLAT_BAD)/over_$$side.log 2>&1; \
	  test $$? -eq 1 && grep -q "^FAIL" $(FLAT_BAD)/over_$$side.log || \
	    { echo "flat-timing-bad: a port beyond its $$side budget was accepted"; exit 1; }; \
	done
	@echo "flat-timing-bad: every bad input stopped the run"
