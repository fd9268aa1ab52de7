export DESIGN_NAME = mimo_detector
export PLATFORM    = asap7

# SOURCES
# det_tile is not read: synthesis takes it as a black box from its Liberty view.
MIMO_DETECTOR_MODULES = clock_gate reset_sync obs_ingress config_decoder factor_ingress spine \
                        llr_merge mimo_detector
export VERILOG_FILES      = $(foreach module,$(MIMO_DETECTOR_MODULES),rtl/$(module).sv)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = det_tile
export SDC_FILE           = constraints/mimo_detector.sdc

# PARTITION AND SRAM VIEWS
# The partition's views are written from its placed database. DET_TILE_VIEWS moves them for a trial run.
DET_TILE_VIEWS       ?= build/det_tile/views
export DET_TILE_LEF   = $(DET_TILE_VIEWS)/det_tile.lef
export DET_TILE_SLOW  = $(DET_TILE_VIEWS)/det_tile_SS.lib
export DET_TILE_FAST  = $(DET_TILE_VIEWS)/det_tile_FF.lib
export DET_TILE_TYP   = $(DET_TILE_VIEWS)/det_tile_TT.lib
export SRAM_LIB       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(DET_TILE_LEF)
export ADDITIONAL_LIBS = $(DET_TILE_SLOW)

# CORNERS
# The SRAM's view is loaded so that the SDC's derate on it names a cell at this level too.
export CORNER         = WC
# Every stage repairs at the typical corner too: run 11, repaired at slow and fast only, missed hold at
# typical on its factor inputs.
export CORNERS        = slow typical fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DET_TILE_SLOW) $(SRAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(DET_TILE_TYP) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DET_TILE_FAST) $(SRAM_LIB)

# SYNTHESIS
export ASAP7_USE_VT           = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_CANONICALIZE_TCL = flow/mimo_detector/synth_keep.tcl

# FLOORPLAN
# The outline follows the partition's abstract, so it is computed in the floorplan session.
export PRE_FLOORPLAN_TCL   = flow/mimo_detector/outline.tcl
export POST_FLOORPLAN_TCL  = flow/mimo_detector/floorplan.tcl
export FOOTPRINT_TCL       = flow/mimo_detector/pins.tcl
export MACRO_PLACEMENT_TCL = flow/mimo_detector/macros.tcl
export PDN_TCL             = flow/mimo_detector/pdn.tcl
export PARTITION_HALO_X    = 1.08
export PARTITION_HALO_Y    = 0.54
export MACRO_ROWS_HALO_X   = $(PARTITION_HALO_X)
export MACRO_ROWS_HALO_Y   = $(PARTITION_HALO_Y)
export SPINE_WIDTH         = 24.6
export CHANNEL_WIDTH       = 10.8

# PLACEMENT
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = flow/mimo_detector/place_ports.tcl
export POST_GLOBAL_PLACE_TCL  = flow/mimo_detector/place.tcl
export POST_DETAIL_PLACE_TCL  = flow/mimo_detector/place_repair.tcl
export SETUP_SLACK_MARGIN     = 0
# Slew is repaired to 80% of the limit here and at global route (see place_repair.tcl).
export SLEW_MARGIN            = 20

# CLOCK TREE
# LVT buffers on M5 and above, as in the partition. Timing is repaired in cts_post.tcl, once the SDC has
# set the port budgets against the built tree.
export CTS_BUF_LIST              = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL               = flow/mimo_detector/cts_pre.tcl
export POST_CTS_TCL              = flow/mimo_detector/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING    = 1
export MIMO_DETECTOR_FLOW_SDC    = constraints/mimo_detector.sdc
export HOLD_SLACK_MARGIN         = 10

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = flow/mimo_detector/grt_pre.tcl
export SKIP_REPORT_METRICS   = 1

# FINAL REPORT AND GDS
# The platform gives M8 and M9 no resistance, and the drop analysis stops without it. The analysis runs
# at the typical supply of the sign-off's power corner, with each partition's power from its own run
# and the sign-off's bump feed points, and stops if its power is below IR_POWER_FLOOR_MW.
export PRE_FINAL_REPORT_TCL  = flow/mimo_detector/final_rc.tcl
export PWR_NETS_VOLTAGES     = VDD 0.70
export IR_DROP_LAYER         = M6
export DET_TILE_POWER_RECORD = runs/signoff.csv
export IR_SOURCES_CONFIG     = signoff/mimo_detector.toml
export IR_POWER_FLOOR_MW     = 200
export POST_FINAL_REPORT_TCL = flow/mimo_detector/clock_report.tcl

# The partition's GDS is merged once it exists. Until then its cell stays empty in the top's GDS, which
# mimo_detector-gds reports as a failure, and a later run of only the merge takes it in.
DET_TILE_GDS = $(DET_TILE_VIEWS)/det_tile.gds
ifneq ($(wildcard $(DET_TILE_GDS)),)
export ADDITIONAL_GDS = $(DET_TILE_GDS)
else
export GDS_ALLOW_EMPTY = det_tile
endif
