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

The design is not signed off. The partition `det_tile` has been taken to GDS
and through the full sign-off; the top `mimo_detector` has its scan chains and
clock tree but does not route yet (see Open).

## Targets and results

Figures come from the RTL and flows of commit 4657c0f (the partition's RTL
is unchanged since 9ad121b): partition run 4 (routed, one ECO round,
`signoff run signoff/det_tile.toml -j 8 --record`) and the top after its
clock tree. Timing is at SS (0.63 V, 100 C) for setup and FF for
hold, with 5% OCV, 28 ps setup and 8 ps hold uncertainty. Records are in
runs/.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Clock, partition routed | slack >= 0 at 941 ps, every mode and corner | setup -5.75 ps at SS func on 3 of 17,297 endpoints, hold +4.9 ps, shift met | runs/det_tile_run4.rst |
| Clock, top | slack >= 0 | after the tree: setup -10.4 ps, hold +9.8 ps (top alone, estimated wires); not routed | runs/mimo_detector_run4.rst |
| Flat timing, both levels | slack >= 0 | SS func -106.8 ps (scan_in into u_tile0), FF hold -41.4 ps, shift met | runs/mimo_detector_run4.rst |
| Throughput | >= 354 M tones/s | 354.23 M tones/s | bench run `workload` |
| Latency | <= 48 cycles | 38 cycles, every run | all twelve bench runs |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.5% | `make coverage` |
| Mutants | 26 of 30, 14 of 20 control | met at both levels | `make test` |
| Static IR drop, partition | <= 1% | 0.72% on VDD, 0.70% on VSS | runs/det_tile_run4.rst |
| Static IR drop, top | <= 2% | not run (no routed top) | |
| Power, partition | | 61.26 mW at TT on the workload, four SRAMs at 1.5 mW each | runs/det_tile_run4.rst |
| SLVT share | <= 28% | partition 10.8% routed | runs/det_tile_run4.rst |
| Partition cells | about 25,000 | 99,447 at sign-off without buffers and ties, 122,819 routed | runs/det_tile_run4.rst |
| Top cells (own logic) | about 12,000 | 19,987 after the tree (6,016 scan flops, 1,286 clock buffers) | runs/mimo_detector_run4.rst |
| Partition outline | 1:1 to 1.5:1 | 216.4 x 166.1 um core, 1.30:1, 59% routed | runs/det_tile_run4.rst |
| Plain channel | <= 12 um | 10.8 um | runs/mimo_detector_run3.rst |
| Notch | about 23% of the box | 23.4% | runs/mimo_detector_run3.rst |
| DRC, LVS, antennas, partition | clean | router 0, sign-off drc and lvs pass, 0 antenna violations | runs/det_tile_run4.rst |

## Closed and open

Closed in this state:

- Specification, interfaces, review table and budget table (doc/).
- Bit-exact reference model and generated cases (model/, tests/cases/).
- Full RTL of both levels, four partitions and 16 SRAMs, `NUM_ENGINES` = 2,
  with scan chains: eight per partition, and the top's eight through the four
  partitions with lockup latches.
- Self-checking bench of twelve runs, passing at both levels; coverage at both
  levels over 90% (doc/coverage.rst).
- The partition from RTL to GDS, with the full sign-off run in both modes at
  every corner: 22 checks pass (drc, lvs, routing, electrical, clocks, power,
  ir, gatesim, equiv, mutants among them).
- Scan shift simulation of every chain on the routed partition's netlist
  (`make scan-sim-det_tile`), with a broken-chain case that fails.
- Flat timing in sta across both levels (`make flat-timing`) and the first
  budget table "before" in doc/budgets.rst.
- Own checks for the SLVT share, utilization, channels and pin sides, and the
  four-state simulation of the control outputs after reset, each with a bad
  case that fails (`make own-checks-bad`).

RTL freeze: the RTL of commit 4657c0f is frozen. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Open, each in signoff/pending with its figure:

- The top does not route. About 2,670 nets cross from the leg into the
  20 um spine against some 950 vertical tracks on M3, M5 and M7, and global
  route on M2 to M7 still overflowed in 39,043 gcells after 25 extra
  iterations. The spine's width, the top's layer limit of M7 and the number
  of forward and return lines cannot all stand; the plan's floorplan is to be
  revised (a wider spine, or one forward bus tapped at each pair and a
  narrower return path). So the top has no detailed route, GDS, full sign-off,
  IR run or scan shift simulation yet.
- Partition setup misses by 5.75 ps on 3 endpoints after one ECO round.
- The sign-off's rtl check reports one register, `g_engine[0].u_engine.valid_s0`,
  with a different next state; its cause is not found.
- The partition is four times the planned cell count and over the size bar
  of 75,000. A lean LLR unit (six shared multipliers over four cycles) was
  measured: 83,035 cells, latency 42 cycles, but its partition mutant score
  falls to 25 of 30 on a redundant presence mask that no test can reach, so it
  is not integrated.
- Flat timing misses setup from `scan_in` into u_tile0's first scan flop
  (-106.8 ps) and from `fac_first` (-67.6 ps), and hold at FF on `fac_ready`
  and the merge output (-41.4 ps), all on the top side before its routing.
- Icarus does not compile the RTL as written, so `make xcheck` fails on that
  form; the elaborated form passes and runs in CI.
- CI takes about 42 minutes against an aim of 20 (its last run on commit
  593220d passed all 14 steps); the top-level mutant run alone takes 14.

## Building and testing

Tools: the `signoff` command (the project's sign-off, required), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command, which CI runs through .ci/run:

    make test

It runs the model's self-check, regenerates the cases and compares them,
runs `signoff run --only lock,design,bench,mutants,coverage` at both levels,
the own checks on their bad inputs, the scan cases and the four-state run,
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
| `make coverage` | the sign-off's coverage check at both levels |
| `make scan-sim-det_tile`, `scan-sim-mimo_detector` | scan shift simulation through every chain |
| `make flat-timing` | flat timing in sta, one session per corner and mode |
| `make own-checks`, `own-checks-bad`, `xcheck` | SLVT share, floorplan items, four-state run |
| `make check-floorplan` | floorplan targets on the placed databases |
