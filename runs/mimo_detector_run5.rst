mimo_detector runs 5 to 9: a spine that routes
==============================================

Run 4 of the top did not route: global route on M2 to M7 kept 39,043
overflowing gcells in the 20 um spine. Runs 5 to 9 changed the spine's bus
structure, the global placer's view of the spine, the placement of the pair
registers, the scan entry and the spine's width, each from what the run
before it showed. All ran with 4 threads on the views of the routed partition
after its second ECO round.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 5 (RTL of 9ad834b)
     - one forward bus registered at the root and beside each pair, one
       return bus merged beside each pair and at the root
     - 12,132 cells placed, setup +30.5 ps (ideal clock); global route still
       overflowed in 10,831 gcells after 10 extra iterations, all at the
       spine's foot, where the placement peaked at 95%; stopped
   * - 6
     - a partial blockage of 20% over the spine for global placement only,
       which kept the merge out of it
     - root corner at 55% at most; setup +1.3 ps placed; global route with
       0 overflow after 3 extra iterations; detailed route 0 violations after
       6 iterations (57 min, 13 GB); sign-off and flat timing below
   * - 7 and 8 (RTL of ec0e8b1)
     - each pair register level with the partition pins that it serves; the
       scan entry registers and lockup latches in the RTL
     - setup +0.8 ps placed; global route stuck at about 1,300 overflowing
       gcells (1 to 3 tracks each) through the partition's dense pin groups
       after 19 extra iterations; stopped
   * - 9 (spine 24.6 um)
     - the spine widened from 20 to 24.6 um (within the floorplan check's 15
       to 25 um); die 465.3 x 699.0 um, notch 23.2%
     - setup +1.5 ps placed; 2,893 hold buffers at the tree; global route with
       0 overflow after 1 extra iteration (3.85% of the resources), setup
       +6.9 ps after repair

Commands (4 threads)::

    make mimo_detector-place THREADS=4
    make mimo_detector-cts THREADS=4
    make mimo_detector-route THREADS=4
    make mimo_detector-gds THREADS=4
    make mimo_detector-eco THREADS=4        # stopped in detailed route, see below
    signoff run signoff/mimo_detector.toml -j 6 --record
    make flat-timing
    make scan-sim-mimo_detector

Run 6 on the sign-off
---------------------

Run 6 was finished to GDS in a copy of its results and given the full
sign-off, which the machine stopped for lack of memory after five minutes
(15 GB in the sign-off's own process beside a detailed route). The checks it
finished showed the two faults that runs 7 to 9 then fixed. The far pair's
registers stood on the edge of their box nearest the root, 60 to 170 um from
the pins that they drive, and took the near pair's clock tap: setup missed by
83 ps in the top's own timing and by 124.8 ps in flat timing (from
``u_spine.g_pair[1].fac_data_stage[18]`` to ``u_tile3``), with 64 pins over
the 320 ps slew limit. And equiv found 32 of 940 partition inputs different
from the synthesised netlist: the partitions' ``scan_in`` pins, which the
flow had rewired to its own head flops and lockup latches.

Run 9
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis to placement
     - 5 min
     - setup +1.5 ps, hold -2.5 ps with an ideal clock
   * - Clock tree and repair
     - 3 min
     - taps within 14 ps of the 685 ps target (partition pin plus the views'
       283.6 ps), 2,893 hold buffers, 16,504 cells
   * - Global route and repair
     - 2 min
     - 0 overflow after 1 extra iteration, setup +6.9 ps, 298 hold buffers
   * - Detailed route
     - 45 min
     - 0 violations after 5 iterations, 0 antenna violations, 13 GB
   * - Fill, final report, GDS
     - 9 min
     - GDS merged with the four partition copies (``make mimo_detector-check-gds``)

The routed top has 16,963 cells in the leg and spine rows (own floorplan check,
3.0% of those rows): 4,192 scan flops with 8 entry registers, 32 lockup
latches and about 3,200 hold buffers. Clock arrival at SS (late), from the
flow's final report: the partitions' clock pins at 383 to 388 ps, the spine
registers beside the near and far pairs at 672 and 659 ps on average, the leg
at 655 ps and the lockup latches at 662 ps.

ECO
---

``make mimo_detector-eco`` read the routed top with its SPEF, repaired slew
(61 buffers in 58 nets), found no setup violation left, and added 326 hold
buffers; it removed the wires of 402 of the 789 nets that it touched. Its
detailed route stopped in the second iteration (2,411 violations after the
first, 205 after the second) with ``[ERROR DRT-1231] Pin
u_merge.g_tile[0].g_entry[2].entry_word[112]$_DFF_P_/SE does not have access
point``, after 36 minutes. Everything below is the routed result before the
ECO.

Sign-off
--------

``signoff run signoff/mimo_detector.toml -j 6 --record`` on the tree of commit
bc7b58b, alone on the machine (it needs about 15 GB), 88 minutes: SIGNOFF
FAIL, 23 checks pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -32.6 ps at SS in func on 1 of 9,371 endpoints
       (``u_tile3/llr_valid`` into ``u_spine.g_pair[1].llr_valid_stage[1]``);
       hold -12.6 ps at SS, -9.8 ps at TT and -9.6 ps at FF on 18, 60 and 83
       endpoints, the merge FIFOs' scan paths, in both modes
   * - electrical
     - 49 pins over the 320 ps slew limit at SS (worst 445 ps), 2 at TT, 1 at
       FF, in both modes
   * - ir
     - 11.6% drop on VDD (81.2 mV in the middle of u_tile1) and 8.3% on VSS,
       against 2%, fed at 87 and 72 points of the M9 bumps
   * - rtl, equiv
     - errors from a pattern for partition pins in ``[[inserted]]``, which
       takes top ports only; run again with the pattern removed (commit
       2fadb35): both pass, 6 of 6 items each
   * - lvs, routing, grid, macros, placement, structure, crossings, clocks,
       sdc, constrained, exceptions, parasitics, corners, size, design, lock
     - pass
   * - levels
     - failed: the partition's last run (after its second ECO round) predated
       the changes to rtl/spine.sv and rtl/mimo_detector.sv, which its bench
       reads too. The partition's full run was repeated on the tree of
       commit 7393486 (SIGNOFF OPEN, 26 pass, size open, the same figures),
       and ``--only levels`` at the top then gives OPEN: the partition is
       open on size only
   * - bench, coverage, gatesim, power
     - pass; coverage 100% of lines and 99.6% of branches; power 253.5 mW at
       TT, of which 245.1 mW in the four partitions at the 61.27 mW of their
       own run
   * - mutants
     - pass: 90% of 30 and 95% of 20; survivors 14, 25, 27 and 113 of this
       draw, as listed in doc/coverage.rst (6 and 93 now fail the bench)
   * - drc
     - pass on 658 of the die's 3,290 windows (88 minutes)

Flat timing
-----------

``make flat-timing`` on both routed levels (the top before its ECO), one sta
session per corner and mode:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - WNS
     - TNS
     - Worst hold
   * - func SS
     - -22.1 ps
     - -28.5 ps
     - -12.6 ps (-66.7 ps in all)
   * - func FF
     - +192.7 ps
     - 0
     - -9.6 ps (-278.9 ps in all)
   * - shift SS
     - +229.3 ps
     - 0
     - +32.9 ps
   * - shift FF
     - +522.7 ps
     - 0
     - +10.1 ps

The worst setup path is the one that the top's own timing shows, and the
next two (-4.2 and -2.2 ps) run from the far pair's factor registers into
u_tile3 and u_tile2. The mean clock arrival at SS is 614 ps at the top's
registers and 659 to 661 ps at the partitions'. 270 port paths use more than
the top's budget of 456 ps; doc/budgets.rst has the table.

Scan
----

``make scan-sim-mimo_detector`` on the routed top's netlist with the routed
partition's: all 8 chains pass (4,717 to 4,721 flops each, 4 lockup latches,
1,024 pattern bits), 10 minutes.

Pictures: mimo_detector_routed_routing.png, _congestion.png, _clocks.png and
_worst_path.png, from the flow's final report. mimo_detector_routed_ir_drop.png
is the flow's own drop map, fed at its own bump pattern (140 um), not the
sign-off's analysis.
