# MIMO_DETECTOR FLOW
# ORFS runs from the project's root, so the configuration's relative paths hold. The platform sets
# DONT_USE_CELLS outright, so the flow's additions go on make's command line: DFFHQx4 has no scan twin.
THREADS ?= 8
DET_TILE_VIEWS ?= build/det_tile/views
MIMO_DETECTOR_BUILD = $(BUILD)/mimo_detector
MIMO_DETECTOR_RESULTS = $(MIMO_DETECTOR_BUILD)/results
MIMO_DETECTOR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
MIMO_DETECTOR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/mimo_detector/config.mk \
	WORK_HOME=$(MIMO_DETECTOR_BUILD) \
	RESULTS_DIR=$(MIMO_DETECTOR_RESULTS) \
	LOG_DIR=$(MIMO_DETECTOR_BUILD)/logs \
	REPORTS_DIR=$(MIMO_DETECTOR_BUILD)/reports \
	OBJECTS_DIR=$(MIMO_DETECTOR_BUILD)/objects \
	NUM_CORES=$(THREADS) \
	DET_TILE_VIEWS=$(DET_TILE_VIEWS) \
	DONT_USE_CELLS="$(MIMO_DETECTOR_DONT_USE)"

.PHONY: mimo_detector-views mimo_detector-synth mimo_detector-floorplan mimo_detector-place mimo_detector-run \
	mimo_detector-cts mimo_detector-grt mimo_detector-route mimo_detector-gds mimo_detector-eco mimo_detector-eco-slew mimo_detector-gds-merge mimo_detector-check-gds \
	mimo_detector-image mimo_detector-small-image mimo_detector-early mimo_detector-check-floorplan check-floorplan check-floorplan-bad

# The partition's views must exist before the top can start.
mimo_detector-views:
	@for view in det_tile.lef det_tile_SS.lib det_tile_FF.lib det_tile_TT.lib; do \
	  test -s $(DET_TILE_VIEWS)/$$view || \
	    { echo "missing partition view $(DET_TILE_VIEWS)/$$view"; exit 1; }; \
	done

mimo_detector-synth: mimo_detector-views
	$(MIMO_DETECTOR_ORFS) synth

mimo_detector-floorplan: mimo_detector-views
	$(MIMO_DETECTOR_ORFS) floorplan

mimo_detector-place: mimo_detector-views
	$(MIMO_DETECTOR_ORFS) place
	$(MIMO_DETECTOR_ORFS) run RUN_SCRIPT=flow/mimo_detector/report_place.tcl

# CLOCK TREE, ROUTING, FILL AND GDS
# Each takes the database of the stage before as it stands.
mimo_detector-cts: mimo_detector-views
	$(MIMO_DETECTOR_ORFS) cts

mimo_detector-grt: mimo_detector-views
	$(MIMO_DETECTOR_ORFS) grt

mimo_detector-route: mimo_detector-views
	$(MIMO_DETECTOR_ORFS) route

mimo_detector-gds: mimo_detector-views
	rm -f $(MIMO_DETECTOR_RESULTS)/*_pre_eco.* $(MIMO_DETECTOR_RESULTS)/*_pre_slew.*
	$(MIMO_DETECTOR_ORFS) finish
	$(MAKE) --no-print-directory mimo_detector-check-gds

# ECO ON THE ROUTED TOP
# The same script as the partition's rounds, from the router's result kept as 6_1_fill_pre_eco. It
# reads the parasitics before the SDC, so that the port budgets' reference register is picked with
# them: run 11's round did not, and missed hold by 6.1 ps at typical on the factor inputs.
# The round first routes only the nets it changed. Run 9's did so and stopped in detailed route with
# DRT-1231 on an old wire end at a merge flop's SE pin, so a round that fails is run again from the
# same start with every signal net routed again from its kept guides (runs 11 and 12 did only that,
# 45 minutes of detailed route at 8 threads). The log of the round that wrote the result is checked.
mimo_detector-eco: mimo_detector-views
	test -e $(MIMO_DETECTOR_RESULTS)/6_1_fill_pre_eco.odb || { \
	  cp $(MIMO_DETECTOR_RESULTS)/6_1_fill.odb $(MIMO_DETECTOR_RESULTS)/6_1_fill_pre_eco.odb && \
	  cp $(MIMO_DETECTOR_RESULTS)/6_1_fill.sdc $(MIMO_DETECTOR_RESULTS)/6_1_fill_pre_eco.sdc && \
	  cp $(MIMO_DETECTOR_RESULTS)/6_final.spef $(MIMO_DETECTOR_RESULTS)/6_1_fill_pre_eco.spef; }
	rm -f $(MIMO_DETECTOR_BUILD)/logs/6_0_eco*.log $(MIMO_DETECTOR_RESULTS)/6_1_fill.odb $(MIMO_DETECTOR_RESULTS)/*_pre_slew.*
	if $(MIMO_DETECTOR_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_INPUT=6_1_fill_pre_eco ECO_SPEF=6_1_fill_pre_eco.spef ECO_SETUP_MARGIN=5 \
	    ECO_SDC=constraints/mimo_detector.sdc ECO_REROUTE=touched ECO_PARASITICS_FIRST=1 && \
	  ! grep -n "^\[ERROR" $(MIMO_DETECTOR_BUILD)/logs/6_0_eco.log && \
	  bash flow/eco_route.sh $(MIMO_DETECTOR_BUILD)/logs 6_0_eco $(MIMO_DETECTOR_ORFS); then \
	  echo "ECO: routed the changed nets only"; \
	else \
	  echo "ECO: the changed nets alone did not route; every net is routed again"; \
	  rm -f $(MIMO_DETECTOR_RESULTS)/6_1_fill.odb; \
	  $(MIMO_DETECTOR_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_all \
	    ECO_INPUT=6_1_fill_pre_eco ECO_SPEF=6_1_fill_pre_eco.spef ECO_SETUP_MARGIN=5 \
	    ECO_SDC=constraints/mimo_detector.sdc ECO_REROUTE=all ECO_PARASITICS_FIRST=1 && \
	  ! grep -n "^\[ERROR" $(MIMO_DETECTOR_BUILD)/logs/6_0_eco_all.log && \
	  bash flow/eco_route.sh $(MIMO_DETECTOR_BUILD)/logs 6_0_eco_all $(MIMO_DETECTOR_ORFS); \
	fi
	test $(MIMO_DETECTOR_RESULTS)/6_1_fill.odb -nt $(MIMO_DETECTOR_RESULTS)/6_1_fill_pre_eco.odb
	$(MIMO_DETECTOR_ORFS) do-6_report do-gds
	$(MAKE) --no-print-directory mimo_detector-check-gds

# SLEW ECO ON THE ROUTED TOP
# After the round, from its result kept as 6_1_fill_pre_slew with the parasitics extracted from it: one
# buffer on each net that leaves a pin over its slew limit (flow/eco.tcl, ECO_REPAIR = slew), only the
# changed nets routed again. With no pin over the limit it changes nothing and routes nothing.
mimo_detector-eco-slew: mimo_detector-views
	test -e $(MIMO_DETECTOR_RESULTS)/6_1_fill_pre_slew.odb || { \
	  cp $(MIMO_DETECTOR_RESULTS)/6_1_fill.odb $(MIMO_DETECTOR_RESULTS)/6_1_fill_pre_slew.odb && \
	  cp $(MIMO_DETECTOR_RESULTS)/6_1_fill.sdc $(MIMO_DETECTOR_RESULTS)/6_1_fill_pre_slew.sdc && \
	  cp $(MIMO_DETECTOR_RESULTS)/6_final.spef $(MIMO_DETECTOR_RESULTS)/6_1_fill_pre_slew.spef; }
	rm -f $(MIMO_DETECTOR_BUILD)/logs/6_0_slew*.log $(MIMO_DETECTOR_RESULTS)/6_1_fill.odb
	$(MIMO_DETECTOR_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_slew \
	  ECO_INPUT=6_1_fill_pre_slew ECO_SPEF=6_1_fill_pre_slew.spef ECO_SDC=constraints/mimo_detector.sdc \
	  ECO_REPAIR=slew ECO_SLEW_BUFFER=BUFx12f_ASAP7_75t_L ECO_REROUTE=touched ECO_PARASITICS_FIRST=1
	! grep -n "^\[ERROR" $(MIMO_DETECTOR_BUILD)/logs/6_0_slew.log
	bash flow/eco_route.sh $(MIMO_DETECTOR_BUILD)/logs 6_0_slew $(MIMO_DETECTOR_ORFS)
	test $(MIMO_DETECTOR_RESULTS)/6_1_fill.odb -nt $(MIMO_DETECTOR_RESULTS)/6_1_fill_pre_slew.odb
	$(MIMO_DETECTOR_ORFS) do-6_report do-gds
	$(MAKE) --no-print-directory mimo_detector-check-gds

# The merge alone, for a partition GDS that came after the top's layout.
mimo_detector-gds-merge: mimo_detector-views
	$(MIMO_DETECTOR_ORFS) do-gds
	$(MAKE) --no-print-directory mimo_detector-check-gds

mimo_detector-check-gds:
	klayout -zz -r flow/mimo_detector/check_gds.py -rd gds=$(MIMO_DETECTOR_RESULTS)/6_final.gds \
	  -rd partition_gds=$(DET_TILE_VIEWS)/det_tile.gds

# A script of one's own in the flow's environment, for example RUN_SCRIPT=... make mimo_detector-run
mimo_detector-run: mimo_detector-views
	$(MIMO_DETECTOR_ORFS) run RUN_SCRIPT=$(RUN_SCRIPT)

# PICTURE, EARLY SIGN-OFF AND FLOORPLAN CHECKS
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef

mimo_detector-image:
	IMAGE_ODB=$(MIMO_DETECTOR_RESULTS)/3_place.odb IMAGE_DEF=$(MIMO_DETECTOR_BUILD)/placed.def \
	  openroad -no_init -exit flow/mimo_detector/image.tcl
	rm -f $(MIMO_DETECTOR_BUILD)/placed.png
	klayout -zz -r flow/mimo_detector/render.py -rd layout_file=$(MIMO_DETECTOR_BUILD)/placed.def \
	  -rd lefs="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach flavour,R L,$(ASAP7_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(abspath $(DET_TILE_VIEWS))/det_tile.lef" \
	  -rd out=$(MIMO_DETECTOR_BUILD)/placed.png
	test -s $(MIMO_DETECTOR_BUILD)/placed.png

# The README's picture of the routed top.
mimo_detector-small-image:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(MIMO_DETECTOR_RESULTS)/6_final.odb IMAGE_OUT=$(MIMO_DETECTOR_BUILD)/small.png \
	  openroad -no_init -exit flow/mimo_detector/small_image.tcl
	test -s $(MIMO_DETECTOR_BUILD)/small.png

mimo_detector-early:
	signoff run signoff/mimo_detector.toml -j $(THREADS) --early $(MIMO_DETECTOR_RESULTS)/3_place.odb \
	  --out $(MIMO_DETECTOR_BUILD)/early

FLOORPLAN_CHECK = openroad -python -no_init -exit flow/check_floorplan.py

mimo_detector-check-floorplan:
	$(FLOORPLAN_CHECK) --level top --settings flow/mimo_detector/config.mk \
	  --odb $(MIMO_DETECTOR_RESULTS)/3_place.odb --pair-registers

check-floorplan: mimo_detector-check-floorplan
	$(FLOORPLAN_CHECK) --level partition --settings flow/det_tile/config.mk \
	  --odb $(BUILD)/det_tile/results/3_place.odb

# Each bad case must fail, and on the items it was made to break.
check-floorplan-bad:
	@mkdir -p $(MIMO_DETECTOR_BUILD)
	$(FLOORPLAN_CHECK) --level top --settings tests/cases/floorplan_bad_top.mk \
	  --def tests/cases/floorplan_bad_top.def --lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	  --lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef --lef tests/cases/floorplan_bad_tile.lef \
	  --pair-registers > $(MIMO_DETECTOR_BUILD)/floorplan_bad_top.log 2>&1; test $$? -eq 1
	@for item in "partition u_tile1" "plain channel:" "plain channels empty" "notch routing blockages" \
	    "LLR pins" "routing layer setting" "signal wires" "supply wires" "scan ports" "pair registers"; do \
	  grep -q "^FAIL  $$item" $(MIMO_DETECTOR_BUILD)/floorplan_bad_top.log || \
	    { echo "bad top case: '$$item' did not fail"; exit 1; }; \
	done
	@for register in "llr_valid_stage\[1\]" "fac_data_stage\[28\]"; do \
	  grep "^FAIL  pair registers" $(MIMO_DETECTOR_BUILD)/floorplan_bad_top.log | grep -q "$$register[^,]* um" || \
	    { echo "bad top case: pair register $$register not reported"; exit 1; }; \
	done
	grep -q "^FAIL  pair registers: 1 of 3 within" $(MIMO_DETECTOR_BUILD)/floorplan_bad_top.log
	$(FLOORPLAN_CHECK) --level partition --settings tests/cases/floorplan_bad_partition.mk \
	  --def tests/cases/floorplan_bad_partition.def --lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	  --lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef --lef $(ASAP7_LEF)/fakeram_256x128.lef \
	  > $(MIMO_DETECTOR_BUILD)/floorplan_bad_partition.log 2>&1; test $$? -eq 1
	@for item in "utilization setting" "utilization:" "aspect ratio" "pin side" "supply pins" \
	    "SRAM orientation" "routing layer setting" "scan ports"; do \
	  grep -q "^FAIL  $$item" $(MIMO_DETECTOR_BUILD)/floorplan_bad_partition.log || \
	    { echo "bad partition case: '$$item' did not fail"; exit 1; }; \
	done
	@echo "check-floorplan-bad: both bad cases failed as intended"
