==================================
frogmouth-chest release 2.0 plan
==================================

Release 2.0 is a respin of release 1.4.1 from whole sources in ``chest2/`` and a new layout in
release 1.4.1's outline, ports, pins and port budgets, so that a top built for release 1.4.1
takes it unchanged. It keeps the function of release 1.4.1 and adds one change, the order of
the weak antennas. The other changes fix weaknesses of the 1.x layouts at their cause. This
plan was written before the RTL changed, reviewed (*frogmouth-chest design review*, section
Release 2.0) and then corrected for the findings V1 to V8.

Function
========

Antenna order
-------------

Release 1.4.1 factors the antennas that are not weak first, in index order, and then the weak
ones (normalized Gram diagonal Gn[t][t].re below 1024), also in index order. With two weak
antennas of different strength the weaker one can still stand first among them and saturate
L (finding R3). Release 2.0 factors the weak antennas in descending order of their normalized
diagonal, with equal diagonals in index order. The strong antennas stay in index order ahead
of them. Where the order equals release 1.4.1's, the weights and exponent are release
1.4.1's bit for bit.

The order is a stable sort on an 11-bit key per antenna: k_t = 1024 for a strong antenna, and
k_t = Gn[t][t].re, which is below 1024, for a weak one. The factor position of antenna t is

   pos_t = #{u : k_u > k_t} + #{u < t : k_u = k_t}

so the strong antennas (equal keys) keep index order and come first. Six comparisons of 11
bits give the twelve relations, each position is a sum of three bits, and the order
t_0..t_3 is the inverse of pos. A bin with any power has a strong antenna, because its
largest normalized diagonal is at least 2^14, so all 24 permutations occur only with one
strong and three weak antennas of distinct diagonals, and two weak antennas give 12 orders
(finding V2). A silent antenna has the smallest key and keeps index order among equal keys,
so it is not always last, and its zero column leaves the weights unchanged (finding V5).

Where the order is decided
--------------------------

In release 1.4.1 row 0 of a slot is fetched in the boundary cycle and steered by flags taken
combinationally from the Gram triangle, and ``order_weak`` holds the flags from the boundary
on. A sort in that cycle would put six comparators and the inverse permutation in front of the
steering multiplexers and the schedule's control register, on a path that starts at the Gram
triangle in the centre. Release 2.0 registers the sort instead: the sort reads the Gram
triangle in the boundary cycle and its result is loaded into an order register (4 x 2 bits,
``order_held``) at the boundary edge. Rows fetched from the cycle after the boundary on (row 1
and later) are steered by ``order_held``.

Row 0 then must not read the order. At two and three lanes the generator puts the reciprocal
of factor column 0 and the solve terms y00 and y10 in row 0 today (reciprocal rows 0, 15, 30
and 45; solve end 94 of 143 rows at two lanes, 84 of 95 at three). The schedule generator gets
a first row for factor and solve work, ``ORDER_ROW = 1``: no reciprocal issue, no factor or
solve read and no factor, solve or buffer write entry may fall in a row below it. Every write
of a bin lands by row 92 (two lanes) or 83 (three lanes), well before the next boundary, so no
write of bin p is steered by the order of bin p+1. The generator then ends the solve at row 94
of 143 at two lanes and 85 of 95 at three, with pass bounds of 18,354 and 12,249 cycles
against the locked goal of 36,864 / LANES (finding V6). The bench's ``inversion_cycles``, an
upper bound on the start-to-``det_pass_done`` latency, gives the measured figure.

Outside a pass the order register is held at zero like the schedule row, and a core reset
clears it. Its flops are scan flops on a ``core_clk`` chain like every other. A reset in mid
pass ends the pass, as in release 1.4.1; the order register is loaded again at the next
boundary before any row reads it.

Constraints
-----------

The scale step's four-cycle exception (finding S4) named ECO 2's generated cells. In
``chest2/constraints/scale_step.sdc`` it runs from the stored mantissas and shifts
(``mant``, ``lz_store``, ``lz_largest``) to the scaled mantissas, the offset register and the
shift registers themselves (``scaled``, ``lz_max``, ``lz_store``), all by their RTL names. A
shift register that holds its value, or takes a reciprocal result from the pipeline, sees no
change through the step's logic. The reciprocal unit's assertion that the three cycles
before each scale step write no mantissa or shift stays and backs it. No exception names a
generated cell.

Verification
------------

The model gets the new ``antenna_order``, and the generator writes release 2.0's vectors into
``chest2/tests/cases``. Every bin whose order is unchanged keeps release 1.4.1's weights,
which the generator checks against the ECO 4 vectors. The bench keeps every run and
assertion of release 1.4.1 and adds a run with two weak antennas at every ordered pair of
positions (12 pairs), with sigma2 = 0 in some passes, and a coverage point for each of the 24
orders. The model's accuracy report adds rows for two weak antennas, 40 and 20 dB down and 30
and 10 dB down, at sigma2 = 0 and 64, at every ordered pair of positions, on seeds 1 to 5 and 6
to 10. Every mutant of release 1.4.1 is ported, and new ones are put on the sort (key, tie
rule, inverse permutation, the row of the load).

Layout
======

Release 2.0 keeps the outline (3,432.00 x 858.06 um), the pins and pin order, the power grid
and the two SRAM columns of release 1.0's floorplan, and starts from its records of
congestion.

Extraction
----------

The 1.x flow extracts with the platform's via resistance, a tenth of the LEF's, and with
nominal capacitance at both corners, so it read up to 0.28 ns more setup slack than sign-off
and 212 ps of clock slew where sign-off read 258. Every chest2 stage restores the LEF's cut
resistance after reading the timing setup, and scales each corner's wire capacitance as
sign-off does (1.12 at slow, 0.88 at fast). The route and repair stages time the routed layout
on sign-off's own extraction (the DEF extracted with the kit's rules, one SPEF a corner).
After routing and at the end of repair, the flow's reading must lie within 50 ps of sign-off's
on the 100 worst setup endpoints at slow and the 100 worst hold endpoints at fast. The
comparison covers both modes and the recovery and removal checks as well (finding V7). The
placement and clock-tree stages record their gap to the routed reading, and the repair aims
are set from those gaps.

Data slew
---------

The 1.x repair aimed at 1.3 ns of data slew, 0.2 ns under the constraints' 1.5 ns, because its
extraction read 1.57 ns on a net it held at 1.5. On release 1.0 that repair put buffers into
the correlation column's feedthrough row, and the first global route ended 448 tracks over the
reserve-adjusted capacity on 270 gcell edges there. With extraction that agrees with
sign-off's, the margin is set from the measured slew gap, not a blanket 0.2 ns. The
feedthrough row is closed to repair buffers in every stage; only the clock tree and the clock
entry place buffers in it, and they are then fixed. The first global route of the final
placement must end with no overflow, and the record shows the congestion map before and
after.

Clock entry
-----------

``core_clk`` enters at the middle of the west edge and runs unloaded about 1.2 mm to the tree's
root in the centre. Release 1.4.1 added one sg13g2_buf_16 at the middle of that path by ECO,
which brought the root's input slew from 258 to 99 ps. Release 2.0 places that repeater in the
clock-tree stage, once the tree is built, at the midpoint of the port-to-root path, so that
it delays every register alike. The own clock-slew check reads the layout on extraction
that agrees with sign-off's and must find at most 240 ps on every pin of both clocks' networks
at every corner and mode. The ``core_clk`` mean arrival at slow must be at most release
1.4.1's 2.039 ns, and the record states the port skew. A top balanced to release 1.4.1's
arrival would see an earlier release 2.0 tree as lost hold at the detector outputs, so the
release note and the integration notes give the mean arrival at all three corners against
release 1.4.1's (finding V3).

Ties
----

The 1.x floorplan stage put one tie cell on every constant pin (8,070 ties in release 1.2),
and ECO 3 shared them afterwards (1,113 ties, at most 8 pins each, within 47 um). Release 2.0
shares ties from placement on: after the first legalization each tie is put beside its pin,
and ECO 3's grouping gives each group of at most 8 pins of one kind and one fence an existing
tie within the reach that the density of constant pins sets (47.1 um on chest2), with the
SRAM pins of a channel tied only inside that channel. The shared ties and their nets are held
dont_touch, so no repair splits them. The tie check of ECO 3 judges the final layout with the
same reach (finding V4). At most 1,300 ties are allowed.

Scan
----

Nine chains as before (eight ``core_clk``, one ``ring_clk``), stitched by location after
global placement, with the ``core_clk`` chains within one flop of each other. The scan flush
traces the chains from the final netlist and shifts a pattern through each.

Size, power and timing
----------------------

The standard cells without fill must stay at or below release 1.4.1's 59,063 cells and
978,207 um2 (counted as ECO 3 counted them), full-load power at or below 21.460 mW, idle and
training-only power within 15% and 40% of full load. Sign-off must give setup of at least
+0.35 ns at slow and hold of at least +0.05 ns at every corner. The release flow on the
chest2 RTL gives 65,421 cells and 1,020,353 um2 with 8,065 ties (run chest2-base). Shared ties
take about 6,950 cells and 50,000 um2 off, the scan-enable tree's two lowest levels of
sg13g2_buf_1 and sg13g2_buf_4 about 8,000 um2, and a global-route setup margin set from the
measured gap to the routed reading keeps the repair from buffering paths that routing closes
anyway (finding V1).
