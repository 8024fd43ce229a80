==================================
frogmouth-chest release 1.2
==================================

Release 1.2 changes the scale step of the solve so that a bin with a silent transmit antenna
gets usable weights for the other antennas. The step used to scale every reciprocal to the
largest shift of the bin, which a silent antenna's pivot sets, and the other antennas' z were
then 0 or 1. It now scales to the rounded mean of the largest and the smallest shift, and the
weakest columns round z by up to 7 bits less (*frogmouth-chest specification*, section Solve).
A test receiver that measures a device with fewer than four streams now gets a weight error of
about 0.03 at the 95th percentile in such bins, where release 1.1 gave 1.0. The change was made
as a second functional ECO on the routed layout of release 1.1. The release is the commit
tagged ``release-1.2``. Its design files are those of commit facc407, from which run
release-1.2 was built; the later commits add the records and the sign-off figures.

The commands in this note ran at the release's commit. From commit 985eebb on, the Makefile
no longer includes the ECO levels' rules, and they run at commit 167169f (*Released levels of
chest*), where ``make signoff`` rebuilds and signs off releases 1.0 to 1.4.1.

What changes for the integrator
===============================

The pins, their places and layers, the outline, the supplies, both clock trees, the scan
chains, the port budgets, the burst format, the weight exponent field and the latency of a pass
(18,342 cycles in the workload) are those of releases 1.0 and 1.1. The ``[frozen]`` table of
``signoff/chest_eco2.toml`` checks ports, pins, pin order, outline, clock tree and placement
against the final database of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.2 against 1.1
   * - Functional SDC (``chest_func.sdc``) and the view constraints
     - four multicycle lines added for the scale step inside the block
       (``constraints/scale_step.sdc``). They name internal cells only, and nothing at the
       ports changes. A top that times the block flat must read them.
   * - LEF abstract, pin list, shift-mode SDC
     - the same as release 1.1's
   * - GDS, netlist, SPEF
     - differ: 322 cells added, 7 removed, 7 resized and 40 moved, all inside the die
   * - Liberty, three corners
     - the same pins and arcs; ``core_clk`` mean arrival 1.654 ns at slow as in release-1.1, the port arcs within 1 ps of release 1.1's, and each model within 2 ps of the block on all 84 compared arcs
   * - Weights at the detector port
     - differ wherever the scale step rounds differently, which is in most bins; they are
       bit-exact against the model of release 1.2, which ``make eco2-src`` writes to
       ``build/chest_eco2/src/model``

A weight still means W x 2^(ex - 31) against estimates in E units, and a detector that reads
the exponent with each burst, as the interface requires, needs no change. The exponents of a
bin can differ from release 1.1's, since the offset now follows the reference shift.

Sign-off
========

The ECO is the level ``chest_eco2``. ``make signoff`` from a clean checkout rebuilds release
1.0's layout, signs it off as ``chest``, applies ECO 1 and signs off ``chest_eco1``, then
applies ECO 2 and signs off ``chest_eco2``, each followed by the own checks on its layout. Run
release-1.2 is that run, from a clean checkout of commit facc407: SIGNOFF PASS chest (29 passed), SIGNOFF PASS chest_eco1 (30 passed) and SIGNOFF PASS chest_eco2 (30 passed), with the final DEFs of the first two equal byte for byte to runs release-1 and release-1.1, and the own checks pass on all three layouts.
``signoff run signoff/chest_eco2.toml --release`` on the same build ends in SIGNOFF PASS chest_eco2: 31 passed; not applicable: rebuilt, levels, faults, with nothing pending.
The kit's extra DRC rules, which the release bars leave out, ran on the release 1.2 GDS in a
run of their own and found no marker in 862 rules. ``make handoff`` builds the views of release 1.2 and reads each back (*frogmouth-chest
integration*, section Release 1.2 views). The record *ECO 2 of chest* gives the commands,
the report lines and a table of the figures before and after.

Known weaknesses
================

* The scale step's logic takes four cycles, which ``constraints/scale_step.sdc`` allows, and
  the exception finds the rewrite of the stored shifts through the ECO's cell names. A new
  synthesis of the release 1.2 RTL would need the exception written by register names
  (*frogmouth-chest design review*, S4).
* With sigma2 = 0 a pivot can still come out negative and be clamped to 1: 1.0% of the bins
  with one antenna 20 dB down have an error above 2, as in release 1.1 (E2, open). In such
  bins z, x and xacc now saturate.
* A silent antenna at sigma2 = 0 gives 0.064 to 0.067 at the 95th percentile, twice the figure
  at sigma2 = 64, because its clamped pivot pulls the reference up (S5). One antenna 40 dB
  down gives 1.35 at position 0, where L saturates at 16 (S8). Full-scale columns of rank one
  now give all the weight to one antenna (error 1.73 against 1.0, S9).
* No schedule row uses the lane's fixed result shift of 16 any more, so that arm of the lane
  cannot be reached (S10).
* The weaknesses of release 1.1 that the ECO does not touch remain: most of ECO 1's cells are
  the whole cone of one sign bit, one tie cell per constant input, the global-route overflow
  in the correlation column's feedthrough row, the reset order of ``ring_rst_n``, and the
  checks not run (density rules and fill, dynamic IR drop, a top that places the abstract, a
  timing model of the shift mode).
