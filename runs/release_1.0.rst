Release 1.0
===========

Release 1.0 is the layout that ``make signoff`` built in one run from a clean
clone of commit 6b22615, with build/ an empty folder, on 2026-12-26 from
01:18:42 to 04:58:49 UTC (13,208 s). Both levels went from RTL to GDS with
their ECO rounds, the partition's views, the scan simulations, flat timing,
the hand-off views with the LEF check and the own checks, with no step run
by hand in between. The records and open items were then committed on the
branch ``release-1.0`` (commit 4085921), which holds the tree of 6b22615 with
the records, the pending list and the build script's fix below, and the
release bars were run there.

The build's two sign-off steps stopped at once with SIGNOFF ERROR, since the
script asked for ``--release --record`` in one run and the sign-off records
only in a run without the release bars. We fixed the script (it records, and
the release bars follow once the record is committed) and ran both steps as
the fixed script runs them, on the same build: ``signoff run
signoff/det_tile.toml -j 4 --record`` from 04:00 to 04:32 beside the top's
ECO, and ``signoff run signoff/mimo_detector.toml -j 12 --record`` from
04:30 to 05:10.

Steps
-----

From build/signoff_build, summarized by ``python3 flow/release_summary.py``.
The partition's flow ran alone at 12 threads; its ECO rounds at 8 threads ran
beside the top's flow at 4 threads on the views of the routed partition
before the rounds; the top's ECO ran at 8 threads on the final views.

======================  ==============================  =======
Step                    Result                          Minutes
======================  ==============================  =======
det_tile-place          pass                            19.3
det_tile-gds            pass                            58.0
det_tile-views-early    pass                            2.5
mimo_detector-place     pass                            4.7
det_tile-eco            pass                            26.7
det_tile-eco2           pass                            26.6
det_tile-eco-vt         pass                            5.1
det_tile-views          pass                            2.4
mimo_detector-gds       pass                            75.0
det_tile-views-same     pass                            0.0
signoff_det_tile        FAIL (2), run again by hand     0.0
scan-sim-det_tile       pass                            2.0
mimo_detector-eco       pass                            32.3
signoff_mimo_detector   FAIL (2), run again by hand     0.0
scan-sim-mimo_detector  pass                            6.0
flat-timing             pass                            17.5
handoff                 pass                            4.2
handoff-lef-check       pass                            0.0
own-checks              pass                            0.6
======================  ==============================  =======

The partition reached its routed GDS 77 minutes in, against 3.6 hours for
run 5's stages. Its netlist, synthesized from the RTL of c9dfabc, reached
global route with a clock slack of -3.0 ps (run 5's: -13.9 ps), so the tree
and global route repaired far less. The top's ECO routed only the 46 nets it
changed (8 hold buffers) and needed no second try.

Closure
-------

Flow figures of the partition, with extracted parasitics from the routed
stage on (each round's result as the next session read it):

==========================  ==========  =========  ===============================
Stage                       Setup (ps)  Hold (ps)  Changes
==========================  ==========  =========  ===============================
placed (ideal clock)        -22.5       -53.6
routed                      -1.7        -0.7
after ECO round 1           0.0         +9.4       57 hold buffers, 17 buffers
after ECO round 2           +1.1        +9.8       11 hold buffers, 20 cells resized
after the SLVT swap         +9.4        +9.8       7 registers to SLVT
==========================  ==========  =========  ===============================

Both ECO rounds now read the extracted parasitics before the SDC. The
partition's views before and after the rounds agree (``make
det_tile-views-same``): the abstracts are equal line for line and the clock
tree paths moved by 0.5 to 0.8 ps at every corner, so the top's tree, built
on the earlier views, stays balanced.

Sign-off
--------

Figures of the two ``--record`` runs (build/signoff/NAME/report.json, kept
before the release runs wrote that folder again).

.. list-table::
   :header-rows: 1

   * - Figure
     - det_tile
     - mimo_detector
   * - Verdict
     - FAIL: rtl (27 pass)
     - FAIL: levels (28 pass)
   * - Setup slack, SS
     - +9.4 ps
     - +66.0 ps
   * - Hold slack, FF
     - +9.8 ps
     - +11.2 ps
   * - Hold slack, TT and SS
     - +17.4 ps, +28.4 ps
     - +19.3 ps, +36.3 ps
   * - Die
     - 32,097 um2, 60.1% used
     - 286,435 um2, 46.6% used
   * - Cells
     - 84,524 logic, 104,446 placed
     - 15,539 placed, 347,455 over both levels
   * - Power at TT
     - 61.15 mW
     - 252.85 mW
   * - Static IR drop
     - 0.51%
     - 1.59%
   * - DRC, LVS, routing
     - pass
     - pass
   * - Mutants
     - 86.7%, control 95%
     - 90%, control 95%
   * - Coverage
     - lines 100%, branches 100%
     - lines 100%, branches 99.6%

The partition fails only rtl::

   FAIL  rtl          5 of 6 items passed, 1035 s
           fail registers: 176 of 8434 registers' next states differ from the RTL:
           u_rotation.block_carry[4], u_rotation.block_carry[5], ... and 171 more
           note: 1 registers of the final netlist have no partner: u_rotation.low_carry[0][0]

Synthesis named the registers of the rotation unit's unpacked arrays after
their first element: ``partial [2]`` became ``partial[0][0]`` to
``partial[0][383]`` and ``low_carry [2]`` became ``low_carry[0][0..1]``, so the
comparison paired them wrongly, and every register fed by them seemed to
differ. The same failure comes from the synthesized netlist alone (``--only
rtl`` on a database linked from 1_2_yosys.v), so the layout plays no part. The
netlist equals its synthesized one (equiv passes) and passes the bench
(gatesim, 24 of 24). The RTL now keeps each part's registers in variables of
their own (commit 7d49c47 on main); its synthesized netlist passes rtl (7 of
7, 6 points on random cycles), the bench (15 of 15) and the four-state check
(17 of 17). The layout has not been rebuilt from it. The top fails only
levels, which follows from the partition's failed run.

Flat timing and checks
----------------------

``make flat-timing`` (build/flat/final/summary.txt)::

   Run               WNS        TNS    Hold  Hold TNS  Timed  Untimed  Unconn.
   func SS           7.1        0.0    28.4       0.0   1480       60        4
   func FF         209.9        0.0     6.7       0.0   1480       60        4
   shift SS        193.5        0.0    31.7       0.0    940      600        4
   shift FF        521.5        0.0    10.5       0.0    940      600        4
   PASS  every port within its budget on both sides and no negative slack in any run

The worst port margins were 132.4 ps (func, max side, u_tile2/llr_valid) and
17.4 ps (func, min side, u_tile0/llr_data[13]). Scan simulation passed 8 of 8
chains at both levels (999 flops a partition chain, 4,521 a top chain), the
LEF check passed (obstructions over M1 to M6, layers above free), and the own
checks passed 53 of 53 items (SLVT share 8.4% in the partition, 8.1% overall).

Release bars
------------

Both ran on ``release-1.0`` (4085921) on the same build.

- ``signoff run signoff/det_tile.toml -j 4 --release`` (05:10 to 05:45):
  ``SIGNOFF FAIL det_tile (not signed off): 28 passed; failed: rtl``. The
  record check passed (18 of 18 figures within 2% of the record), and rtl
  failed with its pending row shown as open.
- ``signoff run signoff/mimo_detector.toml -j 8 --release`` (05:10 to 06:05),
  run beside the partition's: ``SIGNOFF FAIL mimo_detector: 28 passed;
  failed: levels, record``. This run is not valid: the partition's release
  run emptied build/signoff/det_tile as it started, so the top found no run
  of the partition, gave the partitions no power (``fail power_mw: 8.2638,
  recorded as 252.85``) and reported that no run of the partition had judged
  its GDS. A top run must start after its partition's run has ended.
- ``signoff run signoff/mimo_detector.toml -j 12 --release`` again, alone
  (06:06 to 06:48): ``SIGNOFF FAIL mimo_detector (not signed off): 29
  passed; failed: levels``. The partitions counted with 61.15 mW each, the
  record check passed (19 of 19), and levels failed with its pending row
  shown as open (``build/signoff/det_tile/report.json says FAIL``).

Not run or not checked
----------------------

- CI was not run on 4085921; its tree differs from 6b22615 only in the
  records, the pending list and flow/signoff_build.sh.
- The bench of release 1.0 is the one of 6b22615: the Booth row tones that
  main's ``isolated`` case gained later are not in it.
- ``make handoff-compare`` is not part of ``make signoff``; we ran it on the
  release build afterwards (runs/handoff_compare_release_1.0.rst).
- The top's tree was balanced on the partition's views before its ECO rounds
  (280.3 ps midpoint at SS, against 279.7 ps in the final views); the top's
  sign-off and flat timing ran on the final views and databases.
