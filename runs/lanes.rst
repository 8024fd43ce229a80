Lane count from the trial synthesis
===================================

The specification accepts 2 to 4 lanes and asks for the count that comes nearest the planned
31,000 placed cells. ``LANES`` = 4 was never a candidate, because the factor-and-solve chain
needs 81 schedule rows against a 71-cycle slot. Both remaining counts were synthesized from the
same RTL (commit 4413924) at the slow corner with ``constraints/func.sdc``.

==================  ========  ========  =========  ==========  ====================  =================
``LANES``           Cells     Logic     Registers  Area um2    Synthesis estimate    Pass (bench)
==================  ========  ========  =========  ==========  ====================  =================
3                   56,746    53,926    7,968      1,599,332   met, 0.13 ns spare    12,233 cycles
2                   48,284    45,559    7,504      1,498,960   met, 0.18 ns spare    18,342 cycles
==================  ========  ========  =========  ==========  ====================  =================

``LANES`` = 2 is nearer the estimate, so it is the chosen count. Its pass of 18,342 cycles gives
``inversion_cycles`` x ``lanes`` = 36,684 against the limit of 36,864, with 90 cycles of margin
in the pass. The unit table of the two-lane run:

=================  ======  =========  =========
Unit               Cells   Registers  Area um2
=================  ======  =========  =========
u_sequencer        35,046  5,032      533,652
u_ingest           2,452   544        44,057
u_exponent_store   2,027   512        37,822
u_corr_bank0..3    5,491   556        447,825
u_weight_bank0..3  1,387   556        406,806
u_detector         969     130        14,576
u_ring             365     105        7,329
u_ring_capture     165     56         3,662
other              382     13         3,232
total              48,284  7,504      1,498,960
=================  ======  =========  =========

Even with two lanes the design is 1.56 times the estimate. The lanes are about 7,100 cells each,
and the normalizer, reciprocal, register file, channel store and the array's operand selection
together take about 21,000. No function was removed to approach the estimate. The figure stays
under the specification's ceiling of 62,000 planned cells, so the size check has room.
