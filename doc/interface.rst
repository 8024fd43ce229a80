==========================
frogmouth-chest interface
==========================

The block has three interfaces. The FFT input stream and the detector port run
on ``core_clk`` (7.14 ns), and the control ring runs on ``ring_clk`` (40 ns),
which is asynchronous to the core. Every input is registered in the first
flop after its pin, and every output comes straight from a flop. Two inputs
pass through a little logic before that flop. ``fft_valid`` enables the clock
gate of the FFT data register, and ``det_req_valid`` enters the logic of the
``det_req_ready`` register. The function behind the ports and the bit-exact
arithmetic are given in *frogmouth-chest specification*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 10 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 140 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, asserted low
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, asserted low
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - west
     - serial frame data from the previous block of the ring
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - west
     - shift enable
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - west
     - update strobe
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - west
     - serial frame data to the next block of the ring
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     -
     - west
     - test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 9
     -
     - west
     - chain inputs, [7:0] ``core_clk`` chains, [8] ``ring_clk`` chain
   * - ``scan_out``
     - out
     - 9
     -
     - west
     - chain outputs, same order
   * - ``fft_valid``
     - in
     - 1
     - ``core_clk``
     - south
     - beat valid
   * - ``fft_block_start``
     - in
     - 1
     - ``core_clk``
     - south
     - first beat of a training block
   * - ``fft_data``
     - in
     - 96
     - ``core_clk``
     - south
     - samples of the four receive antennas
   * - ``fft_bin``
     - in
     - 8
     - ``core_clk``
     - south
     - bin index 0 to 255
   * - ``fft_symbol``
     - in
     - 2
     - ``core_clk``
     - south
     - training symbol 0 to 3
   * - ``det_req_valid``
     - in
     - 1
     - ``core_clk``
     - north
     - weight request
   * - ``det_req_bin``
     - in
     - 7
     - ``core_clk``
     - north
     - pilot index p of the request
   * - ``det_req_ready``
     - out
     - 1
     - ``core_clk``
     - north
     - request accepted at an edge where valid and ready are both 1
   * - ``det_rsp_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - response beat valid, no back-pressure
   * - ``det_rsp_last``
     - out
     - 1
     - ``core_clk``
     - north
     - last beat of a burst
   * - ``det_rsp_data``
     - out
     - 64
     - ``core_clk``
     - north
     - two weights a beat
   * - ``det_rsp_exponent``
     - out
     - 4
     - ``core_clk``
     - north
     - shared exponent of the bin
   * - ``det_pass_done``
     - out
     - 1
     - ``core_clk``
     - north
     - one-cycle pulse when a pass has written all 128 bins

The ports add up to 216 bits. ``scan_out`` is tied low in the RTL and driven
by the stitched chains in the netlist.


Port timing
===========

Port delays are given against the mean clock arrival at the port registers,
and each port register lies within 0.5 ns of that mean. The minimum input
and output delay is 0 ns on all ports.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``fft_*``
     - func
     - ``core_clk``
     - 2.9 ns
     -
   * - ``det_req_valid``, ``det_req_bin``
     - func
     - ``core_clk``
     - 3.2 ns
     -
   * - ``det_req_ready``, ``det_rsp_*``, ``det_pass_done``
     - func
     - ``core_clk``
     -
     - 3.2 ns
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - func, shift
     - ``ring_clk``
     - 20 ns
     -
   * - ``ring_out``
     - func, shift
     - ``ring_clk``
     -
     - 20 ns
   * - ``scan_*``
     - func, shift
     - chain clock (``scan_en``: ``core_clk``)
     - 50% of the period
     - 50% of the period
   * - all other ports
     - shift
     - 40 ns clock
     - 20 ns
     - 20 ns

Each port is driven by an sg13g2_buf_2 and loaded with 20 fF, except the
clock ports, which are driven by an sg13g2_buf_8. ``core_rst_n`` and
``ring_rst_n`` are asynchronous inputs into the reset synchronizers. In
functional use ``scan_mode`` and ``scan_en`` must be held at 0.


FFT input
=========

The FFT delivers one bin per 4 cycles (a 256-point FFT at 35 MS/s) as a
valid-only stream with no back-pressure. A beat is taken at each
``core_clk`` edge where ``fft_valid`` is 1, and the other FFT inputs are
ignored when it is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - ``fft_data`` [24r+11:24r]
     - I of receive antenna r (r = 0 to 3), signed 12-bit
   * - ``fft_data`` [24r+23:24r+12]
     - Q of receive antenna r, signed 12-bit
   * - ``fft_bin`` [7:0]
     - bin index, even bins are pilots with pilot index p = ``fft_bin`` [7:1]
   * - ``fft_symbol`` [1:0]
     - training symbol s
   * - ``fft_block_start``
     - 1 on bin 0 of symbol 0 only

Beats of odd bins are data bins. They are ignored and not counted. A beat
with ``fft_valid`` = 1 and ``fft_bin`` [0] = 0 is a pilot beat. A training
block is symbol 0 with bins 0, 2, 4 to 254, followed by symbols 1, 2 and 3
in the same order, which makes 512 pilot beats. ``fft_block_start`` is 1 on
the first of them only.


Accepted and dropped beats
--------------------------

A pilot beat is accepted when all of the following hold:

1. It is taken no earlier than one edge before ``det_req_ready`` first rises
   after a core reset.
2. It comes at least 8 cycles after the last accepted pilot beat (8 or more
   ``core_clk`` edges between the edges that take them).
3. It is either a block start (``fft_block_start`` = 1, symbol 0, bin 0)
   while no pass is active, or the next beat in sequence (bin, symbol and
   ``fft_block_start`` = 0 as expected) of an open block.

A pilot beat that is not accepted is dropped and increments
``drop_count`` (16 bits, saturating at 65,535). An accepted beat updates the
estimates of its pilot bin as the specification's section Ingest update
gives, with the forgetting factor a latched at the block's first accepted
beat.

A pass is active from its start until after its last bank read, which comes
before its ``det_pass_done``. A correctly spaced block start is always
accepted unless a pass is active. If a block was open, that block is
abandoned and the new block is processed with a = 0, whatever the configured
value. No pass starts until the new block completes. A block whose start beat
comes while a pass is active is dropped whole, because all its later beats
is out of sequence.

After a beat is missing, too close or out of order, the later beats of its
block no longer match the expected sequence. They are dropped, the block
stays open and the next block start restarts it with a = 0.

A block completes with its last pilot beat (bin 254 of symbol 3). When a pass
is pending at that point, including the pass that the completion makes
pending with ``auto_pass`` = 1, the pass starts before the next block can be
accepted. The next block is then dropped whole even when its start beat
follows the last beat of the completed block by only 8 cycles.

The read-modify-write of a beat ends 6 cycles after the edge that takes it,
so a bank holds the new estimate before the next pilot beat can reach it.


Detector port
=============

A request is accepted at a ``core_clk`` edge A where ``det_req_valid`` and
``det_req_ready`` are both 1. ``det_req_bin`` then names the pilot index p
(0 to 127). The response is a burst of 8 beats on consecutive cycles, the
first driven at edge F = A + 6, so it is in the cycle after edge A + 6.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Cycle after edge
     - ``det_req_ready``
     - ``det_rsp_valid``
     - ``det_rsp_last``
     - ``det_rsp_data``
   * - A
     - 0
     - 0 or earlier burst
     - 0 or earlier burst
     - earlier burst
   * - A+1 to A+5
     - 0
     - 0 or earlier burst
     - 0 or earlier burst
     - earlier burst
   * - A+6
     - 0
     - 1
     - 0
     - beat 0
   * - A+7 to A+12
     - 0 or 1
     - 1
     - 0
     - beats 1 to 6
   * - A+13
     - 0 or 1
     - 1
     - 1
     - beat 7

``det_req_ready`` is a register output. It is 0 from the cycle after the
accepting edge up to and including the cycle of the burst's first beat, so a
request can be accepted again at edge F + 2 at the earliest. With requests
every 8 cycles the bursts form a continuous stream. Bursts do not overlap.
``det_req_ready`` is also 0 while the block is in reset or clearing and while
a weight write is pending or under way, at most 24 cycles for each write. In
every other cycle it is 1. ``det_req_valid`` may fall, and ``det_req_bin``
change, while ``det_req_ready`` is 0.

``det_rsp_exponent`` is constant over a burst, and ``det_rsp_last`` is 1 on
beat 7 only. ``det_rsp_data`` and ``det_rsp_exponent`` have no meaning while
``det_rsp_valid`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Beat k
     - ``det_rsp_data`` [31:0]
     - ``det_rsp_data`` [63:32]
   * - 0
     - W[0][0]
     - W[0][1]
   * - 1
     - W[0][2]
     - W[0][3]
   * - 2
     - W[1][0]
     - W[1][1]
   * - 3
     - W[1][2]
     - W[1][3]
   * - 4
     - W[2][0]
     - W[2][1]
   * - 5
     - W[2][2]
     - W[2][3]
   * - 6
     - W[3][0]
     - W[3][1]
   * - 7
     - W[3][2]
     - W[3][3]

W is 4x4, with row t for the transmit antenna and column r for the receive
antenna. Each 32-bit field holds I in its bits 15..0 and Q in bits 31..16.
The true weight is W x 2^(ex - 31) with ex = ``det_rsp_exponent``, and the
detector computes x_t = sum over r of W[t][r] y_r. After clearing, each bin
reads zero with exponent 0.


Weight sets and passes
----------------------

A pass writes the weights of all 128 bins, one bin at a time, and then pulses
``det_pass_done`` for one cycle. While a pass runs, a burst returns either the
old or the new set of its bin, and always one whole set with its
exponent. A burst accepted at the edge that raises ``det_pass_done``, or
later, returns the set of that pass, until the next pass writes the bin again.

The exponent is read when the burst issues, after any wait, and is held for
all eight beats. The weights of a bin and its exponent change together in one
protected write. A request for a bin whose write is pending or under way waits
until the write is complete and then returns the new weights with the new
exponent. Its first beat then comes later than A + 6, at most 30 cycles after
the accepting edge. A write is complete within 24 cycles of becoming pending,
and the burst then needs the usual 6 cycles. A burst whose first beat comes
later than A + 6 always carries the new set. A write to the bin being read
waits until that burst has ended, so the burst returns the old set.


Ring
====

The ring is a daisy chain of shift registers on ``ring_clk``. This block
holds a 48-bit frame, shifted LSB first. At each ``ring_clk`` edge the port
registers take ``ring_in``, ``ring_shift`` and ``ring_update``. At the next
edge the frame acts on them:

- With ``ring_shift`` = 1, the frame shifts by one bit, ``ring_in`` enters
  bit 47 and bit 0 leaves on ``ring_out``.
- With ``ring_shift`` = 0 and ``ring_update`` = 1, the written fields are
  taken into the configuration and the readback fields are loaded into the
  frame.
- An update with ``ring_shift`` = 1 is ignored, because the shift takes
  precedence.

``ring_out`` is bit 0 of the frame. To write the block, you shift 48 bits
with the first bit shifted being bit 0, then give one update. After the
update, ``ring_out`` shows bit 0 of the readback, and each further shift
brings out the next bit. The frame is zero after a ring reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Written field
     - Meaning
   * - [2:0]
     - ``alpha``
     - forgetting factor a, 0 to 4 (5 to 7 act as 4)
   * - [3]
     - ``auto_pass``
     - 1 makes a pass pending when a block completes
   * - [4]
     - ``pass_request``
     - 1 requests one pass
   * - [7:5]
     - reserved
     - write 0
   * - [23:8]
     - ``sigma2``
     - noise term, unsigned 16-bit
   * - [47:24]
     - unused
     - ignored

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Readback field
     - Meaning
   * - [2:0]
     - ``alpha``
     - as written by this update (5 to 7 read back as written)
   * - [3]
     - ``auto_pass``
     - as written by this update
   * - [4]
     - 0
     -
   * - [7:5]
     - 0
     -
   * - [23:8]
     - ``sigma2``
     - as written by this update
   * - [39:24]
     - ``drop_count``
     - dropped pilot beats, saturating at 65,535
   * - [47:40]
     - ``pass_count``
     - completed passes, wrapping at 256

After a ring reset the configuration is ``alpha`` = 2, ``auto_pass`` = 1 and
``sigma2`` = 0x0040. ``drop_count`` and ``pass_count`` restart from 0 at a
core reset.

Two updates must be at least 8 ``ring_clk`` cycles apart, so that the core has
taken one configuration before the next arrives. A configuration is in force
in the core no later than 200 ns after the ``ring_clk`` edge that takes
``ring_update``. A pass request is pending in the core within the same 200 ns.
In the block as built, the held word and its toggle change at the next
``ring_clk`` edge. The core samples the word at the third and fourth
``core_clk`` edges after the toggle reaches its synchronizer and takes it at
the fifth if the two samples agree. A pass request sent with the word is
pending two edges after the word is taken, so the pass starts on the
configuration of its own update. This makes at most about 100 ns, and the
bound leaves margin for the asynchronous phase. The forgetting
factor is latched at each block's first accepted beat and sigma2 at each pass
start, so a ring write does not change a block or a pass already under way.

The counts in the readback come from the core's last status transfer, so
they can lag the core by a few microseconds. The core sends its counts again at
each acknowledge of the ring, whether or not they have changed, so transfers
follow one another while both clocks run. A readback never shows a count
that the core has not reached, and a readback loaded at least 10 us after a
count last changed shows it exactly. One status transfer with its
acknowledge takes well under 1 us, so the 10 us bound holds even when a
transfer has just started as the count changes. ``ring_clk`` may stop between
ring operations, and the readback is then exact 10 us after it runs again.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, both outcomes are correct and the
testbench must accept either, but only one of them happens.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Block start while a pass is active
     - The block is dropped whole and counted, 512 beats for a whole block.
   * - Block start after a completed block with a pass pending
     - The pass starts first and the block is dropped whole, even 8 cycles after the last beat.
   * - Pass request from the ring near a block start, no block open
     - Order free. Either the pass starts and the block is dropped whole, or the block is accepted and the pass starts when it completes. No pass reads the banks while a block is open.
   * - Block start near the end of a pass
     - A block start after ``det_pass_done`` is accepted, unless another pass is pending and no block is open: that pass starts at the edge that raises ``det_pass_done``, and the block is dropped whole. One that comes less than one slot plus 129 cycles before ``det_pass_done`` may be accepted or dropped (order free). One earlier in the pass is dropped. At ``LANES`` = 2 the last bank read of a pass comes about 258 cycles before ``det_pass_done`` (the rest of the slot in which bin 127's Gram matrix builds, its factor and solve, the normalization and the weight write), inside the 272 cycles of that window. The figure was seen in a simulation of the workload and is not part of any recorded run.
   * - Pass request while a block is open
     - The pass is pending and starts after the block completes.
   * - Pass request while a restarted block runs
     - The pass starts after the restarted block completes.
   * - Pass request while a pass runs
     - One more pass follows the running one. It starts at the edge that raises ``det_pass_done``, or, if a block was accepted in the tail of the running pass, when that block completes. Further requests during the same pass add no pass.
   * - Block completes with ``auto_pass`` = 1 while a requested pass is pending
     - One pass runs.
   * - Pass request before clearing ends
     - Ignored. Clearing ends at the edge before ``det_req_ready`` first rises after the reset.
   * - Ring write of ``alpha`` during a block
     - The block keeps its latched a. A block whose first accepted beat comes more than 200 ns after the update uses the new a, and one within 200 ns uses either (order free).
   * - Ring write of ``sigma2`` during a pass
     - The pass keeps its latched sigma2. A pass that starts more than 200 ns after the update uses the new value, and one within 200 ns uses either (order free).
   * - Ring write of ``auto_pass`` near a block completion
     - The value in force at the completion decides. Within 200 ns of the update either value applies (order free).
   * - Ring update less than 8 ``ring_clk`` cycles after the previous one
     - Not allowed. The configuration that the core then takes is not specified and not tested.
   * - Ring shift and update in the same cycle
     - The shift is done and the update is ignored.
   * - Request for a bin whose write is pending or under way, including a request accepted at the edge where the write becomes pending
     - The burst waits for the write and returns the new weights with the new exponent, first beat at most 30 cycles after acceptance.
   * - Weight write to the bin of a burst that has issued
     - The write waits for the burst to end. The burst returns the old set.
   * - Request for another bin while a write is pending
     - The burst comes at A + 6. The write uses the bank cycles that the burst leaves free.
   * - Requests back to back for the bin being written
     - ``det_req_ready`` stays 0 while the write is pending, so the write waits for at most one burst and the pass goes on to ``det_pass_done``.
   * - Two pilot beats less than 8 cycles apart
     - The later beat is dropped and counted. The rest of its block is then out of sequence and dropped.
   * - Status change near a readback
     - The readback shows the earlier or the later count (order free). It is exact 10 us after the last change.


Resets
======

Each domain has a reset synchronizer. The reset is asserted asynchronously
and released on the second edge of the domain's clock after the pin rises. In
``scan_mode`` the synchronizer is bypassed.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Condition
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (28.6 ns)
     - both clocks running
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (160 ns)
     - both clocks running

Every register with a reset is cleared at once by the assertion. This
includes every control register, the port registers and the bank pin
registers. The registers without a reset hold data only: the FFT data
register, the ingest slices, the bank read-data registers, the inversion
array, the exponent store, the detector's output data and burst exponent, the
two samples that each side takes of a word from the other clock, the ring's
pass toggle and the ring's synchronizer of the core's toggles. Each data
register is loaded before its contents are used after a reset, and the
clearing walk writes the exponent store.

The configuration that the ring holds for the core and the status word that
the core holds for the ring are cleared by their own domain's reset, to the
defaults and to zero counts. Because a reset can change such a word at any
time, the other side samples a word until two successive samples agree and
takes it then. It therefore takes the word from before the assertion or the
one after it, never a mix of the two. The ring's pass toggle has no reset,
because clearing it would request a pass. An update taken at the edge where
the ring reset asserts either sends its pass request or loses it. Four
``ring_clk`` cycles of reset let a pass toggle that changed just before the
reset reach the core's reference before the default transfer reloads the
toggle from it, so a request that was sent is not undone. The ring's
synchronizer of the core's toggles keeps running through a ring reset for the
same reason.

No port accepts a transfer while the logic behind it is in reset. While
``core_rst_n`` is low, ``det_req_ready``, ``det_rsp_valid``,
``det_rsp_last`` and ``det_pass_done`` are 0 and FFT beats are lost without
being counted. While ``ring_rst_n`` is low, the frame is zero, ``ring_out`` is
0 and shifts and updates are ignored.


Core reset
----------

After ``core_rst_n`` rises, the core clears all eight banks and the exponents
(256 cycles), reloads the configuration held in the ring and copies the pass
toggle into its reference without starting a pass. Clearing ends, and
``det_req_ready`` rises, at least 256 and at most 300 ``core_clk`` cycles
after ``core_rst_n`` rises. In the block as built, ``det_req_ready`` is 1
after the 259th edge: two edges for the release, 256 for clearing and one
for the ready register. The configuration held in the ring is taken at the
fifth edge after the release, inside clearing. Then each bin reads zero with
exponent 0, no block is open, ``drop_count`` holds only the pilot beats dropped
since the release, ``pass_count`` is 0 and the block waits for a block start.

A pilot beat taken at the first edge after ``core_rst_n`` rises is dropped
and not counted. One taken at the second or third edge may or may not be
counted. Pilot beats from the fourth edge up to two edges before
``det_req_ready`` rises (the 257th edge in the block as built) are dropped and
counted. From the edge before it rises (the 258th) they are judged by the
accept rules. A detector request in any cycle before clearing ends is not
accepted, because ``det_req_ready`` is 0.

A core reset alone leaves the ring as it is. The ring keeps its
configuration, and the core runs on that configuration after the reset
whatever the number of ring updates before it.


Ring reset
----------

A ring reset alone restores the configuration defaults in the ring at the
assertion, and the core can take them while the ring is in reset. They reach
the core as an ordinary transfer after the release in any case, no later than
1 us after ``ring_rst_n`` rises (three ``ring_clk`` cycles of release and the
200 ns of a transfer). The core keeps running. A block under way keeps its
a and a pass under way keeps its sigma2.

A shift or update taken at the first ``ring_clk`` edge after ``ring_rst_n``
rises is ignored. One taken at the second or third edge may be ignored or
done. From the fourth edge on, all shifts and updates are done. Wait four
``ring_clk`` cycles after the release before you shift a frame.


Resets and traffic
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Under way
     - Core reset alone
     - Ring reset alone
   * - Training block
     - Abandoned. The banks are cleared, and beats are dropped until the next block start after clearing.
     - Not affected.
   * - Pass
     - Abandoned, no ``det_pass_done``.
     - Not affected. ``det_pass_done`` follows as usual.
   * - Detector burst
     - Cut off. ``det_rsp_valid`` is 0 from the assertion.
     - Not affected.
   * - Pass request sent by an update
     - Lost if its toggle reaches the core before clearing ends.
     - A request whose update acted before the reset, at the ``ring_clk`` edge after the one that takes it, still starts a pass. Its pass runs on the update's configuration, on the defaults or on the configuration in force before the update (order free). An update taken at the last edge before the reset is lost, as a frame being shifted is.
   * - Configuration transfer
     - The core takes the ring's configuration during clearing.
     - The core takes the transfer's word or the defaults, or keeps its configuration, and the defaults follow after the release. It never takes a mixed word.
   * - Status transfer
     - The counts restart from 0. Until the first transfer after clearing, a readback shows the counts from before the reset or zero counts.
     - Until the first status transfer after the release the readback shows zero counts. It is exact again 10 us after the release.
   * - Frame being shifted
     - Not affected.
     - Lost. Shift it again after the release.

With both resets together, for example at power-up, the configuration in
force in the core when clearing ends is the default one, in either order of
the releases. The testbench applies the resets alone and together, at
their minimum length, from a random start state and in each cycle of a
configuration transfer, and it makes an access in the first cycle after each
reset ends.


Test mode
=========

In test mode (``scan_mode`` = 1) both clocks run at 40 ns from one tester
edge and the reset synchronizers are bypassed. ``scan_en`` = 1 shifts the
chains and opens every clock gate, and ``scan_en`` = 0 captures. ``scan_en``
is timed against ``core_clk`` with half the period as its outside budget
(the ``shift`` mode of the constraints).
``scan_in`` [7:0] feed the eight ``core_clk`` chains and ``scan_in`` [8] the
``ring_clk`` chain, which leave on the same bits of ``scan_out``.
