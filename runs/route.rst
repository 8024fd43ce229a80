Clock tree, routing and the first whole sign-off
================================================

These runs took the two-lane netlist (RTL 29109c9) from a legal placement through the clock
tree, global and detailed routing, the final database and its GDS, and then through a whole
sign-off, twice. The placement came from the floorplan before the outline was resized (die
3,553.0 x 888.3 um), not from the smaller outline that ``place-2`` records. You rerun the stages with ``make cts``,
``make global-route``, ``make route`` and ``make final``, and check the port registers with
``make clock-offsets``. The tool lines behind the figures are in
``tools/logs/layout_29109c9.txt``.

Stages
------

Timing is at the slow corner for setup and at the fast corner for hold, on wires estimated
from placement or from the global routes. The detailed route left shorts, which extraction
refuses, so its figures are the sign-off's.

======================  =========  =========  ========  ===============  ==========
Stage                   WNS (ns)   TNS (ns)   Hold      Die over 100%    Violations
======================  =========  =========  ========  ===============  ==========
Placement               -0.601     -5.87
Clock tree              -0.612     -45.14     +0.048
Global route            -0.621                -0.226    16%
Global route, repaired  -0.354     -2.90      +0.045    18%
Detailed route          -1.405     -180.7     -0.291                     348,429
======================  =========  =========  ========  ===============  ==========

The clock tree of ``core_clk`` has 3,066 buffers, 11 to 15 levels and 767 mm of wire. The
builder reports a latency of 2.09 to 2.46 ns and a skew of 368 ps. ``ring_clk`` has 28
buffers, a latency of 0.94 ns and 15 ps of skew. On the estimated wires the 189 registers
behind the functional ports lie within 64 ps of the mean arrival at the slow corner and 38 ps
at the fast one, against a window of 214 ps. A fixed buffer distance of 160 um could not be
kept beside the SRAM columns and gave a tree of 34 levels with 930 ps of skew, so the builder
spaces its buffers itself.

Congestion
----------

The routes do not fit the columns. After repair on the global routes 18% of the die asks for
more than detailed routing can fill, up to 304% of it in the weight column's lower channel.
The detailed router stopped after three passes (87,272, 570,849, then 348,429 violations) and
reported that the layout does not close.

The overflow lies in two kinds of places. Each SRAM of the weight column is crossed upright by
about 1,000 nets and each SRAM of the correlation column by about 500, and no layer runs
upright over an SRAM, because the SRAMs block Metal1 to Metal4 and Metal5 runs east-west.
These nets join cells on both sides of an SRAM. For example, the detector's output
multiplexer cells (``u_detector._1052_`` and ``u_detector._1059_``) stood in the weight
column's feedthrough row after placement and in the north strip at x = 3,457 to 3,502 um after
the tree's repair, and they read the ``read_data`` registers of ``u_weight_bank0`` and
``u_weight_bank1`` in the lower channel. The other places are the channels themselves, whose
pin registers, read buffers and clock leaves are all reached through the mouth at the
column's inner end. The first try, with reserves of 0.65 and 0.5 on Metal2 and Metal3, left
364 tracks for the 985 nets that enter the weight column's upper channel.

===========================================  ================
Layout                                        Die over 100%
===========================================  ================
Placement alone                               4%
Placement and clock tree, before repair       10%
After the tree's repair                       16%
After repair on the global routes             18%
Same, signals also on Metal1                  11% to 12%
Same, tree repair without cell moves          18%
===========================================  ================

The tree and its repair take the die from 4% to 16%. About a fifth of the nets named at the
crowded places are clock leaves, many of them leaves of the bank clock gates, whose registers
spread along a whole channel. Repair adds 1,092 buffers for the 512 SRAM read-data pins, whose
load limit every one of them misses, and these buffers stand in the channels too. Turning off
cell moves in the tree's repair changed nothing, and routing on Metal1 too took off a third of
the overflow but left it far from closing. The fix belongs to the floorplan and placement: the
logic that reads or writes the channel registers must stay at the column's inner end, not in
the feedthrough rows or in the strips beyond the SRAMs, and each channel mouth must carry its
nets.

SRAM clocks
-----------

The clock tree stage hangs each SRAM clock pin on the nearest leaf net that has fewer than
8 loads. In this run five of the eight SRAMs took leaves behind bank clock gates, so they
missed the edges that the gates held back. Sign-off found it in the equivalence of the macro
inputs, and every gate-level bench run failed on a burst that did not match the weights. The
stage now takes only leaves whose tree leads back to the SRAM's own clock net. The run after
the fix is in the next section.

Sign-off
--------

Both whole runs used ``-j 8`` and the release rule set of the decks (``extra_rules = false``),
since the extra rules run on one core and take over an hour on a die of 3.2 mm2. The second
run, on the layout with the SRAM clocks mended, renewed ``runs/signoff.csv`` (``--record``).
Its figures are those of a route that did not close, so they tell where the layout stands,
not how it will time once routed. The hold figure is sign-off's worst over hold and removal,
and the -0.075 ns of the second run is removal at the core reset synchronizer in shift mode at
the fast corner. The worst hold path proper is -0.071 ns, on two scan paths at the fast
corner.

==========================  ===========  ===========
Figure                      First run    Second run
==========================  ===========  ===========
Setup slack, slow (ns)      -1.405       -3.588
Failing setup endpoints     651          1,905
Hold slack (ns)             -0.291       -0.075
Recovery slack, slow (ns)   -0.467       -2.243
Clock skew (ns)             1.136        1.055
Port register skew (ns)     0.989        0.908
Clock slew, typical (ps)    358          479
Router violations           40,193       36,942
DRC markers                 14,935       14,067
Placed cells                68,287       67,954
Cell area (um2)             1,086,080    1,078,253
Utilization                 59.3%        59.0%
Power (mW)                  not run      43.6
IR drop                     not run      0.19%
==========================  ===========  ===========

The second run passed 22 checks, among them equivalence, the RTL check, every gate-level
bench run, power and IR drop. It failed routing, antenna, drc, lvs, slack, clocks and
electrical, and each failing item stands in ``signoff/pending``. All of them follow from
the unfinished route except two:

- The core reset reaches its 1,102 reset pins through a chain of about 50 slew buffers from
  ``u_core_reset.stage2``, and misses recovery by 0.47 ns even in the first run. It needs a
  buffer tree of its own, as ``scan_en`` has.
- Sign-off counts every register as a port register, because ``scan_en`` reaches them all. The
  own offset check leaves the scan, reset and test inputs out, and finds the 189 registers of
  the functional ports within 62 ps of the mean at the slow corner and 39 ps at the fast one.
  The 117 registers over the 0.5 ns window at sign-off are channel registers, whose routed
  clock leaves detour around the columns.

After the fix the worst setup path ends at an SRAM data input (``A_DIN[27]`` of
``u_weight_bank2``, -3.59 ns), and repair on the global routes ended at -2.32 ns where the
first run reached -0.35 ns. The SRAM clock pins now hang 128 to 208 um from their leaf
drivers. Whether that or the detoured data wires cause the loss was not examined.

Not checked
-----------

The kit's stricter antenna deck was not run, and no antenna cells were put beside the SRAM
inputs. Timing after detailed routing was read only at sign-off, because extraction in the
layout refuses a route with shorts. The picture ``doc/layout.png`` shows the first run's
final placement density and macros.
