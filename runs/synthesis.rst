Synthesis of the full RTL
=========================

The first synthesis of the complete RTL (commit 4413924, ``LANES`` = 3) ran at the slow corner
against ``constraints/func.sdc``. It fixes the cell area that the floorplan is derived from, and
it decided the settings of the equivalence job. The tool lines behind the figures are in
``tools/logs/synthesis_4413924.txt``.

Results
-------

Synthesis builds for its own estimate of the layout (wires, clock tree, port buffers). By that
estimate the 7.14 ns clock is met with 0.13 ns to spare. Timed with ideal clocks and wires by
fan-out alone, before any repair, the worst slack is -1.026 ns and the total -282.3 ns. The worst
of those paths run in the reciprocal unit, from the stored leading-zero counts through the common
scale shift into ``scaled``. Layout repair must close them, or the shift must be pipelined.

=================  ======  ======  =========  =======  =========
Unit               Cells   Logic   Registers  Buffers  Area um2
=================  ======  ======  =========  =======  =========
u_sequencer        43,537  41,511  5,496      2,026    633,854
u_ingest           2,448   2,354   544        94       44,000
u_exponent_store   2,026   1,865   512        161      37,744
u_corr_bank0..3    5,398   5,269   556        129      447,574
u_weight_bank0..3  1,388   1,187   556        201      406,874
u_detector         976     865     130        111      14,652
u_ring             365     332     105        33       7,336
u_ring_capture     165     153     56         12       3,663
other              443     390     13         51       3,635
total              56,746  53,926  7,968      2,818    1,599,332
=================  ======  ======  =========  =======  =========

Logic counts every cell but buffers and ties. The bank units hold the eight SRAMs
(745,444 um2). Inside the sequencer the inversion array takes almost all of it:

===============================  ======  =========  ========
Unit of u_sequencer.u_array      Cells   Registers  Area um2
===============================  ======  =========  ========
g_lane[0], g_lane[1], g_lane[2]  21,420  1,359      260,157
u_normalizer                     4,360   1,749      111,653
u_reciprocal                     4,048   340        51,321
u_regfile                        3,142   844        62,449
u_channel_store                  2,842   1,024      67,333
array control and muxes          6,652   0          64,420
===============================  ======  =========  ========

Floorplan consequence
---------------------

The standard cells take 1,599,332 - 745,444 = 853,888 um2, against 0.45 to 0.65 mm2 in the plan
and the 506,696 um2 that the first floorplan settings assumed. At 52% the core must be
(853,888 + 745,444) / 0.52 = 3,075,638 um2, which at 4:1 is about 3,507 um by 877 um. The
logic cells (53,926) stay under the specification's ceiling of 1.5 x 62,000.

Equivalence
-----------

The netlist was proved equal to the RTL with both clocks listed, ``scan_en`` held low and the
scan outputs left out. The reference holds x where the RTL reads past the end of a vector in the
reciprocal unit and the array package. With x taken strictly (the netlist must agree whatever the
x holds), the search found no relation between the registers, and with the resets named it still
had none when its 1,800 s budget ran out. With an x allowed to take any value the proof closed
in 15 seconds, so the job took that setting until the read past the end was fixed in commit
29109c9. The job now takes an x strictly again. A copy of a test netlist with one NAND2 turned
into a NOR2 was refused, with that gate named as the suspect.

======================  ==================  =========
Job setting             Verdict             Time
======================  ==================  =========
x strict                no answer           6 min
x strict, resets named  no answer (budget)  25 min
x any value             equivalent          15 s
======================  ==================  =========

Not checked
-----------

The sign-off early run passed on this netlist (lock, sdc, constrained, exceptions). The crossing
check passed on a floorplan of this netlist without placement. The structure check fails on the
unstitched netlist only because the scan inputs are unread and the scan outputs tied low. No
placed timing exists yet.

Two lanes
---------

With ``LANES`` = 2 (commit 29109c9) synthesis gives 48,318 cells and 1,498,172 um2, and its
estimate meets the clock with 0.10 ns to spare. The ideal-clock timing reads -1.138 ns worst
and -480.5 ns total, again in the reciprocal unit (``mant`` behind the Newton step). The standard
cells now take 752,728 um2, so at 52% the core needs (752,728 + 745,444) / 0.52 = 2,881,100 um2,
about 3,395 um by 849 um at 4:1. The outline that was derived from the three-lane netlist holds
this netlist at 48.5%, which the floorplan check reports as a failure.
