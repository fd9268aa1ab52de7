Partition port budgets
======================

Every ``det_tile`` input is captured by a boundary register and every output
leaves a register, so each port path is a register-to-register path split at
the tile edge between the top's spine registers and the tile. The budget of a
port is the external delay that the tile's SDC sets on it: the share of the
cycle that the top uses on its side of the edge. The tile closes its own share
against that delay, and the top must stay within it in every placement of the
tile (near and far pairs, R0 and MY copies).

First budget table
------------------

For the first closure each side of the edge gets half of the period less the
setup uncertainty, (941 - 28) / 2 = 456 ps, on every port and in both
directions. The minimum external delay is 0, so hold at the tile's boundary
registers is closed against an outside path of zero delay. Every input, the
clock too, is driven by ``BUFx4_ASAP7_75t_R``, and every output carries 10 fF.
Delays count from the mean clock arrival at the tile's registers.

.. list-table:: Mode ``func`` (941 ps)
   :header-rows: 1

   * - Group
     - Ports
     - Direction
     - External delay, max
     - External delay, min
   * - Tones
     - ``tone_valid``, ``tone_data[47:0]``, ``tone_addr[9:0]``,
       ``tone_cfg[21:0]``, ``tone_first``
     - in
     - 456 ps
     - 0 ps
   * - Factors
     - ``fac_valid``, ``fac_addr[9:0]``, ``fac_data[127:0]``
     - in
     - 456 ps
     - 0 ps
   * - LLRs
     - ``llr_valid``, ``llr_data[143:0]``, ``llr_first``
     - out
     - 456 ps
     - 0 ps
   * - Reset and test
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     - 456 ps
     - 0 ps
   * - Scan outputs
     - ``scan_out[7:0]``
     - out
     - 456 ps
     - 0 ps

``rst_n`` is the synchronous copy from the top's reset pipeline and is
registered at the tile boundary, so it has the same budget as the data. The
clock ``clk`` has no budget. The flow's SDC leaves ``scan_en`` and
``test_mode`` free, while the sign-off modes hold them at 0 in ``func`` and at
1 in ``shift``.

.. list-table:: Mode ``shift`` (10 ns)
   :header-rows: 1

   * - Group
     - Ports
     - External delay, max
     - External delay, min
   * - Every port
     - all inputs but ``clk``, all outputs
     - 3000 ps (30%)
     - 0 ps

The table is revised once, from the first flat run of the top with the four
tiles in place, and the tile is then closed again. The revised table is added
here beside this one.
