=============================
frogmouth-chest design review
=============================

Before any design work the plan was reviewed by readers who had only the
requirements and the plan. Each fault below was shown with a concrete failing
case, and the plan was corrected for each. Duplicates are merged into rows R1
to R12. A second review found four more cases (S1 to S4), and each of them is
now a rule of the specification.

The status column says whether the covering test or run has passed on the
current design, and names the commit it ran on. It reads "open" until that run
is recorded. The ECO levels' make targets that cover the findings of releases
1.1 to 1.4.1 (``make eco-src``, ``make eco2-worked-cases``, ``make
eco4-worked-cases`` and the like) run at commit 167169f, since the Makefile no
longer includes the ECO levels' rules.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - ID
     - Failing case
     - Sev.
     - Fix
     - Covered by
     - Status
   * - R1
     - The ring is written an even number of times while ``core_rst_n`` is low. At release the core sees no toggle edge and runs on the defaults, while the ring reads back a = 3. Separately, a ring reset 10 to 25 ns after ``ring_update`` changes the held word while the core is capturing it.
     - high
     - The held data and toggle registers are off the ring reset. After a ring reset the defaults go across as an ordinary transfer. After a core reset the core loads the held word whatever the toggle parity. A pass request has its own toggle.
     - Bench runs transfer_core and transfer_ring (each reset alone in each cycle of a configuration transfer), powerup (odd and even update counts before release) and resets (an access in the first cycle after each reset).
     - passed, bench at 8efa53b
   * - R2
     - With 96-cycle slots the fill of bin 0's Gram matrix (10 to 20 cycles) and the drain of bin 127 make a pass at least 12,301 cycles long, so ``inversion_cycles`` x ``lanes`` is at least 36,903 against 36,864.
     - high
     - The steady slot is 288 / ``LANES`` - 1 cycles (95, 143 and 71), and the pass is measured from its start to ``det_pass_done``.
     - Bench run workload: ``FIGURE inversion_cycles`` against the throughput goal. Pass estimate of the schedule generator.
     - passed, bench at 8efa53b
   * - R3
     - The detector asks for bin 5 back to back. Every write wait ends at a burst end, where the next burst for bin 5 already starts, so the pass stalls, ``det_pass_done`` does not come and all later blocks are dropped.
     - high
     - ``det_req_ready`` (a register output) is low while a weight write is pending, so a write waits for one burst at most. The slot's slack covers that wait.
     - Bench run detector: back-to-back requests that follow the bin being written, with a watchdog on ``det_pass_done``.
     - passed, bench at 8efa53b
   * - R4
     - The forgetting factor changes from 0 to 4 between symbols 0 and 1. E[r][0] becomes 4.75 A and E[r][1] becomes 3.75 A instead of 16 A and 0. The opposite change saturates a full-scale bin, and a change of sigma2 during a pass mixes two noise terms in one weight set.
     - high
     - a is latched at each block's first accepted beat and sigma2 at each pass start. The model uses the latched values.
     - Bench run workload: a ring write of a during a training block and of sigma2 during a pass, checked against the model.
     - passed, bench at 8efa53b
   * - R5
     - Pilot bins 0 and 2 arrive four cycles apart with bin 1 skipped. The write of bin 0 at cycle 5 meets the read of bin 2 on the same single-port bank, and one access is lost without trace.
     - medium
     - Bins come in natural order. A pilot beat less than 8 cycles after the last accepted one, or out of sequence, is dropped and counted.
     - Bench run ingest: close, skipped, out-of-order and mislabelled beats, with ``drop_count`` read over the ring.
     - passed, bench at 8efa53b
   * - R6
     - The register file would have to hold the Gram matrix of bin p+1 (10 entries), L and D of bin p (10) and the 16 weights of bin p, which need their maximum before the exponent is known. That is 36 entries against 32.
     - high
     - A three-stage bin pipeline with a 16-entry weight buffer at accumulator width in a normalize-and-write stage.
     - Bench run workload: all 128 bins bit-exact against the model at full rate.
     - passed, bench at 8efa53b
   * - R7
     - At 4 lanes the factor-and-solve chain (four reciprocals of 8 cycles, three L and D links of 8 cycles, four back-substitution steps of 4 cycles and one cycle for the exponent) is about 73 cycles against a 71-cycle slot. At 3 lanes it is 91 to 95 cycles against 95.
     - medium
     - The chain is scheduled cycle by cycle by the schedule generator before trial synthesis. ``LANES`` = 4 is allowed only with a schedule that fits 71 cycles, and the generator's takes 81. The chain fits in 81 of 95 cycles at 3 lanes and in 94 of 143 at the chosen 2 lanes.
     - The schedule table in the specification, and bench run workload at the chosen ``LANES``.
     - passed, bench at 8efa53b
   * - R8
     - With a fixed Gram scaling the diagonal reaches 2^33. A 16-bit field then keeps 11 bits of a typical bin and about 4 of a bin 20 dB down, and sigma2 at 25 dB SNR rounds to zero. A model that copies this passes the bit-exact tests with useless weights.
     - medium
     - Each bin's Gram matrix is normalized by the leading zeros of its largest diagonal entry, sigma2 is shifted with it and the shift is carried into the weight exponent.
     - Bench run workload: bins faded by 20 and 40 dB and a pass at sigma2 = 1, checked bit-exact. Model accuracy report against floating point.
     - passed, bench at 8efa53b
   * - R9
     - Clock buffers in the feedthrough rows cannot reach north or south past the SRAMs. The east end of the north strip then gets its clock 1.5 to 1.7 mm after a centre leaf, 0.47 to 0.9 ns late against a 0.5 ns window for port registers.
     - high
     - The clock is fed unloaded to the centre and a balanced tree starts there. Branches enter at the column ends and are padded to one latency. The detector pins and registers sit over the weight column's west half.
     - Layout: port-register offset script after clock tree synthesis, and the sign-off clock checks.
     - Met. On the release layout (run release-1, commit 67d4df9) sign-off measures the port registers within 0.390 ns of their mean arrival at the slow corner, 0.258 ns at typical and 0.181 ns at fast, against 0.5 ns. The own offset check after the clock tree judges the same 0.5 ns, which the specification derives from the port budgets, and finds the 189 functional port registers within 0.230 ns.
   * - R10
     - The north strip (27 to 57 um high, 21,500 to 45,000 um^2) cannot hold the exponent store and the detector logic, which need 48,000 to 53,000 um^2 at full density.
     - high
     - The exponent store is placed in the centre at the weight column's west end, beside the normalizer. The strip keeps only the port registers and the beat multiplexer.
     - Layout: floorplan check script and placement utilization by region.
     - Met. The floorplan check passes 42 of 42 on route-4. The detector strip is a fence that holds only the port registers and their buffers, at 25.6% of its rows on the final layout. The beat multiplexer stands in the weight channels (first level) and the centre.
   * - R11
     - Pin registers, eight update lanes with shifters, ties and 150 to 300 hold cells (data hold up to 0.96 ns) fill 71 to 84% of a 100 um correlation channel before routing.
     - medium
     - The channels hold only pin registers, hold cells and ties. The update arithmetic sits at the column's east end, about 4.5 ns at the slow corner for the round trip.
     - Layout: placed slow-corner timing of the read-modify-write paths, and placement utilization by region.
     - Met. The channels are at 35 to 36% of their rows after placement and 39 to 42% on the final layout of route-4, with 565 hold cells in the whole layout. Sign-off of route-4 gives the read-modify-write paths of the correlation banks at least +0.391 ns at the slow corner.
   * - R12
     - About 1,200 ungated flops and the clock trunk take 40 to 50 pJ a cycle against 160 to 250 pJ at full load. Idle power is then 18 to 30% of full load (limit 15%) and training-only power 33 to 55% (limit 40%).
     - medium
     - The sequencer's pass logic, the reciprocal unit, the normalizer and the second register stage are gated with the array, and the FFT data registers on ``fft_valid``. The three power windows are defined in the specification.
     - Layout: power script on the final netlist at the typical corner, in the idle, training-only and full-load windows.
     - Met. The own power check on the final layout of route-4 with extracted parasitics gives idle power 13.0% and training-only power 39.4% of full load (2.765, 8.380 and 21.279 mW). Each bank and the registers that load only on an event got their own gates, and the gated trees stay in their channels.
   * - S1
     - A training block stops part way. The beats of the next block are dropped as out of sequence until one matches the beat that the open block expects, and from there on they complete the old block. The banks then hold a mixture of two blocks that counts as one complete block, and a pass runs on it.
     - high
     - A correctly spaced block-start beat always abandons the open block and begins a new one, which is processed with a = 0. No pass starts until that block completes.
     - Bench run ingest: a block abandoned with a pass requested, then a new block start, checked against the model (restart with a = 0, no pass on mixed data).
     - passed, bench at 8efa53b
   * - S2
     - A request waits for a weight write of its bin, but the exponent was read at acceptance. The burst then returns the new weights with the old exponent.
     - high
     - The exponent is read when the burst issues, after any wait, and is held for all eight beats. It changes together with the protected weight write.
     - Bench run detector: requests that follow the bin being written, so that one is accepted as its write becomes pending, checked for the new weights with the new exponent. The run fails if no request met a pending write.
     - passed, bench at 8efa53b
   * - S3
     - A strong antenna near full scale makes a Gram diagonal, the sum of four product pairs of up to 2^31, overflow 32 bits.
     - high
     - Each product pair is shifted right by three bits with rounding before it is accumulated. sigma2 is on the same scale (sigma2 x 256 added to the diagonal), and the shift is part of the meaning of the weight exponent.
     - Bench run ingest: a bin with one transmit antenna near full scale, checked bit-exact, where the unshifted sum would overflow 32 bits. Model accuracy report, strong-antenna case.
     - passed, bench at 8efa53b
   * - S4
     - After a core reset or at power-up the synchronized pass toggle can differ from the core's reset reference. The core sees an edge and starts a pass that nobody requested.
     - medium
     - During clearing the settled pass toggle is copied into the core's reference without a pass. Pass requests that arrive before clearing ends are ignored.
     - Bench run resets: a core reset in mid-pass after one pass request, with no pass and ``pass_count`` 0 until the next request.
     - passed, bench at 8efa53b

Two minor corrections were made at the same time. The largest estimate is
32,760, not 32,752, which still does not saturate, and the paths from a bank
channel to the centre are up to about 1.7 mm long.


Wider range of L (ECO 1)
========================

ECO 1 holds L in Q11 instead of Q12, so that it reaches 16 in magnitude
instead of 8, and every accumulation that consumes L runs one bit lower. The
factorization starts from Gn << 11 and rounds V by 11 bits, L is rounded by
18 - lz, the forward solve starts from h << (9 + sh) and rounds y by 11 bits,
the back substitution starts from z << 11 and rounds x by 11 bits, and the
weight offset becomes o = lzmax + e - sh - 11. In the RTL the change is
five constants in the lane, the reciprocal unit and the normalizer. No port,
register, burst format, exponent width, schedule row or latency changes.

Each value that the change touches was worked through with the release model,
the changed model and floating point. ``eco/worked_cases.py`` runs the cases
through both models, prints the ranges below and exits non-zero when a range
or the error bound of a clean case is broken. You run it on the patched model
that ``make eco-src`` writes:

.. code-block:: sh

   make eco-src
   python3 eco/worked_cases.py build/chest_eco1/src/model/chest_model.py \
       --package build/chest_eco1/src/rtl/chest_arith_pkg.sv --weak-positions

The figures below come from that command, run on the model and the package
with the patches of ``eco/`` applied. Without ``--weak-positions`` the script
passes. Given the release model in place of the patched one, it fails, as it
should, on the number formats and on the case with transmit antenna 1 20 dB
down, where L saturates at 8 and the weight error is 0.262 against a bound
of 0.2.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Value
     - Range with the change
     - Width and worked case
   * - L
     - ideal up to 8.97 with one antenna 20 dB down, 22 and 59.6 with one antenna 40 dB down
     - 16 bits in Q11, saturating at 16. The 40 dB cases still saturate.
   * - Rounding shift of L
     - 18 - lz = 4 to 18, biased 19 to 33
     - round_saturate takes a 6-bit biased shift. At 33 the kept mask is 0, the half bit is bit 17 and the sticky bits are 16 to 0. 199,000 values at amounts 0 to 33 (100,000 at 33) give the model's sat(rnd(v, amount - 15), 16), both in a Python copy of the function and compiled from the patched package.
   * - Other lane shifts
     - 11 for V, y and x (biased 26), 16 for z (31), 17 - e for the Gram (0 to 32)
     - every worked case stays within 0 to 33
   * - Factor accumulator
     - from Gn << 11, below 2^26. Largest 67,078,144 (release 134,156,288).
     - 32 bits, saturating. Full scale with orthogonal columns.
   * - Forward accumulator
     - from h << (9 + sh), below 2^24. Largest 16,773,120.
     - 32 bits. Same case.
   * - Back accumulator and xacc
     - from z << 11. Largest 8,261,632, half the release value, so B and s_min are one less.
     - 32 bits. Full scale at sigma2 65535.
   * - Products V conj(L), L y, conj(L) x
     - operands are still 16 x 16 bits, so the 34-bit term and the saturation at 32 bits are as in the release. The accumulators start at half the release value, which adds one bit of headroom.
     - no accumulator saturates in any worked case
   * - V, y, z, x
     - same scales as the release. Largest 32,753, 8,190, 4,034 and 4,034.
     - 16 bits. Full scale with orthogonal columns.
   * - Offset o
     - -10 (e = 1, lzmax = 0, full scale at sigma2 65535) to 22 (e = 32, lzmax = 14, all-zero bin)
     - 8-bit signed in the normalizer
   * - Exponent and weight shift
     - ex 0 to 15. s from -7 (all-zero bin, ex clamped at 15) to 10 (e = 1, ex clamped at 0), biased 8 to 25.
     - 4-bit exponent field, 6-bit shift. In every clean case the exponent equals the release's. Where s_min is 0 (small weights) it is one higher with W at half the release value, which is the same true weight, so W x 2^(ex - 31) keeps its meaning.

Two bench runs at the ECO level check these ranges bit-exactly on the RTL.
The workload run exercises the rounding shift of 18, provided its vectors keep
the release's channels, because a pivot with lz = 0 occurs in 94 of the 128
bins of the first workload set and in 76 of the second. The weak_antenna run
holds L entries of 8 or more in at least 16 bins, with the weak antenna at
every position. Neither run measures accuracy, which only the model cases
below do.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 26 22 8

   * - ID
     - Failing case
     - Sev.
     - Fix
     - Covered by
     - Status
   * - E1
     - The accuracy target of the change (one transmit antenna 20 dB down, sigma2 64, 95th percentile at most 0.2 and at most 2% of bins above 0.5) was measured with the weak antenna at position 1 only. With the weak antenna moved to position 2 the accuracy report's own draw gives 0.182 and 1.1%, and the script's draw of 1,000 bins gives 0.225 and 1.8%. Positions 0 and 3 give 0.105 and 0.129.
     - low
     - State and measure the target at every position of the weak antenna, over more than one draw, and add those rows to the specification's accuracy table. The margin at position 2 is too small for one draw of 1,000 bins to decide.
     - ``eco/worked_cases.py --weak-positions``, which fails at position 2
     - open, fails; closed in release 1.2 (S6)
   * - E2
     - sigma2 = 0 with transmit antenna 1 20 dB down (the negative pivot case, channel typed into the script). L[2][1] and L[3][1] now follow their ideal values of 12.25 and 11.88 instead of saturating at 8, and D[3], ideally 74 Gn units, comes out at -35. The reciprocal clamps it to 1 (lz = 14), the exponent becomes 15 instead of 7 and the weight error is 66.7 (release 0.925). Over 1,000 such bins the error exceeds 2 in 1.3% (release 0.3%), while the 95th percentile falls from 0.868 to 0.425. sigma2 = 1 adds only 1/16 of a Gn unit at e = 5, so it gives such a bin almost no noise term either.
     - medium
     - Proposed: treat a pivot at or below zero as a zero pivot (zero weights for that antenna) rather than as D = 1, or give the specification a smallest sigma2 that survives the Gram normalization. Until then the accuracy table needs a weak-antenna row at sigma2 0. Not part of the change as planned.
     - ``eco/worked_cases.py``, negative pivot case (printed, no bound), and the sigma2 0 rows of ``--weak-positions``
     - open; closed in release 1.4 (R1)
   * - E3
     - One silent transmit antenna at sigma2 64. Its pivot is D = 4, so lzmax = 12 and every other antenna's scale R_j = rnd(mant_j, 12 - lz_j) is 5 to 18. Their z are then 0 or 1 and the weight error is 0.922 in both models. Full-scale columns of rank one give D = 1 (lz = 14) and all-zero weights (error 1), and two equal columns at sigma2 64 give 0.73. An antenna's z loses lzmax - lz_j bits. In the 20 dB cases lzmax is 8 to 10, so the strong antennas lose that many bits there as well. Bin 100 of the bench vectors has a silent antenna and is checked only bit-exactly.
     - high
     - None in ECO 1, which leaves the solve's common scale as it is. The scaling of z and the back substitution needs a change of its own.
     - ``eco/worked_cases.py``, silent antenna, rank one and equal column cases (printed, no bound)
     - open; closed in release 1.2 (see below)

The worked cases above were run before the bench existed at the ECO level.
Since then the ECO level's bench, coverage and mutant checks have passed on
the patched RTL, and the patched accuracy report gives the table of the
specification, section Verification. E1, E2 and E3 stay open in release 1.1. The limit of L at 16 still
saturates with one antenna 40 dB down (errors of 1.8 and 2.97, as in the
release), so that case stays outside the change.


Reference shift of the solve (ECO 2)
====================================

ECO 2 scales the solve to the rounded mean of the largest and the smallest
reciprocal shift of the bin instead of the largest (*frogmouth-chest
specification*, section Solve). A column below the reference keeps its
mantissa whole and rounds z by up to 7 bits less, and the weight offset takes
the reference in place of lzmax. In the RTL the reciprocal unit forms the
reference at the scale step, rewrites the stored shifts that the z terms then
read through the result shift codes 4 to 7, and the schedule issues the step
four rows after the last reciprocal result so that its logic has four cycles.

The plan was checked against the requirements and the specification and broken with worked cases. The script
``eco2/worked_cases.py`` runs them through the release 1.1 and 1.2 models.
It checks every combination of the four shifts against the widths of the
scale step and the normalizer, compares the lane's rounding with the model,
checks the schedule rows in which the shifts are read and simulates the
reciprocal unit against the model in 546 bins. You run it with:

.. code-block:: sh

   make eco2-worked-cases
   make eco2-worked-cases WORKED_CASES_FLAGS=--accuracy

It passes on the patched copy (about 5 s, and 70 s with ``--accuracy``,
which adds 24 rows of 1,000 bins). Given the release 1.1 model it fails on
every silent-antenna case (errors 0.46 to 1 against 0.1) and on the bound
lzref - lzmin <= 7. With the overwrite of the stored shifts taken out of a
copy of the reciprocal unit, 545 of its 546 bins differ from the model, and
with the scale step in its old row the unit's new assertion stops the
simulation.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Value
     - Range with the change
     - Width and worked case
   * - lzref, up and down scale
     - lzref 0 to 14; lzmax - lzref and lzref - lzmin 0 to 7, over every combination of four shifts
     - 4 bits. The largest spread (0 and 14) gives 7 both ways.
   * - Rewritten shift and z rounding
     - stored shift 2 to 9, so the lane rounds z by 16 to 9 bits (biased 31 to 24)
     - fits the 4-bit stored shift and the 6-bit biased result shift. round_saturate equals the model on 108,000 values, ties at the z shifts included.
   * - z
     - below 2^14 whenever every pivot is at least half its floating-point value; largest 4,034 in the clean cases
     - 16 bits, saturating. z, x and xacc saturate only in bins with a wrong pivot (finding E2).
   * - Offset, exponent and weight shift
     - o -10 to 22, ex 0 to 15, s -7 to 16 (biased 8 to 31), over lzref 0 to 14, e 1 to 32 and every xacc width
     - the normalizer's 8-bit offset and 6-bit shift. s reaches 16 only with a saturated xacc.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 25 20 8

   * - ID
     - Finding
     - Severity
     - Disposition
     - Test or run
     - Status
   * - S1
     - z at its new scale. With sound pivots, \|z\| stays below 2^14, at most 4,034 in the worked cases. A transmit antenna 40 dB down at sigma2 = 64 gives z = 628 (release 1.1: 20) without saturation, and full-scale orthogonal columns (lzref 0) behave exactly as in release 1.1.
     - none
     - none
     - ``make eco2-worked-cases`` (bound checked in every case with sound pivots)
     - closed
   * - S2
     - z, x and xacc now saturate, but only in bins whose pivot is at most 0.38 of its floating-point value, where the error is already 1.7 or more in both releases. The negative-pivot bin of E2 reaches x = 159,895 before saturation and its error stays 66.7. A saturated xacc makes s_min = 16 reachable, which the normalizer takes.
     - low
     - none in ECO 2; the specification states where z saturates
     - worked cases, negative-pivot row and the sigma2 = 0 rows of ``--accuracy``
     - accepted
   * - S3
     - The stored-shift overwrite gives 2 to 9, the factor terms read the shifts in rows 8 to 38 and the z terms in rows 61 to 80 (two lanes), and the next bin's first result comes in row 147. A reciprocal result in the scale step's row would take priority and skip the overwrite without a message.
     - low
     - the schedule generator checks that the step comes four rows after the last result, the reciprocal unit asserts that no stored value changes in the three cycles before it, and the worked cases check the read rows
     - worked cases, schedule and reciprocal unit lines; the bench's assertion
     - closed
   * - S4
     - The scale step moved from row 50 to row 53. At three lanes the factor-and-solve half of the slot grows from 81 to 84 rows (pass estimate 12,245 to 12,248); at two lanes no other row changes. The four-cycle exception of ``constraints/scale_step.sdc`` finds the rewrite path through the ECO's cell names, which only the ECO layout has, so on a netlist synthesized from the patched RTL it would find no path and time the rewrite in one cycle.
     - low
     - stated in the specification. The exception belongs to the ECO level, whose netlist has the names; a new synthesis of release 1.2 would need it written by register names.
     - ``build/chest_eco2/src/schedule.log``; sign-off's exceptions check on the ECO layout
     - accepted
   * - S5
     - A silent antenna at sigma2 = 0 keeps about 5 bits for the strong antennas, because its clamped pivot gives lz 14 and lzref 7 or 8: 95th percentile 0.064 to 0.067 at the four positions, none above 0.5 (release 1.1: 1.00, 99.6 to 100% above 0.5). At sigma2 = 64 it is 0.031 to 0.032.
     - low
     - none; the rows are here, and the report's cases at sigma2 = 64 are in the specification
     - ``--accuracy`` rows "transmit N silent, sigma2 0"
     - accepted
   * - S6 (E1)
     - One antenna 20 dB down meets the target at every position: 0.052, 0.087, 0.112 and 0.084 on the report's draw of seeds 1 to 5, 0.051 to 0.104 on seeds 6 to 10, and 0.055 to 0.128 with at most 0.9% above 0.5 on the script's own draw. Position 2, the marginal one in release 1.1, now has a margin of 1.56 times or more.
     - none
     - the specification's table lists all four positions on both draws
     - accuracy report; ``--accuracy``
     - E1 closed
   * - S7 (E2)
     - The negative-pivot bin still gives 66.7 in both releases, and at sigma2 = 0 the share above 2 is 0.3, 1.3, 0.7 and 0% by position in both. With one antenna 40 dB down, L saturates at 16 and can turn a pivot negative even at sigma2 = 64.
     - medium
     - not touched by ECO 2
     - worked cases, negative-pivot row; ``--accuracy``
     - E2 open; closed in release 1.4 (R1)
   * - S8
     - One antenna 40 dB down depends on its position: 95th percentile 1.35, 0.68, 0.44 and 0.28 (18.8, 8.1, 3.4 and 0.3% above 0.5) at positions 0 to 3, against 4.99, 4.01, 2.44 and 0.54 in release 1.1. At position 0 L saturated at 16 in 445 of 1,000 bins of one run, which is the limit of ECO 1, not the scale step.
     - low
     - none in ECO 2; the report's 40 dB row (position 1) is in the specification
     - ``--accuracy`` 40 dB rows
     - accepted; closed in release 1.4 (R2)
   * - S9
     - Full-scale columns of rank one give 1.73 against 1.0 in release 1.1: release 1.2 gives antenna 0 the whole weight and zeros to the others, where release 1.1 gave all-zero weights. Otherwise the script counts at most 2 bins a row worse than release 1.1 in the 24 rows of 1,000 bins of ``--accuracy``.
     - low
     - none
     - worked cases, "worse than release 1.1" lines
     - accepted
   * - S10
     - No schedule row uses the fixed result shift of 16 any more, so the lane's arm for that code cannot be reached, and a mutant drawn there would survive. The reciprocal unit's port ``lz_max`` keeps its name although it now carries lzref.
     - low
     - left as they are, since removing the arm would change the lanes' logic for no function; the port's meaning is stated in the RTL and the specification
     - ``grep -o "shift = 3'd[0-9]" build/chest_eco2/src/rtl/chest_schedule_pkg.sv``
     - accepted
   * - E3
     - (release 1.1) A silent transmit antenna costs the other antennas their precision through the common reciprocal scale.
     - high
     - ECO 2: the reference shift. The target (95th percentile at most 0.1, at most 1% above 0.5, for a silent antenna at every position and for antennas 1 and 3 silent) is met: 0.031 to 0.032 and 0.034, with no bin above 0.5.
     - accuracy report, ``silent_antenna`` bench run
     - closed in release 1.2

The bench at the ECO 2 level checks the change bit for bit on the RTL with a
run of its own (``silent_antenna``), which reaches spreads of 4 to 11 and the
up scales 2 to 5. Up scales of 6 and 7 occur in three bins each of the other
runs, and the reciprocal unit's simulation in the worked cases covers them
all.

Shared ties and area recovery (ECO 3)
=====================================

ECO 3 recovers area on the routed layout of release 1.2 without a change of function. It
gives each group of up to eight constant pins one tie cell, removes timing-repair and
design-repair buffers, inverter pairs and delay cells that setup, hold, slew and fanout no
longer need, and sizes the scan-enable tree to its loads (*ECO 3 of chest*, section Plan).
The plan was reviewed against the requirements and the specification and broken with worked
cases on a trial layout of the change: hold at the fast corner
after buffers leave a path, a tie group across a fence or an SRAM's pin row, the scan-enable
tree in shift mode at the fast corner, antennas on the longer tie nets, the frozen table's
list, and the idle and training ratios once full-load power falls. The findings and what
became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 25 20 8

   * - ID
     - Finding
     - Severity
     - Disposition
     - Test or run
     - Status
   * - A1
     - The cell target is out of reach of the plan's rules. The trial removed 7,739 cells against the 8,500 asked. Ties cannot go below 1,020 (eight pins a tie in each kind, fence and macro) and the scan-enable tree below about 1,092 buffers (7,630 loads at eight each), so at least 660 more repair cells would have to go, and the fanout limit keeps about 2,400 repair units.
     - high
     - four further trials with other rules were run (*ECO 3 of chest*, section Attempts); the most any removed was 7,865 cells, and the release removes 7,626 with every other target met. The miss stands in ``tb/pending`` with its best figure.
     - ``eco3/count_cells.py`` on the final DEF (``build/chest_eco3/cells.csv``)
     - open
   * - A2
     - One tie of release 1.2 drives two pins 5.9 um and 232.1 um away. Both groups kept it, and moving it beside the far pin left the near one 234.1 um from its tie against a reach of 47.1 um.
     - high
     - a tie is kept by one group only, and a pin that no tie reaches gets a new tie beside it (two in the release). ``eco3/check_ties.tcl`` checks the fanout and reach of every tie on the final database; on release 1.2's database it fails at 939.9 and 232.1 um.
     - ``make eco3-tie-check``
     - closed
   * - A3
     - Each SRAM's ``A_BIST_CLK`` is a clock pin. Moving it to a shared tie fails the frozen clock tree on all eight macros, and no except entry can cover a connection.
     - high
     - a clock pin keeps its own tie, which its group then shares
     - sign-off's frozen check, clock_tree item
     - closed
   * - A4
     - Cells in series were judged one at a time. Three hold buffers in a row each passed, and together took ``u_corr_bank0.sram_write_data[4]/SCD`` from 0.204 to 0.090 ns at the fast corner.
     - medium
     - hold buffers stay. Each removal's fast-corner delay is charged to the net it joins, and every later removal on that net must leave its loads 0.15 ns after all charges.
     - sign-off hold at the fast corner, both modes
     - closed
   * - A5
     - The fixed fast-corner delays (0.08 ns a buffer, 0.10 ns an inverter pair) were too low for inverter pairs (up to 0.187 ns) and twice too high for delay cells.
     - medium
     - each unit's delay is read from the fast-corner Liberty at the load it drives
     - ``eco3/select_buffers.py``; sign-off hold
     - closed
   * - A6
     - Removing a hold buffer into an SRAM address pin led the repair to resize a delay cell and add a buffer, and took ``u_corr_bank2.sram_write_data[31]/SCD`` to 0.069 ns, for no cell saved.
     - medium
     - hold buffers stay, and a unit whose loads include a macro pin stays
     - sign-off hold at the fast corner
     - closed
   * - A7
     - The repair aims at a hold of 0.05 ns, which is the target, and sign-off read hold 12 to 46 ps below the flow on the trial.
     - medium
     - a repair at 0.10 ns was tried and added 974 hold buffers, most on paths that release 1.2 already had. With hold buffers kept, the routed change reads 0.098 ns in the flow before any repair, the repair stays at 0.05 ns, and sign-off reads +0.085 ns at the fast corner.
     - sign-off hold at every corner
     - accepted
   * - A8
     - Ten scan-enable nets passed the sizing rule's 0.75 ns at slow (worst 0.903 ns at ``scan_enable_tree_2_1085``), because leaves were sized before the levels above them.
     - low
     - the rule aims at 0.7 ns in the flow's extraction, and a last pass sizes up any buffer whose net is over it (worst 0.698 ns). The own check reads 0.796 ns at slow on sign-off's parasitics, which take 1.12 times the capacitance; the design's limit of 1.5 ns holds.
     - ``make eco3-own-checks`` (scan-enable slew at each corner)
     - accepted
   * - A9
     - Where a removed buffer's loads moved onto a logic gate, the slew reached 1.32 ns, against a comment that promised 0.6 ns.
     - low
     - the span rule gave way to the driver's Liberty slew at its new load, at most 1.0 ns
     - sign-off electrical check
     - closed
   * - A10
     - Full-load power falls by about 26 uW, not by the removed cells' own 0.19 mW, since the wires and pins they drove are still charged. The ratios stay at 11.7% and 37.6%.
     - low
     - stated; the own power check on the final layout gives the figures
     - ``check-power`` in ``make eco3-own-checks``
     - accepted
   * - A11
     - The build rewrote the committed except list, so the verdict depended on which run wrote it last.
     - low
     - a rebuild compares its layout with the committed list and fails if they differ; ``make eco3-frozen`` writes the list
     - ``build/chest_eco3/frozen_check.log`` in ``make eco3``
     - closed

The review found no tie group across a fence or a macro's pin row, and no antenna fault on the
trial layout (the router's own antenna check), and read that the 47.1 um reach and the
expected area of each class were right.

Antenna order of the factorization (ECO 4)
==========================================

ECO 4 factors each bin in an antenna order of its own, with the transmit
antennas whose normalized Gram diagonal is below 1024 last (*frogmouth-chest
specification*, section Factorization). The sequencer steers the factor and
solve entries through the order, which it takes from the Gram triangle in the
boundary cycle and holds in ``order_weak`` for the rest of the slot, and the
register file mirrors the Gram into the upper triangle as its saturated
conjugate. The plan was checked against the requirements and the
specification and broken with worked cases. The script ``eco4/worked_cases.py``
runs them through the release 1.2 and 1.4 models, reads the schedule
generator, the RTL's hold of the order and the gate change of the ECO, and
rebuilds the channels of the ``antenna_order`` bench run from its generator.
You run it with:

.. code-block:: sh

   make eco4-worked-cases

It passes on the patched copy in about 45 s. It checks the decision at 1023
and 1024 at every position, the burst rows of all 24 orders against floating
point, the scale step's bounds in every order, the rows that use a steered
entry at two and three lanes, the order decode and the steered bits of the
gate change, and the accuracy targets of E2 and S8 on the accuracy report's
own draws. It does not simulate the RTL, so the reset in mid-pass and the
scan chain are judged from the RTL, the schedule and the gate script only.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Worked case
     - Release 1.2
     - Release 1.4
   * - Negative-pivot channel (E2), sigma2 0, error
     - 66.7
     - 0.571
   * - One antenna 20 dB down at sigma2 0, bins above 2 at positions 0 to 2, both draws
     - 0.2 to 1%
     - none (largest 1.13)
   * - One antenna 40 dB down (S8), 95th percentile at positions 0 to 3, seeds 1 to 5
     - 1.49, 0.693, 0.424, 0.271
     - 0.272, 0.276, 0.260, 0.271
   * - The same, seeds 6 to 10
     - 1.46, 0.811, 0.409, 0.266
     - 0.300, 0.269, 0.282, 0.266
   * - The same, bins above 0.5 and above 2, both draws
     - 0.5 to 19.2%, up to 3.5%
     - 0.4 to 0.8%, none (largest 0.999)
   * - Silent antenna at sigma2 0 (S5), 95th percentile at positions 0 to 3
     - 0.064 to 0.067
     - the same weights bit for bit
   * - Full-scale columns of rank one (S9), error
     - 1.73
     - 1.73
   * - Antennas 0 and 1 40 and 20 dB down at sigma2 0, bins above 2
     - 5.3%
     - 5.7% (0% with the weak antennas sorted by diagonal)
   * - Antenna 0 50 dB down at sigma2 64, 95th percentile, above 0.5
     - 0.257, 0.1%
     - 0.480, 4.5%
   * - Last row that uses a steered entry, against the slot
     - none
     - 92 of 143 (two lanes), 82 of 95 (three lanes)

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 25 20 8

   * - ID
     - Finding
     - Severity
     - Disposition
     - Test or run
     - Status
   * - R1 (E2)
     - The negative-pivot channel now factors transmit antenna 1 (diagonal 100) last, in the order 0 2 3 1. Its pivots are 30,324, 22,728, 5,261 and 0, so the weak antenna ends on a zero pivot like a silent one, and the error falls from 66.7 to 0.571 against the target of 1. With one antenna 20 dB down at sigma2 = 0 no bin lies above 2 at any position on either draw (largest 1.13), where release 1.2 had 0.2 to 1%. E2 meets its target with release 1.4.
     - none
     - none
     - ``make eco4-worked-cases``, lines "E2"
     - E2 closed
   * - R2 (S8)
     - One antenna 40 dB down at sigma2 = 64 meets the target of release 1.4 at every position on both draws: 95th percentile 0.260 to 0.276 (seeds 1 to 5) and 0.266 to 0.300 (seeds 6 to 10), 0.4 to 0.8% of the bins above 0.5, none above 2, largest 0.754 and 0.999. The figures equal the specification's table. S8 meets its target with release 1.4.
     - none
     - none
     - ``make eco4-worked-cases``, lines "S8"; ``make eco4-accuracy``
     - S8 closed
   * - R3
     - Weak antennas keep ascending index among themselves, so an antenna 40 dB down with the lower index is factored before one 20 dB down, and its tiny pivot divides the other. With gains 0.01, 0.1, 1 and 1 at sigma2 = 0, 5.7% of the bins lie above 2 (release 1.2: 5.3%), and antennas 2 and 3 at 40 and 20 dB keep the natural order and 5.3% above 2 in both releases. The E2 fault thus remains for bins with two weak antennas. Sorting the weak antennas by descending normalized diagonal gives no bin above 2 in both rows and changes nothing for a single weak antenna.
     - medium
     - Not in release 1.4, whose targets concern one weak antenna. Ordering the weak antennas by descending diagonal takes six compares of the 10-bit diagonals, registered a row ahead so that they stay off the boundary cycle's path, and costs the first slot of a pass one row. The specification states that E2 is closed for one weak antenna, and the README lists two weak antennas of different strength as a weakness.
     - ``make eco4-worked-cases``, "weak antennas of different strength"
     - accepted
   * - R4
     - A weak antenna at position 0, which release 1.2 already factored first with an exact pivot, does worse when it is moved last: 20 dB down at sigma2 = 64 from 0.055 to 0.079 at the 95th percentile (1.44 times), 14 dB down 1.13 times, 50 dB down from 0.257 to 0.480 with 4.5% of the bins above 0.5 against 0.1%, and 40 dB down at sigma2 = 1,024 to 8,192 about twice (0.023 to 0.051 at 1,024). The other positions improve or stay. All 20 dB rows stay within their target of 0.1.
     - low
     - The 50 dB and high-sigma2 cases have no target. The specification states the position 0 figures.
     - ``make eco4-worked-cases``, lines marked WORSE and case 2
     - accepted
   * - R5
     - The decision is right at its threshold: a diagonal of 1023 is weak and 1024 is not, at every position and at sigma2 64 and 0, and every bin in natural order (1024, position 3, four equal columns, the all-zero bin at sigma2 0, 64 and 65,535) gives release 1.2's weights and exponent. Equal weak antennas are ordered by index. A silent antenna factored last gives release 1.2's weights bit for bit in every bin without a second weak antenna, so S5 is unchanged (0.064 to 0.067). The noise term starts to keep an antenna 40 dB down in place at sigma2 8,192 (40 of 200 bins) and keeps it in every bin at 65,535, and in those bins the largest \|L\| is 1.50.
     - none
     - none
     - ``make eco4-worked-cases``, cases 1 and 2
     - closed
   * - R6
     - The exponent of a bin depends on its order. lzref is the same for any permutation of four shifts, but the pivots themselves change with the order, and lzref differs between orders in 12 to 23 of 25 bins of each kind. With antennas 0 and 2 20 dB down, 6 of the 24 orders give exponent 6 instead of 5. Only block-diagonal bins (silent antennas, orthogonal columns) keep one exponent. In every order the scale step stays within ECO 2's table (up and down scale at most 7, stored shift 2 to 9), burst_words puts row t at beats 2t and 2t+1, the rows of a typical bin stay within 0.02 of floating point, and z does not saturate in the chosen order.
     - low
     - The specification now states that a reordered bin can have another exponent than in release 1.2, with the same meaning.
     - ``make eco4-worked-cases``, cases 3 and 4
     - closed
   * - R7
     - At two lanes row 0, fetched in the boundary cycle, issues the reciprocal of D[0] and starts the forward solve of receive antennas 0 and 1, with the order taken straight from the Gram triangle. ``order_weak`` serves rows 1 on. The last steered use of bin p is the buffer write of x30 in row 92 (82 at three lanes), before the next boundary at 143 (95) and the end of the last slot at 94 (84), so no steered access of bin p follows the next boundary. The next bin's raw diagonal overwrites the Gram triangle from row 11, which is why the flags are held. In the first slot the last normalized diagonal is written in row 51 and the boundary cycle follows row 52, with no row to spare, and nothing checks this.
     - low
     - The sequencer asserts in every bench run that no Gram diagonal is written in the boundary cycle; with the first slot one row shorter in a scratch copy of the RTL every run fails on it. The held flags of the previous pass steer the masked first slot, which has no effect.
     - ``make eco4-worked-cases``, case 5; the sequencer's assertion in every bench run
     - closed
   * - R8
     - The gate change matches the RTL where it was read: the order decode equals ``antenna_order`` for all 16 weak masks, and the 30 steered control bits are the fields of the packed schedule row (both indices of ``address_f0``, ``address_f1`` and ``write_f``, the low index of ``address_s0`` to ``address_s2`` and ``write_s``, the high index of ``write_buffer`` and ``recip_index``). Q = -32768 can be stored (two full-scale columns at a right angle, e = 3), and the copy saturates it as the model does, but a conjugate is read only between a weak antenna and a later strong one, where \|Q\| stays below sqrt(2^15 x 1024), at most 4,793 in 3,000 random bins.
     - none
     - none
     - ``make eco4-worked-cases``, gate change and saturated conjugate lines; equivalence job of ECO 4
     - closed
   * - R9
     - ``order_weak`` and ``recip_column`` reset to 0 on ``pass_clk`` like the control register, and the gate change adds them as scan flops with reset on the control register's clock and reset nets. After a reset in mid-pass the first slot of the next pass rewrites all 10 Gram entries before its first boundary, so the order is fresh. This was read, not simulated, and the bench's resets and workload runs reach only the orders 0 1 2 3, 0 1 3 2 and 0 2 3 1. The six flops are stitched in front of ``control[104]``, so that chain grows from 924 or 925 to 930 or 931 flops, and the release's chain list, which the earlier ECO levels copy, no longer holds. The ECO 4 level traces its list from the final netlist instead, so its scan check shifts through the new flops.
     - low
     - The ``antenna_order`` run now resets the core 40 rows into the factorization of bin 65, whose order is 0 3 1 2, trains again and checks every bin of the next pass bit for bit. It fails on the ECO 2 RTL. A scratch copy without the reset of ``order_weak`` still passes, because the flags are loaded at every boundary before a factor row reads them, so that reset is not visible at the ports.
     - bench run ``antenna_order``; scan check of the ECO 4 level on the traced chain list
     - closed
   * - R10
     - The bench counts each order from the weak masks of the vectors, not from the design, and a burst counts even where the order does not change the weights (89 natural-order bins, 2 of the 24 bins of 0 1 3 2). The bit-exact compare is still complete: for every weak mask but all four, some bin of the ``antenna_order`` run changes its burst under each of the 23 wrong orders, and all four weak occurs only in the zero bin, whose weights are zero in any order. ``orders.hex`` equals the model's masks.
     - low
     - The specification states that the bit-exact compare, not the count, checks the order.
     - ``make eco4-worked-cases``, bench lines
     - closed
   * - R11
     - Found on the layout of release 1.4: the ``core_clk`` port's net, which runs unbuffered from the west edge to the root buffer of the tree, reads 244 ps at the slow corner in the own clock-slew check against the constraints' 240 ps, and 258 ps in OpenSTA on sign-off's own slow SPEF with ``func.sdc`` (254 ps in the first reading of release 1.4). The net is the same in every release, and sign-off's SPEF of release 1.3 reads the same 258 ps. The stages of releases 1.0 to 1.3 extract with the platform's via resistance, a tenth of the LEF's, and read it lower; the own check reads every level on sign-off's extraction and finds 246 ps on release 1.0's layout (run slew-1, commit e8b63bf). Sign-off's clocks check, which judges the registers' clock pins, passes.
     - medium
     - Release 1.4.1 adds a clock repeater (``sg13g2_buf_16``) at the middle of the port's path by ``eco4/eco4_clock_root.tcl`` in ECO 4's stage; the root buffer's input slew falls to 99 ps on sign-off's own SPEF, and the ``core_clk`` mean arrival rises by 62 ps at slow, which the port budgets follow (*ECO 4 of chest*, section Clock repeater). Releases 1.0 to 1.3 keep the unbuffered net, since their layouts are released; release 1.0's misses are the known issues ``chest:electrical:slew/func/slow_1p08V_125C`` and ``chest:electrical:slew/shift/slow_1p08V_125C`` (``clkbuf_0_core_clk/A`` at 0.2412 ns against 0.24 ns), and its own clock-slew check fails.
     - own check ``check-clock-slew`` on the ECO 4 layout; sign-off's extraction read in OpenSTA; sign-off's frozen clock tree with the repeater and the root buffer listed
     - closed: run release-1.4.1, own clock-slew check PASS, worst 213 ps at slow (another net), root buffer input 99 ps on sign-off's SPEF

Release 2.0
===========

Release 2.0 is a new layout of the sources in ``chest2/`` with the weak antennas
factored in descending order of their normalized diagonal (finding R3 above), the
order registered at the slot boundary and read from row 1, the scale step's
exception by RTL names, and layout stages that read wires as sign-off extracts them
(*frogmouth-chest release 2.0 plan*). The plan was given with the requirements and
the specification to one reader who had no part in it, who worked the cases below
with the schedule generator and the model but not the RTL or the bench.

Cases worked without a fault: the sort formula against the model's
``antenna_order`` for every key combination over 0, 1, 5, 1022, 1023 and 1024
(equal keys in index order, 1023 before 1022, a strong antenna before a weak one at
1023); with ``ORDER_ROW = 1`` row 0 holds only the bank read, the first factor or
solve write lands in row 5 and the last in row 92 (two lanes) or 83 (three lanes);
the last reciprocal result lands in row 50 and the scale step stands in row 54; after
a core reset in mid pass no row from row 1 on reads a stale order, since the first
slot's sort reads row 52 after the last Gram write in row 51; the end-of-pass window
of about 258 cycles against 272; the clock repeater of release 1.4.1 (142 ps at its
input, 99 ps at the root); the cut resistance and capacitance factors against those
that ECO 4 measured; and closing the feedthrough row to repair buffers.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 25 20 8

   * - ID
     - Finding
     - Severity
     - Disposition
     - Test or run
     - Status
   * - V1
     - The plan's size argument mixed two counts: 65,961 cells is release 1.2's, with 8,070 ties, and 8,079 ties belong to another run. Sharing ties as ECO 3 did gives about 59,004 cells and 982,258 um2 on release 1.2's layout, already 4,051 um2 over 978,207, and the sort and ECO 4's function add about 550 cells. ECO 3 also removed 670 repair cells and sized the scan-enable tree.
     - high
     - The stages share the ties at placement, build the scan-enable tree's two lowest levels of sg13g2_buf_1 and sg13g2_buf_4, and set the global-route setup margin from the measured gap to the routed reading. A fresh synthesis of chest2 also has about 1,900 fewer logic cells than release 1.4.1's patched gates. The plan now gives these steps.
     - ``eco3/count_cells.py`` on the final DEF of each trial (*Respin of chest*, section Trials)
     - trial chest2-i: 58,781 cells, 971,620 um2; sign-off run open
   * - V2
     - A bin with any power has a strong antenna, since the largest normalized diagonal is at least 2^14, so the 24 orders need one strong and three weak antennas with distinct keys, not four weak ones. Two weak antennas give only 12 orders, and release 1.4.1's vectors held weak masks, which no longer fix the order (weak antennas 1 and 2 with k1 < k2 give 0 3 2 1).
     - medium
     - ``orders.hex`` holds each bin's order beside its weak mask, the generator fails unless the runs reach all 24 orders and each order changes some burst under every other, and the plan and the specification say one strong and three weak antennas.
     - bench runs ``weak_pairs`` and ``strong_antenna`` (24 orders each); ``make chest2-sort-mutants`` (10 of 10 caught)
     - closed
   * - V3
     - The clock target bounds the ``core_clk`` mean arrival at slow from above only. A tree at 1.977 ns passes it, and a top balanced to release 1.4.1's 2.039 ns then launches the detector outputs 62 ps early against a minimum output delay of 0 ns and loses that much hold. Typical and fast are not bounded.
     - medium
     - The release note and the integration notes give the mean arrival at all three corners against release 1.4.1's, and a top must take the release 2.0 views.
     - sign-off's ``clock_latency_ns`` at each corner against release 1.4.1's
     - open
   * - V4
     - The plan's tie reach of 50 um is looser than ECO 3's tie check, which fails beyond 47.14 um, and a tie at the centroid of its pins can lie 78.75 um from one of them (seven pins at x = 0, one at x = 90).
     - medium
     - The placement stage groups with ECO 3's grouping, whose reach follows from the density of constant pins (47.1 um on chest2), keeps an existing tie within reach of every pin of its group, and holds the shared ties dont_touch, so no repair moves or splits them. ECO 3's tie check judges the final layout.
     - tie check on the final chest2 layout
     - open
   * - V5
     - A silent antenna is not always last: with antenna 0 silent and antenna 2 about 50 dB down at sigma2 = 0 the keys are 0, 1024, 0, 1024 and the order is 1 3 0 2, as in release 1.4.1. The weights do not change, because a zero column leaves the Gram block-diagonal.
     - low
     - The specification says that a silent antenna has the smallest key and keeps index order among equal keys; no assertion or coverage point assumes it last.
     - bench run ``silent_antenna``, bit-exact
     - closed
   * - V6
     - ``inversion_cycles`` counts from the block's last beat, so it bounds the start-to-``det_pass_done`` latency from above, and the interface has no latency row to update. The plan's 95 rows and 18,343 cycles are not what the generator gives (solve end 94 at two lanes and 85 at three, pass bounds 18,354 and 12,249).
     - low
     - The specification names the figure as an upper bound and gives the generator's rows. The bench measures 18,342 cycles at two lanes, as in release 1.4.1, within the goal of 18,432.
     - bench run ``workload``, ``FIGURE inversion_cycles``
     - closed
   * - V7
     - The correlation target covers only the func mode and setup and hold. Run r6c missed sign-off by 37 ps on a removal check at ``core_rst_n``'s synchronizer in shift mode, which a func-only list of hold endpoints never holds.
     - low
     - The correlation record of release 2.0 compares both modes and the recovery and removal checks as well.
     - correlation of the chest2 layout against sign-off's timing reports
     - open
   * - V8
     - An antenna 10 dB down is weak in only 22.3% of bins, so the 30 and 10 dB rows mostly hold one weak antenna, and the order differs from release 1.4.1's in 11.3% of them (40 and 20 dB: 99.8% and 50.0%).
     - low
     - The accuracy report prints for each row the share of bins whose order differs from release 1.4.1's (about 21% in the 30 and 10 dB rows), and the rows stay as the targets name them.
     - ``model/accuracy.py`` of chest2, seeds 1 to 5 and 6 to 10
     - closed


Release 2.0 crossings
---------------------

The held configuration and the held status word of release 2.0 are cleared by
their own domain's reset, and the receiver takes a word only when two
successive samples agree (*frogmouth-chest specification*, section Sequencer
and ring). That plan was given with the requirements, the specification and
the interface to one reader who had no part in it and did not read the RTL,
the bench or the layout. Cases worked without a fault: the 200 ns bound with
one metastable edge (about 111 ns), two updates 8 ``ring_clk`` cycles apart,
a ring reset alone during a configuration transfer, a mixed configuration
after a reset whose change has settled, a status word mixed by a core reset,
a ring reset during a status transfer, both resets in either order at
power-up and later, the power-up bound of 1.2 us, and a stale reload of the
pass toggle after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 25 20 8

   * - ID
     - Finding
     - Severity
     - Disposition
     - Test or run
     - Status
   * - W1
     - A ring reset a few nanoseconds after an update with ``pass_request`` = 1 has acted clears the configuration toggle before the core sees it. If the request waited for a take of that update's configuration, it would be lost, and with the toggle at 1 the core can take the defaults, so the pass does not run on its own update's configuration.
     - medium
     - The core passes a request on whenever no configuration is being taken, so it is not lost. The interface now gives the pass of such a request the update's, the default or the previous configuration (order free).
     - ``crossing_x_tb`` pass trials, ring reset at each edge and core cycle around the update
     - passed, f009dc3
   * - W2
     - A core reset between the ring's two samples of a status transfer makes them differ. If the ring tried only once, the transfer would be neither taken nor acknowledged, and the readback would never be exact again.
     - high
     - The receiver keeps sampling while its synchronized toggle differs from the last one taken, and takes the first two successive samples that agree. The specification now says so.
     - ``crossing_x_tb`` arrival trials and status trials with a core reset
     - passed, f009dc3
   * - W3
     - Nothing stated sends the counts again. After a ring reset with both status toggles at 0 and no count change, the readback would show zero counts for good.
     - medium
     - The core sends its counts at each acknowledge, changed or not, as built. The specification and the interface now say so.
     - ``crossing_x_tb`` status trials with a ring reset (readback exact 10 us after the release)
     - passed, f009dc3
   * - W4
     - The ring's copy of the core's pass reference has no row among the crossings, and the interface's list of registers without a reset leaves it out. Cleared by the ring reset, it would reload the pass toggle with 0 and start a pass that nobody requested.
     - high if built so
     - The copy has no reset, as built. The crossings table and the reset list now name it and the pass toggle.
     - bench run ``resets`` (61 late ring resets); ``crossing_x_tb`` pass trials
     - passed, f009dc3
   * - W5
     - The reset tests cover each cycle of a configuration transfer only, not of a status transfer or a pass request.
     - medium
     - ``crossing_x_tb`` asserts each reset in each ``ring_clk`` cycle of a status transfer and in each ``core_clk`` cycle of a pass request.
     - ``make chest2-crossing-x``
     - passed, f009dc3
   * - W6
     - The core's samples are 7.14 ns apart, and a ring reset can reach the held flops with some skew while the crossing paths may take up to 7.14 ns, so two samples could hold the same mix.
     - low
     - Samples two edges apart moved the clock tree off its target (trial chest2-v), so the layout is measured instead: the word settles within 4.0 ns at slow. The specification states the bound and that a new layout must be measured again.
     - timing of the held flops' reset pins and crossing paths on trial chest2-u
     - open: no constraint holds it
   * - W7
     - A pass request is lost if its toggle reaches the core before clearing ends, an internal event that a bench can place only to within a few cycles from the ring edge.
     - low
     - Not changed.
     - none near the end of clearing
     - open
