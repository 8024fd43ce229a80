ECO 4 of chest
==============

ECO 4 factors each bin in an antenna order of its own, with the transmit antennas whose
normalized Gram diagonal is below 1024 last, so that a weak antenna no longer saturates L
(*frogmouth-chest specification*, section Factorization). It was made on the routed database
of release 1.3 as the level ``chest_eco4``, and run release-1.4 is its layout. ``make signoff``
rebuilt release 1.0's layout from a clean checkout, applied ECO 1, ECO 2, ECO 3 and ECO 4 to
it, and signed off the five levels.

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

======================================  =============  =============
Figure                                  release-1.3    release-1.4
======================================  =============  =============
Setup slack, slow (sign-off)            +0.436 ns      +0.437 ns
Hold slack, all corners (sign-off)      +0.085 ns      +0.085 ns
Setup slack, stage's last reading       +0.669 ns      +0.437 ns
Cells added / resized / moved           -              729 / 25 / 4
Standard cells, area without fill       58,335,        59,064,
                                        968,008 um2    978,196 um2
Layout utilization                      59.5%          59.8%
Full-load power, standard cells         21.271 mW      21.419 mW
Idle / training-only power (of full)    11.7%, 37.7%   11.7%, 37.4%
Port-register offsets, slow (own)       -0.319 ns      -0.319 ns
Clock-network slew, slow (own)          212 ps         244 ps (LEF vias)
Weight error, one antenna 40 dB down,   1.49, 16.5%    0.272, 0.7%
position 0 (p95, share above 0.5)
E2 negative-pivot channel               66.7           0.571
Synthesized cells                       48,454         48,859
======================================  =============  =============

The stage's reading of release 1.3 was the released stages' flow extraction; release 1.4's
is sign-off's extraction. The weight errors come from the accuracy report, 1,000 bins a case,
seeds 1 to 5.

Not run or open
---------------

* The own clock-network slew check fails on the ECO 4 layout: the ``core_clk`` port's net,
  which runs unbuffered from the west edge into ``clkbuf_0_core_clk``, reads 244 ps at the slow
  corner against the constraints' 240 ps (the antenna diode on the net 243 ps). The net's wiring
  and capacitance (0.158 pF) are those of release 1.3, but ECO 4's stages write the SPEF with
  the LEF's via resistance, which gives the net 1.21 kohm against 0.64 kohm. Sign-off's own
  extraction reads 254 ps on this net in release 1.3 and in release 1.4, so the released levels
  carry the same slew, which their own check read at 212 ps or less. A clock buffer near the
  port would cut the net but changes the clock tree and the port budgets, and it was not tried
  in this release. The miss is listed in ``tb/pending`` (design review R11).
* The kit's extra DRC rules, which the release bars leave out, ran on the GDS of trial eco4-d
  in a run of their own (``signoff run -j 1 signoff/chest_extra.toml --only drc``): 862 rules,
  0 markers, 6,298 s. That trial's DEF equals release-1.4's byte for byte, and its GDS has the
  same digest without the stream's dates (``eco3/gds_digest.py``). Density and fill were not
  checked.
* Two weak antennas of very different strength can still saturate L (R3), and a weak antenna at
  position 0 does somewhat worse than in release 1.3 (R4).
* The cell target of ECO 3 stays missed (``tb/pending``).
