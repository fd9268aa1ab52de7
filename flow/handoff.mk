# HAND-OFF VIEWS
# Built from the routed databases as they stand. Nothing under $(HANDOFF) is committed.
HANDOFF = $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_TILE_RESULTS = $(BUILD)/det_tile/results
HANDOFF_TOP_RESULTS = $(BUILD)/mimo_detector/results
HANDOFF_TILE = $(HANDOFF)/det_tile
HANDOFF_TOP = $(HANDOFF)/mimo_detector
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# File in the hand-off folder, then the databases or sources it comes from.
HANDOFF_FILES = \
	det_tile/det_tile.gds:$(HANDOFF_TILE_RESULTS)/6_final.gds \
	det_tile/det_tile.lef:$(HANDOFF_TILE_RESULTS)/6_final.odb \
	det_tile/det_tile_SS.lib:$(HANDOFF_TILE_RESULTS)/6_final.odb,$(HANDOFF_TILE_RESULTS)/6_final.spef \
	det_tile/det_tile_TT.lib:$(HANDOFF_TILE_RESULTS)/6_final.odb,$(HANDOFF_TILE_RESULTS)/6_final.spef \
	det_tile/det_tile_FF.lib:$(HANDOFF_TILE_RESULTS)/6_final.odb,$(HANDOFF_TILE_RESULTS)/6_final.spef \
	det_tile/det_tile.v:$(HANDOFF_TILE_RESULTS)/6_final.v \
	det_tile/det_tile.spef:$(HANDOFF_TILE_RESULTS)/6_final.spef \
	det_tile/det_tile_func.sdc:constraints/det_tile_func.sdc \
	det_tile/det_tile_shift.sdc:constraints/det_tile_shift.sdc \
	mimo_detector/mimo_detector.gds:$(HANDOFF_TOP_RESULTS)/6_final.gds \
	mimo_detector/mimo_detector.v:$(HANDOFF_TOP_RESULTS)/6_final.v \
	mimo_detector/mimo_detector.spef:$(HANDOFF_TOP_RESULTS)/6_final.spef \
	mimo_detector/mimo_detector_func.sdc:constraints/mimo_detector_func.sdc \
	mimo_detector/mimo_detector_shift.sdc:constraints/mimo_detector_shift.sdc

.PHONY: handoff handoff-manifest-bad handoff-view-timing handoff-flat-slack handoff-compare handoff-lef-check \
	handoff-lef-check-bad

# PARTITION AND TOP
# The partition's views come from its own target, one session a corner, with the hand-off folder as
# the views' build folder, so the routed partition's folder is only read.
handoff:
	rm -rf $(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF)/views $(HANDOFF)/logs $(HANDOFF)/MANIFEST.txt
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF)/logs
	$(MAKE) --no-print-directory det_tile-views THREADS=$(HANDOFF_THREADS) \
	  DET_TILE_BUILD=$(HANDOFF) DET_TILE_RESULTS=$(HANDOFF_TILE_RESULTS)
	mv $(HANDOFF)/views/det_tile.gds $(HANDOFF)/views/det_tile.lef $(HANDOFF)/views/det_tile_*.lib $(HANDOFF_TILE)/
	rmdir $(HANDOFF)/views
	cp $(HANDOFF_TILE_RESULTS)/6_final.v $(HANDOFF_TILE)/det_tile.v
	cp $(HANDOFF_TILE_RESULTS)/6_final.spef $(HANDOFF_TILE)/det_tile.spef
	for mode in func shift; do \
	  python3 flow/handoff_sdc.py constraints/det_tile_$$mode.sdc $(HANDOFF_TILE)/det_tile_$$mode.sdc || exit 1; \
	done
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP)/mimo_detector.gds
	klayout -zz -r flow/mimo_detector/check_gds.py -rd gds=$(HANDOFF_TOP)/mimo_detector.gds \
	  -rd partition_gds=$(HANDOFF_TILE)/det_tile.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_TOP)/mimo_detector.v
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_TOP)/mimo_detector.spef
	for mode in func shift; do \
	  python3 flow/handoff_sdc.py constraints/mimo_detector_$$mode.sdc $(HANDOFF_TOP)/mimo_detector_$$mode.sdc || exit 1; \
	done
	python3 flow/handoff_manifest.py --folder $(HANDOFF) $(HANDOFF_FILES)

# A hand-off folder without its FF view must fail the manifest.
handoff-manifest-bad:
	@test -s $(HANDOFF)/MANIFEST.txt || { echo "missing $(HANDOFF)/MANIFEST.txt: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF)/bad/manifest; mkdir -p $(HANDOFF)/bad/manifest/det_tile $(HANDOFF)/bad/manifest/mimo_detector
	@for entry in $(HANDOFF_FILES); do \
	  name=$${entry%%:*}; \
	  test $$name = det_tile/det_tile_FF.lib || ln -s $(abspath $(HANDOFF))/$$name $(HANDOFF)/bad/manifest/$$name; \
	done
	@python3 flow/handoff_manifest.py --folder $(HANDOFF)/bad/manifest $(HANDOFF_FILES) > $(HANDOFF)/bad/manifest.log 2>&1; \
	  test $$? -eq 1 && grep -q "^ERROR: .*det_tile_FF.lib is missing" $(HANDOFF)/bad/manifest.log \
	    && test ! -e $(HANDOFF)/bad/manifest/MANIFEST.txt || \
	  { echo "handoff-manifest-bad: a missing FF view was accepted"; exit 1; }
	@grep "^ERROR" $(HANDOFF)/bad/manifest.log
	@echo "handoff-manifest-bad: the missing view failed the manifest"

# TOP ON THE PARTITION'S VIEWS AGAINST FLAT TIMING
# The view sessions take the hand-off's files. The flat sessions are those of flat-timing, on the same
# routed databases, with the slack through each partition port added. Each takes up to 7 GB, so they
# run one at a time.
HANDOFF_COMPARE = $(HANDOFF)/compare
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= SS FF

handoff-view-timing:
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    run=$(HANDOFF_COMPARE)/view_$${mode}_$${corner}; \
	    rm -rf $$run; mkdir -p $$run; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_OUT=$$run HANDOFF_VIEWS=$(HANDOFF_TILE) \
	      HANDOFF_TOP_NETLIST=$(HANDOFF_TOP)/mimo_detector.v HANDOFF_TOP_SPEF=$(HANDOFF_TOP)/mimo_detector.spef \
	      HANDOFF_TOP_SDC=$(HANDOFF_TOP)/mimo_detector_$$mode.sdc \
	      $(HANDOFF_STA) flow/handoff_view_timing.tcl > $$run/sta.log 2>&1 || \
	      { tail -5 $$run/sta.log; echo "view timing: $$mode $$corner stopped, see $$run/sta.log"; exit 1; }; \
	    grep "^View timing" $$run/sta.log; \
	  done; \
	done

handoff-flat-slack:
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    run=$(HANDOFF_COMPARE)/flat_$${mode}_$${corner}; \
	    rm -rf $$run; mkdir -p $$run; \
	    $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$run \
	      $(FLAT_TIME) -o $$run/usage.txt $(HANDOFF_STA) flow/handoff_flat_slack.tcl > $$run/sta.log 2>&1 || \
	      { tail -5 $$run/sta.log; echo "flat slack: $$mode $$corner stopped, see $$run/sta.log"; exit 1; }; \
	    grep "^Flat timing" $$run/sta.log; \
	  done; \
	done

# HANDOFF_FLAT_RUN=0 takes the flat sessions already in $(HANDOFF_COMPARE), for example after a change to
# the views alone. The table fails if any of them is missing.
HANDOFF_FLAT_RUN ?= 1

handoff-compare: handoff-view-timing $(if $(filter 1,$(HANDOFF_FLAT_RUN)),handoff-flat-slack)
	python3 flow/handoff_compare.py --runs $(HANDOFF_COMPARE) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS)

# ABSTRACT AGAINST THE ROUTED PARTITION
HANDOFF_LEF ?= $(HANDOFF_TILE)/det_tile.lef
HANDOFF_LEF_CHECK = openroad -python -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_lef_check.py \
	--tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --odb $(HANDOFF_TILE_RESULTS)/6_final.odb

handoff-lef-check:
	$(HANDOFF_LEF_CHECK) --lef $(HANDOFF_LEF)

# Each bad copy of the abstract must fail, on the item it was made to break.
handoff-lef-check-bad:
	@test -s $(HANDOFF_LEF) || { echo "missing $(HANDOFF_LEF): run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF)/bad
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r'  PIN fac_valid\n.*?  END fac_valid\n', '', text, flags=re.S); \
	  assert count == 1; open(sys.argv[2], 'w').write(text)" $(HANDOFF_LEF) $(HANDOFF)/bad/det_tile_no_pin.lef
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r'(  OBS\n(?:.*\n)*?)    LAYER M3 ;\n(?:     RECT .*\n)+', r'\1', text); \
	  assert count == 1; open(sys.argv[2], 'w').write(text)" $(HANDOFF_LEF) $(HANDOFF)/bad/det_tile_no_m3_obstruction.lef
	@for case in "no_pin:pin names" "no_m3_obstruction:obstructions"; do \
	  name=$${case%%:*}; item=$${case#*:}; \
	  $(HANDOFF_LEF_CHECK) --lef $(HANDOFF)/bad/det_tile_$$name.lef > $(HANDOFF)/bad/$$name.log 2>&1; \
	  test $$? -eq 1 && grep -q "^FAIL  $$item" $(HANDOFF)/bad/$$name.log || \
	    { echo "handoff-lef-check-bad: $$name did not fail on '$$item'"; exit 1; }; \
	  grep "^FAIL" $(HANDOFF)/bad/$$name.log; \
	done
	@echo "handoff-lef-check-bad: both bad abstracts failed as intended"
