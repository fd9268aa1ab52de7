Interfaces
==========

The subsystem has one clock, ``clk``, and one reset, ``rst_n``. Every data
interface is valid/ready: a word moves at a rising edge of ``clk`` where both
``valid`` and ``ready`` are high. A source holds its word and ``valid`` until
the transfer. All ``ready`` and ``valid`` outputs of ``mimo_detector`` come
straight from flip-flops. ``llr_first`` and ``llr_data`` describe the word
offered and hold a meaning only while ``llr_valid`` is high. From the first
edge after reset ends, ``obs_ready``, ``fac_ready`` and ``llr_valid`` are
never unknown. Number formats and word layouts are defined in the
plan (sections Number formats and Word layouts).

Top level ``mimo_detector``
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released through the
       synchronizer
   * - ``obs_valid``
     - in
     - 1
     - an observation word is offered
   * - ``obs_data``
     - in
     - 48
     - tone samples, or a configuration word when ``obs_cfg`` is high
   * - ``obs_cfg``
     - in
     - 1
     - the word is a configuration word
   * - ``obs_first``
     - in
     - 1
     - the tone is the first of a symbol (ignored on configuration words)
   * - ``obs_ready``
     - out
     - 1
     - the offered word will be taken at this edge
   * - ``fac_valid``
     - in
     - 1
     - a factor word is offered
   * - ``fac_data``
     - in
     - 128
     - Q^H and R of one tone
   * - ``fac_first``
     - in
     - 1
     - first word of a factor load
   * - ``fac_last``
     - in
     - 1
     - last word of a factor load
   * - ``fac_ready``
     - out
     - 1
     - the offered factor word will be taken at this edge
   * - ``llr_valid``
     - out
     - 1
     - an LLR word is offered
   * - ``llr_data``
     - out
     - 144
     - 24 LLRs of one tone
   * - ``llr_first``
     - out
     - 1
     - the word belongs to the first tone of a symbol
   * - ``llr_ready``
     - in
     - 1
     - the LDPC decoder takes the word at this edge
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in ``func``; in ``shift`` 1 while the chains
       shift and 0 for each capture
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in ``func``, 1 in ``shift``; bypasses the reset
       synchronizer
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs (low from the first rising edge of ``clk`` until
       the chains are stitched)

That makes 351 signal pins. ``llr_valid`` is low for at least one cycle after
each transfer, so the LLR port delivers at most one word every 2 cycles, which
is above the tiles' rate of one word every 3 cycles. A word is offered 42
cycles after its tone's acceptance or, if that is later, at the second edge
after the previous transfer. The port budgets in ``func`` are the
specification's: observations 375 ps, factor loads 470 ps and LLRs 330 ps of
external delay in both directions, scan ports 30% of the period.

Partition ``det_tile``
----------------------

Every input is captured by a flip-flop at the boundary and every output leaves
a flip-flop. The partition has no ready output and never stalls.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous, sampled at the boundary
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains of the partition
   * - ``tone_valid``
     - in
     - 1
     - a tone is admitted in this cycle
   * - ``tone_data``
     - in
     - 48
     - tone samples, layout as ``obs_data``
   * - ``tone_addr``
     - in
     - 10
     - factor address of the tone (tone index div 4)
   * - ``tone_cfg``
     - in
     - 22
     - configuration in force when the tone was accepted
   * - ``tone_first``
     - in
     - 1
     - first tone of a symbol
   * - ``fac_valid``
     - in
     - 1
     - a factor word is written in this cycle
   * - ``fac_addr``
     - in
     - 10
     - factor address (word index div 4); bank is ``fac_addr[9:8]``
   * - ``fac_data``
     - in
     - 128
     - factor word
   * - ``llr_valid``
     - out
     - 1
     - an LLR word leaves in this cycle
   * - ``llr_data``
     - out
     - 144
     - LLR word
   * - ``llr_first``
     - out
     - 1
     - copy of the tone's ``tone_first``

That makes 387 pins, all on the spine edge. ``llr_data`` and ``llr_first``
hold a meaning only while ``llr_valid`` is high, and the tone and factor inputs
only while their own valid is high, since the spine shares them between tiles.

The partition relies on three rules, which ``mimo_detector`` keeps and
``det_tile`` asserts at its own ports:

- Two ``tone_valid`` cycles are at least 12 cycles apart.
- ``fac_valid`` and ``tone_valid`` are never high in the same cycle, so an
  SRAM bank is never read and written at one edge. A tone reads the word
  written by the last ``fac_valid`` at its address sampled before its own
  ``tone_valid``; a later write does not reach it.
- ``llr_valid`` is never refused: the top holds a free merge entry for every
  admitted tone.

The partition's latency is fixed. ``llr_valid`` rises 33 cycles after the
edge at which ``tone_valid`` was sampled, and stays high for one cycle. A reset
drops the tones in flight: a word due in the cycle after the edge at which the
boundary first samples ``rst_n`` low still leaves, and ``llr_valid`` is low in
every later cycle until a tone sampled after the reset is due.

Registers
---------

The subsystem has no address-mapped registers. The configuration in force is
held in ``config_decoder`` and written only by configuration words.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Reset value
     - Written by configuration word bit
   * - stream 0 constellation code
     - 3
     - 6 (4096-QAM)
     - 40
   * - stream 1 constellation code
     - 3
     - 6 (4096-QAM)
     - 40
   * - LLR scale
     - 8
     - 16
     - 41
   * - noise scale
     - 8
     - 16
     - 42
