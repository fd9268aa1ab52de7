Partition run 5: shared-multiplier LLR unit, revised budgets, fixed outline
===========================================================================

Run 5 takes the partition from synthesis to GDS again with the LLR unit that
shares six multipliers over four cycles, the revised port budgets
(doc/budgets.rst) and the outline fixed at 203.904 x 157.410 um, then closes
it in two scripted ECO rounds and an SLVT swap of six registers; a third round
was tried and withdrawn. Flow of commit 6cd8956 to c0df8b0 (the ECO
stages), 8 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 7 min
     - 90,082 cells (83,120 without buffers and ties), 11,009.6 um2 of cells
   * - Floorplan, global placement, scan, repair
     - 20 min
     - 53% at the fixed outline; 7,992 scan flops in 8 chains of 999; WNS
       -52.2 ps, TNS -26.2 ns (engine paths, as in run 4)
   * - Clock tree and repair
     - 21 min
     - 2,895 hold buffers; WNS -37.8 ps, TNS -0.91 ns; hold -60 ps left on
       the ``scan_in`` paths
   * - Global route and repair
     - 18 min
     - 0 overflow (M2 48.7%, M3 35.0%, M4 27.8%); WNS -13.8 ps, TNS -28.8 ps;
       64 hold buffers; hold -68 ps on ``scan_in``
   * - Detailed route
     - 48 min
     - 0 violations after the sixth iteration, peak 30.3 GB
   * - ECO round 1 (5 ps setup margin)
     - 37 min
     - 19 slew buffers, 41 Vt swaps, 20 pin swaps, 91 hold buffers; 282 nets
       changed and routed, 103,127 wires kept
   * - ECO round 2 (10 ps)
     - 37 min
     - 42 resized (38 Vt), 35 pin swaps, 11 hold buffers; 116 nets changed
   * - ECO round 3 (20 ps), withdrawn
     - 36 min
     - 236 resized (195 Vt), 138 pin swaps, 3 clones; 595 nets changed

The hold buffers rose from 1,795 (run 4) to 2,895 at the tree: the minimum
input delay is now -50 ps on every data input, so each boundary path needs
about 60 ps more at FF.

Scan inputs in the functional mode
----------------------------------

The first sign-off of the second round failed setup in ``func`` by 174.3 ps
on all eight ``scan_in`` paths. Each ``scan_in`` reaches the scan input of
its chain's first flop, and the revised table gives it 700 ps on the top's
side (the top's lockup latch opens at the half cycle) and -50 ps at the
minimum. The hold buffers that the minimum needs then leave no room for the
213 ps that remain at SS. The function never reads ``scan_in``: the RTL
leaves it unread, and the sign-off's equivalence check compares the netlist
with ``scan_en`` at 0 against that RTL. Both levels' ``func`` SDC therefore
leave the setup of these links to the ``shift`` mode and keep their hold
checks. With that, the second round read -9.3 ps on five engine endpoints
(``ml_square_s4[18]`` into ``out_counter``), where the round's own estimate
had read 0 ps; the flow's extraction agreed with the sign-off's to 0.1 ps,
so the third round repairs to 20 ps from it.

ECO rounds route exactly the nets they change
---------------------------------------------

Run 4's second round found no wire on the 140 nets that it touched and
removed none. We traced it with a probe that counted the routed nets after
each step of the round on run 4's database: loading, removing fill and
starting incremental global routing left all 122,675 wires; setup repair
removed 119 and hold repair 243 more. With incremental global routing on, the
repair strips the wire of every net that a trial move touches, also where it
undoes the move, so by the time the script looked, the changed nets had no
wires and a few hundred unchanged ones had lost theirs too. The router then
routed all of them. ``flow/eco.tcl`` now detaches every routed wire before
the repair and gives it back to each net that the round leaves unchanged; it
stops if an unchanged net is left without a wire. Run 5's rounds report
exactly their changed nets (282, 116 and 595), and the probe on run 4's
database with the new script kept 122,319 wires and routed 602 changed nets.

Pictures
--------

.. image:: det_tile_routed_routing.png

.. image:: det_tile_routed_worst_path.png

.. image:: det_tile_routed_congestion.png

.. image:: det_tile_routed_ir_drop.png

Sign-off of the second round
----------------------------

``signoff run signoff/det_tile.toml -j 6 --record`` on the second round's
database, with the functional mode's scan-input exception: SIGNOFF FAIL, 27
checks pass (size, equiv, rtl, lvs, drc, routing, ir, power, electrical,
clocks, gatesim, bench, coverage, mutants and the die-area goal among them)
and slack fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Setup, SS func
     - +8.6 ps
     - -9.3 ps on 5 of 16,491 endpoints, TNS -25.9 ps
   * - Hold
     - +9.8 ps
     - +10.0 ps
   * - Cells at sign-off (without buffers and ties)
     - 99,447
     - 83,120
   * - Die
     - 36,697 um2
     - 32,097 um2
   * - Power at TT
     - 61.27 mW
     - 61.03 mW
   * - Wire length
     - 637,970 um
     - 559,788 um

The third round (20 ps margin, 595 nets) was signed off as far as slack: it
read -57.8 ps on 19 endpoints, the worst behind a register whose output
load grew by a cloned buffer of the repair (``clone45140``). It was
withdrawn, and the second round's result is the partition's database. Four
of the five remaining endpoints hang on ``g_engine[0].u_engine/ml_square_s4[18]``,
a register of high fanout whose rebuffering the repair gives up on
(RSZ-0075).

SLVT swap on the routed database
--------------------------------

``make det_tile-eco-vt`` (flow/eco_vt.tcl) takes the second round's routed
database and swaps the launching registers of every path under 10 ps to
their SLVT twins of the same size, whose footprint and pins are the same, so
no wire changes and the extracted parasitics stay valid. A swap that costs
hold below 10 ps is undone. Six registers were swapped
(``ml_square_s4[18]``, ``top_metric_s4[2]`` and ``top_metric_s4[4]``,
``ml_square_s4[3]``, two ``slice_multiples``) and one was kept for hold. The
flow's extraction read -9.3 ps before and +4.9 ps after, hold 10.0 ps both
times. The views written from the result are byte-identical to those before
it, so the top's timing on them stands.

``signoff run signoff/det_tile.toml -j 5 --record`` on the result, with its
pending row removed: SIGNOFF PASS, 28 checks, setup +2.7 ps and hold
+10.0 ps at every mode and corner.

Release bars
------------

``signoff run signoff/det_tile.toml -j 6 --release`` on the same database at
commit 1a18221: SIGNOFF PASS, 29 checks (the record's 18 figures among them),
setup +2.7 ps, hold +10.0 ps.

Run 5's netlist was synthesized from the RTL of 2272a2d, before the rewrite
of c9dfabc (each rewritten module proved equivalent); the sign-off's rtl and
equiv checks pass it against the RTL of this commit. Synthesis of the
rewritten RTL gives a different netlist, which a clean build would take
through layout: the same flow took it through global route at 8 threads with
the clock at -3.0 ps there, against -13.9 ps for run 5's netlist.
