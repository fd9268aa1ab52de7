det_tile run 3: placement on the committed RTL
==============================================

Run 3 rebuilt the partition from commit 9ad121b (four-stage rotation, the
current detection core) so that the placed figures, the views and the top's
placement rest on one committed state. Run 2 had used the three-stage
rotation, which the RTL no longer has.

Commands::

    make det_tile-place THREADS=6
    make det_tile-abstract THREADS=8
    make det_tile-congestion THREADS=4
    make det_tile-images
    make det_tile-early

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Cells at synthesis
     - 113,209
     - 107,948
   * - Cells placed (taps aside)
     - 129,633
     - 125,035
   * - Core
     - 219.456 x 168.750 um
     - 216.432 x 166.050 um
   * - WNS / TNS at SS
     - -23.5 / -3,844 ps
     - -42.6 / -17,870 ps
   * - Global route overflow, M2 to M6
     - 0
     - 0
   * - Nets over the innermost SRAM on M6
     - 371
     - 409 of 1,312 tracks
   * - SLVT share
     - 4.3%
     - 4.3%
   * - ``signoff run --early``
     - SIGNOFF PARTIAL
     - SIGNOFF PARTIAL, 18,104 endpoints timed

Tool lines::

    Outline: cells 13416.8 um2, macros 5617.9 um2, core 216.432 x 166.050 um (53.0%, 1.30:1)
    Scan swap: 8391 flops replaced by SDFH, 0 plain flops left
    Design area 20972 um^2 58% utilization.
    wns max -42.62
    Total          4133111       1018219           24.64%             0 /  0 /  0
    Bank u_store/u_bank3/u_ram  x 69.6 to 86.3 um:  409 nets on M6 over it, 1312 M6 tracks (31%)

The rotation shrank from 10,864 to 4,843 cells, but the metric engines grew
from 41,456 to 47,670 with the core's radix-8 slicing, and the worst paths
moved into the engine's first stage (``u_sum_s0`` to ``fine_high_s1``), 19 ps
worse than run 2. The LLR unit is now the largest single reduction left: a
version that shares six multipliers over four cycles measured 9,762 cells
against 28,551 in unit synthesis, at four more cycles of latency (42 of 48),
and is not integrated yet.
