==============================
frogmouth-chest integration
==============================

The block ``chest`` is handed to chip integration as a hard macro on IHP
SG13G2. It has one supply (``VDD`` and ``VSS`` at 1.2 V nominal), two clocks
(``core_clk`` at 140 MHz and ``ring_clk`` at 25 MHz, asynchronous to each
other) and 216 signal pins on three edges. Its supply pins are TopMetal1
straps, and TopMetal2 is left to the top level. The ports and their behaviour
are described in *frogmouth-chest interface*. This note covers what you need
to place, connect and time the macro.

The views below were written from the final layout of run route-4, which
takes the RTL frozen at commit b600c07 through the layout scripts of commit
ef145ac. Its detailed route closes with no violation, extraction of it is
clean at every corner, and the whole sign-off run of it passes. The layout
figures in this note belong to it.


Views
=====

You build every view with ``make handoff`` once ``make final`` has written the
final database, DEF, netlist and GDS. The views come from whatever final
database exists in ``$(BUILD)``, and the rule never rebuilds the layout. A new
final database, found by its content, makes them again. The output folder is
``$(BUILD)/handoff`` unless you set ``HANDOFF_DIR``.

.. code-block:: sh

   make final
   make handoff

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - View
     - File
     - Written by
   * - Layout
     - ``chest.gds``
     - copy of the final GDS
   * - Abstract
     - ``chest.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Netlist
     - ``chest.v``
     - copy of the final netlist, without fill cells but for one unconnected
       ``sg13g2_decap_4`` (``FILLER_ANT_1``)
   * - Constraints
     - ``chest.sdc``
     - ``write_sdc`` after the clock tree, from the functional constraints
   * - Source constraints
     - ``constraints/func.sdc``, ``constraints/crossings.sdc``
     - copies of the committed files
   * - Timing, per corner
     - ``chest_slow.lib``, ``chest_typ.lib``, ``chest_fast.lib``
     - ``write_timing_model``, one session per corner
   * - Parasitics, per corner
     - ``chest_slow.spef``, ``chest_typ.spef``, ``chest_fast.spef``
     - ``extract_parasitics`` with the platform's RC rules
   * - Pin list
     - ``chest_pins.tsv``
     - every pin shape with its layer, side and centre
   * - Status, per corner
     - ``chest_slow.status`` and the like
     - the database and whether extraction was clean

Each timing view is written in a session that loads that corner's libraries
alone. With several corners loaded, the fast view would take the slow
corner's clock-to-output and hide hold misses at the top. The views read
``func.sdc`` without its ``set_driving_cell`` lines, because the model would
otherwise count the clock port's driver into every arc. ``chest.sdc`` keeps
the drivers, since it is meant for timing the block's own netlist.

.. list-table::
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

The platform's extraction rules hold a single process model, so the three
SPEF files carry the same resistance and capacitance to the last digit of
rounding. They are written once a corner so that a flat run at each corner
reads its own file.

``make handoff`` checks that every view is present and not empty, that each
Liberty file names its own corner's library, that each SPEF holds nets and that
the abstract has both supply pins. It then prints the status of each corner.
A layout that extracts cleanly ends with ``handoff: views complete``. A route
with shorts is refused by extraction, and the rule stops there. With
``ALLOW_CONGESTION=1`` the faults are kept instead, and the last line reads
``handoff: OPEN``. Route-4 needs no such option.

The views of route-4 give the following figures. The slack is the worst
setup and hold slack in each corner's session, on the extracted wires and
with the view constraints.

.. list-table::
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

The abstract is a ``CLASS BLOCK`` macro of 3,432 by 858.06 um with 218 pins,
the 216 signal pins and ``VDD`` and ``VSS``.


Outline and pins
================

The block measures 3,432.00 um by 858.06 um (2,944,862 um^2), with a core of
3,416.64 um by 842.94 um. The outline is fixed with the RTL freeze at commit
b600c07, and ``chest.lef`` gives the same size. Signal pins stand on the die
edge, and the pin list gives the centre of each.

.. list-table::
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
block.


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
static drop inside the block (0.085% on ``VDD`` and 0.080% on ``VSS`` at
sign-off of route-4) comes on top of the drop in the top's grid.


Clocks
======

Both clock trees are built inside the block, and the views carry their latency.
The timing model gives the tree as a minimum and maximum clock path from the
clock pin, and the figures below are those at the smallest input slew. The
mean arrival is the mean over the rising-edge registers of the clock, midway
between early and late, as the port budgets use it.

.. list-table::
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
registers of the correlation banks. Your top tree must allow for the mean
arrival, that is, it must reach the block's clock pin earlier than its own
registers by that amount, so that the port registers inside line up with the
top's registers. Every figure here changes with the
layout, so take it again from the new views after each hand-off.


Port budgets
============

Every port delay in the constraints is given against the mean clock arrival at
the port registers (``at_mean_arrival`` in ``func.sdc``), not against the clock
pin. ``chest.sdc`` has these references resolved to a register clock pin of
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
(7.14 ns). You must declare the two clocks asynchronous at the top as well,
and time the ring ports only against ``ring_clk``.

``core_rst_n`` and ``ring_rst_n`` are asserted low asynchronously and
released through a two-flop synchronizer in their own domain. The only
requirement on a reset wire is the bound of 7.14 ns from the pin to the
synchronizer, and it has no hold relation to either clock. Each reset must
stay low for at least four cycles of its domain's clock with both clocks
running.

The timing model leaves out exceptions that end on internal pins, such as the
crossing bounds and the relaxed ``scan_en`` paths into ``ring_clk`` registers.
The model can therefore be tighter than the block on those ports.


Scan
====

Every flop is a scan flop, on eight ``core_clk`` chains (``scan_in`` [7:0] to
``scan_out`` [7:0]) and one ``ring_clk`` chain (``scan_in`` [8] to
``scan_out`` [8]). The chains are stitched by location, so their lengths change
with each layout.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - functional
     - 0
     - 0
     - normal operation, the only mode in the views
   * - shift
     - 1
     - 1
     - both clocks at 40 ns, synchronizers bypassed, clock gates open

The views are written in functional mode. ``scan_mode`` is under case analysis
there, so the model has no arc on it, and ``scan_en`` is left free, so its
paths to ``core_clk`` registers are modelled. The shift constraints
(``constraints/shift.sdc``) are not part of the hand-off views. Tie
``scan_mode`` and ``scan_en`` low at the top when the block is not under test.


Power
=====

The sign-off figure below covers the whole workload bench at the typical
corner. The windows are those of the own power check, which measures
standard-cell power at the typical corner in three windows of the same bench.
Both are taken on the final layout of route-4 with its extracted parasitics.
Both ratios are met, the training-only one with little margin.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - Sign-off power, whole workload
     - 26.62 mW
     -
   * - Idle window
     - 2.765 mW
     -
   * - Training window
     - 8.380 mW
     -
   * - Full-load window
     - 21.279 mW
     -
   * - Idle over full load
     - 13.0%
     - 15%
   * - Training over full load
     - 39.4%
     - 40%

The bank clock gates, the gates of the registers that load only on an event
and the gated trees kept inside the channels brought both ratios under their
limits. The changes and the earlier figures are given in *Closing the layout
of the frozen RTL*.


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
     - Not read back into a top, and not compared with the GDS.
   * - Port-register offsets
     - 8 FFT port registers (``u_ingest`` ``bin_q``, ``symbol_q``,
       ``valid_q``, ``start_q``) arrive up to 0.226 ns after the mean at the
       slow corner, outside the own window of 0.214 ns and inside the 0.5 ns
       that sign-off allows.
   * - GDS
     - Sign-off ran the kit's DRC deck without its extra rules. Those rules
       and the density rules have not been run on the GDS.
