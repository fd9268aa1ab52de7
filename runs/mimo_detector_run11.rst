Top run 11: the new partition with run 10's fixes, routed with its ECO
======================================================================

Run 11 assembles four copies of partition run 5 (views after its first ECO
round for placement and routing; the final views, after its second round,
for the GDS merge and the sign-off) with every fix of run 10 and the new
power grid, from synthesis to GDS and the top's ECO. Flow of commits 6ae6925
(placement to routing) and bfd7a60 (ECO), 6 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, floorplan, placement
     - 7 min
     - 9,828 cells at synthesis; die 436.752 x 655.830 um, notch 23.1%;
       pair registers 740 of 740 within 20 um, worst 0.9 um; placed setup
       +6.6 ps, hold -10.2 ps before the tree
   * - Bumps
     -
     - 27 VDD and 28 VSS bumps, 420 and 435 feed points
       (``make power-bumps``, ``power-bumps-check`` passes)
   * - Clock tree and repair
     - 1 min
     - taps balanced to 638.7 to 660.3 ps against the partitions' 649.2 ps;
       setup met, hold +9.9 ps, 559 hold buffers (run 9: about 2,900)
   * - Global route and repair
     - 3 min
     - 0 overflow (M2 5.6%, M3 7.0%); setup +2.4 ps; 35 slew and 5 hold
       buffers
   * - Detailed route
     - 56 min
     - 0 violations, peak 13.3 GB
   * - ECO (flow extraction)
     - 60 min
     - before: setup 0.0 ps, hold +4.4 ps; 15 nets changed, every signal net
       routed again, 0 violations; after: setup +16.0 ps, hold +10.2 ps
   * - Final report
     -
     - the flow's drop analysis with the partitions' power: 8.8 mV, 1.25%

The flow's drop map below counts the four partitions' current at their M6
pins; the worst points lie along their vertical center lines.

.. image:: mimo_detector_routed_ir_drop.png

.. image:: mimo_detector_routed_routing.png

.. image:: mimo_detector_routed_worst_path.png

.. image:: mimo_detector_routed_congestion.png

Sign-off
--------

``signoff run signoff/mimo_detector.toml -j 8 --record`` (75 minutes, drc
57 of them), with each partition timed by its Liberty views: 25 checks pass,
drc, lvs, routing, equiv, rtl, gatesim, crossings, power, clocks, the three
goals (bench rate and latency, die area 286,440 um2) among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 11
   * - Setup, worst over modes and corners
     - -32.6 ps
     - +16.0 ps
   * - Hold
     - -12.6 ps (SS), -9.6 ps (FF)
     - -0.16 ps (SS, 2 endpoints), -6.1 ps (TT, 14), -4.0 ps (FF, 21)
   * - Pins over the slew limit
     - 49
     - 0
   * - Static drop
     - 11.6% VDD, 8.3% VSS
     - passes (2% limit)
   * - Power at TT
     - 253.5 mW
     - 252.5 mW
   * - Top cells at synthesis
     - 9,824
     - 9,824

The hold misses are the top's own input ports (``fac_data`` into
``u_factor.port_data``). The flow repairs hold at the slow and fast corners
only, with 10 ps, and the sign-off also times the typical corner, where these
short port paths come out worst. electrical and ir failed only because their
pending rows from run 9 had nothing left to hold: with the rows removed,
``signoff run signoff/mimo_detector.toml --only lock,electrical,ir`` passes
both (0 pins over the slew limit; drop within 2% at 27 VDD and 28 VSS
bumps). levels failed because the partition's sign-off was running again at
the time; once that run ended with SIGNOFF PASS, ``--only lock,levels``
passes. With those, the top's only miss is hold at its input ports.

Scan simulation (``make scan-sim-mimo_detector``): 8 of 8 chains pass, 4,521
scan elements and 4 lockup latches each. Flat timing: see doc/budgets.rst.

The top's GDS was merged with the partition's GDS from before its SLVT swap;
the swap changes the implant layers of six cells and leaves the views
byte-identical. Not run on this database: ``make handoff`` and the own checks.
