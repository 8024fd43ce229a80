ECO 4 of chest
==============

ECO 4 factors each bin in an antenna order of its own, with the transmit antennas whose
normalized Gram diagonal is below 1024 last, so that a weak antenna no longer saturates L
(*frogmouth-chest specification*, section Factorization). It was made on the routed database
of release 1.3 as the level ``chest_eco4``. Run release-1.4 was its first layout, and run
release-1.4.1, which adds a clock repeater on the ``core_clk`` port's net, is its current one.
In each, ``make signoff`` rebuilt release 1.0's layout from a clean checkout, applied ECO 1,
ECO 2, ECO 3 and ECO 4 to it, and signed off the five levels.

Timing correlation
------------------

Before the ECO, ``eco4/correlation.tcl`` dumped every endpoint's slack of the rebuilt release
1.3 database (run release-1.3) as the flow's ECO stages read it, and ``eco4/correlation.py``
compared the 100 worst setup endpoints at the slow corner and the 100 worst hold endpoints at
the fast corner with sign-off's own lists (``timing/func/*/sta.tsv``, whose worst values equal
the report's +0.436 and +0.085 ns).

=================================================  ======  ========  ========  ===========  ==========
Reading                                            Check   Sign-off  Reading   Largest gap  Mean gap
=================================================  ======  ========  ========  ===========  ==========
Released ECO stages (flow extraction)              setup   +0.436    +0.670    0.281        0.207
Released ECO stages (flow extraction)              hold    +0.085    +0.098    0.028        0.013
ECO 4's stage reading (sign-off's extraction)      setup   +0.436    +0.436    0.003        0.001
ECO 4's stage reading (sign-off's extraction)      hold    +0.085    +0.085    0.015        0.000
ECO 4's repair rounds (flow extraction, LEF vias)  setup   +0.436    +0.615    0.237        0.173
ECO 4's repair rounds (flow extraction, LEF vias)  hold    +0.085    +0.098    0.025        0.009
=================================================  ======  ========  ========  ===========  ==========

Gaps are in ns, flow minus sign-off, over the same endpoints. Both extractions use the same
rules file. The gap has three causes:

* Sign-off extracts once at nominal and writes each corner's SPEF with its capacitance unit
  scaled by 1.12 (slow) and 0.88 (fast), while the flow reads nominal capacitance at both
  corners (590.0 pF over all nets against sign-off's 646.4 pF at slow). Sign-off's own nominal
  SPEF read at both corners gives +0.686 ns, close to the flow's +0.670 ns.
* The platform's wire script, which the stages source, sets the cut layers to a tenth of the
  technology LEF's resistance (2 against 20 ohm a cut on Via1 to Via4). Total wire resistance
  was 2.64 Mohm in the flow against 11.53 Mohm in sign-off.
* The router's extraction books up to 14% more capacitance on nets under 2 fF. With vias and
  corner factors corrected this still leaves 0.10 ns on a 25-stage path, so no setting of the
  router's extraction comes within 50 ps.

ECO 4's stages therefore do both. The repair stage (``eco4/eco4_repair.tcl``) restores the
LEF's via resistance and repairs on the router's extraction to a margin derived from the
measured gap: setup to 0.60 ns (0.36 ns at sign-off plus the 0.24 ns gap) and hold to 0.05 ns.
A hold aim of 0.08 ns (0.05 plus the 0.03 ns gap) was tried first and put 198 buffers on scan
paths that sign-off already read at 0.085 ns or more, so hold keeps the released stages'
margin, and the stage's last reading shows what is left. That reading is taken on sign-off's
own extraction of the stage's DEF (``flow/eco4_parasitics.tcl`` and ``flow/eco4_extract.tcl``:
the same rules, LEF vias and corner factors), which came within 3 ps (setup) and 15 ps (hold)
of sign-off on the 200 endpoints. The released levels' stages are unchanged.

After the ECO, ``make eco4-correlation`` on the release 1.4 build compared the stage's reading
(sign-off's extraction of the final DEF, read in the router) with sign-off's own lists of the
same layout: the 100 worst setup endpoints at slow within 2 ps (worst +0.437 ns in both) and
the 100 worst hold endpoints at fast within 21 ps (worst +0.085 ns in both), PASS against the
limit of 50 ps.


Logic change
------------

The RTL patch (``eco4/rtl.patch``) adds the weak flags beside the register file, the held flags
``order_weak`` and the order decode in the sequencer, the steering of the schedule row's factor,
solve, weight-buffer and reciprocal indices before the control register, the register
``recip_column`` that keeps the reciprocal's results in factor order, and the saturated
conjugate copy into the upper triangle of the factor matrix at the slot boundary. No port,
schedule row, latency or clock gate changes, and bins without a weak antenna keep release 1.3's
weights bit for bit.

``eco4/eco4_gates.tcl`` writes the change gate by gate on the routed database. It finds every
existing cell by its register or instance name from the RTL and the pin it drives, so it names
no generated cell of the old netlist, and each new cell drives a net of its own. Every changed
register input is an exact patch: the 30 steered control bits take a 4:1 mux of the order,
selected by their old input, and the order is held at zero outside RUN so that an idle row
stays all zero. The 192 data inputs of the six upper entries take a 2:1 mux of the copy at the
boundary, and their clock gate enables an OR with it. The six new flops are scan flops with
reset, clocked and reset from the nearest leaves of the control register's trees that have
room under the fanout limit of eight, and stitched into chain 2 in front of ``control[104]``.

=========================  ======  =========================================================
Group                      Cells   Content
=========================  ======  =========================================================
boundary buffers           2       root of the copy selects and the flag selects
weak flags                 12      diagonal bits 15 to 10 all zero, four antennas
held flags                 9       four flops, their 2:1 hold muxes, the RUN decode
order decode               77      16 literal buffers and inverters, the minimal sums of the
                                   eight order bits, their RUN gates and copies
steered entries            31      30 4:1 muxes and one tie for selects held constant
reciprocal column          2       two flops
scan enable                1       a buffer of the new flops on the nearest tree net with room
upper entries, six         94      per entry: four select copies and one root, the enable OR,
                           each    a nibble prefix of the lower bits of Q, 15 XORs, the
                                   saturation and 32 data muxes
=========================  ======  =========================================================

No group has more than 100 cells. The first form of the negation was a ripple of fifteen
all-lower-bits-zero gates (a few cells fewer), which missed the cycle by 2.84 ns on the slow
corner, since the gates spread over the register file's rows; the nibble prefix is four gates
deep. The order decode could shrink with a table of the 16 masks in 4:1 muxes, which needs
constant inputs and brings no speed the path needs. The gate script checks that no net it
touches passes eight loads and lists the constant pins that it takes off shared ties.
``make eco4-equivalence`` proved the final netlist equal to the patched RTL (EQUIVALENT), and
sign-off's equiv and rtl checks pass on it.

Layout change
-------------

``eco4/eco4.tcl`` is the functional ECO stage of the earlier ECOs with this gate script. A
cell that feeds a register starts on it, the others at the mean of the cells they connect to,
leaving out nets of more than 16 pins (clock, reset and scan enable). The cells were legalized
with every other cell locked (largest move 37.8 um), and the placed DEF was drawn before
routing:

.. image:: eco4_region.png
   :width: 700

The picture shows x 1,000 to 2,150 um and y 300 to 900 um of the placed layout with the ECO's
cells highlighted (run release-1.4). The copy logic of the six upper entries lies along the register
file's factor rows at the north, beside the flops it feeds, and the flags, the order decode and
the steering muxes stand beside the control register at the centre, which the schedule ROM
feeds. The clock leaves first chosen by load alone lay up to 600 um from the new flops and
broke the clock slew limit (250 ps against 150 ps at the typical corner, trial eco4-dev); the
nearest leaves with room pass it.

The changed nets (1,151) were routed again with 0 violations. The repair on extracted wires
added 31 hold buffers, resized 25 cells (12 of them up a drive strength, four into delay cells)
and moved four unchanged cells, which the ``[frozen]`` table lists with the six new flops
(``eco4/frozen_except.py``, checked against the committed list on every rebuild). The stage's
last reading, on sign-off's extraction, was +0.437 ns of setup at slow and +0.085 ns of hold,
as sign-off then read. The scan chains of the final netlist are traced by
``eco4/scan_chains.py``, which reproduces release 1.3's list from its netlist and fails on a
cut chain: chain 2 holds 930 flops, the others are unchanged.

The trials of the change, in the order they ran, on the rebuilt release 1.3 database:

==========  ==================================================  ====================================
Trial       Change                                              Result
==========  ==================================================  ====================================
eco4-a      ripple negation, repair to 0.65 / 0.08 ns           -2.835 ns at slow on the copy path
eco4-b      nibble prefix, repair to 0.65 / 0.08 ns             +0.500 / +0.085 ns; 198 hold buffers
                                                                on scan paths, 195 cells resized
eco4-c      repair to 0.60 / 0.05 ns                            +0.434 / +0.085 ns; whole sign-off
                                                                passes but clocks (leaf slew 250 ps)
eco4-d      clock and reset leaves by distance                  +0.437 / +0.085 ns; frozen, clocks,
                                                                slack, electrical pass; DEF equal
                                                                to release-1.4's
eco4-e      clock repeater on the ``core_clk`` port's net        +0.437 / +0.085 ns; own clock slew
            (section Clock repeater)                            213 ps; DEF equal to
                                                                release-1.4.1's
==========  ==================================================  ====================================

Sign-off
--------

``make signoff RECORD=1`` ran from a clean clone of commit f656eea beside the lock, in 9,669 s
on four threads for the whole of it (each level's sign-off beside the next level's layout). Each
released level's final DEF was compared with ``runs/released_defs.sha256`` as it was built.

::

   make signoff RECORD=1 (commit f656eea)
   released: chest final DEF equals run release-1 (196e94d2…)
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks: PASS
   released: chest_eco1 final DEF equals run release-1.1 (dfd37e51…)
   SIGNOFF PASS chest_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks: PASS
   released: chest_eco2 final DEF equals run release-1.2 (bed3d5bc…)
   SIGNOFF PASS chest_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks: PASS
   released: chest_eco3 final DEF equals run release-1.3 (d688c1e4…)
   SIGNOFF PASS chest_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks: PASS
   SIGNOFF PASS chest_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
   FAIL clock slew: 2 of 6 corner and mode runs fail, worst 244 ps (slow/func)
   own checks: FAIL check-clock-slew
   signoff: a level or its own checks failed
   exit 2 after 9669 s

::

   signoff run signoff/chest_eco4.toml --release (same build, same clone pulled to 4252179)
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 272 s
   PASS  rtl          7 of 7 items passed, 1531 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS chest_eco4: 31 passed; not applicable: rebuilt, levels, faults
   exit 0 after 1542 s

::

   make eco4-equivalence (same build)
   Verdict: EQUIVALENT (exit 0)

Lines from the ECO 4 level's report:

========================  ===============================================================
Check                     Figure
========================  ===============================================================
frozen                    7 of 7: ports, pins, pin order and outline unchanged; clock
                          tree and placement change only the 6 and 4 listed cells
slack                     setup +0.437 ns (func, slow), hold +0.085 ns (fast)
equiv, rtl, gatesim       equiv 6 of 6 against the synthesis of the patched RTL; rtl and
                          gatesim pass; the 11 bench runs pass on the RTL, the synthesized
                          and the final netlist
bench, coverage, mutants  11 runs; 98.8% of lines, 96.1% of branches; 28 of 30 and 17 of
                          20 mutants caught, the five survivors of release 1.2
routing, drc, lvs         0 violations, 0 markers, LVS clean, 0 antenna faults
clocks, electrical        16 of 16 (port skew 0.392 ns at slow, clock-pin slew 103 ps at
                          typical) and 19 of 19
========================  ===============================================================

The own checks on the ECO 4 layout passed but one: outline (layout utilization 59.8%),
port-register offsets (worst -0.319 ns at slow), scan enable (worst slew 0.800 ns at slow), the
scan flush of all nine chains from the traced list (longest 930), the four-state reset check
on the patched RTL and on the final netlist (0 unknown), the power windows, and the tie check
(1,114 ties for 8,075 constant pins, at most 8 each, farthest 47.0 um), whose pin list is ECO
3's with the four pins that ECO 4 took off a shared tie and the eight it put on its own. The
clock-network slew check failed at the ``core_clk`` port's net (below).

Figures before and after
------------------------

======================================  =============  =============  =============
Figure                                  release-1.3    release-1.4    release-1.4.1
======================================  =============  =============  =============
Setup slack, slow (sign-off)            +0.436 ns      +0.437 ns      +0.437 ns
Hold slack, all corners (sign-off)      +0.085 ns      +0.085 ns      +0.085 ns
Setup slack, stage's last reading       +0.669 ns      +0.437 ns      +0.437 ns
Cells added / resized / moved           -              729 / 25 / 4   728 / 17 / 2
Standard cells, area without fill       58,335,        59,064,        59,063,
                                        968,008 um2    978,196 um2    978,207 um2
Layout utilization                      59.5%          59.8%          59.8%
Full-load power, standard cells         21.271 mW      21.419 mW      21.460 mW
Idle / training-only power (of full)    11.7%, 37.7%   11.7%, 37.4%   11.8%, 37.5%
Port-register offsets, slow (own)       -0.319 ns      -0.319 ns      -0.319 ns
Clock-network slew, slow (own)          212 ps         244 ps (LEF    213 ps
                                                       vias)
``core_clk`` mean arrival, slow         1.975 ns       1.977 ns       2.039 ns
(sign-off)
Weight error, one antenna 40 dB down,   1.49, 16.5%    0.272, 0.7%    0.272, 0.7%
position 0 (p95, share above 0.5)
E2 negative-pivot channel               66.7           0.571          0.571
Synthesized cells                       48,454         48,859         48,859
======================================  =============  =============  =============

The stage's reading of release 1.3 was the released stages' flow extraction; release 1.4's
is sign-off's extraction. The weight errors come from the accuracy report, 1,000 bins a case,
seeds 1 to 5.

Clock repeater (release 1.4.1)
------------------------------

Run release-1.4 missed one own check: the ``core_clk`` port's net, which ran unbuffered about
1.2 mm from the west edge into ``clkbuf_0_core_clk``, read 244 ps at the slow corner against
the constraints' clock-path limit of 240 ps (section Not run or open of that run, kept below).
The route runs on Metal5 between correlation banks 1 and 2 and drops to Metal4 and back a
dozen times on its way, so that its 32 via cuts (24 of them Via4), at the LEF's 20 ohm a cut,
carry about 0.64 kohm of the net's 1.21 kohm. The wire's own RC term grows with the square of its
length, so ``eco4/eco4_clock_root.tcl`` cuts the net in two at the middle of the path rather
than strengthening its driver, which the constraints fix at an ``sg13g2_buf_8``:

* It finds the port's net and its loads by query: the tree's root buffer and its antenna
  diode, and fails unless the root is the only load but diodes.
* It adds ``eco4_clock_root``, an ``sg13g2_buf_16`` like the tree's root and trunk, at the
  middle of the Manhattan path from the port pin to the root's input (617 um along, at x
  617.1, y 429.2 um, in the channel between correlation banks 1 and 2), and gives its output
  net the port net's clock use and non-default rule (``CTS_NDR_0``, double spacing).
* It moves the root buffer and the diode to the repeater's output, hands the repeater to the
  legalization of the gate change's cells (it landed at x 611.0, y 427.1 um) and routes both
  nets again with the changed nets of the gate script. The routes' antenna check found no
  fault, so the port's half needs no diode.
* It writes the repeater and the rewired root buffer to ``eco4_clock_cells.txt``, from which
  ``eco4/frozen_except.py`` lists both in the ``[frozen]`` exceptions: sign-off's frozen clock
  tree reported exactly these two (the root buffer unmoved, its input on the repeater's net),
  and the script fails on a list that names an existing cell as added.

.. image:: eco4_clock_root.png
   :width: 700

The picture (``make eco4-clock-picture``, run release-1.4.1) shows the whole die with the SRAMs'
outlines: the port's net from the west edge to the repeater, the repeater's net to the root
buffer at x 1,004 um, and the root's net east to the tree's first branch.

Trial eco4-e ran the two stages on the rebuilt release 1.3 database of run release-1.4, and a
second run of both stages wrote its final DEF again byte for byte; run release-1.4.1 rebuilt
the same final DEF (54c36a27…) from a clean clone. On sign-off's own SPEF of the layout at the
slow corner, read in OpenSTA with ``func.sdc`` (release-1.4's first record gave 254 ps for the
root's input by another reading):

======================================  ==============  ==============
Pin                                     release-1.4     eco4-e
======================================  ==============  ==============
``eco4_clock_root/A`` slew              -               142 ps
``clkbuf_0_core_clk/A`` slew            258 ps          99 ps
``clkbuf_0_core_clk/X`` arrival         404 ps          473 ps
``core_clk`` mean arrival (sign-off)    1.977 ns        2.039 ns
======================================  ==============  ==============

The own clock-slew check passed at every corner and mode: worst 213 ps at slow (the root of
the normalizer's gated tree, as in release 1.3), 165 ps at typical and 155 ps at fast. Against
release 1.3, the repair on extracted wires now leaves 29 hold buffers, 17 resized cells and 2
moved cells (release-1.4: 31, 25 and 4), and setup and hold stay +0.437 and +0.085 ns. The
repeater adds its own delay to the tree: the ``core_clk`` mean arrival that the port budgets
use rises by 62, 38 and 26 ps at the slow, typical and fast corners against release-1.4, and
the port budgets, which are given against it, follow.
Partial sign-off runs of the trial's layout passed frozen (7 of 7), placement, timing
(slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics), routing,
antenna, lvs, power, ir, equiv and rtl. The kit's extra DRC rules ran on the trial's GDS, whose
digest without the stream's dates equals release-1.4.1's (``eco3/gds_digest.py``: 36c4397b…),
in a run of their own on one core (``signoff run -j 1 signoff/chest_extra.toml --only drc`` with
the trial's folder as build): 862 rules, 0 markers, 5,242 s.

``make signoff RECORD=1`` ran from a clean clone of commit 02b9f59 in 8,660 s on four threads
(run release-1.4.1):

::

   make signoff RECORD=1 (commit 02b9f59)
   released: chest final DEF equals run release-1 (196e94d2…)
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks: PASS
   released: chest_eco1 final DEF equals run release-1.1 (dfd37e51…)
   SIGNOFF PASS chest_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks: PASS
   released: chest_eco2 final DEF equals run release-1.2 (bed3d5bc…)
   SIGNOFF PASS chest_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks: PASS
   released: chest_eco3 final DEF equals run release-1.3 (d688c1e4…)
   SIGNOFF PASS chest_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks: PASS
   SIGNOFF PASS chest_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS clock slew: 6 corner and mode runs, worst 213 ps (slow/func)
   PASS power: idle 2.537, training 8.057, full 21.460 mW, idle/full 11.8%, training/full 37.5% (extracted parasitics)
   own checks: PASS
   PASS ties: 1114 tie cells drive 8075 pins, at most 8 each, farthest pin 47.0 um against a reach of 47.14 um, 0 faults
   exit 0 after 8660 s

::

   signoff run signoff/chest_eco4.toml --release (same build, same clone pulled to 82027f9)
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 285 s
   PASS  rtl          7 of 7 items passed, 1337 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS chest_eco4: 31 passed; not applicable: rebuilt, levels, faults
   exit 0 after about 1,350 s

::

   make eco4-equivalence (same build)
   Verdict: EQUIVALENT (exit 0)
   make eco4-correlation (same build)
         check       corner    endpoints    ref worst   cand worst   max |diff|  mean |diff|    mean diff  cand - ref max
         setup         slow          100       +0.437       +0.437       +0.002       +0.001       -0.001       +0.000
          hold         fast          100       +0.085       +0.085       +0.021       +0.000       +0.000       +0.021
   PASS correlation: every compared endpoint within 0.050 ns

On the ECO 4 layout of that run every own check passed: outline (layout utilization 59.8%),
port-register offsets (worst -0.319 ns at slow, -0.139 ns at fast), scan enable (worst slew
0.805 ns at slow), the scan flush of all nine chains (longest 930), the four-state reset check
on the patched RTL and on the final netlist, clock slew (worst 213 ps at slow), the power
windows (11.8% and 37.5%) and the tie check. Sign-off's frozen check found no change outside
the ten listed cells, and its clocks check gave port skew 0.385 ns at slow and a register
clock-pin slew of 103 ps at typical.

Not run or open
---------------

* Run release-1.4's own clock-network slew check failed on the ECO 4 layout: the ``core_clk``
  port's net, which ran unbuffered from the west edge into ``clkbuf_0_core_clk``, read 244 ps
  at the slow corner against the constraints' 240 ps (the antenna diode on the net 243 ps). The
  net's wiring and capacitance (0.158 pF) were those of release 1.3, but ECO 4's stages write
  the SPEF with the LEF's via resistance, which gives the net 1.21 kohm against 0.64 kohm.
  Release 1.4.1 closes it with the clock repeater (section Clock repeater). Releases 1.0 to 1.3
  keep the unbuffered net: sign-off's own SPEF reads 258 ps at their root buffer's input, which
  their own check read at 212 ps or less with the platform's via resistance. Their layouts are
  released and are not changed.
* The kit's extra DRC rules, which the release bars leave out, ran in runs of their own on one
  core (``signoff run -j 1 signoff/chest_extra.toml --only drc``): on the GDS of trial eco4-d,
  whose DEF equals release-1.4's, 862 rules, 0 markers, 6,298 s; on the GDS of trial eco4-e,
  whose DEF equals release-1.4.1's, 862 rules, 0 markers, 5,242 s. Each trial's GDS has its
  release's digest without the stream's dates (``eco3/gds_digest.py``). Density and fill were
  not checked.
* Two weak antennas of very different strength can still saturate L (R3), and a weak antenna at
  position 0 does somewhat worse than in release 1.3 (R4).
* The cell target of ECO 3 stays missed (``tb/pending``).
