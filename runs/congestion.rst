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
