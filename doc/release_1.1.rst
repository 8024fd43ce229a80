==================================
frogmouth-chest release 1.1
==================================

Release 1.1 widens the range of L, the unit lower-triangular factor of each bin's Gram
matrix, so that a bin with one transmit antenna about 20 dB below the others gets usable
weights. L is held in Q11 instead of Q12 and every accumulation that consumes it runs one
bit lower (*frogmouth-chest specification*, section Arithmetic). The change was made as a
functional ECO on the routed layout of release 1.0: the gates of the changed logic were
edited on the release database, placed with every other cell locked and routed net by net.
The release is the commit tagged ``release-1.1``. Its design files are those of commit
7260a1d, from which run release-1.1 was built; the later commits add the records, the
sign-off figures and two make targets that build nothing in the layout (``eco-picture`` and
``eco-equivalence``).

The commands in this note ran at the release's commit. From commit 985eebb on, the Makefile
no longer includes the ECO levels' rules, and they run at commit 167169f (*Released levels of
chest*), where ``make signoff`` rebuilds and signs off releases 1.0 to 1.4.1.

What changes for the integrator
===============================

Nothing at the boundary changes. The pins, their places and layers, the outline, the
supplies, both clock trees, the scan chains, the port budgets, the burst format, the weight
exponent field and the latency of a pass (18,342 cycles in the workload) are those of
release 1.0. The ``[frozen]`` table of the sign-off configuration ``signoff/chest_eco1.toml``
checks ports, pins, pin order, outline, clock tree and placement against the release database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.1 against 1.0
   * - LEF abstract, pin list, SDC of both modes
     - the same pins, outline and constraints; the abstract differs only in the antenna
       metal area of one pin on Metal5 (8.779 um2 for 8.947)
   * - GDS, netlist, SPEF
     - differ: 1,890 cells added, 224 removed, 85 resized and 187 moved by up to 5.28 um, and
       5,271 nets routed again, all inside the die
   * - Liberty, three corners
     - the same pins and arcs; ``core_clk`` mean arrival 1.654 ns at slow (1.650 in release-1),
       and each model within 2 ps of the block on all 84 compared arcs
   * - Weights at the detector port
     - differ wherever L or the rounding of V, y and x differ; they are bit-exact against the
       model of release 1.1, which ``make eco-src`` writes to ``build/chest_eco1/src/model``

A weight still means W x 2^(ex - 31) against estimates in E units. A detector that reads the
exponent with each burst, as the interface requires, needs no change.

Sign-off
========

The ECO is the level ``chest_eco1``. ``make signoff`` from a clean checkout rebuilds release
1.0's layout, signs it off as ``chest``, applies the ECO to it and signs off ``chest_eco1``, each
followed by the own checks on its layout. Run release-1.1 is that run, from a clean checkout of
commit 7260a1d: SIGNOFF PASS chest (29 passed), SIGNOFF PASS chest_eco1 (30 passed), and the
own checks pass on both layouts. ``signoff run signoff/chest_eco1.toml --release`` on the same
build ends in SIGNOFF PASS chest_eco1: 31 passed (rebuilt, levels and faults not
applicable), with nothing pending. The kit's extra DRC rules were not run on the ECO's GDS
for the release. They ran afterwards, in a run of their own, on the GDS of the release 1.1
views and found no marker in 862 rules (*ECO 1 of chest*, section Not run or open).
``make eco-handoff ECO_RUN=release-1.1`` builds the views, each read back as for release 1.0
(*frogmouth-chest integration*, section Release 1.1 views). The record *ECO 1 of chest* gives
the commands, the report lines and a table of the figures before and after.

Known weaknesses
================

* With one transmit antenna 20 dB down, the target (95th percentile of the weight error at most
  0.2, at most 2% of bins above 0.5) is met with the weak antenna at position 1, where the
  model's accuracy report puts it (0.146 and 1.0%). With the weak antenna at position 2 the
  report's draw gives 0.182 and 1.1%, and another draw of 1,000 bins gives 0.225 and 1.8%
  (*frogmouth-chest design review*, E1).
* With sigma2 = 0 and one antenna 20 dB down, L no longer saturates, and a pivot can come out
  negative. The reciprocal then clamps it to 1 and the bin's weights are far off: 1.3% of such
  bins have an error above 2, against 0.3% in release 1.0 (E2).
* A silent antenna, rank-one channels and equal columns still lose most of the other antennas'
  precision through the common reciprocal scale, as in release 1.0 (E3). With one antenna
  40 dB down L still saturates at 16.
* The other accuracy cases rise by 1.07 to 1.41 times at the 95th percentile, within the 1.5
  allowed; low sigma2 is the closest.
* The weaknesses of release 1.0 that the ECO does not touch remain: one tie cell per constant
  input, the training-only power ratio close to its limit, the global-route overflow in the
  correlation column's feedthrough row, the reset order of ``ring_rst_n``, and the checks not
  run (density rules and fill, dynamic IR drop, a top that places the abstract, a timing model
  of the shift mode).
