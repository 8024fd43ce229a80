==============================
frogmouth-chest integration
==============================

The block ``chest`` is handed to chip integration as a hard macro on IHP
SG13G2. It has one supply (``VDD`` and ``VSS`` at 1.2 V nominal), two clocks
(``core_clk`` at 140 MHz and ``ring_clk`` at 25 MHz, asynchronous to each
other) and 216 signal pins on three edges. Its supply pins are TopMetal1
straps, and TopMetal2 is left to the top level. The ports and their behaviour
are described in *frogmouth-chest interface*. This note covers what you need
to place, connect, supply and time the macro.

The block handed off is release 2.0, the level ``chest2``: a new layout in release 1.4.1's
outline, pins and port budgets, with the weak antennas sorted, five faults at the ports mended
and the crossings timed for hold in the shift mode. *frogmouth-chest release 2.0* lists what
changes for you against release 1.4.1. You build its views with ``make handoff``, which runs
the hand-off rules on ``build/chest2`` with chest2's RTL, bench and constraints, and section
Release 2.0 views gives their figures.

Releases 1.1 to 1.4.1 were ECOs on the routed database of the release before. Releases 1.1
and 1.2 change only the arithmetic inside the block (L in Q11 and the solve's reference shift,
*frogmouth-chest release 1.1* and *frogmouth-chest release 1.2*), and release 1.2 adds four
multicycle lines for its scale step to the functional constraints, which name internal cells
only. Release 1.3 changes only cells inside the block: shared ties, fewer repair buffers and a
smaller scan-enable tree (*frogmouth-chest release 1.3*). Release 1.4 factors a weak transmit
antenna last (*frogmouth-chest specification*, section Factorization), and its build 1.4.1 adds
a clock repeater at the ``core_clk`` port. Their views are built at commit 167169f, where the
ECO levels' rules still run: ``make eco-handoff ECO_RUN=release-1.1``, ``make eco2-handoff``,
``make eco3-handoff`` and ``make handoff`` (release 1.4.1, on ``build/chest_eco4``). Sections
Release 1.1 views to Release 1.4 views give their figures.

The pins, outline, supplies and port budgets are those of release 1.0 in every release, which
the ``[frozen]`` tables of releases 1.1 to 2.0 check. The figures in the tables of the sections
below are release-1's unless a table says otherwise, and sections Release 2.0 views to Release
1.2 views give the figures of each later release that differ.

The views of release 1.0 were built from the final layout of run release-1,
which takes the RTL of commit 7728596 (the freeze at b600c07 with one change)
through the layout scripts of commit 67d4df9, from a clean checkout. Its
detailed route closes with no violation, extraction of it is clean at every
corner, the whole sign-off run of it passes, and so does the sign-off with the
release bars. Every figure in a table marked *release-1* was written by
``make handoff BUILD=build/release HANDOFF_RUN=release-1`` on that layout. The
figures come from ``chest_figures.tsv`` in the hand-off folder unless the
table names another file there. The record *Release 1.0 of chest* gives the
sign-off lines.


Views
=====

You build every view of a build folder with ``make views`` (``make handoff`` in
any folder but the default one, where it builds the views of release 1.2) once
``make final`` has written the final database, DEF, netlist, SPEF and GDS. The rule reads whatever final
layout exists in ``$(BUILD)`` and never rebuilds it or writes into it. A new
final database, found by its content, makes the views again. The output
folder is ``$(BUILD)/handoff`` unless you set ``HANDOFF_DIR``, and the power
file names the run ``HANDOFF_RUN`` (by default the name of the build folder).

.. code-block:: sh

   make final
   make views HANDOFF_RUN=release-1

The release-1 views were built with
``make handoff BUILD=build/release HANDOFF_RUN=release-1`` in about five
minutes, most of it the power measurement.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - View
     - Written by
     - Read back by ``make handoff``
   * - ``chest.gds``
     - copy of the final GDS
     - KLayout (see below)
   * - ``chest.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - abstract check, and OpenROAD under the model's top
   * - ``chest.v``
     - copy of the final netlist, without fill cells but for one
       unconnected ``sg13g2_decap_4`` (``FILLER_ANT_1``)
     - OpenROAD, linked at each corner
   * - ``chest_func.sdc``, ``chest_shift.sdc``
     - ``write_sdc`` after the clock tree, one session a mode
     - OpenROAD, on the linked netlist
   * - ``chest_slow.lib``, ``chest_typ.lib``, ``chest_fast.lib``
     - ``write_timing_model``, one session a corner
     - OpenROAD, under a top, against the block
   * - ``chest_slow.spef``, ``chest_typ.spef``, ``chest_fast.spef``
     - ``extract_parasitics`` with the platform's RC rules
     - OpenROAD, on the linked netlist
   * - ``chest_power.txt``
     - the own power check, run by the rule on the final layout
     - not read back, measured
   * - ``chest_scan_chains.txt``
     - copy of the chain list of the scan stitching
     - the simulator, shifting through each chain of ``chest.v``
   * - ``chest_pins.tsv``
     - every pin shape with its layer, side and centre
     - KLayout, against the GDS labels
   * - ``constraints/``
     - copies of ``func.sdc``, ``shift.sdc`` and ``crossings.sdc``
     - not read back
   * - ``chest_figures.tsv``, ``chest_arcs.tsv``
     - figures of the views and the compared arcs
     -

Each timing view is written in a session that loads that corner's libraries
alone. With several corners loaded, the fast view would take the slow
corner's clock-to-output and hide hold misses at the top. The timing views
are written from ``views.sdc``, which is ``func.sdc`` without its
``set_driving_cell`` lines, because the model would otherwise count the clock
port's driver into every arc. The written SDC files keep the drivers.

The written SDC files are meant for timing the block's own netlist, flat in
the top. Their port delays refer to a register clock pin of this layout
(``-reference_pin``), which the Liberty model does not have. With the model,
you give the port budgets against the clock pin of the macro yourself.

The platform's extraction rules hold a single process model, so the three
SPEF files carry the same resistance and capacitance to the last digit of
rounding. They are written once a corner so that a flat run at each corner
reads its own file.

.. list-table:: Corners of the views
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Standard cells
     - SRAM
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C``
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C``

The slack below is the worst setup and hold slack in each corner's session,
on the extracted wires and with the view constraints. Sign-off times the same
layout on its own terms and reports +0.457 ns of setup slack at the slow
corner and +0.088 ns of hold slack over both modes and all corners.

.. list-table:: Corner sessions (release-1)
   :header-rows: 1
   :widths: 16 18 18 24 24

   * - Corner
     - Setup slack (ns)
     - Hold slack (ns)
     - SPEF nets
     - Extraction
   * - slow
     - +0.653
     - +0.236
     - 64,623
     - clean
   * - typ
     - +2.166
     - +0.162
     - 64,623
     - clean
   * - fast
     - +2.579
     - +0.096
     - 64,623
     - clean


Checks of the views
===================

``make handoff`` fails when a view is missing or empty, when a Liberty file
does not name its own corner's library, when a SPEF holds no net, and when any
of the checks below fails. A layout that extracts cleanly ends with
``handoff: views complete``. A route with shorts is refused by extraction, and
the rule stops there. With ``ALLOW_CONGESTION=1`` the faults are kept instead,
and the last line reads ``handoff: OPEN``. Release-1 needs no such option.

.. list-table:: Checks on the release-1 views
   :header-rows: 1
   :widths: 24 50 26

   * - Check
     - What is compared
     - Release-1
   * - Abstract (``make check-abstract``)
     - size against the DEF's die, pin names against the DEF and the port
       table of *frogmouth-chest interface*, directions, every pin shape
       against the DEF, one die edge a pin and the interface's edge, one layer
       an edge, supplies on TopMetal1 only, nothing on TopMetal2
     - pass, 216 signal and 2 supply pins
   * - GDS
     - one top cell ``chest``, its extent against the abstract's size, a
       label for every signal pin, no shape on TopVia2 or TopMetal2
     - pass, 3,432.00 x 858.06 um
   * - Netlist
     - links with the kit's LEF and Liberty and the SRAM's at each corner,
       with no cell lacking a Liberty view, no unresolved module and 8 SRAMs
     - pass, 64,010 instances at each corner
   * - Scan chains (``make check-scan``)
     - a 256-bit pattern shifted through each chain of the list on
       ``chest.v``, out after exactly the listed length
     - pass, 9 of 9 chains
   * - Written SDC
     - each mode read on the linked netlist with the slow libraries, where any
       warning or error fails
     - pass, both modes, no warning
   * - SPEF
     - read onto the netlist at its corner
     - every driver annotated
   * - Timing model
     - 14 ports at each corner, the model under a top against the block with
       its SPEF (see below), at most 10 ps apart
     - pass, 84 arcs within 2 ps

The results of these checks are in ``abstract_check.log`` and in the logs of
``readback/`` in the hand-off folder, and the arcs in ``chest_arcs.tsv``.

The model's arcs are compared with the block at the same corner. The block is
the netlist with the corner's SPEF and ``views.sdc``. The model is the
Liberty file and the abstract under a top with zero port delays, propagated
clocks and the clocks and derates of ``chest_func.sdc``. Both are timed
without clock uncertainty, which the model leaves to the top. An input's
setup is counted from the clock edge at the macro's clock pin, and so is a
clock-to-output.

.. list-table:: Model against block, a few of the arcs in ``chest_arcs.tsv`` (release-1)
   :header-rows: 1
   :widths: 12 26 30 16 16

   * - Corner
     - Port
     - Arc
     - Model (ns)
     - Block (ns)
   * - slow
     - ``fft_data[0]``
     - setup
     - -0.648
     - -0.648
   * - slow
     - ``fft_data[0]``
     - hold
     - 1.004
     - 1.004
   * - slow
     - ``det_rsp_data[0]``
     - clock to output, late
     - 2.568
     - 2.566
   * - slow
     - ``det_rsp_data[0]``
     - clock to output, early
     - 2.293
     - 2.295
   * - typ
     - ``fft_data[0]``
     - setup
     - -0.481
     - -0.481
   * - typ
     - ``det_rsp_data[0]``
     - clock to output, late
     - 1.680
     - 1.679
   * - fast
     - ``fft_data[0]``
     - hold
     - 0.508
     - 0.508
   * - fast
     - ``det_rsp_data[0]``
     - clock to output, early
     - 1.039
     - 1.039

The input setup and hold arcs of the model already include the 5% on-chip
variation derate of the constraints. Its clock-to-output arcs do not, so you
must time the macro with the same cell-delay derate as the rest of the top.
On the route-4 views, without it the model's clock-to-output at the slow
corner read 2.358 ns late and 2.342 ns early for ``det_rsp_data[0]``, against
2.474 and 2.224 ns in the block, which is 0.12 ns optimistic for both setup
and hold at the top. This was not measured again on release-1.

The following was not read back: the abstract placed and routed in a top,
the GDS merged into a top and run through the kit's DRC there, the copied
constraints, and the power and leakage groups of the Liberty files.


Outline and pins
================

The block measures 3,432.00 um by 858.06 um (2,944,862 um^2), with a core of
3,416.64 um by 842.94 um. The outline is fixed with the RTL freeze at commit
b600c07, and ``chest.lef`` gives the same size. Signal pins stand on the die
edge, and the pin list gives the centre of each.

.. list-table:: Pin edges (release-1)
   :header-rows: 1
   :widths: 12 36 12 12 28

   * - Edge
     - Pins
     - Layer
     - Count
     - Span
   * - west
     - ``core_clk``, ``core_rst_n``, ``ring_*``, ``scan_*``
     - Metal3
     - 28
     - y = 269.2 to 588.4 um
   * - south
     - ``fft_*``
     - Metal2
     - 108
     - x = 820.3 to 992.2 um
   * - north
     - ``det_*``
     - Metal2
     - 80
     - x = 2,640.5 to 3,031.2 um

``core_clk`` is placed at the middle of the west edge (y = 429.24 um). The
FFT pins face the correlation column and the detector pins face the weight
column, so the top should bring those buses to these spans and not across the
block. The abstract carries the antenna areas of each signal pin.


Supplies
========

``VDD`` and ``VSS`` are upright TopMetal1 straps, 2.2 um wide, that run over
the whole core height. Each net has a strap every 75.6 um, and the two nets
alternate 37.8 um apart, starting with ``VSS`` at x = 21.28 um. The abstract
lists all 46 straps of ``VSS`` and 45 of ``VDD`` as pin shapes.

The abstract blocks Metal1 to TopMetal1 over the whole die and has nothing on
TopMetal2. You can route signals and the top grid freely over the block on
TopMetal2, and nothing else. To supply the block, run TopMetal2 straps of the
top's grid across it and join them to the straps below with a macro grid that
has only a connection rule, for example:

.. code-block:: tcl

   define_pdn_grid -name chest -macro -cells chest -voltage_domains CORE
   add_pdn_connect -grid chest -layers {TopMetal1 TopMetal2}

Each TopMetal2 strap that crosses the block joins all 91 straps below it. The
static drop inside the block comes on top of the drop in the top's grid.
Sign-off computes it with ideal supplies on the TopMetal1 pins, against a
budget of 3% a rail.

.. list-table:: Static IR drop inside the block (release-1)
   :header-rows: 1
   :widths: 20 25 25 30

   * - Rail
     - Drop
     - Limit
     - Share of the budget
   * - ``VDD``
     - 0.047%
     - 3%
     - 1.6%
   * - ``VSS``
     - 0.053%
     - 3%
     - 1.8%

``make handoff`` takes these from ``$(BUILD)/signoff/report.json`` and fails
when that report did not judge the same final DEF. The release-1 figures come
from the whole sign-off run of commit 67d4df9.


Clocks
======

Both clock trees are built inside the block, and the timing views carry their
latency. The mean arrival is the mean over the rising-edge registers of the
clock, midway between early and late, as the port budgets use it. The model
gives the tree as its shortest and longest path from the clock pin, and the
table gives them at the smallest input slew.

.. list-table:: Clock latency for top-level balancing (release-1)
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - Corner
     - Clock
     - Mean arrival (ns)
     - Shortest tree path (ns)
     - Longest tree path (ns)
   * - slow
     - ``core_clk``
     - 1.650
     - 1.216
     - 2.024
   * - slow
     - ``ring_clk``
     - 0.511
     - 0.504
     - 0.517
   * - typ
     - ``core_clk``
     - 1.110
     - 0.827
     - 1.357
   * - typ
     - ``ring_clk``
     - 0.356
     - 0.352
     - 0.361
   * - fast
     - ``core_clk``
     - 0.788
     - 0.595
     - 0.956
   * - fast
     - ``ring_clk``
     - 0.264
     - 0.260
     - 0.270

These figures come from the view sessions, whose constraints leave out the
clock port's driving cell. Sign-off, which drives the clock ports with an
``sg13g2_buf_8`` and applies the derates, gives a ``core_clk`` mean arrival of
1.956, 1.296 and 0.907 ns at the slow, typical and fast corners, and 0.695,
0.458 and 0.323 ns for ``ring_clk``.

The shortest ``core_clk`` path ends at the SRAM clock pins, which are clocked
a few buffers ahead of their pin registers, and the longest at the address
registers of the correlation banks. Your top tree must reach the block's
clock pin earlier than its own registers by the mean arrival, so that the
port registers inside line up with the top's registers. Every figure here
changes with the layout, so take it again from the new views after each
hand-off.


Port budgets
============

Every port delay in the constraints is given against the mean clock arrival at
the port registers (``at_mean_arrival`` in ``func.sdc``), not against the clock
pin. The written SDC has these references resolved to a register clock pin of
this layout. The block keeps the rest of the period for itself.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Left to the top, input
     - Left to the top, output
   * - ``fft_*``
     - ``core_clk``
     - 2.9 ns
     -
   * - ``det_req_valid``, ``det_req_bin``
     - ``core_clk``
     - 3.2 ns
     -
   * - ``det_req_ready``, ``det_rsp_*``, ``det_pass_done``
     - ``core_clk``
     -
     - 3.2 ns
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - ``ring_clk``
     - 20 ns
     - 20 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - chain clock (``scan_en``: ``core_clk``)
     - half the period
     - half the period

The minimum delay is 0 ns on every port. Each input is budgeted with an
``sg13g2_buf_2`` driver and each output with a 20 fF load, so a longer wire at
the top uses up part of its own budget. Sign-off holds every ``core_clk``
port register within 0.5 ns of the mean arrival, and every ``ring_clk`` one
within 1.2 ns. On release-1 it finds the 203 ``core_clk`` port registers
within 0.390 ns of it at the slow corner, 0.258 ns at the typical one and
0.181 ns at the fast one, and the 6 ``ring_clk`` port registers within 10 ps.
The window of 0.5 ns is derived from these budgets in *frogmouth-chest
specification*, section Clocking. The own offset check (``make
clock-offsets``) holds the 189 registers of the functional ports to the same
0.5 ns after the clock tree, at the slow and fast corners, and finds them
within 0.230 ns on release-1. In ``shift`` the tester drives both clocks from
one 40 ns edge, and ``scan_en`` is timed against ``core_clk`` into the flops
of both clocks.


Ring and resets
===============

``ring_clk`` is asynchronous to ``core_clk``, and every crossing between them
is synchronized inside the block and bounded there by one core period
(7.14 ns). When you time the macro through its model, declare the two
clocks asynchronous at the top and time the ring ports only against
``ring_clk``. When you time the block's netlist flat with its written SDC,
keep the crossing bounds of that SDC and add no asynchronous clock group
between the two clocks. OpenSTA drops the ``set_max_delay`` paths of the
crossings under such a group, as a check on the route-4 netlist showed for the
synchronizer ``u_ring.u_core_sync``.

``core_rst_n`` and ``ring_rst_n`` are asserted low asynchronously and
released through a two-flop synchronizer in their own domain. The only
requirement on a reset wire is the bound of 7.14 ns from the pin to the
synchronizer, and it has no hold relation to either clock. Each reset must
stay low for at least four cycles of its domain's clock (28.6 ns and 160 ns)
with both clocks running. After power-up, ``ring_rst_n`` must rise no later
than 1.5 us after ``core_rst_n`` (1.2 us for release 2.0). The ring's pass
toggle has no reset, and the ring's default transfer then reloads it from the
core's pass reference while the core is still clearing, so the toggle takes a
known value. With a later ring reset a four-state simulation of the top keeps
the toggle unknown (*frogmouth-chest specification*, section Block hold-off and
pass start). Releases 1.0 to 1.4.1 also start a pass that nobody requested when
a ring reset is released about 1.67 to 1.78 us after a core reset, so with them
never release a ring reset 1.6 to 1.8 us after a core reset. Release 2.0 starts
no pass without a request in any order and spacing of the resets
(*frogmouth-chest release 2.0*). Its ring reset also sets the held
configuration to the defaults at once, so after both resets the core runs on
the defaults whichever is released first. With releases 1.0 to 1.4.1 and a
later ring release, the core runs on the undefined held word of power-up
until the defaults arrive.

In ``shift`` the reset pins act directly on the registers through the bypass.
The flow repairs their removal checks at the synchronizers against the
tester's 40 ns edge, which the functional constraints leave untimed.

The timing model keeps no timing exception. The reset inputs get a plain
setup arc to their own clock in place of the 7.14 ns bound, so the model can
be tighter than the block on those ports.


Scan
====

Every flop is a scan flop. The chains are stitched by location, so their
lengths change with each layout, and ``chest_scan_chains.txt`` lists each
chain with its clock, length and end flops.

.. list-table:: Scan chains (release-1)
   :header-rows: 1
   :widths: 34 18 16 32

   * - Ports
     - Clock
     - Chains
     - Length
   * - ``scan_in`` [7:0] to ``scan_out`` [7:0]
     - ``core_clk``
     - 8
     - 924 or 925 flops
   * - ``scan_in`` [8] to ``scan_out`` [8]
     - ``ring_clk``
     - 1
     - 107 flops

.. list-table:: Modes
   :header-rows: 1
   :widths: 18 16 16 50

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - functional
     - 0
     - 0
     - normal operation, the mode of the timing models
   * - shift
     - 1
     - 1
     - both clocks at 40 ns from one tester edge, synchronizers bypassed,
       clock gates open
   * - capture
     - 1
     - 0
     - one functional cycle at 40 ns

The functional mode holds ``scan_mode`` and ``scan_en`` at 0 under case
analysis, so the models have no arc on either pin. The ``shift`` constraints
hold only ``scan_mode`` at 1 and time ``scan_en`` into every SE pin against
``core_clk``, with half the period as its outside budget, together with the
shift and capture paths. ``scan_en`` reaches 7,630 pins through its own tree,
with an insertion delay of 1.590 to 2.725 ns at slow and 0.718 to 1.323 ns at
fast (``make scan-enable``). The shift mode has its written SDC
(``chest_shift.sdc``) for flat timing but no timing model. The shift
constraints of releases 1.0 to 1.4.1 remove the hold check of the crossings
between the two clocks, as the functional ones do. Those of release 2.0 keep
it, so in test mode drive both clock ports from one tester edge within the
margin that *frogmouth-chest release 2.0* gives. Tie ``scan_mode``
and ``scan_en`` low at the top when the block is not under test.


Power
=====

``make handoff`` runs the own power check (``make check-power``) on the final
database and its SPEF, into ``checks/`` of the hand-off folder, and writes the
result to ``chest_power.txt`` with the run name and the database it measured.
The check simulates the workload bench on the final netlist and reports power
at the typical corner in three windows. The limits apply to standard-cell
power, and the totals add the SRAMs. Sign-off reports the power of the whole
workload bench at the same corner.

.. list-table:: Power at the typical corner (release-1, ``chest_power.txt``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Window
     - Standard cells
     - With the SRAMs
     - Limit
   * - Idle
     - 2.488 mW (12.1%)
     - 2.502 mW
     - 15% of full load
   * - Training only
     - 8.012 mW (39.0%)
     - 18.344 mW
     - 40% of full load
   * - Full load
     - 20.542 mW
     - 26.670 mW
     -
   * - Whole workload, sign-off
     -
     - 26.00 mW
     -

Both ratios are met, the training-only one with 1.0 point to spare. The
changes that brought them under their limits are given in *Closing the layout
of the frozen RTL*, and the ratio's spread between layouts in *Release 1.0 of
chest*.


Release 2.0 views
=================

The release 2.0 views are built with ``make handoff`` from the ``chest2`` layout of run
release-2.0 (commit 985eebb), and every check of section Checks of the views passed on them:
the abstract check, the GDS read-back, the scan flush of all nine chains, both written SDC
files on the netlist, and the 84 arcs of the Liberty models against the block, within 3 ps at
each corner. Each corner's Liberty and SPEF are written in a session with that corner's
libraries alone, so the fast model carries the fast clock-to-output. The pin list equals
release 1.4.1's, and the abstract equals it in every pin shape and layer; only antenna figures
differ. The shift SDC keeps the hold check of the crossings between the clocks, and the
functional SDC carries chest2's scale-step exception by register names.

.. list-table:: Figures of the release 2.0 views (``chest_figures.tsv``)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - release-2.0
     - release-1.4.1
   * - Setup / hold slack, slow session
     - +0.433 / +0.225 ns
     - +0.674 / +0.231 ns
   * - Setup / hold slack, typ session
     - +2.117 / +0.135 ns
     - +2.141 / +0.159 ns
   * - Setup / hold slack, fast session
     - +2.578 / +0.075 ns
     - +2.566 / +0.098 ns
   * - ``core_clk`` mean arrival, slow / typ / fast
     - 1.894 / 1.237 / 0.855 ns
     - 1.750 / 1.163 / 0.817 ns
   * - ``core_clk`` shortest / longest tree path, slow
     - 1.370 / 2.337 ns
     - 1.313 / 2.120 ns
   * - ``ring_clk`` mean arrival, slow / typ / fast
     - 1.044 / 0.701 / 0.496 ns
     - 0.511 / 0.357 / 0.264 ns
   * - SPEF nets
     - 59,459
     - 59,701
   * - Scan chains
     - 8 of ``core_clk``, 931 to 932 flops; 1 of ``ring_clk``, 156 flops
     - 8 of ``core_clk``, 924 to 930 flops; 1 of ``ring_clk``
   * - Power, idle / training only / full load (standard cells)
     - 2.459 / 7.787 / 20.251 mW (12.1%, 38.5%)
     - 2.537 / 8.057 / 21.460 mW (11.8%, 37.5%)
   * - Static IR drop, VDD / VSS
     - 0.071% / 0.059%
     - 0.048% / 0.052%

A top balanced to release 1.4.1's views must take both clock arrivals from these views: the
``ring_clk`` tree is deeper because the ring gates the clock of its status samples, and the
``core_clk`` tree follows the new netlist. The port budgets are given against the mean arrival
and move with it, and sign-off holds the ``core_clk`` port registers within 0.415 ns of it at
slow. In test mode, drive both clock ports from one tester edge, with either reaching its port
no more than 0.39 ns after the other (*frogmouth-chest release 2.0*).


Release 1.1 views
=================

The release 1.1 views were built with ``make eco-handoff ECO_RUN=release-1.1`` from the
ECO layout of run release-1.1 (commit 7260a1d), in a clean checkout, and every check of
section Checks of the views passed on them: the abstract check, the GDS read-back, the scan
flush of all nine chains, both written SDC files on the netlist (no warning), and the 84 arcs
of the Liberty models against the block, within 2 ps. The netlist links 65,654 cells. The
abstract equals release-1's but for the antenna metal area of one pin on Metal5 (8.779 um2
for 8.947), the written SDC files equal release-1's, and the pins, outline and chains are
those of release-1.

.. list-table:: Figures of the release 1.1 views (release-1.1, ``chest_figures.tsv``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.1
     - release-1
   * - Setup / hold slack, slow session
     - +0.677 / +0.236 ns
     - +0.653 / +0.236 ns
   * - Setup / hold slack, typ session
     - +2.167 / +0.162 ns
     - +2.166 / +0.162 ns
   * - Setup / hold slack, fast session
     - +2.580 / +0.096 ns
     - +2.579 / +0.096 ns
   * - ``core_clk`` mean arrival, slow / typ / fast
     - 1.654 / 1.113 / 0.790 ns
     - 1.650 / 1.110 / 0.788 ns
   * - SPEF nets
     - 66,289
     - 64,623
   * - Power, idle / training only / full load (standard cells)
     - 2.494 / 8.018 / 21.240 mW (11.7%, 37.7%)
     - 2.488 / 8.012 / 20.542 mW (12.1%, 39.0%)
   * - Static IR drop, VDD / VSS
     - 0.047% / 0.052%
     - 0.047% / 0.053%

Sign-off of the same layout gives setup +0.438 ns at slow, hold +0.088 ns and port skew
0.397 ns at slow (at most 0.5), against +0.457 ns, +0.088 ns and 0.390 ns for release-1. Use
the release 1.1 views with release 1.1. The clock arrivals for top-level balancing (mean,
shortest and longest tree path of both clocks at the three corners) moved by at most 4 ps.


Release 1.4 views
=================

The release 1.4 views are built with ``make handoff`` from the ECO 4 layout of run
release-1.4.1 (design files of commit 02b9f59), and every check of section Checks of the views
passed on them: the abstract check, the GDS read-back, the scan flush of all nine chains, both
written SDC files on the netlist, and the 84 arcs of the Liberty models against the block,
within 2 ps. The pin list and both written SDC files equal release 1.3's. The abstract equals
release 1.3's in every pin shape and layer; only antenna figures differ: those of three output
pins whose nets the ECO routed again (``det_rsp_data[13]``, ``det_rsp_data[15]`` and
``det_rsp_exponent[0]``), and those of ``core_clk``, whose net now ends at the clock repeater
(its largest area ratio falls from 168.7 to 86.5, and its diode area goes to the repeater's
net). The Liberty models have the same pins and arcs, and their values differ slightly; they
were not compared with release 1.3's arc by arc.

.. list-table:: Figures of the release 1.4 views (``chest_figures.tsv``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release-1.4.1
     - release-1.4
     - release-1.3
   * - Setup / hold slack, slow session
     - +0.674 / +0.231 ns
     - +0.675 / +0.231 ns
     - +0.670 / +0.231 ns
   * - Setup / hold slack, typ session
     - +2.141 / +0.159 ns
     - +2.141 / +0.159 ns
     - +2.134 / +0.159 ns
   * - Setup / hold slack, fast session
     - +2.566 / +0.098 ns
     - +2.567 / +0.098 ns
     - +2.559 / +0.096 ns
   * - ``core_clk`` mean arrival, slow / typ / fast
     - 1.750 / 1.163 / 0.817 ns
     - 1.660 / 1.118 / 0.794 ns
     - 1.658 / 1.117 / 0.793 ns
   * - ``core_clk`` shortest / longest tree path, slow
     - 1.313 / 2.120 ns
     - 1.222 / 2.029 ns
     - not in the release 1.3 record
   * - SPEF nets
     - 59,701
     - 59,702
     - 58,973
   * - Scan chains of ``core_clk``
     - 8, 924 to 930 flops
     - 8, 924 to 930 flops
     - 8, 924 to 925 flops
   * - Power, idle / training only / full load (standard cells)
     - 2.537 / 8.057 / 21.460 mW (11.8%, 37.5%)
     - 2.497 / 8.016 / 21.419 mW (11.7%, 37.4%)
     - 2.496 / 8.015 / 21.271 mW (11.7%, 37.7%)
   * - Static IR drop, VDD / VSS
     - 0.048% / 0.052%
     - 0.048% / 0.052%
     - 0.048% / 0.052%

Sign-off of the release-1.4.1 layout gives setup +0.437 ns at slow and hold +0.085 ns. Release
1.4.1 adds one ``sg13g2_buf_16`` between the ``core_clk`` port and the tree's root buffer, in
the middle of the 1.2 mm path, because the port's net broke the constraints' clock-path slew
limit of 240 ps at the root (*ECO 4 of chest*, section Clock repeater). The tree is therefore
one buffer deeper: in these views the ``core_clk`` mean arrival is 92, 46 and 24 ps later than
release 1.3's at the slow, typical and fast corners (sign-off, which drives the port with an
``sg13g2_buf_8``, reads 64, 39 and 26 ps). A top balanced for release 1.3 or for the first
release 1.4 build must take its ``core_clk`` arrival from these views. The port budgets are
given against the mean arrival and so move with it, and sign-off holds the port registers
within 0.385 ns of it at slow. ``ring_clk`` is unchanged. Use the release 1.4 views of run
release-1.4.1 with release 1.4.1.

Release 1.3 views
=================

The release 1.3 views are built with ``make handoff`` from the ECO 3 layout of run
release-1.3 (commit 81b64a9), and every check of section Checks of the views passed on them:
the abstract check, the GDS read-back, the scan flush of all nine chains, both written SDC
files on the netlist (no warning), and the 84 arcs of the Liberty models against the block,
within 2 ps. The pin list and the shift-mode SDC equal release 1.2's. The abstract equals
release 1.2's in every pin shape and layer; only the antenna figures of the pins whose nets the
ECO routed again differ (six lines, a partial metal area of 201.8 against 202.9 um2 on Metal5
at most). The functional SDC differs only where a pattern of ``constraints/scale_step.sdc``
matched tie cells of the reciprocal unit's registers, which release 1.3 no longer has.

The Liberty models have the same pins and arcs. Of the 84 port arcs, the setup time of
``fft_valid`` and ``fft_bin[0]`` falls by up to 60 ps at slow (0.306 against 0.366 ns for
``fft_valid``), which eases the top's budget, and the hold time of ``fft_valid`` rises by
13 ps. Every other arc moves by at most 18 ps (``ring_in`` and ``ring_out``), and the detector
outputs' clock-to-output by 8 ps at most. No cell that the ECO removed lies in the buffer
chains behind these two inputs; the change comes from the logic and wiring between them and
their registers, which was not traced further.

.. list-table:: Figures of the release 1.3 views (``chest_figures.tsv``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.3
     - release-1.2
   * - Setup / hold slack, slow session
     - +0.670 / +0.231 ns
     - +0.684 / +0.236 ns
   * - Setup / hold slack, typ session
     - +2.134 / +0.159 ns
     - +2.167 / +0.162 ns
   * - Setup / hold slack, fast session
     - +2.559 / +0.096 ns
     - +2.580 / +0.096 ns
   * - ``core_clk`` mean arrival, slow / typ / fast
     - 1.658 / 1.117 / 0.793 ns
     - 1.654 / 1.113 / 0.790 ns
   * - SPEF nets
     - 58,973
     - 66,599
   * - Power, idle / training only / full load (standard cells)
     - 2.496 / 8.015 / 21.271 mW (11.7%, 37.7%)
     - 2.495 / 8.019 / 21.310 mW (11.7%, 37.6%)
   * - Static IR drop, VDD / VSS
     - 0.048% / 0.052%
     - 0.047% / 0.053%

Sign-off of the same layout gives setup +0.436 ns at slow and hold +0.085 ns, against
+0.439 ns and +0.088 ns for release-1.2. The clock arrivals move by at most 4 ps, so a top
balanced for release 1.2 needs no change. Use the release 1.3 views with release 1.3.

Release 1.2 views
=================

The release 1.2 views were built with ``make handoff ECO2_RUN=release-1.2`` from the ECO 2
layout of run release-1.2 (commit facc407), in a clean checkout, and every check of section
Checks of the views passed on them: the abstract check, the GDS read-back, the scan flush of
all nine chains, both written SDC files on the netlist (no warning), and the 84 arcs of the
Liberty models against the block, within 2 ps. The abstract, the pin list and the shift-mode
SDC equal release 1.1's, and the port arcs of the Liberty models differ from release 1.1's by
at most 1 ps.

The functional SDC (``chest_func.sdc``, and ``views.sdc`` for the models) carries the four
multicycle lines of ``constraints/scale_step.sdc``: the paths of the reciprocal unit's scale
step, from its stored mantissas and shifts to its scaled mantissas, its offset register and
the rewrite of its stored shifts, have four cycles. They are internal to the block, so the
Liberty models are not affected, but a top that times the block flat must read them, or it
will see those paths miss by about 6.6 ns.

.. list-table:: Figures of the release 1.2 views (release-1.2, ``chest_figures.tsv``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.2
     - release-1.1
   * - Setup / hold slack, slow session
     - +0.684 / +0.236 ns
     - +0.677 / +0.236 ns
   * - Setup / hold slack, typ session
     - +2.167 / +0.162 ns
     - +2.167 / +0.162 ns
   * - Setup / hold slack, fast session
     - +2.580 / +0.096 ns
     - +2.580 / +0.096 ns
   * - ``core_clk`` mean arrival, slow / typ / fast
     - 1.654 / 1.113 / 0.790 ns
     - 1.654 / 1.113 / 0.790 ns
   * - SPEF nets
     - 66,599
     - 66,289
   * - Power, idle / training only / full load (standard cells)
     - 2.495 / 8.019 / 21.310 mW (11.7%, 37.6%)
     - 2.494 / 8.018 / 21.240 mW (11.7%, 37.7%)
   * - Static IR drop, VDD / VSS
     - 0.047% / 0.053%
     - 0.047% / 0.052%

Sign-off of the same layout gives setup +0.439 ns at slow, hold +0.088 ns and port skew
0.397 ns at slow (at most 0.5), against +0.438 ns, +0.088 ns and 0.397 ns for release-1.1.
The clock arrivals for top-level balancing are release 1.1's. Use the release 1.2 views with release 1.2.


What the top level provides
===========================

The block relies on the top for the following.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - What the top must do
   * - Supply
     - Run TopMetal2 straps over the block and join them to its TopMetal1
       straps by a macro grid with only a connection rule.
   * - TopMetal2
     - Keep it for the top's grid and signals. The block has nothing on it.
   * - Fill
     - Fill the die, the block's area included. The block's GDS has no metal
       or active fill, and the density rules have not been run on it.
   * - Resets
     - Release ``ring_rst_n`` no later than 1.5 us after ``core_rst_n`` (1.2 us
       for release 2.0), and with releases 1.0 to 1.4.1 never 1.6 to 1.8 us after
       a core reset.
   * - Clock balancing
     - Reach ``core_clk`` and ``ring_clk`` at the macro by the mean arrival
       of each corner ahead of the top's registers, as section Clocks gives.
   * - Clock relation
     - Declare ``core_clk`` and ``ring_clk`` asynchronous.
   * - Derate
     - Time the macro with the same 5% on-chip variation derate on cell delay
       as the rest of the top.
   * - Test pins
     - Tie ``scan_mode`` and ``scan_en`` low outside test, and route the
       chain ports to the tester.


Open items
==========

The whole sign-off run of release-2.0 ends in SIGNOFF PASS at both levels, and
so does the run of ``chest2`` with the release bars. The kit's extra DRC rules
found no marker in 862 rules on the release 2.0 GDS (5,105 s), on the release
GDS of release 1.0 (4,817 s, ``signoff/chest_extra.toml``), of release 1.1
(6,141 s) and of release 1.2 (6,573 s), each in a run of its own. The following concerns the views and their use
at the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Abstract
     - Checked against the DEF and the interface and loaded in OpenROAD, but
       not placed and routed in a top.
   * - GDS
     - Checked with the kit's DRC deck, its extra rules included, but not
       with the density rules, and not merged into a top.
   * - Shift mode
     - No timing model. Flat timing with ``chest_shift.sdc`` is the only
       shift view.
   * - Liberty power
     - The power and leakage groups of the Liberty files were not compared
       with the power check.
