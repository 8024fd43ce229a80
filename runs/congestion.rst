Routing around the SRAM columns
===============================

These runs took the two-lane netlist (RTL 29109c9) from the floorplan to the global
route, with the placement changes below, and judged each change at global route. You
rerun them with ``make BUILD=build/congestion global-route ALLOW_CONGESTION=1``. The
first row of each table is the layout as the scripts stood before, rebuilt from the
same netlist (congestion-0 in the run table), and the final layout is congestion-1. Its overflow differs from that of the first routed layouts (16% of the
die over capacity there, 21% here), and the cause was not examined.

Cause
-----

No layer runs upright over an SRAM, so a cell that stands north or south of an SRAM and
connects to the channel on its other side is reached only around the column end. A
census of the placement after the clock tree counted such cells and nets:

=================================================  ==========  ==========
Placement after the clock tree                     Before      After
=================================================  ==========  ==========
Cells in the strips beyond the columns             7,500       1,462
Cells in the feedthrough rows                      1,039       585
Cells in the west strip                            5,545       1,480
Nets from a strip or feedthrough row to a channel  1,736       261
Of these, clock nets                               491         60
=================================================  ==========  ==========

Before the change the update logic of correlation banks 0 and 3 filled the strips
beyond their column (1,153 cells of ``u_corr_bank3`` in the north strip, 807 of
``u_corr_bank0`` in the south strip). The detector (272 cells) and the sequencer (729)
stood in the strips beyond the weight column. About 1,160 hold cells stood in the strips
and feedthrough rows, most of them in chains on the SRAM data and address inputs,
because only the cell next to the SRAM pin joined the channel group. The clock leaves
of the channel registers were pushed out of the channels in the same way. The update
logic of banks 1 and 2 and most of the ingest logic (2,057 cells) stood in the west
strip, and the rest in the centre, so the update paths of one bank crossed the whole
column.

The core reset reached its 1,021 pins through 241 buffers 22 deep, built by repair along
the net's Steiner tree. Even from a balanced tree, repair on the global routes strung
one branch into a chain of more than 50 buffers, which missed recovery by 2.98 ns.

Fixes
-----

The floorplan closes the strips north and south of each column with hard blockages,
except the south strip below the correlation column's east half (FFT registers) and the
north strip above the weight column's west half (detector registers and beat
multiplexer). The west strip is closed too, except a window 100 um wide beside the west
pins (y = 269 to 589 um) for the ring, the crossings and the reset synchronizers. Each
feedthrough row gets a hard blockage on top of its soft one, and the clock tree stage
lifts the hard one, so the rows hold tree and repair buffers but no logic.

Channel groups now take in whole buffer and hold chains between an SRAM pin and its
register, and every single-input cell whose loads all lie in one channel and include a
pin register or a clock pin. The clock leaves and reset leaves of the channel registers
then stay in their channel.

The placement stage builds a tree for the core reset before repair: sinks are split in
halves until 8 remain, channel by channel at the leaves, with a buffer at the centre of
each cluster. After the first repair the tree is marked dont_touch. It is 3 levels deep
with 150 buffers, and after repair 321.

The global route keeps a reserve of 0.3 on Metal2 and Metal3 and takes 0.15 on Metal4 and
Metal5, which carry no cell pins.

Results
-------

Timing is at the slow corner for setup and recovery and at the fast corner for hold.
Overflow is the share of the die over what detailed routing can fill, and the tracks
are the total overflow of the first route.

=============================  =========  =========  =========  ==========  ===========
Stage                          WNS (ns)   TNS (ns)   Hold (ns)  Overflow    Tracks over
=============================  =========  =========  =========  ==========  ===========
Placement, before              -0.116     -2.20
Placement, after               -1.110     -62.03
Clock tree, before             -0.782     -113.6     +0.101
Clock tree, after              -1.751     -324.1     -0.075
Global route, before           -0.890                -0.153     21%         55,004
Global route, after            -0.872                -0.310     9%          17,285
Repaired on routes, before     -10.093    -634.1     -0.037     23%
Repaired on routes, after      -1.428     -46.4      -0.167     13%
=============================  =========  =========  =========  ==========  ===========

Most of the worst paths after placement and the clock tree start at ``scan_en``, whose
input delay is half the period in these stages. Without them the worst slack is:

=============  ============  ============  ===========  ===========
Stage          WNS before    TNS before    WNS after    TNS after
=============  ============  ============  ===========  ===========
Placement      +0.301        0             -1.030       -1.03
Clock tree     -0.447        -10.66        -1.458       -14.95
=============  ============  ============  ===========  ===========

The functional paths that fail after the change are the read-modify-write paths of the
correlation banks, from a ``read_data`` register to the ``sram_write_data`` registers of
the same channel, through update logic that now stands at the column's east end::

    Startpoint: u_corr_bank1.read_data[42]$_DFF_P_
    Endpoint: u_corr_bank1.sram_write_data[47]$_DFF_PP0_
                                        -1.428   slack (VIOLATED)

Recovery from the core reset passes at every stage: +1.59 ns after placement, +1.08 ns
after the clock tree and +0.92 ns after repair on the global routes. After the clock
tree the 189 port registers lie within 84 ps of the mean clock arrival at the slow
corner and 61 ps at the fast one, against a window of 214 ps. The floorplan and scan
check passes 42 of 42.

Changes tried
-------------

Each run added one change to the run before it. The worst slack is that of the clock
tree stage. One run that built the tree on the ring reset by mistake is left out.

=========================================================  ========  ===========  ============  ========
Change                                                     Overflow  Tracks over  After repair  WNS (ns)
=========================================================  ========  ===========  ============  ========
Scripts as they stood                                      21%       55,004       23%           -0.782
Strips closed but for the port registers                   20%       46,996       22%           -3.764
Feedthrough rows closed through placement, chains adopted  11%       29,947       16%           -5.841
Trees built for the core reset and ``scan_en``             10%       28,840       16%           -0.318
Cells whose loads lie in one channel adopted               10%       29,698       13%           -2.993
No tree for ``scan_en``                                    9%        25,198       13%           -1.633
Reserve 0.15 on Metal4 and Metal5                          9%        16,224       13%           -1.633
Reset tree held                                            9%        17,766       15%           -2.071
West strip closed but a window                             9%        17,285       13%           -1.751
=========================================================  ========  ===========  ============  ========

The tree for ``scan_en`` was dropped, because repair restrung it into inverter chains
and it cost up to 1.5 ns of placed slack without reducing the overflow. The west window, first
tried without the held reset tree, gave 10%, 18,885 tracks and 13%. Four other changes
were tried and dropped:

* Feedthrough rows closed through routing as well, on the run without the ``scan_en``
  tree: 10% and 13%, against 9% and 13%.
* On the run with the 0.15 reserve, channels of 123 um instead of 100 um: 8% before
  repair but 15% after it, and a worst slack of -3.49 ns.
* On the same run, each SRAM clock pin on a buffer of its own, fed beside the nearest
  leaf: 9% and 14%. The nearest leaf on an ungated tree lay 150 to 380 um away, so the
  SRAMs were still clocked late.
* On the same run, port strips cut to 200 um at the column's inner end: 10% and 15%,
  and -3.90 ns.

What remains
------------

The rest of the overflow lies in the weight column. About 350 nets enter the lower
weight channel through its one mouth at the west end, and the router sends part of them
upright over the SRAMs beside the feedthrough row instead. The north strip above the
weight column still joins 143 nets to the upper weight channel, because the beat
multiplexer there reads the read registers of banks 2 and 3. The correlation channels
fill along their length, with most overflow near the mouths.

Timing after placement and the clock tree is worse than before, because the
correlation update paths now miss by up to 1.46 ns. Each SRAM clock pin still hangs on a
leaf 134 to 358 um away, so the SRAMs are clocked after their pin registers, and the
repair after the clock tree still inserts 1,613 hold buffers (1,803 before). Detailed
routing and sign-off were not run on these layouts.

Setup repair with scan enable held
----------------------------------

On congestion-1 the only failing functional path at placement, with scan enable held low
as in mission mode, was one read-modify-write path of ``u_corr_bank1`` (-1.03 ns, TNS
-1.03 ns), where a ``sg13g2_nor2_1`` drove 0.137 pF. Repair had spent itself on the
scan-enable paths, which the flow then timed at half a functional period. The functional
constraints now hold ``scan_en`` at 0 for every reader, and the clock tree and global-route
stages lift that hold only for their hold repair (commit 2ad9478). The same scan database,
placed again as congestion-2:

==============================  =========  =========  ========  ==================
Stage (congestion-2)            WNS (ns)   TNS (ns)   Hold      Die over capacity
==============================  =========  =========  ========  ==================
Placement                       +0.127     0
Clock tree                      -1.450     -12.65     -0.310
Global route, first route                                       11%
Global route, repaired          -0.119     -0.473     -0.060    16%
==============================  =========  =========  ========  ==================

Timing after repair on the global routes is now near closure, but the overflow is back at
16% after repair (13% on congestion-1), so the route still would not close. Detailed
routing was not run on this layout either.

Clock trees and strips at the weight channels
---------------------------------------------

These runs took the netlist of RTL a3b34ef, in which a bank clock gate drives each
bank's pin control registers, its SRAM clock and both data gates, from the floorplan
to the global route. route3-0 is that netlist with the scripts of congestion-2, and
route3-1 the scripts below. You rerun route3-1 with
``make BUILD=build/route3 global-route ALLOW_CONGESTION=1``.

The counts below are the nets whose Metal3 or Metal5 guides cross a vertical cut in
the lower weight channel, at its mouth (x = 2645 um) and at x = 2800 and 3000 um,
against about 322 tracks. On congestion-2 they were 400, 485 and 287 nets, of which
94, 139 and 103 were clock nets. The tree builder puts its cells only on legal sites,
and a fence is no legal site for a cell outside its group, so every buffer of a
channel's gated trees stood at or west of the mouth. Each leaf then drove its cluster
up to 750 um away, and the branches ran along the channel side by side. Repair on the
global routes also gave every constant SRAM pin a new tie cell, and the legalizer put
these 101 cells for each channel at the mouth. Hold chains into the pin registers lost
their middle cells from the fence, which were then legalized across an SRAM, some
into the correlation column's feedthrough row.

Fixes
~~~~~

* The weight column's feedthrough row keeps its hard blockage in every stage. The
  clock tree stage still opens the correlation column's row.
* The open strips are exclusive fences for the port registers on the detector and
  FFT pins, directly or behind one buffer, and their port buffers (79 and 108 cells).
  The beat multiplexer now stands west of the weight column. The FFT strip was fenced
  too, because update logic of the correlation banks stood there in an early run and
  missed setup by 1.3 ns at placement.
* A clock gate whose clock sinks, through buffers and nested gates, all lie in one
  fence joins it. The write and read gates of every bank join their channel, and the
  detector's output gate the detector strip. The bank gates stay outside, because
  ``read_arriving`` is no pin register.
* The clock tree stage takes the fences down while the tree is built and puts them
  back with their members. Tree cells whose loads lie in one fence then join it.
* A sg13g2_buf_16 beside each gate whose tree reaches a fence takes the gate's loads,
  because the gate drove up to 0.19 pF at a slew of 1.2 ns.
* A gated SRAM clock pin hangs on that root buffer through a sg13g2_buf_8 of its own
  at the pin. Straight on the root's wire the slew at the pin raised the SRAM's hold
  time from 0.39 to 0.94 ns. An ungated pin keeps the nearest leaf.
* The fences also take buffers whose loads all lie in one fence, whole buffer chains
  between cells of one fence, and the tie cells of the SRAM pins. The floorplan check
  accepts clock gates whose sinks all serve SRAMs and buffers whose loads it accepts.
  It failed, 41 of 42, on placements with a lane's clock gate or a sequencer buffer
  moved into a weight channel.

Results
~~~~~~~

Overflow is the share of the die over what detailed routing can fill. Tracks are the
total overflow over all gcell edges, and after repair both come from routing the
repaired layout again. Timing is at the slow corner for setup and the fast corner for
hold. Hold cells are those in the layout after repair on the global routes.

============================  ===============  ===============  ===============
Stage                         congestion-2     route3-0         route3-1
============================  ===============  ===============  ===============
RTL                           29109c9          a3b34ef          a3b34ef
Placement WNS / TNS (ns)      +0.127 / 0       -0.390 / -1.14   +0.294 / 0
Clock tree WNS / TNS (ns)     -1.450 / -12.65  -1.024 / -5.59   +0.273 / 0
Clock tree hold (ns)          -0.310           -0.606           +0.050
First route overflow          11.5%            8.5%             1.8%
First route tracks            21,196           17,099           3,310
Repaired WNS / TNS (ns)       -0.119 / -0.47   -0.917 / -13.40  +0.454 / 0
Repaired hold / TNS (ns)      -0.060 / -0.08   -0.254 / -1.33   +0.074 / 0
Repaired overflow             16.8%            13.7%            1.8%
Repaired tracks               26,769           24,092           3,329
Hold buffers, tree and route  2,198 + 352      1,772 + 626      334 + 180
Hold cells                    1,946            2,253            519
============================  ===============  ===============  ===============

===========================  ===============  ===============  ===============
Nets across a weight cut     congestion-2     route3-0         route3-1
===========================  ===============  ===============  ===============
Lower channel, x = 2645 um   400 (94 clock)   437 (76 clock)   393 (4 clock)
Lower channel, x = 2800 um   485 (139 clock)  432 (132 clock)  385 (14 clock)
Lower channel, x = 3000 um   287 (103 clock)  296 (88 clock)   242 (16 clock)
Upper channel, x = 2645 um   362 (65 clock)   426 (73 clock)   407 (4 clock)
Upper channel, x = 2800 um   438 (158 clock)  413 (122 clock)  366 (11 clock)
Upper channel, x = 3000 um   311 (117 clock)  313 (99 clock)   233 (15 clock)
===========================  ===============  ===============  ===============

Nets routed upright over the weight SRAMs, counted on a line through each SRAM, fell
from 152 to 227 on congestion-2 to 25 to 32. With the gated trees inside the channels
the builder reports 98 ps of skew at the slow corner, against 1.15 ns on route3-0. The
trees were not reshaped further, since clock nets are now 4 to 16 of the nets at
each cut.

The SRAM pins were timed on wires estimated from placement of the repaired layouts:

====================================  ============  ============  ============
Worst slack (ns)                      congestion-2  route3-0      route3-1
====================================  ============  ============  ============
Hold into data and address inputs     -0.094        -0.224        +0.057
Setup into the inputs                 +2.313        +4.400        +4.549
Setup from read data to its register  +0.472        +0.393        +1.616
====================================  ============  ============  ============

Each gated SRAM clock is now one buffer behind the root, for example::

    cts: u_weight_bank2.u_sram.u_macro/A_CLK on its own buffer from u_weight_bank2._066_, the root behind u_weight_bank2.u_bank_gate.u_gate

Changes tried
~~~~~~~~~~~~~

Each row adds one change to the row before it, on RTL a3b34ef unless noted. The
overflow is that of the first route, with the tracks over 115% of capacity where the
router gave them.

======================================================  =============  =========  =========
Change                                                  Overflow       WNS (ns)   Hold (ns)
======================================================  =============  =========  =========
Row closed, detector strip and gates fenced (29109c9)   15%, 19,763    -0.774     -0.104
Fences open to other cells during the tree (29109c9)    6%, 9,619      -0.768     -0.619
The same on a3b34ef, SRAM clock on the gate's output    4%, 3,973      -5.238     -0.304
Buffer behind each fenced gate, SRAM on it              4%, 4,041      -2.649     -0.302
FFT strip fenced, buffer behind the bank gates too      4%, 4,632      -2.226     -0.317
Hold chains and buffers feeding the fence kept in it    5%, 4,604      +0.055     +0.026
Fences taken down during the tree                       3%, 3,181      -0.170     -0.576
SRAM clock buffer at the pin                            4%, 3,302      -0.385     +0.027
Tie cells of the SRAM pins in the channel (route3-1)    1.8%           +0.454     +0.074
======================================================  =============  =========  =========

The WNS and hold are those after repair on the global routes. Fences that only admitted
other cells during the tree (the region type changed) left the tree cells at the
mouth as before, and only taking them down placed the leaves at their clusters. One
variant kept only single-load chains in the fences: 2% of the die over capacity, but
-0.792 ns and -0.219 ns at global route, and 20 repair buffers of the reset tree in
the channels that the floorplan check did not accept. The same scripts on RTL 29109c9
gave 3.6% and 7,588 tracks at the first route, 3.8% after repair, and -0.329 ns with
hold met.

What remains
~~~~~~~~~~~~

The tightest area (155%) lies at the weight column's west mouth, where about 400 nets
enter each channel against about 322 tracks, and 1.8% of the die is over capacity.
The first route's congestion report puts 2,733 tracks in the weight channels, 555 at
their mouths and 262 in the correlation column. The bank gates stay outside the
channels. The read-modify-write paths of the correlation banks moved by up to 2 ns
between variants that differed only in which buffers stayed in the fences, so their
margin of 0.45 ns is not firm. The SRAM pin slacks are placement estimates. Detailed
routing and sign-off were not run on route3-1.

Closure
~~~~~~~

On the frozen RTL the merge cells of the beat multiplexer joined the weight channels, hold
repair stopped seeing the false scan-enable misses, and the global route repairs twice. The
first route then leaves 1.5% of the die over capacity at the weight mouths, and the detailed
router clears it to 0 violations (run route-4, *Closing the layout of the frozen RTL*).

Repair cells at the weight channel mouths
-----------------------------------------

These runs took the frozen netlist (RTL b600c07) through the whole flow with the scripts
of route-4 and the changes below, and judged each change at the global route. The final
layout rebuilds from an empty folder without the congestion allowance::

    make BUILD=build/grt-n synth final

Run n is run m rebuilt from an empty folder, and both gave the same final DEF.

Cause
~~~~~

On route-4 the global route ended with 3,473 tracks over capacity (10,790 at the first
route), and the router put 1.5% of the die above what detailed routing can fill, at
most 144% at the lower weight channel's mouth. Of the 3,098 tracks in its congestion
report, 2,445 lay on horizontal gcell edges in the first 200 um of the two weight
channels and 238 at the east mouths of the correlation channels. Another 272 lay
upright in the 7.8 um between the weight column's east end and the die edge, which the
router used to reach the feedthrough row and the south strip.

The placement after the clock tree shows why. The first 40 um of the lower weight channel
held 339 cells, against about 65 in each 40 um further east: 119 ties, 88 delay cells
and 111 inverters and buffers. 152 of them had every pin more than 100 um further east,
so each ran its wires from the mouth along the channel and back. After placement the
same strip held 423 cells, 278 of them ties, and 442 of the 824 ties of the weight SRAM
pins stood more than 40 um west of their pins.

Repair gives each constant SRAM pin a new tie cell, and hold repair puts delay cells into
the SRAM data and address paths. It places each new cell on the nearest free site outside
the fences and the SRAMs. For a weight channel pin that site lies just west of the column,
at x = 2626 to 2638 um, wherever the pin stands along the 784 um (seen in a copy of the
global route's repair). The cell then joins the channel's group, and the legalizer moves
it to the nearest site inside the fence, the mouth. In the correlation channels such
cells went to whichever end was nearer. The supply via stacks under the TopMetal1 straps
(every 37.8 um) take about three tracks from each gcell that holds one (capacity 20 to
23 against 24 to 27), which sets where the hot gcells fall but was not changed.

Fix
~~~

* Before each legalization after a repair (placement, clock tree, both repair rounds of
  the global route), a tie, buffer or delay cell of a fence that stands more than 20 um
  outside the box of its own pins goes to the centre of those pins. Clock cells stay.
* The global route takes the fences down while it repairs, as the clock tree stage
  already did for the tree, so that new cells stand beside their pins and are timed
  there. The rounds then move 2 and 1 cells instead of 365 and 251.
* The global route repairs setup to 0.35 ns and hold to 0.13 ns, and the route stage
  setup to 0.65 ns. Without a setup margin the slack after repair was wherever the
  unrepaired paths landed. The SRAM data inputs lose up to 0.04 ns of hold from the
  estimate to the extracted wires, which their hold chains through the mouth and back
  used to cover. Sign-off reads the read-modify-write paths of the correlation banks
  0.15 to 0.25 ns below the route stage.
* The global route's hold repair also times the removal of ``core_rst_n`` and
  ``ring_rst_n`` at their synchronizers, against the mean arrival of their clock as the
  shift constraints do. The functional constraints give the reset ports no hold
  relation, so no stage had repaired these checks, and the one of ``ring_rst_n`` was
  sign-off's worst hold: 0.034 ns on route-4 and 0.006 ns after the channel fix.

Changes tried
~~~~~~~~~~~~~

Each run adds its change to the run named. Tracks are those over capacity at the first
route and at the end of the global route. Timing is setup / hold in ns, after repair on
the global routes, on the extracted wires of the route stage, and from sign-off's slack
check.

=====  =====================================================  ======  ======  ===============  ===============  ===============
Run    Change                                                 First   End     Global route     Route            Sign-off
=====  =====================================================  ======  ======  ===============  ===============  ===============
4      route-4                                                10,790  3,473   +0.317 / +0.097  +0.552 / +0.090  +0.391 / +0.034
a      cells of the fences pulled to their pins               3,505   0       +0.307 / +0.097  +0.465 / +0.062  +0.223 / +0.015
b      a, SRAM ties held from the floorplan on                3,462   17      +0.510 / +0.093  +0.160 / +0.071  not run
c      a, setup margin 0.35, route hold margin 0.10           3,505   0       +0.542 / +0.091  +0.502 / +0.100  +0.355 / +0.005
d      a, fences down in the repairs of the tree and routes   3,970   1       +0.626 / +0.100  +0.170 / +0.078  not run
e      c, fences down in the global route's repairs only      3,505   0       +0.607 / +0.100  +0.346 / +0.100  not run
f      e, route setup margin 0.55                             3,505   0       +0.607 / +0.100  +0.559 / +0.100  +0.311 / +0.006
j      f, hold margin 0.13 at global route, 0.05 at route     3,505   0       +0.607 / +0.130  +0.564 / +0.094  +0.359 / +0.006
k      j, removal of ``ring_rst_n`` repaired                  3,505   0       +0.607 / +0.130  +0.595 / +0.096  +0.335 / +0.011
l      k, removal of ``core_rst_n`` repaired too              3,505   0       +0.607 / +0.130  +0.585 / +0.096  +0.335 / +0.085
m      l, route setup margin 0.65                             3,505   0       +0.607 / +0.130  +0.661 / +0.096  +0.437 / +0.085
=====  =====================================================  ======  ======  ===============  ===============  ===============

Run b kept the floorplan's tie beside each SRAM pin with dont_touch, and 17 tracks stayed
over at the east mouth of the lower correlation channel. In run d the clock tree stage's
repair moved 71 members out of their fences, which the legalizer put back at the
nearest edge, and the tree stage ended at -0.890 / -0.154 ns. In runs c, e and f the
route stage's hold margin of 0.10 ns inserted 781 to 807 hold cells, 19 of them outside
the weight fences just west of the mouths. In f ten data pins of ``u_weight_bank2``
then broke their slew limit at sign-off (1.38 ns against 0.60 ns on ``A_DIN[57]``), and
the electrical check failed. The same margin with the fences down during the route
stage's repair inserted 1,189 hold cells and left 11 cells on the wrong side of a fence,
so the final stage stopped. In run k the worst hold at sign-off moved to the removal of
``core_rst_n`` at its synchronizer (0.011 ns).

Results
~~~~~~~

Route-4 against run n, timing at the slow corner for setup and the fast corner for hold:

=============================================  ======================  ======================
Figure                                         route-4                 n
=============================================  ======================  ======================
Tracks over capacity, first route              10,790                  3,505
Tracks over capacity, end of global route      3,473                   0
Die above what detailed routing can fill       1.5% (144%, weight      0.2% (111%, centre at
                                               mouth)                  x = 1354, y = 432 um)
Global-route wire length                       5.22 m                  4.82 m
Cells in the mouth strip after the tree        339                     168
Nets routed across x = 2700 um, lower/upper    468 / 415               259 / 252
Detailed route, first pass / time              3,569 / 78 s            572 / 9 s
Placement WNS                                  +0.437                  +0.392
Clock tree WNS / hold                          -0.330 / +0.018         -0.181 / +0.040
Global route, first                            -0.333 / -0.124         +0.619 / -0.012
Global route, repaired                         +0.317 / +0.097         +0.607 / +0.130
Route, extracted                               +0.552 / +0.090         +0.661 / +0.096
Hold cells, final layout                       565                     709
Port registers outside 0.214 ns, tree stage    8 of 189 (+0.226)       0 of 189 (-0.134)
Sign-off setup / hold                          +0.391 / +0.034         +0.437 / +0.085
Sign-off routed wire length                    4.05 m                  3.67 m
=============================================  ======================  ======================

The sign-off figures of run n come from ``--only slack,electrical,routing``, which passed
all three checks. Its worst setup path is again a read-modify-write path of a
correlation bank (``u_corr_bank1.read_data[2]`` to ``sram_write_data[6]``, +0.437 ns),
and its worst hold an SRAM data input (``u_corr_bank2`` ``A_DIN[17]``, +0.085 ns). The
removal checks of both resets lie above 0.12 ns. The own offset check after the clock
tree (``make clock-offsets``) passes on run n at both corners, which no change here aimed
at. Its pending row can be closed once the whole sign-off has run on this layout.

What remains
~~~~~~~~~~~~

The router still rates 0.2% of the die above what detailed routing can fill, in the
centre, although no gcell edge is over capacity. Sign-off's other checks and the own
checks were not run on run n, and runs b, d and e had no sign-off. The whole sign-off
build still passes the congestion allowance to the flow, which it no longer needs.

With the closure changes
~~~~~~~~~~~~~~~~~~~~~~~~

The fix above was then merged with the scan-enable tree, the clock-driver sizing, the data
slew limit and the RTL change of the release (*Release 1.0 of chest*). On that layout (run
r8a, the same as release-1) repair of data slew to 1.3 ns put buffers into the correlation
column's feedthrough row, and the first route ends 448 tracks over the reserve-adjusted
capacity there, on 270 gcell edges, with no edge short of tracks. The stage and the detailed
route need no allowance. Repair to the constraints' 1.5 ns instead (run v2) left 2 tracks
over, but missed the training-only power limit (41.3%) and the setup margin (+0.374 ns), so
the release keeps r8a's scripts and the residual stays listed.
