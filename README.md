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

![Routed top, run 12](runs/mimo_detector_small.png)

Both levels give SIGNOFF PASS: the partition `det_tile` (run 5, 28 checks)
and the top `mimo_detector` (run 12, 28 checks, each partition timed by its
views), and flat timing of both routed levels passes with every partition
port inside its revised budget. Release 1.0 has not been made: the one-run
build from a clean checkout is longer than a working session (see Release
below).

## Targets and results

The figures come from the sign-off runs recorded in runs/signoff.csv at
commit 1a18221: partition run 5 after two ECO rounds and the SLVT swap of six
registers (`signoff run signoff/det_tile.toml --record`, flow of c0df8b0,
runs/det_tile_run5.rst) and top run 12 after its ECO (`signoff run
signoff/mimo_detector.toml -j 8 --record`, flow of 1d85961,
runs/mimo_detector_run12.rst). Flat timing (`make flat-timing`) read both
routed levels with their extracted SPEF at that commit. Timing is at SS
(0.63 V, 100 C) for setup and at every corner for hold, with 5% OCV, 28 ps
setup and 8 ps hold uncertainty.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Clock, partition routed | slack >= 0, every mode and corner | setup +2.7 ps, hold +10.0 ps | runs/det_tile_run5.rst |
| Clock, top routed | slack >= 0, every mode and corner | setup +28.3 ps, hold +10.3 ps | runs/mimo_detector_run12.rst |
| Flat timing | slack >= 0, every port inside its revised budget | func SS +4.9 ps, hold +6.4 ps (func FF), shift met; every port inside, with 118.6 ps (max side) and 24.8 ps (min side) to spare | doc/budgets.rst |
| Throughput | >= 354 M tones/s | 354.23 M tones/s | bench run `workload` |
| Latency | <= 48 cycles | 42 cycles, every run | all twelve bench runs |
| Coverage | 90% of lines and branches | both levels pass the sign-off's coverage check | sign-off runs |
| Mutants | 85% of 30, 70% of 20 control | partition 86.7% and 95%, top 90% and 95% | doc/coverage.rst |
| Static IR drop, partition | <= 1% | 0.37% VDD, 0.55% VSS | runs/det_tile_run5.rst |
| Static IR drop, top | <= 2% | passes the sign-off's ir check at 27 VDD and 28 VSS bumps; the flow's analysis with the partitions' current 1.25% VDD, 1.49% VSS | runs/mimo_detector_run12.rst |
| Slew, capacitance | within Liberty and SDC limits | both levels pass the sign-off's electrical check | sign-off runs |
| Power | | partition 61.03 mW, top 252.4 mW at TT on the workload | runs/signoff.csv |
| Partition cells | 170,000 at most (twice a planned 85,000) | 83,120 at sign-off without buffers and ties, 90,082 at synthesis, 103,562 routed | runs/det_tile_run5.rst |
| Partition outline | 36,700 um2 at most, 53% start | 203.904 x 157.410 um die (32,097 um2), fixed in flow/det_tile/floorplan_outline.tcl | runs/det_tile_run5.rst |
| Top outline | 325,300 um2 at most | 436.752 x 655.830 um bounding box (286,435 um2), notch 23.1% | `make mimo_detector-check-floorplan` |
| Spine, plain channel | about 20 um, <= 12 um | 24.6 um, 10.8 um | `make mimo_detector-check-floorplan` |
| Pair registers | level with their pins | 740 of 740 within 20 um, worst 1.2 um | `make mimo_detector-check-floorplan` |
| DRC, LVS | clean | both levels: sign-off drc, lvs and routing pass | sign-off runs |
| Scan | every chain shifts | 8 of 8 chains at both levels (999 flops a partition chain, 4,521 elements a top chain) | `make scan-sim-det_tile`, `scan-sim-mimo_detector` |

The subsystem is about 350,000 cells rather than the 112,000 first estimated:
the partition measured 99,447 cells with `NUM_ENGINES` at its minimum of 2,
and 83,120 once its LLR unit shares six multipliers over four cycles (the
sign-off counts 341,839 over both levels; about 430,000 instances routed,
without taps and fill). The design is neither padded nor cut.

## Closed and open

Closed in this state:

- Specification, interfaces, review tables (findings T1 to T4 taken up by
  the plan's text), both budget tables with the revision's derivation and
  the flat runs after it, and the integration notes (doc/).
- Bit-exact reference model and generated cases (model/, tests/cases/).
- Full RTL of both levels with the shared-multiplier LLR unit (latency 42
  cycles), in a form that Icarus compiles; the four-state check runs on the
  RTL as written.
- Self-checking bench of twelve runs at both levels; mutant draws at both
  levels over their bars, each survivor accounted for in doc/coverage.rst
  (the engine residual of -512 proved unreachable from the ports).
- The partition from synthesis to GDS at a fixed outline with the revised
  budgets, two scripted ECO rounds that reroute exactly the nets they change,
  and an SLVT swap of six registers on the routed database: SIGNOFF PASS.
- The top rebuilt on the partition's final views: grid derived from the
  partitions' current, pair registers level with their pins, long spine
  wires buffered before routing, scan segments within a clock domain, the
  tree balanced on midway arrivals, the typical corner in every stage and
  the port budgets' reference register picked as the sign-off picks it, and
  its ECO routed clean as a stage of `make signoff`: SIGNOFF PASS.
- Flat timing of both routed levels: PASS, every port of every copy inside
  the revised budgets; the scan links between partitions are left to
  `shift` in `func`, with a netlist check that they feed nothing else.
- `make handoff` on the final databases, the LEF read back (LEF CHECK PASS)
  and the view timing compared with flat timing (runs/handoff_compare_run12.rst).
- Own checks on the final databases: 53 of 53 items.
- CI in four lanes side by side: `.ci/run` in a clean clone of commit
  1aad3b6 with an empty HOME passed all 19 steps in 883 s (14 min 43 s,
  against the 20-minute aim); the CI run on landing commit 9d279fe took
  876 s.

RTL freeze: the RTL of commit 4657c0f is frozen. Later RTL changes, each with
its reason: a497d78 (slot 0's valid as a constant; the sign-off's rtl check),
9ad834b (shared spine buses; the top's global route of run 4), ec0e8b1 (scan
entry registers and lockup latches in the RTL; the top's equiv check),
74aee15 (an assertion that read_slang can elaborate; `make xcheck`),
2272a2d (the LLR unit on six shared multipliers; the partition's size) and
c9dfabc (constructs that Icarus rejects rewritten, each module proved
equivalent; the four-state check).

Open:

- Release 1.0 (below).
- Partition run 5's netlist was synthesized from the RTL of 2272a2d, before
  the rewrite of c9dfabc; the sign-off's rtl and equiv checks pass it against
  the RTL of this commit. A clean build synthesizes the partition from the
  rewritten RTL, which gives a different, equivalent netlist. That netlist
  was taken through global route (setup -3.0 ps at that stage, against
  -13.9 ps for run 5's) but not routed or signed off.
- The partition's views read up to 55.5 ps more setup and 45.6 ps more hold
  slack at its inputs than flat timing (runs/handoff_compare_run12.rst),
  since they are characterized with an ideal input edge; flat timing stays
  the reference for partition ports.
- The partition's ECO rounds read their SDC before the parasitics, so their
  port budgets count from a register picked without wires; they are left so
  that the closed partition rebuilds as it was signed off (the top's round
  reads the parasitics first).
- Weakness: 204 of 576 single-bit faults in Booth rows 0 to 5 of the LLR
  lanes go unseen by the bench in a lane model (none is in a mutant draw).

## Release

Release 1.0 needs `make signoff` once from a clean checkout with build/
empty, then `signoff run --release` at both levels. By this state's stage
times the one-run build takes about 6.4 hours on its critical path (the
partition from synthesis to its views 3.6 h, the top to its ECO 2.0 h, the
top's sign-off 0.8 h; the partition's sign-off, flat timing, hand-off and
own checks run beside them), and the release runs another 50 minutes, more
than a working session holds. It has not been run. The release bars were
run instead on the stage-by-stage databases of partition run 5 and top run
12, at commit 1a18221 with these documents: `signoff run
signoff/det_tile.toml --release` SIGNOFF PASS (29 checks) and `signoff run
signoff/mimo_detector.toml --release` SIGNOFF PASS (30 checks), records in
runs/det_tile_run5.rst and runs/mimo_detector_run12.rst. They do not stand
for release 1.0: partition run 5's netlist comes from the RTL before the
rewrite of c9dfabc (see Open), so a clean build would lay out a different,
equivalent netlist.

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
runs `signoff run --early` at both levels, and holds the placed design to the
floorplan targets. `make signoff` (outside CI, flow/signoff_build.sh)
rebuilds both levels from a clean checkout to GDS with their ECOs and the
partition's views, runs the sign-off at both levels, flat timing, the
hand-off views with the LEF check, the scan simulations and the own checks,
with independent steps side by side; its logs are in build/signoff_build.
Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates tests/cases from model/make_cases.py |
| `make model` | the model's self-check |
| `make det_tile-place` | partition synthesis, floorplan, power grid, placement and scan stitching |
| `make det_tile-gds` | partition clock tree, routing, fill, final report and GDS |
| `make det_tile-eco`, `det_tile-eco2` | the scripted ECO on the routed partition, then a second round on its result, each with its final report and GDS |
| `make det_tile-eco-vt` | registers that the repair cannot rebuffer swapped to their SLVT twins on the routed partition, then its final report and GDS |
| `make det_tile-views` | LEF, Liberty (one session a corner) and GDS of the routed partition for the top |
| `make mimo_detector-place` | top synthesis, floorplan, power grid, placement and scan stitching |
| `make mimo_detector-cts`, `-route`, `-gds` | the top's later stages |
| `make mimo_detector-eco` | the scripted ECO on the routed top, then its final report and GDS |
| `make coverage` | the sign-off's coverage check at both levels |
| `make scan-sim-det_tile`, `scan-sim-mimo_detector` | scan shift simulation through every chain |
| `make flat-timing` | flat timing in sta, one session per corner and mode |
| `make own-checks`, `own-checks-bad`, `xcheck` | SLVT share, floorplan items, scan links, four-state run |
| `make spine-rule-bad`, `spine-rule-good` | the spine's return-rule assertion on a late far pair, and on the real spine |
| `make power-bumps`, `power-bumps-check` | the top's bump feed points for the sign-off, and their check against the layout |
| `make check-floorplan` | floorplan targets on the placed databases |
| `make det_tile-grt`, `mimo_detector-grt` | each level through global route, to judge a run before its detailed route |
| `make power-drop` | the flow's drop analysis of the placed top with the partitions' power, and its check |
| `make handoff` | the hand-off views in build/handoff: the partition's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode, and the assembled top's GDS with the four copies merged, netlist, SPEF and SDC by mode, with a manifest |
| `make handoff-lef-check`, `handoff-compare` | the LEF read back against the routed partition, and the top timed on the views against flat timing |
