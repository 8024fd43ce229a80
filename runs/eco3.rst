ECO 3 of chest
==============

ECO 3 recovers area on the routed database of release 1.2. It shares tie cells between
constant pins, removes timing-repair and design-repair cells that the layout no longer needs,
and sizes the scan-enable tree to its loads. The RTL, model, bench and vectors do not change.
It is made as the level ``chest_eco3`` on the routed database of ``chest_eco2``, and its
layout is release 1.3.

Plan
----

Baseline
~~~~~~~~

``eco3/count_cells.py`` counts the standard cells of a final DEF by class, without fill, with
the areas of the kit's LEF. On release 1.2's final DEF (SHA-256 bed3d5bc…) it gives:

==================  ======  ===========
Class               Cells   Area (um2)
==================  ======  ===========
tie cells           8,070   58,568.8
timing repair       6,394   45,862.6
design repair       959     8,759.9
hold buffers        696     7,928.9
scan-enable tree    1,099   17,759.3
clock tree          2,049   33,617.2
clock gates         126     3,886.4
flops               7,504   477,178.1
port buffers        211     2,507.5
reset trees         151     1,774.5
antenna diodes      3       16.3
logic               38,699  374,889.5
standard cells      65,961  1,032,749.2
==================  ======  ===========

The tie cells drive 8,071 pins: 6,402 flop reset pins, 19 synchronizer data inputs and two
inputs of ECO 2's cells outside the SRAMs, and 1,648 SRAM pins (206 a macro: write and BIST
masks, BIST data and address, BIST controls and ``A_DLY``). One tie drives the two ECO 2
inputs, 5.9 um and 232.1 um away, and one flop's reset tie stands 939.9 um from its pin. Of the 8,070 ties, 6,928 are tie-high and 1,142
tie-low. The count fails on a DEF that ends inside its ``COMPONENTS`` section, on a component
line it can't read and on a master that no LEF defines. On the first 300,000 bytes of release
1.2's DEF it stops with exit 1:

::

   count: /tmp/bad.def has no complete COMPONENTS section

``eco3/repair_slack.tcl`` gives the worst setup slack (slow corner) and hold slack (fast corner)
through each repair cell on sign-off's extraction of release 1.2. Of the 7,353 timing-repair and
design-repair cells, the setup slack at the cell's input is:

===============  =====
Setup slack, ns  Cells
===============  =====
up to 0.5        20
0.5 to 1.0       1,409
1.0 to 1.5       1,193
1.5 to 2.0       1,306
2.0 to 3.0       1,322
3.0 to 5.0       1,522
over 5.0         576
not timed        5
===============  =====

Of the 696 hold buffers, 459 have less than 0.2 ns of hold slack at their output at the fast
corner and none more than 0.5 ns. 512 timing-repair buffers sit on the SRAMs' read data, one
on each output bit.

Power by window and group (typical corner, extracted wires, the workload bench, own check
``check-power`` on release 1.2's layout), in mW:

==============  =====  ========  ======
Group           Idle   Training  Full
==============  =====  ========  ======
sequential      0.484  2.51      7.60
combinational   0.059  2.24      8.84
clock           1.95   3.28      4.87
macro           0.014  10.3      6.13
standard cells  2.495  8.019     21.310
==============  =====  ========  ======

Idle is 11.7% and training 37.6% of full load, against the specification's 15% and 40%.

Changes
~~~~~~~

Every step is in ``eco3/eco3.tcl``, which reads release 1.2's routed database, extracts its
wires and takes each decision from that extraction at the slow and fast corners, with scan
enable free so that hold through the scan inputs counts.

*Ties.* Each tie cell's pins are listed with their places (``eco3/dump.tcl``), and
``eco3/tie_groups.py`` groups them by kind, fence and macro. The largest distance from a pin
to its tie follows from the density of constant pins in the register rows: the median count
in the 50 um tiles that hold any is 3,600 per mm2, so eight pins cover a square of
sqrt(8 / 3,600 per mm2) = 47.1 um, and a tie at its centre reaches every pin within 47.1 um,
measured along x plus y. A standard-cell group takes the nearest free pins of the leftmost free
pin and keeps the tie of its members that lies nearest to the farthest member; pins out of
reach are left for the next group. An SRAM's pins are grouped in runs of up to eight along the
pin row. Each kept tie stays where it is, the group's other pins join its net and the idle ties
are removed. The two ties that stand farther than the reach from their pin (939.9 um and
232.1 um in release 1.2) are moved beside it. A group never crosses a fence or mixes macros.

*Buffers.* ``eco3/select_buffers.py`` takes the timing-repair, design-repair and hold cells
in order of the setup slack at their driver, the largest first. A buffer or delay cell goes
when its driver keeps 1.0 ns of setup slack, its loads keep 0.15 ns of hold slack after its own
fast-corner delay is taken away, and the net that takes over its loads has at most eight loads
and spans at most 300 um. An inverter hands its loads to the input of the repair inverter that
drives it, and that inverter goes too once it has no load left. A buffer or inverter may also
hand its loads to a sibling of its kind on the same input net. Cells driven by a port or an
SRAM stay. ``remove_buffers`` gets the explicit list of buffers, which the script checks to be
non-empty and to hold buffers alone.

*Scan-enable tree.* Each tree buffer, leaves first, takes the smallest size that keeps its
net's slew at the slow corner under 0.75 ns, half the design's limit. The tree is constant in
functional operation and timed at the 40 ns shift clock.

The changed nets are routed again, and a stage of its own repairs setup and hold on extracted
wires, as in ECO 1 and ECO 2.

Expected gain
~~~~~~~~~~~~~

================  ============  ==============  ==========================================
Class             Cells         Area (um2)      Basis
================  ============  ==============  ==========================================
tie cells         about -6,950  about -50,500   8,071 pins in groups of up to eight
repair cells      about -800    about -6,000    units that pass the rules on release 1.2
scan-enable tree  0             about -9,500    sizes from the slew rule
hold buffers      0 to -20      small           hold slack under 0.5 ns everywhere
total             about -7,750  about -66,000   targets: -8,500 cells and -6% (-61,965 um2)
================  ============  ==============  ==========================================

The fanout limit of eight binds most repair trees: of the buffers whose driver has 1.0 ns of
setup slack, about 1,500 would leave their driver with nine to fifteen loads. The cell target is
therefore expected to be missed. Full-load power should fall by the switching of the removed
cells, and idle and training power by less, so both ratios rise a little.

The plan was reviewed with worked cases on a first trial of it (*frogmouth-chest design
review*, section Shared ties and area recovery). The review's findings changed the rules, as
the sections below describe.

Attempts
--------

Five trials were run on the routed database of release 1.2, each with the ECO script and then
the repair on extracted wires, and judged by sign-off's timing and frozen checks. Each changed
the rules for a cause found in the one before.

==============  ==============================================  =======  ========  =========  ======
Run             Rules                                           Cells    Area      Setup      Hold
==============  ==============================================  =======  ========  =========  ======
eco3-a          driver setup slack 1.0 ns, fixed fast-corner    -7,739   -6.35%    +0.433 ns  +0.069
                delays, net span 300 um
eco3-b          driver slack 0.9 ns, span 400 um, clock pins    -7,850   -6.39%    +0.178 ns  +0.070
                keep their ties
eco3-c          driver delay and slew from the Liberty tables   -7,865   -6.44%    +0.685 ns  +0.065
                at the new load, 0.75 ns kept, slew 1.0 ns                         (flow)     (flow)
eco3-d          as eco3-c, with the review's fixes: hold        -7,772   -6.37%    +0.294 ns  +0.085
                buffers and macro loads stay, hold charged
                along merged nets, new ties for far pins
eco3-e          as eco3-d, with 1.0 ns of setup kept            -7,626   -6.27%    +0.436 ns  +0.085
==============  ==============================================  =======  ========  =========  ======

Cells and area are against release 1.2's 65,961 cells and 1,032,749 um2, setup and hold are
sign-off's at slow and fast (eco3-c was read only by the flow's extraction). eco3-a failed the
frozen clock tree, because each SRAM's ``A_BIST_CLK`` had moved to a shared tie. eco3-b lost
its setup margin on a weak gate that took the loads of a removed buffer: a path from
``u_channel_store`` read -0.062 ns after the detailed route. eco3-c estimates each driver's
extra delay from its Liberty table at the new load, and the detailed route then read +0.089 ns
before the repair. eco3-d kept the margin rule of eco3-c and missed it by 0.06 ns in sign-off:
the path from ``u_ingest.g_slice[2].imag_minus[15]`` to ``u_corr_bank2.sram_write_data[21]``
runs through six nets of 100 to 230 fF, which sign-off reads with 1.12 times the capacitance,
and read +0.680 ns in the flow against +0.294 ns in sign-off. One of its inverters had taken
the loads of a removed inverter. eco3-e keeps 1.0 ns of setup at every driver that takes over
loads, and is the release.

A repair with a hold margin of 0.10 ns instead of 0.05 ns, tried on the routed layout of
eco3-d, added 974 hold buffers, most of them on paths that release 1.2 already had between
0.05 and 0.10 ns. It was not kept.

The cell target is missed in every trial. The ties stop at 1,113 (eight pins a tie in each
kind, fence and macro give at least 1,020), the scan-enable tree has 1,099 buffers for 7,630
loads (at least 1,092), and of the 5,254 candidate repair units of eco3-e the fanout limit of
eight keeps 2,368, the driver's slew 511, hold 714, setup 467, and 513 drive from an SRAM
output or a port. The best trial that meets the setup margin removes 7,739 cells (eco3-a), and
the release removes 7,626, against 8,500. The miss is listed in ``tb/pending``.

Layout change
-------------

Trial eco3-e is the release, and run release-1.3 repeats it byte for byte. The ECO script sized
1,091 of the 1,093 scan-enable tree buffers down
(leaves mostly to ``buf_1``), grouped the 8,071 constant pins in 1,113 ties, two of them new
beside pins that no tie reached, removed 6,959 ties and 681 repair cells (568 buffers and delay
cells by ``remove_buffers``, 113 inverters by hand), and routed 1,757 nets again with 0
violations left. The repair on extracted wires added 31 cells, resized 9 and moved 3.

::

   eco3: scan-enable tree, 1091 of 1093 buffers sized down, worst slew 0.698 ns at the slow corner
   tie groups: 8071 constant pins, median density 3600 per mm2 in 50 um tiles, reach 47.1 um
   tie groups: 1113 ties for 8071 pins, farthest pin 47.0 um, 2 new ties beside a pin that no tie reaches
   select buffers: 5254 units of 7894 repair cells, 678 units (681 cells) to remove
   eco3: 1113 ties serve the constant pins, 2 of them new, 6959 removed
   eco3: removed 681 repair cells, 568 of them by remove_buffers
   eco3: 0 violations left after the detailed route
   [INFO RCX-0910] Routed: setup slack 0.669, total 0.000, hold slack 0.098
   eco: repair added 31, resized 9 and moved 3 cells

.. image:: eco3_ties_before.png
   :width: 420

.. image:: eco3_ties_after.png
   :width: 420

The pictures show the ties of one region of register rows (x 2,000 to 2,200 um, y 0 to
150 um), in release 1.2 above and in release 1.3 below. The 28 kept ties are green and the 186
removed ones yellow; their sites now hold fill. They were drawn with ``make eco3-tie-pictures``
from run eco3-e.

``eco3/check_ties.tcl`` reads the final database and checks every tie's fanout and the
distance to each of its pins. On release 1.3 it passes, and on release 1.2's database it fails:

::

   PASS ties: 1113 tie cells drive 8071 pins, at most 8 each, farthest pin 47.0 um against a reach of 47.14 um, 0 faults

   (release 1.2)
   ties: u_ingest.g_slice\[2\].u_slice.shift_select\[2\]$_DFFE_PP__1481 is 939.9 um from ...shift_select\[2\]$_DFFE_PP_/RESET_B
   ties: u_sequencer.control\[56\]$_DFF_PP0__7514 is 232.1 um from u_sequencer.eco2_lane0_upper_zero/B
   FAIL ties: 8070 tie cells drive 8071 pins, at most 2 each, farthest pin 939.9 um against a reach of 47.14 um, 2 faults

Cells and area before and after
-------------------------------

``eco3/count_cells.py`` on the final DEFs of release 1.2 and release 1.3:

==================  ======  ===========  ======  ===========  ======  ===========
Class               1.2     um2          1.3     um2          Change  um2
==================  ======  ===========  ======  ===========  ======  ===========
tie cells           8,070   58,568.8     1,113   8,077.7      -6,957  -50,491.1
timing repair       6,394   45,862.6     5,991   43,082.9     -403    -2,779.7
design repair       959     8,759.9      692     6,771.3      -267    -1,988.6
hold buffers        696     7,928.9      697     7,936.2      +1      +7.3
scan-enable tree    1,099   17,759.3     1,099   8,268.2      0       -9,491.1
clock tree          2,049   33,617.2     2,049   33,617.2     0       0
clock gates         126     3,886.4      126     3,886.4      0       0
flops               7,504   477,178.1    7,504   477,178.1    0       0
port buffers        211     2,507.5      211     2,507.5      0       0
reset trees         151     1,774.5      151     1,774.5      0       0
antenna diodes      3       16.3         3       16.3         0       0
logic               38,699  374,889.5    38,699  374,891.3    0       +1.8
standard cells      65,961  1,032,749.2  58,335  968,007.8    -7,626  -64,741.4
==================  ======  ===========  ======  ===========  ======  ===========

The area falls by 6.27%, against the 6% asked, and the cell count by 7,626, against 8,500.

Power by window and group
-------------------------

The own power check (``check-power``, typical corner, extracted wires, the workload bench on
the final netlist) on release 1.2 and release 1.3, in mW:

==============  ======  ======  ========  ========  ======  ======
Group           Idle    Idle    Training  Training  Full    Full
                1.2     1.3     1.2       1.3       1.2     1.3
==============  ======  ======  ========  ========  ======  ======
sequential      0.484   0.485   2.51      2.53      7.60    7.64
combinational   0.059   0.058   2.24      2.21      8.84    8.76
clock           1.95    1.95    3.28      3.28      4.87    4.87
standard cells  2.495   2.496   8.019     8.015     21.310  21.271
==============  ======  ======  ========  ========  ======  ======

Full-load power falls by 0.039 mW. The removed cells' own power was about 0.19 mW, but the wires
and pins they drove are still charged, now by the driver before them: the flops' output power
rises by 0.04 mW where their outputs took over loads, and the combinational group falls by
0.08 mW. Ties and the constant scan-enable tree draw only leakage. Idle stays at 11.7% and
training at 37.7% of full load, against 15% and 40%.

Sign-off
--------

``make signoff RECORD=1`` ran from a clean clone of commit 81b64a9 beside the lock, on four
threads, and built and signed off the four levels. The release level, ECO 1 and ECO 2, rebuilt
from scratch, gave final DEFs equal byte for byte to those of runs release-1, release-1.1 and
release-1.2, and ECO 3's final DEF equals that of trial eco3-e.

::

   make signoff RECORD=1 (commit 81b64a9)
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks: PASS
   SIGNOFF PASS chest_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks: PASS
   SIGNOFF PASS chest_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks: PASS
   SIGNOFF PASS chest_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks: PASS
   PASS ties: 1113 tie cells drive 8071 pins, at most 8 each, farthest pin 47.0 um against a reach of 47.14 um, 0 faults
   exit 0

   make eco3-equivalence (same build)
   Verdict: EQUIVALENT (exit 0)

   signoff run signoff/chest_eco3.toml --release (same build, the clone at commit fc4a410,
   which adds the level's sign-off record)
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       8 of 8 items passed, 418 s
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS chest_eco3: 31 passed; not applicable: rebuilt, levels, faults

   make handoff ECO3_RUN=release-1.3 (same build)
   handoff: views complete in build/chest_eco3/handoff, figures in build/chest_eco3/handoff/chest_figures.tsv

==========  ==================  ==================  ==========================
Level       Final DEF           GDS of this run     GDS without its dates
==========  ==================  ==================  ==========================
chest       196e94d2c88643a4…   df9e1a8af89b5f09…   bca1b9e40117264678a14cc7…
chest_eco1  dfd37e5174f39340…   60808c1cda540b8d…   9639f94db0333c533a8f6047…
chest_eco2  bed3d5bc724f7ac4…   b8ff79719ba8d7bc…   a05beb136fa8a249ad382e18…
chest_eco3  d688c1e4bdd6e718…   a6cf1f1b98c0a9ce…   01ec8136004cb7016a3bab29…
==========  ==================  ==================  ==========================

The full SHA-256 of release 1.3's final DEF is
d688c1e4bdd6e718000212f4541aae04f11ea25ba90a59b25fe96a1495f0087f, and its GDS gives
01ec8136004cb7016a3bab296f4296258f7a5ffd4528d038e1585a76cf5e5182 without its dates.

The stream writes the date of the run into the GDS library and cell headers, so two streams
of the same DEF differ in those records alone. ``eco3/gds_digest.py`` gives the SHA-256 of a GDS
without them; it fails on a GDS that ends inside a record. The GDS of run release-1.3 and that
of trial eco3-e, on which the kit's extra DRC rules ran, give the same digest over all
8,332,118 records. On the first 1,000 bytes of the GDS it stops with exit 1 ("has a record of
length 44 at byte 988").

Lines from the ECO 3 level's report:

========================  ===============================================================
Check                     Figure
========================  ===============================================================
frozen                    8 of 8: ports, pins, pin order, outline, clock tree and logic 0
                          changes; placement changes only the 7,643 listed cells. 14
                          cells added, 7,640 removed, 1,094 resized, 3 moved, 10,959 nets
                          routed again
slack                     setup +0.436 ns (func, slow), hold +0.085 ns (fast)
electrical                19 of 19; worst slew 1.333 ns at ``rebuffer19853/A`` (at most
                          1.5), fanout 8 at most
clocks                    16 of 16 (port skew 0.386 ns at slow, at most 0.5)
equiv, rtl, gatesim       equiv 6 of 6 against ECO 2's synthesis; rtl 7 of 7 (6,998 of
                          7,512 registers proved, the rest on random cycles); gatesim 20
                          of 20; the bench passes on the RTL and the netlists
routing, drc, lvs         0 violations, 0 markers (590 rules), LVS clean, 0 antenna faults
mutants, coverage         28 of 30 and 17 of 20; 98.5% of lines, 95.7% of branches
========================  ===============================================================

The own checks on the ECO 3 layout passed: outline (layout utilization 59.5%, from 61.7%),
port-register offsets (worst -0.319 ns at slow), clock slew (212 ps), the scan-enable tree
(worst slew 0.796 ns at slow on sign-off's parasitics, insertion 2.8 to 4.6 ns), the scan flush
of all nine chains, the four-state reset check on the RTL and on the final netlist (0 unknown),
the power windows and the tie check.

The kit's extra DRC rules ran on the GDS of trial eco3-e, the same layout, in a run of their own
on one core (``signoff run -j 1 signoff/chest_extra.toml --only drc``): 862 rules, 0 markers,
5,058 s.

Figures before and after
------------------------

The release 1.2 column comes from the rebuilt ``chest_eco2`` level of the same run.

======================================  =============  =============
Figure                                  release-1.2    release-1.3
======================================  =============  =============
Standard cells without fill             65,961         58,335
Standard-cell area without fill         1,032,749 um2  968,008 um2
Tie cells                               8,070          1,113
Layout utilization                      61.7%          59.5%
Setup slack, slow (sign-off)            +0.439 ns      +0.436 ns
Hold slack, all corners (sign-off)      +0.088 ns      +0.085 ns
Setup slack, flow's extracted reading   +0.684 ns      +0.669 ns
Full-load power, standard cells         21.310 mW      21.271 mW
Idle / training-only power (of full)    11.7%, 37.6%   11.7%, 37.7%
Sign-off power, whole block             26.615 mW      26.587 mW
Port-register offsets, slow (own)       -0.319 ns      -0.319 ns
Clock-network slew, slow (own)          212 ps         212 ps
Scan-enable slew, slow (own)            0.529 ns       0.796 ns
======================================  =============  =============

Not run or open
---------------

* The cell target (8,500 fewer) is missed by 874 (``tb/pending``, design review A1).
* The scan-enable tree's slew reads 0.796 ns at slow on sign-off's parasitics, over the 0.75 ns
  that its sizing aimed at (A8); the limit is 1.5 ns.
* The ties of the released levels are still made one a pin by the floorplan stage; only the
  ECO shares them.
* Density and fill were not checked, as in the earlier releases.
