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

The sign-off's mutant check of ``det_tile`` runs the twelve bench runs on
each mutant. The draw below comes from ``signoff run signoff/det_tile.toml
--only lock,design,mutants -j 3`` on the RTL of commit c9dfabc, before the
Booth row 7 tones described at the end were added. It caught 26 of 30 mutants
(86.7%) and 19 of 20 control mutants (95%). One mutant of each draw was set
aside by the sign-off's RAM rule and redrawn, and two control mutants were
proved equivalent. Five survive, and none of them can change a port of
``mimo_detector`` or of the partition. Three only open a clock gate more
often or load registers in cycles whose value is never read. Survivor 11
changes an internal value that the squares of the metric path map back to
the same result, and survivor 25 changes nothing, since the bit that it
forces is always 0.

Each survivor was switched on in the sign-off's own mutant bench, with every
top port recorded in every cycle, and compared with the same bench with no
mutant on. The comparison covers the twelve runs from zero and from all-ones
start states, and 60 more runs of the ``reset``, ``reset_load`` and
``stalls`` tests on seeds 4 to 23, which place resets at other points of the
traffic. The top ports were identical in every cycle of all 144 runs. The
ports of the four partition copies were identical in every cycle of the
twelve runs from zero start states as well. The same recording tells caught
mutants 0, 2 and 10 apart from the design within the first run.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change in behaviour
     - Why no port shows it
   * - 6, ``u_gate_trackers`` test enable stuck at 1
     - The trackers' clock gate never closes, so the pre-reduction registers
       load in idle cycles.
     - The running minima load only with ``reduced_active``, and the LLR
       unit captures them only with the tracker's final valid. The unit's
       group 3 capture register reloads in every cycle that its own gate is
       open, but a lane reaches those values only after its fourth group,
       when the difference is forced to zero.
   * - 11, engine 1, sign of a saturated trial 2 in S2 stuck at 0
     - A trial of fine-index bit 3 below -2^18 is held as 2^18 - 1 instead
       of -2^18.
     - The trial enters the metrics only through residuals and their
       squares, and the bottom bits come from the decisions alone. A
       saturated trial lies at least 2^18 from zero and the shifted ``r00``
       added to it is below 2^17, so its residuals are -511 in the design and
       511 in the mutant, whose squares are equal.
   * - 17, engine 1, ``active[3]`` inverted
     - Engine 1 reports busy in nearly every cycle, so the engines' clock gate
       rarely closes.
     - Engine 1's ``active`` bits feed only its busy output. Engine 0's busy is
       unchanged and already opens the gate in every cycle that a candidate
       needs, and the extra loads happen while no engine output is read.
   * - 25, engine 1, counter metrics, bit 1 of ``b & c`` stuck at 0
     - The carry of bit 1 of the two squares in the 3:2 compressor is dropped.
     - Both operands are squares, and bit 1 of a square is always 0, so the
       AND is constant.
   * - 106, engine 1, reset condition of ``active`` inverted
     - Engine 1's ``active`` is cleared at every edge outside reset, so its
       busy is the issue signal alone.
     - As for survivor 17, engine 0 keeps the gate open for every candidate,
       and engine 1's ``out_active`` is not read.

The sign-off's mutant check of ``mimo_detector`` draws its own mutants over
the whole top. The draw below comes from ``signoff run
signoff/mimo_detector.toml --only lock,design,mutants -j 3`` on the same RTL
and bench. It caught 27 of 30 mutants (90%), with one more proved
equivalent, and 19 of 20 control mutants (95%), with four proved equivalent.
Four survive, and none of them can change a port. Each was compared in the
sign-off's mutant bench as above, in the one instance that the draw names,
and the top ports were identical in every cycle of the 144 runs. Caught
mutants 0, 2 and 12 differ within the first run.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change in behaviour
     - Why no port shows it
   * - 14, ``u_tile0.u_gate_engines`` enable stuck at 1
     - The engines' clock gate of tile 0 never closes, so the engine
       registers load in idle cycles.
     - The engines' ``active`` pipeline runs on the free clock, and the
       running minima load only in the cycle after engine 0's
       ``out_active``, when the gate is open anyway. The extra loads are
       never read.
   * - 26, ``u_tile3`` engine 1, lower limit of the 4096-QAM level residual
       ``r - 7 r00`` compared with -512
     - A quotient of exactly -512 is passed on instead of being clamped to
       -511, and its square wraps to 0.
     - This residual is selected only when the step 2 index of the
       remainder ``r`` is 2 (counter of bit 5), 3 (ML) or 4 and above
       (counter of bit 3). An index of 2 or more needs ``r`` >= 4 ``r00``, so
       the residual is at least -3 ``r00`` and its quotient at least -192.
       An enumeration of every 12-bit ``r00`` and every 18-bit remainder
       through the decision and select equations of S3 finds no selected
       quotient below -192, while the same enumeration on ``r - 9 r00``,
       which the index selects below 4, finds -512. No stimulus can reach
       this mutant, and it has no test.
   * - 28, ``u_tile3`` engine 0, bit 1 of the BPSK residual quotient
       inverted in the upper limit test
     - None. The limit is 511, and flipping bit 1 moves a value within its
       aligned group of four, which never crosses 512.
     - Equivalent. The compare gives the same result for all 8192 values of
       the 13-bit quotient. The same enumeration on bit 9 finds 1024 that
       differ.
   * - 113, ``u_tile3.u_rotation``, load condition of ``out_cfg`` inverted
     - The register loads in every cycle except the tone's ``valid_e6``
       cycle.
     - Its input is the tile's tone buffer, which loads five edges before
       the ``valid_e6`` edge and then holds for at least 12 cycles. The
       candidate generator reads the register only in the cycle after
       ``valid_e6``, when it holds the same value.

Tests added for survivors
~~~~~~~~~~~~~~~~~~~~~~~~~

Earlier top draws left two survivors that reached the ports, and the bench
gained a test for each. For a fault in the lower limit test of the earlier
LLR unit, the ``isolated`` case has a symbol in which one field of each tile
1 tone rounds to exactly -32 at a scale that is not a power of two. For a
fault that kept ``fac_ready`` high after a discarded factor word, the bench
fails a load whose first word is taken fewer than 6 cycles after the last
admission, and the ``short`` case offers a discarded word right after a tone
and a short load right after that word. Both tests stay in the bench.
Neither fault is in the current draws, and the lower limit tones were not
checked again against the current LLR unit.

A top draw on the LLR unit of commit 2272a2d left a survivor that the draws
above do not contain: bit 1 of ``wide & one[k]`` stuck at 0 for Booth row 7
in lane 0 of ``u_tile3.u_llr``. When radix-4 digit 7 of S is +1 and the
difference has bit 1 set, the fault takes 2^15 off the product, so a field
whose product rounds up rounds down instead. A copy of the current RTL with
this fault in lane 0 of tile 3 passed all twelve runs.

The ``isolated`` case then has a symbol of four 4096-QAM tones, one per
tile, at scales from 2^13 to 3 x 2^13 - 1, where digit 7 is +1. Each tone's
observation and scales are chosen so that every one of the six lanes has a
field whose difference has bit 1 set and whose product rounds up. With the
faulty copy the ``isolated`` run now fails at the fourth tone (field 8 is 8
instead of 9), and copies with the fault in lane 5 of tile 3 and in lane 3
of tile 0 fail as well. The unchanged RTL passes.

Phase of the lockup latches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's lockup latches (``scan_lockup_tile1`` to ``scan_lockup_top``) must
be open while ``clk`` is low, so that each link between partitions gains half
a cycle of hold margin. A fault that inverts their enable (``if (!clk)`` read
as ``if (!(!clk))``) leaves latches that are open while ``clk`` is high. A
copy of the tree of f8c682d with this fault passed all 19 steps of
``.ci/run`` (14 min 15 s), and no output that the specification defines
shows it:

- In the RTL each partition drives its ``scan_out`` low, since its chains
  are stitched in the netlist, so the latches only ever pass 0. At the
  ports the fault changes ``scan_out`` only before the first rising edge of
  ``clk``, while the latch after ``u_tile3`` still holds its power-up value,
  where the specification leaves ``scan_out`` free.
- In the netlist the top's own segment follows the last latch, so
  ``scan_out`` leaves a flip-flop. Between two partitions a latch open while
  ``clk`` is high shifts the same bits in zero-delay simulation, since a
  flip-flop takes the old value of a latch that opens on its edge. We ran
  the scan simulation of the scan case (tests/cases/scan_mimo_detector.v
  with tests/cases/scan_det_tile.v) with its eight lockup latches changed to
  ``DHLx1_ASAP7_75t_R``, in a copy of the tree whose scan trace also follows
  that cell: all 8 chains passed, 1024 pattern bits each. With the trace as
  committed the same netlist fails every chain, since the trace follows only
  ``DLLx*`` latches. By their code, the top's scan stitching
  (flow/mimo_detector/place_scan.tcl), which looks for the latches among
  ``DLL*`` cells, and the full build's scan simulation would stop on such a
  netlist; neither is part of CI, and we did not run the full build on it.

The fault shows in the cell that synthesis picks, and in each link's hold
margin, which only timing measures.
``flow/check_scan_links.py`` follows each lockup latch's clock pin
back to the port ``clk`` through buffers and inverters and fails a latch that
is open while ``clk`` is high, or whose clock comes from anything else. The
last latch of each chain, which synthesis names after ``scan_out``, is found
by its D pin on ``u_tile3``'s ``scan_out``. CI runs it on the top's
synthesized netlist (step ``scan_links_mimo_detector``), and ``make
own-checks`` on the routed one. With the fault in a clone of 8d66bb1,
``.ci/run`` failed that step alone (19 of 20 passed, 14 min 34 s): the check
failed all four groups of latches (``DHLx1_ASAP7_75t_R``, open while ``clk``
is high). ``make own-checks-bad`` holds it to a bad case
(tests/cases/scan_lockup_phase_bad.v) with a latch of each wrong kind.

Booth rows 0 to 5
~~~~~~~~~~~~~~~~~

A fault in bit j of a lane's Booth row moves the product by 2^j of the 65536
of one LLR step, so a fault in the low rows shows only in a tone whose
product lies within 2^j of a rounding tie, and bit 0 of row 0 needs an exact
tie. We count these faults with ``python3 model/booth_faults.py``. The probe
forms each lane's nine rows, the compressor tree and the rounding as
``llr_unit`` does. For every tone of the cases it checks that the rows add up
to the product and that the fields equal the model's, and then it sticks
each row bit at 0 and at 1 in turn, in each of the six lanes of each tile. A
fault counts as seen when a tone on its own tile changes a field of the
word.

The fault list holds every row bit that is not tied to zero:

- bits 2k to 22 of row k, for rows 0 to 7
- in row 8, the digit's bits 16 to 22, the rounding constant at bit 15 and
  the negation increments at the even bits 0 to 14

Each site is stuck at 0 and at 1 in each of the 24 lane copies, which gives
5184 faults in rows 0 to 5 and 6912 in all. The earlier count of 204 of 576
came from another lane model, whose fault list is not in the repository.

The ``isolated`` case now ends with a load and a symbol of 36 tones, nine
tones each sent once to every tile. They use an identity Q^H and r01 = 0,
so that the metric differences of each dimension follow from its own sample
and diagonal. Their samples, diagonals and scales come from a greedy search
over such tones that started from what the earlier tones of the case already
show in every tile. The search itself is not kept, but ``make cases`` runs
the probe on the case that it writes and fails if a fault of rows 0 to 5
goes unseen.

The table gives the unseen faults by row, from the probe of commit 0a941c8
on the case files of 6b22615 and of 0a941c8. The ``isolated`` columns come
from ``python3 model/booth_faults.py isolated`` and the others from
``python3 model/booth_faults.py``, which reads every case.

.. list-table::
   :header-rows: 1

   * - Row
     - Faults
     - ``isolated``, 6b22615
     - ``isolated``, 0a941c8
     - All cases, 6b22615
     - All cases, 0a941c8
   * - 0
     - 1104
     - 521
     - 0
     - 268
     - 0
   * - 1
     - 1008
     - 388
     - 0
     - 173
     - 0
   * - 2
     - 912
     - 312
     - 0
     - 79
     - 0
   * - 3
     - 816
     - 221
     - 0
     - 14
     - 0
   * - 4
     - 720
     - 127
     - 0
     - 17
     - 0
   * - 5
     - 624
     - 81
     - 0
     - 0
     - 0
   * - 6
     - 528
     - 33
     - 31
     - 0
     - 0
   * - 7
     - 432
     - 19
     - 19
     - 2
     - 2
   * - 8
     - 768
     - 462
     - 213
     - 271
     - 120

With ``--require 0-5`` the probe ends in ``PROBE FAIL: 1650 faults of rows 0
to 5 unseen`` and exit status 1 on the old ``isolated`` case, and in ``PROBE
PASS`` and exit status 0 on the new one.

We then ran the bench on copies of the tree of 6b22615 (``git archive``),
each with one line added to ``llr_unit`` after row 8 is formed, so that all
four tiles carry the fault as a mutant of ``det_tile`` would. In the probe
both faults were unseen by every case of 6b22615. The copies ran ``signoff
run signoff/det_tile.toml -j 2 --only design,bench``, without the lock
check, which a copy outside the checkout cannot run. The unchanged RTL ran
``signoff run signoff/det_tile.toml -j 2 --only lock,design,bench`` in the
checkout.

.. list-table::
   :header-rows: 1

   * - RTL
     - Case files
     - Bench
   * - unchanged
     - 6b22615
     - all 12 runs pass
   * - unchanged
     - 0a941c8
     - all 12 runs pass
   * - lane 2, row 0 bit 0 stuck at 0
     - 6b22615
     - all 12 runs pass
   * - lane 2, row 0 bit 0 stuck at 0
     - 0a941c8
     - ``isolated`` fails at tone 4 of the new symbol
   * - lane 3, row 2 bit 4 stuck at 1
     - 0a941c8
     - ``isolated`` fails at tone 12 of the new symbol

The first faulty copy reports::

  tone 4 of its symbol (word 141 of segment 0, event 380), taken at cycle 27466, latency 42
    field 10: expected -10 got -11
    field 11: expected -10 got -11
  BENCH FAIL

With the unchanged RTL the ``isolated`` run now simulates 33 us instead of
25 us, and it took 0.171 s of wall time against 0.166 s in the same sign-off
run on 6b22615.

Left open:

- Rows 6 to 8 were not a target. Over all cases 2 faults of row 7 (bit 14
  stuck at 0 in lane 2 of tile 2 and lane 5 of tile 3) and 120 of row 8
  stay unseen. The 24 faults of row 8 bit 15 stuck at 1 cannot act, since
  the rounding constant is always 1, and the digit bits 16 to 22 of row 8
  act only at scales of 32768 and above. We have not looked into the rest.
- The probe covers the rows, the tree and the rounding of a lane. Faults in
  the difference stage, the digit copies and the capture chain are outside
  its list.
- Only the two faults above were run on the RTL. The mutant draws above
  were not rerun on the new case.
