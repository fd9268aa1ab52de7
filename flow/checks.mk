# PROJECT'S OWN CHECKS
# Each check writes a log and appends its exit status. The summary fails on any FAIL item and on any
# check that did not finish, and no check stops the ones after it.
OWN_CHECKS_BUILD = $(BUILD)/own_checks
OWN_SUMMARY = python3 flow/check_summary.py
OWN_STATUS = echo "exit status $$?" >>

.PHONY: own-checks own-checks-bad xcheck

# FOUR-STATE CHECK
# Icarus runs the bench on the RTL as written and on the RTL as Yosys elaborates it. The muxes of the
# second form pass an unknown select on to their output, so it is the stricter of the two.
XCHECK_FORMS ?= rtl elaborated
XCHECK_BUILD = $(OWN_CHECKS_BUILD)/xcheck

xcheck:
	@rm -rf $(XCHECK_BUILD) && mkdir -p $(XCHECK_BUILD)
	for form in $(XCHECK_FORMS); do \
	  python3 flow/check_four_state.py --form $$form --out $(XCHECK_BUILD)/$$form \
	    > $(XCHECK_BUILD)/xcheck_$$form.log 2>&1; $(OWN_STATUS) $(XCHECK_BUILD)/xcheck_$$form.log; \
	done
	@$(OWN_SUMMARY) --title XCHECK $(foreach form,$(XCHECK_FORMS),$(XCHECK_BUILD)/xcheck_$(form).log)

# FINAL LAYOUTS
# SLVT share, floorplan and four-state check on the final netlists and databases of both levels.
# A missing file fails its check.
OWN_PARTITION_NETLIST ?= $(BUILD)/det_tile/results/6_final.v
OWN_TOP_NETLIST       ?= $(BUILD)/mimo_detector/results/6_final.v
OWN_PARTITION_ODB     ?= $(BUILD)/det_tile/results/6_final.odb
OWN_TOP_ODB           ?= $(BUILD)/mimo_detector/results/6_final.odb
OWN_FINAL = $(OWN_CHECKS_BUILD)/final

own-checks:
	@rm -rf $(OWN_FINAL) && mkdir -p $(OWN_FINAL)
	python3 flow/det_tile/vt_share.py --partition $(OWN_PARTITION_NETLIST) --top-netlist $(OWN_TOP_NETLIST) \
	  > $(OWN_FINAL)/slvt_share.log 2>&1; $(OWN_STATUS) $(OWN_FINAL)/slvt_share.log
	$(FLOORPLAN_CHECK) --stage final --level partition --settings flow/det_tile/config.mk \
	  --odb $(OWN_PARTITION_ODB) > $(OWN_FINAL)/floorplan_det_tile.log 2>&1; \
	  $(OWN_STATUS) $(OWN_FINAL)/floorplan_det_tile.log
	$(FLOORPLAN_CHECK) --stage final --level top --pair-registers --settings flow/mimo_detector/config.mk \
	  --odb $(OWN_TOP_ODB) > $(OWN_FINAL)/floorplan_mimo_detector.log 2>&1; \
	  $(OWN_STATUS) $(OWN_FINAL)/floorplan_mimo_detector.log
	python3 flow/check_scan_links.py --netlist $(OWN_TOP_NETLIST) \
	  > $(OWN_FINAL)/scan_links.log 2>&1; $(OWN_STATUS) $(OWN_FINAL)/scan_links.log
	for form in $(XCHECK_FORMS); do \
	  python3 flow/check_four_state.py --form $$form --out $(OWN_FINAL)/xcheck_$$form \
	    > $(OWN_FINAL)/xcheck_$$form.log 2>&1; $(OWN_STATUS) $(OWN_FINAL)/xcheck_$$form.log; \
	done
	@$(OWN_SUMMARY) $(OWN_FINAL)/slvt_share.log $(OWN_FINAL)/floorplan_det_tile.log \
	  $(OWN_FINAL)/floorplan_mimo_detector.log $(OWN_FINAL)/scan_links.log \
	  $(foreach form,$(XCHECK_FORMS),$(OWN_FINAL)/xcheck_$(form).log)

# BAD INPUTS
# Each case must fail, and with the lines it was made for. The four-state case skips the reset by a
# plusarg and runs on the RTL as written.
OWN_BAD = $(OWN_CHECKS_BUILD)/bad

own-checks-bad:
	@rm -rf $(OWN_BAD) && mkdir -p $(OWN_BAD)
	python3 flow/det_tile/vt_share.py --partition tests/cases/own_slvt_partition.v \
	  --top-netlist tests/cases/own_slvt_top.v > $(OWN_BAD)/slvt_top.log 2>&1; test $$? -eq 1
	@for line in "PASS  SLVT share det_tile: 10.0%" "FAIL  SLVT share mimo_detector: 66.7%" \
	    "PASS  SLVT share whole design: 14.0%" "SLVT FAIL (1 failed)"; do \
	  grep -qxF -e "$$line, limit 28%" -e "$$line" $(OWN_BAD)/slvt_top.log || \
	    { echo "SLVT-heavy top: no line '$$line'"; exit 1; }; \
	done
	python3 flow/det_tile/vt_share.py --partition $(OWN_BAD)/missing.v \
	  --top-netlist tests/cases/own_slvt_top.v > $(OWN_BAD)/slvt_missing.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  SLVT share det_tile: unreadable netlist, .*No such file" $(OWN_BAD)/slvt_missing.log
	$(FLOORPLAN_CHECK) --stage final --level top --settings flow/mimo_detector/config.mk \
	  --odb $(OWN_BAD)/missing.odb > $(OWN_BAD)/floorplan_missing.log 2>&1; test $$? -eq 2
	grep -q "^FAIL  unreadable input: .*missing.odb does not exist" $(OWN_BAD)/floorplan_missing.log
	$(FLOORPLAN_CHECK) --stage final --level top --settings tests/cases/own_floorplan_final_top.mk \
	  --def tests/cases/own_floorplan_final_top.def --lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	  --lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef --lef tests/cases/floorplan_bad_tile.lef \
	  > $(OWN_BAD)/floorplan_final_top.log 2>&1; test $$? -eq 1
	@for line in "FAIL  spine channel: 8.640 um" "FAIL  use of the leg and spine rows: 15 cells" \
	    "FAIL  pins on the leg's west edge: 21 of 22" "      misplaced: obs_valid" "FLOORPLAN FAIL (3 failed)"; do \
	  grep -qF -- "$$line" $(OWN_BAD)/floorplan_final_top.log || \
	    { echo "final top case: no line '$$line'"; exit 1; }; \
	done
	python3 flow/check_scan_links.py --netlist tests/cases/scan_links_bad.v --chains 2 \
	  > $(OWN_BAD)/scan_links.log 2>&1; test $$? -eq 1
	@for line in "FAIL  scan_entry[0..1]: a load other than u_tile0/scan_in" \
	    "FAIL  scan_lockup_tile1[0..1]: a load other than u_tile1/scan_in" \
	    "FAIL  scan_lockup_tile2: 1 link cells, 2 expected" \
	    "FAIL  scan_lockup_tile3[0..1]: a load other than u_tile3/scan_in" \
	    "FAIL  scan_lockup_tile2 phase: 1 latches, 2 expected" "SCAN-LINKS FAIL (5 failed)"; do \
	  grep -qxF -- "$$line" $(OWN_BAD)/scan_links.log || { echo "scan links case: no line '$$line'"; exit 1; }; \
	done
	python3 flow/check_scan_links.py --netlist tests/cases/scan_lockup_phase_bad.v --chains 2 \
	  > $(OWN_BAD)/scan_lockup_phase.log 2>&1; test $$? -eq 1
	@for line in "FAIL  scan_lockup_tile1[0..1]: a latch not open while clk is low" \
	    '      \scan_lockup_tile1[0]$$_DLATCH_P_: DHLx1_ASAP7_75t_R, open while clk is high (0 buffers and inverters on its clock)' \
	    '      \scan_lockup_tile2[1]$$_DLATCH_N_: DLLx1_ASAP7_75t_R, open while clk is high (2 buffers and inverters on its clock)' \
	    '      \scan_out[0]$$_DLATCH_N_: CLK comes from clock_gate on net clk_gated, not from the port clk' \
	    '      \scan_out[1]$$_DFF_P_: DFFHQNx1_ASAP7_75t_R is not a latch of the kit' \
	    "PASS  scan_lockup_tile3[0..1]: each open while clk is low" "SCAN-LINKS FAIL (3 failed)"; do \
	  grep -qxF -- "$$line" $(OWN_BAD)/scan_lockup_phase.log || { echo "lockup phase case: no line '$$line'"; exit 1; }; \
	done
	python3 flow/check_scan_links.py --netlist $(OWN_BAD)/missing.v > $(OWN_BAD)/scan_links_missing.log 2>&1; \
	  test $$? -eq 1
	grep -q "^FAIL  .*missing.v: .*No such file" $(OWN_BAD)/scan_links_missing.log
	python3 flow/check_four_state.py --form rtl --out $(OWN_BAD)/xcheck_no_reset --plusarg +skip_reset \
	  > $(OWN_BAD)/xcheck_no_reset.log 2>&1; test $$? -eq 1
	@for output in obs_ready fac_ready llr_valid; do \
	  grep -q "^FAIL  xcheck rtl $$output: [0-9]* unknown of" $(OWN_BAD)/xcheck_no_reset.log || \
	    { echo "skipped reset: $$output did not fail"; exit 1; }; \
	done
	printf 'PASS  stray: an item\n' > $(OWN_BAD)/unfinished.log
	$(OWN_SUMMARY) $(OWN_BAD)/unfinished.log > $(OWN_BAD)/summary_unfinished.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  unfinished: did not finish, verdict missing" $(OWN_BAD)/summary_unfinished.log
	$(MAKE) --no-print-directory check-floorplan-bad MIMO_DETECTOR_BUILD=$(OWN_BAD)
	python3 flow/det_tile/views_same.py tests/cases/views_same/early tests/cases/views_same/final \
	  > $(OWN_BAD)/views_same.log 2>&1; test $$? -eq 1
	@for line in "FAIL  abstract: 1 lines differ, first at line 6" \
	    "FAIL  FF max clock tree path: 260.0 before, 264.5 after (+4.5 ps, limit 3)" "VIEWS FAIL (2 failed)"; do \
	  grep -qxF -- "$$line" $(OWN_BAD)/views_same.log || { echo "views case: no line '$$line'"; exit 1; }; \
	done
	python3 flow/det_tile/views_same.py tests/cases/views_same/early $(OWN_BAD)/missing \
	  > $(OWN_BAD)/views_same_missing.log 2>&1; test $$? -eq 2
	grep -q "^FAIL  unreadable view: .*No such file" $(OWN_BAD)/views_same_missing.log
	@echo "own-checks-bad: every bad case failed as intended"
