==============================
frogmouth-chest specification
==============================

frogmouth-chest is the 4x4 MIMO channel estimator of a radio test receiver.
It takes the pilot bins of each training block from the FFT, keeps an
exponentially averaged least-squares estimate of the channel for each of 128
pilot bins, inverts each bin's channel into MMSE weights and serves those
weights to the detector. It is one flat IHP SG13G2 block, ``chest``, with a
140 MHz core clock (four times the 35 MS/s sample rate) and a 25 MHz control
ring on a separate clock. It contains eight RM_IHPSG13_1P_256x64_c2_bm_bist
single-port SRAMs and, with two lanes in its inversion array, 48,318 cells
after synthesis (run synth-2, commit 29109c9). The plan had estimated about
31,000.

The behaviour at the ports and in the ring registers, including the outcome
of requests that meet, is given in *frogmouth-chest interface*. The
arithmetic below is bit-exact and is also written as the reference model
(``model/chest_model.py``). Where this text and the model disagree, the
model is taken as correct and this text is fixed.


Names and targets
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Level
     - ``chest``, one flat level, top module ``chest``
   * - Sizing parameter
     - ``LANES``, 2 to 4, set to 2 in ``chest`` and not overridden from outside, with schedules for 2 and 3
   * - Clocks
     - ``core_clk`` at 7.14 ns (140 MHz) and ``ring_clk`` at 40 ns (25 MHz), asynchronous
   * - Modes
     - ``func``, and ``shift`` (``scan_mode`` = 1, ``scan_en`` timed, both clocks at 40 ns)
   * - Corners
     - slow 1.08 V 125 C and fast 1.32 V -40 C for timing, typical 1.20 V 25 C for power
   * - Uncertainty and derate
     - 0.21 ns setup, 0.05 ns hold, 5% on-chip variation early and late
   * - Outline
     - rectangle, width four times the height, 52% starting utilization, fixed at RTL freeze
   * - Layers
     - signals on Metal1 to Metal5, power grid on Metal5 and TopMetal1, TopMetal2 left to the top level
   * - Static IR drop
     - at most 3% per rail
   * - Idle power
     - standard-cell power in the idle window at most 15% of full load (typical corner)
   * - Training-only power
     - standard-cell power in the training-only window at most 40% of full load (typical corner)
   * - Throughput
     - ``inversion_cycles`` x ``lanes`` at most 36,864 (128 bins at 288 lane-cycles)
   * - Bench figures
     - ``FIGURE lanes N`` and ``FIGURE inversion_cycles N`` from the workload run

The port budgets are listed with the ports in *frogmouth-chest interface*,
section Port timing.


Data flow
=========

FFT beats enter at the south edge below the correlation banks. Ingest updates
the estimates in place in the four correlation banks. Between training
blocks the inversion array in the centre of the die reads each bin, computes
its weights and writes them into the four weight banks at the east end, from
which the detector port on the north edge serves bursts. One sequencer runs
the inversion pass, and the ring on the west edge carries the configuration
in and the status out.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Ingest
     - FFT port registers, sequence checking and drop count, four slices (one per receive antenna) with the read-modify-write arithmetic
   * - Correlation banks
     - four SRAMs, bank r holding row r of each bin's estimate, with pin registers and the port multiplexer between ingest, the sequencer and clearing
   * - Clearing
     - address counter that writes zero to all eight banks and the exponents after core reset
   * - Sequencer
     - pass control, pass schedule, register file selects, clock-gate enables
   * - Inversion array
     - ``LANES`` multiply-accumulate lanes, reciprocal unit, working register file, channel store, normalize-and-write stage
   * - Weight banks and exponent store
     - four SRAMs with the weight pairs of all bins, and 128 x 4 exponent flops
   * - Detector port
     - request registers, burst control, beat multiplexer and output registers
   * - Ring
     - 48-bit shift register and configuration on ``ring_clk``, with the crossings to the core

The two-lane synthesis (run synth-2, commit 29109c9, slow corner) gives the
following sizes. Bank areas contain their SRAMs, which synthesis counts at
93,405.5 um^2 each. Placement adds ties and repair buffers, and the placed
design of the same commit has 61,168 cells, 8,079 of them ties.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Cells
     - Registers
     - Area (um^2)
   * - Ingest
     - 2,450
     - 544
     - 44,004
   * - Correlation banks (4)
     - 5,480
     - 556
     - 447,604
   * - Sequencer pass control
     - 1,140
     - 169
     - 16,625
   * - Array lanes 0 and 1
     - 14,355
     - 906
     - 173,564
   * - Array control and operand selection
     - 5,522
     - 0
     - 54,009
   * - Channel store
     - 2,709
     - 1,024
     - 66,019
   * - Register file
     - 3,036
     - 844
     - 61,078
   * - Reciprocal unit
     - 3,993
     - 340
     - 50,891
   * - Normalizer and weight buffer
     - 4,319
     - 1,749
     - 110,926
   * - Weight banks (4)
     - 1,395
     - 556
     - 406,938
   * - Exponent store
     - 2,019
     - 512
     - 37,611
   * - Detector port
     - 976
     - 130
     - 14,647
   * - Ring and its crossings
     - 533
     - 161
     - 10,997
   * - Clearing, reset synchronizers and top level
     - 391
     - 13
     - 3,260
   * - Total
     - 48,318
     - 7,504
     - 1,498,172


Ingest and correlation banks
----------------------------

Even bins carry pilots, so the pilot index is p = ``fft_bin`` [7:1]. A
training block is four Hadamard-coded symbols, so the least-squares estimate
needs only adds and subtracts. For symbol s, transmit antenna t has the sign
h(t, s) = (-1)^popcount(t & s), and the slice of receive antenna r forms
c = h(t, s) y_r for all four t at once. The estimate E[r][t] is 16-bit I/Q
with four fractional bits more than the sample. The forgetting factor 2^-a
(a = 0 to 4) is latched at the first accepted beat of each block, so a ring
write cannot change it inside a block.

Bank r holds row r of each pilot bin in two words.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Address
     - Bits 31..0
     - Bits 63..32
   * - 2p
     - E[r][0]
     - E[r][1]
   * - 2p+1
     - E[r][2]
     - E[r][3]

Each complex 32-bit field holds I in bits 15..0 and Q in bits 31..16, in
two's complement. A pilot beat costs each bank two reads and two writes.
Pilot beats are at least 8 cycles apart, and the read-modify-write of both
words is complete within 6 cycles of the beat.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - beat in the FFT port registers
   * - 1, 2
     - read of words 2p and 2p+1
   * - 4, 5
     - write of words 2p and 2p+1
   * - 6, 7
     - bank idle, free for the next beat at cycle 8

Between the reads and the writes the read data is registered at the macro
pins and updated.

The SRAM's clock-to-output is about 5.6 ns at the slow corner in the views
that sign-off reads, so only a register may follow its outputs. The update
arithmetic is placed at the column's east end rather than in the pin
channels. The path from the pin register through about 0.8 mm of wire, the
update and another 0.8 mm to the write register is about 4.5 ns at the slow
corner (estimate before placement). After placement (run place-2, commit
29109c9, slow corner, ideal clocks) every register-to-register path meets the
7.14 ns clock, these paths included. The only failing endpoints are scan
enable pins (worst -0.116 ns), which sign-off holds low in the functional
mode.


Block hold-off and pass start
-----------------------------

The estimate is a least-squares estimate only once all four symbols of a
block are in, so an inversion pass reads the banks only between blocks. The
sequencer starts a pass when a pass is pending, the banks hold a whole set
(``banks_whole``), no block is open and clearing has ended. A pass becomes
pending when you request one over the ring, or when a block completes while
``auto_pass`` is 1. A request made while a pass runs stays pending (one deep)
and starts a new pass after the running one, so several requests during one
pass give one more pass. The noise term sigma2 is latched at the start of
each pass.

A pass that is pending when a block completes must win against the next
block start. The block's last write ends 6 cycles after its last beat, where
``block_done`` is pulsed, and a block start can follow that beat by only 8
cycles. The sequencer therefore raises ``pass_active`` no later than the
second clock edge after ``block_done``, which is before that block start is
judged. Ingest raises ``block_open`` as soon as a start beat is at the pins,
so a pass cannot start on the edge where the start beat is taken.

A training block that starts while a pass is active is not accumulated. All
its pilot beats are dropped and counted, 512 per block. When a correctly
spaced block-start beat arrives while a block is open, the open block is
abandoned and the new block is processed with a = 0. With a = 0 symbol 0
replaces the old estimates, so the new block leaves a clean least-squares
estimate and no beats of the abandoned block remain. No pass may start until
that block completes (``banks_whole`` stays low). A beat that is missing or
out of sequence leaves its block open, and the block then stays open until
the next block start. The accept and drop rules are given in full in
*frogmouth-chest interface*, section FFT input.

After a core reset, power-up included, the clearing counter writes zero to
each word of all eight banks and clears the exponents, which takes 256
cycles. While clearing is under way, the detector port accepts no request and
no pass may start, and FFT beats are dropped as *frogmouth-chest interface*,
section Core reset, gives. The core's pass reference keeps its reset value
until the last 64 cycles of clearing, and over those cycles it follows the
synchronized pass toggle without starting a pass, so a pass request that
arrives before clearing ends is ignored.

The ring's default transfer after a ring reset reloads the pass toggle, which
has no reset, from the ring's synchronized copy of this reference. That copy
lags the reference by up to three ``ring_clk`` edges (120 ns). A reload that
the lag makes stale can only come while the reference is at its reset value or
has just started to follow, so it lands early in the 64 cycles (457 ns), and
the reference follows it before clearing ends. The toggle and the reference
therefore agree after a core reset, a ring reset or both, in any order and at
any spacing, and no pass starts without a request. After power-up the toggle
also takes a known value in a four-state simulation when ``ring_rst_n`` rises
no later than 1.2 us after ``core_rst_n``, because the reload then reads the
reference's reset value rather than the toggle's own unknown power-up value.


Inversion array
---------------

The array has ``LANES`` complex multiply-accumulate lanes (two as built), one
reciprocal unit, a working register file and a channel store. Each lane has
four 16x16 multipliers pipelined over two stages and two 32-bit accumulators
(I and Q). An accumulator closes in one cycle with an add and a saturation.
Any rounding of an incoming term is done before the accumulator, and operand
isolation holds the multiplier input registers of an idle lane, never the
accumulator loop. A term issued in one cycle is written to its register four
cycles later. The reciprocal unit takes a seed from a 32-entry table and
applies one Newton step, with its result written four cycles after issue.
The register file holds the lower triangle of the Gram matrix (10 entries)
and a factor matrix of 16 entries, with V in its lower triangle and L in its
upper one.

Per bin the array forms the Gram matrix with the noise term, normalizes it,
factors it as L D L^H and solves for the weights column by column. That is
about 130 complex multiply-accumulates and four reciprocals per bin. Bins
flow through three stages:

1. The Gram matrix of bin p+1 builds in the Gram triangle.
2. Bin p is factored in the factor matrix and solved in the solve registers.
3. The 16 results of bin p-1 wait at accumulator width (32-bit I and Q) in
   the 16-entry weight buffer of the normalize-and-write stage, which finds
   their common exponent and writes the bin to the weight banks.

The buffer is needed because the 16 results must all be known before their
exponent is, and the register file has no room for them beside the Gram of
the next bin and the factors of the current one. H is read from the
correlation banks once per bin, at the start of the slot that builds its Gram
matrix. Bank read data is registered at the macro pins and again in the
channel store in the centre (the second register stage). At the slot
boundary the channel store is copied into 16 solve registers, in which the
solve replaces H step by step with y, z and x. The block hold-off keeps the
banks unchanged for the whole pass.


Weight banks and exponent store
-------------------------------

Weight bank k holds burst beat k of a bin at address 2p and beat k+4 at
address 2p+1, so beat k of a burst reads bank k mod 4. The contents of a beat
are given in *frogmouth-chest interface*, section Detector port. The
exponents (128 x 4 bits) are flops in the centre at the weight column's
west end, beside the normalizer that writes them.

A weight write puts the 8 words of one bin and its exponent in place within
24 cycles. The exponent changes together with the last word. A burst uses
each weight bank in two of its eight cycles, and the write uses the free
cycles. A write to the bin being read waits for that burst to end, and a
burst request for a bin whose write is pending or under way waits for the
write. The detector port therefore always returns one consistent set. The
port's rules are in *frogmouth-chest interface*, section Detector port.


Sequencer and ring
------------------

The sequencer runs the pass schedule for the chosen ``LANES`` and issues bank
addresses, register file selects and clock-gate enables. The schedule is a
table in the RTL (``chest_schedule_pkg``) written by the schedule generator.
The gate enables fan out over most of the block, so they are computed a cycle
early and registered near the gates.

The ring is a 48-bit shift register on ``ring_clk``. An update moves the
shifted frame into the configuration registers and loads the readback for the
next shift. The configuration (forgetting factor, sigma2 and the automatic
pass enable) crosses to ``core_clk`` as held data qualified by a synchronized
toggle. A pass request has a separate toggle. The core passes it on one edge
after the toggle arrives and not while it is taking a configuration, so a
request waits for the configuration sent with it. The status (``drop_count``
and ``pass_count``) crosses back as held data with a toggle and an
acknowledge toggle. The core sends a new word at each acknowledge, changed or
not, and none while it clears.

Each held word and its toggle are cleared by the sender's reset, so the word
can change at any time, also while the other side captures it. While its
synchronized toggle differs from the last one it took, the receiver samples
the word and takes it as soon as two successive samples agree. A sample
taken as the reset asserts may be mixed, and the next sample, taken after
the word has settled, then differs from it, so the receiver takes the word
from before the assertion or the one after it. This holds as long as the bits
of a word settle within one sampling period of the receiver after a reset
asserts, that is over the skew of the sender's reset tree plus the spread of
the crossing paths. The ring samples every 40 ns. The core samples every
7.14 ns, and on the layout of release 2.0 the held configuration settles
within 4.0 ns at slow: its reset pins are reached within 1.64 ns of each
other, and its longest path to the core's samples takes 2.36 ns. The
crossing bound of 7.14 ns alone does not guarantee this, so a new layout must
be measured again.

The ring's pass toggle has no reset, because clearing it would request a pass,
and as a single bit it cannot be mixed. The ring's synchronizer of the core's
pass reference has no reset either, so that the default transfer after a ring
reset reloads the toggle from a settled copy.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Crossing
     - Direction
     - Scheme
   * - Configuration (a, ``auto_pass``, sigma2)
     - ring to core
     - 20 bits held, toggle through a two-flop synchronizer, taken when two samples agree
   * - Pass request
     - ring to core
     - toggle through a two-flop synchronizer
   * - Pass reference (for the ring's default transfer)
     - core to ring
     - toggle through a two-flop synchronizer without reset
   * - Status (``drop_count``, ``pass_count``)
     - core to ring
     - 24 bits held, toggle through a two-flop synchronizer, taken when two samples agree, acknowledge toggle back
   * - ``core_rst_n``, ``ring_rst_n``
     - pin to domain
     - reset synchronizer, asynchronous assert, release on the second edge, bypassed in ``scan_mode``

A path that crosses between the clocks is bounded to 7.14 ns (one core
period) with the clock latency ignored. This keeps the held data settled
before the synchronized toggle that qualifies it. In the functional mode the
hold check of a crossing is removed, because the clocks are asynchronous. In
``shift`` both clocks come from one tester edge, so a capture can launch on one
clock and be taken by the other, and every crossing keeps its hold check at
each corner.


Arithmetic
==========

All results are bit-exact against the reference model. Release 1.1 holds L
in Q11, and its model is ``model/chest_model.py`` with ``eco/model.patch``
applied (``make eco-src`` places it in ``build/chest_eco1/src/model``). To
get the expected weights of a bin, you call ``invert_bin(channel, sigma2)``
in the model, which returns W and the exponent, and ``burst_words(W)`` gives
the eight beats as the detector port delivers them. Two's complement with
saturation is used throughout. rnd(x, k) is x / 2^k rounded half to even for
k > 0, x itself for k = 0, and x shifted left by -k (exact) for k < 0.
sat(x, n) clamps x to [-2^(n-1), 2^(n-1) - 1]. Complex operations apply to I
and Q separately unless a product is stated. bits(v) is the two's-complement
width of v including the sign (bits(0) = bits(-1) = 1, bits(32767) = 16,
bits(32768) = 17).


Ingest update
-------------

For each receive antenna r, pilot p, symbol s and transmit antenna t, with
c = h(t, s) y_r (13-bit range) and a the block's latched forgetting factor:

.. math::

   s = 0:\quad E' = \mathrm{sat}(E - \mathrm{rnd}(E, a) + \mathrm{rnd}(c, a - 2), 16)

   s = 1..3:\quad E' = \mathrm{sat}(E + \mathrm{rnd}(c, a - 2), 16)

The sum is formed exactly and saturated once. A restarted block uses a = 0.
With a = 0 the block's least-squares estimate replaces the old one.


Gram matrix
-----------

With H[r][t] = E[r][t], the lower triangle (i >= j) of G = H^H H / 8 + sigma2
x 256 I is formed as

.. math::

   G_{ij}.re = \sum_{r=0}^{3} \mathrm{rnd}(H_{ri}.re\,H_{rj}.re + H_{ri}.im\,H_{rj}.im,\ 3)

   G_{ij}.im = \sum_{r=0}^{3} \mathrm{rnd}(H_{ri}.re\,H_{rj}.im - H_{ri}.im\,H_{rj}.re,\ 3)

Each product pair is summed exactly (33 bits) and shifted right by three bits
with rounding before it is accumulated. The accumulation runs in 32 bits with
r ascending and a saturation after each add. The diagonal starts from sigma2 x
256 on I, and its Q part is 0. The upper triangle is not stored. The shift by
three is part of the meaning of the weight exponent, and sigma2 is on the same
scale, so the noise power in squared estimate units is 2048 x sigma2.


Gram normalization
------------------

With m the largest G[i][i].re (non-negative) and e the number of leading
zeros of m as a 32-bit word (e = 32 for m = 0), each entry becomes
Gn[i][j] = sat(rnd(G[i][j], 17 - e), 16). The largest diagonal entry then
lies in [2^14, 2^15). A faded bin keeps its precision this way, and sigma2
is shifted with the rest of the matrix.


Reciprocal
----------

For a positive 16-bit D the unit returns (mant, lz):

1. Dc = min(max(D, 1), 32767), lz = (leading zeros of Dc as a 16-bit word) - 1,
   in 0 to 14, and d = Dc << lz, which lies in [2^14, 2^15).
2. The seed is seed[i] with i = d[13:9], from the table
   seed[i] = min(32767, round_half_even(2^29 / (2^14 + 512 i + 256))).
3. One Newton step gives t = rnd(d x seed, 14), u = 2^16 - t,
   x1 = rnd(seed x u, 15) and mant = min(max(x1, 1), 32767).

1 / (D / 2^15) is then about (mant / 2^14) x 2^lz.


Factorization
-------------

For j = 0 to 3, and k ascending in each sum:

1. For i >= j, acc = Gn[i][j] << 11, then for each k < j
   acc = sat(acc - V[i][k] conj(L[j][k]), 32), with each component of the
   product formed exactly before it is subtracted. V[i][j] = sat(rnd(acc, 11), 16).
2. D[j] = V[j][j].re and (mant_j, lz_j) = recip(D[j]).
3. For i > j, L[i][j] = sat(rnd(V[i][j] x mant_j, 18 - lz_j), 16), a real
   times a complex value.

L is in Q11, so its magnitude can come up to 16 (8 in release 1.0, which held
L in Q12). The rounding shift of step 3 runs from 4 to 18. The accumulations that take L (step 1 above and the
forward and back steps of the solve) run at the same scale, 2^11.

Up to release 1.3 every bin is factored in transmit-antenna order. A weak
antenna that stands before strong ones then divides their entries by its small
pivot, L[i][j] = V[i][j] / D[j], so L comes to about 10 for an antenna 20 dB
down and saturates at 16 for one 40 dB down (finding S8 of *frogmouth-chest
design review*). Release 1.4 factors each bin in an antenna order of its own,
with the weak antennas last. Transmit antenna t is weak when its normalized
diagonal Gn[t][t].re is below 1024, that is when its bits 15 to 10 are all 0.
The largest diagonal lies in [2^14, 2^15), so an antenna is weak when its
diagonal is 12 to 15 dB below the largest one, and every bin but the zero bin
has at least one antenna that is not weak. Release 1.4 keeps the weak
antennas in index order among themselves, so a bin with two weak antennas of
very different strength can still saturate L when the weaker one has the
lower index (finding R3 of *frogmouth-chest design review*).

Release 2.0 factors the weak antennas in descending order of their diagonal.
The order is a stable sort on an 11-bit key per antenna: k_t = 1024 for an
antenna that is not weak, and k_t = Gn[t][t].re, which is below 1024, for a
weak one. The factor position of antenna t is

   pos_t = #{u : k_u > k_t} + #{u < t : k_u = k_t}

and the order t_0 to t_3 (transmit antenna t_i at factor position i) is the
inverse of pos. The antennas that are not weak have equal keys, so they come
first in ascending order, and the weak ones follow from the largest diagonal
down, equal diagonals in ascending order. A bin whose weak antennas, in index
order, have diagonals that do not rise keeps the order of release 1.4 and
gives exactly its weights and exponent. A bin without a weak antenna, or whose
weak antennas are already last (antenna 3, antennas 2 and 3, or antennas 1
to 3) with diagonals that do not rise, keeps the natural order and gives
exactly the weights of release 1.2. All 24 orders occur: one antenna that is
not weak and three weak ones with distinct diagonals give each of them, against
12 orders in release 1.4. With at most two weak antennas only the 12 orders
with t_0 < t_1 occur.

The test reads the diagonal as it is factored, with the noise term sigma2 x
256 included, because the pivots are taken from that diagonal. With n the
normalized noise term, \|Gn[i][j]\| is at most sqrt((Gn[i][i] - n)
(Gn[j][j] - n)) up to rounding, so an antenna that is not weak and stands
first keeps \|L[i][0]\| below sqrt(2^15 / 1024), about 5.7. A column that
lies under a large noise term has a large pivot and small L entries and stays
in its place, while the same column at sigma2 = 0 has only its own power as
pivot and is factored after the strong ones. The keys come from the
normalized Gram triangle as it is stored, with no subtraction. A silent
antenna's key is the normalized noise term, the smallest key of the bin. A
weak antenna whose diagonal rounds to the same value ties with it and keeps
index order, so a silent antenna is not always factored last (neither was it
in release 1.4). A column of zeros leaves the Gram matrix block-diagonal, so
its place does not change the weights.

The factorization above runs unchanged on the normalized Gram in factor
order, Gr[i][j] = Gn[t_i][t_j] for i >= j. Where t_i < t_j the entry lies
above the stored triangle, and Gr[i][j] is the conjugate of Gn[t_j][t_i] with
its Q part negated and saturated to 16 bits, so that -32768 becomes 32767. In
the model (``model/chest_model.py``; ``make eco4-src`` places release 1.4's
in ``build/chest_eco4/src/model``) ``antenna_order`` chooses the order,
``reorder_gram`` and ``reorder_channel`` put the Gram and H in factor order,
and ``restore_rows`` puts the results back in transmit-antenna order.

In the RTL the factor matrix takes all 16 entries from the Gram triangle at
the slot boundary, the diagonal and the lower triangle as stored and the upper
triangle as the saturated conjugate of the lower entry. The sequencer steers
the row and the column of each factor operand address (``address_f0``,
``address_f1``) and write entry (``write_f``) through the order, so that
factor position (i, j) uses entry (t_i, t_j). V[i][j] then stands in entry
(t_i, t_j) and L[i][j] in entry (t_j, t_i), which never meet. The reciprocal
takes the diagonal of antenna t_j (steered index) and stores its mantissa and
shift under factor column j (``recip_column`` holds the unsteered index), so
the stored shifts and the scale step stay in factor order. From the decision
to its last weight, a bin's values are kept as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Storage
     - Contents
     - Index
   * - Gram triangle
     - normalized Gram of the next bin
     - transmit antenna
   * - Antenna order (``order_held``)
     - order t_0 to t_3 of the bin being factored (4 x 2 bits), from the
       boundary that starts its factorization to the next boundary
     - factor position
   * - Factor matrix
     - Gr, then V and L
     - factor position, in the entry of its antennas
   * - Reciprocal unit
     - mant_j and lz_j, then the scaled mantissas and lzref
     - factor column
   * - Solve registers
     - H, then y, z and x of each receive antenna
     - transmit antenna
   * - Weight buffer
     - xacc, read by the normalizer in the next slot
     - transmit antenna

The order is decided at the slot boundary where the bin's factorization
starts. In the boundary cycle the Gram triangle holds the bin's normalized
Gram. The register file forms the four keys from its diagonal, and the sequencer
sorts them (six 11-bit comparisons give the positions, and the order is their
inverse) and loads the order into ``order_held`` at the boundary edge. The
sort thus ends in a register and not in front of the steering and the
schedule's control register. Rows fetched from the cycle after the boundary
on (row 1 and later) are steered by ``order_held``. Row 0 is fetched in the
boundary cycle, before the order is held, so it must not need the order. The
schedule generator keeps every reciprocal issue, every factor and solve read
and every factor, solve and buffer write out of the rows below ``ORDER_ROW`` =
1, and its check fails otherwise. Two assertions in the sequencer run in every
bench run. One checks that the row fetched in the boundary cycle has no
factor or solve term, no reciprocal issue and no field that the order steers.
The other checks that no Gram diagonal is written in that cycle, because the
first slot of a pass writes its last diagonal at the edge just before it.
Outside RUN the steering takes an order of zero, so a masked row stays all
zero. The boundary that ends a pass loads zero into ``order_held``, and a core
reset clears it, so the register is zero outside a pass. A reset in mid pass
ends the pass, and the next pass loads the order at its first boundary before
any row reads it. While bin p is factored and solved in its order, the Gram
of bin p+1 builds in the Gram triangle in natural order and the weights of
bin p-1 are normalized from the weight buffer in transmit-antenna order. The
factor and solve of bin p take 94 of the 143 rows of the slot at two lanes
(85 of 95 at three), and its last write lands in row 92 (83), so every entry
of the bin, its last weight buffer write included, is steered by its own
order. The throughput, the detector port (*frogmouth-chest interface*,
section Detector port) and the meaning of the exponent are those of release
1.2, and so is the pass latency at two lanes. At three lanes the last slot of
a pass takes one row more (section Factor-and-solve schedule).

Solve
-----

Let sh = max(0, (e - 5) >> 1) be the channel shift. It shifts H^H left in the
solve so that a weak bin keeps its precision, and it is taken out again in
the exponent. For each receive antenna (column) r, with h_i = conj(H[r][i]):

1. Forward, i = 0 to 3: acc = h_i << (9 + sh), then for k < i
   acc = sat(acc - L[i][k] y_k, 32) with the full complex product, and
   y_i = sat(rnd(acc, 11), 16).
2. Scale: with lzmax and lzmin the largest and smallest lz_j, the reference
   shift is lzref = (lzmax + lzmin + 1) >> 1. A column with lz_j <= lzref
   takes R_j = rnd(mant_j, lzref - lz_j) and z_j = sat(rnd(y_j x R_j, 16), 16).
   A column with lz_j > lzref takes z_j = sat(rnd(y_j x mant_j, 16 - u_j), 16)
   with u_j = lz_j - lzref, which is at most 7.
3. Back, i = 3 down to 0: acc = z_i << 11, then for k = i+1 to 3 ascending
   acc = sat(acc - conj(L[k][i]) x_k, 32). The accumulator value is kept as
   xacc[i][r] (32-bit I and Q, in the weight buffer), and
   x_i = sat(rnd(acc, 11), 16) is the operand for lower i.

In release 1.4 the solve runs in factor order. Step i takes h_i =
conj(H[r][t_i]) with the L, mant and lz of factor position i, and it leaves
xacc in row t_i of the weight buffer. The solve registers keep H, and the y,
z and x that replace it, at their transmit antenna, and the sequencer steers the
antenna index (the low index) of each solve address (``address_s0`` to
``address_s2``) and write entry (``write_s``) through the order, while the
receive antenna stays. The weight buffer's write entry is steered in its high
index, the transmit antenna, so the buffer holds the results in
transmit-antenna order, as ``restore_rows`` gives them in the model. The
channel shift depends on e alone, and the reference shift of release 1.2
needs no change, because it takes the largest and the smallest lz_j whatever
columns they belong to. The pivots themselves change with the order, so a
reordered bin can have another lzref, and then another exponent, than in
release 1.2. W x 2^(ex - 31) keeps its meaning.


Up to release 1.1 the scale step took lzref = lzmax, so that every z was
rounded by 16 bits. A silent transmit antenna's pivot then holds only the
noise term, its lz sets lzmax, and every other column lost lzmax - lz_j bits
of R_j, so that its z was 0 or 1. Release 1.2 takes the mean of the largest
and the smallest shift. The weakest columns then keep their mantissa whole
and round z by up to 7 bits less, which saturates z only when a column is
far weaker than the others (a transmit antenna 40 dB down, for example).

In the RTL the reciprocal unit forms lzref at the scale step from its
largest shift and the four stored shifts. It writes lzref to its offset
register (``lz_max``), rounds each stored mantissa by max(0, lzref - lz_j)
into its scaled mantissa, and rewrites each stored shift as 2 + max(0,
lz_j - lzref). The z terms of the solve take the result shift codes 4 + j,
whose shift 18 - lz_store then is 16 - max(0, lz_j - lzref). The factor terms
of the bin read the stored shifts before the scale step, and the next bin's
reciprocals write them again before its factor terms. The scale step is
issued four rows after the last reciprocal result of the bin (row 53), and
nothing writes a mantissa or a shift in between, so
its logic from the stored values to the scaled mantissas, the offset register
and the rewritten shifts has four cycles. An assertion in the reciprocal unit
checks in every bench run that the stored values are unchanged in the three
cycles before each scale step, and ``constraints/scale_step.sdc`` gives these
paths four cycles.


Weight normalization
--------------------

With B the largest bits(v) over the 32 components v of xacc and
s_min = max(0, B - 16), the offset is o = lzref + e - sh - 11, the exponent is
ex = min(max(s_min + o, 0), 15) and the shift is s = ex - o (equal to s_min
unless the exponent was clamped). Each weight is
W[t][r] = sat(rnd(xacc[t][r], s), 16), a left shift with saturation for
s < 0. The true weight is W x 2^(ex - 31), against estimates in E units, and
it approximates (H^H H + 2048 sigma2 I)^-1 H^H. The detector computes
x_t = sum over r of W[t][r] y_r.

Release 1.4 leaves this step unchanged, because the solve already writes the
weight buffer in transmit-antenna order and the offset takes only lzref, e
and sh, none of which depends on the antenna order.


Pass schedule
=============

A pass must take at most 128 x 288 / ``LANES`` cycles from its start to
``det_pass_done``. Bins move through the three stages in steps of one slot,
and the steady-state slot is one cycle shorter than 288 / ``LANES``. A pass
takes a fill (the Gram matrix of bin 0, before the first slot), 128 slots and
a drain (the normalize-and-write of bin 127, after the last slot), so

   fill + 128 x slot + drain <= 128 x 288 / ``LANES``, which gives
   fill + drain <= 128 cycles.

The 128 cycles also pay for the write waits and for the cycles that the
workload run counts between the last beat and the pass start.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 17 17

   * - ``LANES``
     - Pass bound
     - Slot
     - 128 slots
     - Spare
     - Lane-cycles per slot
   * - 2
     - 18,432
     - 143
     - 18,304
     - 128
     - 286
   * - 3
     - 12,288
     - 95
     - 12,160
     - 128
     - 285
   * - 4
     - 9,216
     - 71
     - 9,088
     - 128
     - 284

The slot is limited by the factor-and-solve chain of one bin, which runs
four dependent reciprocals and the two triangular solves. With four-cycle
multiply links the plan put that chain at about 73 cycles at 4 lanes against
a 71-cycle slot, and at 91 to 95 cycles at 3 lanes against 95, so it is
scheduled cycle by cycle. ``LANES`` = 4 is allowed only with a schedule that
fits 71 cycles. If you change ``LANES``, the slot and the pass bound change
with it as the table shows, and the throughput goal stays at 36,864
lane-cycles.

The schedule generator of the inversion array (``scripts/gen_schedule.py``)
makes a list schedule over the lanes and the reciprocal unit with the real
pipeline latencies and register file ports, and it writes the schedule table
into the RTL. You check that the RTL holds its output with
``python3 scripts/gen_schedule.py --check rtl/chest_schedule_pkg.sv``. Its
estimate of a pass is the first slot (the Gram matrix of bin 0 alone), 127
full slots, the factor and solve of bin 127 alone, and the drain of 20 cycles
of normalization, 24 cycles of weight write and 2 cycles to
``det_pass_done``. It prints the following.

.. list-table::
   :header-rows: 1
   :widths: 10 10 13 15 14 13 13 12

   * - ``LANES``
     - Slot
     - Gram ends
     - Factor and solve ends
     - Busy lane-cycles per bin
     - Occupancy
     - Pass estimate
     - Result
   * - 2
     - 143
     - 53
     - 94
     - 162
     - 57%
     - 18,354
     - fits
   * - 3
     - 95
     - 53
     - 81
     - 162
     - 57%
     - 12,245
     - fits
   * - 4
     - 71
     - 53
     - 81
     - 162
     - 57%
     - 9,197
     - does not fit

At ``LANES`` = 4 the factor-and-solve chain takes 81 cycles against the
71-cycle slot, so ``LANES`` = 4 is not allowed with this schedule and the RTL
table holds no schedule for it. At the chosen 2 lanes the chain leaves 49
cycles of the slot, and the pass estimate leaves 78 cycles of the bound for
the block completion before the pass start and for a write that waits for a
burst. At 3 lanes these margins are 14 and 43 cycles.


Factor-and-solve schedule
-------------------------

The table gives one full slot for both lane counts that the RTL holds. Rows
are counted from the slot boundary (row 0). Start is the row of the first
term of the group and End the row in which its last result is written, so the
result can be read from the next row on. The Gram rows belong to the next bin
and share lane 0 with the solve. The first and the last slot of a pass run
only their own half, in 53 rows (Gram) and in 94 or 81 rows (factor and
solve).

The table below is generated by ``python3 doc/schedule_table.py`` from the
schedule generator. ``python3 doc/schedule_table.py --full 2`` (or
``--full 3``) prints every row of the slot with the term in each lane and the
step of the reciprocal unit, and ``--check doc/specification.rst`` fails when
this table differs from the generator's output.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Operation group
     - Start (2)
     - End (2)
     - Lane (2)
     - Start (3)
     - End (3)
     - Lane (3)
   * - Gram diagonal, next bin
     - 4
     - 23
     - 0
     - 4
     - 23
     - 0
   * - Gram off-diagonal, next bin
     - 20
     - 47
     - 0
     - 20
     - 47
     - 0
   * - Gram normalization, next bin
     - 44
     - 51
     - 0
     - 44
     - 51
     - 0
   * - Reciprocal of D[0]
     - 0
     - 4
     - reciprocal
     - 0
     - 4
     - reciprocal
   * - Factor column 0 (V, L)
     - 5
     - 11
     - 1
     - 5
     - 11
     - 1
   * - Reciprocal of D[1]
     - 15
     - 19
     - reciprocal
     - 15
     - 19
     - reciprocal
   * - Factor column 1 (V, L)
     - 9
     - 25
     - 1
     - 9
     - 25
     - 1
   * - Reciprocal of D[2]
     - 30
     - 34
     - reciprocal
     - 30
     - 34
     - reciprocal
   * - Factor column 2 (V, L)
     - 23
     - 39
     - 1
     - 23
     - 39
     - 1
   * - Reciprocal of D[3]
     - 45
     - 49
     - reciprocal
     - 45
     - 49
     - reciprocal
   * - Factor column 3 (V, L)
     - 37
     - 44
     - 1
     - 37
     - 44
     - 1
   * - Common reciprocal scale
     - 50
     - 50
     - reciprocal
     - 50
     - 50
     - reciprocal
   * - Forward y[0]
     - 0
     - 5
     - 0, 1
     - 0
     - 5
     - 0, 1
   * - Forward y[1]
     - 15
     - 36
     - 1
     - 9
     - 20
     - 1, 2
   * - Forward y[2]
     - 41
     - 54
     - 0, 1
     - 23
     - 35
     - 1, 2
   * - Forward y[3]
     - 50
     - 62
     - 0, 1
     - 37
     - 52
     - 1, 2
   * - Scale z
     - 58
     - 81
     - 0, 1
     - 51
     - 64
     - 0, 1, 2
   * - Back x[3]
     - 78
     - 90
     - 0, 1
     - 62
     - 73
     - 1, 2
   * - Back x[2]
     - 65
     - 73
     - 0, 1
     - 57
     - 65
     - 0, 1
   * - Back x[1]
     - 70
     - 80
     - 0, 1
     - 62
     - 71
     - 0, 1, 2
   * - Back x[0]
     - 78
     - 92
     - 0, 1
     - 68
     - 79
     - 0, 1, 2

The reciprocals of D[0] to D[3] set the pace. Each waits for the diagonal
entry V[j][j] of its column, and the common scale of the four mantissas in
row 50 must come before the scale step z of the solve. The forward solve of
the four receive antennas runs beside the factorization, and the back
substitution fills both lanes at the end of the slot.

The table above is that of releases 1.0 and 1.1. Release 1.2 issues the
common scale in row 53, which the generator of its patched copy checks, and
the z terms take the result shift codes of the reciprocals. At two lanes no
other row changes, because the first z term waits for y until row 58. At
three lanes the scale step now sets the pace of the z terms, which run in
rows 54 to 67, and the factor-and-solve half of the slot takes 84 rows in
place of 81, still within the slot of 95 rows.

Release 2.0 registers the antenna order at the slot boundary (section
Factorization), so row 0 holds no factor or solve work: the generator puts
no reciprocal issue, no factor or solve read and no factor, solve or buffer
write in a row below ``ORDER_ROW`` = 1, and its check fails otherwise. Row 0
then holds only the bank read. The Gram rows do not move. The groups that
move are these (start and end rows):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Operation group
     - Releases 1.2 to 1.4 (2 and 3 lanes)
     - Release 2.0, 2 lanes
     - Release 2.0, 3 lanes
   * - Reciprocals of D[0] to D[3]
     - 0, 15, 30, 45 (4 rows each)
     - 1, 16, 31, 46
     - 1, 16, 31, 46
   * - Factor columns 0 to 3
     - 5 to 44
     - 6 to 45
     - 6 to 45
   * - Common reciprocal scale
     - 53
     - 54
     - 54
   * - Forward y[0] to y[3]
     - 0 to 62 (2), 0 to 52 (3)
     - 1 to 62
     - 1 to 53
   * - Scale z
     - 58 to 81 (2), 54 to 67 (3)
     - 59 to 80
     - 55 to 68
   * - Back x[3] to x[0]
     - 65 to 92 (2), 60 to 82 (3)
     - 65 to 92
     - 61 to 83

At two lanes single terms move by up to seven rows (back x[0] now ends in
row 89 and back x[3] in row 92), but the last write stays in row 92, so the
factor-and-solve half still takes 94 rows, and the generator's pass estimate
stays 18,354 cycles, 78 under the bound of 18,432. At three lanes the last
write moves from row 82 to 83, the half takes 85 rows in place of 84 (10 rows
of the slot of 95 left), and the estimate is 12,249 cycles, 39 under the
bound of 12,288. At four lanes the chain takes 85 rows against the slot of
71, so ``LANES`` = 4 stays out. The first buffer write (row 70 at two lanes,
66 at three) still comes after the normalizer's 19 read rows, and the scale
step still comes four rows after the last reciprocal result (row 50).

The workload run measured ``inversion_cycles`` = 18,342 at ``LANES`` = 2
(bench, commit 8efa53b), so ``inversion_cycles`` x ``lanes`` = 36,684 against
the goal of 36,864. The bench counts from the cycle after the last beat of
the block that starts the pass, so the count includes the block completion
and the pass start and bounds the latency from the pass start to
``det_pass_done`` from above. The same run at 3 lanes measured 12,233
(commit 4413924, in the run record *Lane count from the trial synthesis*).
On the RTL of release 2.0 the workload run at 2 lanes measures 18,342 again
(bench of ``signoff/chest2.toml``); it was not run at 3 lanes.


Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Item
     - Derivation
     - Result
   * - Pilot beat spacing
     - one bin per 4 cycles (140 MHz / 35 MS/s), every other bin a pilot
     - 8 cycles
   * - Bank read-modify-write
     - 2 reads and 2 writes of a pilot beat end at cycle 5
     - 6 of 8 cycles, 2 spare
   * - Largest estimate
     - 4 x (2 x 2047 + 2 x 2048) for a code with mixed signs
     - 32,760 against 32,767, no saturation for a = 0 to 4
   * - Gram product pair
     - at most 2 x 32,768^2 = 2^31 (33-bit sum), shifted by 3 bits, summed over 4 antennas
     - sum at most 2^30
   * - Gram diagonal
     - 2^30 plus the noise term 65,535 x 256 < 2^24
     - below 2^31 - 1, no saturation
   * - Register file
     - Gram of bin p+1 in a triangle of 10 entries, V and L of bin p in a factor matrix of 16 entries
     - 16 results of bin p-1 go to the separate weight buffer
   * - Weight buffer
     - 16 entries x (32 + 32) bits
     - 1,024 flops
   * - Exponent store
     - 128 bins x 4 bits, with the read multiplexer
     - 512 flops, 37,611 um^2 after synthesis
   * - Detector sweep
     - 128 bins x 8 beats
     - 1,024 cycles, one symbol (256 bins x 4 cycles)
   * - Weight bank use per burst
     - beats k and k+4 read bank k mod 4
     - 2 of 8 cycles, 6 free for writes
   * - Write wait
     - ``det_req_ready`` low while a write is pending or under way
     - at most one burst, 8 cycles
   * - Block length
     - 4 symbols x 256 bins x 4 cycles
     - 4,096 cycles, 512 pilot beats
   * - Blocks used with training back to back and ``auto_pass`` = 1
     - a pass of 18,304 to 18,432 cycles (``LANES`` 2) outlasts the next five block starts, one of 12,160 to 12,288 (``LANES`` 3) the next three
     - one block in six at ``LANES`` 2, one in four at ``LANES`` 3
   * - Ring frame
     - 48 bits at 40 ns
     - 1.92 us a frame
   * - SRAM read
     - clock-to-output about 5.6 ns of a 7.14 ns period
     - pin register only

The outline is derived from the two-lane synthesis (run synth-2, commit
29109c9), as the layout settings do. The standard-cell area is the one that
OpenROAD counts, which is 330 um^2 more than the synthesis report. The die is
exactly four times as wide as it is high, with core margins m_x = 7.68 um and
m_y = 7.56 um, so a core height h needs 4 h^2 + (8 m_y - 2 m_x) h of core
area. The RTL is frozen at commit b600c07, and the outline is fixed from then
on. With the frozen netlist the same outline starts at 52.0% (run route-4,
own outline check), and a fresh derivation gives the same 223 rows of 7,118
sites. The one RTL change after the freeze (the pass reference during
clearing, commit 7728596) leaves 262 cells fewer and the same 52.0%.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Item
     - Derivation
     - Result
   * - Standard-cell area
     - two-lane netlist, as OpenROAD counts it
     - 753,058 um^2
   * - SRAM area
     - 8 x 784.48 x 118.78 um
     - 745,444 um^2
   * - Core area at 52%
     - (753,058 + 745,444) / 0.52
     - 2,881,735 um^2
   * - Core height
     - 4 h^2 + 45.12 h = 2,881,735 gives h = 843.1 um, rounded to 223 rows of 3.78 um
     - 842.94 um
   * - Core width
     - 4 x 858.06 - 2 x 7.68 = 3,416.88 um, rounded down to 7,118 sites of 0.48 um
     - 3,416.64 um
   * - Die
     - core plus the margins on each side
     - 3,432.00 x 858.06 um
   * - Starting utilization
     - (753,058 + 745,444) / (3,416.64 x 842.94)
     - 52.0%
   * - SRAM column height
     - 2 x (2 x 118.78 + 100) + 30
     - 705.12 um
   * - North and south strips
     - (842.94 - 705.12) / 2
     - 68.9 um each
   * - Centre width
     - 3,416.64 - 200 - 2 x 784.48
     - 1,647.7 um

The 52% leaves out the ties that the floorplan adds to the netlist (8,079).
With them the floorplan is at 54.0%, and after placement repair at 59.2%
(run place-2, commit 29109c9). The final layout of run release-1 is at 60.8%.


Clocking
========

``core_clk`` enters at the middle of the west edge and is carried unloaded to
the centre of the die, where a balanced tree starts. A buffer in the
feedthrough row of an SRAM column cannot reach north or south, because the
SRAMs block Metal1 to Metal4 and Metal5 runs east-west. The branches
therefore enter the channels and the strips at the column ends. Each branch
is padded to one latency, because each port register must lie within 0.5 ns
of the mean clock arrival. The port-register offsets are measured after clock
tree synthesis. The SRAM clock pins are taken off before clock tree
synthesis and joined to the tree afterwards, as the gate list below
describes. ``ring_clk`` has a small local tree at the west end.

Port-register window
--------------------

The port budgets count from the mean clock arrival at the registers, and
*frogmouth-chest integration* gives the top level that mean for each corner,
so that the top balances its clock to it. A port register that is clocked a
time d away from the mean moves its port path by d. A capturing register that
is early, or a launching one that is late, loses d of the block's share of
the cycle. Every minimum delay is 0, so a capturing register that is late, or
a launching one that is early, needs d of extra hold delay inside the block.
The block's share is the period less the outside budget and the setup
uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - Share at the slow corner
     - Least setup slack, offset included (run release-1)
   * - FFT inputs
     - 7.14 - 2.9 - 0.21 = 4.03 ns
     - 1.834 ns
   * - Detector inputs
     - 7.14 - 3.2 - 0.21 = 3.73 ns
     - 2.282 ns
   * - Detector outputs
     - 7.14 - 3.2 - 0.21 = 3.73 ns
     - 2.085 ns

The port registers stand at their pins, so each port path keeps well over
1 ns of its share, and the budgets would allow a window of over a nanosecond.
Hold repair adds the hold delay, and sign-off times both sides at every
corner. The window is therefore sign-off's bar for a block with macros:
every port register within 0.5 ns of the mean arrival, at every corner. No
tighter window is needed, and the FFT strip's branch is left as the tree
builder makes it. The own offset check (``make clock-offsets``) holds the
port registers to the same 0.5 ns after clock tree synthesis, at the slow
and fast corners, where sign-off judges only the final layout.

Clock network slew
------------------

The constraints of both modes bound the slew on every pin of the clock
network with ``set_max_transition -clock_path``: tree buffers, clock gates,
the clock pins of registers and the clock pins of the SRAMs. Sign-off's bar
is 150 ps at the registers' clock pins at the typical corner. One figure in
the constraints holds at every corner, so it is the slow corner's equal of
that bar. At their working loads (0.19 to 0.86 pF) the kit's clock buffers
(``sg13g2_buf_4`` to ``sg13g2_buf_16``) switch 1.53 to 1.64 times slower at
the slow corner than at the typical one, and 150 ps x 1.6 gives 240 ps. The
flow sizes tree drivers to 0.19 ns on the placement and global-route
estimates, which read lower than the extracted wires.

Clock figures
-------------

On the final layout of run release-1 the ``core_clk`` tree reaches its
registers at a mean of 1.956 ns after the port at the slow corner, 1.296 ns
at typical and 0.907 ns at fast, and ``ring_clk`` at 0.695, 0.458 and 0.323 ns.
Sign-off finds the port registers within 0.397 ns of their mean arrival at
the slow corner, a clock skew of 0.635 ns and a clock-pin slew of at most
96 ps at typical. The own clock-slew check reads every pin of the network
at each corner and mode on sign-off's extraction and finds 246 ps at slow,
197 ps at typical and 162 ps at fast, against 240 ps, so the layout misses
the limit at slow (run slew-1, commit e8b63bf). The worst pin is the input of the
``core_clk`` root buffer, which the port drives from the west edge
without a repeater. Sign-off's electrical check holds every pin to the
1.5 ns data limit, not to the clock-path limit, and passes; the miss is
listed as a known issue of release 1.0. The other figures and the
record are in *Release 1.0 of chest*.

Clock gates (sg13g2_slgcp_1 behind the clock gate wrapper, test enable on
``scan_en``) are placed on:

- each ingest slice and the FFT data registers (enabled by ``fft_valid``),
- each bank as a whole, enabled for an access and the two edges after it,
  with the bank's pin control registers and its SRAM clock pin behind it,
- the write-data and read-data registers of each bank, nested behind the
  bank's gate,
- each lane and its multiplier inputs, each register file entry, each word
  of the second register stage, each solve register, the reciprocal unit,
  the normalizer with each weight buffer entry, and the sequencer's pass
  logic,
- the exponent store and the detector output path,
- the samples of the words that cross between the clocks,
- registers that load only on an event: the ring status word, the latched
  sigma2, the pass and drop counts, the detector's held bin, burst bin,
  burst exponent and word mask, the normalizer's write bin and exponent,
  the register file's exponents and the clearing address.

The SRAM clock pin hangs on its own buffer at the root of the bank's gated
tree, so the SRAM is clocked a few buffers ahead of its pin registers. That
adds hold margin at its data and address inputs and setup time on its read
path. Each gate whose registers all stand in one channel or strip is placed
there, so only its ungated feed crosses the channel mouth.

The gates of the lanes, the reciprocal unit, the normalizer and the pass
logic stay open during reset, so that registers behind them see the reset in
simulation even when it has no falling edge.

A first estimate put the ungated clock trunk and about 1,200 ungated flops
at 18 to 30% of full load, and the gating brings idle power under 15% and
training-only power under 40%, as section Power shows.


Floorplan
=========

Utilization counts standard cells and macros over the core area. The eight
SRAMs (784.48 x 118.78 um each) take 745,444 um^2. The die is 3,432.00 x
858.06 um and the core 3,416.64 x 842.94 um, as section Sizes and margins
derives them.

A row of four banks along one long edge would need 4 x 784.48 = 3,138 um,
which leaves almost no room, and no signal could cross it. The banks
therefore stand as two columns, each 784.48 um wide and made of two facing
pairs. The lower SRAM of a pair is mirrored (MX, pins up) and the upper one is
not (R0, pins down), so both sets of pins face a shared channel of about
100 um. A 30 um feedthrough row separates the pairs and gives buffer sites to
the east-west nets from the west strip, the clock feed among them. A column
is 2 x (2 x 118.78 + 100) + 30 = 705.12 um high and is centred on the die's
height.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region (west to east)
     - Contents
   * - West strip, about 200 um
     - clock entry, ring registers and crossings, reset synchronizers, scan ports
   * - Correlation column
     - banks 0 to 3 with their pin registers in the two channels, and the FFT input registers in the south strip below the column's east half
   * - Centre
     - ingest update arithmetic at the correlation column's east end, sequencer, register file with the lanes on both sides, reciprocal unit, normalizer and exponent store at the weight column's west end
   * - Weight column, flush with the east edge
     - banks 0 to 3 with their pin registers in the channels, the first level of the beat multiplexer in the channels, and the detector port registers in the north strip above the column's west half

The channels hold pin registers, the clock gates of their registers,
hold-fix delay cells and ties, because the SRAM's data and address hold
times are up to 0.96 ns and an update lane with its shifters would fill most
of a channel. Each weight channel also holds the first level of the beat
multiplexer, the cells that merge the read registers of its two banks, so
that one wire leaves the channel for two registers. The weight column's
channels open only to the west, and about 300 nets had to pass each mouth
before this change. The north strip above the weight column (68.9 x 784.48
um, about 54,000 um^2) could hold the exponent store and the detector port
(52,258 um^2 after synthesis) only at full density. The store therefore sits
in the centre, and the strip keeps only the port registers. Bank read data
is registered at the macro pins and a second register stage carries it
between a channel and the centre, up to about 1.7 mm.

No layer runs north-south over an SRAM, because the SRAMs block Metal1 to
Metal4 and Metal5 runs east-west. A cell north or south of a column that
talks to the channel on the other side is therefore reached only around the
column's end. To keep such cells out, hard placement blockages close the
strips north and south of each column, except where the port registers stand,
and the west strip except a window 100 um wide beside the west pins. The two
open strips are fences that hold only the FFT and detector port registers and
their port buffers, and each channel is a fence for the cells listed above.
The correlation column's feedthrough row is closed to logic until the clock
tree, which then puts its buffers there. The weight column's row stays closed,
because the column stands flush with the east edge and a cell there reaches
anything only around the column's west end. The routing record "Routing
around the SRAM columns" gives the effect of each of these.

Release 2.0 keeps this floorplan, outline and pins, and places every pin from
the table of release 1.4.1's final layout (``chest2/pins.tsv``). Its stages
differ where the 1.x layouts showed a weakness (*Respin of chest*, section
Layout). After the clock tree the cells that the tree put into the correlation
column's feedthrough row are fixed and hard blockages close the rest of the row
again, so no repair buffer stands there, and repair aims at 1.45 ns of data
slew. The ties are shared from placement on: each constant pin joins a tie of
its kind and fence, at most 8 pins a tie, within a reach that the density of
constant pins sets (50 um on the release 2.0 trials). The stages estimate and
read wires with the LEF's cut resistance and sign-off's capacitance factor of
each corner, and the route stage reads the routed layout on sign-off's own
extraction. The scan-enable tree's two lowest levels are built of sg13g2_buf_1
and sg13g2_buf_4.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pins
     - Place
   * - FFT inputs
     - south edge, below the correlation column's east half
   * - Detector port
     - north edge, above the weight column's west half
   * - Clocks, resets, ring, scan
     - west edge, ``core_clk`` at its middle

The power grid uses Metal1 followpins, Metal5 straps and TopMetal1 straps.
The Metal5 straps cross the SRAMs' Metal4 supply pins, and the TopMetal1
straps are the block's supply pins. TopMetal2 is not used.


Power
=====

Power is measured at the typical corner with the activity of the testbench's
workload run, in three windows.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Window
     - Activity
     - Limit
   * - Idle
     - no beats, no pass, no requests
     - 15% of full load
   * - Training only
     - training blocks with passes disabled over the ring, detector idle
     - 40% of full load
   * - Full load
     - training blocks, passes and back-to-back detector bursts
     - reference

The power check measures the windows on the final layout with its extracted
parasitics. Both ratios are met on the release layout, the training-only one
with 1.0 point to spare. The first routed layout (route-2, RTL 29109c9,
estimated wires) missed both, because the clock tree in front of the gates
toggled in every window.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Window
     - Route-2, estimated wires
     - Route-4, extracted
     - Release-1, extracted
   * - Idle
     - 9.193 mW (30.5%)
     - 2.765 mW (13.0%)
     - 2.488 mW (12.1%)
   * - Training only
     - 18.361 mW (60.9%)
     - 8.380 mW (39.4%)
     - 8.012 mW (39.0%)
   * - Full load
     - 30.150 mW
     - 21.279 mW
     - 20.542 mW

The training-only ratio moves with the shape of the ungated clock tree, which
changes from one layout to the next. Layouts of the same RTL and constraints
with other repair settings gave 38.4% to 41.3% (runs r6a and v2 in
*Release 1.0 of chest*), so a change to placement or the tree must be followed
by the power check.


Test
====

Every flop is a scan flop. Eight ``core_clk`` chains (``scan_in`` [7:0] to
``scan_out`` [7:0]) and one ``ring_clk`` chain (``scan_in`` [8] to
``scan_out`` [8]) are stitched by location after global placement. Gated
branches of ``core_clk`` count as ``core_clk``. A chain does not mix clocks
and does not end on the first stage of a synchronizer. In ``scan_mode`` the
reset synchronizers are bypassed, so the reset pins act directly, and
``scan_en`` opens every clock gate through its test enable. In the RTL the
scan outputs are tied low and the scan inputs are unused.

The ``shift`` mode holds only ``scan_mode`` at 1 and leaves ``scan_en`` free,
so the timer checks the shift paths, the capture paths and the scan-enable
tree into every SE pin at 40 ns, at the slow and fast corners. The tester
drives both clocks from one 40 ns edge and switches ``scan_en`` between load
and capture, so ``scan_en`` is timed against ``core_clk`` into the flops of
both clocks, with half the period as its outside budget. ``scan_en`` reaches
7,630 pins (7,504 flops and 126 clock gates) through a placed tree of its own
with one root at the centre of the flops. A buffer at the west pin feeds the
root over five repeaters. Timing repair leaves the tree alone above its leaf
nets, because it had strung the net into chains 38 cells deep, with a slew
of 1.3 ns at the SE pins. ``make scan-enable`` reports the tree at each
corner:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Corner (run release-1)
     - Insertion delay from the port
     - Worst slew
   * - slow
     - 1.590 to 2.725 ns
     - 0.533 ns
   * - typical
     - 1.037 to 1.848 ns
     - 0.363 ns
   * - fast
     - 0.718 to 1.323 ns
     - 0.252 ns

Sign-off times the tree in ``shift`` at the slow and fast corners with the
rest of the design, and both modes pass.

The stitched placement (run place-2, commit 29109c9) has the following
chains. The scan check shifts a 256-bit pattern through each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Length
   * - ``scan_in`` [7:0] to ``scan_out`` [7:0]
     - ``core_clk``
     - 924 or 925 flops each
   * - ``scan_in`` [8] to ``scan_out`` [8]
     - ``ring_clk``
     - 107 flops


Verification
============

The reference model writes the vectors that the self-checking testbench
reads. The testbench is written from this specification and *frogmouth-chest
interface*, and it drives only the ports. Its runs, and the review findings
that each covers, are listed in *frogmouth-chest design review*. The workload
run prints ``FIGURE lanes`` and ``FIGURE inversion_cycles``, checks each
weight set read after ``det_pass_done`` against the model and marks the three
power windows.

Releases 1.1 and 1.2 change the expected weights, so their vectors stand in
folders of their own, ``tests/cases/eco1`` and ``tests/cases/eco2``. They are
written by ``tests/gen_cases.py`` with the patches of ``eco/`` applied, and
for release 1.2 with those of ``eco2/`` on top. You run the patched copies
from the root of the checkout:

.. code-block:: sh

   make eco2-src
   python3 build/chest_eco1/src/tests/gen_cases.py --out tests/cases/eco1
   python3 build/chest_eco2/src/tests/gen_cases.py --out tests/cases/eco2

In release 1.1 the training blocks of the first seven runs are drawn as in
release 1.0, but the generator chooses the bin gains again from the new
exponents. Release 1.2 keeps every block of release 1.1: its generator
chooses the gains with release 1.1's scale step and stops unless its blocks,
its fault stream and the table entries of the older runs equal those of
``tests/cases/eco1``. Only the expected weights change. The patched benches
read these folders and have more runs, each of which trains one block with
a = 0 and automatic passes from cleared banks, so the estimates are 16 times
the gains. Bursts run over all bins during the pass, every bin is read after
``det_pass_done``, and every weight and exponent must match the vectors
exactly.

Release 1.4 factors some bins in another order, so its vectors stand in
``tests/cases/eco4``, written by the generator with the patches of ``eco4/``
on top of those of ``eco2/``:

.. code-block:: sh

   make eco4-src
   python3 build/chest_eco4/src/tests/gen_cases.py --out tests/cases/eco4

It keeps every block of release 1.2 and stops if its blocks, its fault
stream or the table entries of the older runs differ from those of
``tests/cases/eco2``, or if a bin changes its weights while it is factored
in natural order. Of the older sets, each of the first eight changes in 0 to
2 bins, the weak antenna set in 96, the strong antenna set in 100 and the
silent antenna set in 97. The folder holds one more file, ``orders.hex``,
with the weak antennas of every bin of each set as a mask (bit t for antenna
t).

.. list-table::
   :header-rows: 1
   :widths: 18 10 50 22

   * - Run
     - Releases
     - Bins
     - sigma2
   * - ``weak_antenna``
     - 1.1, 1.2, 1.4
     - One transmit antenna (the pilot index modulo 4) 20 dB below the
       others, which have a gain of about 4000 in the estimates. 22 of the
       128 bins have an L entry of 8 or more in release 1.2, and its
       generator stops if fewer than 16 have one. In release 1.4 none has
       one.
     - 16
   * - ``strong_antenna``
     - 1.1, 1.2, 1.4
     - One transmit antenna (the pilot index modulo 4) at 19,200 on I and Q
       in the estimates, turned by a random multiple of 90 degrees, the
       others at about 3000. The largest estimate is 19,348.
     - 64
   * - ``silent_antenna``
     - 1.2, 1.4
     - Bins 0 to 95 have transmit antenna (pilot index modulo 4) silent, 24
       at each position. Bins 96 to 127 have two silent antennas, the six
       pairs in turn. The others have a gain of about 4000 in the estimates,
       faded by 0 to 20 dB at random. A silent antenna's estimates hold only
       the receive noise (about 48). The generator stops if any bin gives
       the weights of release 1.1.
     - 16
   * - ``antenna_order``
     - 1.4
     - Bins 0 to 31 have one weak antenna (the pilot index modulo 4), 20 or
       40 dB down, and bins 32 to 71 two or three, each of the ten sets four
       times, every weak antenna 20, 30 or 40 dB down at random. The others
       have a gain of about 4000 in the estimates. Bins 72 to 87 have one
       antenna whose normalized diagonal is 1023 or 1024, each value at each
       position once for each sigma2. Bins 88 to 93 have two weak antennas
       with equal diagonals (each pair once), bins 94 to 96 four equal
       diagonals, bins 97 to 104 nearly dependent columns with an L entry of
       8 or more at both sigma2, bins 105 to 110 one or two silent antennas,
       and bin 111 is zero. Bins 112 to 127 have column gains of 0 to 40 dB
       down at random. Bins 72 to 111 carry no receive noise.
     - 64, then 0

In the weak and silent runs sigma2 is 16 because the estimates are half as
large as in the accuracy report, and the noise term then takes the same share
of the channel power.

The ``antenna_order`` run trains its block in the same way and runs two
passes on it, the first with an automatic pass at sigma2 = 64 and the second
requested over the ring with sigma2 = 0. Its noise-free bins are made of
gains of at most 480, so that no sample saturates, their estimates are
exactly 16 times the gains and the diagonals of the threshold bins are
exact. Because release 1.4 factors a weak antenna last, the ``weak_antenna``
run no longer reaches an L entry of 8 or more, and the bins with nearly
dependent columns take that part, 8 in each pass. The generator stops if
fewer than 16 have one.

The bench takes the order of each bin from ``orders.hex`` and counts, for
each order, the bursts that matched the bin's weights exactly. The count is
made at the port, because the netlist has no sequencer hierarchy to sample.
Every run prints the counts, and the ``antenna_order`` run fails unless all
12 orders are hit. The count says which orders the vectors hold, and the
bit-exact compare of the bursts checks the order that the RTL chose. In the
run every wrong order of every weak set changes some burst. The sequencer
also asserts in every run that no Gram diagonal is written in the boundary
cycle, in which the sequencer reads the weak flags. The generator stops unless that run reaches every order
and unless every order but the natural one changes the weights of some bin
against a factorization in natural order. Over both passes the run's 256
bins have the following orders.

.. list-table::
   :header-rows: 1
   :widths: 25 35 15 25

   * - Order t_0 to t_3
     - Weak antennas
     - Bins
     - Bins with other weights than in natural order
   * - 0 1 2 3
     - none, 3, 2 and 3, 1 to 3, all
     - 89
     - 0
   * - 0 1 3 2
     - 2
     - 24
     - 22
   * - 0 2 1 3
     - 1 and 3
     - 12
     - 10
   * - 0 2 3 1
     - 1
     - 26
     - 24
   * - 0 3 1 2
     - 1 and 2
     - 10
     - 10
   * - 1 0 2 3
     - 0, 2 and 3
     - 12
     - 12
   * - 1 2 0 3
     - 0 and 3
     - 12
     - 12
   * - 1 2 3 0
     - 0
     - 28
     - 26
   * - 1 3 0 2
     - 0 and 2
     - 16
     - 14
   * - 2 0 1 3
     - 0, 1 and 3
     - 10
     - 10
   * - 2 3 0 1
     - 0 and 1
     - 11
     - 11
   * - 3 0 1 2
     - 0, 1 and 2
     - 6
     - 6

Release 2.0 sorts the weak antennas, so its vectors stand in
``chest2/tests/cases``, written by ``chest2/tests/gen_cases.py`` (``make
chest2-vectors`` checks that the committed files equal its output). It keeps
every block of release 1.4.1 and stops if a block, the fault stream, a table
entry or a weak mask differs from ``tests/cases/eco4``, or if a bin whose
order is unchanged changes its weights or exponent. Each line of
``orders.hex`` holds the weak mask and then the order itself, because the mask
no longer fixes the order. A new run, ``weak_pairs``, holds two weak antennas
at each of the 12 ordered pairs of positions, 40 and 20 dB and 30 and 10 dB
down, one strong antenna with three weak ones in all six orders for each
strong antenna, equal, adjacent and threshold diagonals, and random columns,
with a pass at sigma2 = 64 and one at sigma2 = 0. The bench counts the bursts
of each of the 24 orders, and ``weak_pairs`` fails unless all 24 are hit. The
generator stops unless some run reaches every order and each order changes
some burst against every other order. The run, the counts and the sort
mutants of ``make chest2-sort-mutants`` are described in *frogmouth-chest
tests* of chest2, section Vectors of release 2.0.

The generator prints the orders that each run reaches. Of the older runs,
``strong_antenna`` reaches 10 and ``silent_antenna`` 9, and the workload sets
only the natural order and those with antenna 1 or 2 weak.

The model's weight error against floating point was measured with its
accuracy report over 1,000 random bins a case (200 bins for each of seeds 1
to 5). The error is the relative Frobenius norm of the weight matrix. You get
the release 1.2 rows from the report of the release 1.2 copy, and the other
rows by pointing it at the older models:

.. code-block:: sh

   python3 build/chest_eco2/src/model/accuracy.py --seeds 1 2 3 4 5
   python3 build/chest_eco2/src/model/accuracy.py --seeds 1 2 3 4 5 --model build/chest_eco1/src/model/chest_model.py
   python3 build/chest_eco2/src/model/accuracy.py --seeds 1 2 3 4 5 --model model/chest_model.py

.. list-table::
   :header-rows: 1
   :widths: 30 9 10 10 10 9 9 13

   * - Case
     - Release
     - Median
     - 95th percentile
     - Largest
     - Above 0.5
     - Above 2
     - Exponents
   * - Typical, \|H\| about 8000, sigma2 = 64
     - 1.0
     - 2.24e-3
     - 1.91e-2
     - 1.85e-1
     - 0%
     - 0%
     - 2 to 7
   * -
     - 1.1
     - 2.68e-3
     - 2.45e-2
     - 1.95e-1
     - 0%
     - 0%
     - 2 to 7
   * -
     - 1.2
     - 2.06e-3
     - 2.26e-2
     - 1.72e-1
     - 0%
     - 0%
     - 2 to 7
   * - Faded 24 dB, sigma2 = 64
     - 1.0
     - 1.94e-3
     - 5.05e-3
     - 1.34e-2
     - 0%
     - 0%
     - 5 to 7
   * -
     - 1.1
     - 2.13e-3
     - 5.42e-3
     - 1.50e-2
     - 0%
     - 0%
     - 5 to 7
   * -
     - 1.2
     - 1.54e-3
     - 3.29e-3
     - 6.92e-3
     - 0%
     - 0%
     - 5 to 7
   * - Faded 38 dB, sigma2 = 0
     - 1.0
     - 2.87e-3
     - 2.47e-2
     - 3.67
     - 0.2%
     - 0.1%
     - 8 to 15
   * -
     - 1.1
     - 3.25e-3
     - 3.14e-2
     - 6.47e-1
     - 0.1%
     - 0%
     - 8 to 13
   * -
     - 1.2
     - 2.64e-3
     - 2.99e-2
     - 6.45e-1
     - 0.1%
     - 0%
     - 8 to 13
   * - Low sigma2 (1), \|H\| about 8000
     - 1.0
     - 2.31e-3
     - 1.50e-2
     - 1.76e-1
     - 0%
     - 0%
     - 2 to 7
   * -
     - 1.1
     - 2.76e-3
     - 2.11e-2
     - 3.36e-1
     - 0%
     - 0%
     - 2 to 7
   * -
     - 1.2
     - 2.09e-3
     - 1.88e-2
     - 3.34e-1
     - 0%
     - 0%
     - 2 to 7
   * - One transmit antenna near full scale
     - 1.0
     - 1.48e-2
     - 1.40e-1
     - 1.62
     - 0.8%
     - 0%
     - 3 to 8
   * -
     - 1.1
     - 1.69e-2
     - 1.65e-1
     - 8.81
     - 0.8%
     - 0.1%
     - 3 to 9
   * -
     - 1.2
     - 1.58e-2
     - 1.60e-1
     - 8.84
     - 0.8%
     - 0.1%
     - 3 to 9
   * - One transmit antenna 20 dB down
     - 1.0
     - 3.63e-2
     - 7.00e-1
     - 633
     - 10.9%
     - 0.4%
     - 4 to 15
   * -
     - 1.1
     - 3.62e-2
     - 1.46e-1
     - 9.98e-1
     - 1%
     - 0%
     - 2 to 7
   * -
     - 1.2
     - 1.46e-2
     - 9.25e-2
     - 1.01
     - 0.7%
     - 0%
     - 2 to 7
   * - Transmit antenna 0 silent
     - 1.0
     - 7.42e-1
     - 1.01
     - 1.31
     - 88.6%
     - 0%
     - 4 to 5
   * -
     - 1.1
     - 7.42e-1
     - 1.01
     - 1.31
     - 88.4%
     - 0%
     - 5 to 6
   * -
     - 1.2
     - 1.64e-2
     - 3.12e-2
     - 4.55e-2
     - 0%
     - 0%
     - 1 to 5
   * - Transmit antenna 1 silent
     - 1.0
     - 7.65e-1
     - 1
     - 1.19
     - 91.1%
     - 0%
     - 4 to 6
   * -
     - 1.1
     - 7.65e-1
     - 1
     - 1.19
     - 91.2%
     - 0%
     - 5 to 6
   * -
     - 1.2
     - 1.68e-2
     - 3.22e-2
     - 1.39e-1
     - 0%
     - 0%
     - 1 to 6
   * - Transmit antenna 2 silent
     - 1.0
     - 7.61e-1
     - 1.02
     - 1.24
     - 90.2%
     - 0%
     - 4 to 6
   * -
     - 1.1
     - 7.61e-1
     - 1.02
     - 1.24
     - 90.2%
     - 0%
     - 5 to 6
   * -
     - 1.2
     - 1.68e-2
     - 3.21e-2
     - 4.11e-2
     - 0%
     - 0%
     - 1 to 5
   * - Transmit antenna 3 silent
     - 1.0
     - 7.40e-1
     - 1
     - 1.23
     - 88.4%
     - 0%
     - 4 to 6
   * -
     - 1.1
     - 7.40e-1
     - 1
     - 1.23
     - 88.4%
     - 0%
     - 5 to 6
   * -
     - 1.2
     - 1.64e-2
     - 3.09e-2
     - 1.57e-1
     - 0%
     - 0%
     - 1 to 6
   * - Transmit antennas 1 and 3 silent
     - 1.0
     - 8.49e-1
     - 1
     - 1.2
     - 94.4%
     - 0%
     - 4 to 5
   * -
     - 1.1
     - 8.49e-1
     - 1
     - 1.2
     - 94.4%
     - 0%
     - 5 to 6
   * -
     - 1.2
     - 1.93e-2
     - 3.43e-2
     - 4.69e-2
     - 0%
     - 0%
     - 1 to 4
   * - Antenna 0 20 dB down
     - 1.0
     - 2.99e-2
     - 6.37e-1
     - 2.03e3
     - 7.9%
     - 1.1%
     - 4 to 15
   * -
     - 1.1
     - 2.89e-2
     - 1.18e-1
     - 1.18
     - 0.5%
     - 0%
     - 4 to 7
   * -
     - 1.2
     - 8.87e-3
     - 5.06e-2
     - 9.63e-1
     - 0.3%
     - 0%
     - 4 to 7
   * - Antenna 1 20 dB down
     - 1.0
     - 3.81e-2
     - 6.75e-1
     - 763
     - 9.7%
     - 0.9%
     - 4 to 15
   * -
     - 1.1
     - 3.69e-2
     - 1.43e-1
     - 318
     - 0.7%
     - 0.2%
     - 4 to 15
   * -
     - 1.2
     - 1.37e-2
     - 8.65e-2
     - 316
     - 0.6%
     - 0.1%
     - 4 to 15
   * - Antenna 2 20 dB down
     - 1.0
     - 3.38e-2
     - 6.83e-1
     - 1.69
     - 9.3%
     - 0%
     - 4 to 7
   * -
     - 1.1
     - 3.47e-2
     - 2.31e-1
     - 1.09
     - 1.7%
     - 0%
     - 4 to 7
   * -
     - 1.2
     - 1.44e-2
     - 1.12e-1
     - 9.94e-1
     - 1%
     - 0%
     - 4 to 7
   * - Antenna 3 20 dB down
     - 1.0
     - 2.83e-2
     - 1.23e-1
     - 4.20e-1
     - 0%
     - 0%
     - 4 to 7
   * -
     - 1.1
     - 2.92e-2
     - 1.28e-1
     - 4.40e-1
     - 0%
     - 0%
     - 4 to 7
   * -
     - 1.2
     - 1.35e-2
     - 8.43e-2
     - 3.57e-1
     - 0%
     - 0%
     - 4 to 7
   * - Antenna 1 20 dB down, sigma2 = 0
     - 1.0
     - 3.86e-2
     - 8.58e-1
     - 456
     - 15%
     - 1.1%
     - 3 to 15
   * -
     - 1.1
     - 3.66e-2
     - 3.91e-1
     - 99.6
     - 4%
     - 1%
     - 4 to 15
   * -
     - 1.2
     - 1.59e-2
     - 3.58e-1
     - 99.7
     - 3.9%
     - 1%
     - 4 to 15
   * - Antenna 1 40 dB down
     - 1.0
     - 1.02
     - 3.37
     - 8.32
     - 86.4%
     - 16.2%
     - 5 to 8
   * -
     - 1.1
     - 1.09
     - 3.61
     - 10.6
     - 88.3%
     - 19.1%
     - 5 to 7
   * -
     - 1.2
     - 1.32e-1
     - 6.93e-1
     - 3.89
     - 8.4%
     - 0.6%
     - 2 to 7

When one transmit antenna is about 20 dB below the others, L[i][j] for that
column is about 10. Release 1.0 held L in Q12, where it saturated at 8, and
the weights of such a bin were then far from the floating-point result.
Release 1.1 holds L in Q11 and had to bring that case to a 95th percentile of
0.2 or less with at most 2% of the bins above 0.5, while the 95th percentile
of every other case stayed within 1.5 times that of release 1.0. It gives 0.146
and 1.0%, and the other 95th percentiles rose by 1.07 to 1.41 times (low
sigma2 the most), because V, y and x carry one fractional bit less.

Release 1.2 must bring a silent transmit antenna at any position, and
transmit antennas 1 and 3 silent together, to a 95th percentile of 0.1 or
less with at most 1% of the bins above 0.5. One antenna 20 dB down at any
position must stay at 0.2 or less with at most 2% above 0.5 on seeds 1 to 5
and on seeds 6 to 10, every case of release 1.1 must stay within 1.1 times
its 95th percentile, and the 40 dB case and the 20 dB case at sigma2 = 0 must
be no worse than release 1.1 at the 95th percentile and in the share above 2.
The table shows all of them met. The silent cases fall from 1.00 to about
0.032 and no bin lies above 0.5, and every case of release 1.1 improves or
stays level (the strong antenna 0.160 against 0.165). The 40 dB case falls
from 3.61 to 0.693 with 0.6% above 2 against 19.1%, because its weak column
keeps its mantissa, although its z now saturates in some bins. At sigma2 = 0
with antenna 1 20 dB down, 1.0% of the bins stay above 2 in both releases,
the share that finding E2 of *frogmouth-chest design review* traces to a
negative pivot clamped to 1, which release 1.2 leaves as it is. With seeds 6
to 10 the 20 dB rows are:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - 95th percentile, above 0.5
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Antenna 0 20 dB down
     - 0.668, 7.5%
     - 0.098, 0.2%
     - 0.051, 0.2%
   * - Antenna 1 20 dB down
     - 0.709, 10.3%
     - 0.155, 0.8%
     - 0.104, 0.4%
   * - Antenna 2 20 dB down
     - 0.662, 8.6%
     - 0.193, 0.8%
     - 0.099, 0.7%
   * - Antenna 3 20 dB down
     - 0.115, 0%
     - 0.127, 0%
     - 0.083, 0%
   * - Antenna 1 20 dB down, sigma2 = 0
     - 0.851, 14.8% (0.4% above 2)
     - 0.360, 3.6% (0.9% above 2)
     - 0.353, 3.6% (0.9% above 2)

Release 1.4's report adds one antenna 20 dB down at sigma2 = 0 and one
antenna 40 dB down (sigma2 = 64) at every position. ``make eco4-accuracy``
writes the reports of releases 1.2 and 1.4 on seeds 1 to 5 and on seeds 6 to
10 into ``build/chest_eco4/accuracy``, and ``python3 eco4/accuracy_table.py``
prints the two tables below from them. With ``--check
doc/specification.rst`` it fails when a table here differs from its output.
Release 1.3 has the function of release 1.2, so its figures are those of
release 1.2. Position 1 of the weak-antenna cases is the report's older case
of antenna 1 at 20 dB (sigma2 = 0) and at 40 dB.

.. list-table::
   :header-rows: 1
   :widths: 30 9 10 10 10 9 9 13

   * - Case
     - Release
     - Median
     - 95th percentile
     - Largest
     - Above 0.5
     - Above 2
     - Exponents
   * - Typical, \|H\| about 8000, sigma2 = 64
     - 1.2
     - 2.06e-3
     - 2.26e-2
     - 1.72e-1
     - 0%
     - 0%
     - 2 to 7
   * -
     - 1.4
     - 2.06e-3
     - 2.26e-2
     - 1.72e-1
     - 0%
     - 0%
     - 2 to 7
   * - Faded 24 dB, sigma2 = 64
     - 1.2
     - 1.54e-3
     - 3.29e-3
     - 6.92e-3
     - 0%
     - 0%
     - 5 to 7
   * -
     - 1.4
     - 1.54e-3
     - 3.29e-3
     - 6.92e-3
     - 0%
     - 0%
     - 5 to 7
   * - Faded 38 dB, sigma2 = 0
     - 1.2
     - 2.64e-3
     - 2.99e-2
     - 6.45e-1
     - 0.1%
     - 0%
     - 8 to 13
   * -
     - 1.4
     - 2.64e-3
     - 2.99e-2
     - 6.45e-1
     - 0.1%
     - 0%
     - 8 to 13
   * - Low sigma2 (1), \|H\| about 8000
     - 1.2
     - 2.09e-3
     - 1.88e-2
     - 3.34e-1
     - 0%
     - 0%
     - 2 to 7
   * -
     - 1.4
     - 2.09e-3
     - 1.88e-2
     - 3.34e-1
     - 0%
     - 0%
     - 2 to 7
   * - One transmit antenna near full scale
     - 1.2
     - 1.58e-2
     - 1.60e-1
     - 8.84
     - 0.8%
     - 0.1%
     - 3 to 9
   * -
     - 1.4
     - 1.55e-2
     - 1.64e-1
     - 8.84
     - 0.8%
     - 0.1%
     - 3 to 9
   * - One transmit antenna 20 dB down
     - 1.2
     - 1.46e-2
     - 9.25e-2
     - 1.01
     - 0.7%
     - 0%
     - 2 to 7
   * -
     - 1.4
     - 1.26e-2
     - 7.27e-2
     - 3.83e-1
     - 0%
     - 0%
     - 2 to 7
   * - Transmit antenna 0 silent
     - 1.2
     - 1.64e-2
     - 3.12e-2
     - 4.55e-2
     - 0%
     - 0%
     - 1 to 5
   * -
     - 1.4
     - 1.64e-2
     - 3.12e-2
     - 4.55e-2
     - 0%
     - 0%
     - 1 to 5
   * - Transmit antenna 1 silent
     - 1.2
     - 1.68e-2
     - 3.22e-2
     - 1.39e-1
     - 0%
     - 0%
     - 1 to 6
   * -
     - 1.4
     - 1.68e-2
     - 3.22e-2
     - 1.39e-1
     - 0%
     - 0%
     - 1 to 6
   * - Transmit antenna 2 silent
     - 1.2
     - 1.68e-2
     - 3.21e-2
     - 4.11e-2
     - 0%
     - 0%
     - 1 to 5
   * -
     - 1.4
     - 1.68e-2
     - 3.21e-2
     - 4.11e-2
     - 0%
     - 0%
     - 1 to 5
   * - Transmit antenna 3 silent
     - 1.2
     - 1.64e-2
     - 3.09e-2
     - 1.57e-1
     - 0%
     - 0%
     - 1 to 6
   * -
     - 1.4
     - 1.64e-2
     - 3.09e-2
     - 1.57e-1
     - 0%
     - 0%
     - 1 to 6
   * - Transmit antennas 1 and 3 silent
     - 1.2
     - 1.93e-2
     - 3.43e-2
     - 4.69e-2
     - 0%
     - 0%
     - 1 to 4
   * -
     - 1.4
     - 1.93e-2
     - 3.43e-2
     - 4.69e-2
     - 0%
     - 0%
     - 1 to 4
   * - Antenna 0 20 dB down
     - 1.2
     - 8.87e-3
     - 5.06e-2
     - 9.63e-1
     - 0.3%
     - 0%
     - 4 to 7
   * -
     - 1.4
     - 1.30e-2
     - 8.29e-2
     - 2.80e-1
     - 0%
     - 0%
     - 4 to 7
   * - Antenna 1 20 dB down
     - 1.2
     - 1.37e-2
     - 8.65e-2
     - 316
     - 0.6%
     - 0.1%
     - 4 to 15
   * -
     - 1.4
     - 1.31e-2
     - 7.91e-2
     - 3.33e-1
     - 0%
     - 0%
     - 4 to 7
   * - Antenna 2 20 dB down
     - 1.2
     - 1.44e-2
     - 1.12e-1
     - 9.94e-1
     - 1%
     - 0%
     - 4 to 7
   * -
     - 1.4
     - 1.32e-2
     - 8.51e-2
     - 3.54e-1
     - 0%
     - 0%
     - 3 to 7
   * - Antenna 3 20 dB down
     - 1.2
     - 1.35e-2
     - 8.43e-2
     - 3.57e-1
     - 0%
     - 0%
     - 4 to 7
   * -
     - 1.4
     - 1.35e-2
     - 8.43e-2
     - 3.57e-1
     - 0%
     - 0%
     - 4 to 7
   * - Antenna 0 20 dB down, sigma2 = 0
     - 1.2
     - 1.05e-2
     - 1.39e-1
     - 198
     - 1.8%
     - 0.4%
     - 4 to 15
   * -
     - 1.4
     - 1.49e-2
     - 1.98e-1
     - 9.54e-1
     - 1.9%
     - 0%
     - 4 to 9
   * - Antenna 1 20 dB down, sigma2 = 0
     - 1.2
     - 1.59e-2
     - 3.58e-1
     - 99.7
     - 3.9%
     - 1%
     - 4 to 15
   * -
     - 1.4
     - 1.41e-2
     - 2.17e-1
     - 9.66e-1
     - 1.8%
     - 0%
     - 4 to 9
   * - Antenna 2 20 dB down, sigma2 = 0
     - 1.2
     - 1.59e-2
     - 3.67e-1
     - 45.6
     - 4.2%
     - 0.2%
     - 4 to 13
   * -
     - 1.4
     - 1.46e-2
     - 1.90e-1
     - 1.13
     - 2.3%
     - 0%
     - 4 to 9
   * - Antenna 3 20 dB down, sigma2 = 0
     - 1.2
     - 1.34e-2
     - 1.41e-1
     - 9.90e-1
     - 1.1%
     - 0%
     - 4 to 9
   * -
     - 1.4
     - 1.34e-2
     - 1.41e-1
     - 9.90e-1
     - 1.1%
     - 0%
     - 4 to 9
   * - Antenna 0 40 dB down
     - 1.2
     - 1.22e-1
     - 1.49
     - 1.68e3
     - 19.2%
     - 2.9%
     - 2 to 15
   * -
     - 1.4
     - 1.22e-1
     - 2.72e-1
     - 6.66e-1
     - 0.4%
     - 0%
     - 2 to 7
   * - Antenna 1 40 dB down
     - 1.2
     - 1.32e-1
     - 6.93e-1
     - 3.89
     - 8.4%
     - 0.6%
     - 2 to 7
   * -
     - 1.4
     - 1.19e-1
     - 2.76e-1
     - 7.54e-1
     - 0.7%
     - 0%
     - 2 to 7
   * - Antenna 2 40 dB down
     - 1.2
     - 1.31e-1
     - 4.24e-1
     - 4.59
     - 3.2%
     - 0.2%
     - 2 to 7
   * -
     - 1.4
     - 1.18e-1
     - 2.60e-1
     - 6.07e-1
     - 0.4%
     - 0%
     - 2 to 7
   * - Antenna 3 40 dB down
     - 1.2
     - 1.21e-1
     - 2.71e-1
     - 6.63e-1
     - 0.6%
     - 0%
     - 2 to 7
   * -
     - 1.4
     - 1.21e-1
     - 2.71e-1
     - 6.63e-1
     - 0.6%
     - 0%
     - 2 to 7

The weak-antenna cases on seeds 6 to 10 are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 95th percentile, above 0.5 (seeds 6 to 10)
     - Release 1.2
     - Release 1.4
   * - Antenna 0 20 dB down
     - 0.051, 0.2%
     - 0.077, 0%
   * - Antenna 1 20 dB down
     - 0.104, 0.4%
     - 0.082, 0%
   * - Antenna 2 20 dB down
     - 0.099, 0.7%
     - 0.078, 0%
   * - Antenna 3 20 dB down
     - 0.083, 0%
     - 0.083, 0%
   * - Antenna 0 20 dB down, sigma2 = 0
     - 0.200, 1.9% (0.4% above 2)
     - 0.174, 1.6%
   * - Antenna 1 20 dB down, sigma2 = 0
     - 0.353, 3.6% (0.9% above 2)
     - 0.162, 1.8%
   * - Antenna 2 20 dB down, sigma2 = 0
     - 0.361, 3% (0.2% above 2)
     - 0.164, 1.4%
   * - Antenna 3 20 dB down, sigma2 = 0
     - 0.193, 2.2%
     - 0.193, 2.2%
   * - Antenna 0 40 dB down
     - 1.46, 18.9% (3.5% above 2)
     - 0.300, 0.8%
   * - Antenna 1 40 dB down
     - 0.811, 9.9% (1.1% above 2)
     - 0.269, 0.8%
   * - Antenna 2 40 dB down
     - 0.409, 3.2% (0.1% above 2)
     - 0.282, 0.8%
   * - Antenna 3 40 dB down
     - 0.266, 0.5%
     - 0.266, 0.5%

The targets of release 1.4 are checked on both reports.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Target
     - Release 1.4, seeds 1 to 5 and 6 to 10
     - Result
   * - One antenna 20 dB down at sigma2 = 0, every position, each draw: no
       bin above 2, 95th percentile at most 0.35
     - largest 1.13 on both draws, 95th percentile 0.141 to 0.217 and 0.162
       to 0.193
     - met
   * - One antenna 40 dB down at sigma2 = 64, every position, each draw:
       95th percentile at most 0.35, at most 2% of the bins above 0.5, none
       above 2
     - 95th percentile 0.260 to 0.276 and 0.266 to 0.300, 0.4 to 0.7% and
       0.5 to 0.8% above 0.5, largest 0.754 and 0.999
     - met
   * - One antenna 20 dB down at sigma2 = 64, every position, each draw:
       95th percentile at most 0.1, at most 0.5% of the bins above 0.5
     - 95th percentile 0.079 to 0.085 and 0.077 to 0.083, no bin above 0.5
     - met
   * - Every other case of release 1.2's report: 95th percentile at most
       1.1 times release 1.2's, share above 2 no higher
     - the figures of release 1.2 in the typical, faded, low sigma2 and
       silent cases, 0.164 against 0.160 and 0.131 against 0.144 with 0.1%
       above 2 in both releases for the strong antenna, and 0.073 against
       0.092 and 0.078 against 0.101 for one transmit antenna 20 dB down
     - met
   * - The negative-pivot channel of the ECO 1 worked cases: error at
       most 1
     - measured by the worked cases of *frogmouth-chest design review*
     - given there

With its weak antenna last, every position now gives about the figures of
position 3, whose rows do not change because antenna 3 was already factored
last in release 1.2. At sigma2 = 0 no bin lies above 2 any more
(release 1.2: 0.2 to 1% at positions 0 to 2), and with one antenna 40 dB
down the 95th percentile at position 0 falls from 1.49 to 0.272. Position 0
at 20 dB was the best one in release 1.2, which factored its weak antenna
first, and it rises from 0.051 to 0.083 at sigma2 = 64 and from 0.139 to
0.198 at sigma2 = 0 on seeds 1 to 5, within the targets of those cases.
Further from the targets, an antenna 50 dB down at position 0 rises from
0.257 to 0.480 (4.5% of the bins above 0.5), and one 40 dB down at sigma2 =
1,024 from 0.023 to 0.051. The
silent cases do not change, although the silent antenna is now factored
last, because a column of zeros leaves the Gram matrix block-diagonal and its
factors do not depend on the order. The negative-pivot channel of finding E2
has transmit antenna 1 20 dB down at sigma2 = 0, and its error against the
target is given with the worked cases in *frogmouth-chest design review*.

Release 2.0's report (``model/accuracy.py``) keeps every case and adds two
weak antennas, one 40 dB and one 20 dB down and one 30 dB and one 10 dB down,
at sigma2 = 0 and 64, each at every ordered pair of positions (12 pairs, 48
cases). Its last column gives the share of bins that the measured model
factors in another order than release 1.4's rule. It was run with 1,000 bins
a case, on seeds 1 to 5 and on seeds 6 to 10, for release 2.0's model and
for release 1.4.1's:

.. code-block:: sh

   python3 model/accuracy.py --trials 200 --seeds 1 2 3 4 5
   python3 model/accuracy.py --trials 200 --seeds 1 2 3 4 5 --model build/chest_eco4/src/model/chest_model.py

and the same with ``--seeds 6 7 8 9 10``. Each cell gives release 2.0,
then release 1.4.1. Largest and Above 2 take both draws together (2,000 bins).
When the weaker antenna has the higher index, release 1.4 already factors
the stronger one first, and the six such pairs of each group keep its order
in all but at most 0.1% of the bins. Their rows equal release 1.4.1's, but for
one reordered bin that moves the 95th percentile of pair 1 and 0 at 40 and
20 dB, sigma2 = 64, seeds 6 to 10, from 0.210 to 0.213.

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Case (weaker, then stronger antenna)
     - Reordered
     - 95th percentile, seeds 1 to 5
     - 95th percentile, seeds 6 to 10
     - Largest
     - Above 2
   * - 0 at 40 dB, 1 at 20 dB, sigma2 = 0
     - 100%
     - 0.978 / 2.21
     - 0.976 / 1.68
     - 1.15 / 95
     - 0% / 5.2%
   * - 0 at 40 dB, 2 at 20 dB, sigma2 = 0
     - 100%
     - 0.979 / 2.54
     - 0.977 / 2.38
     - 1.00 / 108
     - 0% / 5.5%
   * - 0 at 40 dB, 3 at 20 dB, sigma2 = 0
     - 100%
     - 0.968 / 3.57
     - 0.977 / 1.19
     - 1.00 / 111
     - 0% / 5.0%
   * - 1 at 40 dB, 2 at 20 dB, sigma2 = 0
     - 99%
     - 0.973 / 1.94
     - 0.978 / 3.35
     - 1.00 / 126
     - 0% / 5.5%
   * - 1 at 40 dB, 3 at 20 dB, sigma2 = 0
     - 100%
     - 0.972 / 4.42
     - 0.977 / 3.01
     - 0.999 / 104
     - 0% / 6.8%
   * - 2 at 40 dB, 3 at 20 dB, sigma2 = 0
     - 100%
     - 0.972 / 1.34
     - 0.979 / 3.33
     - 1.17 / 89
     - 0% / 5.4%
   * - The other six pairs (1 0, 2 0, 2 1, 3 0, 3 1, 3 2), sigma2 = 0
     - at most 0.1%
     - 0.974 to 0.981
     - 0.972 to 0.979
     - 1.06 / 1.06
     - 0% / 0%
   * - 0 at 40 dB, 1 at 20 dB, sigma2 = 64
     - 100%
     - 0.209 / 0.225
     - 0.228 / 0.245
     - 0.510 / 0.576
     - 0% / 0%
   * - 0 at 40 dB, 2 at 20 dB, sigma2 = 64
     - 100%
     - 0.216 / 0.237
     - 0.215 / 0.235
     - 0.580 / 0.633
     - 0% / 0%
   * - 0 at 40 dB, 3 at 20 dB, sigma2 = 64
     - 100%
     - 0.220 / 0.238
     - 0.217 / 0.241
     - 0.515 / 0.590
     - 0% / 0%
   * - 1 at 40 dB, 2 at 20 dB, sigma2 = 64
     - 100%
     - 0.216 / 0.238
     - 0.218 / 0.235
     - 0.953 / 0.629
     - 0% / 0%
   * - 1 at 40 dB, 3 at 20 dB, sigma2 = 64
     - 100%
     - 0.208 / 0.226
     - 0.217 / 0.233
     - 0.527 / 0.562
     - 0% / 0%
   * - 2 at 40 dB, 3 at 20 dB, sigma2 = 64
     - 100%
     - 0.212 / 0.226
     - 0.206 / 0.222
     - 0.545 / 0.670
     - 0% / 0%
   * - The other six pairs (1 0, 2 0, 2 1, 3 0, 3 1, 3 2), sigma2 = 64
     - at most 0.1%
     - 0.213 to 0.231
     - 0.209 to 0.224
     - 1.04 / 1.04
     - 0% / 0%
   * - 0 at 30 dB, 1 at 10 dB, sigma2 = 0
     - 20%
     - 0.795 / 0.824
     - 0.711 / 0.740
     - 1.00 / 63
     - 0% / 0.8%
   * - 0 at 30 dB, 2 at 10 dB, sigma2 = 0
     - 22%
     - 0.781 / 0.834
     - 0.814 / 0.826
     - 1.12 / 57
     - 0% / 1.0%
   * - 0 at 30 dB, 3 at 10 dB, sigma2 = 0
     - 22%
     - 0.751 / 0.817
     - 0.741 / 0.795
     - 1.03 / 69
     - 0% / 1.2%
   * - 1 at 30 dB, 2 at 10 dB, sigma2 = 0
     - 21%
     - 0.780 / 0.808
     - 0.785 / 0.838
     - 0.999 / 125
     - 0% / 1.1%
   * - 1 at 30 dB, 3 at 10 dB, sigma2 = 0
     - 21%
     - 0.793 / 0.808
     - 0.808 / 0.872
     - 1.01 / 137
     - 0% / 0.9%
   * - 2 at 30 dB, 3 at 10 dB, sigma2 = 0
     - 22%
     - 0.775 / 0.784
     - 0.816 / 0.836
     - 1.20 / 84
     - 0% / 1.1%
   * - The other six pairs (1 0, 2 0, 2 1, 3 0, 3 1, 3 2), sigma2 = 0
     - at most 0.1%
     - 0.779 to 0.811
     - 0.762 to 0.818
     - 1.18 / 1.18
     - 0% / 0%
   * - 0 at 30 dB, 1 at 10 dB, sigma2 = 64
     - 21%
     - 0.157 / 0.151
     - 0.156 / 0.157
     - 0.472 / 1.08
     - 0% / 0%
   * - 0 at 30 dB, 2 at 10 dB, sigma2 = 64
     - 21%
     - 0.150 / 0.158
     - 0.151 / 0.153
     - 0.678 / 0.794
     - 0% / 0%
   * - 0 at 30 dB, 3 at 10 dB, sigma2 = 64
     - 21%
     - 0.156 / 0.157
     - 0.156 / 0.158
     - 0.406 / 0.687
     - 0% / 0%
   * - 1 at 30 dB, 2 at 10 dB, sigma2 = 64
     - 22%
     - 0.155 / 0.152
     - 0.164 / 0.162
     - 0.463 / 0.609
     - 0% / 0%
   * - 1 at 30 dB, 3 at 10 dB, sigma2 = 64
     - 21%
     - 0.160 / 0.161
     - 0.146 / 0.155
     - 0.439 / 0.539
     - 0% / 0%
   * - 2 at 30 dB, 3 at 10 dB, sigma2 = 64
     - 22%
     - 0.154 / 0.163
     - 0.155 / 0.154
     - 0.445 / 0.748
     - 0% / 0%
   * - The other six pairs (1 0, 2 0, 2 1, 3 0, 3 1, 3 2), sigma2 = 64
     - at most 0.1%
     - 0.144 to 0.168
     - 0.145 to 0.159
     - 0.686 / 0.686
     - 0% / 0%

With the weaker of two weak antennas factored last, no bin of the new cases
lies above 2 (largest 1.20), against 5.0% to 6.8% of the bins at 40 and 20 dB
and 0.8% to 1.2% at 30 and 10 dB, sigma2 = 0, in release 1.4.1, whose largest
errors reach 57 to 137. At sigma2 = 0 the 95th percentile of these cases is
0.97 to 0.98 (40 and 20 dB) and 0.71 to 0.82 (30 and 10 dB) in release 2.0,
with 61% to 68% of the bins above 0.5 at 40 and 20 dB. At sigma2 = 64 every
new case lies at or under 1.05 times release 1.4.1's 95th percentile on both
draws (at most 1.040, pair 0 and 1 at 30 and 10 dB, seeds 1 to 5), and no bin
lies above 2. An antenna 10 dB down is weak in about a fifth of the bins only,
so only about 21% of the bins of a reordered 30 and 10 dB pair change order.

Of the older cases only the strong antenna near full scale changes its
figures: its other three antennas are mostly weak and are now sorted, and 77%
of its bins change order. Its 95th percentile is 0.158 against 0.164 on seeds 1 to 5
and 0.143 against 0.131 on seeds 6 to 10, 1.09 times release 1.4.1's and over
the target of 1.05 times. Its share above 2 is 0.1% against 0.1% and 0%
against 0.1%, its largest error 4.01 against 8.84 and 1.89 against 3.01.
At 5,000 bins a case its 95th percentile is 1.007 and 0.993 times release
1.4.1's, and three other sort keys missed at 1,000 bins as well (*Respin of
chest*, section Accuracy attempts). The
other older cases have at most 0.2% of their bins in another order and the
same figures as release 1.4.1. Bin by bin, every bin of the report that keeps
release 1.4's order has release 1.4.1's weights and exponent exactly, on both
draws.

The bench and the equivalence checks gave the following results. Release
1.2 was checked on the patched sources that ``make eco2-src`` builds, by the
function checks of ``signoff/chest_eco2.toml``, and release 1.1 on those of
``make eco-src`` by the function checks of ``signoff/chest_eco1.toml``.
Release 1.2 leaves the five surviving mutants of release 1.1. Its z terms no
longer use the fixed result shift of 16, so the lane's arm for that code is a
line and a branch that no run reaches. The nine runs take 4 to 6 s
of wall time in Verilator together (0.18 ms to 1.02 ms of simulated time
each), and the bench check about 45 s with the build. The mutants that survive
change nothing that the ports show, and they are listed with the reasons in
*frogmouth-chest tests*, section Surviving mutants. Release 1.1 leaves five,
all of them survivors of release 1.0 as well: correlation bank
``sram_enable`` stuck at 1, lane ``OP_LOAD_AB`` arm, ``config_seen``,
``first_load`` and normalizer ``writing``. Sign-off now sets aside the
constant of the exponent store's clearing loop, which survived in release
1.0, and draws another mutant in its place. The lines and branches that no
run reaches are the same as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Result
     - Source
   * - Bench, ten runs on the RTL of release 1.2
     - all pass
     - sign-off function checks of ECO 2
   * - Coverage of lines and branches, release 1.2
     - 98.5% of lines, 95.7% of branches
     - sign-off function checks of ECO 2
   * - Mutants over all modules, release 1.2
     - 28 of 30 caught
     - sign-off function checks of ECO 2
   * - Mutants in control logic, release 1.2
     - 17 of 20 caught
     - sign-off function checks of ECO 2
   * - Bench, nine runs on the RTL of release 1.1
     - all pass
     - sign-off function checks of ECO 1
   * - Coverage of lines and branches, release 1.1
     - 98.6% of lines, 95.9% of branches
     - sign-off function checks of ECO 1
   * - Mutants over all modules, release 1.1
     - 28 of 30 caught
     - sign-off function checks of ECO 1
   * - Mutants in control logic, release 1.1
     - 17 of 20 caught
     - sign-off function checks of ECO 1
   * - Bench, seven runs on the RTL of release 1.0
     - all pass
     - sign-off function checks, commit 8efa53b
   * - Coverage of lines and branches, release 1.0
     - passes
     - sign-off function checks, commit 8efa53b
   * - Mutants over all modules, release 1.0
     - 28 of 30 caught
     - sign-off function checks, commit 8efa53b
   * - Mutants in control logic, release 1.0
     - 16 of 20 caught
     - sign-off function checks, commit 8efa53b
   * - Synthesized netlist against the RTL, release 1.0
     - proved equivalent
     - equivalence check, commit 29109c9 (no run record kept)
   * - Routed netlist against the RTL, release 1.0
     - equivalent
     - sign-off of route-2, commit 29109c9
   * - Bench on the synthesized and routed netlists, release 1.0
     - every run passes
     - sign-off of route-2, commit 29109c9

On the ECO layout of release 1.1 (run release-1.1, commit 7260a1d), sign-off
proved the final netlist equal to the synthesis of the patched RTL (equiv, 6
of 6) and to the patched RTL (rtl, 7 of 7, with 513 of 24,849 compare points
resting on 20,000 random cycles and no difference), and every bench run
passed on the synthesized and the final netlist (gatesim, 18 of 18).

On the ECO 2 layout of release 1.2 (run release-1.2, commit facc407), sign-off
proved the final netlist equal to the synthesis of the patched RTL (equiv, 6
of 6) and to the patched RTL (rtl, 7 of 7, with 513 of 24,849 compare points
resting on 20,000 random cycles and no difference in 64 runs), and every
bench run passed on the synthesized and the final netlist (gatesim, 20 of
20). The project's equivalence job (``make eco2-equivalence``) proves the
final netlist equal to the patched RTL as well.
