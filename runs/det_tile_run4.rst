det_tile run 4: scan, clock tree, routing and GDS
=================================================

Run 4 took the partition of commit 9ad121b's RTL from its floorplan to GDS
with the flow of commits 80262f4 and 2cba244: scan chains stitched by location,
the clock tree with the SRAMs on the register tree, global and detailed
routing on M2 to M6, fill and GDS. The full sign-off ran on the routed
database (the flow's own result), then an ECO stage repaired what it found.

Commands (8 threads)::

    make det_tile-place THREADS=8
    make det_tile-gds THREADS=8
    signoff run signoff/det_tile.toml -j 8
    make scan-sim-det_tile

The first CTS pass ran with the flow SDC of 80262f4, where the clock gates'
test enables took the worst setup slack (-76 ps before the false path). The
run was stopped after CTS and restarted at global route with 2cba244.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Global placement, scan stitching, repair
     - 27 min
     - 8 chains of 1,048 and 1,049 flops, tie cells 8,439 to 40, WNS -47.3 ps, TNS -15.8 ns
   * - Clock tree and repair
     - 24 min
     - 1,795 hold buffers, leaves at about 380 ps, clock gates at 112 ps
   * - Global route and repair
     - 41 min
     - 0 overflow (M2 47.8%, M3 34.6%, M4 24.7%), 216 hold buffers, WNS -36.0 ps
   * - Detailed route
     - 57 min
     - 0 violations after 6 iterations, 0 antenna violations, peak 35 GB
   * - Fill, final report, GDS
     - 6 min
     - 59% utilization, 122,819 cells, SLVT 10.8%

Sign-off on the routed database
-------------------------------

``signoff run signoff/det_tile.toml -j 8``, before the ECO: SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -6.3 ps at SS in func, 13 of 17,297 endpoints, -31.3 ps in all;
       hold +4.9 ps; every other mode and corner met
   * - electrical
     - 20 to 29 pins over the 320 ps slew limit in the LLR unit (worst
       369 ps at FF); scan_out[3] to [6] without a port buffer
   * - structure
     - test_mode unread inside the partition (now listed under allow)
   * - rtl
     - 1 of 8,908 registers differs: ``g_engine[0].u_engine.valid_s0``
   * - size
     - 99,447 cells without buffers and ties, against 75,000 (pending)
   * - clocks
     - mean arrival 318 ps at SS, port registers within 36 ps of it,
       clock slew at most 45 ps
   * - power, ir
     - 61.26 mW at TT on the workload; 0.72% drop on VDD, 0.70% on VSS
   * - drc, lvs, routing, grid, macros, placement
     - pass
   * - bench, coverage, mutants, gatesim, equiv, crossings
     - pass
   * - record
     - no row yet in runs/signoff.csv

The scan shift simulation on 6_final.v passed every chain (1,048 and
1,049 flops, 1,024 pattern bits each).

Pictures: det_tile_routed_routing.png, det_tile_routed_congestion.png,
det_tile_routed_clocks.png and det_tile_routed_worst_path.png, scaled from the
flow's final images.

ECO and sign-off again
----------------------

``make det_tile-eco`` (flow/det_tile/eco.tcl) read the routed database with
its extracted SPEF, gave the scan outputs their own port buffers, repaired
slew (9 buffers) and setup with 5 ps of margin, hold with 10 ps (53 buffers),
legalized with the untouched cells locked, removed the wires of the 206 nets
it touched, and routed again (0 violations after 4 iterations, 35 minutes).
Its first result kept the port's name on two internal nets, which the written
netlist read as loops; the structure check and the scan shift simulation both
failed on it, and the script now renames such a net first.

``signoff run signoff/det_tile.toml -j 8 --record`` after the ECO: 24 checks
pass, electrical and structure among them. Still failing: setup -5.75 ps at
SS in func on 3 of 17,297 endpoints (-11.7 ps in all, LLR unit digit to sum
paths), and the rtl check's one register ``g_engine[0].u_engine.valid_s0``.
Size stays open. The figures are in runs/signoff.csv.

Second ECO round
----------------

``make det_tile-eco2`` ran the same script on the first round's routed result
and its SPEF, with a setup margin of 10 ps, since the first round had lost
about 6 ps between its estimate and the extracted wires. It found 33 setup
endpoints and 26 hold endpoints, resized 25 cells (20 of them threshold
swaps), swapped the pins of 2 and added 26 hold buffers. The script found no
wire on the 140 nets that it touched, so it removed none; the router then
reported 687 violations in its first pass and 0 after its sixth (22 minutes,
35 GB at 8 threads, 35 minutes for the whole stage), and the sign-off's
routing and lvs checks pass on the result. Why the wires were not found on
this database is not known.

``signoff run signoff/det_tile.toml -j 8 --record`` after the second round
(RTL of commit a497d78): SIGNOFF OPEN, 26 checks pass and size is open at
99,447 cells. Setup is +8.6 ps and hold +9.8 ps over every mode and corner.
The rtl check passes, after the RTL change that writes slot 0's valid as a
constant; the first run after the round failed only on the pending row of
that check, since removed. Power is 61.27 mW at TT (10.48 mW of it in the
clock), the drop 0.72%, the mean clock arrival 318 ps at SS with 67 ps of
skew. Mutants: 26 of 30 caught and 17 of 20 in control logic, inside the
targets; the seven survivors are listed in doc/coverage.rst. The figures are
in runs/signoff.csv.

det_tile_routed_ir_drop.png is the flow's own static drop map of the result
after the second round (scaled from its final report). It feeds the grid from
the flow's own bump pattern and so shows up to 20 mV; the sign-off's figure of
0.72% (5.0 mV) feeds the grid at the partition's M6 supply pins, as the top
does.
