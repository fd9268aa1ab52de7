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

![Placed top level](runs/mimo_detector_placed.png)

The design is not signed off. It has been placed at both levels at full size;
clock trees, routing, GDS and the full sign-off runs are the next work.

## Targets and results

Figures come from commit 9ad121b (partition run 3 and top run 3) unless
the run record says otherwise. Placed timing is at SS (0.63 V, 100 C) with 5% OCV, 28 ps setup
uncertainty, scan flops and clock gates, before clock tree synthesis.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Clock, partition placed | WNS >= -47 ps at 941 ps | -42.6 ps (TNS -17.9 ns) | runs/det_tile_run3.rst |
| Clock, top placed | WNS >= -47 ps at 941 ps | -83.3 ps on one path, all other endpoints met (+19.0 ps on the earlier partition views) | runs/mimo_detector_run3.rst |
| Throughput | >= 354 M tones/s | 354.23 M tones/s | bench run `workload` |
| Latency | <= 48 cycles | 38 cycles, every run | all twelve bench runs |
| SLVT share, partition | <= 28% of cells | 4.3% at placement | runs/det_tile_run3.rst |
| Global route over the SRAM row | no overflow | 0 overflow, 409 nets over the inner SRAM | runs/det_tile_run3.rst |
| Mutants | 26 of 30, 14 of 20 control | partition 26 and 17, top met | `make test` |
| Partition cells | about 25,000 | 107,948 at synthesis, 125,035 placed (8,391 of them scan tie cells) | runs/det_tile_run3.rst |
| Top cells (own logic) | about 12,000 | 13,603 at synthesis, 15,954 placed | runs/mimo_detector_synth.rst |
| Partition outline | 1:1 to 1.5:1, 53% start | 216.4 x 166.1 um core, 1.30:1, 58% placed | runs/det_tile_run3.rst |
| Plain channel | <= 12 um | 10.8 um, empty | runs/mimo_detector_run3.rst |
| Notch | about 23% of the box | 23.4% | runs/mimo_detector_run3.rst |
| Static IR drop | 1% + 2% | not run yet | |
| Hold at FF, flat timing, port budgets | slack >= 0 | not run yet (placed top: -3.3 ps at FF before any hold repair) | |

## Closed and open

Closed in this state:

- Specification, interfaces and review table (doc/).
- Bit-exact reference model and generated cases (model/, tests/cases/).
- Full RTL of both levels, four partitions and 16 SRAMs, with
  `NUM_ENGINES` = 2.
- Self-checking testbench of twelve runs, all passing on RTL at both levels
  through `signoff run --only lock,design,bench`.
- Constraints by mode at both levels, the first budget table in
  doc/budgets.rst.
- Both levels synthesized and placed at full size; the partition within the
  placed timing target.

Open:

- The partition is 4.3 times the planned cell count (see the run record). It
  is over the sign-off size bar of 1.5 times the specification's 50,000 cells,
  and this stands in signoff/pending. The LLR unit's 24 parallel scale
  multipliers (26,792 cells) are the next reduction: a version that shares six
  of them over four cycles has been written and is not integrated yet.
- Mutants: the bar is 26 of 30 and 14 of 20 in control logic; see
  signoff/pending for the current figure.
- Scan chain stitching, clock trees, routing, GDS, views from the routed
  partition, flat timing, power and IR drop, coverage and RTL freeze.
- The top's placed setup misses by 83.3 ps on one path, from `fac_first`
  into `u_factor.port_valid`, whose register stands at the end of a long wire
  with a 786 ps slew. Every other endpoint meets setup. It stands in
  signoff/pending.
- Top hold at FF (-3.3 ps before any repair) on input port registers.
- CI takes about 50 minutes against an aim of 20, most of it the partition's
  synthesis and global placement (21 minutes) and the two mutant runs.

## Building and testing

Tools: the `signoff` command (the project's sign-off, required), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command, which CI runs through .ci/run:

    make test

It runs the model's self-check, regenerates the cases and compares them,
runs `signoff run --only lock,design,bench,mutants` at both levels, takes the
partition through global placement with the flow's own checks, runs
`signoff run --early` at both levels, and holds the placed design to the
floorplan targets. Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates tests/cases from model/make_cases.py |
| `make model` | the model's self-check |
| `make det_tile-place` | partition synthesis, floorplan, power grid and placement |
| `make det_tile-abstract` | partition LEF and Liberty views for the top |
| `make mimo_detector-place` | top synthesis, floorplan, power grid and placement |
| `make check-floorplan` | floorplan targets on the placed databases |
