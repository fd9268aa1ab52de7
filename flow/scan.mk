# SCAN SHIFT SIMULATION
SCAN_BUILD   = $(BUILD)/scan_sim
SCAN_THREADS ?= 2
SCAN_KIT     = $(FLOW_HOME)/platforms/asap7
SCAN_LIBERTY = $(foreach vt,RVT LVT SLVT, \
	$(SCAN_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(SCAN_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(SCAN_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(SCAN_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(SCAN_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SCAN_LEF     = $(foreach flavour,R L SL,$(SCAN_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

SCAN_SIM = python3 -B -u flow/scan_sim.py --liberty $(SCAN_LIBERTY) --lef $(SCAN_LEF) \
	--model tb/cells/fakeram_256x128.sv --threads $(SCAN_THREADS)
SCAN_TILE_BENCH = tb/scan/scan_shift.sv tb/scan/det_tile_scan_tb.sv
SCAN_TOP_BENCH  = tb/scan/scan_shift.sv tb/scan/mimo_detector_scan_tb.sv

# A level without its final netlist fails. Point the variables at 3_place.v
# for a check ahead of routing.
SCAN_DET_TILE_NETLIST      ?= $(BUILD)/det_tile/results/6_final.v
SCAN_MIMO_DETECTOR_NETLIST ?= $(BUILD)/mimo_detector/results/6_final.v
SCAN_BAD_NETLIST           ?= tests/cases/scan_det_tile.v

.PHONY: scan-sim-det_tile scan-sim-mimo_detector scan-sim-case scan-sim-bad

scan-sim-det_tile:
	@mkdir -p $(SCAN_BUILD)/det_tile
	$(SCAN_SIM) --top det_tile --bench $(SCAN_TILE_BENCH) --netlist $(SCAN_DET_TILE_NETLIST) \
	  --out $(SCAN_BUILD)/det_tile 2>&1 | tee $(SCAN_BUILD)/det_tile/scan.log; test $${PIPESTATUS[0]} -eq 0

# The top's chains run through the four partitions, so their netlist is read too.
scan-sim-mimo_detector:
	@mkdir -p $(SCAN_BUILD)/mimo_detector
	$(SCAN_SIM) --top mimo_detector --bench $(SCAN_TOP_BENCH) \
	  --netlist $(SCAN_MIMO_DETECTOR_NETLIST) $(SCAN_DET_TILE_NETLIST) \
	  --out $(SCAN_BUILD)/mimo_detector 2>&1 | tee $(SCAN_BUILD)/mimo_detector/scan.log; test $${PIPESTATUS[0]} -eq 0

# Small stitched top and partition: lockup latches, a clock gate, a hold
# buffer and an inverter on the chains.
scan-sim-case:
	@mkdir -p $(SCAN_BUILD)/case
	$(SCAN_SIM) --top mimo_detector --bench $(SCAN_TOP_BENCH) \
	  --netlist tests/cases/scan_mimo_detector.v tests/cases/scan_det_tile.v \
	  --out $(SCAN_BUILD)/case 2>&1 | tee $(SCAN_BUILD)/case/scan.log; test $${PIPESTATUS[0]} -eq 0

# Chain 1 skips a flop and one flop of chain 5 has its scan enable tied low.
# The trace must catch the first and the simulation the second.
scan-sim-bad:
	@mkdir -p $(SCAN_BUILD)/bad
	python3 -B flow/scan_break.py --netlist $(SCAN_BAD_NETLIST) --top det_tile --si-chain 1 --se-chain 5 \
	  --out $(SCAN_BUILD)/bad/det_tile_broken.v
	$(SCAN_SIM) --top det_tile --bench $(SCAN_TILE_BENCH) --netlist $(SCAN_BUILD)/bad/det_tile_broken.v \
	  --out $(SCAN_BUILD)/bad > $(SCAN_BUILD)/bad/scan.log 2>&1; test $$? -eq 1
	@for line in "^chain 1: .*FAIL (.*1 scan flop off the chain" "^chain 5: .*FAIL (.*pattern errors" \
	    "^scan: 6 chains passed, 2 failed$$"; do \
	  grep -q "$$line" $(SCAN_BUILD)/bad/scan.log || \
	    { echo "scan-sim-bad: no line '$$line' in $(SCAN_BUILD)/bad/scan.log"; exit 1; }; \
	done
	@echo "scan-sim-bad: both broken chains failed as intended"
