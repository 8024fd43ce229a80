========================
Released levels of chest
========================

These are the records of releases 1.0 to 1.4.1 as they were built and signed off, each at its
own commit. Every command named in a section ran at that section's commit. From commit 985eebb
on, the Makefile no longer includes the ECO levels' rules (``eco*/eco*.mk``, ``tools/eco.mk``):
``make signoff`` rebuilds release 1.0 and signs it off beside release 2.0 (``chest2``), and the
ECO levels run at commit 167169f, where ``make signoff`` rebuilds and signs off all five
released levels (run release-2.0-candidate-4). The releases' RTL, patches and layouts are
unchanged.

Release 1.4
-----------

Release 1.4 factors each bin in an antenna order of its own, so that a weak transmit antenna no
longer saturates L (*frogmouth-chest release 1.4*). Transmit antennas whose normalized Gram
diagonal is below 1024 are factored after the others, and the weights leave in
transmit-antenna order as before. Bins without a weak antenna keep release 1.3's weights bit
for bit, and the ports, burst format, port budgets and pass latency do not change. The change
was made as functional ECO 4 on the routed database of release 1.3: its patches of the RTL,
model, bench and vector generator are in ``eco4/``, which make applies on top of ECO 2's patched
copy in a copy of its own, ``eco4/eco4_gates.tcl`` writes the gate change by register names on
the routed database, and the level ``chest_eco4`` (``signoff/chest_eco4.toml``) signs it off
with a ``[frozen]`` table that keeps ports, pins, pin order, outline, clock tree and placement
against release 1.3's final database, the six new flops, the clock repeater, the root buffer
that it drives and two moved cells listed by name. Before the change the flow's ECO stages read
up to 0.28 ns more setup slack than sign-off; ECO 4's stages restore the LEF's via resistance,
repair to a margin derived from the measured gap and take their last reading from sign-off's
own extraction, within 3 ps (*ECO 4 of chest*, section Timing correlation).

The current build of release 1.4 is **release 1.4.1**, tag ``release-1.4.1``, design files of
commit 02b9f59, run release-1.4.1. The first build (tag ``release-1.4``, run release-1.4,
commit f656eea) missed the own clock-network slew check: the ``core_clk`` port's net ran
unbuffered 1.2 mm into the tree's root buffer and read 244 ps at the slow corner against 240 ps.
Release 1.4.1 adds one clock repeater at the middle of that net in ECO 4's stage
(``eco4/eco4_clock_root.tcl``); the function, the ports and the gate change are release 1.4's,
and the ``core_clk`` mean arrival in sign-off is 64 ps later than release 1.3's at slow
(*ECO 4 of chest*, section Clock repeater; *frogmouth-chest integration*, section Release 1.4
views).

``make signoff RECORD=1`` from a clean clone of commit 02b9f59 (run release-1.4.1, 8,660 s on
four threads) rebuilt and signed off all five levels: **SIGNOFF PASS chest: 29 passed**,
**chest_eco1: 30**, **chest_eco2: 30**, **chest_eco3: 30** and **SIGNOFF PASS chest_eco4: 30
passed**, the four released final DEFs equal to their releases (``make check-released`` against
``runs/released_defs.sha256``), every own check passes on all five layouts, and ``make
signoff`` ended with exit 0. ``signoff run signoff/chest_eco4.toml --release`` on that build
ends in **SIGNOFF PASS chest_eco4: 31 passed; not applicable: rebuilt, levels, faults**, with no
sign-off check pending, ``make eco4-equivalence`` proves the final netlist equal to the patched
RTL, and ``make handoff`` builds and reads back every view of release 1.4.1. The record *ECO 4
of chest* gives the plan, the trials and the runs.

Targets of ECO 4. The run is release-1.4.1, built by ``make signoff RECORD=1`` from a clean
checkout of commit 02b9f59; release 1.3's figures come from its rebuilt ``chest_eco3`` level
in the same run, and the accuracy rows from the patched model's report, 1,000 bins a case.

.. list-table::
   :header-rows: 1
   :widths: 30 26 30 14

   * - Target
     - Limit
     - Measured
     - Source
   * - One antenna 20 dB down, sigma2 0, every position, seeds 1 to 5 and 6 to 10
     - no bin above 2, 95th percentile at most 0.35 on each draw
     - none above 2 (largest 1.13), 95th percentile 0.141 to 0.217 and 0.162 to 0.193
     - ``make eco4-accuracy``
   * - One antenna 40 dB down, sigma2 64, every position, both draws
     - 95th percentile at most 0.35, at most 2% above 0.5, none above 2
     - 0.260 to 0.276 and 0.266 to 0.300, 0.4 to 0.8% above 0.5, none above 2
     - ``make eco4-accuracy``
   * - One antenna 20 dB down, sigma2 64, every position, both draws
     - 95th percentile at most 0.1, at most 0.5% above 0.5
     - 0.079 to 0.085 and 0.077 to 0.083, none above 0.5
     - ``make eco4-accuracy``
   * - Negative-pivot channel of the ECO 1 worked cases
     - error at most 1
     - 0.571 (release 1.3: 66.7)
     - ``make eco4-worked-cases``
   * - Every other case of release 1.2's report
     - 95th percentile at most 1.1 times release 1.2's, share above 2 no higher
     - at most 1.03 times (strong antenna), share above 2 equal
     - ``make eco4-accuracy``
   * - Bit-exactness
     - bench on the patched RTL and the final netlist; equiv, rtl, gatesim; equivalence job
     - 11 bench runs pass on the RTL, the synthesized and the final netlist; equiv 6 of 6, rtl and gatesim pass; ``make eco4-equivalence`` EQUIVALENT
     - release-1.4.1, 02b9f59
   * - Throughput
     - ``inversion_lane_cycles`` at most 36,864
     - 18,342 x 2 = 36,684, unchanged
     - release-1.4.1, 02b9f59
   * - Timing correlation
     - ECO 4's stages within 50 ps of sign-off on the worst 100 endpoints, or the repair's margin derived from the gap
     - last reading on sign-off's extraction: 3 ps (setup) and 15 ps (hold) on release 1.3; repair margin 0.60 ns from the 0.24 ns gap of the repair rounds; on the release 1.4.1 layout the last reading is within 2 ps (setup) and 21 ps (hold), ``make eco4-correlation`` PASS
     - release-1.3 and release-1.4.1
   * - Setup and hold
     - setup at least +0.35 ns at slow, hold at least +0.05 ns at every corner
     - setup +0.437 ns, hold +0.085 ns (stage reading +0.437 and +0.085 ns)
     - release-1.4.1, 02b9f59
   * - Idle and training-only power
     - 15% and 40% of full load
     - 11.8% and 37.5% (idle 2.537, training 8.057, full 21.460 mW; release 1.3: 21.271 mW)
     - release-1.4.1, 02b9f59
   * - ``chest_eco4``
     - SIGNOFF PASS under ``--release`` with nothing pending, ``[frozen]`` passes, every own check passes
     - ``--release`` on the same build: SIGNOFF PASS chest_eco4: 31 passed; not applicable: rebuilt, levels, faults (frozen 7 of 7, lock and record pass), no sign-off check pending; the whole run gave SIGNOFF PASS chest_eco4: 30 passed; every own check passes (clock slew worst 213 ps at slow; tie check 1,114 ties, at most 8 pins, farthest 47.0 um; scan flush of nine chains, the longest 930); release-1.4 missed the clock slew at 244 ps, closed by the repeater
     - release-1.4.1, 02b9f59
   * - Released levels
     - ``chest`` to ``chest_eco3`` pass in the same run, final DEFs equal to runs release-1 to release-1.3
     - SIGNOFF PASS 29, 30, 30 and 30, own checks pass, each final DEF equal to its release's sum
     - release-1.4.1, 02b9f59
   * - Kit's extra DRC rules
     - no marker on the GDS of release 1.4
     - 0 markers in 862 rules (5,242 s on one core) on the GDS of trial eco4-e, whose DEF equals release-1.4.1's and whose GDS has the same digest without the stream's dates (release-1.4's: 0 markers, trial eco4-d)
     - a run of its own
   * - Hand-off
     - LEF pins equal to release 1.3's, ``make handoff`` builds the 1.4 views
     - ``make handoff`` built and read back every view (abstract, GDS, scan flush, SDC, 84 arcs within 2 ps); the LEF equals release 1.3's but for the antenna figures of three output pins and of ``core_clk``, which now ends at the repeater, and the pin list and both SDC files are equal; the ``core_clk`` mean arrival of the views is 92 ps later at slow
     - release-1.4.1, 02b9f59

Closed and open by release. Release 1.4 closes E2 (one weak antenna) and S8, and ECO 4's review
findings R1 to R11 are closed or accepted with their reasons; R3 (two weak antennas of very
different strength) and R4 (a weak antenna at position 0) are accepted and stated, and R11 (the
clock-network slew of the ``core_clk`` port's net) is closed by release 1.4.1. Release 1.3's A1
(the cell target) stays open (*frogmouth-chest design review*).

Release 1.3
-----------

Release 1.3 is release 1.2 with 6.27% less standard-cell area (*frogmouth-chest release
1.3*). Its RTL, bench, ports, pins and constraints are release 1.2's. The change was made as
ECO 3 on the routed database of release 1.2 by ``eco3/eco3.tcl``, which takes every decision
from the extraction of that database at the slow and fast corners: groups of up to eight
constant pins within 47.1 um share one tie cell (1,113 ties instead of 8,070), 681 repair
buffers, inverters and delay cells that setup, hold, slew and fanout no longer need are
removed, and the scan-enable tree is sized to its loads. The level ``chest_eco3``
(``signoff/chest_eco3.toml``) signs off the changed layout with a ``[frozen]`` table that
keeps ports, pins, pin order, outline, clock tree, placement and logic against release 1.2's
final database, the removed and moved cells listed by name. ``make signoff`` from a clean
checkout now rebuilds and signs off the four levels. In one such run from a clean checkout of
commit 81b64a9 (run release-1.3) all four levels pass, **SIGNOFF PASS chest: 29 passed**,
**SIGNOFF PASS chest_eco1: 30 passed**, **SIGNOFF PASS chest_eco2: 30 passed** and **SIGNOFF
PASS chest_eco3: 30 passed**, the first three with final DEFs equal byte for byte to those of
their releases, and so do all own checks on the four layouts. ``signoff run signoff/chest_eco3.toml --release`` on that build ends in **SIGNOFF PASS chest_eco3: 31 passed; not applicable: rebuilt, levels, faults**, with no sign-off check pending, and ``make handoff``
builds and reads back every view of release 1.3. The cell target (8,500 fewer) is missed by
874 after five trials and stands in ``tb/pending``. The record *ECO 3 of chest* gives the
plan, the trials and the runs.

Targets of ECO 3. The run is release-1.3, built by ``make signoff RECORD=1`` from a clean
checkout of commit 81b64a9; release 1.2's figures come from its rebuilt ``chest_eco2`` level
in the same run.

.. list-table::
   :header-rows: 1
   :widths: 30 26 30 14

   * - Target
     - Limit
     - Measured
     - Source
   * - Tie cells
     - at most 1,300, none over 8 pins, every pin within the stated distance
     - 1,113 ties for 8,071 pins, at most 8 each, farthest pin 47.0 um against the stated 47.1 um (``make eco3-tie-check``)
     - release-1.3, 81b64a9
   * - Standard-cell area without fill
     - at least 6% below release 1.2's (1,032,749 um2)
     - 968,008 um2, 6.27% below
     - release-1.3, 81b64a9
   * - Standard cells without fill
     - at least 8,500 fewer than release 1.2's 65,961
     - 58,335, 7,626 fewer: **missed**, listed in ``tb/pending``
     - release-1.3, 81b64a9
   * - Full-load standard-cell power
     - below release 1.2's, with the change of each group
     - 21.271 mW against 21.310 mW: sequential +0.04, combinational -0.08, clock 0 mW
     - release-1.3, 81b64a9
   * - Idle and training-only power
     - 15% and 40% of full load
     - 11.7% and 37.7% (idle 2.496 mW, training 8.015 mW)
     - release-1.3, 81b64a9
   * - Setup and hold
     - setup at least +0.35 ns at slow, hold at least +0.05 ns at every corner
     - setup +0.436 ns, hold +0.085 ns
     - release-1.3, 81b64a9
   * - Function
     - equiv, rtl and gatesim pass, the bench passes on the final netlist, the netlist proved equal to release 1.2's patched RTL
     - equiv 6 of 6, rtl, gatesim and the bench pass; ``make eco3-equivalence`` EQUIVALENT
     - release-1.3, 81b64a9
   * - ``chest_eco3``
     - SIGNOFF PASS under ``--release`` with nothing pending, ``[frozen]`` passes, every own check passes
     - ``--release`` on the same build: SIGNOFF PASS chest_eco3: 31 passed; not applicable: rebuilt, levels, faults (frozen 8 of 8, lock and record pass); no sign-off check is pending, ``tb/pending`` holds only the project's own row of the cell target, and ``signoff/pending`` does not exist. The whole run of ``make signoff`` gave SIGNOFF PASS chest_eco3: 30 passed (frozen 8 of 8, logic kept), and every own check passed
     - release-1.3, 81b64a9
   * - Released levels in the same run
     - ``chest``, ``chest_eco1`` and ``chest_eco2`` pass, final DEFs equal to runs release-1, release-1.1 and release-1.2
     - SIGNOFF PASS chest (29 passed), chest_eco1 (30) and chest_eco2 (30), own checks pass; the three final DEFs equal byte for byte (196e94d2…, dfd37e51…, bed3d5bc…)
     - release-1.3, 81b64a9
   * - Kit's extra DRC rules
     - no marker on the GDS of release 1.3
     - 0 markers in 862 rules (5,058 s on one core), on the GDS of trial eco3-e, which equals release-1.3's but for the stream's dates
     - a run of its own
   * - Hand-off
     - LEF pins equal to release 1.2's, ``make handoff`` builds the 1.3 views
     - ``make handoff`` built and read back every view; the LEF equals release 1.2's but for six antenna figures, the pin list and shift SDC are equal, and the 84 port arcs move by 60 ps at most
     - release-1.3, 81b64a9

Closed and open by release. Release 1.3 changes no function, so E2 stays open and the
findings of releases 1.1 and 1.2 stand as they were. ECO 3's review findings A2 to A11 are
closed or accepted with their reasons, and A1 (the cell target) is open (*frogmouth-chest
design review*).


Release 1.2
-----------

Release 1.2 scales the solve to a reference shift, the rounded mean of the largest and the
smallest reciprocal shift of each bin, so that a silent transmit antenna no longer costs the
other antennas their precision (*frogmouth-chest release 1.2*). A bin with one silent antenna
had a weight error of 1.0 at the 95th percentile in release 1.1 and has 0.032 now. The change
was made as functional ECO 2 on the routed database of release 1.1: its patches of the RTL,
model, bench, vector generator and schedule generator are in ``eco2/``, which make applies on
top of ECO 1's patched copy in a copy of its own, and the level ``chest_eco2``
(``signoff/chest_eco2.toml``) signs off the changed layout with a ``[frozen]`` table whose
start is release 1.1's final database. The scale step is issued four rows after the last
reciprocal result and its paths have four cycles (``constraints/scale_step.sdc``), which an
assertion in the reciprocal unit backs in every bench run. ``make signoff`` from a clean
checkout rebuilds release 1.0's layout, applies ECO 1 and then ECO 2, and signs off the three
levels, each followed by the own checks on its layout and each level's sign-off running beside
the next level's layout. In one such run from a clean checkout of commit facc407 (run
release-1.2, 93 minutes) all three levels pass, **SIGNOFF PASS chest: 29 passed**, **SIGNOFF PASS chest_eco1: 30 passed** and **SIGNOFF PASS chest_eco2: 30 passed**, and so do all own checks on the three layouts. ``signoff run signoff/chest_eco2.toml
--release`` on that build ends in **SIGNOFF PASS chest_eco2: 31 passed; not applicable: rebuilt, levels, faults**, with nothing pending, and ``make handoff``
builds and reads back every view of release 1.2. The record *ECO 2 of chest* gives the runs.

Targets of ECO 2. The run is release-1.2, built by ``make signoff RECORD=1`` from a clean
checkout of commit facc407; the accuracy rows come from the patched model's accuracy report at
1,000 bins a case (200 for each seed).

.. list-table::
   :header-rows: 1
   :widths: 30 26 30 14

   * - Target
     - Limit
     - Measured
     - Source
   * - One silent transmit antenna, at every position (seeds 1 to 5)
     - 95th percentile at most 0.1, at most 1% of bins above 0.5
     - 0.031 to 0.032, 0% (release 1.1: 1.00 to 1.02, 88 to 91%)
     - accuracy report
   * - Transmit antennas 1 and 3 silent
     - 95th percentile at most 0.1, at most 1% of bins above 0.5
     - 0.034, 0% (release 1.1: 1.00, 94.4%)
     - accuracy report
   * - One antenna 20 dB down, every position, seeds 1 to 5 and 6 to 10
     - 95th percentile at most 0.2, at most 2% above 0.5, on each draw
     - 0.051 to 0.112 and 0% to 1.0% (seeds 1 to 5); 0.051 to 0.104 and 0% to 0.7% (seeds 6 to 10)
     - accuracy report
   * - Every case of release 1.1's report
     - 95th percentile at most 1.1 times release 1.1's
     - 0.61 to 0.97 times (the strong antenna the closest, 0.160 against 0.165)
     - accuracy report
   * - One antenna 40 dB down; one antenna 20 dB down at sigma2 0
     - measured, no worse than release 1.1 at the 95th percentile and in the share above 2
     - 0.693 and 0.6% above 2 (release 1.1: 3.61, 19.1%); 0.358 and 1.0% (release 1.1: 0.391, 1.0%)
     - accuracy report
   * - Bit-exactness
     - the bench passes on the patched RTL and on the ECO's final netlist
     - the ten bench runs pass on the patched RTL, and on the synthesized and the final netlist (gatesim, 20 of 20); equiv 6 of 6, rtl 7 of 7 (513 of 24,849 points on random cycles), and ``make eco2-equivalence`` proves it
     - release-1.2, facc407
   * - Throughput
     - ``inversion_lane_cycles`` unchanged, within 36,864
     - 36,684 (18,342 x 2), as in releases 1.0 and 1.1
     - release-1.2, facc407
   * - ``chest_eco2`` with the release bars
     - SIGNOFF PASS, nothing pending, ``[frozen]`` passes
     - ``--release`` on the same build: SIGNOFF PASS chest_eco2: 31 passed; not applicable: rebuilt, levels, faults (frozen 7 of 7, lock and record pass); ``signoff/pending`` has no row. The whole run of ``make signoff`` gave SIGNOFF PASS chest_eco2: 30 passed
     - release-1.2, facc407
   * - Setup and hold
     - setup at least +0.35 ns at slow, hold at least +0.05 ns
     - setup +0.439 ns, hold +0.088 ns (release-1.1: +0.438 and +0.088)
     - release-1.2, facc407
   * - Idle and training-only power
     - 15% and 40% of full load
     - 11.7% and 37.6% (idle 2.495 mW, training 8.019 mW, full 21.310 mW, extracted; release-1.1: 11.7% and 37.7%)
     - release-1.2, facc407
   * - Released levels in the same run
     - ``chest`` and ``chest_eco1`` pass, final DEFs equal to runs release-1 and release-1.1
     - SIGNOFF PASS chest (29 passed) and chest_eco1 (30 passed), own checks pass; both final DEFs equal byte for byte to those of runs release-1 and release-1.1
     - release-1.2, facc407
   * - Kit's extra DRC rules
     - no marker on the GDS of release 1.1 and of release 1.2
     - 0 markers in 862 rules on each (release 1.1: 6,141 s on one core; release 1.2: 6,573 s)
     - runs of their own on the GDS of release-1.1 and release-1.2
   * - Frozen against release 1.1's database
     - ports, pins, pin order, outline, clock tree and placement but for listed cells
     - 322 cells added, 7 removed (listed), 7 resized, 40 moved by the repair (listed), 856 nets routed again
     - release-1.2, facc407

Closed and open by release. Release 1.2 closes E3 (the common reciprocal scale) and E1 (the
20 dB target at every position, now met with a margin of 1.56 or more); E2 (a negative pivot
at sigma2 = 0, clamped to 1) stays open in every release, and ECO 2's own findings S2, S4, S5,
S8, S9 and S10 are accepted with their reasons (*frogmouth-chest design review*). Release 1.1
closed the 20 dB case of release 1.0 and left E1, E2 and E3 open. Release 1.0's open items are
listed under Known weaknesses in the README.

Release 1.1
-----------

Release 1.1 widens the range of L so that a bin with one transmit antenna about 20 dB below
the others gets usable weights (*frogmouth-chest release 1.1*). L is held in Q11 instead of
Q12, and the shifts that consume it move by one bit. The change was made as functional ECO 1
on the routed database of release 1.0: the RTL, model, bench and vector changes are patches
in ``eco/``, which make applies to a copy in the build folder, and the level ``chest_eco1``
(``signoff/chest_eco1.toml``) signs off the changed layout against the locked limits, with a
``[frozen]`` table whose start is the release database. ``make signoff`` from a clean checkout
rebuilds release 1.0's layout (its final DEF equal byte for byte to run release-1's), signs
it off as ``chest``, applies the ECO and signs off ``chest_eco1``, each followed by the own
checks on its layout. In one such run from a clean checkout of commit 7260a1d both levels
pass and so do all own checks on both layouts; ``signoff run signoff/chest_eco1.toml
--release`` on that build ends in **SIGNOFF PASS chest_eco1: 31 passed; not applicable:
rebuilt, levels, faults**, with nothing pending, and ``make eco-handoff ECO_RUN=release-1.1``
builds and reads back every view of release 1.1. The record *ECO 1 of chest* gives the runs.

Targets of ECO 1. The run is release-1.1, built by ``make signoff RECORD=1`` from a clean
checkout of commit 7260a1d; the accuracy rows come from the patched model's accuracy report.

.. list-table::
   :header-rows: 1
   :widths: 30 26 30 14

   * - Target
     - Limit
     - Measured
     - Source
   * - One transmit antenna 20 dB down (1,000 bins, seeds 1 to 5)
     - 95th percentile at most 0.2, at most 2% of bins above 0.5
     - 0.146 and 1.0% (release 1.0: 0.700 and 10.9%)
     - accuracy report
   * - Every other case of the report
     - 95th percentile at most 1.5 times release 1.0's
     - 1.07 to 1.41 times (low sigma2 the most)
     - accuracy report
   * - Bit-exactness
     - the bench passes on the patched RTL and on the ECO's final netlist
     - the nine bench runs pass on the patched RTL, and on the synthesized and the final netlist (gatesim, 18 of 18); equiv 6 of 6, rtl 7 of 7 (513 of 24,849 points on random cycles), and ``make eco-equivalence`` proves it
     - release-1.1, 7260a1d
   * - ``chest_eco1`` with the release bars
     - SIGNOFF PASS, nothing pending, ``[frozen]`` passes
     - ``--release`` on the same build: SIGNOFF PASS chest_eco1: 31 passed; not applicable: rebuilt, levels, faults (frozen 7 of 7); ``signoff/pending`` has no row. The whole run of ``make signoff`` gave SIGNOFF PASS chest_eco1: 30 passed
     - release-1.1, 7260a1d
   * - Setup and hold against release-1
     - setup at least +0.35 ns at slow, hold at least +0.05 ns
     - setup +0.438 ns, hold +0.088 ns (release-1: +0.457 and +0.088)
     - release-1.1, 7260a1d
   * - Idle and training-only power
     - 15% and 40% of full load
     - 11.7% and 37.7% (idle 2.494 mW, training 8.018 mW, full 21.240 mW, extracted; release-1: 12.1% and 39.0%)
     - release-1.1, 7260a1d
   * - Release level in the same run
     - ``chest`` gives SIGNOFF PASS
     - SIGNOFF PASS chest: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       (record is written by this run); own checks pass
     - release-1.1, 7260a1d
   * - Frozen against the release database
     - ports, pins, pin order, outline, clock tree and placement but for listed cells
     - 1,890 cells added, 224 removed (listed), 85 resized, 187 moved by at most 5.28 um (listed),
       5,271 nets routed again
     - release-1.1, 7260a1d


Release 1.0
-----------

Release 1.0 is the block handed to chip integration, described in *frogmouth-chest release
1.0*. Its layout is run release-1, built from a clean checkout of commit 67d4df9 with
``make signoff RECORD=1``. The whole sign-off ends in **SIGNOFF PASS** (28 checks passed; lock,
frozen, rebuilt, levels, faults and record not applicable, the lock because that checkout lay
where no lock is), and the own checks pass with none N/A. The sign-off with the release bars,
``signoff run signoff/chest.toml --release`` on the same build, ends in **SIGNOFF PASS chest:
30 passed; not applicable: frozen, rebuilt, levels, faults**, with nothing in
``signoff/pending``. The kit's extra DRC rules, which a release of over 10,000 cells leaves
out, ran once on the release GDS in a run of their own and found no marker. The record
*Release 1.0 of chest* gives the report lines and a before-and-after table of each item closed
for the release. ``make handoff`` builds the hand-off views from the release layout, as
*frogmouth-chest integration* describes.

The RTL is frozen at commit b600c07, with one change since (commit 7728596): the four-state
reset check on the final netlist found ``det_req_ready`` and ``det_pass_done`` unknown after
clearing, because the core copied the ring's unreset pass toggle into its reference before the
ring's default transfer reloaded the toggle from it. The core now takes the toggle in the last
cycle of clearing (record *Reset state of the netlist*). The outline is fixed with the freeze:
die 3,432.00 x 858.06 um (2,944,862 um2), core 3,416.64 x 842.94 um, 52.0% starting utilization.

Closed for the release: the port-register window is one figure, 0.5 ns, derived from the port
budgets; scan enable is timed in ``shift`` through a tree of its own; both modes bound the
clock network's slew at 240 ps and data slew at 1.5 ns; the reset check runs on the final
netlist; the repair cells no longer crowd the weight channel mouths, and the build needs no
congestion allowance.

Targets of release 1.0
----------------------

The table below is release 1.0's. Its figures come from the whole sign-off run of ``make
signoff RECORD=1`` on release-1 (commit 67d4df9) and from the own checks on the same layout, unless the source says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 28 22 32 18

   * - Target
     - Limit
     - Measured
     - Source
   * - Core clock, slow 1.08 V 125 C
     - 7.14 ns, no negative slack
     - setup slack +0.457 ns at slow (sign-off), +0.653 ns in the route stage
     - release-1, 67d4df9
   * - Hold, every corner and mode
     - no negative slack
     - hold slack +0.088 ns, the worst of both modes and three corners (sign-off)
     - release-1, 67d4df9
   * - Routing, DRC, LVS, antennas
     - clean
     - detailed route 0 violations; sign-off routing, DRC (590 rules), LVS and antennas pass; the kit's extra rules 0 markers
     - release-1, 67d4df9
   * - Clocks
     - port registers within 0.5 ns of the mean, clock-pin slew 150 ps at typical
     - port skew 0.390 ns at slow, 0.258 ns typical, 0.181 ns fast; clock-pin slew at most 96 ps at typical
     - release-1, 67d4df9
   * - Clock-network slew (constraints)
     - 240 ps on every clock pin, every corner
     - at most 212 ps at slow, 146 ps typical, 124 ps fast (``make check-clock-slew``)
     - release-1, 67d4df9
   * - Port-register offsets after the clock tree
     - 0.5 ns from the mean (specification, section Clocking)
     - 189 port registers, worst -0.230 ns at slow (``make clock-offsets``)
     - release-1, 67d4df9
   * - Scan enable in ``shift``
     - timed at 40 ns, slow and fast
     - setup slack 16.1 ns at slow, hold slack 0.539 ns at fast; insertion 1.590 to 2.725 ns at slow (``make scan-enable``)
     - run r8a, equal to release-1
   * - Static IR drop
     - 3% per rail
     - 0.047% on VDD and 0.053% on VSS, static with ideal supplies on the TopMetal1 pins
     - release-1, 67d4df9
   * - Idle and training-only power
     - 15% and 40% of full load (typical)
     - 12.1% and 39.0% (idle 2.488 mW, training 8.012 mW, full 20.542 mW, extracted)
     - ``make check-power`` on release-1
   * - Reset state
     - no control output unknown after reset
     - 0 unknown in 3,571 samples on the RTL and on the final netlist
     - release-1, 67d4df9
   * - Global route
     - no allowance needed
     - 448 tracks over the reserve-adjusted capacity, none short of tracks; no allowance
     - release-1, 67d4df9
   * - Throughput (``inversion_cycles`` x ``lanes``)
     - at most 36,864
     - 18,342 x 2 = 36,684
     - bench workload, release-1 sign-off
   * - Lanes
     - 2 to 4, nearest 31,000 cells
     - 2 (48,318 cells; 3 lanes gave 56,746)
     - synth-2, 29109c9
   * - Cells (planned size)
     - estimate 31,000, ceiling 62,000
     - 47,976 synthesized, 45,261 logic cells as sign-off counts them, 63,980 placed (8,070 of them ties)
     - release-1, 67d4df9
   * - Outline
     - 4:1, 52% starting utilization, die at most 2,944,862 um2
     - die 3,432.00 x 858.06 um (2,944,862 um2), core 3,416.64 x 842.94 um, 52.0% at the start, 61.0% final
     - release-1, 67d4df9
   * - Bench, coverage, mutants
     - every run passes, 90% lines and branches, 85% of 30 and 70% of 20 mutants
     - 7 runs pass, 98.6% lines and 95.9% branches, 28 of 30 and 17 of 20
     - release-1 sign-off
   * - Gate-level bench, equivalence, RTL match
     - pass
     - pass on the routed netlist (514 of 24,849 compare points on 20,000 random cycles)
     - release-1 sign-off

The block is flat, so its own timing is the whole timing of the level; there is no hierarchy to
time across.
