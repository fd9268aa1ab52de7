Build of 5b148fe
================

This ``make signoff`` of main was meant as release 1.1. It ran in one go from a clean clone of commit 5b148fe with
build/ an empty folder, from 11:55:37 to 15:18:25 UTC on 2026-12-26, and
stopped in the partition's last ECO step. It is not a release. We continued
it by hand from that step with the two script fixes that it showed up, so as
to read both levels' sign-off on it, and we record here what the build and
its continuation found.

Commit 5b148fe carries the RTL fix of the rotation unit's registers (from
7d49c47) and three changes made for this build:

- the clock tree's outlying registers get a leaf buffer of their own
  (``flow/det_tile/cts_post.tcl``)
- the ECO reroutes every net with a pin whose preferred access point moved
  (``flow/eco.tcl``)
- ``make det_tile-clock-leaves`` and ``make handoff-compare`` run in the build,
  and ``make release`` runs the release bars, partition first

Steps
-----

From build/signoff_build (times.txt) and, for the continuation,
build/signoff_cont.

======================  ===========================================  =======
Step                    Result                                       Minutes
======================  ===========================================  =======
det_tile-place          pass                                         21.0
det_tile-gds            pass                                         70.9
det_tile-views-early    pass                                         2.6
mimo_detector-place     pass                                         5.1
det_tile-eco            pass, every net routed again (see below)     53.8
det_tile-eco2           pass, every net routed again                 55.7
det_tile-eco-vt         FAIL: a path from ``fac_data[125]``          1.4
mimo_detector-gds       pass                                         77.7
======================  ===========================================  =======

Every later step was not run, and the build failed at 15:18:25 after
12,168 s. The partition reached its routed GDS after 92 minutes (release
1.0: 77), with its clock tree step 4 minutes longer and its route 3.

ECO rounds that routed every net
--------------------------------

The first round found one net with a pin whose access point had moved after
the round's own cells were placed, and routed it with the 263 nets it
changed. But the router's first pass then reported 28,785 violations, as a
full route does (28,786 in this build's route), against 528 in release
1.0's first round. Pin access, run in the round's own session to compare the
access points, had left the router holding the design as it stood then,
with every wire set aside, so the detailed route that followed routed every
net again from its guides. Both rounds took 54 and 56 minutes against 27.
The results are legal, but the rounds moved the clock tree's paths by up to
3.5 ps, over the 3 ps that ``det_tile-views-same`` allows between the views
before and after the rounds, and the second round's repair, made against the
first round's wires, read setup at -3.24 ps after its route (worst path from
``fac_data[125]``).

Fix (5e20bc9): pin access runs in a session of its own on the legalized
database and writes each pin's preferred access points to a file, which the
round compares. On release 1.0's routed top the round then found no moved
access point and the router's first pass reported 201 violations for the 46
changed nets, as release 1.0's round did (run in build s8, 4 threads, stopped
after that pass).

The partition's last step, the SLVT swap, stopped because a path started at
an input port, which has no launch register (``fac_data[125]``, instance not
found). Fix (aba8406): such paths are passed over.

Clock leaf
----------

A build of 359f94f failed the partition's clocks check on one pin,
``u_llr/stage_valid[0]``'s clock at 71.9 ps of slew at TT. We built that
partition's tree again at the same thread count and found the cause. The
register is the only free-running one among the LLR unit's gated registers,
so no cluster takes it, and the tree builder hangs it straight on the
nearest H-tree branch that has room, 86 um above it. No setting of the tree
builder that we tried moved it closer than 58 um (unbalance ratio 0.8),
while cluster size 20 and diameter 60 made other leaves spread to 69 um;
buffer distance 40, two clustering levels and a branch buffer distance of
30 left it where it was.

Fix (5b148fe): after the tree, every register farther than 45 um from its
driver gets a leaf buffer of its own halfway along. In this build the tree
step gave that one register its own buffer (85.0 um from its branch
buffer), and the routed partition's clock nets read at TT, from ``make
det_tile-clock-leaves``:

====================================  =====  =========  ===========
Net                                   Sinks  Farthest   Slew at TT
====================================  =====  =========  ===========
clknet_leaf_292_clk_regs (an SRAM)    5      13.5 um    49.2 ps
clknet_leaf_81_clk_regs (an SRAM)     9      7.9 um     48.4 ps
clknet_leaf_5_clk_regs (an SRAM)      5      6.2 um     42.5 ps
clknet_leaf_94_clk_regs (an SRAM)     9      6.5 um     41.8 ps
clknet_leaf_40_tracker_clk            5      41.1 um    30.6 ps
clknet_outlier_0 (the valid flop)     1      42.0 um    23.1 ps
====================================  =====  =========  ===========

Of 972 clock nets none is above 50 ps, and the median is 13.8 ps. The four
worst are the leaves that also clock an SRAM, 10.8 ps under the 60 ps limit.

Continuation
------------

We ran ``det_tile-eco-vt`` and ``det_tile-views`` again with aba8406's script
(15:25 to 15:34; the swap took 9 registers to SLVT and left setup at -3.24
ps), then the build script's remaining steps from the top's ECO on, with
5e20bc9's ECO script for the top, in build/signoff_cont. These steps are not
part of one ``make signoff`` run, so nothing here is a release figure.

- ``det_tile-views-same`` failed: the clock tree paths moved by up to 3.5 ps
  (SS max, 324.2 to 327.7 ps) against the 3 ps allowed, since the rounds
  routed the clock nets again. The abstracts were equal.
- ``signoff run signoff/det_tile.toml -j 4 --record`` (15:35 to 16:04):
  SIGNOFF FAIL, 27 checks pass, slack fails on one endpoint. rtl passes (7
  of 7), so the rotation unit's fix holds in the layout, and clocks passes
  (10 of 10).

==========================  ===================  =================
Partition figure            Release 1.0          Build of 5b148fe
==========================  ===================  =================
Setup, func SS              +9.4 ps              -3.2 ps
Hold                        +9.8 ps (FF)         +9.4 ps (FF)
Logic cells                 84,524               84,713
Placed cells                104,446              105,099
Power at TT                 61.15 mW             61.33 mW
Static IR drop              0.51%                0.45%
Worst clock slew at TT      53.1 ps              49.2 ps
==========================  ===================  =================

The one setup miss is ``g_engine[1].u_engine/remainder_s2[21]`` to
``ml_residual_s3[11]`` (-3.244 ps, 1 of 16,491 endpoints). The second round
repaired every path to at least +10 ps on the first round's wires and then
routed every net again, which took this path down by about 13 ps. A round
that routes only its own nets leaves the other wires as the repair saw them,
and in release 1.0 that closed at +9.4 ps, so we expect the margin to hold
once the rounds route only their nets. The logic cells moved by 189 with the
rotation unit's registers.

- ``make mimo_detector-eco`` with 5e20bc9's script (15:34 to 16:09): the
  round changed 90 nets, found no pin whose access point moved, and routed
  those 90 nets alone (first pass 295 violations, none after the fifth). No
  DRT-1231, and the every-net fallback was not used.
- ``signoff run signoff/mimo_detector.toml -j 12 --record`` (16:09 to
  16:46): SIGNOFF FAIL, 28 checks pass, levels fails because the partition's
  run says FAIL. Setup +32.1 ps (``u_obs.port_cfg`` to
  ``u_obs.tone_count[11]``), hold +9.6 ps at FF (a spine register into a
  merge entry), 253.63 mW, static IR drop 1.59%, 15,746 cells placed.
- ``make flat-timing`` failed: func SS -3.2 ps, the partition's one miss in
  each of the four copies (TNS -13.0 ps); hold +6.0 ps at FF; every
  partition port inside its budget on both sides.
- Scan simulation passed at both levels; ``make handoff`` and the LEF check
  passed. ``make handoff-compare`` and the own checks had not ended when we
  stopped.

Not run or not met
------------------

- This is not one ``make signoff`` run: the build stopped, and its last
  steps ran from a copy of the build script with two later scripts.
- The partition's rounds routed every net, so the partition's layout and its
  views are not those that the fixed script gives.
- The release bars were not run, and no record was committed from this build.

Report excerpts
---------------

The sign-off's last lines, and the top's routed picture in
build_5b148fe_top_small.png (make mimo_detector-small-image).

::

    FAIL  slack        35 of 36 items passed, 585 s
    SIGNOFF FAIL det_tile (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL mimo_detector (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
