# Mbeya-MIMO soft-output 2x2 MIMO detector

This is the soft-output 2x2 MIMO detector subsystem of a Wi-Fi 7 client, in
ASAP7 at 1.0625 GHz (941 ps). It rotates each data tone's two received samples
by the tone's stored Q^H, runs layered max-log detection for BPSK to 4096-QAM
and hands 24 six-bit LLRs per tone to the LDPC decoder. The partition
`det_tile` is hardened once and placed four times (near and far, R0 and MY)
under the top `mimo_detector`, which holds the spine, the configuration
decoder and the in-order LLR merge. The specification is doc/plan.rst, the
ports and registers are in doc/interface.rst, and doc/design_review.rst keeps
the review findings with the tests that cover them.

![Routed partition](runs/det_tile_routed_routing.png)

![Routed top, run 9](runs/mimo_detector_routed_routing.png)

The design is not signed off. Both levels are routed to GDS and have been
through the full sign-off: the partition `det_tile` passes every check but
size; the top `mimo_detector` fails slack, electrical and static IR drop (see Open).

## Targets and results

Figures come from the RTL and flows of commit db0c557: the partition after
its second ECO round (`signoff run signoff/det_tile.toml -j 8 --record`,
runs/det_tile_run4.rst) and the top's run 9 as routed, before its ECO
(runs/mimo_detector_run5.rst). The top's sign-off ran on the tree of bc7b58b,
which adds bench checks only, and its rtl and equiv checks again on 2fadb35;
later commits change records only. Timing is at SS (0.63 V, 100 C) for setup and
FF for hold, with 5% OCV, 28 ps setup and 8 ps hold uncertainty. Records are
in runs/.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Clock, partition routed | slack >= 0 at 941 ps, every mode and corner | setup +8.6 ps, hold +9.8 ps | runs/det_tile_run4.rst |
| Clock, top routed | slack >= 0 | setup -32.6 ps at SS on 1 of 9,371 endpoints, hold -12.6 ps at SS and -9.6 ps at FF (before the top's ECO) | runs/mimo_detector_run5.rst |
| Flat timing, both levels | slack >= 0 | func SS -22.1 ps, hold -12.6 ps (SS) and -9.6 ps (FF); shift met (+229.3 ps, hold +10.1 ps) | runs/mimo_detector_run5.rst |
| Throughput | >= 354 M tones/s | 354.23 M tones/s | bench run `workload` |
| Latency | <= 48 cycles | 38 cycles, every run | all twelve bench runs |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.6% | `make coverage` |
| Mutants | 85% of 30, 70% of 20 control | partition 86.7% and 85%, top 90% and 95% | sign-off runs |
| Static IR drop, partition | <= 1% | 0.72% | runs/det_tile_run4.rst |
| Static IR drop, top | <= 2% | 11.6% on VDD, 8.3% on VSS, at the 87 and 72 M9 bump points | runs/mimo_detector_run5.rst |
| Power, partition | | 61.27 mW at TT on the workload, four SRAMs at 1.5 mW each | runs/det_tile_run4.rst |
| Power, top | | 253.5 mW at TT, 245.1 mW of it in the four partitions | runs/mimo_detector_run5.rst |
| SLVT share | <= 28% | partition 10.8% routed, top 0.0%, whole design 10.5% | own checks |
| Partition cells | about 25,000 | 99,447 at sign-off without buffers and ties, about 123,000 routed | runs/det_tile_run4.rst |
| Top cells (own logic) | about 12,000 | 9,824 at synthesis, 16,963 routed in the leg and spine rows (4,192 scan flops, 32 lockup latches, about 3,200 hold buffers) | runs/mimo_detector_run5.rst |
| Partition outline | 1:1 to 1.5:1 | 216.4 x 166.1 um core, 1.30:1, 59% routed | runs/det_tile_run4.rst |
| Spine | about 20 um | 24.6 um (floorplan check: 15 to 25 um) | runs/mimo_detector_run5.rst |
| Plain channel | <= 12 um | 10.8 um | `make check-floorplan` |
| Notch | about 23% of the box | 23.2%, die 465.3 x 699.0 um | `make check-floorplan` |
| DRC, LVS, antennas | clean | partition: sign-off drc and lvs pass, 0 antenna violations; top: sign-off drc (658 windows), lvs and routing pass, 0 antenna violations | runs/ |

## Closed and open

Closed in this state:

- Specification, interfaces, review table and budget table (doc/).
- Bit-exact reference model and generated cases (model/, tests/cases/).
- Full RTL of both levels, four partitions and 16 SRAMs, `NUM_ENGINES` = 2,
  with scan chains: eight per partition, and the top's eight through an entry
  register, the four partitions with lockup latches, and the top's own
  segment.
- Self-checking bench of twelve runs, passing at both levels; coverage at both
  levels over 90% (doc/coverage.rst), with every surviving mutant of the last
  draws accounted for there.
- The partition from RTL to GDS with two scripted ECO rounds and the full
  sign-off in both modes at every corner: 26 checks pass; size is open.
- The top routed on M2 to M7 with a spine of one forward and one return bus,
  fill, GDS merged with the four partition copies, a scripted ECO, and the full
  sign-off in both modes at every corner: 23 checks pass, drc, lvs, equiv and
  rtl among them; slack, electrical and ir fail, and levels is open on the
  partition's size.
- Scan shift simulation of every chain on the routed netlists
  (`make scan-sim-det_tile`, `make scan-sim-mimo_detector`), with a
  broken-chain case that fails.
- Flat timing in sta across both levels on the routed databases
  (`make flat-timing`), and the budget tables in doc/budgets.rst.
- Own checks for the SLVT share, utilization, channels and pin sides, the
  four-state simulation of the control outputs after reset, and the spine's
  return rule, each with a bad case that fails.

RTL freeze: the RTL of commit 4657c0f is frozen. Later RTL changes, each with
its reason: a497d78 (slot 0's valid as a constant; the sign-off's rtl check),
9ad834b (shared spine buses; the top's global route of run 4), ec0e8b1 (scan
entry registers and lockup latches in the RTL; the top's equiv check) and
74aee15 (an assertion that read_slang can elaborate; `make xcheck`).

Open, each in signoff/pending with its figure:

- The top misses timing and slew in its own sign-off: setup -32.6 ps on one
  return valid from u_tile3, hold -12.6 ps at SS on the merge FIFOs' scan
  paths, and 49 pins over the slew limit at SS. These are the routed result
  before the top's ECO: `make mimo_detector-eco` repaired them (61 slew and
  326 hold buffers) but its detailed route stopped with DRT-1231, no access
  point on a merge flop's SE pin, so `make signoff` leaves that step out.
- The top's static IR drop is 11.6% on VDD and 8.3% on VSS against its 2%,
  fed at the M9 bump sites over the L. The top's mesh (M8 and M9 straps of
  1.6 um at 21.6 um) is far too thin for the four partitions' 245 mW; a
  denser mesh is the next run.
- Flat timing of both routed levels misses setup by 22.1 ps (the same return
  valid) and hold by 12.6 ps, and 270 port paths use more than the top's half
  of the cycle (doc/budgets.rst). The budgets are to be revised from this run
  and the partition closed again.
- The partition is four times the planned cell count and over the size bar
  of 75,000. A lean LLR unit (six shared multipliers over four cycles) was
  measured: 83,035 cells, latency 42 cycles, but its partition mutant score
  falls to 25 of 30 on a redundant presence mask that no test can reach, so it
  is not integrated.
- One surviving mutant of the top's draw (an engine residual of exactly -512)
  can reach the ports but has no test yet (doc/coverage.rst).
- Icarus does not compile the RTL as written, so `make xcheck` fails on that
  form; the elaborated form passes and runs in CI.
- CI takes about 48 minutes against an aim of 20 (15 of 15 steps passed on
  commit be02859 in a clean clone with an empty HOME); the top-level mutant
  run alone takes 14.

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
