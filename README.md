# Mbeya-MIMO soft-output 2x2 MIMO detector

This is the soft-output 2x2 MIMO detector subsystem of a Wi-Fi 7 client, in
ASAP7 at 1.0625 GHz (941 ps). It rotates each data tone's two received samples
by the tone's stored Q^H, runs layered max-log detection for BPSK to 4096-QAM
and hands 24 six-bit LLRs per tone to the LDPC decoder. The partition
`det_tile` is hardened once and placed four times (near and far, R0 and MY)
under the top `mimo_detector`, which holds the spine, the configuration
decoder and the in-order LLR merge. The specification is doc/plan.rst, the
ports and registers are in doc/interface.rst, the port budgets in
doc/budgets.rst, the notes for placing the partition in a chip in
doc/integration.rst, and doc/design_review.rst keeps the review findings with
the tests that cover them.

![Routed top, release 1.1](runs/release_1.1_top_small.png)

Release 1.1 is the layout that `make signoff` built in one run from a clean
clone of commit 401b9cd, with build/ empty, in 4 h 02 min (14,516 s, every
step passed). Both levels' sign-off runs with `--record` gave SIGNOFF PASS:
the partition with 28 checks, rtl and clocks among them, and the top with
29, levels among them. Its record is committed at 8290cf7, and
runs/release_1.1.rst has the steps, the closure through the rounds and the
figures beside release 1.0's. **Release 1.1 is signed off:** `make release`
on 8290cf7 gave SIGNOFF PASS with `--release` at both levels (the partition
with 29 checks, the top with 30), with signoff/pending empty, and `.ci/run`
passed on it in a clean clone with an empty HOME (19 of 19 steps, 1,165 s).

The shift mode now times `scan_en` into every SE pin and clock gate at both
levels, and the reset bypass in test mode (doc/plan.rst, Clocking). The
build of that change, `make signoff` from a clean clone of 35d7b4a with
build/ empty (runs/build_35d7b4a.rst), is not released. The partition gave
SIGNOFF PASS with the same figures as release 1.1, also after its `scan_en`
budget in `shift` moved from 6000 to 6500 ps (da221b7). The top first failed
electrical at one pin (`wire9375/A`, 395 ps of slew against 320 ps); the
slew stage of e0b5cf3 (`make mimo_detector-eco-slew`) buffered that net on
the routed top, and the top's sign-off at bd34080 then gave **SIGNOFF PASS** (29 checks, electrical and drc among them).
Flat timing passes (func SS +6.3 ps, hold +6.1 ps at FF, `scan_en` +471.9 ps
at SS end to end). Release 1.1 stays the signed-off release.

Release 1.0 (merged at 6dbbf22, runs/release_1.0.rst) was built
the same way from 6b22615 in 3 h 40 min. It was not signed off: the
partition failed rtl, since synthesis named the rotation unit's unpacked
register arrays after their first element and the comparison paired 176
registers wrongly, and the top failed levels with it. The builds of 5b148fe
and 86e8bd3 (runs/build_5b148fe.rst, runs/build_86e8bd3.rst) stopped in
the partition's ECO steps; their faults are fixed in aba8406, 5e20bc9 and
401b9cd.

## Targets and results

The figures come from the build of 401b9cd for release 1.1: the sign-off
runs `signoff run signoff/det_tile.toml -j 4 --record` and `signoff run
signoff/mimo_detector.toml -j 12 --record` of `make signoff`, recorded in
runs/signoff.csv at commit 8290cf7, and the build's own steps (flat timing,
scan simulation, own checks). Timing is at SS (0.63 V, 100 C) for setup and
at every corner for hold, with 5% OCV, 28 ps setup and 8 ps hold
uncertainty.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Clock, partition routed | slack >= 0, every mode and corner | setup +8.8 ps, hold +10.1 ps (FF) | partition sign-off |
| Clock, top routed | slack >= 0, every mode and corner | setup +32.1 ps, hold +9.6 ps (FF) | top sign-off |
| Flat timing | slack >= 0, every port inside its revised budget | func SS +6.4 ps, hold +6.2 ps (func FF), shift met; every port inside, with 96.4 ps (max side) and 21.0 ps (min side) to spare | `make flat-timing` |
| Throughput | >= 354 M tones/s | 354.23 M tones/s | bench run `workload` |
| Latency | <= 48 cycles | 42 cycles, every run | all twelve bench runs |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.6% | sign-off's coverage check (the partition's figures from its `--release` run) |
| Mutants | 85% of 30, 70% of 20 control | partition 86.7% and 95%, top 90% and 95% | sign-off's mutants check (the partition's figures from its `--release` run), doc/coverage.rst |
| Static IR drop, partition | <= 1% | 0.45% | partition sign-off |
| Static IR drop, top | <= 2% | 1.59% at 27 VDD and 28 VSS bumps, copper pillars at a 60 um pitch | top sign-off |
| Slew, capacitance | within Liberty and SDC limits | both levels pass the electrical check | sign-off runs |
| Power | | partition 61.33 mW, top 253.61 mW at TT on the workload | runs/signoff.csv |
| Partition cells | 170,000 at most (twice a planned 85,000) | 84,713 at sign-off without buffers and ties, 91,937 at synthesis, 105,094 placed | partition sign-off |
| Partition outline | 36,700 um2 at most, 53% start | 203.904 x 157.410 um die (32,097 um2), 60.3% used | partition sign-off |
| Top outline | 325,300 um2 at most | 436.752 x 655.830 um bounding box (286,435 um2), 15,746 cells placed | top sign-off |
| DRC, LVS | clean | both levels: drc, lvs and routing pass | sign-off runs |
| RTL against layout | the final netlist matches the RTL | both levels pass (partition 7 of 7, top 6 of 6) | sign-off's rtl check |
| Scan | every chain shifts | 8 of 8 chains at both levels (999 flops a partition chain, 4,521 elements a top chain) | `make scan-sim-det_tile`, `scan-sim-mimo_detector` |
| Release bars | SIGNOFF PASS at both levels | SIGNOFF PASS with `--release` at both levels (29 and 30 checks) | runs/release_1.1.rst |

The subsystem is about 350,000 cells rather than the 112,000 first estimated:
the partition measured 99,447 cells with `NUM_ENGINES` at its minimum of 2,
and 84,713 once its LLR unit shares six multipliers over four cycles (the
sign-off counts 348,211 over both levels). The design is neither padded nor
cut.

The build of 35d7b4a with the top's slew stage of e0b5cf3 (runs/build_35d7b4a.rst),
where it differs from release 1.1: the sign-off runs with `--record` at
bd34080 (the partition's at 5fa6d16, with da221b7's budget), recorded in
runs/signoff.csv, flat timing and `make scan-enable-report` on the same
databases.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Clock, top routed | slack >= 0, every mode and corner | setup +61.4 ps, hold +10.2 ps (FF); `shift` setup at SS +687.7 ps (`scan_en` into `u_tile3`) | top sign-off |
| Slew, capacitance | within Liberty and SDC limits | both levels pass the electrical check (the top after its slew stage; before it, `wire9375/A` read 395 ps against 320 ps) | sign-off runs |
| Scan enable in `shift` | slack >= 0, 30% of the period at the top's port | partition setup +421.1 ps (SS), hold +15.3 ps (FF); top +2,985.7 ps and +23.4 ps to its scan flops, +689.4 ps and +952.7 ps into the partitions' views | `make scan-enable-report` |
| Reset bypass in `shift` | slack >= 0 | hold +103.0 ps (FF), setup met with over 6 ns (before the slew stage) | sta on the routed top |
| Flat timing | slack >= 0, every port inside its budget | func SS +6.3 ps, hold +6.1 ps (func FF), shift SS +471.9 ps; every port inside, with 92.5 ps (max side, `u_tile3/scan_out[5]` in func; `u_tile3/scan_en` 93.2 ps in shift) and 18.8 ps (min side) to spare | `make flat-timing` |
| Power | | partition 61.33 mW, top 253.60 mW at TT | runs/signoff.csv |
| Top cells | | 15,557 placed (the slew buffer added), 9,359 logic; worst slew now 273.6 ps at `_12391_/A2` (func SS) | top sign-off |

## Closed and open

Closed:

- Specification, interfaces, review tables (findings T1 to T4 taken up by
  the plan's text), both budget tables with the revision's derivation and
  the flat runs after it, and the integration notes (doc/).
- Bit-exact reference model and generated cases (model/, tests/cases/).
- Full RTL of both levels with the shared-multiplier LLR unit (latency 42
  cycles), in a form that Icarus compiles; the four-state check runs on the
  RTL as written.
- Self-checking bench of twelve runs at both levels; mutant draws at both
  levels over their bars, each survivor accounted for in doc/coverage.rst.
  After release 1.0 the `isolated` case gained tones that put Booth rows 0
  to 5 of every LLR lane on rounding ties, so every stuck-at fault there is
  seen (model/booth_faults.py; doc/coverage.rst).
- A lockup latch open while `clk` is high changes `scan_out` only before the
  first rising edge of `clk`, where the specification leaves it free, and no
  shifted bit, since in the RTL the partitions drive their `scan_out` low
  and in zero-delay simulation such a latch shifts the same bits. The scan
  link check fails it by its cell and clock, and CI runs that check on the top's
  synthesized netlist; with that fault in a clone of 8d66bb1, `.ci/run`
  failed that step alone (doc/coverage.rst, Phase of the lockup latches).
- `make signoff` builds both levels in one run (4 h 02 min for the build
  of 401b9cd, 3 h 40 min for release 1.0): the top is built on the routed
  partition's views while the partition's ECO rounds run, and its ECO takes
  the final views (the abstracts before and after the rounds are compared
  and were equal, the clock tree paths within 0.2 ps).
- The faults of the builds after release 1.0, fixed at their cause and shown
  in the build of 401b9cd: a free-running register that the tree builder
  hung 86 um from its branch buffer now gets a leaf buffer of its own
  (clocks passes; `make det_tile-clock-leaves` lists 972 clock nets at TT,
  worst 49.0 ps, none above 50 ps); the ECO routes again every net whose
  pin's access point moved, with pin access in a session of its own; and the
  ECO's detailed route runs in a session of its own and is tried again with
  the net of a pin that the router finds without access (the partition's
  first round needed one retry; its second round and the top's 90 changed
  nets routed at the first try, without the every-net fallback).
- Release 1.1 (8290cf7): SIGNOFF PASS with `--release` at both
  levels. Its build, of 401b9cd: SIGNOFF PASS in the `--record` runs,
  flat timing PASS, scan 8 of 8 chains at both levels, LEF check PASS, own
  checks 53 of 53 (runs/release_1.1.rst).
- Hand-off views from the build (`make handoff`, LEF CHECK PASS),
  integration notes and both budget tables.
- CI: `.ci/run` passed in a clean clone of 8290cf7 (release 1.1's record)
  with an empty HOME: 19 of 19 steps in 1,165 s (19 min 24 s), run beside
  the release bars; and in a clean clone of the tree of e5a0a66 (taken
  before its last edit of runs/build_35d7b4a.rst, which CI does not read)
  with an empty HOME: 19 of 19 steps in 847 s; and in a clean clone of
  767a8fb with an empty HOME: 19 of 19 steps in 817 s; and in a clean clone
  of 355324f with an empty HOME: 20 of 20 steps in 881 s.

- The top's slew stage (e0b5cf3, `make mimo_detector-eco-slew`, part of
  `make signoff`): on the build of 35d7b4a it buffered `net6425`, and the
  top's sign-off at bd34080 gave SIGNOFF PASS, 29 checks
  (runs/build_35d7b4a.rst).
- Scan enable and reset bypass timed in `shift` at both levels and in flat
  timing (fe8ef05, 35d7b4a, da221b7): `shift` holds only `test_mode`, and
  `make scan-enable-report` shows `scan_en`'s worst paths to the scan flops,
  the clock gates and the partitions at SS, TT and FF, where the constraints
  of 9108ae0 had no path (runs/build_35d7b4a.rst). Both sign-offs time them:
  the partition passes with them, and the top's `shift` slack passes.

RTL freeze: the RTL of commit 4657c0f is frozen. Later RTL changes, each with
its reason: a497d78 (slot 0's valid as a constant; the sign-off's rtl check),
9ad834b (shared spine buses; the top's global route of run 4), ec0e8b1 (scan
entry registers and lockup latches in the RTL; the top's equiv check),
74aee15 (an assertion that read_slang can elaborate; `make xcheck`),
2272a2d (the LLR unit on six shared multipliers; the partition's size),
c9dfabc (constructs that Icarus rejects rewritten, each module proved
equivalent; the four-state check) and 7d49c47 (the rotation unit's pipeline
registers in variables of their own; the sign-off's rtl check on release
1.0).

Open:

- The partition's views read more slack at its inputs than flat timing (in
  release 1.0 up to 52.0 ps setup and 26.6 ps hold over a port group,
  runs/handoff_compare_release_1.0.rst; in release 1.1 up to 50.1 ps setup
  and 29.0 ps hold, runs/release_1.1.rst). The characterization drops the
  SDC's derates and writes scalar checks; flat timing stays the reference
  for partition ports until views that bound it are released.
- The build of 35d7b4a is not released: the release bars (`signoff run
  --release`) were not run on it. Its top is signed off only with the slew
  stage of e0b5cf3, which a future build runs after the round; no full
  build has run since the flow SDC of bd34080 stopped timing `rst_n`'s setup
  through the bypass.
- Weakness: the `scan_en` nets of both levels are chains of fanout buffers
  (29 from the partition's pin, 43 from the top's port to `u_tile3`), about
  3 ns each at SS, since the flow gives `scan_en` no delay target at 941 ps.
  They meet the 10 ns clock with the partition's budget at 6500 ps; a
  layout run with a target would shorten them.
- The partition and the top carry no spare cells yet.
- The lockup latch phase part of the scan link check has run on
  synthesized top netlists only (CI's and the faulty copy's); no routed top
  has been built since it was added, so `make own-checks` has not run it on
  one.
- Release 1.2 (views that bound flat timing, spare cells at both levels) is
  deferred. Its builds and fixes were made on a branch that is not part of
  this repository, so none of them is recorded or claimed here.
- Weakness: in the LLR lanes of this release, 2 single-bit faults of Booth
  row 7 and 120 of row 8 stay unseen by the bench in the lane probe
  (doc/coverage.rst).

## Release

Release 1.0 was made as the plan for it asks: `make signoff` once from a
clean checkout with build/ empty, then `signoff run --release` at both
levels. The build ran from 01:18 to 04:59 UTC. Its two sign-off steps stopped
at once, since the script asked the sign-off to record and apply the release
bars in one run, which it refuses; we fixed the script and ran both steps as
it now runs them, on the same build. The records and the pending list were
committed (341318c) and the release bars run on them:

- `signoff run signoff/det_tile.toml -j 4 --release` (05:10 to 05:45):
  SIGNOFF FAIL, 28 checks pass (the record check among them), rtl fails
  with its pending row shown as open.
- `signoff run signoff/mimo_detector.toml -j 8 --release` (05:10 to 06:05),
  run beside the partition's: SIGNOFF FAIL on levels and record. That run
  is not valid. The partition's release run emptied build/signoff/det_tile
  as it started, so the top found no partition run, counted no power for
  the partitions (8.26 mW against the recorded 252.85 mW) and saw no judged
  GDS. We ran it again alone.
- `signoff run signoff/mimo_detector.toml -j 12 --release` (06:06 to 06:48):
  SIGNOFF FAIL, 29 checks pass (the record check among them), levels fails
  with its pending row shown as open, since the partition's run says FAIL.

runs/release_1.0.rst has the steps with their times, the closure of the
partition's rounds, both levels' figures, flat timing and what was not run.
Release 1.1 follows the same plan with `make release`, which runs the
partition's release bars and then the top's, and stops if the record or the
pending list differs from the commit; runs/release_1.1.rst has its build.

## Building and testing

Tools: the `signoff` command (the project's sign-off, required), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command, which CI runs through .ci/run:

    make test

It runs the model's self-check, regenerates the cases and compares them,
runs `signoff run --only lock,design,bench,mutants,coverage` at both levels,
the own checks on their bad inputs, the scan cases, the spine rule and the four-state run,
takes the partition through global placement with the flow's own checks,
runs `signoff run --early` at both levels, holds the placed design to the
floorplan targets, and checks the scan links and the phase of the lockup
latches on the top's synthesized netlist. `make signoff` (outside CI, flow/signoff_build.sh)
rebuilds both levels from a clean checkout to GDS with their ECOs and the
partition's views, runs the sign-off at both levels with `--record`, flat
timing, the hand-off views with the LEF check and their comparison with flat
timing, the partition's clock leaf report, the scan simulations and the own
checks, with independent steps side by side and fixed thread counts (4 h 02
min on 15 cores for the build of 401b9cd, with 6 GB of 47 GB left at its
least, sampled every 15 s); its logs are in
build/signoff_build, and `python3 flow/release_summary.py` tables them. Once
the record is committed, `make release` applies the release bars at both
levels, the partition first and the top once the partition's run has ended
(flow/release_bars.sh; it stops if the record or the pending list differs
from the commit). Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates tests/cases from model/make_cases.py |
| `make model` | the model's self-check |
| `make det_tile-place` | partition synthesis, floorplan, power grid, placement and scan stitching |
| `make det_tile-gds` | partition clock tree, routing, fill, final report and GDS |
| `make det_tile-eco`, `det_tile-eco2` | the scripted ECO on the routed partition, then a second round on its result, each with its detailed route in a session of its own (tried again with the net of a pin that the router finds without access), its final report and GDS |
| `make det_tile-eco-vt` | registers that the repair cannot rebuffer swapped to their SLVT twins on the routed partition, then its final report and GDS |
| `make det_tile-clock-leaves` | every clock net of the routed partition with its sinks, spread and worst slew at TT (build/det_tile/reports/clock_leaves_TT.csv) |
| `make det_tile-views` | LEF, Liberty (one session a corner) and GDS of the routed partition for the top |
| `make det_tile-views-early`, `det_tile-views-same` | the same views of the routed partition before its ECO rounds, for the top's early stages, and their comparison with the final views |
| `make mimo_detector-place` | top synthesis, floorplan, power grid, placement and scan stitching |
| `make mimo_detector-cts`, `-route`, `-gds` | the top's later stages |
| `make mimo_detector-eco` | the scripted ECO on the routed top (the changed nets and the nets on pins whose access point moved are routed in a session of their own, tried again with the net of a pin without access, every net again if that fails), then its final report and GDS |
| `make mimo_detector-eco-slew` | the slew stage after it: one buffer on each net whose extracted wire leaves a pin over its slew limit, only the changed nets routed again, then the final report and GDS; with no pin over the limit it changes nothing |
| `make mimo_detector-small-image` | the small picture of the routed top |
| `make coverage` | the sign-off's coverage check at both levels |
| `make scan-sim-det_tile`, `scan-sim-mimo_detector` | scan shift simulation through every chain |
| `make flat-timing` | flat timing in sta, one session per corner and mode |
| `make scan-enable-report` | `scan_en`'s worst setup and hold paths on each routed level in `shift` at SS, TT and FF, to the scan flops, the clock gates and, at the top, the partitions (build/scan_enable) |
| `make own-checks`, `own-checks-bad`, `xcheck` | SLVT share, floorplan items, scan links and lockup latch phase, four-state run |
| `make spine-rule-bad`, `spine-rule-good` | the spine's return-rule assertion on a late far pair, and on the real spine |
| `make power-bumps`, `power-bumps-check` | the top's bump feed points for the sign-off, and their check against the layout |
| `make check-floorplan` | floorplan targets on the placed databases |
| `make det_tile-grt`, `mimo_detector-grt` | each level through global route, to judge a run before its detailed route |
| `make power-drop` | the flow's drop analysis of the placed top with the partitions' power, and its check |
| `make handoff` | the hand-off views in build/handoff: the partition's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode, and the assembled top's GDS with the four copies merged, netlist, SPEF and SDC by mode, with a manifest |
| `make handoff-lef-check`, `handoff-compare` | the LEF read back against the routed partition, and the top timed on the views against flat timing |
