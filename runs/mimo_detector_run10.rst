Top run 10: each of run 9's misses at its cause
===============================================

Run 10 takes the top from placement to global route on run 9's synthesis and
floorplan and on the previous partition's views (before the shared-multiplier
LLR unit), with the fixes below. Its ECO rounds ran on run 9's routed
database. Nothing of run 10 was routed in detail: the routed top with the new
partition is run 11. Figures at global route are from
``estimate_parasitics -global_routing`` at SS with the flow's SDC read again
after the tree. Threads: 4.

Far pair return stage (setup -32.6 ps)
--------------------------------------

``place.tcl`` found a pair register's level by a three-level search over every
pin of every net around it. Timing-driven global placement keeps its repair
buffers (1,426 and 799 of them in run 9), so the far pair's factor registers
found no partition pin within three cells, and the ``llr_valid`` stages
reached ``u_tile0``'s pin through the shared reset net. Both were clamped to
the far box's bottom edge, and only registers were moved: the reset gate
(``_13679_``, an AND2 of ``llr_valid`` and ``top_rst_n``) and its buffers stayed
at the spine's foot, so the path from ``u_tile3/llr_valid`` ran 190 um down
the spine and back. Legalization then put ``llr_valid_stage[1]`` one row
below the far box, and ``cts_pre.tcl`` gave it the near tap.

We now trace a register's pins through buffers and inverters and at most two
gates (the D side through drivers only), and move the gates and buffers that
serve one register alone with it. ``check_floorplan.py --pair-registers``
holds every pair register of both buses, and each gate that serves it alone,
within 20 um of the mean height of its partition pins; its bad case
(``tests/cases/floorplan_bad_top.def``) has a far ``llr_valid`` register whose
AND gate stands 63 um away and a factor register 45 um from its pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - Pair registers within 20 um of their pins (placed)
     - 492 of 740, worst 273.7 um
     - 740 of 740, worst 1.8 um
   * - ``u_tile3/llr_valid`` to ``llr_valid_stage[1]``, global route, arrival and slack
     - 1482.3 ps, +70.3 ps
     - 1307.8 ps, +245.8 ps
   * - Setup WNS at global route
     - +6.9 ps
     - +4.2 ps (leg paths)

Slew on the spine (49 pins over 320 ps)
---------------------------------------

Most of run 9's slew misses were the far factor lines above. The estimate at
global route saw 1 where sign-off saw 49, so we judge at 80% of the limit.
``place_repair.tcl`` now cuts every wire at 80 um and repairs slew to 80%,
and ``SLEW_MARGIN = 20`` keeps that margin at global route.

.. list-table::
   :header-rows: 1

   * - Figure (SS, global route)
     - Run 9
     - Run 10
   * - Pins over 320 ps
     - 1 (49 at sign-off)
     - 0
   * - Pins over 256 ps
     - 438
     - 6
   * - Wire buffers
     - 1,326
     - 2,558
   * - Overflow
     - 0
     - 0

Hold buffers by class (hold -12.6 ps)
-------------------------------------

Each hold buffer is counted by the source and sink it serves.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 9, tree / global route
     - Run 10, tree / global route
   * - Scan shift (SI pins)
     - 2,377 / 2,500
     - 4 / 12
   * - Input ports to port registers
     - 446 / 554
     - 759 / 760
   * - Merge, entry words to ``llr_data``
     - 62 / 75
     - 0 / 0
   * - Spine, pair stage to root stage
     - 8 / 62
     - 1 / 46
   * - Total
     - 2,893 / 3,191
     - 766 / 820

- Scan shift: 2,429 of run 9's 4,192 scan links joined two clock domains
  (four taps and 16 merge entry gates), and those links carried 2,376 of the
  2,377 scan hold buffers. ``place_scan.tcl`` now gives each gated merge group
  whole to one chain and the ungated leg by bands: 40 links cross domains.
- Top against partitions: ``cts_post.tcl`` balanced the top's late arrivals
  against the partitions' midway ones. It now uses midway arrivals on both
  sides, as the budgets and sign-off do: at global route the top's mean is
  684.9 ps against 674.7 to 682.1 ps for the partitions' registers.
- Input ports are real: the budgets place the outside launch at the top's
  mean arrival with a minimum delay of 0, and the port registers now sit at
  that mean.
- Spine buffers are real: the pair and root stages hang on different taps.

Top ECO (DRT-1231)
------------------

The failing pin's net (a ``scan_en`` buffer net on the SE pin of a merge
flop) was not touched by the ECO. Its old M2 wire ends on a gcell line on the
pin's strip, with the pin's access points on the other side, and the router
raises DRT-1231 when a repair worker's box holds such an end but none of the
pin's access points. ``flow/eco.tcl`` now takes ``ECO_REROUTE``: the
partition's rounds route the changed nets (``touched``), the top's target
routes every signal net again from its kept guides (``all``). A second fault
was found on the way: the ECO session never applied ``DONT_USE_CELLS``, so
its repair used the barred delay cell HB1xp67 as a slew buffer (714 ps of
slew). It now does.

.. list-table::
   :header-rows: 1

   * - Figure (flow SPEF)
     - Run 9 before its ECO
     - ECO with reroute and dont-use
   * - Detailed route
     - DRT-1231 in iteration 2
     - 0 violations in 58 minutes, 14.9 GB
   * - Setup at SS
     - -32.6 ps
     - -100.9 ps
   * - Hold
     - -12.6 ps
     - +6.6 ps
   * - Pins over the slew limit
     - 49
     - 2

The ECO's setup miss is the far ``llr_valid`` detour of run 9, which run 10's
placement no longer has; the ECO timed its new nets without wires (EST-0027),
so its slew buffer made that path slower. The ECO is a stage of run 11.

Power grid (static drop 11.6%)
------------------------------

The grid is derived in the plan (Power grid of the top). The sign-off's drop
check ran on a copy of routed run 9 whose grid pdngen rebuilt with the new
script, since the check needs extracted wiring for its power. The flow's own
analysis now gives each partition its sign-off power and stops below 200 mW
(run 9's counted 12.1 mW, the top's own cells only).

.. list-table::
   :header-rows: 1

   * - Analysis
     - Power
     - VDD
     - VSS
   * - Sign-off ir, run 9
     - 253.5 mW
     - 81.2 mV, 11.6%
     - 57.9 mV, 8.3%
   * - Sign-off ir, new grid on a copy of routed run 9
     - 253.5 mW
     - 8.69 mV, 1.24%
     - 8.75 mV, 1.25%
   * - ``make power-drop``, new grid, placed top
     - 254.0 mW
     - 7.89 mV, 1.13%
     - 7.97 mV, 1.14%

.. image:: mimo_detector_run10_ir_drop_vdd.png

The map above is the flow's analysis of the placed top on VDD, with the four
partitions' current; the worst points lie on the partitions' center lines.

.. image:: mimo_detector_run10_grt_worst_path.png

Not run in run 10: detailed route, drc and lvs on the new grid.
