Mbeya-MIMO detector: plan and specification
============================================

The subsystem is the soft-output 2x2 MIMO detector of a Wi-Fi 7 client. It
takes two received samples per data tone from the FFT, rotates them by the
tone's stored Q^H, runs layered max-log detection for constellations up to
4096-QAM and hands 24 six-bit LLRs per tone to the LDPC decoder. It runs at
1.0625 GHz (941 ps) in ASAP7.

We build it on two levels. The partition ``det_tile`` is hardened once and
placed four times as ``u_tile0`` to ``u_tile3``. The top ``mimo_detector``
holds the observation and factor distribution on the spine, the configuration
decoder and the in-order LLR merge. Tone i of a symbol goes to tile i mod 4,
and its factors live in that tile at address i div 4.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Notes
   * - Top level
     - ``mimo_detector``
     - signed off flat with the four partitions
   * - Partition
     - ``det_tile``
     - instances ``u_tile0`` to ``u_tile3``
   * - Clock
     - ``clk``
     - 941 ps in ``func``, 10 ns in ``shift``
   * - Modes
     - ``func``, ``shift``
     - ``func`` holds ``scan_en`` and ``test_mode`` at 0, ``shift`` holds
       ``test_mode`` at 1 and times ``scan_en``
   * - Reset
     - ``rst_n``
     - active low, asynchronous assertion at the top
   * - Sizing parameter
     - ``NUM_ENGINES``
     - metric engines per tile, 2 to 4

Number formats
--------------

All values are two's complement unless marked unsigned. A format Qa.b has b
fractional bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - sample I or Q (``y0re`` ... ``y1im``)
     - 12-bit integer
     - -2048 to 2047
   * - Q^H entry, real or imaginary part
     - 10 bits, Q2.8
     - -2.0 to 1.996
   * - ``r00``, ``r11``
     - 12 bits unsigned, Q6.6
     - 0 to 63.98
   * - ``r01`` real or imaginary part
     - 12 bits, Q6.6
     - -32.0 to 31.98
   * - rotated sample y' I or Q
     - 14-bit integer
     - -8192 to 8191
   * - lattice coordinate a
     - 7-bit integer
     - -63 to 63
   * - residual before squaring
     - 10-bit integer
     - -511 to 511
   * - metric
     - 18 bits unsigned
     - 0 to 262143
   * - LLR
     - 6 bits
     - -31 to 31

Word layouts
------------

Observation word (``obs_data`` with ``obs_cfg`` low, and ``tone_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - ``y0re``, antenna 0, I
   * - 23:12
     - ``y0im``, antenna 0, Q
   * - 35:24
     - ``y1re``, antenna 1, I
   * - 47:36
     - ``y1im``, antenna 1, Q

Configuration word (``obs_data`` with ``obs_cfg`` high). One word is one
configuration packet. Bits not listed are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - stream 0 constellation code
   * - 6:4
     - stream 1 constellation code
   * - 15:8
     - LLR scale, unsigned
   * - 23:16
     - noise scale, unsigned
   * - 40
     - write both constellation codes
   * - 41
     - write the LLR scale
   * - 42
     - write the noise scale

A word with bit 40 set and code 7 in either field leaves both codes
unchanged, and its other fields still take effect.

Factor word (``fac_data``), one per tone:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0, 19:10
     - Q^H row 0, column 0, real and imaginary
   * - 29:20, 39:30
     - Q^H row 0, column 1, real and imaginary
   * - 49:40, 59:50
     - Q^H row 1, column 0, real and imaginary
   * - 69:60, 79:70
     - Q^H row 1, column 1, real and imaginary
   * - 91:80
     - ``r00``, unsigned
   * - 103:92
     - ``r11``, unsigned
   * - 115:104, 127:116
     - ``r01``, real and imaginary

Tone configuration (``tone_cfg``, 22 bits), attached to each tone at its
acceptance:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - stream 0 constellation code
   * - 5:3
     - stream 1 constellation code
   * - 21:6
     - combined scale S = LLR scale x noise scale, 16 bits unsigned

LLR word (``llr_data``): 24 fields of 6 bits, field k in bits 6k+5:6k.
Fields 0 to 11 belong to stream 0 and fields 12 to 23 to stream 1. Within a
stream with m bits per dimension, fields 0 to m-1 carry the I bits b0 to
b(m-1), fields m to 2m-1 the Q bits, and the rest are zero. BPSK has one field
(its I bit).

Constellations and Gray mapping
-------------------------------

.. list-table::
   :header-rows: 1

   * - Code
     - Constellation
     - Bits per dimension m
   * - 0
     - BPSK (I only)
     - 1
   * - 1
     - QPSK
     - 1
   * - 2
     - 16-QAM
     - 2
   * - 3
     - 64-QAM
     - 3
   * - 4
     - 256-QAM
     - 4
   * - 5
     - 1024-QAM
     - 5
   * - 6
     - 4096-QAM
     - 6
   * - 7
     - reserved, never in force
     -

Every constellation sits on one lattice in units of the 4096-QAM grid, so one
datapath serves all. A dimension with m bits has L = 2^m levels with index c
from 0 to L-1 and coordinate a(c) = (2c + 1 - L) x 2^(6-m). The coordinates are
the odd integers -63 to 63 for 4096-QAM and +-32 for QPSK. The Q coordinate of
BPSK is 0 and takes no bit.

The bits of a dimension are the Gray code of c, MSB first, as in IEEE 802.11:
bit p (p = 0 for b0) is g_p = c[m-1-p] xor c[m-p], with c[m] = 0. For 16-QAM
the I levels -3, -1, 1, 3 carry b0 b1 = 00, 01, 11, 10.

Channel estimation scales R to this lattice: a noiseless tone has
y' = R x with x the lattice coordinates of the two streams.

Detection
---------

Stream 1 is the top layer and stream 0 the bottom layer, as R is upper
triangular: y'0 = r00 x0 + r01 x1 and y'1 = r11 x1.

Rotation
~~~~~~~~

For row k, y'k = Q^H[k][0] y0 + Q^H[k][1] y1 in complex arithmetic. Each part
is summed exactly from the four products (8 fractional bits), then rounded
half up, y'k = floor((sum + 128) / 256), and saturated to -8192 to 8191.

Slicing
~~~~~~~

Slicing a value z (Q.6, that is z = 64 x value) against a diagonal entry r
(Q6.6 integer R) gives the fine index f from 0 to 63, the number of k in 1 to
63 with z >= R x (2k - 64). For R = 0 that is 63 for z >= 0 and 0 otherwise.
The index in a constellation with m bits is c = f >> (6 - m), which equals
slicing against that constellation's own decision boundaries.

Residual and square: for a coordinate a, the residual is
d = floor((z - R x a) / 64) saturated to -511 to 511, and its square d^2 is at
most 261121.

Top layer
~~~~~~~~~

The top layer slices y'1 (as z = 64 y'1, each dimension alone) against
``r11`` with stream 1's constellation, giving the ML indices (cI, cQ). Its
candidates are numbered by slot s from 0 to 12E - 1, E = ``NUM_ENGINES``:

- Slot 0: the ML point.
- Slots 1 to 12: the counter-hypothesis of top-layer bit j = s - 1, with j = 0
  to 5 the I bits b0 to b5 and j = 6 to 11 the Q bits. The counter-hypothesis
  of bit p of a dimension is the ML point with that dimension's index replaced
  by the index nearest to the ML index whose Gray bit p differs. That index is
  unique, and for r11 > 0 it is also the level nearest to the received value
  among those with the other bit value. The slot is valid only if p < m, and a Q slot only
  if the stream is not BPSK.
- Slots 13 and up: further neighbours, the ML indices plus the offset
  (dI, dQ) of entry s - 13 of the table below. A neighbour is valid only if
  both indices lie in 0 to L - 1, and for BPSK only if dQ = 0.

.. list-table::
   :header-rows: 1

   * - Entries
     - Offsets (dI, dQ), in this order
   * - 0 to 3
     - (1, 0), (-1, 0), (0, 1), (0, -1)
   * - 4 to 7
     - (1, 1), (1, -1), (-1, 1), (-1, -1)
   * - 8 to 11
     - (2, 0), (-2, 0), (0, 2), (0, -2)
   * - 12 to 19
     - (2, 1), (2, -1), (-2, 1), (-2, -1), (1, 2), (1, -2), (-1, 2), (-1, -2)
   * - 20 to 23
     - (2, 2), (2, -2), (-2, 2), (-2, -2)
   * - 24 to 27
     - (3, 0), (-3, 0), (0, 3), (0, -3)
   * - 28 to 34
     - (3, 1), (3, -1), (-3, 1), (-3, -1), (1, 3), (1, -3), (-1, 3)

A candidate may equal another one, which only repeats a metric. Its top
term is T = tI^2 + tQ^2 with t the residuals of 64 y'1 against ``r11`` at the
candidate's coordinates.

Bottom layer
~~~~~~~~~~~~

For a top candidate with coordinates (aI, aQ), interference cancellation
gives, in Q.6,

- zI = 64 y'0re - (R01re aI - R01im aQ)
- zQ = 64 y'0im - (R01re aQ + R01im aI)

with R01 the Q6.6 integers of ``r01``. Each dimension of z is sliced against
``r00`` with stream 0's constellation to the ML indices, and its residual
squares give B = dI^2 + dQ^2 (for BPSK the Q residual is taken at a = 0).

Each valid candidate yields 13 metrics, each the exact sum saturated to
262143:

- its own metric M = T + B
- for each valid bit p of each bottom-layer dimension, the counter-hypothesis
  metric with that dimension's residual taken at the nearest index whose Gray
  bit p differs from the bottom ML index (same rule as the top layer)

Minimum tracking
~~~~~~~~~~~~~~~~

Each tone has 48 running minima, two for each of its 24 bits, one for the bit
value 0 and one for 1. A valid candidate updates them with:

- M for each valid top-layer bit, at the candidate's own bit value
- M for each valid bottom-layer bit, at the bottom ML point's bit value
- the bit's counter-hypothesis metric at the other value

A minimum that no candidate updated reads 262143. The order of updates does
not change the result.

LLRs
~~~~

For a valid bit with minima m0 (bit value 0) and m1 (value 1),
LLR = floor(((m1 - m0) x S + 32768) / 65536), saturated to -31 to 31, with S
from ``tone_cfg``. A positive LLR favours the bit value 0. Invalid fields are
zero.

Flow control
------------

No ready signal and no credit crosses the spine. A tile never stalls, and its
latency is fixed. The top admits a tone to tile k only if:

- at least 12 cycles have passed since the last tone admitted to tile k
- fewer than 4 tones admitted to tile k are still in the merge, where a word
  that leaves ``llr_data`` at edge D frees its entry for an acceptance from
  edge D + 2
- no factor load is pending or under way

Acceptance and admission are the same event. ``obs_ready`` is registered and
rises in the cycle after a word has been offered, and only when that word can
be taken: a configuration word always, a tone only if its tile (0 for a tone
with ``obs_first``, else the next in turn) meets the three rules. The port
therefore holds no tone that the tiles cannot take, and a tone is never
accepted ahead of a factor load that it must follow. A source that offers its
next word right after a transfer sees one cycle without ``obs_ready`` per word,
so the port takes up to one word every 2 cycles.

Each admitted tone carries the configuration in force at its acceptance on
``tone_cfg``, so a configuration word takes effect exactly at the next tone.
The merge delivers words in admission order.

At a symbol boundary whose tone count is not a multiple of four, the next
symbol's first tone waits up to 9 cycles for tile 0 beyond the cycle that
every tone waits. A source sending one
tone every 3 cycles then falls behind by that much and catches up only in the
gap between symbols (the guard interval), so it needs a small queue.

A factor load is the window from a word with ``fac_first`` to a word with
``fac_last``, and both flags may be on one word. No tone is admitted after the
edge at which a word with ``fac_first`` is first offered, and a tone taken at
that edge comes before the load. The first word of the load is taken at the
first edge that is after the first offer of ``fac_first`` and at least 6
cycles after the last admission (one edge later if a discarded tone is taken
at the edge of the first offer), also when a discarded word comes just before
it. ``fac_ready`` then stays high, one word a cycle, until the word with
``fac_last`` is taken, and is low in the cycle after, in which admission
reopens. Word j of
the window goes to tile j mod 4 at address j div 4, and the count wraps after
4096 words. A ``fac_first`` inside a window starts the count again.

Outside a window, a factor word without ``fac_first`` is taken and discarded,
one word every 2 cycles, as on the observation port.
A tone offered while a load is pending or under way, also a tone that will be
discarded, is not taken until the word with ``fac_last`` has been taken.

After a reset, tones are taken and discarded until a tone with ``obs_first``,
so a symbol cut by a reset never mixes with the next one. Configuration words
take effect at once. A tone with ``obs_first`` restarts the tone count at 0.
The count wraps after 4096 tones.

Pipeline and latency
--------------------

Latency is the number of cycles from the edge that accepts an observation to
the edge that transfers its LLR word, with ``llr_ready`` high. Each segment
below is a count of register stages, starting with the port register that
loads at the accepting edge. The output register loads 41 cycles after that
edge and the word is transferred at the next one.

The specification's 48 cycles run from input to output, and on a valid/ready
port the input is the accepting edge. A tone that the source offers while
``obs_ready`` is low waits at the source: after a symbol of 4n + 1 tones at
one tone every 3 cycles, the next symbol's first tone is taken up to 10 cycles
after the edge that first samples it (see Flow control), so its word leaves up
to 52 cycles after that edge and 42 after it was accepted. The bench counts from acceptance.

.. list-table::
   :header-rows: 1

   * - Segment
     - Cycles
   * - Port register, configuration and routing
     - 2
   * - Spine out, equal for near and far pairs
     - 2
   * - Tile ingress and SRAM read
     - 3
   * - Rotation
     - 4
   * - Top-layer slicing and candidate list
     - 3
   * - Candidate issue, last of 12 cycles
     - 11
   * - Metric engine
     - 5
   * - Pre-reduction and tracker update
     - 2
   * - LLR unit, four groups on six lanes, and output register
     - 6
   * - Spine return, equal for near and far
     - 2
   * - Merge and output register
     - 2
   * - Total
     - 42

The goal is at most 48 cycles. Tones never queue inside a tile, so the
figure is the same for every tone. The bench measured 42 cycles for every
timed tone in all twelve runs (``signoff run signoff/mimo_detector.toml
--only design,bench`` on commit 2272a2d). Inside the partition the
output register loads 33 cycles after the edge that samples ``tone_valid``.
The top adds four stages on the way in (port, routing, spine root and pair
register) and four on the way out (pair and root return registers, merge
FIFO entry and output register).

No logic of the top counts the latency. Admission counts reservations and
the merge pops in admission order, so a change of the tile's depth moves
only the figure above and the margin of the merge FIFOs (see Sizes and
margins). The spine's shared return bus needs only that all four tiles have
the same depth.

LLR unit
~~~~~~~~

A tone reaches the LLR unit only every 12 cycles, so the unit works through
the tone's 24 bits in four groups of six on six lanes, each lane with its own
multiplier. The final tracker compare loads all 48 minima into a capture
chain at once, and the chain moves one group a cycle towards the lanes.
With the tone the unit also loads the radix-4 Booth digits of the combined
scale S, a range mask from the leading one of S, the constellation codes and
the first flag. Each lane keeps its own copy of the digits to cut their
fanout.

A lane has three stages:

- Difference m1 - m0 (19 bits). A bit that its stream's constellation lacks
  gets a zero difference, so its LLR is zero. Q bits 1 to 4 are not zeroed
  here, because they reach a field only through the select in the output
  register, which passes present bits alone.
- Product (m1 - m0) x S as nine Booth rows in carry-save form, modulo 2^23,
  with the rounding constant 2^15 in the last row. A difference at or beyond
  the range mask is marked for saturation here.
- Rounding to the LLR and saturation to -31 to 31, into a hold register.

Groups 0 to 2 wait in the hold registers. Group 3 goes from its product
register through the rounding straight into the output register, so it
holds the bits whose fields take at most one other source (I b0, I b1 and
Q b5 of both streams). The output register maps the bits to their fields
by the constellation (see Word layouts). Its ``llr_data`` and ``llr_first``
load at every edge of the unit's gated clock (E27 to E33), so the 144 outputs
may change while ``llr_valid`` is low; they are meant only in the cycle that
``llr_valid`` marks, and the spine's pair stage ANDs each word with its valid.

.. list-table::
   :header-rows: 1

   * - Group
     - Stream 0
     - Stream 1
   * - 0
     - I b2 to b5, Q b0, Q b1
     -
   * - 1
     - Q b2 to b4
     - I b2 to b4
   * - 2
     -
     - I b5, Q b0 to b4
   * - 3
     - I b0, I b1, Q b5
     - I b0, I b1, Q b5

.. list-table::
   :header-rows: 1

   * - Edge
     - Work at that edge
   * - E27
     - capture chain, scale digits, range mask, codes
   * - E28
     - group 0 differences
   * - E29
     - group 0 products, group 1 differences
   * - E30
     - group 0 LLRs held, group 1 products, group 2 differences
   * - E31
     - group 1 LLRs held, group 2 products, group 3 differences
   * - E32
     - group 2 LLRs held, group 3 products
   * - E33
     - group 3 rounded, output register and ``llr_valid``

Edges are counted from the edge that samples ``tone_valid`` at the partition
port (E0). E27 is the last stage of the tracker row in the pipeline table,
and E28 to E33 are the six of the LLR row. The capture chain and the scale context are loaded again by the
next tone, so the unit needs tones at least 7 cycles apart, which the
12-cycle spacing gives. An assertion in the unit checks it.

Throughput
----------

Four tiles at one tone each per 12 cycles carry 4 x 1062.5 / 12 = 354.2 M
tones/s, against 3920 / 13.6 us = 288.2 M tones/s for a 320 MHz symbol, a
margin of 23%. The FFT sends at most one tone per 3 cycles, exactly the tiles'
rate. Configuration words take port cycles but no tile time.

Reset
-----

``rst_n`` asserts the synchronizer at once and is released through its two
stages. The synchronized reset runs down the spine as a pipeline to each
tile's synchronous ``rst_n``. The top's own logic takes its reset from a
stretched copy that is released after the tiles and after every stage of the
return path, so the top always leaves reset last. ``obs_ready`` and
``fac_ready`` stay low until then. The ready outputs and ``llr_valid`` are low
from the first edge at which ``rst_n`` is sampled low, and a transfer at that
edge is void, so no word from before the reset is transferred from the second
edge after ``rst_n`` falls. Counting the first edge that samples ``rst_n`` high as edge 1, the ready
outputs can first rise at edge 13.

The minimum ``rst_n`` pulse is 2 cycles of ``clk``. SRAM contents survive a
reset but are undefined after it: a tone's LLRs are defined only if its factor
address was written since the last reset.

Memories
--------

Each tile has four ``sram_256x128`` wrappers on ``fakeram_256x128``, bank
``address[9:8]``. A tile holds 980 tones in 1024 words. Only the addressed
bank is enabled. The kit gives a typical view only, so SRAM timing is derated
by 10%, and every figure that rests on it is an estimate.

Floorplan
---------

The subsystem outline is an L. The die is the bounding box, and the notch at
its lower right, where the LDPC decoder sits, is blocked on every layer.

- The full-width band holds the near pair directly above the leg and the far
  pair above it. Each pair is mirrored about the vertical spine, the left copy
  in R0 and the right copy in MY, so every partition pin faces the spine. Tiles
  0 and 1 form the near pair and tiles 2 and 3 the far pair.
- The spine is a logic channel of 24.6 um between the left and right
  copies, with the forward and return registers beside each pair. It was
  planned at about 20 um. The partition's pins stand in dense groups (144 LLR
  pins in 14 um), each pair register sits level with the pins that it serves,
  and at 20 um the vertical tracks through those groups overflowed in global
  route. The plain
  channel between the pairs is at most 12 um and holds no cells.
- The leg spans from the west edge to just past the spine and is as tall as
  the band, so the spine root and the merge sit at its upper right corner,
  beside the notch. Observations, factor loads, clock, reset and scan enter on
  the leg's west edge. LLRs leave on the notch's inner vertical edge.

The spine carries one forward bus and one return bus. The root stage beside
the merge registers the tone and factor lines once, with a valid bit for each
tile, and each pair's stage registers them again for both of its tiles. On the
way back each pair's stage takes the word of whichever of its two tiles is
valid, each word gated by its own valid, and the root stage ORs the two pairs.
The return bus is shared because no two tiles deliver in the same cycle: the
top admits at most one tone per edge, every tile has the same fixed latency
and both pairs have the same depth. An assertion in the spine checks it.

The partition is a rectangle with every pin on its spine edge (east in R0).
The four SRAMs stand upright at the far (west) end, one behind another, each
mirrored so that its pin edge faces the spine. Logic fills the rest in
data-flow order from the input pin groups to the output group. The width is a
multiple of 0.432 um and the height a multiple of the 0.27 um row, so that MY
copies land on the same grid.

Clocking
--------

``clk`` enters on the leg's west edge, runs to the spine root and up the spine
as a trunk with taps at each pair. A partition's clock pin is a sink that
carries the partition's own insertion delay from its timing view, and the
top's spine registers beside a pair are balanced to that pair's registers.
Clock gates sit per unit (metric engines, trackers, LLR unit, merge FIFOs) on
the kit's ICG, and ``scan_en`` opens them in ``shift``. Each merge FIFO entry
has its own gate behind the merge's gate, so an entry's data flip-flops load
without an enable multiplexer.

Inside the partition the tree is built from LVT buffers on M5 and above, from
the east edge. The four SRAMs' clock pins are taken off the clock net while the
tree is built and then joined to the nearest leaf of the ungated register tree,
so each SRAM is clocked with the registers beside it and not from a separate
macro tree. The clock gates sit near the root, about 270 ps ahead of the
leaves, so their enables have that much less of the period.

The tree builder leaves a register that no cluster takes on an H-tree branch,
wherever it lies. The LLR unit's first valid flip-flop is the only
free-running register among that unit's gated ones, and it hung 86 um below
its branch buffer with 72 ps of clock slew at the typical corner, over the
60 ps limit. After the tree is built, every register farther than 45 um from
its driver gets a leaf buffer of its own halfway along. Clusters span at most
50 um, so no clustered register qualifies. ``make det_tile-clock-leaves``
lists every clock net's worst slew at the typical corner, so the margin of
every leaf under the limit is on record.

A scan test runs wholly under the 10 ns clock with ``test_mode`` at 1, and
``scan_en`` falls for each capture and rises for the next shift. The mode
``shift`` therefore holds only ``test_mode``, and times ``scan_en`` into every
SE pin and clock gate with the scan ports' 30% of the period. In test mode
``rst_n`` reaches the top's synchronous resets through the bypass as data, so
``shift`` times that path too, hold included, and bounds only the paths to
the synchronizer's clear pins, without a hold check. ``func`` holds both
controls at 0. The flow's single SDC at 941 ps leaves ``scan_en`` and ``test_mode`` free,
since the kit's ICG passes no edge in the timer while its test enable is held
at 1, and times only their hold, which the repair then covers for both
modes. It times only the hold of ``rst_n`` through the bypass as well, and
keeps the one-period bound to the synchronizer's clear pins.

Power
-----

The partition uses M1 to M6: M1 and M2 rails, M5 vertical and M6 horizontal
straps, and supply pins on M6. Each SRAM's M4 straps are joined by M5 over the
macro. The top routes signals up to M7, uses M7 straps over the partitions
down to their M6 pins, and M8 and M9 as the main mesh. The static drop limit
of 3% is shared as 1% for the partition and 2% for the top, since the drops
of the two levels add. Each SRAM counts 1.5 mW. The top's analysis draws each
partition's own workload power, its four SRAMs' 6 mW included, at the
partition's M6 supply pins, and it is fed at bump sites on M9 over the L
only.

Power grid of the top
~~~~~~~~~~~~~~~~~~~~~

The top's grid is sized for the current that the sign-off draws, at the
static drop limit of 2% of 0.7 V (14 mV on each rail). Power is taken at the
typical corner. Each partition draws 61.27 mW in its own sign-off run, so the
four copies draw 245.1 mW and the top's own cells 8.4 mW (253.5 mW in the
sign-off of the top's run 9, mimo_detector run 5 record). That is 87.5 mA
for each partition and 362 mA in all, on each rail.

The drop analysis draws a partition's current at the middle of each of its
M6 supply pins. Every pin spans the partition's width, so a partition appears
as a line of 31 current sources on its vertical center line, 2.82 mA each and
5.4 um apart, on each rail. In run 9 the worst point was such a source
(81.2 mV at u_tile1, x = 354.0 um, the partition's center line). The part
of the grid that decides the drop is therefore the path from those points to
the bumps, and the grid is built around it.

Sheet resistances are the kit's extraction rules, as the sign-off uses them:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance
   * - M6
     - 0.38 ohm/sq
   * - M7, M8, M9
     - 0.40 ohm/sq
   * - V6, V7
     - 8.2 ohm per cut
   * - V8
     - 6.3 ohm per cut

Grid
^^^^

- **M7 over the partitions.** A VSS and a VDD strap of 0.544 um, 0.136 um
  apart, every 10.8 um. One pair stands 0.34 um either side of the
  partition's center line, so the middle of every pin is 0.34 um of M6 from a
  via of its own net. The pitch keeps the lateral drop along a pin, for the
  current that the partition really spreads over its width, at 0.25 mV
  (13.0 uA/um on 1.32 ohm/um over 10.8 um). The pairs come from the macro
  grid of det_tile, which replaces the top's own M7 straps over each copy.
- **V6 on the partition pins.** Every strap takes an array on every pin of
  its net that it crosses: 28 cuts at a 78 nm pitch (0.544 x 0.288 um), 8 on
  the partial strap at the edge. That is 21 straps on each of the 31 pins, or
  651 arrays and 17,608 cuts for each rail of each partition.
- **M7 elsewhere.** Over the leg, the spine and the channels the top's own
  straps of 0.544 um run every 10.8 um for each net, as in run 9.
- **M8 and M9.** Straps of 1.6 um every 5.4 um for each net, horizontal on M8
  and vertical on M9, with 1.1 um between the two nets. A strap this wide
  needs 1.0 um of space, so this is the densest mesh that the deck allows, and
  it is the main mesh because neither layer carries signals. Each layer has an
  effective sheet resistance of 1.35 ohm/sq in its own direction, a quarter
  of that of run 9's 1.6 um every 21.6 um. The M8 straps are placed so that
  each net's strap lies within 1.6 um of that net's pins in both partition
  rows.
- **Bumps.** Copper pillars at a 60 um pitch with 30 um pads, VDD and VSS in
  a checkerboard, 27 VDD and 28 VSS over the L. One column stands on the die's
  vertical axis, which puts a column within 1.4 um of each partition's center
  line, and the rows are placed so that the pads of the band's lowest row just
  clear the notch. With the array centered on the die instead, u_tile1 lost
  the bumps along its lower edge to the notch, and that was run 9's worst
  point.

Drop budget
^^^^^^^^^^^

For each rail at a partition's center line, with 2.82 mA at each pin:

.. list-table::
   :header-rows: 1

   * - Stage
     - Derivation
     - Drop
   * - M6 pin to its via
     - 0.34 um of 0.288 um M6: 0.45 ohm
     - 1.3 mV
   * - V6 array
     - 8.2 ohm / 28 cuts: 0.29 ohm
     - 0.8 mV
   * - M7 to the nearest M8 straps
     - at most 1.6 um and 3.8 um to the two neighbours on 0.74 ohm/um: 0.83 ohm
     - 2.3 mV
   * - V7 array
     - 8.2 ohm / 147 cuts
     - 0.2 mV
   * - M8 and M9 to the bumps
     - run 9's 63 mV in this part, scaled by the sheet resistance (1/4) and the
       square of the bump pitch (0.36)
     - 5.7 mV
   * - Total
     -
     - 10.3 mV (1.5%)

The stages below M8 take 4.6 mV, so the mesh and the bumps must hold the
rest under 9.4 mV. With the run 9 mesh (5.4 ohm/sq) that needs a bump pitch
under 39 um, and at the planned 100 um pitch the new mesh alone gives about
16 mV in this part, so both had to change.

M7 tracks
^^^^^^^^^

The top routes signals up to M7, so the straps cost M7 tracks. A VSS and VDD
pair over a partition blocks 1.4 um with the spacing that wires need beside a
wide strap (0.072 um), which is 22 of the 169 tracks in every 10.8 um, or
13%. Over the leg and the spine the two separate straps block about as many
(23 tracks). Global route counts 1,726,341 M7 resources on the top placed
with this grid and 1,724,663 on run 9, so the pairs cost no more than run 9's
straps, and run 9's signals used 1.8% of them. M8 and M9 carry no signals.

Results
^^^^^^^

The flow's own analysis now gives each partition the power of its own
sign-off run (``set_pdnsim_inst_power``), feeds the grid at the sign-off's
bump points, and stops when the power that it analyzes is below 200 mW. In
run 9 it counted the top's own cells only (12.1 mW), which is why that drop
map showed 6.7 mV.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Power
     - VDD
     - VSS
   * - Sign-off ir, run 9 (1.6 um every 21.6 um, 100 um bumps)
     - 253.5 mW
     - 81.2 mV, 11.6%
     - 57.9 mV, 8.3%
   * - Sign-off ir, this grid on a copy of routed run 9
     - 253.5 mW
     - 8.69 mV, 1.24% (u_tile3)
     - 8.75 mV, 1.25% (u_tile1)
   * - ``make power-drop``, this grid, placed top (run 9's views)
     - 254.0 mW
     - 7.89 mV, 1.13%
     - 7.97 mV, 1.14%

The sign-off's drop check needs extracted wiring for its power, so it ran on
a copy of routed run 9 whose grid pdngen rebuilt with this script. That grid
has the same wires and vias on every layer as the top placed again from the
floorplan with this grid, and the same bump points (``make power-bumps-check``
passes on both). Run 9's M7 signal wires cross the new straps over the
partitions in that copy, so it serves the drop check only. The flow's
analysis draws the top's own cells at the slow corner with placement
parasitics (10.3 mW), and its figures lie within 0.8 mV of the sign-off's.
In the sign-off the worst points are the middles of u_tile3 (VDD) and
u_tile1 (VSS), both on the center line.

Not yet run on this grid: detailed routing, and the sign-off's drc and lvs.
The V6 and V8 cut pitches are those that passed on run 9, and the M8 and M9
straps keep the deck's 1.0 um spacing beside wide metal.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - Tone rate
     - 4 tiles x 1062.5 MHz / 12
     - 354.2 M tones/s
   * - Needed rate
     - 3920 tones / 13.6 us
     - 288.2 M tones/s (23% margin)
   * - Latency
     - sum of the pipeline table
     - 42 of 48 cycles
   * - Merge entries per tile
     - a reservation spans 42 cycles, one admission per 12 cycles
     - 4, enough for the full rate up to a latency of 46 cycles
   * - Factor words per tile
     - 3920 / 4
     - 980 of 1024
   * - Partition cells (planned)
     - the specification's estimate of 25,000, corrected after the first
       synthesis (see Size and NUM_ENGINES)
     - about 85,000
   * - Subsystem cells (planned)
     - 4 x 85,000 + about 12,000 in the top
     - about 350,000
   * - Partition cells (built, run 5)
     - the sign-off's count of the synthesized netlist, without buffers and
       ties; and the routed netlist's instances, buffers and hold cells
       included, without taps, fill and decap
     - 83,120 counted; 103,562 routed
   * - Subsystem cells (built)
     - the sign-off's count over both levels (top runs 11 and 12); and
       4 x 103,562 + 15,792 routed instances of top run 12, counted the
       same way
     - 341,839 counted; about 430,000 routed
   * - Partition area (first plan)
     - 25,000 cells x 0.12 um2 + 4 x 1404 um2, at 53%
     - about 16,300 um2
   * - Partition area (first LLR unit, run 4)
     - 13,417 um2 of cells + 5,618 um2 of SRAM, at 53%
     - 35,940 um2, a 216.4 x 166.1 um core
   * - Partition outline (shared LLR unit, fixed)
     - the netlist of the shared unit at 53% starting utilization, written
       into flow/det_tile/floorplan_outline.tcl as fixed numbers
     - 203.904 x 157.410 um die, 32,097 um2 (goal 36,700)
   * - Partition pins
     - 387 over 130 um of the 157.4 um spine-side edge (the LEF of
       partition run 5)
     - 0.34 um per pin, on M4
   * - M6 tracks over the inner SRAM
     - about 530 nets of the outer SRAMs
     - half of 84 um
   * - Top outline
     - two partitions and the spine wide, the band and the leg tall
     - 436.752 x 655.830 um bounding box with the fixed partition outline,
       286,435 um2 (goal 325,300), notch 23.1%; the revised port budgets
       are checked on it by the final flat run (doc/budgets.rst)

Size and NUM_ENGINES
--------------------

The first synthesis of the complete partition gave 107,616 cells at
``NUM_ENGINES`` = 2, and the synthesis behind det_tile runs 3 and 4 (RTL of
commit 9ad121b) gave 107,948. In that synthesis the metric engines take
41,456 cells, the LLR unit with 24 parallel multipliers 26,792, the trackers
16,320, the rotation 10,864 (5,355 since it shares its multipliers over two
cycles) and the candidate generator 10,072. Unit synthesis of the whole
partition gave 131,921 cells at 3 engines and 158,584 at 4. The count nearest
the plan is therefore at 2, which is the value set. The specification's
estimate of 25,000 cells assumed about 13 cells per metric, where the exact
metrics, slicing and squares of the detection rule need several hundred per
engine and cycle. The top's own logic is 13,603 cells at synthesis.

The 24 multipliers of the first LLR unit served no rate, because a tile
takes a tone only every 12 cycles. The unit now shares six multipliers over
four cycles (see LLR unit), which costs four cycles of latency. Unit
synthesis gave 9,762 cells for it against 28,551 for the first unit (det_tile
run 3 record). Counted as sign-off's size check counts, without buffers and
ties, the partition has 99,447 cells with the first unit (det_tile run 4) and
83,035 with the shared one, at synthesis. The shared unit has not been placed
yet.

We therefore plan about 85,000 cells a tile instead of 25,000, and the
specification's cell bar for the partition is 170,000, twice that figure. The
subsystem is about 350,000 cells (four tiles and about 12,000 in the top),
not the 112,000 of the first estimate. No logic is added or removed to meet
either figure.

Test
----

Scan flops are the kit's SDFH cells, swapped in by script after synthesis.
The partition's chains are stitched by location after global placement. The
flops are cut into eight bands of equal count from north to south, and each
chain runs west through the upper half of its band and back east through the
lower half, so it starts and ends near its pins on the east edge. SDFH has
only an inverted output, so the data inverts at every stage.
Each tile has eight chains, and the top's eight chains pass through the four
tiles in turn and end in the top's own segment. The top's RTL holds the parts
of its chains that cross the partitions' ports: an entry register for each
``scan_in`` bit, placed beside its pin, and a lockup latch, open while the
clock is low, where a chain leaves a partition. The flow places each latch
beside the pin that it feeds and stitches the top's own segment after
placement. Shift runs at 100 MHz in the
mode ``shift``, which covers capture too. ``test_mode`` bypasses the reset
synchronizer and holds no functional state. Clock gates open on ``scan_en``.
