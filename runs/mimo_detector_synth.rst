mimo_detector: spine registers at the first synthesis
=====================================================

The top was synthesized flat with the partition as a black box from its
Liberty view (``make mimo_detector-synth``). Each spine stage copies the same
routed words into one register set per tile, and Yosys merged the equal
registers of the four tiles into one set:

.. list-table::
   :header-rows: 1

   * - Run
     - Spine flip-flops
     - Cells
   * - Flat synthesis, stock settings
     - 1,622
     - 17,899
   * - Spine registers marked ``keep``
     - 2,944 (736 per tile)
     - 20,599

With the merged set, one register would have driven all four partitions from
one place, and the spine registers could not stand beside their pair. The
synthesis hook ``flow/mimo_detector/synth_keep.tcl`` now marks every register
of ``spine`` with ``keep`` before the generic passes, so each tile keeps its
own forward and return stages.

The RTL of ``llr_merge`` changed after these runs (one clock gate per FIFO
entry in place of the entry enables). The current synthesis has 13,603
standard cells (6,018 flip-flops, 17 ICGs) besides the four partitions,
within the specification's 24,000.
