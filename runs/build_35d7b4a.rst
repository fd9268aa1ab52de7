Build of 35d7b4a: scan enable timed in shift
============================================

Until this build both levels' ``shift`` held ``scan_en`` at 1 by case
analysis, so no sign-off run timed a transition of ``scan_en`` into an SE pin
or a clock gate's test enable, and the capture state (``test_mode`` 1,
``scan_en`` 0) was in no mode. The top also false-pathed the hold of
``rst_n`` in every mode, though behind the synchronizer's test-mode bypass it
is data on ``clk``. The constraints now hold only ``test_mode`` in ``shift``,
time ``scan_en`` there with the scan ports' 30% at the top, and time
``rst_n`` through the bypass like a scan port (doc/plan.rst, Clocking; review
finding F3).

``make signoff`` ran from a clean clone of fe8ef05 with build/ empty, from
04:03:58 to 09:14:00 UTC. At 04:26, while the partition's first step ran, the
clone was moved to 35d7b4a, which changes only the top's reset constraints
(constraints/mimo_detector_common.sdc), the documents and a report target;
no step that had started reads them, so every step read the files of
35d7b4a. The partition's outline, netlist and flow are those of release 1.1,
and its final database gave the same sign-off figures as release 1.1's.

Steps
-----

From build/signoff_build, summarized by ``python3 flow/release_summary.py``,
at the thread counts of release 1.1. This machine ran the steps 10 to 40%
slower than release 1.1's build did, and the least available memory was
5 GB of 47, sampled every 15 s.

======================  ========  =======
Step                    Result    Minutes
======================  ========  =======
det_tile-place          pass      25.2
det_tile-gds            pass      66.3
det_tile-views-early    pass      2.3
mimo_detector-place     pass      4.7
det_tile-eco            pass      55.1
det_tile-eco2           pass      39.4
det_tile-eco-vt         pass      8.7
det_tile-views          pass      3.4
mimo_detector-gds       pass      100.7
det_tile-views-same     pass      0.0
det_tile-clock-leaves   pass      1.0
signoff_det_tile        pass      36.0
scan-sim-det_tile       pass      3.6
mimo_detector-eco       pass      45.1
scan-sim-mimo_detector  pass      10.8
flat-timing             FAIL (2)  22.9
handoff                 pass      5.3
handoff-lef-check       pass      0.0
signoff_mimo_detector   FAIL (1)  47.5
handoff-compare         pass      26.0
own-checks              pass      0.8
======================  ========  =======

The build ended at 09:14:00 with two steps failed, flat-timing and
signoff_mimo_detector (18,602 s, 5 h 10 min). ``make handoff-compare`` passed
(this release's comparison has no bar); its largest setup difference is
219.2 ps of optimism at ``u_tile3/scan_en`` in ``shift`` at SS, and its
largest hold difference 41.5 ps at ``u_tile1/scan_in[1]`` in ``func``.

What failed, and what followed
------------------------------

Flat timing failed on the partition's new ``shift`` budget for ``scan_en``,
6000 ps, and on nothing else. ``scan_en`` met timing end to end (+472.2 ps
at SS, +56.7 ps hold at FF), but its external delay at the far copies was
above the budget:

::

  shift Reset and test    -406.5 u_tile3/scan_en SS      78.4 u_tile2/rst_n FF
  Ports over their budget (max side): 2
  shift,SS,Reset and test,u_tile2,scan_en,input,timed,6000.0,6403.9,-403.9,...
  shift,SS,Reset and test,u_tile3,scan_en,input,timed,6000.0,6406.5,-406.5,...

The top's 30% at its port is 3000 ps, and its ``scan_en`` net took 3406 ps
at SS to the far copies. Both levels' ``scan_en`` nets are chains of fanout
buffers that repair built without a delay target, since the flow does not
time ``scan_en``'s setup at 941 ps: 29 buffers from the partition's pin to
``u_tracker/minimum[742]`` (3.0 ns at SS), and 43 from the top's port to
``u_tile3/scan_en``.
The partition's own share then leaves 10000 - 6000 - 3050 ps, so we moved
its budget to 6500 ps (da221b7, doc/budgets.rst), which both sides meet:

::

  shift Reset and test      93.5 u_tile3/scan_en SS      78.4 u_tile2/rst_n FF
  Ports over their budget (max side): 0
  PASS  every port within its budget on both sides and no negative slack in any run

The partition's sign-off ran again on the same database with the 6500 ps
budget (``signoff run signoff/det_tile.toml -j 4 --record --out`` a folder of
its own, 08:47 to 09:31, SIGNOFF PASS, ``shift`` setup +421.1 ps), since its
``shift`` mode reads that budget, and flat timing's ``shift`` sessions ran
again. The top's sign-off of the build stands: it reads the partition's
views and its own constraints, neither of which the budget changes.

Scan enable, before and after
-----------------------------

``make scan-enable-report`` runs ``flow/scan_enable_report.tcl`` on each
routed level at SS, TT and FF, in ``shift``, with the flow's extracted
parasitics. To show the mode as it stood, we ran the same script on the same
databases from an export of the constraints of 9108ae0 (the commit before
the change). Each figure is the worst slack in ps from ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Level, loads
     - ``shift`` of 9108ae0
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - det_tile, 7,992 scan flops
     - no path
     - +921.1
     - +105.7
     - +50.5
     - +15.3
   * - det_tile, 3 clock gates
     - no path
     - +2,431.3
     - +886.7
     - +635.1
     - +492.9
   * - mimo_detector, 4,200 scan flops
     - no path
     - +2,987.7
     - +58.8
     - +31.8
     - +23.2
   * - mimo_detector, 17 clock gates
     - no path
     - +5,151.4
     - +1,228.6
     - +869.1
     - +665.4
   * - mimo_detector, 4 partitions (views)
     - no path
     - +691.4
     - +1,810.7
     - +1,271.5
     - +953.0

With the constraints of 9108ae0 every group read ``No paths found.`` at
every corner. The partition's worst hold path now, at FF:

::

  -50.0  128.7 v input external delay
  ...
   21.7  225.6 v hold42570/Y (BUFx8_ASAP7_75t_R)
    8.5  234.1 v u_llr/stash[736]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
   ...
   15.3   slack (MET)

The partition's sign-off counts the same change: its timed endpoints rose
from 33,298 in release 1.1's record to 41,293, which is its 7,992 SE pins
and 3 clock gates, and its ``shift`` setup at SS is now the ``scan_en`` path
above (+921.1 ps with the 6000 ps budget). Flat timing writes the same
report across both levels (build/flat/final/shift_*/scan_enable.rpt): at SS
the worst ``scan_en`` setup is +472.2 ps into ``u_tile3``'s scan flops, and
at FF the worst hold +56.7 ps.

The reset bypass in ``shift``, read with sta on the routed top (the shift
SDC, the flow's SPEF): hold from ``rst_n`` +103.0 ps at FF (to
``u_obs.route_valid[2]``) and +168.9 ps at SS, and the synchronizer's clear
pins keep their bound of one period with 6,343.8 ps to spare at SS.

Sign-off
--------

Figures of the build's ``--record`` runs (build/signoff/NAME/report.json),
beside release 1.1's. The top's column is from before its slew stage; the
section on that stage gives the top's sign-off after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - det_tile, build
     - det_tile, 6500 ps budget
     - det_tile, 1.1
     - mimo_detector, build
     - mimo_detector, 1.1
   * - Verdict
     - PASS (28 pass)
     - PASS (28 pass)
     - PASS (28 pass)
     - FAIL: electrical (28 pass)
     - PASS (29 pass)
   * - Setup slack, func SS
     - +8.8 ps
     - +8.8 ps
     - +8.8 ps
     - +60.8 ps
     - +32.1 ps
   * - Setup slack, shift SS
     - +921.1 ps (``scan_en``)
     - +421.1 ps (``scan_en``)
     - not recorded
     - +687.5 ps (``scan_en`` into ``u_tile3``)
     - not recorded
   * - Hold slack, FF
     - +10.1 ps
     - +10.1 ps
     - +10.1 ps
     - +10.2 ps
     - +9.6 ps
   * - Timed endpoints
     - 41,293
     - 41,293
     - 33,298
     - 23,189
     - 18,969
   * - Exceptions
     - 2
     - 2
     - 3
     - 7
     - 8
   * - Cells
     - 84,713 logic, 105,094 placed
     - same database
     - 84,713, 105,094
     - 9,359 logic, 15,556 placed
     - 15,746 placed
   * - Power at TT
     - 61.33 mW
     - same database
     - 61.33 mW
     - 253.60 mW
     - 253.61 mW
   * - Static IR drop
     - 0.45%
     - same database
     - 0.45%
     - 1.59%
     - 1.59%

The partition's final database gave release 1.1's figures: its flow's
inputs did not change. The top's did, through the reset bypass that
the flow now times, and its ECO and repair came out differently (15,556 cells
placed against 15,746, setup +60.8 ps against +32.1 ps). Scan simulation
passed 8 of 8 chains at both levels (999 flops a partition chain, 4,521
elements a top chain).

The top's electrical failure
----------------------------

::

  FAIL  electrical   7 of 13 items passed, 79 s
          fail slew/func/SS: 1 pins over; worst wire9375/A 0.3953 ns (at most 0.32)
          fail slew/shift/FF: 1 pins over; worst wire9375/A 0.3927 ns (at most 0.32)

The pin is the input of a repair buffer on the reset path from
``u_reset.stage_second`` to ``u_spine.g_pair[1].tone_valid_stage[1]``. Its net
(``net6425``) is one 36.6 fF wire from ``place6426`` (BUFx12f) with no other
load, and the slew builds up along the wire. The reset tree was rebuffered
by the flow's repair (``rebuffer*`` cells on that path), which timing of
the bypass now reaches; release 1.1's top passed this check.

The cause, read from the databases: before the top's round the net had
2.6 kOhm (6_1_fill_pre_eco.spef); the round upsized its driver from BUFx10 to
BUFx12f for setup, and the router took the changed net along M2 and M3 for
160 um, 8.1 kOhm in the flow's extraction and in the sign-off's alike. The
setup that the round chased was not real: the flow SDC timed ``rst_n``
through the bypass at 941 ps (-101.7 ps on this path in the flow's own
report), though the bypass passes ``rst_n`` only in test mode under the 10 ns
clock.

Slew stage and the top's sign-off again
---------------------------------------

We added a scripted stage after the top's round, ``make
mimo_detector-eco-slew`` (e0b5cf3; flow/eco.tcl with ``ECO_REPAIR = slew``),
and ran it on this build's routed top from 14:42 to 15:16 UTC at 8 threads:
it reads the extracted parasitics, finds the pins over their slew limit
(one, ``wire9375/A`` at 395.29 ps), puts one BUFx12f halfway between driver
and load (``eco_slew012669``, legalized 9.0 um away), routes the two changed
nets with every other wire kept (22.6 min, 0 violations at try 1), and
writes the final report and GDS (GDS check PASS). The run read the flow SDC
of e0b5cf3, whose bypass exception also hid the flow's bound to the
synchronizer's clear pins; that touched only the stage's own slack lines,
not its edits, and bd34080 corrects it. The build now runs the stage after
the round, and the flow SDC no longer times ``rst_n``'s setup through the
bypass at 941 ps, keeping its hold and the clear pins' bound.

The runs that followed:

- ``signoff run signoff/det_tile.toml -j 4 --record`` at 5fa6d16, whose
  partition files are those of bd34080 (10:47 to 11:21, into
  build/signoff/det_tile, which the top's levels check reads): SIGNOFF
  PASS, 28 checks, the same figures as the run with the 6500 ps budget.
- The rest at bd34080, on the top after the stage.
- ``signoff run signoff/mimo_detector.toml -j 12 --record`` (15:16 to
  15:52): **SIGNOFF PASS**, 29 checks. Electrical passes at every mode and
  corner; the worst slew is now 273.6 ps at ``_12391_/A2`` (func SS). Setup
  +61.4 ps at func SS, hold +10.2 ps at FF, ``shift`` setup +687.7 ps
  (``scan_en`` into ``u_tile3``), 15,557 cells placed, 253.60 mW at TT, IR
  drop 1.59%, drc pass on 581 of 2,904 windows. runs/signoff.csv holds
  these figures.
- ``make flat-timing``: PASS, func SS +6.3 ps, hold +6.1 ps at FF, ``shift``
  SS +471.9 ps; every port inside its budget, with 92.5 ps (max side) and
  18.8 ps (min side) to spare, ``u_tile3/scan_en`` 93.2 ps in ``shift``.
- ``make scan-sim-mimo_detector``: 8 of 8 chains. ``make own-checks``: 53 of
  53. ``make scan-enable-report``: the top's scan flops +2,985.7 ps setup at
  SS and +23.4 ps hold at FF, clock gates +5,149.4 and +665.1 ps, into the
  partitions +689.4 and +952.7 ps, within 2.5 ps of the figures above; the
  partition's with the 6500 ps budget: +421.1 ps and +15.3 ps.
- ``make handoff``, ``handoff-lef-check`` (LEF CHECK PASS) and
  ``handoff-compare`` (pass; largest setup difference 217.5 ps of optimism
  at ``u_tile3/scan_en`` in ``shift`` at SS, largest hold difference 41.4 ps
  at ``u_tile1/scan_in[1]`` in ``func``).

Weaknesses and what was not run
-------------------------------

- The ``scan_en`` nets of both levels are long buffer chains (about 3 ns at
  SS on each side). They meet the 10 ns clock, but a layout run with a
  delay target on ``scan_en`` in the flow would shorten them. It was not run.
- At the top, the views read 691.4 ps of setup slack on ``scan_en`` into
  ``u_tile3`` at SS, and flat timing 472.2 ps: the views' input arcs are
  optimistic here too, as the README's open items say of the data inputs.
- The release bars (``signoff run --release``) were not run on this build.

The record runs/signoff.csv holds the figures of the top's sign-off after
the slew stage and of the partition's run with the 6500 ps budget. Release 1.1's
record stands at 8290cf7.

``.ci/run`` passed in a clean clone of 5e62dac (this record in progress,
with every file that CI reads as now) with an empty HOME: 19 of 19 steps in
1,421 s, beside the end of this build. An earlier run, on 75a1652, failed
only the top's early sign-off (exceptions): a bound through the
synchronizer's outputs matched no path, since the timer passes no edge
through a register's clear arc; 35d7b4a removed it.
