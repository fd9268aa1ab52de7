Runs
====

Each run that decided something has a record beside this table. Timing is at
SS with 5% OCV and 28 ps setup uncertainty, hold at FF. Placed runs use
ideal clocks; routed runs are the sign-off's figures, with propagated clocks
and extracted parasitics. DRC is not counted before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - det_tile 1 (RTL of 17:28, first synthesis)
     - global route
     - -21.7
     - -2,175
     - +3.5
     - 0
     - not run
     - 218.2 x 167.7 um core, 58%
     - det_tile_synth_cells.rst, det_tile_place.rst
   * - det_tile 2 (commit 650fb43 core)
     - global route, views
     - -23.5
     - -3,844
     - +3.1
     - 0
     - not run
     - 219.5 x 168.8 um core, 58%
     - det_tile_place.rst, det_tile_checks.rst
   * - mimo_detector with placeholder views
     - placement
     - see record
     - see record
     -
     -
     - not run
     -
     - mimo_detector_place.rst
   * - mimo_detector with the views of det_tile 2
     - placement
     - +19.0
     - 0
     - -2.1
     - not run
     - not run
     - 464.0 x 705.5 um die, 15,954 cells
     - mimo_detector_synth.rst, mimo_detector_place.rst
   * - det_tile 3 (commit 9ad121b)
     - global route, views
     - -42.6
     - -17,870
     - +3.2 (SS)
     - 0
     - not run
     - 216.4 x 166.1 um core, 58%
     - det_tile_run3.rst
   * - mimo_detector with the views of det_tile 3
     - placement
     - -83.3
     - -83.3
     - -3.3
     - not run
     - not run
     - 149,635 um2 design area, notch 23.4%
     - mimo_detector_run3.rst
   * - det_tile 4 (RTL of 9ad121b, flow of 2cba244)
     - GDS, ECO, full sign-off
     - -5.75
     - -11.7
     - +4.9
     - 0
     - 0 (router), sign-off drc pass
     - 59% utilization, 122,819 cells
     - det_tile_run4.rst
   * - mimo_detector 4 (RTL of 4657c0f)
     - clock tree; global route stopped
     - -10.4
     - -17.3
     - +9.8
     - 39,043 gcells
     - not run
     - 19,987 cells
     - mimo_detector_run4.rst
   * - det_tile 4, second ECO round (RTL of a497d78)
     - GDS, full sign-off
     - +8.6
     - 0
     - +9.8
     - 0
     - 0 (router), sign-off drc pass
     - 59% utilization
     - det_tile_run4.rst
   * - mimo_detector 5 to 8 (RTL of 9ad834b, then ec0e8b1)
     - global route (run 6: GDS and a partial sign-off)
     - see record
     - see record
     - see record
     - run 5: 10,831 gcells; run 6: 0; runs 7 and 8: about 1,300
     - run 6: 0 (router)
     - 12,132 cells placed (run 5)
     - mimo_detector_run5.rst
   * - mimo_detector 9 (spine 24.6 um, commit db0c557)
     - GDS, full sign-off; ECO stopped
     - -32.6
     - -32.6
     - -12.6
     - 0
     - 0 (router), sign-off drc pass
     - 465.3 x 699.0 um die, 16,963 cells
     - mimo_detector_run5.rst
   * - mimo_detector 10 (run 9's views, fixes of each miss)
     - global route; ECO on run 9
     - +4.2 (flow)
     - 0
     - see record
     - 0
     - not run
     - 15,853 cells in the leg and spine rows
     - mimo_detector_run10.rst
   * - det_tile 5 (shared-multiplier LLR unit, netlist from the RTL of 2272a2d)
     - GDS, two ECO rounds, SLVT swap, full sign-off
     - +2.7
     - 0
     - +10.0
     - 0
     - 0 (router), sign-off drc pass
     - 203.9 x 157.4 um die, 83,120 cells
     - det_tile_run5.rst
   * - mimo_detector 11 (views of det_tile 5)
     - GDS, ECO, full sign-off
     - +16.0
     - 0
     - -6.1 (TT)
     - 0
     - 0 (router), sign-off drc pass
     - 436.8 x 655.8 um die
     - mimo_detector_run11.rst
   * - mimo_detector 12 (final views of det_tile 5, commit 1d85961)
     - GDS, ECO, full sign-off: SIGNOFF PASS after the pending rows
     - +28.3
     - 0
     - +10.3
     - 0
     - 0 (router), sign-off drc pass
     - 436.8 x 655.8 um die, 15,792 cells routed
     - mimo_detector_run12.rst, handoff_compare_run12.rst
   * - det_tile rebuild from the RTL of c9dfabc (commit 9d279fe)
     - global route
     - -3.0 (flow)
     - not read
     - +10.0 (flow, after the tree)
     - 0
     - not run
     - 203.9 x 157.4 um die, same outline
     - this table (run 5's netlist at the same stage: -13.9 ps)
   * - release 1.0: det_tile and mimo_detector from one ``make signoff`` run of 6b22615
     - GDS, ECOs, full sign-off at both levels; partition fails rtl (register names), top fails levels
     - +9.4 (det_tile), +66.0 (top)
     - 0
     - +9.8 (det_tile), +11.2 (top)
     - 0
     - 0 (router), sign-off drc pass
     - 32,097 um2 partition, 84,524 cells; 286,435 um2 top
     - release_1.0.rst
   * - build of 5b148fe (one ``make signoff`` run, stopped in the partition's SLVT swap, continued by hand)
     - GDS, ECOs (partition rounds routed every net), full sign-off at both levels; partition fails slack, top fails levels
     - -3.2 (det_tile), +32.1 (top)
     - -3.2 (det_tile)
     - +9.4 (det_tile), +9.6 (top)
     - 0
     - 0 (router), sign-off drc pass
     - 32,097 um2 partition, 84,713 cells; 15,746 top cells placed
     - build_5b148fe.rst
   * - build of 86e8bd3 (one ``make signoff`` run, stopped in the partition's first ECO round on DRT-1231)
     - partition GDS; the round run again by hand with the route of 401b9cd
     - not read
     - not read
     - not read
     - not read
     - 0 (router, the round's second try); sign-off not run
     - same outline
     - build_86e8bd3.rst
   * - release 1.1 build: det_tile and mimo_detector from one ``make signoff`` run of 401b9cd
     - GDS, ECOs, full sign-off at both levels with ``--record``: SIGNOFF PASS at both
     - +8.8 (det_tile), +32.1 (top)
     - 0
     - +10.1 (det_tile), +9.6 (top)
     - 0
     - 0 (router), sign-off drc pass
     - 32,097 um2 partition, 84,713 cells; 286,435 um2 top, 15,746 cells placed
     - release_1.1.rst
   * - build of 35d7b4a: ``scan_en`` and the reset bypass timed in ``shift`` (one ``make signoff`` run)
     - GDS, ECOs, full sign-off at both levels with ``--record``: partition PASS (again with the 6500 ps ``scan_en`` budget), top FAIL electrical (one pin's slew), then PASS after the top's slew stage of e0b5cf3 (figures after it)
     - +8.8 (det_tile), +61.4 (top)
     - 0
     - +10.1 (det_tile), +10.2 (top)
     - 0
     - 0 (router), sign-off drc pass
     - 32,097 um2 partition, 84,713 cells; 286,435 um2 top, 15,557 cells placed
     - build_35d7b4a.rst, build_35d7b4a_top_small.png
