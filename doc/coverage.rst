Code coverage
=============

Line and branch coverage is measured by the sign-off's coverage check over all
twelve runs of the bench, at both levels. A module's instances count as one,
so the four ``det_tile`` copies and the engines of each tile add into the same
counters. Points in constant functions, and in code that parameters switch off
(the neighbour entries that only three or four engines read), are not counted.
No exclusion is written.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Not reached
   * - ``det_tile``
     - 803 of 803, 100%
     - 142 of 142, 100%
     - none
   * - ``mimo_detector``
     - 1023 of 1023, 100%
     - 218 of 219, 99.5%
     - ``test_mode`` side of the reset bypass in ``reset_sync``

The ``test_mode`` branch is taken only in the ``shift`` mode, which the
functional bench does not enter. The scan shift simulation runs on the
netlists and is not counted here.

Figures are from ``make coverage`` on the commit named in the README. The
target runs in CI.

Mutants
-------

The sign-off's mutant check of ``det_tile`` runs the twelve bench runs on each
mutant. Seven mutants of the last draw survive, and none of them can change a
port of ``mimo_detector`` under the specification's port rules, so no run was
added for them. Five only open a clock gate more often or load a register in
cycles whose value is never read. Two change an internal value that the
squares of the metric path map back to the same result.

Each survivor was applied by hand to a copy of the RTL and simulated on the
bench with every top port and the four tiles' output ports recorded in every
cycle. Against the unchanged RTL, the top ports were identical in every cycle
of the twelve runs, from zero and all-ones start states, and of 60 more runs of
the ``reset``, ``reset_load`` and ``stalls`` tests on other seeds, which place
resets at other points of the traffic. The same comparison finds the two
control faults named after the table.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change in behaviour
     - Why no port shows it
   * - 6, ``u_gate_trackers`` test enable stuck at 1
     - The trackers' clock gate never closes, so the pre-reduction registers
       load in idle cycles.
     - The running minima and the tone context load under their own enables.
       The pre-reduction registers are read only in the cycle after an active
       engine output, when the gate is open anyway. The extra loads reach the
       tile's ``llr_data`` only in cycles with ``llr_valid`` low, and the spine
       takes a tile's word only with that tile's valid.
   * - 12, engine 1, saturation of trial 2 in S2
     - A trial of fine-index bit 3 below -2^18 is held as 2^18 - 1 instead of
       -2^18.
     - The trial enters the metrics only through a residual and its square.
       A saturated trial plus the shifted ``r00`` gives a residual of -511 or
       511, whose squares are equal. A SAT proof on the RTL's own functions
       covers every 22-bit sum and every 18-bit offset.
   * - 18, engine 1, ``active[3]`` inverted
     - Engine 1 reports busy in nearly every cycle, so the engines' clock gate
       rarely closes.
     - Engine 1's ``active`` bits feed only its busy output. Engine 0's busy is
       unchanged and already opens the gate in every cycle that a candidate
       needs, and the extra loads happen while no engine output is read.
   * - 25, engine 1, counter metrics, bit 1 of ``b & c`` stuck at 0
     - The carry of bit 1 of the two squares in the 3:2 compressor is dropped.
     - Both operands are squares, and bit 1 of a square is always 0, so the
       AND is constant (proved by SAT). The same fault on bit 2, which drops a
       carry of 8, fails six of the twelve runs.
   * - 95, ``u_llr`` busy with ``valid_e27`` stuck at 1
     - The LLR unit's clock gate never closes, so its output register loads
       again in the cycle after each word.
     - The tile's ``llr_data`` then changes only while its ``llr_valid`` is
       low, and the spine gates each tile's word by its own valid.
   * - 102, engine 1, reset condition of ``active`` inverted
     - Engine 1's ``active`` is cleared at every edge outside reset, so its
       busy is the issue signal alone.
     - As for survivor 18, engine 0 keeps the gate open for every candidate,
       and engine 1's ``out_active`` is not read.
   * - 111, ``u_rotation``, load condition of ``out_r01re`` inverted
     - The register loads in every cycle except the tone's ``valid_e6`` cycle.
     - Its input is the factor store's read data, which loads once per tone,
       four edges before the tone's load of the output register, and then
       holds for at least 12 cycles by the tile's tone spacing. The value
       loaded one edge early is therefore the same, and the candidate
       generator reads the register only in the cycle after ``valid_e6``.

The control faults that the comparison caught are the bit-2 carry above and
a stuck bit 13 of the rotated ``y'1`` real part, which fails all twelve runs.

The sign-off's mutant check of ``mimo_detector`` draws its own mutants over
the whole top. Six of its last draw survived the twelve runs. Two of them
could change the ports under the specification's port rules, and the bench
now catches both. The other four cannot change a port. Each was applied by
hand to a copy of the RTL, in the one instance that the draw names, and run
on the probe bench described above.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change in behaviour
     - Outcome
   * - 6, ``u_tile1.u_llr``, bit 0 of the rounded value inverted in the
       lower limit test
     - A field that rounds to exactly -32 leaves as -32 instead of -31. Any
       other value gives the same result, since -31 is clamped to itself.
     - Caught. The ``isolated`` case ends with a symbol of 4096-QAM on both
       streams in which each tone of tile 1 has a scale chosen so that one
       of its 24 fields rounds to -32 with a scale that is not a power of
       two, so the range test does not saturate it first. A copy with the
       fault on any one of the 24 fields fails the run, and the old runs
       reached -32 only on 12 of them.
   * - 14, ``u_tile0.u_gate_engines`` enable stuck at 1
     - The engines' clock gate of tile 0 never closes, so the engine
       registers load in idle cycles.
     - Not visible. The engines' ``active`` pipeline runs on the free
       clock, and the running minima load only in the cycle after engine
       0's ``out_active``, when the gate is open anyway. The extra loads are
       never read.
   * - 25, ``u_tile3`` engine 1, lower limit of a 4096-QAM level residual
       compared with -512
     - A quotient of exactly -512 is passed on instead of being clamped to
       -511. A SAT proof on the RTL's ``residual`` function shows that no
       other input differs.
     - Open. The residual is ``r - 7 r00`` and is read as a counter residual
       only when the fine index is 2. Its square at -512 wraps to 0, so a
       tone that meets the condition would change an LLR, but no stimulus
       that reaches it has been built yet.
   * - 27, ``u_tile3`` engine 0, bit 1 of the BPSK residual quotient
       inverted in the upper limit test
     - None. The limit is 511, and flipping bit 1 moves a value within its
       aligned group of four, which never crosses 512.
     - Equivalent. A SAT proof on the RTL's ``residual`` function against
       the mutated copy covers every 22-bit input.
   * - 93, ``u_factor``, ``~transfer`` stuck at 1 in the discard path of
       ``fac_ready``
     - Outside a window ``fac_ready`` stays high after a discarded word, so
       a word with ``fac_first`` offered right after it is taken at once,
       before the window has waited for the last admission.
     - Caught. The bench now fails a load whose first word is taken fewer
       than 6 cycles after the last admission, and the ``short`` case offers
       a discarded word right after a tone and a short load right after
       that word. The copy takes the first word 3 cycles after the
       admission, and the unchanged RTL takes it after exactly 6.
   * - 113, ``u_tile3.u_rotation``, load condition of ``out_cfg`` inverted
     - The register loads in every cycle except the tone's ``valid_e6``
       cycle.
     - Not visible. Its input is the tile's tone buffer, which loads five
       edges before the ``valid_e6`` edge and then holds for at least 12
       cycles. The candidate generator reads the register only in the cycle
       after ``valid_e6``, when it holds the same value.

For survivors 14, 27 and 113 the top ports and the tiles' output ports were
identical in every cycle of the twelve runs. In the ``reset`` run the
comparison starts at its first reset, because the copies draw other random
start states.
