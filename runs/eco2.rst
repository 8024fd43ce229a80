ECO 2 of chest
==============

ECO 2 scales the solve to a reference shift, the rounded mean of the largest and the smallest
reciprocal shift of the bin, so that a silent transmit antenna leaves the other antennas their
precision (*frogmouth-chest specification*, section Solve). It was made on the routed database
of release 1.1 as the level ``chest_eco2``, and run release-1.2 is its layout. ``make signoff``
rebuilt release 1.0's layout from a clean checkout, applied ECO 1 and then ECO 2 to it, and
signed off the three levels.

Logic change
------------

The RTL patch (``eco2/rtl.patch``) changes the reciprocal unit's scale step and the shift
codes of the schedule's 16 z terms, and the schedule generator issues the scale step three
rows later (row 53). At the scale step the unit forms lzref from its largest shift and the
minimum of the four stored shifts, writes lzref to its offset register, rounds each mantissa
below the reference and rewrites each stored shift as 2 + max(0, lz - lzref). The z terms
then take the result shift 18 - lz_store through the codes 4 to 7. No register, port, burst
format or latency changes. Of 17,455 register, clock-gate, macro and port inputs, 88 changed.

``eco/logic_diff.py``, which ECO 1 used, rebuilds every changed input from the new synthesis's
cone, cut where a net of the routed netlist matches: 1,161 cells added and 987 removed, most of
them copies of the four mantissa shifters (about 345 cells each), whose new shift amount no
net of the old netlist carries. That form was not used. ``eco2/patch_gates.py`` builds the new
logic gate by gate from library cells, with ripple adders and comparators, and leaves each
shifter in place. The old shifter computes f(mant, lz_largest - lz_store), so its inputs from
the column's stored shift are moved to a substitute Z = lz_largest + min(0, lz - lzref), and the
shifter then rounds by max(0, lzref - lz). Of the shifter cones' 245 to 258 cells, only 7 inputs
a column move, and one shared cell in each of two columns is copied. The scale step's row in the
schedule table and the reciprocal unit's clock gate enable come from ``eco/logic_diff.py``'s
patch, of which only these two cones are taken.

===============================  =====  ==========================================================
Group                            Cells  Content
===============================  =====  ==========================================================
reference shift                  71     minimum of the four stored shifts, lzref = (lz_largest +
                                        minimum + 1) >> 1
column shifts, four columns      45     lz - lzref, the up scale and 2 + up, and the substitute Z
                                 each
rewritten shifts, four columns   5      the scale step's write of 2 + up into each stored shift
                                 each
mantissa shifters                2      one shared cell copied in columns 0 and 1; 28 inputs moved
offset register                  4      lzref into ``lz_max``, copies of shared buffers
shift codes of the z terms       10     code 1 (fixed 16) becomes 4 + the reciprocal read address
scale row and clock gate         13     row 53 in place of row 50, from the general patch
buffers                          12     three for each bit of lz_largest, at most six loads each
===============================  =====  ==========================================================

The script simulates the patched netlist against the synthesis of the patched RTL on four sets
of random values of all registers, ports and macro outputs, and none of the 17,455 inputs
differs. It writes ``eco2/eco2_gates.tcl``: 312 cells added, 57 pins moved and 7 cells removed
(the old decode of the scale row and of the reciprocal unit's clock gate enable, which the new
cones replace). No group has
more than 100 cells. The reference-shift group (71) could shrink with carry-lookahead forms of
the comparators, which the four-cycle budget does not need.

Timing of the scale step
------------------------

The first layout of the patch, with the scale step in row 50 as in release 1.1, read -6.62 ns
of setup at slow in the flow's extracted reading. The path runs from a stored shift through the
minimum, the reference adder, the column subtractor and adder and the old mantissa shifter
into ``scaled[0][13]``: 13.2 ns of logic, of which the old shifter takes 4.5 ns. No one-cycle
form of the rounded mean fits in front of a shifter that already takes most of the cycle. The
results of the step are read no earlier than the first z term in row 58, so the generator now
issues the step four rows after the last reciprocal result (row 53 at two lanes), and
``constraints/scale_step.sdc`` gives the paths from the stored mantissas and shifts to the
scaled mantissas, the offset register and the rewritten shifts four cycles. Nothing writes a
mantissa or a shift in those rows: the generator checks the rows and an assertion in the
reciprocal unit checks the registers in every bench run, and sign-off's exceptions check
passes with a note that these paths rest on the project's proof or assertion. The second
layout read +0.628 ns before the repair and +0.684 ns after it.

Layout change
-------------

``flow/eco.tcl`` and ``flow/eco_repair.tcl`` are those of ECO 1, run with the ECO 2 gate script
and both constraint files on ECO 1's final database. The new cells start on the register they
feed, else at the mean of the cells they connect to, and are legalized with every other cell
locked (largest move 92.2 um, in the crowded rows beside the reciprocal unit). 388 nets were
routed again, the detailed route ended with 0 violations, and the repair on extracted wires
added 9 buffers and one hold buffer, resized 7 cells and moved 40 of the start's cells (listed
under the frozen exceptions with the reason).

.. image:: eco2_region.png
   :width: 700

The picture shows the region of the reciprocal unit in the final layout (x 1,650 to 2,450 um,
y 300 to 650 um) with the ECO's cells highlighted. The reciprocal unit's cells form one patch
about 120 um across, interleaved with the unit's own cells, and the shift-code cells stand
beside the sequencer's control registers at the west. It was drawn with ``flow/eco_region.tcl``
from run eco2-dev, whose placement run release-1.2 repeats.

Sign-off
--------

``make signoff RECORD=1`` ran from a clean clone of commit facc407 beside the lock, in 93
minutes on four threads for the whole of it (each level's sign-off beside the next level's
layout). The release level and ECO 1, rebuilt from scratch, gave the same final DEFs as runs
release-1 and release-1.1, byte for byte (the DEFs behind their hand-off views), and ECO 2's
final DEF equals that of the development run eco2-dev of the same patch.

::

   make signoff RECORD=1 (commit facc407)
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks: PASS
   SIGNOFF PASS chest_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks: PASS
   SIGNOFF PASS chest_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks: PASS
   exit 0 after 5584 s

   signoff run signoff/chest_eco2.toml --release (same build, same clone)
   PASS  lock         1 of 1 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 301 s
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS chest_eco2: 31 passed; not applicable: rebuilt, levels, faults

   make eco2-equivalence (same build)
   Verdict: EQUIVALENT (exit 0)

   make handoff ECO2_RUN=release-1.2 (same build)
   handoff: views complete in build/chest_eco2/handoff, figures in build/chest_eco2/handoff/chest_figures.tsv

Lines from the ECO 2 level's report:

========================  ===============================================================
Check                     Figure
========================  ===============================================================
frozen                    7 of 7: ports, pins, pin order, outline, clock tree 0 changes;
                          placement changes only the 47 listed cells
slack                     setup +0.439 ns (func, slow, from ``g_lane[1].result_shift[2]``, as in
                          release 1.1), hold +0.088 ns (fast)
exceptions                3 of 3; the four multicycle lines rest on the project's assertion
equiv                     6 of 6 against the synthesis of the patched RTL
rtl, gatesim, bench       rtl 7 of 7 (513 of 24,849 compare points rest on 20,000 random
                          cycles, 0 differences in 64 runs); gatesim 20 of 20; the ten bench
                          runs pass on the RTL, the synthesized and the final netlist
routing, drc, lvs         0 violations, 0 markers (590 rules), LVS clean, 0 antenna faults
electrical, clocks        19 of 19 and 16 of 16 (port skew 0.397 ns at slow)
mutants, coverage         28 of 30 and 17 of 20; 98.5% of lines, 95.7% of branches
========================  ===============================================================

The own checks on the ECO 2 layout passed: outline (layout utilization 61.7%), port-register
offsets (worst -0.319 ns at slow), clock slew (212 ps), scan enable, the scan flush of all nine
chains, the four-state reset check on the patched RTL and on the final netlist (0 unknown),
and the power windows on the final netlist with the patched bench.

Figures before and after
------------------------

======================================  =============  =============
Figure                                  release-1.1    release-1.2
======================================  =============  =============
Setup slack, slow (sign-off)            +0.438 ns      +0.439 ns
Hold slack, all corners (sign-off)      +0.088 ns      +0.088 ns
Setup slack, flow's extracted reading   +0.677 ns      +0.684 ns
Cells added / removed / resized         -              322 / 7 / 7
Cells moved                             -              40
Nets routed again                       -              856
Weight error, one silent antenna        1.00, 88-91%   0.031-0.032, 0%
Weight error, one antenna 20 dB down    0.146, 1.0%    0.093, 0.7%
Idle / training-only power (of full)    11.7%, 37.7%   11.7%, 37.6%
Full-load power, standard cells         21.240 mW      21.310 mW
Port-register offsets, slow (own)       -0.319 ns      -0.319 ns
Clock-network slew, slow (own)          212 ps         212 ps
Layout utilization                      61.6%          61.7%
Synthesized cells                       48,136         48,454
======================================  =============  =============

The weight errors are the 95th percentile and the share above 0.5 of the accuracy report
(1,000 bins a case, seeds 1 to 5).

Not run or open
---------------

* The kit's extra DRC rules, which the release bars leave out, ran on the release 1.2 GDS in a
  run of their own (``signoff run signoff/chest_extra.toml --only drc`` on one core) and found no
  marker in 862 rules (6,573 s), as on the release 1.1 GDS. Density and fill were not checked.
* The multicycle exception's rewrite path names ECO 2's cells (design review S4).
* E2 (a negative pivot at sigma2 = 0, clamped to 1) is not touched by the ECO.
* The reference-shift group (71 cells) uses ripple forms; smaller or faster forms were not
  needed for the four-cycle budget and were not written.
