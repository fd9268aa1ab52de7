det_tile: floorplan, placement and global route
===============================================

The tile was taken through synthesis, floorplan, timing-driven global
placement, repair and detailed placement, then globally routed for the
congestion over the SRAM column. Two runs are recorded, on the RTL as it stood
at each start. Run 2 is the one whose databases and views are in
build/det_tile.

Commands::

    make det_tile-place THREADS=8       # synthesis, floorplan, placement, report
    make det_tile-congestion            # global route M2 to M6, congestion maps
    make det_tile-images                # runs/det_tile_placed.png, runs/det_tile_congestion.png
    make det_tile-abstract              # LEF and SS, FF, TT Liberty in build/det_tile/views
    make det_tile-checks                # constraints, macros, supplies
    make det_tile-early                 # signoff run --early on 3_place.odb

Results
-------

Timing is at SS (0.63 V, 100 C) with scan flops, clock gates, 5% OCV, 10% on
the SRAM, 28 ps setup and 8 ps hold uncertainty, ideal clocks and placement
parasitics, in the flow's SDC.

.. list-table::
   :header-rows: 1

   * - Run
     - Synth cells
     - Placed cells
     - Core (um)
     - Util.
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - GR overflow
     - SLVT
   * - 1
     - 110,198
     - 127,117
     - 218.160 x 167.670
     - 58%
     - -21.7
     - -2,175
     - +14.7 / +3.5
     - 0
     - 3.3%
   * - 2
     - 113,209
     - 129,633
     - 219.456 x 168.750
     - 58%
     - -23.5
     - -3,844
     - +13.8 / +3.1
     - 0
     - 4.3%
   * - 3
     - 107,948
     - 125,035
     - 216.432 x 166.050
     - 58%
     - -42.6
     - -17,870
     - see below
     - see below
     - 4.3%

Run 3 is on commit 9ad121b, with the four-stage rotation and the current
detection core, on 6 threads in 28 minutes to detailed placement. Its worst
paths stay inside metric_engine (the first stage from ``u_sum_s0`` to
``fine_high_s1``), 19 ps worse than run 2, still inside the -47 ps target.
Its congestion, views and early sign-off figures are in det_tile_run3.rst.

Placed cells exclude 5,238 taps and end caps and include the 8,663 tie cells
that hold the scan inputs low until the chains are stitched. The target at
placement was WNS of -47 ps or better, which both runs meet. Hold before the
clock tree is only a sanity figure. Run 2 took 39 minutes on 8 threads:
synthesis 6 min, floorplan 4 min 40 s, global placement 12 min, repair
12 min 20 s (repair_design, then repair_timing on 20% of the violating
endpoints), detailed placement 2 min 50 s.

Tool lines of run 2::

    Outline: cells 14008.8 um2, macros 5617.9 um2, core 219.456 x 168.750 um (53.0%, 1.30:1)
    Scan swap: 8663 flops replaced by SDFH, 0 plain flops left
    SRAM channels: 6.176 um, column 85.408 um wide
    Design area 21549 um^2 58% utilization.
    wns max -23.49
    tns max -3843.93
    PASS: SLVT share 4.3% is within 28%
    Total          4274523       1008831           23.60%             0 /  0 /  0
    SIGNOFF PARTIAL det_tile (not signed off): 5 passed; ...

Floorplan
---------

The outline is 221.184 x 170.910 um (die), a multiple of 0.432 um by a
multiple of 0.27 um, at 53.0% of the synthesized cell and macro area and
1.30:1. The four SRAMs stand in MY at the west end, from the core's west
edge, at x = 0.864, 23.760, 46.656 and 69.552 um with 6.176 um channels,
vertically centred on the 2.16 um grid. All 387 signal pins are on the east
edge on M4, from north to south: tones (82), factors (139), clock, reset and
test (20), LLRs (146). Soft blockages keep global placement out of the
channels. Scan swap and ties raised the area from 53% to 56% before
placement. Placement and repair brought it to 58%.

Congestion over the SRAM column
-------------------------------

Global route on M2 to M6 had no overflow on any layer (M2 45%, M3 36%, M4
17%, M5 5%, M6 7% of the derated tracks). Over the SRAMs every crossing net
is on M6:

.. list-table::
   :header-rows: 1

   * - Bank (west to east)
     - Nets on M6 over it
     - Share of its 1,312 M6 tracks
   * - ``u_bank0``
     - 108
     - 8%
   * - ``u_bank1``
     - 202
     - 15%
   * - ``u_bank2``
     - 344
     - 26%
   * - ``u_bank3`` (innermost)
     - 371
     - 28%

The M6 map of the global router (runs/det_tile_congestion.png, averaged over
5.4 um squares, the strap pitch) reads 68% over the innermost bank against
41% over the logic, with one band of 80 to 100% across banks 2 and 3 and a
yellow band below the column. The plan's 530 nets over the innermost bank
are not reached, and the M6 straps at 5.4 um leave enough tracks.

Worst paths
-----------

Every worst path is inside the RTL's register stages, 20 to 25 cells deep,
with 1 to 7 buffers or inverters. None reaches a port. From run 2
(build/det_tile/reports/3_7_worst_paths.rpt and logs/3_7_report.log):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells (buf/inv)
     - Unit
     - Start
     - End
     - Logic
   * - -23.5
     - 23 (5)
     - metric_engine
     - ``counter_residual_s3``
     - ``counter_square_s4``
     - ``square()``: ten partial-product rows summed in one chain
   * - -22.7
     - 21 (2)
     - metric_engine
     - ``fine_high_s2``
     - ``counter_residual_s3``
     - counter-hypothesis residual and its select
   * - -22.0
     - 21 (2)
     - metric_engine
     - ``counter_square_s4``
     - ``out_counter``
     - ``metric()``: three-input add, 21-bit add and saturation
   * - -21.6
     - 21 (3)
     - min_tracker to llr_unit
     - ``u_tracker/reduced``
     - ``u_llr/low_e27``
     - tracker compare and select, then the LLR subtraction, in one cycle
   * - -19.4
     - 22 (4)
     - candidate_gen to metric_engine
     - ``u_candidates/slice_shifted_r00``
     - ``counter_residual_s3``
     - broadcast to both engines
   * - -19.2
     - 25 (7)
     - candidate_gen to metric_engine
     - ``u_candidates/trial_multiples``
     - ``trial_s2``
     - broadcast to both engines

The carry chains appear as 8 to 10 MAJx2 cells in a row. Run 1 had the
same paths, led by ``u_candidates/slice_shifted_r00_neg`` to
``counter_residual_s3`` at -21.7 ps.

What failed on the way
----------------------

- The first pin script counted the supply pins among the signal pins
  (``[ERROR FLW-0921] Pin groups hold 387 pins, the block has 389``). It now
  counts signal pins only.
- The repair hook read ``SETUP_SLACK_MARGIN``, which the flow erases at
  placement (``can't read "::env(SETUP_SLACK_MARGIN)"``). The hook now calls
  repair_timing with its own arguments, on 20% of the violating endpoints,
  because 100% kept the tool on one endpoint for thousands of moves.
- The first SRAM column was on the 2.16 um grid from the core origin, which
  left the M4 pins off track. check_macros.tcl caught it.
- Repair and port buffers had no supply connection (check_supply.tcl). A
  global_connect now follows global and detailed placement.
- signoff --early failed ``sdc: driver/func: clk: no set_driving_cell``. The
  clock now has the same driver as the inputs, and the driver is left out
  only when the views are written.
- openroad's save_image fails without a display (``GUI-0078 Failed to write
  image``), so the heat maps are dumped under an offscreen GUI and the
  pictures are drawn with KLayout.

Not checked here: the clock tree, hold after the tree, routing, and the SRAM
timing beyond its typical view with the 10% derate, which makes every path
into or out of the banks an estimate.
