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

The views were last built from the final layout of run route-4, which takes
the RTL frozen at commit b600c07 through the layout scripts of commit ef145ac.
Its detailed route closes with no violation, extraction of it is clean at
every corner, and the whole sign-off run of it passes. Every figure in a table
marked *route-4* was written by ``make handoff`` on that layout. The figures
come from ``chest_figures.tsv`` in the hand-off folder unless the table names
another file there, and they are to be replaced by that file of the release
run.


Views
=====

You build every view with ``make handoff`` once ``make final`` has written the
final database, DEF, netlist, SPEF and GDS. The rule reads whatever final
layout exists in ``$(BUILD)`` and never rebuilds it or writes into it. A new
final database, found by its content, makes the views again. The output
folder is ``$(BUILD)/handoff`` unless you set ``HANDOFF_DIR``, and the power
file names the run ``HANDOFF_RUN`` (by default the name of the build folder).

.. code-block:: sh

   make final
   make handoff HANDOFF_RUN=route-4

The route-4 views were built with
``make handoff BUILD=build/route4 HANDOFF_DIR=build/handoff-r4 HANDOFF_RUN=route-4``
in about five minutes, most of it the power measurement.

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
layout on its own terms and reports +0.391 ns of setup slack at the slow
corner and +0.034 ns of hold slack over both modes and all corners.

.. list-table:: Corner sessions (route-4)
   :header-rows: 1
   :widths: 16 18 18 24 24

   * - Corner
     - Setup slack (ns)
     - Hold slack (ns)
     - SPEF nets
     - Extraction
   * - slow
     - +0.552
     - +0.113
     - 64,423
     - clean
   * - typ
     - +2.015
     - +0.019
     - 64,423
     - clean
   * - fast
     - +2.562
     - +0.036
     - 64,423
     - clean


Checks of the views
===================

``make handoff`` fails when a view is missing or empty, when a Liberty file
does not name its own corner's library, when a SPEF holds no net, and when any
of the checks below fails. A layout that extracts cleanly ends with
``handoff: views complete``. A route with shorts is refused by extraction, and
the rule stops there. With ``ALLOW_CONGESTION=1`` the faults are kept instead,
and the last line reads ``handoff: OPEN``. Route-4 needs no such option.

.. list-table:: Checks on the route-4 views
   :header-rows: 1
   :widths: 24 50 26

   * - Check
     - What is compared
     - Route-4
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
     - pass, 63,790 instances at each corner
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
     - pass, 84 arcs within 3 ps

The results of these checks are in ``abstract_check.log`` and in the logs of
``readback/`` in the hand-off folder, and the arcs in ``chest_arcs.tsv``.

The model's arcs are compared with the block at the same corner. The block is
the netlist with the corner's SPEF and ``views.sdc``. The model is the
Liberty file and the abstract under a top with zero port delays, propagated
clocks and the clocks and derates of ``chest_func.sdc``. Both are timed
without clock uncertainty, which the model leaves to the top. An input's
setup is counted from the clock edge at the macro's clock pin, and so is a
clock-to-output.

.. list-table:: Model against block, a few of the arcs in ``chest_arcs.tsv`` (route-4)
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
     - -0.774
     - -0.774
   * - slow
     - ``fft_data[0]``
     - hold
     - 1.143
     - 1.143
   * - slow
     - ``det_rsp_data[0]``
     - clock to output, late
     - 2.475
     - 2.474
   * - slow
     - ``det_rsp_data[0]``
     - clock to output, early
     - 2.225
     - 2.224
   * - typ
     - ``fft_data[0]``
     - setup
     - -0.527
     - -0.527
   * - typ
     - ``det_rsp_data[0]``
     - clock to output, late
     - 1.604
     - 1.603
   * - fast
     - ``fft_data[0]``
     - hold
     - 0.522
     - 0.522
   * - fast
     - ``det_rsp_data[0]``
     - clock to output, early
     - 0.989
     - 0.989

The input setup and hold arcs of the model already include the 5% on-chip
variation derate of the constraints. Its clock-to-output arcs do not, so you
must time the macro with the same cell-delay derate as the rest of the top.
Without it the model's clock-to-output at the slow corner read 2.358 ns late
and 2.342 ns early for ``det_rsp_data[0]``, against 2.474 and 2.224 ns in the
block, which is 0.12 ns optimistic for both setup and hold at the top.

The following was not read back: the abstract placed and routed in a top,
the GDS merged into a top and run through the kit's DRC there, the copied
constraints, and the power and leakage groups of the Liberty files.


Outline and pins
================

The block measures 3,432.00 um by 858.06 um (2,944,862 um^2), with a core of
3,416.64 um by 842.94 um. The outline is fixed with the RTL freeze at commit
b600c07, and ``chest.lef`` gives the same size. Signal pins stand on the die
edge, and the pin list gives the centre of each.

.. list-table:: Pin edges (route-4)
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
     - x = 717.6 to 992.2 um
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

.. list-table:: Static IR drop inside the block (route-4)
   :header-rows: 1
   :widths: 20 25 25 30

   * - Rail
     - Drop
     - Limit
     - Share of the budget
   * - ``VDD``
     - 0.085%
     - 3%
     - 2.8%
   * - ``VSS``
     - 0.080%
     - 3%
     - 2.7%

``make handoff`` takes these from ``$(BUILD)/signoff/report.json`` and fails
when that report did not judge the same final DEF. The route-4 figures come
from the whole sign-off run of commit ef145ac.


Clocks
======

Both clock trees are built inside the block, and the timing views carry their
latency. The mean arrival is the mean over the rising-edge registers of the
clock, midway between early and late, as the port budgets use it. The model
gives the tree as its shortest and longest path from the clock pin, and the
table gives them at the smallest input slew.

.. list-table:: Clock latency for top-level balancing (route-4)
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - Corner
     - Clock
     - Mean arrival (ns)
     - Shortest tree path (ns)
     - Longest tree path (ns)
   * - slow
     - ``core_clk``
     - 1.759
     - 1.268
     - 2.165
   * - slow
     - ``ring_clk``
     - 0.935
     - 0.932
     - 0.960
   * - typ
     - ``core_clk``
     - 1.152
     - 0.846
     - 1.417
   * - typ
     - ``ring_clk``
     - 0.617
     - 0.613
     - 0.635
   * - fast
     - ``core_clk``
     - 0.796
     - 0.593
     - 0.975
   * - fast
     - ``ring_clk``
     - 0.440
     - 0.435
     - 0.455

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
     - chain clock
     - half the period
     - half the period

The minimum delay is 0 ns on every port. Each input is budgeted with an
``sg13g2_buf_2`` driver and each output with a 20 fF load, so a longer wire at
the top uses up part of its own budget. Sign-off holds every ``core_clk``
port register within 0.5 ns of the mean arrival, and every ``ring_clk`` one
within 1.2 ns. On route-4 it finds the 203 ``core_clk`` port registers within
0.349 ns of it at the slow corner, 0.227 ns at the typical one and 0.165 ns at
the fast one, and the 5 ``ring_clk`` port registers within 18 ps. The own
offset check (``make clock-offsets``) holds the 189 registers of the
functional ports to a narrower window of 0.214 ns, 3% of the period, at the
slow corner. On route-4 it finds 8 FFT port registers up to 0.226 ns late.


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
with both clocks running.

The timing model keeps no timing exception. The reset inputs get a plain
setup arc to their own clock in place of the 7.14 ns bound, so the model can
be tighter than the block on those ports.


Scan
====

Every flop is a scan flop. The chains are stitched by location, so their
lengths change with each layout, and ``chest_scan_chains.txt`` lists each
chain with its clock, length and end flops.

.. list-table:: Scan chains (route-4)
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
     - both clocks at 40 ns, synchronizers bypassed, clock gates open

Both modes hold ``scan_mode`` and ``scan_en`` under case analysis, so the
models have no arc on either pin. The shift mode has its written SDC
(``chest_shift.sdc``) for flat timing but no timing model. Tie ``scan_mode``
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

.. list-table:: Power at the typical corner (route-4, ``chest_power.txt``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Window
     - Standard cells
     - With the SRAMs
     - Limit
   * - Idle
     - 2.765 mW (13.0%)
     - 2.779 mW
     - 15% of full load
   * - Training only
     - 8.380 mW (39.4%)
     - 18.712 mW
     - 40% of full load
   * - Full load
     - 21.279 mW
     - 27.407 mW
     -
   * - Whole workload, sign-off
     -
     - 26.62 mW
     -

Both ratios are met, the training-only one with little margin. The changes
that brought them under their limits are given in *Closing the layout of the
frozen RTL*.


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

The whole sign-off run of route-4 ends in SIGNOFF PASS. It was not run with
the release bars. The sign-off pending list keeps one item, the own
port-register offset window below. The following concerns the views and their
use at the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Abstract
     - Checked against the DEF and the interface and loaded in OpenROAD, but
       not placed and routed in a top.
   * - Port-register offsets
     - 8 FFT port registers (``u_ingest`` ``bin_q``, ``symbol_q``,
       ``valid_q``, ``start_q``) arrive up to 0.226 ns after the mean at the
       slow corner, outside the own window of 0.214 ns and inside the 0.5 ns
       that sign-off allows.
   * - GDS
     - Sign-off ran the kit's DRC deck without its extra rules. Those rules
       and the density rules have not been run on the GDS.
   * - Shift mode
     - No timing model. Flat timing with ``chest_shift.sdc`` is the only
       shift view.
