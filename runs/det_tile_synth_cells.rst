det_tile: cells at the first synthesis
======================================

The first synthesis of the complete tile RTL (``NUM_ENGINES`` = 2) was run
with the flow's settings: hierarchical synthesis with every module kept
(``SYNTH_HIERARCHICAL`` = 1, ``SYNTH_MINIMUM_KEEP_SIZE`` = 0), no adder map,
``SYNTH_ARGS`` = ``-noabc``, the ABC speed script, the slow corner's Liberty,
and RVT and LVT only (SLVT is left to timing repair).

Commands::

    make det_tile-synth
    python3 flow/det_tile/synth_cells.py build/det_tile/reports/synth_stat.txt
    python3 flow/det_tile/vt_share.py build/det_tile/results/1_2_yosys.v

Cells by unit, from Yosys's hierarchical ``stat`` (standard cells only; the
four SRAM macros are counted apart):

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
     - Share
   * - ``metric_engine``
     - 2
     - 41,456
     - 2,262
     - 4,905.8
     - 38.5%
   * - ``llr_unit``
     - 1
     - 26,792
     - 1,949
     - 3,721.3
     - 24.9%
   * - ``min_tracker``
     - 1
     - 16,320
     - 1,754
     - 1,977.3
     - 15.2%
   * - ``rotation_unit``
     - 1
     - 10,864
     - 702
     - 1,346.5
     - 10.1%
   * - ``candidate_gen``
     - 1
     - 10,072
     - 1,470
     - 1,276.1
     - 9.4%
   * - ``factor_store``
     - 1
     - 1,291
     - 131
     - 143.8
     - 1.2%
   * - ``tile_ingress``
     - 1
     - 806
     - 294
     - 123.0
     - 0.7%
   * - ``det_tile`` (own logic)
     - 1
     - 12
     - 1
     - 1.1
     - 0.0%
   * - ``clock_gate``
     - 3
     - 3
     - 0
     - 0.8
     - 0.0%
   * - Total
     -
     - 107,616
     - 8,563
     - 13,495.7
     -

The Vt split was 83,772 RVT (77.8%), 23,844 LVT (22.2%) and no SLVT.

The tile is 4.3 times the planned 25,000 cells and 4.5 times the planned
3,000 um2 of cells. It is also past the sign-off size bar of 1.5 times the
limit file's planned cells. Three quarters of it are the metric engines, the
LLR unit and the minimum trackers, and the main contributors are the adders
and multipliers (11,966 XNOR2 and 5,417 MAJ cells) and 8,563 flops, which
become SDFH scan flops of 0.36 um2 each. At 53% the outline grows from the
planned 146 x 112 um to about 217 x 166 um.

The figure rests on the RTL of that moment, which was still being edited.
The two placement runs that followed synthesized 110,198 and 113,209 cells
(runs/det_tile_place.rst).
