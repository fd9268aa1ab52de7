export DESIGN_NAME = det_tile
export PLATFORM    = asap7

# SOURCES
DET_TILE_MODULES = clock_gate sram_256x128 tile_ingress factor_store rotation_unit \
                   candidate_gen metric_engine min_tracker llr_unit det_tile
export VERILOG_FILES       = $(foreach module,$(DET_TILE_MODULES),rtl/$(module).sv)
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = constraints/det_tile.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS
# The stock flow repairs one corner, so both are loaded. The SRAM has only a
# typical view, which serves every corner under the SDC's 10% derate.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# RVT comes first, so flops, ties and clock buffers are RVT. Synthesis maps
# to RVT and LVT only (rules.mk), and timing repair may add SLVT.
export ASAP7_USE_VT            = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 941
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
# The outline, the SRAM column and the pin groups are set by the scripts below.
export PRE_FLOORPLAN_TCL    = flow/det_tile/floorplan_outline.tcl
export POST_FLOORPLAN_TCL   = flow/det_tile/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = flow/det_tile/floorplan_macros.tcl
export PRE_IO_PLACEMENT_TCL = flow/det_tile/floorplan_pins.tcl
export PDN_TCL              = flow/det_tile/pdn.tcl
# The fixed outline in floorplan_outline.tcl was taken at this utilization.
export DET_TILE_UTILIZATION = 53
export DET_TILE_ASPECT      = 1.3
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# PLACEMENT
export PLACE_DENSITY          = 0.58
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = flow/det_tile/place_scan.tcl
export POST_RESIZE_TCL        = flow/det_tile/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = flow/det_tile/place_connect.tcl

# CLOCK TREE
# LVT buffers on M5 and above. Timing is repaired in cts_post.tcl, once the
# SDC has set the port budgets against the built tree.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = flow/det_tile/cts_pre.tcl
export POST_CTS_TCL           = flow/det_tile/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DET_TILE_FLOW_SDC      = constraints/det_tile.sdc
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
export PRE_GLOBAL_ROUTE_TCL  = flow/det_tile/grt_pre.tcl
export SKIP_REPORT_METRICS   = 1
