==================================
frogmouth-chest release 1.3
==================================

Release 1.3 is release 1.2 with less standard-cell area. Its function, ports, pins and timing
budgets are those of release 1.2, and its weights are bit-exact against release 1.2's model.
The layout change was made as a third ECO on the routed layout of release 1.2: groups of up to
eight constant pins share one tie cell, repair buffers, inverter pairs and delay cells that
setup, hold, slew and fanout no longer need are removed, and the scan-enable tree is sized to
its loads. The release is the commit tagged ``release-1.3``. Its design files are those of
commit 81b64a9, from which run release-1.3 was built; the later commits add the records, the
sign-off figures and the make targets that run the checks on a finished build.

The commands in this note ran at the release's commit. From commit 985eebb on, the Makefile
no longer includes the ECO levels' rules, and they run at commit 167169f (*Released levels of
chest*), where ``make signoff`` rebuilds and signs off releases 1.0 to 1.4.1.

What changes for the integrator
===============================

The pins, their places and layers, the outline, the supplies, both clock trees, the scan
chains, the port budgets, the constraints and the latency of a pass are those of release 1.2.
The ``[frozen]`` table of ``signoff/chest_eco3.toml`` checks ports, pins, pin order, outline,
clock tree, placement and logic against the final database of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.3 against 1.2
   * - LEF abstract, pin list, SDC of both modes
     - the same as release 1.2's
   * - GDS, netlist, SPEF
     - differ: 6,959 ties and 681 repair cells removed, 33 cells added (two ties and the
       repair's cells), scan-enable buffers and 9 other cells resized, 3 cells moved, all
       inside the die
   * - Liberty, three corners
     - the same pins and arcs; see *frogmouth-chest integration*, section Release 1.3 views
   * - Standard-cell area and count
     - 968,008 um2 in 58,335 cells, against 1,032,749 um2 in 65,961 (-6.27% and -7,626)
   * - Power, typical corner, workload bench
     - standard cells 21.271 mW at full load (release 1.2: 21.310 mW), 8.015 mW in training and
       2.496 mW idle, 37.7% and 11.7% of full load
   * - Scan enable
     - the tree's insertion delay at the slow corner is 2.8 to 4.6 ns (release 1.2: 1.6 to
       2.7 ns) and its worst slew 0.80 ns, inside the 40 ns shift period and the 1.5 ns limit

Sign-off
========

The ECO is the level ``chest_eco3``. ``make signoff`` from a clean checkout rebuilds release
1.0's layout, applies ECO 1, ECO 2 and ECO 3, and signs off the four levels, each followed by
the own checks on its layout. Run release-1.3 is that run, from a clean checkout of commit
81b64a9: SIGNOFF PASS chest (29 passed), chest_eco1 (30), chest_eco2 (30) and chest_eco3 (30),
with the final DEFs of the first three equal byte for byte to runs release-1, release-1.1 and
release-1.2, and the own checks, the tie check among them, pass on all four layouts.
``signoff run signoff/chest_eco3.toml --release`` on the same build ends in SIGNOFF PASS
chest_eco3: 31 passed; not applicable: rebuilt, levels, faults, with no check pending.
``make eco3-equivalence`` proves the final netlist equal to ECO 2's patched
RTL. The kit's extra DRC rules found no marker in 862 rules on the release 1.3 GDS, in a run of
their own on one core. ``make handoff`` builds the views of release 1.3 and reads each back
(*frogmouth-chest integration*, section Release 1.3 views). The record *ECO 3 of chest* gives
the commands, the report lines and the figures before and after.

Known weaknesses
================

* The cell count falls by 7,626, against the 8,500 that was asked (``tb/pending``). The ties
  stop near their floor, the scan-enable tree is at its floor, and the fanout limit of eight,
  the setup margin and hold keep the other repair cells (*ECO 3 of chest*, section Attempts).
* Full-load power falls by only 0.039 mW, since the wires that the removed cells drove are
  still charged by the cells before them.
* The scan-enable tree's worst slew is 0.80 ns at the slow corner on sign-off's parasitics,
  over the 0.75 ns that the sizing aimed at, because the flow's extraction reads 12% less
  capacitance (design review A8).
* The weaknesses of release 1.2 remain: the scale step's exception names ECO 2's cells (S4),
  a negative pivot at sigma2 = 0 is clamped to 1 (E2), the silent antenna at sigma2 = 0, one
  antenna 40 dB down at position 0 and rank-one columns (S5, S8, S9), the unreachable fixed
  shift of 16 (S10), ECO 1's copied sign-bit cone, the reset order of ``ring_rst_n``, and the
  checks not run (density rules and fill, dynamic IR drop, a top that places the abstract, a
  timing model of the shift mode).
* The floorplan stage of the released levels still gives each constant pin its own tie, which
  ECO 3 shares only on the routed database. A new implementation should share ties from the
  floorplan stage on.
