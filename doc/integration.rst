Integrating det_tile
====================

The partition ``det_tile`` is a hard rectangle with every signal pin on one
edge, the spine edge. It is placed four times under ``mimo_detector``: the
near pair (``u_tile0``, ``u_tile1``) directly above the leg and the far pair
(``u_tile2``, ``u_tile3``) above it, each pair mirrored about the spine so
that both copies face it. Every input is captured by a boundary register and
every output leaves one, so the top meets the partition only through port
budgets, one clock pin, a synchronous reset, eight scan chains and the M6
supply pins.

The clock figures below come from release 1.0 (the partition and the top
built by one ``make signoff`` run, runs/release_1.0.rst). The other figures
come from partition run 5 (the shared-multiplier LLR unit, routed, with two
ECO rounds and its SLVT swap) and its final views, and from top run 12, which
assembles four copies of it; earlier runs are named where a figure comes
from one of them.

Outline
-------

The outline is fixed in flow/det_tile/floorplan_outline.tcl, so that a later
netlist cannot move the pins at the top. It was taken once from the frozen
RTL's synthesized area (11,009.6 um2 of cells and 5,617.9 um2 of SRAM) at a
starting utilization of 53% and 1.3:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Die
     - 0 0 203.904 157.410 um
     - flow/det_tile/floorplan_outline.tcl
   * - Core
     - 0.864 1.080 203.040 156.330 um (202.176 x 155.250 um, 1.30:1)
     - flow/det_tile/floorplan_outline.tcl
   * - Grid
     - width a multiple of 0.432 um, height a multiple of the 0.27 um row
     - flow/det_tile/floorplan_outline.tcl
   * - Utilization at floorplan
     - 16,627.5 um2 of cells and macros, 53.0%
     - build/det_tile/logs/2_1_floorplan.log
   * - SRAMs
     - four ``fakeram_256x128`` in MY at the west (far) end, y = 36.720 um
     - build/det_tile/logs/2_2_floorplan_macro.log
   * - Blocked layers
     - M1 to M6 over the whole outline (the abstract's obstructions)
     - ``write_abstract_lef -bloat_occupied_layers`` in flow/det_tile/views.tcl

The partition uses M1 to M6 only. The top may route over a copy on M7 and
puts its supply mesh on M7 to M9.

Placements under the top
------------------------

Every length of the top follows from the partition's abstract
(flow/mimo_detector/setup.tcl), and flow/mimo_detector/macros.tcl places the
four copies by name. The table gives the origins that setup.tcl computes for
the fixed outline. No top floorplan has been run on it yet. ``place_macro``
snaps each copy to the pin tracks, which moved the copies of run 9 of the top
by 12 and 42 nm in y.

.. list-table::
   :header-rows: 1

   * - Instance
     - Pair
     - Orientation
     - Lower left (um)
     - Upper right (um)
     - Pin edge in the top
   * - ``u_tile0``
     - near
     - R0
     - 2.160, 327.780
     - 206.064, 485.190
     - east, x = 206.064
   * - ``u_tile1``
     - near
     - MY
     - 230.688, 327.780
     - 434.592, 485.190
     - west, x = 230.688
   * - ``u_tile2``
     - far
     - R0
     - 2.160, 495.990
     - 206.064, 653.400
     - east, x = 206.064
   * - ``u_tile3``
     - far
     - MY
     - 230.688, 495.990
     - 434.592, 653.400
     - west, x = 230.688

With these copies the die is 436.752 x 655.830 um and the notch 23.1% of the
box (setup.tcl and outline.tcl, computed). MY mirrors about the vertical axis,
so a pin keeps its height in every copy: its y in the top is the copy's lower
edge plus its y in the partition.

Signal pins
-----------

All 387 signal pins are on the east edge in the partition's own frame, on M4,
0.084 x 0.024 um each. flow/det_tile/floorplan_pins.tcl gives each group a
share of the edge by its pin count, and the pin placer packs the group at
0.096 um within its share, in bus order. The positions are from the
shared-multiplier partition's placed database
(build/det_tile/results/3_place.odb).

.. list-table::
   :header-rows: 1

   * - Group (north to south)
     - Ports
     - Pins
     - Region (y, um)
     - Placed (y, um)
   * - Tones
     - ``tone_valid``, ``tone_first``, ``tone_addr[9:0]``,
       ``tone_cfg[21:0]``, ``tone_data[47:0]``
     - 82
     - 124.2 to 155.4
     - 124.236 to 132.012
   * - Factors
     - ``fac_valid``, ``fac_addr[9:0]``, ``fac_data[127:0]``
     - 139
     - 69.2 to 122.2
     - 88.524 to 101.772
   * - Control
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 20
     - 59.6 to 67.2
     - 59.628 to 61.452
   * - LLRs
     - ``llr_valid``, ``llr_first``, ``llr_data[143:0]``
     - 146
     - 2.0 to 57.6
     - 2.028 to 15.948

The groups are dense (146 LLR pins in 14 um), so the flow places each pair
register of the spine level with the pins that it serves
(flow/mimo_detector/place.tcl). Port functions and the three input rules that
the top must keep are in Interfaces (section Partition ``det_tile``).

Port budgets
------------

A port's budget is the external delay that the partition's SDC sets on it,
that is the top's share of the cycle. Every figure counts from the mean clock
arrival at the partition's registers. The derivation and the flat-timing
figures behind both tables are in Partition port budgets.

The first table split the cycle evenly, (941 - 28) / 2 = 456 ps for each side
on every port and in both directions, and det_tile run 4 was closed against
it.

.. list-table:: First budget table
   :header-rows: 1

   * - Ports
     - ``func`` max
     - ``func`` min
     - ``shift`` max
     - ``shift`` min
   * - every port but ``clk``
     - 456 ps
     - 0 ps
     - 3000 ps (30%)
     - 0 ps

The revised table is in force. It is in constraints/det_tile_budgets.sdc
(``func``, 941 ps) and constraints/det_tile_shift.sdc (``shift``, 10 ns), and
the shared-multiplier partition is closed against it. The partition keeps the
rest of 913 ps (941 ps less the setup uncertainty) in ``func``.

.. list-table:: Revised budget table (Partition port budgets, section Revised budget table)
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - ``func`` max
     - ``func`` min
     - ``shift`` max
     - ``shift`` min
     - Partition's side in ``func``
   * - Tones
     - ``tone_*``
     - in
     - 540 ps
     - -50 ps
     - 3000 ps
     - -50 ps
     - 373 ps
   * - Factors
     - ``fac_*``
     - in
     - 540 ps
     - -50 ps
     - 3000 ps
     - -50 ps
     - 373 ps
   * - Reset
     - ``rst_n``
     - in
     - 540 ps
     - -50 ps
     - 3000 ps
     - -50 ps
     - 373 ps
   * - Scan inputs
     - ``scan_in[7:0]``
     - in
     - 700 ps
     - -50 ps
     - 6000 ps
     - -50 ps
     - 213 ps
   * - Scan and test controls
     - ``scan_en``, ``test_mode``
     - in
     - 456 ps
     - -50 ps
     - 6500 ps
     - -50 ps
     - 457 ps
   * - LLRs
     - ``llr_*``
     - out
     - 456 ps
     - -10 ps
     - 3000 ps
     - -10 ps
     - 457 ps
   * - Scan outputs
     - ``scan_out[7:0]``
     - out
     - 650 ps
     - -10 ps
     - 6000 ps
     - -10 ps
     - 263 ps

What the top must meet, in every copy, mode and corner:

- Input, max: a change launched by the top reaches the partition's pin no
  later than the max after the partition's mean clock arrival.
- Input, min: it reaches the pin no earlier than 50 ps before that arrival.
  A spine register clocked ahead of the partition's registers uses this
  margin first.
- Output, max: the top's path from the pin to its capture register, with that
  register's setup and its clock's earliness against the partition's mean
  arrival, uses no more than the max.
- Output, min: the same path's shortest delay, less hold and the capture
  clock's lateness against the partition, is at least -10 ps.

``scan_en`` and ``test_mode`` are held at 0 in ``func``. In ``shift`` the
partition times ``scan_en`` into every SE pin and clock gate, since it falls
for each capture, and leaves ``test_mode``, which it never reads. Both get 65%
in ``shift``, because they reach the partition from the top's ports through
buffers alone, after the top's own 30% and its buffer tree. ``scan_in`` and ``scan_out`` get 60% in ``shift`` because a
chain between two partitions passes the top's lockup latch, which opens at
the half cycle. In ``func`` a partition's ``scan_in`` is never read, so the
top leaves the setup of its scan links (``scan_entry*``, and the lockup
latches between partitions, on both sides) to ``shift``, and keeps their hold
(constraints/mimo_detector_func.sdc); ``make own-checks`` fails the top's
netlist if any of those registers or latches drives anything but a
partition's ``scan_in``, or if a lockup latch is not open while ``clk`` is
low, and CI runs the same check on the top's synthesized netlist. A chip that reuses the partition must keep its
``scan_in`` so, or meet the ``func`` scan rows above. The partition was closed with a ``BUFx4_ASAP7_75t_R`` on every
input (``clk`` too) and 10 fF on every output. The timing views carry the
pins' own capacitance, so the top is timed with its real drivers and loads.
``make flat-timing`` checks every port of every copy against this table and
fails on a port past either side.

Clock
-----

A partition's ``clk`` pin is a sink at the top that carries the partition's
own insertion delay. ``write_timing_model`` puts that delay in the Liberty
views as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
``clk``, written with ideal drivers and zero source latency, so they count
from the pin (flow/det_tile/views.tcl). The figures below are from the
final views of release 1.0's partition, after its two ECO rounds and its
SLVT swap.

.. list-table:: Insertion delay of the partition (release 1.0, views det_tile_SS.lib, det_tile_TT.lib, det_tile_FF.lib)
   :header-rows: 1

   * - Corner
     - ``min_clock_tree_path``, rise
     - ``max_clock_tree_path``, rise
     - Midpoint
     - ``clk`` pin capacitance
   * - SS
     - 237.3 ps
     - 322.0 ps
     - 279.7 ps
     - 15.42 fF
   * - TT
     - 181.6 ps
     - 244.1 ps
     - 212.9 ps
     - 15.54 fF
   * - FF
     - 148.9 ps
     - 201.3 ps
     - 175.1 ps
     - 15.73 fF

The registers are clocked on the rising edge, so the fall arcs (up to about
21 ps later at SS) do not enter the balance. The same build's sign-off gives a mean
arrival of 323 ps at SS with 71 ps of skew, timed with the SDC's driver on
``clk``. Run 5's views gave 286.1 ps at SS for the midpoint.

The top builds its own trunk (flow/mimo_detector/cts_pre.tcl). Buffers run
from the ``clk`` pin along the leg to a hub below the spine root and up the
spine past both pairs. Each group of sinks hangs on its own tap: the port
registers at the west edge, the rest of the leg, the merge's clock gate, the
spine registers beside the near pair and beside the far pair, and the two
``clk`` pins of each pair. The tree builder then builds only the taps' trees
and those behind clock gates.

flow/mimo_detector/cts_post.tcl then balances the taps at SS:

- A partition's registers are taken at its ``clk`` pin arrival plus the
  midpoint of the SS view's two arcs (279.7 ps with the views above). In
  ``make signoff`` the top's tree is built on the views of the routed
  partition before its ECO rounds (280.3 ps in release 1.0), and
  ``make det_tile-views-same`` fails if the final views' tree paths move by
  more than 3 ps.
- The target is the latest mean arrival over the taps, the partitions'
  registers included.
- Each tap gets ``BUFx4_ASAP7_75t_L`` delay buffers after its tap buffer
  until its registers are within 12 ps of the target, in up to six passes.
  The spine registers beside a pair are therefore level with that pair's
  registers, and the leg with both.
- The top's arrivals are taken midway between early and late, as the budgets
  and the sign-off take them. Run 9 of the top took its late arrivals, and
  its registers came out 46 ps ahead of the partitions' in flat timing at SS
  (614 against 660 ps).

In release 1.0 the target was 646.3 ps and the taps ended at 635.3 to
655.8 ps at SS. In run 12 of the top the target was 649.4 ps, set by the far pair's
partitions, and every tap ended within 12 ps of it (642.6 to 660.7 ps). Its
final report gives the partitions' ``clk`` pins at 343 to 363 ps and their
registers at 670 to 690 ps, and the spine registers beside the near and far
pairs at 661.1 and 638.7 ps (SS, late; run 9: 383 to 388, 672 and 659 ps). Only SS is balanced, and the two levels do not
scale alike: in run 4 of the top the top's registers arrived 35 to 50 ps
before the partitions' at FF. The input minimum of -50 ps covers that.

Reset
-----

``rst_n`` of the partition is synchronous and is sampled by a boundary
register (``tile_rst_n``) like any data input, under the reset budget above.
The top asserts its own reset at once and sends the tiles' copy down a
register pipeline in the spine (rtl/reset_sync.sv, rtl/spine.sv). The clock
must run throughout. Edges are counted from the first edge that samples the
top's ``rst_n`` high as edge 1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - High after edge
   * - Synchronizer, asserted asynchronously
     - ``u_reset`` (two stages)
     - 2
   * - Spine root, two stages beside the merge
     - ``reset_root_first``, ``reset_root_second``
     - 3, 4
   * - Pair stages, beside each pair, to the partition's ``rst_n``
     - ``g_pair[*].reset_stage1``, ``reset_stage2``
     - 5, 6
   * - Partition boundary register
     - ``tile_rst_n``
     - 7 (the partition's logic runs from edge 8)
   * - Top's own logic
     - ``top_rst_n``, ten edges after the synchronizer
     - 12 (ready outputs can first rise at edge 13)

The partitions leave reset five edges before the top, which waits for them
and for its two return stages to drain. On assertion the top is reset from the
first edge that samples ``rst_n`` low, and the partitions' logic five edges
later. Words that the partitions send in between reach return stages that are
held in reset.

The minimum ``rst_n`` pulse at the top is 2 cycles of ``clk`` (the plan,
section Reset). The synchronizer then stays low for two more edges, so the
partition's ``rst_n`` is low for at least 3 cycles. SRAM contents survive a
reset but are undefined after it. In ``test_mode`` the synchronizer is
bypassed and ``rst_n`` drives the pipeline straight from the port.

Power
-----

The partition's grid is in flow/det_tile/pdn.tcl: M1 and M2 rails, M5
vertical and M6 horizontal straps at 5.4 um, and the SRAMs' M4 straps joined
by M5 over each macro. The M6 straps are the partition's supply pins. There
is nothing on M7 and above.

.. list-table:: Supply pins of the shared-multiplier partition (build/det_tile/results/2_4_floorplan_pdn.odb)
   :header-rows: 1

   * - Net
     - Layer
     - Pins
     - Width
     - x (um)
     - y of the first and last pin (um)
   * - VSS
     - M6
     - 29
     - 0.288 um, every 5.4 um
     - 0.864 to 203.040
     - 1.449 to 1.737, 152.649 to 152.937
   * - VDD
     - M6
     - 29
     - 0.288 um, every 5.4 um
     - 0.864 to 203.040
     - 1.833 to 2.121, 153.033 to 153.321

The top must bring, over every copy:

- vertical M7 straps of both nets over the copy, crossing every M6 pin,
- V6 arrays at each crossing with an M6 pin of the same net,
- a connection from those M7 straps to the main mesh on M8 and M9.

The top's grid in flow/mimo_detector/pdn.tcl currently does this with M7
straps 0.544 um wide in VSS and VDD pairs every 10.8 um over each copy, one
pair 0.34 um either side of the copy's vertical centre line, V6 cuts at a
0.078 um pitch (the deck's cut spacing rules out the default arrays), and a
main mesh of 1.6 um M8 and M9 straps every 5.4 um for each net. This is the
grid of top runs 11 and 12, derived from the partitions' current in
doc/plan.rst (Power grid of the top).

The static drop limit of 3% is shared between the levels, since their drops
add. Each copy's power is drawn at its M6 supply pins in the top's analysis.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit (the specification's)
     - Last figure
     - Run
   * - Partition, fed at its M6 pins
     - 1%
     - 0.37% VDD and 0.55% VSS, at 61.03 mW (TT) with four SRAMs at 1.5 mW each
     - det_tile run 5, sign-off
   * - Top, fed at the M9 bumps over the L
     - 2%
     - within 2% in the sign-off's ir check. The figure holds for copper
       pillars at a 60 um pitch with 30 um pads, VDD and VSS in a
       checkerboard, one column on the die's vertical axis and the band's
       lowest row just above the notch (27 VDD and 28 VSS bumps over the L).
       The flow's analysis with the partitions' current 8.7 mV VDD (1.25%) and
       10.4 mV VSS (1.49%); run 9,
       before the grid was derived from the current: 11.6% VDD, 8.3% VSS
     - mimo_detector run 12

Scan
----

The partition has eight chains, stitched by location after global placement
(flow/det_tile/place_scan.tcl). The scan flops are cut into eight bands of
equal count from north to south, chain 0 the northmost. Each chain runs west
through the upper half of its band and back east through the lower half, so
it starts at ``scan_in[k]`` and ends at ``scan_out[k]`` on the east edge.

.. list-table::
   :header-rows: 1

   * - Partition
     - Scan flops
     - Chain length
     - Source
   * - Shared-multiplier, placed
     - 7,992
     - 999 each
     - build/det_tile/logs/3_3_place_gp.log
   * - Previous, routed
     - 8,391
     - 1,048 and 1,049
     - det_tile run 4 (its placement log)

The flops are SDFH cells, whose only output is QN, so data inverts at every
stage. A 999-flop chain therefore hands the inverse of its input to
``scan_out``. Shift runs at 100 MHz in ``shift``, and ``scan_en`` opens every
clock gate.

At the top, chain k passes the four partitions in turn and then the top's own
segment (rtl/mimo_detector.sv, flow/mimo_detector/place_scan.tcl). The latches
are open while ``clk`` is low, so skew between the partitions' trees and the
top's cannot break shift hold.

.. list-table:: Top-level chain k
   :header-rows: 1

   * - Element
     - Instance
     - Length
     - Placed
   * - Entry register (SDFH)
     - ``scan_entry[k]``
     - 1
     - beside ``scan_in[k]`` on the leg's west edge
   * - Partition chain
     - ``u_tile0``
     - 999
     -
   * - Lockup latch (DLLx1)
     - ``scan_lockup_tile1[k]``
     -
     - in the spine beside ``u_tile1/scan_in[k]``
   * - Partition chain
     - ``u_tile1``
     - 999
     -
   * - Lockup latch (DLLx1)
     - ``scan_lockup_tile2[k]``
     -
     - beside ``u_tile2/scan_in[k]``
   * - Partition chain
     - ``u_tile2``
     - 999
     -
   * - Lockup latch (DLLx1)
     - ``scan_lockup_tile3[k]``
     -
     - beside ``u_tile3/scan_in[k]``
   * - Partition chain
     - ``u_tile3``
     - 999
     -
   * - Lockup latch (DLLx1)
     - ``scan_lockup_top[k]``
     -
     - beside the first flop of the top's segment
   * - Top's own segment
     - spine flops, then the leg's
     - 524 in runs 9 to 12 of the top
     - ends at ``scan_out[k]`` on the leg's west edge

A chain holds 4 x 999 = 3,996 partition flops plus the entry register and the
top's segment. ``make scan-sim-mimo_detector`` shifted 4,521 scan elements
and 4 lockup latches through each of the eight chains of top run 11, and
``make scan-sim-det_tile`` 999 flops through each chain of partition run 5;
all chains pass. The top has 32 lockup latches in all.

Channels and keep-outs
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Rule
     - Source
   * - Partition halo
     - 1.08 um in x, 0.54 um in y
     - no rows and no top cells, and the spine's placement boxes stop at it
     - ``PARTITION_HALO_X``, ``PARTITION_HALO_Y`` in
       flow/mimo_detector/config.mk
   * - Spine
     - 24.624 um (24.6 um on the 0.432 um grid)
     - rows for the pair registers, reset stages, lockup latches and clock trunk
     - ``SPINE_WIDTH``, flow/mimo_detector/setup.tcl
   * - Blockage over the spine
     - band bottom to the core top
     - partial (20% density) for global placement only, removed before the
       guides and legalization
     - flow/mimo_detector/place_ports.tcl, place.tcl
   * - Plain channel between the pairs
     - 10.8 um (at most 12 um)
     - no rows and a full placement blockage, so no cells, but routing passes
     - ``CHANNEL_WIDTH``, flow/mimo_detector/floorplan.tcl, place.tcl
   * - Notch
     - x 235.008 um to the die's east edge, below the band
     - no rows, full placement blockage, obstruction on every metal layer
     - flow/mimo_detector/floorplan.tcl, place.tcl
   * - Leg
     - core west edge to 4.32 um past the spine
     - rows for the port registers, routing, merge and spine root
     - flow/mimo_detector/setup.tcl
   * - Die margin
     - 2.16 um on every side, and one spare 0.27 um row above the far pair
       for ``place_macro``'s snap
     - no rows in the margin
     - flow/mimo_detector/setup.tcl

The spine was planned at about 20 um. At that width the vertical tracks through
the partitions' dense pin groups overflowed in global route (runs 7 and 8 of
the top), and 24.6 um routed with no overflow in run 9.

LLR port at the notch
---------------------

The LLR port of ``mimo_detector`` leaves on the notch's inner vertical edge,
beside the merge at the leg's upper right corner, where the LDPC decoder sits
in the notch. It is a valid/ready interface.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``llr_valid``
     - out
     - 1
     - an LLR word is offered
   * - ``llr_data``
     - out
     - 144
     - 24 six-bit LLRs of one tone
   * - ``llr_first``
     - out
     - 1
     - the word belongs to the first tone of a symbol
   * - ``llr_ready``
     - in
     - 1
     - the LDPC decoder takes the word at this edge

The outputs come straight from flip-flops, and ``llr_valid`` is low for at
least one cycle after each transfer, so the port gives at most one word every
2 cycles. A word is offered 42 cycles after its tone's acceptance or, if that
is later, at the second edge after the previous transfer. The specification's budget is 330 ps of external delay in both
directions. flow/mimo_detector/pins.tcl puts the 147 pins on M4 at the notch
edge (x = 235.008 um for the fixed outline), on every 8th track downwards from
2 um below the band. In run 9 of the top they ran from just below 347.38 um
down to 291.28 um; the outline and pins.tcl are unchanged since.
The partitions' own LLR ports never see ``llr_ready``. The top holds a free
merge entry for every admitted tone, so a partition's ``llr_valid`` is never
refused.

Hand-off views
--------------

``make handoff`` (flow/handoff.mk) builds the hand-off folder from the routed
databases as they stand. Nothing in it is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Made from
   * - ``det_tile/det_tile.gds``
     - the routed partition's GDS
   * - ``det_tile/det_tile.lef``
     - the routed database, ``write_abstract_lef`` (``make det_tile-views``)
   * - ``det_tile/det_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the routed database and its SPEF, ``write_timing_model``, one session
       a corner
   * - ``det_tile/det_tile.v``, ``det_tile/det_tile.spef``
     - the routed netlist and extracted parasitics
   * - ``det_tile/det_tile_func.sdc``, ``det_tile_shift.sdc``
     - constraints/det_tile_func.sdc and det_tile_shift.sdc
   * - ``mimo_detector/mimo_detector.gds``
     - the routed top, checked against the partition's GDS
       (flow/mimo_detector/check_gds.py)
   * - ``mimo_detector/mimo_detector.v``, ``.spef``
     - the routed top's netlist and parasitics
   * - ``mimo_detector/mimo_detector_func.sdc``, ``_shift.sdc``
     - constraints/mimo_detector_func.sdc and mimo_detector_shift.sdc
   * - ``MANIFEST.txt``
     - flow/handoff_manifest.py, which fails on a missing file

The hand-off SDCs are written by flow/handoff_sdc.py, which inlines every
project file that a mode's SDC sources. It keeps one source line: the
sign-off's helper /opt/signoff/sdc.tcl, which must exist wherever the set is
read. The helper finds the register clock pin nearest the mean clock arrival
at every corner, midway between early and late, and ``at_mean_arrival clk``
returns ``-clock clk -reference_pin`` that pin. Each port delay is therefore
counted from the mean clock arrival at the registers, not from the ``clk``
port. Before the clock tree exists it returns ``-clock clk`` alone, so a flow
reads the SDC again after its tree is built (``clock_tree_built`` set, as in
cts_post.tcl).

``make handoff-lef-check`` reads the abstract back against the routed
partition, and ``make handoff-compare`` times the top on the partition's views
against flat timing, port group by port group. On partition run 5 and top
run 12 the abstract passes its check, and the views read up to 55.5 ps more
setup and 45.6 ps more hold slack at the partition's inputs than flat timing
(runs/handoff_compare_run12.rst): a chip that times the partition on its
views should keep that margin on inputs, or time the ports flat.
