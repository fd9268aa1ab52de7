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

![Routed top, run 11](runs/mimo_detector_small.png)

The design is not signed off. The partition gives SIGNOFF PASS (28 checks).
The top of run 11, routed with its ECO, passes setup, drc, lvs, routing,
electrical, ir, levels and every other check of its sign-off but slack,
where it misses hold by up to 6.1 ps at its own input ports. Release 1.0 has
not been made.

## Targets and results

Partition figures come from its sign-off on det_tile run 5 after two ECO
rounds and the SLVT swap of six registers (`signoff run signoff/det_tile.toml
--record`: SIGNOFF PASS, RTL of c9dfabc, flow and constraints of commit c0df8b0,
runs/det_tile_run5.rst). Top figures come from its sign-off on run 11 after
its ECO (`signoff run signoff/mimo_detector.toml -j 8 --record`, flow of
bfd7a60, runs/mimo_detector_run11.rst), which times each partition by its
Liberty views. Flat timing (`make flat-timing`) read both routed levels with
their extracted SPEF. Timing is at SS (0.63 V, 100 C) for setup and at every
corner for hold, with 5% OCV, 28 ps setup and 8 ps hold uncertainty.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Clock, partition routed | slack >= 0, every mode and corner | setup +2.7 ps, hold +10.0 ps | runs/det_tile_run5.rst |
| Clock, top routed | slack >= 0 | setup met at every corner; hold -0.16 ps (SS), -6.1 ps (TT), -4.0 ps (FF) on 2 to 21 input-port endpoints | runs/mimo_detector_run11.rst |
| Flat timing | slack >= 0, every port inside its revised budget | func SS +4.9 ps, hold +6.6 ps (FF), shift met; data ports inside with 123.6 ps and 26.7 ps to spare; two scan outputs 14.3 and 2.3 ps over | doc/budgets.rst |
| Throughput | >= 354 M tones/s | 354.23 M tones/s | bench run `workload` |
| Latency | <= 48 cycles | 42 cycles, every run | all twelve bench runs |
| Coverage | 90% of lines and branches | both levels pass the sign-off's coverage check | sign-off runs |
| Mutants | 85% of 30, 70% of 20 control | partition 86.7% and 95%, top 90% and 95% | doc/coverage.rst |
| Static IR drop, partition | <= 1% | passes the sign-off's ir check | runs/det_tile_run5.rst |
| Static IR drop, top | <= 2% | passes the sign-off's ir check at 27 VDD and 28 VSS bumps; flow analysis with the partitions' current 8.8 mV (1.25%) | runs/mimo_detector_run11.rst |
| Slew, capacitance | within Liberty and SDC limits | both levels pass the sign-off's electrical check (run 9: 49 pins over) | sign-off runs |
| Power | | partition 61.03 mW, top 252.5 mW at TT on the workload | runs/det_tile_run5.rst, runs/mimo_detector_run11.rst |
| Partition cells | 170,000 at most (twice a planned 85,000) | 83,120 at sign-off without buffers and ties, 90,082 at synthesis | runs/det_tile_run5.rst |
| Partition outline | 36,700 um2 at most, 53% start | 203.904 x 157.410 um die (32,097 um2), fixed in flow/det_tile/floorplan_outline.tcl | runs/det_tile_run5.rst |
| Top outline | 325,300 um2 at most | 436.752 x 655.830 um bounding box (286,435 um2), notch 23.1% | `make mimo_detector-check-floorplan` |
| Spine, plain channel | about 20 um, <= 12 um | 24.6 um, 10.8 um | `make mimo_detector-check-floorplan` |
| Pair registers | level with their pins | 740 of 740 within 20 um, worst 0.9 um | `make mimo_detector-check-floorplan` |
| DRC, LVS | clean | both levels: sign-off drc, lvs and routing pass | sign-off runs |

The subsystem is about 350,000 cells rather than the 112,000 first estimated:
the partition measured 99,447 cells with `NUM_ENGINES` at its minimum of 2,
and 83,120 once its LLR unit shares six multipliers over four cycles. The
design is neither padded nor cut.

## Closed and open

Closed in this state:

- Specification, interfaces, review tables, both budget tables with the
  revision's derivation and the flat run after it, and the integration notes
  (doc/).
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
- The top's grid derived from the partitions' current, and the flow's drop
  analysis counting the partitions' power and failing below 200 mW.
- The top's pair registers placed level with their pins, long spine wires
  buffered before routing, scan segments kept within a clock domain (scan
  hold buffers from 2,500 to 12), the tree balanced on midway arrivals, and
  the top's ECO routing clean as a stage of `make signoff`.
- `make handoff` with the LEF read back and the view timing compared with
  flat timing; flat timing fails on any port beyond its budget.
- CI in four lanes side by side.

RTL freeze: the RTL of commit 4657c0f is frozen. Later RTL changes, each with
its reason: a497d78 (slot 0's valid as a constant; the sign-off's rtl check),
9ad834b (shared spine buses; the top's global route of run 4), ec0e8b1 (scan
entry registers and lockup latches in the RTL; the top's equiv check),
74aee15 (an assertion that read_slang can elaborate; `make xcheck`),
2272a2d (the LLR unit on six shared multipliers; the partition's size) and
c9dfabc (constructs that Icarus rejects rewritten, each module proved
equivalent; the four-state check).

Open, each in signoff/pending with its figure:

- Top hold at its input ports (`fac_data` into `u_factor.port_data`): -6.1 ps
  at TT on 14 endpoints, -4.0 ps at FF, -0.16 ps at SS. The flow repairs
  hold at the slow and fast corners only; the next ECO round must repair
  against the typical corner too.
- Two scan outputs of `u_tile1` use 14.3 and 2.3 ps more than their `func`
  budget in flat timing, although their paths meet timing (the top's lockup
  latch borrows), so `make flat-timing` fails.
- The view timing of the partition is optimistic at its inputs against flat
  timing (up to 72 ps on setup, measured on run 9's databases), because the
  views are characterized with an ideal input edge; flat timing stays the
  reference for partition ports.
- The own checks and `make handoff` have not been run on run 11 and
  partition run 5 (the scan simulations have: 8 of 8 chains pass at each
  level). The top's GDS was merged with the partition before its SLVT swap
  (the views are byte-identical, the GDS differs in six cells' implant
  layers).
- CI has not been timed in a clean clone in its new form (48 minutes before,
  an estimated 22.5 from the recorded step times).
- Release 1.0 has not been made.
- Design review findings T1 to T4 (doc/design_review.rst) are open; T3 is a
  latency of up to 51 cycles counted from a tone's first offer after a
  symbol sent at one tone every 3 cycles, where the bench counts from
  acceptance.
- Weakness: 204 of 576 single-bit faults in Booth rows 0 to 5 of the LLR
  lanes go unseen by the bench in a lane model (none is in a mutant draw).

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
floorplan targets. `make signoff` (outside CI) rebuilds both levels from a
clean checkout to GDS, runs the sign-off at both levels and the own checks.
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
| `make own-checks`, `own-checks-bad`, `xcheck` | SLVT share, floorplan items, four-state run |
| `make spine-rule-bad`, `spine-rule-good` | the spine's return-rule assertion on a late far pair, and on the real spine |
| `make power-bumps`, `power-bumps-check` | the top's bump feed points for the sign-off, and their check against the layout |
| `make check-floorplan` | floorplan targets on the placed databases |
| `make det_tile-grt`, `mimo_detector-grt` | each level through global route, to judge a run before its detailed route |
| `make power-drop` | the flow's drop analysis of the placed top with the partitions' power, and its check |
| `make handoff` | the hand-off views in build/handoff: the partition's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode, and the assembled top's GDS with the four copies merged, netlist, SPEF and SDC by mode, with a manifest |
| `make handoff-lef-check`, `handoff-compare` | the LEF read back against the routed partition, and the top timed on the views against flat timing |
