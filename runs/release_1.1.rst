Release 1.1
===========

Release 1.1 is the layout that ``make signoff`` built in one run from a clean
clone of commit 401b9cd, with build/ an empty folder, on 2026-12-26 from
19:31:36 to 23:33:32 UTC (14,516 s, 4 h 02 min). Both levels went from RTL to GDS with their
ECO rounds, the partition's views, both sign-offs with ``--record``, the scan
simulations, flat timing, the hand-off views with the LEF check and their
comparison with flat timing, the partition's clock leaf report and the own
checks, with no step run by hand in between. The records were then committed
on main (8290cf7), whose tree differs from 401b9cd only in runs/ and the
README.

It carries the two fixes that release 1.0's build and the builds after it
called for:

- The rotation unit's pipeline registers in variables of their own (RTL,
  7d49c47), so that the sign-off's rtl check pairs every register.
- The clock leaf: u_llr/stage_valid[0] is the only free-running register
  among the LLR unit's gated ones, so no sink cluster took it and the tree
  builder hung it on the nearest branch with room, 86 um from its buffer
  (71.9 ps of slew at TT in the build of 359f94f). Every register more than
  45 um from its driver now gets a leaf buffer of its own halfway along
  (flow/det_tile/cts_post.tcl).
- The ECO's route: a new or resized cell can move the preferred access point
  of an unchanged neighbour's pin, and the router then stops with DRT-1231
  on the old wire's end. Pin access is run again on the legalized cells in a
  session of its own, and every net whose pin's access point moved is routed
  too (5e20bc9). Where the router still finds no access point on an
  unchanged pin, the round's detailed route, which runs in a session of its
  own, is tried again with that pin's net cleared (401b9cd).

Steps
-----

From build/signoff_build, summarized by ``python3 flow/release_summary.py``.
The partition's flow ran alone at 12 threads, its ECO rounds at 8 threads
beside the top's flow at 4 threads on the views of the routed partition; the
top's ECO ran at 8 threads on the final views. Memory was sampled every 15 s
(available memory, of 47 GB).

======================  ======  =======
Step                    Result  Minutes
======================  ======  =======
det_tile-place          pass    19.5
det_tile-gds            pass    60.6
det_tile-views-early    pass    2.4
mimo_detector-place     pass    4.7
det_tile-eco            pass    48.5
mimo_detector-gds       pass    70.3
det_tile-eco2           pass    29.0
det_tile-eco-vt         pass    5.0
det_tile-views          pass    2.3
det_tile-views-same     pass    0.0
det_tile-clock-leaves   pass    0.8
signoff_det_tile        pass    26.7
scan-sim-det_tile       pass    2.2
mimo_detector-eco       pass    32.8
scan-sim-mimo_detector  pass    6.5
flat-timing             pass    15.8
handoff                 pass    4.0
handoff-lef-check       pass    0.0
signoff_mimo_detector   pass    38.0
handoff-compare         pass    17.4
own-checks              pass    0.7
======================  ======  =======

The partition reached its routed GDS 80 minutes in (84 in the build of
86e8bd3, whose partition up to GDS it equals bit for bit). Its first ECO round
took 48.5 minutes against 26.7 in release 1.0: its route stopped once with
DRT-1231 on ``g_engine[1].u_engine/top_square_s2[29]`` SE after 19 minutes and
routed on its second try with that net cleared. The second round and the
top's round routed at the first try. The least available memory was
6 GB, at 21:35, while the partition's first round routed beside
the top's detailed route (29.3 and 11.3 GB resident).

Closure
-------

Flow figures of the partition, with extracted parasitics from the routed
stage on (each round's result as the next session read it; the rounds repair
setup to a margin and print a setup WNS of 0.00 once it is met):

============================  ==========  =========  =============================================
Stage                         Setup (ps)  Hold (ps)  Changes
============================  ==========  =========  =============================================
routed                        met         +6.6       
after ECO round 1             met         +8.9       19 slew buffers, 30 cells resized (29 Vt),
                                                     65 hold buffers, 264 nets routed again
after ECO round 2             -0.4        +10.1      54 cells resized (47 Vt), 9 hold buffers,
                                                     181 nets routed again
after the SLVT swap           +8.8        +10.1      5 registers to SLVT
============================  ==========  =========  =============================================

The top's round read hold -20.1 ps on the final views before it and inserted
35 hold buffers and resized 48 cells; its 90 changed nets routed in 22
minutes with no violation, without the every-net fallback. The partition's
views before and after its rounds agree (``make det_tile-views-same``): the
abstracts are equal and the clock tree paths moved by 0.1 to 0.2 ps at TT
and FF.

The clock leaf report (``make det_tile-clock-leaves``, TT) lists 972 clock
nets; the worst slew is 49.0 ps on ``clknet_leaf_292_clk_regs``, none is above
50 ps, and the median is 13.9 ps. The outlier buffer's net reads 21.6 ps.

Sign-off
--------

Figures of the two ``--record`` runs (build/signoff/NAME/report.json), beside
release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - det_tile, 1.1
     - det_tile, 1.0
     - mimo_detector, 1.1
     - mimo_detector, 1.0
   * - Verdict
     - PASS (28 pass)
     - FAIL: rtl
     - PASS (29 pass)
     - FAIL: levels
   * - Setup slack, SS
     - +8.8 ps
     - +9.4 ps
     - +32.1 ps
     - +66.0 ps
   * - Hold slack, FF
     - +10.1 ps
     - +9.8 ps
     - +9.6 ps
     - +11.2 ps
   * - Die, used
     - 32,097 um2, 60.3%
     - 32,097 um2, 60.1%
     - 286,435 um2, 46.7%
     - 286,435 um2, 46.6%
   * - Cells
     - 84,713 logic, 105,094 placed
     - 84,524 logic, 104,446 placed
     - 15,746 placed, 348,211 over both levels
     - 15,539 placed, 347,455 over both levels
   * - Power at TT
     - 61.33 mW
     - 61.15 mW
     - 253.61 mW
     - 252.85 mW
   * - Static IR drop
     - 0.45%
     - 0.51%
     - 1.59%
     - 1.59%
   * - Worst clock pin slew, TT
     - 49.0 ps (leaf report)
     - not listed
     - 32.0 ps
     - not listed
   * - DRC, LVS, routing
     - pass
     - pass
     - pass
     - pass

Why the figures moved:

- The partition's rtl passes (7 of 7): the rotation unit's registers now
  have names of their own, so every register pairs. The top's levels check
  passes with it.
- The partition has 189 more logic cells and 648 more placed cells. The
  rotation unit's netlist changed with its RTL (7d49c47), and the tree
  gained the outlier's leaf buffer; the ECO rounds' changes differ with the
  netlist. Power rose by 0.3% with them.
- The partition's setup slack is the SLVT swap's result, as in release 1.0
  (five registers here, seven there), so it lands close to the same figure.
- The top's setup slack fell from +66.0 to +32.1 ps. Its worst path is in
  its own logic, from ``u_obs.port_cfg`` to ``u_obs.tone_count[11]`` (release
  1.0's was from ``u_reset.stage_second`` to a factor-valid stage of the
  spine). The top's flow repairs setup to a 5 ps margin, and its placement
  and tree differ from build to build with the partition's views (the build
  of 359f94f read +19.7 ps on a third path), so its margin moves within that
  range. The top's hold comes from its ECO's repair to a 10 ps target and
  lands within 1.6 ps of release 1.0's.
- The IR drop of the partition fell from 0.51% to 0.45% with a different
  placement of the same grid; the top's is unchanged.

Flat timing and checks
----------------------

``make flat-timing`` (build/flat/final/summary.txt)::

   Run               WNS        TNS    Hold  Hold TNS  Timed  Untimed  Unconn.
   func SS           6.4        0.0    22.4       0.0   1480       60        4
   func FF         201.7        0.0     6.2       0.0   1480       60        4
   shift SS        206.3        0.0    36.0       0.0    936      604        4
   shift FF        516.2        0.0    10.1       0.0    936      604        4
   PASS  every port within its budget on both sides and no negative slack in any run

Release 1.0 read +7.1 ps and +6.7 ps on the same runs. The worst port
margins were 96.4 ps on the max side (``u_tile3/scan_out[2]``, SS) and
21.0 ps on the min side (``u_tile0/llr_data[30]``, SS), against 132.4 and
17.4 ps in release 1.0. Scan simulation passed 8 of 8 chains at both levels,
the LEF check passed, and the own checks passed.

Views comparison
----------------

``make handoff-compare`` (build/handoff/compare) times the top on the
partition's views and flat on the same databases. It reports and sets no bar
in this release. The views still read more slack than flat timing at the
inputs, up to 50.1 ps of setup (factor inputs of ``u_tile2``, func SS) and
29.0 ps of hold (LLR outputs of ``u_tile2``, func SS), about as in release
1.0 (52.0 and 29.4 ps), since the characterization is unchanged. Flat timing
stays the reference at the partition's ports; views that bound it are the
work of the next release.

Release bars
------------

``make release`` (flow/release_bars.sh) on 8290cf7, the partition with
``-j 8`` and then the top with ``-j 12``, started at 23:35.

- ``signoff run signoff/det_tile.toml --release -j 8`` (23:35 to 23:54,
  1,127 s): ``SIGNOFF PASS det_tile: 29 passed``, the record check among
  them.
- ``signoff run signoff/mimo_detector.toml --release -j 12`` (23:54 to
  00:33, 2,366 s), started once the partition's run had ended:
  ``SIGNOFF PASS mimo_detector: 30 passed``, levels and the record check
  among them.

Both levels are signed off, and signoff/pending is empty. ``.ci/run`` passed
on 8290cf7 in a clean clone with an empty HOME, beside the release bars:
19 of 19 steps in 1,165 s. 8290cf7 is tagged v1.1.

Not run or not checked
----------------------

- The top's sign-off and flat timing read the partition's final views and
  databases; the top's tree was balanced on the views before the
  partition's rounds, which agree with the final ones within 0.2 ps.
- ``make handoff-compare`` reports only in this release: the views'
  optimism at the inputs is not bounded (above).
- The route's retry was seen once in this build (the partition's first
  round); its limit of eight tries has not been reached in any run.
