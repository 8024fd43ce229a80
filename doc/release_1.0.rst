==================================
frogmouth-chest release 1.0
==================================

Release 1.0 hands the 4x4 MIMO channel estimator ``chest`` to chip integration as a signed-off
IHP SG13G2 hard macro. The release is the commit tagged ``release-1.0``. Its design
files (RTL, constraints, layout scripts, tool scripts and the sign-off configuration) are
those of commit 67d4df9, from which run release-1 was built. The later commits add only the
records, the documents and the sign-off figures of that run.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, frozen at b600c07 with one change (7728596)
     - ``rtl/``, described in *frogmouth-chest specification*
   * - Reference model and vectors
     - ``model/``, ``tests/``
   * - Constraints of both modes
     - ``constraints/func.sdc``, ``constraints/shift.sdc``, ``constraints/crossings.sdc``
   * - Layout flow and own checks
     - ``flow/``, ``checks/``, ``tools/``
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - Hand-off views
     - built by ``make handoff`` from the release layout, described in
       *frogmouth-chest integration*
   * - Run records
     - ``runs/``, the release in *Release 1.0 of chest*

No view, netlist, GDS or SPEF is kept in the repository. You rebuild the release layout with
``make signoff`` from a clean checkout of the release commit (about five minutes to GDS and
25 minutes of sign-off on four threads), and the hand-off views with ``make handoff``. The flow
is repeatable at the pinned thread counts: two builds of these scripts gave the same final
DEF byte for byte.

Sign-off
========

Run release-1 was built from a clean checkout of commit 67d4df9 with ``make signoff
RECORD=1``. Its whole sign-off ends in SIGNOFF PASS. The project's own checks, none of them
N/A, pass on the same layout but for the clock slew at the slow corner (known issue, below;
run slew-1, commit e8b63bf). ``signoff run signoff/chest.toml --release`` on the same build ends in
SIGNOFF PASS chest: 30 passed (frozen, rebuilt, levels and faults not applicable), with
nothing pending. The kit's extra DRC rules, which the release bars leave out for a block of
over 10,000 cells, ran once on the release GDS and found no marker.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Release-1
   * - Setup slack at 7.14 ns, slow corner
     - +0.457 ns
   * - Hold slack, both modes, three corners
     - +0.088 ns
   * - Port skew, slow / typical / fast
     - 0.390 / 0.258 / 0.181 ns (at most 0.5)
   * - Clock slew
     - 96 ps at the registers at typical; 246 ps on the clock network at slow, at the ``core_clk`` root buffer's input, over the constraints' 240 ps (own check, run slew-1, commit e8b63bf; known issue, below)
   * - Static IR drop, VDD / VSS
     - 0.047% / 0.053% (at most 3%)
   * - Power, idle / training only / full load (standard cells, typical)
     - 2.488 / 8.012 / 20.542 mW (12.1% and 39.0% of full load)
   * - Cells
     - 47,976 synthesized, 63,980 placed
   * - Die
     - 3,432.00 x 858.06 um

The record *Release 1.0 of chest* gives the report lines and what each closure item changed
since run route-4.

Limitations
===========

* Known issues ``chest:electrical:slew/func/slow_1p08V_125C`` and
  ``chest:electrical:slew/shift/slow_1p08V_125C``: 1 pin over the constraints' clock-path slew
  limit of 0.24 ns, ``clkbuf_0_core_clk/A`` at 0.2412 ns. The ``core_clk`` port drives the
  tree's root buffer from the west edge without a repeater. The own clock-slew check reads
  that pin at 246 ps at slow on sign-off's extraction (197 ps at typical, 162 ps at fast) and
  fails. Sign-off's electrical check holds every pin to the 1.5 ns data limit, not to the
  clock-path limit, and passes. Release 1.4.1 adds a repeater on the net.
* L is held in Q12 and saturates at a magnitude of 8, so the weights of a bin in which one
  transmit antenna is about 20 dB down are far from the floating-point result (relative error
  up to 2.1e2, median 3.7e-2).
* Every constant input has its own tie cell (8,070 ties, 2.1 points of utilization).
* The training-only power ratio (39.0% against 40%) varies by a few points between layouts
  with the shape of the ungated clock tree, so any layout change needs the power check again.
* The global route ends 448 tracks over the reserve-adjusted capacity in the correlation
  column's feedthrough row, with no edge short of tracks; the detailed route clears it.
* ``ring_rst_n`` must rise no later than 1.5 us after ``core_rst_n`` for a four-state
  simulation of the top to see a known pass toggle.
* Not run: the kit's density rules and metal fill (the top's), dynamic IR drop and drop with
  the top's supply pads, a top that places the abstract, and a timing model of the shift mode.
  The equivalence of RTL and routed netlist rests 514 of 24,849 compare points on 20,000
  random cycles.
* The integration requirements (supply connection, TopMetal2, fill, clock balancing, clock
  relation, derate, reset order, test pins) are listed in *frogmouth-chest integration*,
  section What the top level provides.
