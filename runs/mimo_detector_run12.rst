Top run 12: rebuilt on the final views, port budgets picked as sign-off picks them
================================================================================

Run 12 assembles four copies of partition run 5 from its final views (after
the second ECO round and the SLVT swap) for every stage, from synthesis to
GDS and the top's ECO. Flow of commit 1d85961, 8 threads, in a build folder of
its own, then moved to build/mimo_detector.

Cause of run 11's hold miss
---------------------------

Run 11 missed hold by 6.1 ps at TT on ``fac_data`` into
``u_factor.port_data``. The port budgets count from the register nearest the
mean clock arrival (``at_mean_arrival``). With several corners loaded it
names one register for all of them, the one nearest the mean at the worst
corner; the sign-off loads one corner a session and names the register
nearest the mean at that corner. The ECO also read the SDC before the
parasitics, so its register was picked from arrivals without wires:
``u_spine.g_pair[0].llr_data_stage[103]``, whose early arrival at TT was
439.7 ps against 423.1 ps for the sign-off's ``entry_word[74]``. The flow read
those inputs' hold 16.6 ps better than the sign-off (+10.5 against -6.1 ps).
The cts and global-route hooks had the same order, and cts read the SDC
before the tap balance moved every arrival.

Fixes, all in the top's flow and its flow SDC (the sign-off's modes are
unchanged):

- Every stage loads the typical corner as well (flow/mimo_detector/config.mk).
- The ECO reads the parasitics before the SDC; cts reads the SDC again after
  the tap balance, and global route after estimating placement wires.
- constraints/reference_margin.tcl widens every port delay, max up and min
  down, by the largest difference between the flow's reference register and
  the sign-off's at any loaded corner, early or late: 0.7 ps before the tree,
  6.9 ps after the balance, 8.2 ps at global route, 5.8 ps at the ECO.

With the run-11 database and the fixed order the flow read that path at
-5.8 ps (TT), +1.5 ps (SS) and -4.5 ps (FF), within 1.7 ps of the sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, floorplan, placement
     - 6 min
     - 9,828 cells at synthesis; pair registers 740 of 740 within 20 um,
       worst 1.2 um; placed setup +10.2 ps
   * - Clock tree and repair
     - included below
     - taps balanced to 642.6 to 660.7 ps against 649.4 ps; 983 hold
       buffers (run 11: 559), hold +9.9 ps
   * - Global route and repair
     - included below
     - 0 overflow; 18 slew and 42 hold buffers; setup +5.3 ps
   * - Detailed route
     - 37 min (the stage from clock tree to GDS: 51 min)
     - 0 violations, peak 14.4 GB
   * - ECO (flow extraction)
     - 54 min
     - before: setup met, hold -1.4 ps; 90 hold buffers, one Vt swap,
       183 nets changed, every signal net routed again, 0 violations
   * - Final report
     -
     - the flow's drop analysis with the partitions' power (253.1 mW):
       8.7 mV VDD (1.25%), 10.4 mV VSS (1.49%)

Checks on the routed top: ``make mimo_detector-check-floorplan`` FLOORPLAN
PASS (740 of 740 pair registers, worst 1.2 um); ``make power-bumps-check``
PASS (420 VDD and 435 VSS feed points, as in signoff/mimo_detector.toml);
``make scan-sim-mimo_detector`` 8 of 8 chains (4,521 scan elements and 4
lockup latches each); ``make own-checks`` 53 of 53 items; the GDS holds the
final partition GDS in four copies. Flat timing with partition run 5: PASS
(doc/budgets.rst). Hand-off: runs/handoff_compare_run12.rst.

.. image:: mimo_detector_routed_routing.png

.. image:: mimo_detector_routed_worst_path.png

.. image:: mimo_detector_routed_congestion.png

.. image:: mimo_detector_routed_ir_drop.png

.. image:: mimo_detector_routed_clocks.png

Sign-off
--------

``signoff run signoff/mimo_detector.toml -j 8 --record`` (49 minutes, most of
them in drc) at commit 1d85961 plus documents, with each partition timed by its
Liberty views: 28 checks pass, among them drc, lvs, routing, equiv, rtl,
gatesim, crossings, electrical, ir, power, levels and the three goals (bench
rate and latency, die area 286,435 um2). slack failed only on its pending row
from run 11, under which nothing failed any more; the row was removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Setup, worst over modes and corners
     - +16.0 ps
     - +28.3 ps
   * - Hold
     - -0.16 ps (SS), -6.1 ps (TT), -4.0 ps (FF)
     - +10.3 ps
   * - Power at TT
     - 252.5 mW
     - 252.4 mW
   * - Top cells routed
     - 15,205
     - 15,792 (983 hold buffers at the tree, against 559)

The sign-off's exceptions check notes the new ``func`` false path to the
lockup latches' D pins as not proved by itself. Its proof is the project's:
flow/check_scan_links.py (``make own-checks``) shows that each latch drives
only the next partition's ``scan_in``, and the partition's equivalence check
at ``scan_en`` 0, against RTL in which ``scan_in`` is unread, shows that the
partition never reads it in that mode.

Release bars
------------

``signoff run signoff/mimo_detector.toml -j 8 --release`` at commit 1a18221
plus documents, after the partition's own release run had passed: SIGNOFF
PASS, 30 checks, the record's 19 figures and levels among them (341,839 cells
over both levels). A first attempt, run beside the partition's release run,
was stopped by the machine's memory limit (a 16 GB process of the top's run)
and gave no verdict; the top's run alone took 53 minutes.
