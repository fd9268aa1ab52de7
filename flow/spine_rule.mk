# SPINE RETURN RULE
# The top's bench is built from the design's file list, once on the far-late spine and once on
# rtl/spine.sv, and both builds take the workload run. The far-late spine must stop that run at the
# return rule's assertion, and rtl/spine.sv must pass it.
SPINE_RULE_BUILD = $(BUILD)/spine_rule
SPINE_RULE_PATCH = tests/cases/spine_far_late.patch
SPINE_RULE_CASE = $(SPINE_RULE_BUILD)/spine_far_late.sv
SPINE_RULE_SPINE = rtl/spine.sv
SPINE_RULE_RUN = +test=workload +case=workload
SPINE_RULE_THREADS = 4
SPINE_RULE_TIMEOUT = 120
SPINE_RULE_MODELS = tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/fakeram_256x128.sv

.PHONY: spine-rule-bad spine-rule-good

# The clock period on the first line and the bench and design files on the second, with
# rtl/spine.sv replaced by the first argument. The run must be one of the design's bench runs.
SPINE_RULE_INPUTS = python3 -c 'import json, sys; \
  design = json.load(open("designs/mimo_detector.json")); \
  "rtl/spine.sv" in design["files"] or sys.exit("rtl/spine.sv is not in the design files"); \
  sys.argv[2] in design["bench"]["plusargs"] or sys.exit("run " + sys.argv[2] + " is not a bench run"); \
  files = [sys.argv[1] if name == "rtl/spine.sv" else name for name in design["files"]]; \
  print(design["clocks"][0]["period_ns"]); \
  print(" ".join(design["bench"]["files"] + files))'

# BENCH BUILD AND RUN
# $(1) names the folder and $(2) is the spine. The run's exit status is appended to its log.
define spine-rule-bench
	rm -rf $(SPINE_RULE_BUILD)/$(1) && mkdir -p $(SPINE_RULE_BUILD)/$(1)
	$(SPINE_RULE_INPUTS) $(2) "$(SPINE_RULE_RUN)" > $(SPINE_RULE_BUILD)/$(1)/inputs.txt || \
	  { echo "spine-rule-$(1): FAIL, the design's bench inputs cannot be read"; exit 1; }
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(SPINE_RULE_THREADS) -Wno-fatal \
	  --top-module mimo_detector_tb -Mdir $(SPINE_RULE_BUILD)/$(1)/obj -o bench \
	  $(SPINE_RULE_MODELS) $$(sed -n 2p $(SPINE_RULE_BUILD)/$(1)/inputs.txt) \
	  > $(SPINE_RULE_BUILD)/$(1)/build.log 2>&1 || \
	  { echo "spine-rule-$(1): FAIL, Verilator stopped, see $(SPINE_RULE_BUILD)/$(1)/build.log"; exit 1; }
	timeout $(SPINE_RULE_TIMEOUT) $(SPINE_RULE_BUILD)/$(1)/obj/bench $(SPINE_RULE_RUN) \
	  +period_ns=$$(sed -n 1p $(SPINE_RULE_BUILD)/$(1)/inputs.txt) > $(SPINE_RULE_BUILD)/$(1)/run.log 2>&1; \
	  echo "exit status $$?" >> $(SPINE_RULE_BUILD)/$(1)/run.log
endef

# FAR-LATE SPINE
# The case is rtl/spine.sv with the patch applied, so it follows every change to the real spine, and a
# patch that no longer applies fails the target.
$(SPINE_RULE_CASE): $(SPINE_RULE_SPINE) $(SPINE_RULE_PATCH)
	mkdir -p $(@D)
	patch -s -o - $(SPINE_RULE_SPINE) $(SPINE_RULE_PATCH) > $@.new && mv $@.new $@

# The assertion is matched by the line of the RETURN RULE's assert in the case file and by the
# spine's instance. A bench verdict, a time-out or a clean exit means that it did not fire.
spine-rule-bad: $(SPINE_RULE_CASE)
	$(call spine-rule-bench,bad,$(SPINE_RULE_CASE))
	@log=$(SPINE_RULE_BUILD)/bad/run.log; \
	line=$$(awk '/RETURN RULE/ { rule = 1 } rule && /assert \(/ { print NR; exit }' \
	  $(SPINE_RULE_CASE)); \
	status=$$(sed -n 's/^exit status //p' $$log); \
	if [ -z "$$line" ]; then echo "spine-rule-bad: FAIL, no RETURN RULE assertion in $(SPINE_RULE_CASE)"; exit 1; fi; \
	if [ "$$status" = 124 ]; then echo "spine-rule-bad: FAIL, the run timed out after $(SPINE_RULE_TIMEOUT) s"; exit 1; fi; \
	if grep -q "BENCH PASS" $$log; then echo "spine-rule-bad: FAIL, the bench passed"; exit 1; fi; \
	if grep -q "BENCH FAIL" $$log; then \
	  echo "spine-rule-bad: FAIL, the bench stopped first: $$(grep -B1 'BENCH FAIL' $$log | head -1)"; exit 1; fi; \
	if [ "$$status" = 0 ]; then echo "spine-rule-bad: FAIL, the run exited cleanly"; exit 1; fi; \
	grep -q "%Error: $(notdir $(SPINE_RULE_CASE)):$$line: Assertion failed in mimo_detector_tb.dut.u_spine" $$log || \
	  { echo "spine-rule-bad: FAIL, the run stopped otherwise (exit status $$status), see $$log"; exit 1; }; \
	echo "spine-rule-bad: PASS, $$(grep -m1 'Assertion failed' $$log)"

# REAL SPINE
spine-rule-good:
	$(call spine-rule-bench,good,$(SPINE_RULE_SPINE))
	@log=$(SPINE_RULE_BUILD)/good/run.log; \
	status=$$(sed -n 's/^exit status //p' $$log); \
	if [ "$$status" != 0 ]; then echo "spine-rule-good: FAIL, exit status $$status, see $$log"; exit 1; fi; \
	if grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; then \
	  echo "spine-rule-good: FAIL, see $$log"; exit 1; fi; \
	grep -q "^BENCH PASS$$" $$log || { echo "spine-rule-good: FAIL, no BENCH PASS in $$log"; exit 1; }; \
	echo "spine-rule-good: PASS, $$(grep '^FIGURE tone_rate_mtps' $$log)"
