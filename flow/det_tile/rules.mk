# det_tile flow targets

DET_TILE_BUILD   = $(BUILD)/det_tile
DET_TILE_RESULTS = $(DET_TILE_BUILD)/results
DET_TILE_REPORTS = $(DET_TILE_BUILD)/reports
DET_TILE_LOGS    = $(DET_TILE_BUILD)/logs
DET_TILE_VIEWS   = $(DET_TILE_BUILD)/views

# The platform overwrites DONT_USE_CELLS, so the whole list is given here.
# DFFHQx4 has no scan twin, so synthesis maps to DFFHQN, which SDFH replaces.
DET_TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis maps to RVT and LVT only. SLVT is left to timing repair, which
# uses it only where a path needs it, so the share stays within the limit.
DET_TILE_SYNTH_DONT_USE = $(DET_TILE_DONT_USE) *_ASAP7_75t_SL

DET_TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/det_tile/config.mk \
	WORK_HOME=$(DET_TILE_BUILD) \
	RESULTS_DIR=$(DET_TILE_RESULTS) \
	REPORTS_DIR=$(DET_TILE_REPORTS) \
	LOG_DIR=$(DET_TILE_LOGS) \
	OBJECTS_DIR=$(DET_TILE_BUILD)/objects \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DET_TILE_DONT_USE)'

# Later stages take the netlist as it stands, so their own DONT_USE_CELLS
# never starts synthesis again. det_tile-synth does that when the RTL changes.
DET_TILE_KEEP_SYNTH = -o $(DET_TILE_RESULTS)/1_1_yosys_canonicalize.rtlil \
	-o $(DET_TILE_RESULTS)/1_2_yosys.v -o $(DET_TILE_RESULTS)/1_2_yosys.sdc

# Sessions of the project's own, on one of the tile's databases.
DET_TILE_OPENROAD = DET_TILE_BUILD=$(DET_TILE_BUILD) openroad -no_init -exit -threads $(THREADS)
DET_TILE_GUI = QT_QPA_PLATFORM=offscreen $(DET_TILE_OPENROAD) -gui

DET_TILE_LEF = $(FLOW_HOME)/platforms/asap7/lef
DET_TILE_LEFS = $(DET_TILE_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(DET_TILE_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(DET_TILE_LEF)/fakeram_256x128.lef

.PHONY: det_tile-synth det_tile-floorplan det_tile-place det_tile-congestion \
	det_tile-abstract det_tile-images det_tile-early det_tile-ci det_tile-checks \
	det_tile-cts det_tile-grt det_tile-route det_tile-gds det_tile-eco det_tile-eco2 det_tile-eco-vt det_tile-views \
	det_tile-views-early det_tile-views-same det_tile-clock-leaves

# SYNTHESIS
det_tile-synth:
	$(DET_TILE_ORFS) synth DONT_USE_CELLS='$(DET_TILE_SYNTH_DONT_USE)'
	python3 flow/det_tile/synth_cells.py $(DET_TILE_REPORTS)/synth_stat.txt
	python3 flow/det_tile/vt_share.py $(DET_TILE_RESULTS)/1_2_yosys.v

# FLOORPLAN AND PLACEMENT
det_tile-floorplan: det_tile-synth
	$(DET_TILE_ORFS) $(DET_TILE_KEEP_SYNTH) floorplan

det_tile-place: det_tile-floorplan
	$(DET_TILE_ORFS) $(DET_TILE_KEEP_SYNTH) place
	DET_TILE_ODB=$(DET_TILE_RESULTS)/3_place.odb $(DET_TILE_OPENROAD) flow/det_tile/report_place.tcl \
	  2>&1 | tee $(DET_TILE_LOGS)/3_7_report.log
	python3 flow/det_tile/vt_share.py $(DET_TILE_RESULTS)/3_place.v

# CLOCK TREE, ROUTING, FILL AND GDS
# Each takes the database of the stage before as it stands.
det_tile-cts:
	$(DET_TILE_ORFS) $(DET_TILE_KEEP_SYNTH) cts

det_tile-grt:
	$(DET_TILE_ORFS) $(DET_TILE_KEEP_SYNTH) grt

det_tile-route:
	$(DET_TILE_ORFS) $(DET_TILE_KEEP_SYNTH) route

# The routed partition is kept as 6_final_routed, before any ECO round writes 6_final again, so that
# the top can start on its views while the rounds run.
det_tile-gds:
	rm -f $(DET_TILE_RESULTS)/*_pre_eco.* $(DET_TILE_RESULTS)/*_eco1.* $(DET_TILE_RESULTS)/*_eco2.*
	rm -f $(DET_TILE_RESULTS)/6_final_routed.*
	$(DET_TILE_ORFS) $(DET_TILE_KEEP_SYNTH) finish
	for kind in odb spef gds; do \
	  cp $(DET_TILE_RESULTS)/6_final.$$kind $(DET_TILE_RESULTS)/6_final_routed.$$kind || exit 1; \
	done

# ECO ON THE ROUTED PARTITION
# Each round reads the extracted parasitics before the SDC, so that the port budgets count from the
# register that the sign-off picks (run 5's rounds read them after). Each round keeps the database it
# starts from, with its SDC and SPEF, under a stem of its own, so a round always starts from the same
# result. It writes 6_1_fill.odb again, and the final report and the
# GDS follow from it. $(1) is the stem, $(2) the log, $(3) the setup margin in ps.
define det-tile-eco-round
	test -e $(DET_TILE_RESULTS)/$(1).odb || { \
	  cp $(DET_TILE_RESULTS)/6_1_fill.odb $(DET_TILE_RESULTS)/$(1).odb && \
	  cp $(DET_TILE_RESULTS)/6_1_fill.sdc $(DET_TILE_RESULTS)/$(1).sdc && \
	  cp $(DET_TILE_RESULTS)/6_final.spef $(DET_TILE_RESULTS)/$(1).spef; }
	$(DET_TILE_ORFS) $(DET_TILE_KEEP_SYNTH) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=$(2) \
	  ECO_INPUT=$(1) ECO_SPEF=$(1).spef ECO_SETUP_MARGIN=$(3) ECO_SDC=constraints/det_tile.sdc \
	  ECO_PARASITICS_FIRST=1
	! grep -n "^\[ERROR" $(DET_TILE_LOGS)/$(2).log
	rm -f $(DET_TILE_RESULTS)/6_1_fill.odb
	bash flow/eco_route.sh $(DET_TILE_LOGS) $(2) $(DET_TILE_ORFS) $(DET_TILE_KEEP_SYNTH)
	test $(DET_TILE_RESULTS)/6_1_fill.odb -nt $(DET_TILE_RESULTS)/$(1).odb
	$(DET_TILE_ORFS) $(DET_TILE_KEEP_SYNTH) do-6_report do-gds
endef

# The first round starts from the router's result, and a new first round voids the second.
det_tile-eco:
	rm -f $(DET_TILE_RESULTS)/6_1_fill_eco1.* $(DET_TILE_RESULTS)/6_1_fill_eco2.*
	$(call det-tile-eco-round,6_1_fill_pre_eco,6_0_eco,5)

# The second round starts from the first round's routed result. The first round lost about 6 ps
# between its estimate and the extracted wires of the nets it touched, so this one repairs to 10 ps.
det_tile-eco2:
	rm -f $(DET_TILE_RESULTS)/6_1_fill_eco2.*
	$(call det-tile-eco-round,6_1_fill_eco1,6_0_eco2,10)

# Registers whose output the repair cannot rebuffer, swapped to their SLVT twins on the routed database
# of the second round. No wire changes, so the round needs no route, only its final report and GDS.
det_tile-eco-vt:
	test -e $(DET_TILE_RESULTS)/6_1_fill_eco2.odb || { \
	  cp $(DET_TILE_RESULTS)/6_1_fill.odb $(DET_TILE_RESULTS)/6_1_fill_eco2.odb && \
	  cp $(DET_TILE_RESULTS)/6_1_fill.sdc $(DET_TILE_RESULTS)/6_1_fill_eco2.sdc && \
	  cp $(DET_TILE_RESULTS)/6_final.spef $(DET_TILE_RESULTS)/6_1_fill_eco2.spef; }
	$(DET_TILE_ORFS) $(DET_TILE_KEEP_SYNTH) run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt \
	  ECO_INPUT=6_1_fill_eco2 ECO_SPEF=6_1_fill_eco2.spef ECO_SETUP_MARGIN=10 ECO_SDC=constraints/det_tile.sdc
	! grep -n "^\[ERROR" $(DET_TILE_LOGS)/6_0_eco_vt.log
	test $(DET_TILE_RESULTS)/6_1_fill.odb -nt $(DET_TILE_RESULTS)/6_1_fill_eco2.odb
	$(DET_TILE_ORFS) $(DET_TILE_KEEP_SYNTH) do-6_report do-gds

# Global route of the placed tile, for the congestion over the SRAM column.
# An error under the GUI does not end the session, so the log is searched.
det_tile-congestion:
	DET_TILE_ODB=$(DET_TILE_RESULTS)/3_place.odb $(DET_TILE_GUI) flow/det_tile/congestion.tcl \
	  2>&1 | tee $(DET_TILE_LOGS)/3_8_congestion.log
	! grep -n "ERROR" $(DET_TILE_LOGS)/3_8_congestion.log
	test -s $(DET_TILE_REPORTS)/3_8_congestion_m6.csv

det_tile-images:
	klayout -zz -r flow/det_tile/render.py -rd layout_file=$(DET_TILE_RESULTS)/3_8_place_grt.def \
	  -rd lefs="$(DET_TILE_LEFS)" -rd width=800 -rd height=620 -rd out=$(DET_TILE_REPORTS)/det_tile_placed.png
	klayout -zz -r flow/det_tile/render.py -rd layout_file=$(DET_TILE_RESULTS)/3_8_place_grt.def \
	  -rd lefs="$(DET_TILE_LEFS)" -rd heatmap=$(DET_TILE_REPORTS)/3_8_congestion_m6.csv \
	  -rd width=800 -rd height=620 -rd out=$(DET_TILE_REPORTS)/det_tile_congestion.png

# VIEWS FOR THE TOP
# One session a corner: with several loaded, every view would get the slow
# corner's clock-to-output.
DET_TILE_VIEW_ODB ?= $(DET_TILE_RESULTS)/3_place.odb
DET_TILE_VIEW_SPEF ?=

det_tile-abstract:
	mkdir -p $(DET_TILE_VIEWS)
	for corner in SS FF TT; do \
	  DET_TILE_ODB=$(DET_TILE_VIEW_ODB) DET_TILE_VIEW_SPEF=$(DET_TILE_VIEW_SPEF) DET_TILE_CORNER=$$corner \
	    $(DET_TILE_OPENROAD) flow/det_tile/views.tcl 2>&1 | tee $(DET_TILE_LOGS)/views_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Views of the routed partition, with its extracted parasitics and its GDS.
det_tile-views:
	$(MAKE) --no-print-directory det_tile-abstract DET_TILE_VIEW_ODB=$(DET_TILE_RESULTS)/6_final.odb \
	  DET_TILE_VIEW_SPEF=$(DET_TILE_RESULTS)/6_final.spef

# Views of the routed partition before its ECO rounds, in a build folder of their own. The top's flow
# runs on them up to its GDS while the rounds run, and its ECO, GDS merge and sign-off take the final
# views. The rounds add and resize cells but leave the clock tree, the pins and the abstract's layers
# as they are, so the top's tree is balanced to the same insertion delay; det_tile-views-same compares
# the two abstracts and the views' clock tree paths.
DET_TILE_EARLY = $(BUILD)/det_tile_early

det_tile-views-early:
	$(MAKE) --no-print-directory det_tile-abstract DET_TILE_BUILD=$(DET_TILE_EARLY) \
	  DET_TILE_RESULTS=$(DET_TILE_RESULTS) DET_TILE_VIEW_ODB=$(DET_TILE_RESULTS)/6_final_routed.odb \
	  DET_TILE_VIEW_SPEF=$(DET_TILE_RESULTS)/6_final_routed.spef

det_tile-views-same:
	python3 flow/det_tile/views_same.py $(DET_TILE_EARLY)/views $(DET_TILE_VIEWS)

# CHECKS
det_tile-early:
	signoff run signoff/det_tile.toml --early $(DET_TILE_RESULTS)/3_place.odb

# CI runs the flow through global placement and fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
det_tile-ci: det_tile-synth
	$(DET_TILE_ORFS) $(DET_TILE_KEEP_SYNTH) 3_3_place_gp
	$(MAKE) --no-print-directory det_tile-checks \
	  DET_TILE_CHECK_ODB=$(DET_TILE_RESULTS)/3_3_place_gp.odb DET_TILE_CHECK_PLACED=0

DET_TILE_CHECK_ODB    ?= $(DET_TILE_RESULTS)/3_place.odb
DET_TILE_CHECK_PLACED ?= 1
DET_TILE_CHECK_SDC    ?= constraints/det_tile.sdc constraints/det_tile_func.sdc constraints/det_tile_shift.sdc
DET_TILE_CHECK_CASE   ?=
DET_TILE_CHECK = DET_TILE_ODB=$(DET_TILE_CHECK_ODB) CHECK_CASE=$(DET_TILE_CHECK_CASE) $(DET_TILE_OPENROAD)

det_tile-checks:
	for sdc in $(DET_TILE_CHECK_SDC); do \
	  CHECK_SDC=$$sdc $(DET_TILE_CHECK) flow/det_tile/check_constraints.tcl || exit 1; \
	done
	$(DET_TILE_CHECK) flow/det_tile/check_macros.tcl
	CHECK_PLACED=$(DET_TILE_CHECK_PLACED) $(DET_TILE_CHECK) flow/det_tile/check_supply.tcl

# CLOCK LEAVES
# Every net that drives clock pins, with its sinks, spread and worst slew at the typical corner, so
# that the record shows the tree's margin under the clock-pin slew limit and not only its worst pin.
DET_TILE_CLOCK_ODB ?= $(DET_TILE_RESULTS)/6_final.odb
DET_TILE_CLOCK_SPEF ?= $(DET_TILE_RESULTS)/6_final.spef

det_tile-clock-leaves:
	DET_TILE_ODB=$(DET_TILE_CLOCK_ODB) DET_TILE_SPEF=$(DET_TILE_CLOCK_SPEF) DET_TILE_CORNER=TT \
	  CLOCK_LEAVES_OUT=$(DET_TILE_REPORTS)/clock_leaves_TT.csv \
	  $(DET_TILE_OPENROAD) flow/det_tile/clock_leaves.tcl 2>&1 | tee $(DET_TILE_LOGS)/clock_leaves_TT.log; \
	  test $${PIPESTATUS[0]} -eq 0
	grep -q "^Clock leaves at TT: .* nets, worst slew" $(DET_TILE_LOGS)/clock_leaves_TT.log
