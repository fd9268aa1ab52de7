mimo_detector run 4: scan, clock tree and global route
=====================================================

Run 4 placed the top again on the RTL of commit 4657c0f, with its scan chains
through the four partitions, the ingress port registers held at their pins
during global placement, and a clock trunk of our own from the ``clk`` pin up
the spine with seven taps. The tree was balanced to the partitions' clock pin
plus the midpoint of their views' clock-tree path (283 ps at SS) and repaired
after it. Global route on M2 to M7 was stopped before detailed routing.

Commands (4 threads)::

    make mimo_detector-place THREADS=4
    make mimo_detector-cts THREADS=4
    make mimo_detector-route THREADS=4      # stopped in global route
    signoff run signoff/mimo_detector.toml -j 3 --early build/mimo_detector/results/4_cts.odb

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold
     - Notes
   * - Placed, ideal clock
     - +3.8 ps / 0
     - +4.4 ps
     - was -83.3 ps in run 3; floorplan check passes
   * - After the tree, views of the partition after its tree
     - -31 ps
     - +9 ps
     - worst from ``scan_in[0]`` into u_tile0, a 480 um wire
   * - After the tree, views of the routed partition
     - -10.4 / -17.3 ps
     - +9.8 ps
     - worst ``u_merge.llr_data[14]``; 1,661 hold buffers
   * - Global route, M2 to M7
     - 
     - 
     - stopped after 2 h 18 min; overflow 72,135 at extra iteration 5,
       39,043 at iteration 25

The database after the tree has 19,987 cells: 6,016 scan flops, 32 DLLx1
lockup latches and 1,286 clock buffers. ``signoff run --early`` on it: SIGNOFF
PARTIAL, 5 checks passed, 26,321 endpoints timed.

Clock arrival at SS (late)
--------------------------

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival
   * - u_tile0 and u_tile1 clock pins
     - 407.6 ps, registers at 691 ps with the view's 283 ps
   * - u_tile2 and u_tile3 clock pins
     - 399.7 ps, registers at 683 ps
   * - Spine registers beside the near and far pairs
     - 694 ps and 686 ps
   * - Leg registers
     - 687 ps (668 to 726 ps)
   * - Lockup latches
     - 690 ps

Every tap ends within 11 ps of the 683 ps target. At FF the top's registers
arrive 35 to 50 ps before the partitions' registers.

Why the top does not route
--------------------------

About 2,670 nets cross from the leg into the spine, against roughly 950
vertical tracks on M3, M5 and M7 in its 19.9 um. The logical minimum is about
820 (4 x 146 return lines and some 230 shared forward lines), and the merge's
logic spills into the spine. The partitions leave no horizontal track free
below M8. A partial placement blockage of 35% over the spine cut the crossing
to 1,989 but left 6,033 cells unplaced in detailed placement, and was
reverted.

Flat timing
-----------

``make flat-timing`` with the routed partition (6_final.v and its extracted
SPEF, once for each copy) and the top after its tree (netlist and placement
estimated SPEF from 4_cts.odb), propagated clocks, one sta session per corner
and mode.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - WNS
     - TNS
     - Worst hold
   * - func SS
     - -106.8 ps
     - -1,043 ps
     - +26.0 ps
   * - func FF
     - +120.5 ps
     - 0
     - -41.4 ps (-7,350 ps in all)
   * - shift SS
     - +165.9 ps
     - 0
     - +29.2 ps
   * - shift FF
     - +457.6 ps
     - 0
     - -40.9 ps

The worst setup paths run from ``scan_in[k]`` into the first scan flop of
u_tile0 (-82.8 to -106.8 ps), timed in ``func`` because the SDFH's SI arcs do
not depend on SE, and from ``fac_first`` to ``fac_ready`` and ``obs_ready``
(-67.6 ps). The worst hold paths end on ``fac_ready`` and on the merge's
output register. At SS the partitions' registers arrive at 742 to 769 ps and
the top's at 697 ps, 45 to 70 ps apart, since the top was balanced to views
written before the partition's ECO.
