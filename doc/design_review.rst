Design review
=============

The plan was reviewed against the requirements before design work, and a
second time later by reading the plan and the requirements. Each finding below
was shown on a concrete case. The table keeps the case, its severity, the fix
that the plan now carries, and the test or run that covers it. A run named as
covering a finding is listed with its current result in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The trackers handed a tone's minima on only when the same tile's next
       tone started, so the last tone of each tile in a packet never left and
       a pause between tones added to the latency.
     - high
     - The twelfth cycle's candidates carry a last flag, and the final minima
       move to the LLR unit in that cycle with a valid bit.
     - bench runs ``isolated`` (tones far apart, end of packet) and ``short``
       (symbol ends), every word and latency checked; mutants on the last
       flag
   * - R2
     - The tile got a configuration tag instead of the constellation codes and
       scales, and a one-bit tag aliased when packets came closer than one
       latency apart.
     - high
     - Each tone carries the whole configuration in force at its acceptance
       on ``tone_cfg`` (22 bits).
     - bench run ``config`` (a configuration word between every pair of
       tones, back-to-back words, all 49 constellation pairs)
   * - R3
     - A reset released the top before the tiles, so words and flags from
       before the reset reached the fresh top and ``obs_ready`` rose while the
       tiles were still in reset.
     - high
     - The top's logic takes a stretched reset that is released after the
       tiles and the return path. Ready outputs stay low until then. The
       minimum ``rst_n`` pulse is 2 cycles.
     - bench runs ``reset`` (minimum pulse in mid-traffic, from a random
       state, a transfer offered in the first cycle after reset) and
       ``reset_load``; ``make xcheck``, the four-state simulation of the
       control outputs after a minimum reset (elaborated form passes, the RTL
       as written does not compile in Icarus)
   * - R4
     - With ``llr_ready`` low across the training fields, stalled tones kept
       ``fac_ready`` low and each new tone reopened the interlock, so the
       factor load was shut out for a whole symbol.
     - medium
     - A factor load is a window from ``fac_first`` to ``fac_last``. Once
       ``fac_first`` is offered no tone is admitted until ``fac_last`` is
       written.
     - bench run ``reload`` (``llr_ready`` low through the second load,
       released as the data tones arrive)
   * - R5
     - A symbol whose tone count is not a multiple of four put the next
       symbol's first tone on a busy tile, and back-to-back short symbols let
       the lag grow past 48 cycles.
     - medium
     - A tone is admitted to a tile no sooner than 12 cycles after the one
       before, so tones never queue in a tile. ``obs_ready`` drops at such a
       boundary instead. Merge FIFOs hold 4 words.
     - bench run ``short`` (back-to-back 234-tone and truncated symbols at one
       tone per 3 cycles, order and latency checked)
   * - R6
     - In ``shift`` every clock gate's test enable is 1, the timer passes no
       edge through the kit's ICG in that state, and the flow would repair no
       hold on scan paths behind the gates.
     - high
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. The
       sign-off's ``func`` holds both at 0, and ``shift`` holds only
       ``test_mode`` at 1, so ``scan_en`` is timed there into every SE pin
       and clock gate.
     - sign-off timing in mode ``shift`` at SS and FF at both levels,
       ``make scan-enable-report`` and ``make scan-sim-det_tile`` and
       ``scan-sim-mimo_detector``
   * - R7
     - Four SRAMs cannot stand in a row along the far edge with their pins
       facing the spine. One behind another, the outer macros' nets cross the
       inner ones on M6 alone, about 530 nets over the innermost SRAM.
     - medium
     - The SRAMs stand one behind another at the far end with about 6 um
       channels, and the M6 straps over them keep a pitch of at least
       4.32 um.
     - the partition's global route: no overflow on M2 to M6, and 409 nets
       over the innermost SRAM on M6 (31% of its tracks), run 3, with the
       congestion map in runs/det_tile_congestion.png

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With registered ready and a skid buffer, a tone could be accepted while
       its tile or merge entry was busy, then be overtaken by a factor load
       and rotated with the new factors.
     - high
     - Acceptance is admission. ``obs_ready`` rises only after the offered
       word has been seen and its tile and merge entry are free, so no tone
       waits in the port.
     - bench run ``preoffer`` (the first tone after a load is offered while
       ``fac_first`` is pending and the merge is full; it must be taken after
       ``fac_last`` and use the new factors)
   * - S2
     - After a reset in mid-load the rest of the load had no defined
       handling: waiting for ``fac_first`` hung the port, and accepting the
       word wrote it to address 0. Tones resuming in mid-symbol were counted
       from 0.
     - medium
     - After a reset, factor words are taken and discarded until
       ``fac_first``, and tones until ``obs_first``. Configuration words
       take effect at once.
     - bench runs ``reset_load`` and ``reset``
   * - S3
     - The top's drop analysis had no current for the four partitions, which
       carry most of the cells and all 16 SRAMs, so the top could pass its 2%
       with only its own 12,000 cells drawing current.
     - high
     - The top's analysis draws each partition's workload power, its SRAMs'
       6 mW included, at the partition's M6 supply pins, and fails if that
       power is missing.
     - the top's static IR run, fed at bump sites on M9 (set in the top's
       sign-off configuration), which counts each partition at the 61.27 mW
       of its own run: run 9 of the top, 11.6% drop on VDD against 2%

Findings from the first full pass
---------------------------------

These came from runs, not from reading the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The 20 um spine carries about 2,670 nets from the leg to the pairs
       against some 950 vertical tracks on M3, M5 and M7, and the partitions
       leave no horizontal track below M8, so the top's global route does not
       converge under the limit of M7.
     - high
     - The forward lines are one bus, registered at the root and again
       beside each pair, and the return lines are one bus, each pair's stage
       taking the word of its valid tile and the root ORing the pairs. The
       spine asserts that at most one tile delivers in any cycle.
     - the top's global route (run 5 of the top); ``make spine-rule-bad``
       for the assertion
   * - F2
     - The top's scan inputs reach u_tile0's first scan flop across the leg,
       and the SDFH's SI arcs are timed in ``func`` too, so ``scan_in`` misses
       its functional budget by up to 107 ps in flat timing.
     - medium
     - Each chain enters through a register of its own beside its
       ``scan_in`` pin, so the long way to u_tile0 is between two registers.
       The entry registers and the lockup latches are in the top's RTL, so
       that the partitions' ``scan_in`` pins match between the RTL and the
       netlist.
     - ``make flat-timing`` at SS in ``func``
   * - F3
     - Both levels' ``shift`` held ``scan_en`` at 1, so no sign-off run timed
       a transition of ``scan_en`` into an SE pin or a clock gate, and the
       capture state (``test_mode`` 1, ``scan_en`` 0) was in no mode. The
       top false-pathed the hold of ``rst_n`` in every mode, though behind
       the synchronizer's bypass it is data on ``clk``.
     - medium
     - ``shift`` holds only ``test_mode`` and times ``scan_en`` with the scan
       ports' budget, and the partition's side of ``scan_en`` is 65%. In
       test mode ``rst_n`` is timed through the bypass like a scan port, and
       only its paths to the synchronizer's clear pins keep the bound,
       without a hold check.
     - sign-off timing in ``shift`` at both levels, ``make flat-timing`` and
       ``make scan-enable-report``


Review of the shared-multiplier LLR unit
----------------------------------------

The LLR unit of commit 2272a2d shares six multipliers over four cycles, which
moves the latency from 38 to 42 cycles and the planned partition to about
85,000 cells. The plan of commit b25df16 was read against the requirements and
``rtl/llr_unit.sv``, ``rtl/llr_merge.sv`` and ``rtl/obs_ingress.sv`` of that
commit. Each finding is taken up by the plan's text, as its row says; none
needed a change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Sizes and margins plans 85,000 cells a tile but keeps the first unit's
       built outline (35,940 um2, a 216.4 x 166.1 um core) and the top's
       464.0 x 705.5 um. The flow sizes the core from the synthesized cell
       area at 53%, so the shared unit gives a smaller core (about 32,000 um2
       if the cell area falls with the count, 99,447 to 83,035, an estimate
       without a synthesis report). That moves the pins, both pairs and the
       top outline on which the port budgets were revised once.
     - medium
     - Sizes and margins gives the shared unit's fixed outline (203.904 x
       157.410 um, 32,097 um2), its pins and the top's 436.752 x 655.830 um,
       and says that the final flat run checks the revised budgets on it.
     - plan text; the final flat run (doc/budgets.rst)
   * - T2
     - The subsystem's 350,000 cells add synthesis counts without buffers and
       ties, while the specification's 112,000 is as placed. Run 4 of the
       partition counted 99,447 cells for sign-off and about 123,000 routed,
       and the top has 13,603 at synthesis and 16,963 routed, not 12,000.
       Scaled the same way, the subsystem as placed is about 430,000 cells.
     - low
     - Sizes and margins gives both counts with their basis: 341,839
       counted by the sign-off over both levels, about 430,000 routed
       instances without taps, fill and decap.
     - plan text, from partition run 5 and top run 12
   * - T3
     - After a symbol of 4n + 1 tones at one tone every 3 cycles, the next
       symbol's first tone is taken up to 10 cycles after the edge that first
       samples it (Flow control). Its word then leaves up to 10 + 42 = 52
       cycles after that edge, against 10 + 38 = 48 at the old depth of 38.
       The plan counts latency from acceptance, which the bench also does.
     - low
     - Pipeline and latency states that the 48 cycles run from the
       accepting edge of the valid/ready port, and that the wait at such a
       boundary falls to the source (52 cycles from the edge that first
       samples it, 42 from acceptance).
     - plan text; bench run ``short`` counts from acceptance
   * - T4
     - The plan says the output register loads with ``llr_valid``. In the RTL
       ``llr_data`` and ``llr_first`` load at every edge of the unit's gated
       clock, E27 to E33, so the 144 outputs can change six times per tone
       while ``llr_valid`` is low. The spine's pair stage ANDs each word with
       its valid, so no wrong word is delivered. The extra toggling reaches
       the partition's ports and the pair stage inputs.
     - low
     - LLR unit now says that ``llr_data`` and ``llr_first`` load at every
       edge of the unit's gated clock and are meant only with ``llr_valid``,
       as the RTL does. The register is left as it is: the extra toggling is
       in the workload power figure.
     - plan text; bench runs check words only at ``llr_valid``; the workload
       power run includes the extra toggling

Checked against the same commit and found sound:

- Latency sum 2 + 2 + 3 + 4 + 3 + 11 + 5 + 2 + 6 + 2 + 2 = 42, and the
  partition's 33 cycles from E0 to E33. ``signoff run
  signoff/mimo_detector.toml --only design,bench`` on b25df16 passed all
  twelve runs with 42 cycles and 354.23 M tones/s.
- The group table and the edge table agree with ``SLOT_BIT`` and the stage
  registers of ``llr_unit``.
- LLR rounding and saturation are bit-exact to the model's rule. A
  stand-alone simulation of ``llr_unit`` (not kept in the repository) matched
  11,107 tones with every pair of constellation codes, S of 0, 1, powers of
  two, 65,025 and 65,535, and differences at the rounding and saturation
  edges.
- Tone spacing holds in every functional case. The candidate generator
  raises its last flag only 11 cycles after a tone loads, so the unit's
  ``in_valid`` is at least 11 cycles apart whatever the admission, and the
  top's 12-cycle rule is asserted at the tile port. Every valid bit on the
  way (issue, engine, tracker, ``stage_valid``) is reset. Configuration words
  take no tile time. In ``shift`` scan loads any state, and functional use
  then starts from a reset. The unit passed at 7-cycle spacing and its
  assertion fired at 6.
- Merge depth. A departure at edge D lowers the reservation count in the
  next cycle, ``obs_ready`` rises at D + 1 and a tone can be accepted at
  D + 2, so a fifth tone 48 cycles after the first needs a latency of at most
  46 cycles, as the plan states.
- Reset. The capture chain, scale digits, codes, hold registers and output
  register have no reset and need none, since ``stage_valid`` and
  ``llr_valid`` reset on the ungated clock. In the stand-alone simulation,
  893 one-cycle resets two cycles into a tone dropped that tone with no
  stray word, and the next tone was exact.
- The requirements set no limit on latency variation, and the partition's
  ``llr_valid`` stays high for exactly one cycle.
