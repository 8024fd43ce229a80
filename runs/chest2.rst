================
Respin of chest
================

Release 2.0 is a new layout of the design in ``chest2/``, a drop-in for release 1.4.1 with
the same outline, ports, pins and port budgets. This record follows it from its sources to
sign-off.

Start of chest2
===============

``chest2/`` began as whole files equal to the sources that ``make eco4-src`` builds for
release 1.4.1 (the release 1.0 files with the patches of ``eco/``, ``eco2/`` and ``eco4/``),
commit 76c3958: ``diff -r`` of ``rtl``, ``model`` and the ECO 4 vectors against
``build/chest_eco4/src`` printed nothing. The copy leaves out ``tb/pending`` and the vector
folders of releases 1.0 to 1.2, which stay at the top. The next commit moved the vectors to
``chest2/tests/cases`` and pointed the bench and the generator at them, and the generator
at the released folders for its comparisons with releases 1.1 and 1.2.

The generator in ``chest2/tests`` writes the ECO 4 vectors byte for byte (``make
chest2-vectors``, which fails when a committed vector differs; shown by changing one line of
``table.hex``). The bench then passes on the chest2 RTL with those vectors:

.. code-block:: text

   $ signoff run -j 4 signoff/chest2.toml --only lock,design,bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 12 s
   figures: ... bench_lanes=2 bench_inversion_cycles=18342
   SIGNOFF PARTIAL chest2 (not signed off): 3 passed; not run: ...

The inversion cycles equal release 1.4.1's 18,342.

Plan and review
===============

The plan (*frogmouth-chest release 2.0 plan*) was reviewed before the RTL changed by one
reader who had no part in it, with the requirements and the specification. The eight
findings, V1 to V8, and their dispositions are in *frogmouth-chest design review*, section
Release 2.0. The worst, V1, showed that the plan's size argument rested on the wrong
counts. The plan was corrected for all eight.

Function
========

The sequencer sorts the antennas on an 11-bit key, 1024 for a strong antenna and the
normalized diagonal for a weak one, with equal keys in index order, and loads the order
into ``order_held`` at the slot boundary. The schedule generator keeps row 0 free of every
field that the order steers (``ORDER_ROW = 1``), and an assertion checks that in every bench
run. The solve ends at row 94 of 143 at two lanes and 85 of 95 at three, and the bench
measures 18,342 inversion cycles at two lanes, as in release 1.4.1. The scale step's
four-cycle exception names the mantissa and shift registers by their RTL names (finding S4),
backed by the reciprocal unit's assertion on the three cycles before each step.

Sign-off's function checks on the chest2 RTL (``make chest2-test``):

======================================  ================  ================
Figure                                  release 1.4.1     chest2
======================================  ================  ================
Bench runs                              11                12
Factor orders reached                   12                24
Line and branch coverage                98.8%, 96.1%      98.8%, 96.2%
Mutants, all modules                    28 of 30          28 of 30
Mutants, control logic                  17 of 20          16 of 20
Sort mutants (own script)               -                 10 of 10
======================================  ================  ================

The new run is ``weak_pairs``, and the sort mutants are those of ``make
chest2-sort-mutants``. The control-logic draw loses one: the exponent store's clearing mutant, which sign-off set
aside by proof on release 1.4.1 in 8 s, reached the proof's time limit on chest2 and counts
as a survivor; its files are byte-identical to release 1.4.1's, and no port shows it. It is
listed among the weaknesses of the README.

The accuracy report of the chest2 model (1,000 bins a case, seeds 1 to 5 and 6 to 10) puts no
bin above 2 in any of the new rows with two weak antennas at sigma2 = 0, where release 1.4.1's
model put up to 6.8% above 2 (largest 137). At sigma2 = 64 the largest ratio of 95th
percentiles to release 1.4.1's is 1.040. Every older row is equal where the order is
unchanged, but one misses: the strong antenna near full scale reorders 77% of its bins and
reads 0.143 against 0.131 on seeds 6 to 10 (1.09 times, target 1.05), with its share above 2
no higher; it stands in ``tb/pending``. The tables are in *frogmouth-chest specification*,
section Verification.

Layout
======

The layout runs the release flow's stages on the chest2 RTL with the settings of
``chest2/settings.tcl``, whose defaults in ``flow/settings.tcl`` leave the released levels as
they were (run rel-check rebuilt release-1's final DEF equal to its sum after the stage
changes). Each weakness of the 1.x layouts is fixed in the stage where it arose:

Extraction
  The platform's wire script gives each cut a tenth of the LEF's resistance and one
  capacitance at every corner. The chest2 stages keep its metal figures, give each cut the
  LEF's resistance and scale capacitance by 1.12 at slow and 0.88 at fast, as sign-off does.
  The placed design read -0.19 ns on this model against +0.12 ns on the platform's. The route
  stage reads the routed layout on sign-off's own extraction (one SPEF a corner) after the
  route and after its repair, and the finish stage writes the three corners' SPEFs for the
  own checks.

Clock root
  The clock-tree stage puts a sg13g2_buf_16 at the middle of the path from the ``core_clk``
  port to the tree's root, moves the root buffer of a gated tree that stands over 40 um from
  its gate beside the gate, and repeats a tree net whose loads the largest buffer cannot drive
  under the clock-path limit on the estimate. The own clock-slew check reads the final layout
  on sign-off's extraction of each corner.

Ties
  The placement stage puts each tie beside its pin after the first legalization and shares
  them with ECO 3's grouping (at most 8 pins, the reach from the density of constant pins),
  holding the shared ties dont_touch. The global-route stage centres each tie among its pins
  once the placement is final and gives a tie of its own to any pin still out of reach.

Global route
  The release flow repaired data slew to 1.3 ns, and the buffers stood in the correlation
  column's feedthrough row. The chest2 stages aim at 1.45 ns, because the estimates now agree
  with sign-off's extraction, and after the clock tree the row's own cells are fixed and hard
  blockages close the rest of it, so no repair buffer goes there.

Pins
  The floorplan places every pin from ``chest2/pins.tsv``, a table that
  ``chest2/scripts/pin_table.tcl`` writes from the final layout of run release-1.4.1. The first
  sign-off of a chest2 layout (run chest2-i) failed ``[frozen]`` pins and pin order, because
  the flow's pin placer had placed them for the new netlist.

Size
  The scan-enable tree's two lowest levels take sg13g2_buf_1 and sg13g2_buf_4. The first
  global-route repair round aims at 0.20 ns of setup, from the gap measured to the routed
  reading, and the second round, which repairs hold after the first round's clock detours,
  only sizes cells for setup.

Congestion
----------

The first global route of the final placement, with the release flow on release 1.4.1's
function (run chest2-before) and with the chest2 stages (run chest2-q):

=====================================  ==================  ==================
Figure                                 chest2-before       chest2-q
=====================================  ==================  ==================
Overflow, last iteration printed       435 tracks on 316   1 track on 1 gcell
                                       gcell edges         edge, then one more
                                                           iteration
Total congestion, final report         613                 0
Congestion report (markers)            226 gcell boxes     none written
Tightest area                          (201.6, 417.6):     0.1% of the die
                                       121%, feedthrough   above 100%
                                       row
=====================================  ==================  ==================

.. image:: chest2_congestion_before.png
   :width: 600

.. image:: chest2_congestion_after.png
   :width: 600

The pictures (``flow/congestion_map.py`` on the first route's report over the SRAMs) show
the gcell edges over capacity in red: before, the correlation column's feedthrough row;
after, none. The router prints each iteration's overflow before the next starts, so the
last line of run chest2-q names the iteration before the final one, whose report holds no
congestion on any layer and no marker. The release flow on the chest2 RTL of release 2.0 (run chest2-base2) ended its
first route 29 tracks over on 27 edges, so the figure of the release flow moves with the
placement; the chest2 stages ended with no congestion in the final report on every trial
from chest2-l on, and with 1 track on one edge at the east end of the correlation column's
lower channel on trials chest2-h and chest2-i.

Trials
======

Each trial ran the stages from synthesis or from the first stage whose inputs changed, on
four threads (eight in detailed routing), in about 80 to 160 s to GDS. The figures come from
the stage logs, ``eco3/count_cells.py`` on the final DEF and the own checks; a trial whose
column is empty was not carried that far. Setup and hold after the route are read on
sign-off's extraction from trial chest2-a on.

=========  ======================================================  ==========  ===============  ================  =========
Trial      Change                                                  First GR    Route setup,     Cells, area       Clock
                                                                   overflow    hold (ns)        (um2)             slew
=========  ======================================================  ==========  ===============  ================  =========
base       release flow on release 1.4.1's function                435 tracks  +0.670, +0.092   65,421,           -
                                                                               (platform)       1,020,353
a          sign-off wire model, slew aim 1.45 ns, feedthrough      4 tracks    +0.574, +0.059   59,407, 981,607   227 ps
           row closed to repairs, clock entry repeater, ties
c          scan-enable tree of sg13g2_buf_1 and sg13g2_buf_4       3 tracks    +0.570, +0.051   59,502, 976,572   -
d          global-route setup margin 0.20 ns                       3 tracks    +0.507, +0.064   58,589, 967,168   240 ps
e          every gated root beside its gate                        1 track     +0.498, +0.066   59,455, 975,204   301 ps
f          only roots over 40 um from their gate                   1 track     +0.500, +0.062   58,442, 967,511   272 ps
g          repeaters on tree nets over 600 um                      1 track     +0.440, +0.059   59,976, 978,876   204 ps
h          repeaters where the estimate is over 0.19 ns            1 track     +0.461, +0.048   58,591, 970,125   202 ps
i          route hold margin 0.08 ns                               1 track     +0.460, +0.076   58,781, 971,620   202 ps
k          ties centred, far pins with ties of their own           1 track     +0.531, +0.072   -                 -
l          pins from release 1.4.1's table                         0           +0.530, +0.076   -                 186 ps
n          repeaters only over 0.24 ns (none), from l              0           +0.496, +0.073   -                 177 ps
o          the committed stages of n (``make chest2``)             0           +0.454, +0.074   59,287, 975,574   177 ps
q          second global-route round sizes only for setup          0           +0.493, +0.077   58,877, 969,015   176 ps
=========  ======================================================  ==========  ===============  ================  =========

The first global route's overflow is the router's final report from trial d on; for trials
a, c, e, f and g, whose folders were not kept, it is the last iteration that the router
printed. Trials h and i ended with 1 track over on one gcell edge at the east end of the
correlation column's lower channel.
Trial e put every gated tree's root beside its gate, and legalizing 123 buffers moved the
``core_clk`` tree's cells so far that one net of it read 301 ps. Trial g repeated every tree
net over 600 um (19 groups), which fixed the slew but added latency to those branches, and
the repairs added 1,400 cells for the skew. Trial o (committed stages, ``make chest2``) passed
sign-off but ended 224 cells over release 1.4.1's count: the second global-route repair
round put 1,046 buffers on the lanes' broadcast nets for 55 endpoints under the margin.

Trial i was signed off whole before the pins came from the table (run chest2-i, 24 min on
four threads): every check passed but ``[frozen]`` pins and pin order (185 pins moved) and
the record. Trial o then gave SIGNOFF PASS chest2: 30 passed (22 min).

Timing correlation
==================

The stages' readings of trial chest2-q, worst setup and hold slack in ns (hold at fast):

=============================================  =========  ==========  ===============================
Stage and reading                              Setup      Hold        Model
=============================================  =========  ==========  ===============================
Placement, after repair, ideal clocks          +0.394     -           sign-off wire model, estimate
Clock tree, after repair                       +0.206     +0.015      the same
Global route, before repair                    -0.113     -0.038      the same, on the routes
Global route, after the first round            +0.284     +0.130      the same
Global route, after the second round           -0.072     +0.129      the same
Route, after the detailed route                +0.088     +0.060      sign-off's extraction
Route, after its repair                        +0.493     +0.077      sign-off's extraction
=============================================  =========  ==========  ===============================

The global-route reading lies above the routed one for hold (+0.129 against +0.060 before the
route's repair) and, on trial chest2-o, below it for setup (+0.394 against +0.454), so the
global route keeps 0.13 ns of hold and aims setup at 0.20 ns, and the route stage repairs hold
to 0.08 ns and setup to 0.65 ns on the router's own extraction, which reads setup 0.26 ns high
(below). The second global-route round only sizes cells, and the route stage's repair then
lifts setup from +0.088 to +0.493 ns.

``make chest2-correlation`` on trial chest2-i compares the 100 worst setup and recovery ends at
slow and hold and removal ends at fast with sign-off's own reports of the same layout, in both
modes:

========================================  ======  ==========  ==========  ==============
Reading                                   Mode    Setup max   Hold max    Result
                                                  difference  difference
========================================  ======  ==========  ==========  ==============
Route stage (sign-off's extraction)       func    0.002 ns    0.000 ns    PASS
Route stage (sign-off's extraction)       shift   0.002 ns    0.000 ns    PASS
Repair's working view (router's           func    0.258 ns    0.029 ns    FAIL, 95 of 100
extraction, nominal capacitance)                                          setup ends over
Repair's working view                     shift   0.091 ns    0.029 ns    FAIL, 53 of 100
========================================  ======  ==========  ==========  ==============

The stage's readings after routing and at the end of its repair agree with sign-off's within
2 ps. The repair itself runs on the router's extraction, which has the LEF's cut resistance
but nominal capacitance at both corners, and reads setup up to 0.258 ns high at slow; its
setup margin of 0.65 ns covers that gap, and the stage's own reading after it is the one that
agrees with sign-off. A repair on corner-scaled capacitance was not tried.

Sign-off of trial chest2-q
==========================

``signoff run signoff/chest2.toml --record -D build=build/chest2-q -D
released=<run release-1.4.1>/chest_eco4`` on four threads, 25 minutes, on the layout of
commit 5eff44b:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 302 s
   PASS  slack        42 of 42 items passed, 746 s
   PASS  clocks       16 of 16 items passed, 839 s
   PASS  drc          3 of 3 items passed, 687 s
   PASS  lvs          10 of 10 items passed, 862 s
   PASS  rtl          7 of 7 items passed, 1501 s
   SIGNOFF PASS chest2: 30 passed; not applicable: rebuilt, levels, faults, record

   setup/func/slow_1p08V_125C   0.49367 ns
   hold (worst of both modes and three corners)  0.076993 ns
   port_skew/func/slow_1p08V_125C/core_clk 0.46042 ns (at most 0.5),
     u_corr_bank0.read_data[0]$_DFF_P_/CLK at 2.738, mean 2.277
   ir   0.12042 % (at most 3)
   power   26.45 mW on the run test=workload, mode func, corner typ_1p20V_25C

``make chest2-own-checks`` on the same layout: outline 4.000 and 52.3%, port-register
offsets within 0.191 ns at slow, clock slew 176 ps at slow (126 at typical, 99 at fast), scan
flush 9 of 9 chains on chains traced from the final netlist (eight of 925 or 926 flops, the
ring chain of 107), reset-x, power 20.913 mW at full load with idle 13.6% and training-only
39.5%, and the tie check (1,107 ties, at most 8 pins each, farthest 49.9 um against 50.0 um):
own checks PASS.

The kit's extra DRC rules ran on the GDS of trial chest2-q in a run of their own on one core
(``signoff run -j 1 signoff/chest_extra.toml -D build=build/chest2-q --only drc``): 862 rules,
0 markers, 4,631 s. The GDS's date-blind digest (``eco3/gds_digest.py``) is 91f2aa3e..., so a
rebuild with the same digest carries the result.

Run release-2.0-candidate
=========================

``make signoff RECORD=1`` from a clean clone of commit fac5913 (the design files of commit
5eff44b), 9,793 s on four threads, exit 0. The five released levels were built and signed
off as before, and ``chest2`` was laid out beside the sign-off of ``chest_eco4`` (about
3 minutes) and signed off last:

.. code-block:: text

   released: chest final DEF equals run release-1 (196e94d2...)
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   released: chest_eco1 final DEF equals run release-1.1 (dfd37e51...)
   SIGNOFF PASS chest_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   released: chest_eco2 final DEF equals run release-1.2 (bed3d5bc...)
   SIGNOFF PASS chest_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   released: chest_eco3 final DEF equals run release-1.3 (d688c1e4...)
   SIGNOFF PASS chest_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   released: chest_eco4 final DEF equals run release-1.4.1 (54c36a27...)
   SIGNOFF PASS chest_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS chest2: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks: PASS (each of the six layouts)
   PASS ties: 1107 tie cells drive 8065 pins, at most 8 each, farthest pin 49.9 um ...

chest2's final DEF (8a220624...) and the GDS's date-blind digest (91f2aa3e...) equal trial
chest2-q's, so the figures, the extra DRC rules and the hand-off views of chest2-q stand for
it. ``runs/signoff.csv`` holds the run's figures. ``--release`` was not run.

Faults after run release-2.0-candidate
======================================

Four faults were found in the chest2 of run release-2.0-candidate against *frogmouth-chest
interface* and *frogmouth-chest integration*, and one gap in CI. Releases 1.0 to 1.4.1 have
the same three RTL faults; their RTL and layouts stay as released.

A block that completes with ``auto_pass`` = 1 while a requested pass is pending ran two
passes. The pending register took the completion's term after the start had cleared it, and
ingest raises ``block_done`` in the cycle in which the pending pass starts. The completion is
now folded into the pending request before the start clears it (commit 210aedb).

A ring reset released about 1.67 to 1.78 us after a core reset started a pass that nobody
requested. The ring's default transfer reloads the pass toggle from its synchronized copy of
the core's reference, which lags by up to three ``ring_clk`` edges, while the core took the
toggle into its reference only in the last cycle of clearing. The reference now follows the
toggle over the last 64 cycles of clearing, so that a reload made stale by the lag is followed
before clearing ends, in any order and spacing of the resets. A scratch copy of the four-state
reset check with the ring reset's release delayed kept the toggle known at 1.3 us after the
core's release and unknown from 1.35 us, so the power-up bound of the four-state simulation is
now 1.2 us (release 1.4.1: 1.5 us).

A core reset cleared the held status word while the ring could be copying it. The word now
has no reset. A core reset clears only the toggle, which the ring takes as one more transfer
of the unchanged word, and the core sends no new word during clearing, which outlasts any
transfer under way at the reset. A two-state simulation cannot show a copy that goes
metastable, so an assertion in the RTL checks that the word changes only at an edge before
which the toggle equalled the ring's acknowledge.

The shift constraints removed the hold check on every crossing, as the functional ones do,
although both clocks come from one tester edge in test mode. chest2 has shift constraints of
its own that keep the crossings' hold check, and the flow lifts the functional hold
exceptions on the crossings around its hold repairs (``crossing_hold_repair``), since both
clocks start at 0 in the functional constraints too (commit f3421de). On release 1.0's tree
the lifted checks read -0.73 ns on the placement estimate.

CI ran the floorplan and scan check on release 1.0's placement only. ``make chest2-check``
runs it on chest2's placement with chest2's settings, and it now also holds every pin to the
pin table (commit 5ff9157). On a copy of trial chest2-t's placement with ``core_rst_n`` moved
down by 0.42 um it failed as it should:

.. code-block:: text

   FAIL pins as chest2/pins.tsv places them: 216 listed, 1 elsewhere, 0 not listed, such as
        core_rst_n on Metal3 at (0.00, 401.42) against Metal3 at (0.00, 401.84)
   42 passed, 1 failed

The bench checks sit in the twelve runs that sign-off allows. ``resets`` ends with 61 ring
resets released 1.4 to 2.0 us after a core reset in a requested pass and 16 core resets near
a readback while status transfers run, and ``transfer_ring`` ends with a block that completes
with a pass pending. On the RTL of run release-2.0-candidate with the new assertion added,
each fault fails its run, also when it is the only fault left in a scratch copy:

==============================  ==============  ==============================================
Fault                           Run             First failure on the earlier RTL
==============================  ==============  ==============================================
Second pass at a completion     transfer_ring   ``ERROR 733242.3 ns cycle 102695: det_req_ready
                                                low with no pass, reset or waiting request``,
                                                readback ``pass_count`` 2
Unrequested pass after resets   resets          ``ERROR 1403209.9 ns cycle 196528``, the same
                                                message, a pass at 7 of 61 releases (1,710 to
                                                1,770 ns)
Status word at a core reset     resets          the held-word assertion at the core reset in
                                                mid-pass (42.5 us); 11 of the 16 status trials
                                                trip it when the run goes on
==============================  ==============  ==============================================

With all three faults ``antenna_order`` also stops at the held-word assertion. On the mended
RTL the twelve runs pass in Verilator with assertions and in the four-state simulator, and the
four-state reset check passes.

The own chain trace from the final netlist (``eco4/scan_chains.py``) followed buffers and
inverters eight levels deep. On trial chest2-t the output of
``u_ingest.g_slice[2].u_slice.shift_select[0]`` reaches the next scan input through a
functional inverter and buffer tree ten levels deep, so the trace stopped there and the own
checks failed. It now searches twenty levels, and the chains of release 1.4.1's layout trace
as before (9 chains, +0 against the list).

Trial chest2-t
==============

``make chest2 CHEST2_BUILD=build/chest2-t`` took the mended RTL through the committed stages
with ``crossing_hold_repair`` set, on four threads, in 2.5 minutes to GDS. Its whole sign-off
(``signoff run signoff/chest2.toml -D build=build/chest2-t -D released=<release-1.4.1 build>``,
25 minutes) passed every check but three. ``design`` read the bench while it still listed
the three new checks as runs of their own (15 runs against at most 12), ``gatesim`` ran
those three names on a bench from which they had meanwhile been folded into the twelve
runs, and ``record`` found the shift mode's new exceptions (12 exceptions on 353 endpoints,
recorded 11 on 390), which a recording run takes in. The own checks passed once the chain
trace searched deeper (above).

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  frozen       4 of 4 items passed
   PASS  crossings    8 of 8 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   setup_slack_ns=0.572003 hold_slack_ns=0.08138 port_skew_ns=0.39603
   clock_arrival_core_clk_func_slow_1p08V_125C_ns=1.96029

Hold on the crossings in shift, read from sign-off's SPEF and the shift constraints in a
session of its own:

=======================  ===========  ===========
Crossing                 Slow         Fast
=======================  ===========  ===========
``ring_clk`` to core     +0.76 ns     +0.27 ns
``core_clk`` to ring     +1.75 ns     +0.72 ns
=======================  ===========  ===========

================================  ===================  ===================
Figure                            chest2-q             chest2-t
================================  ===================  ===================
Setup at slow, hold               +0.494, +0.077 ns    +0.572, +0.081 ns
``core_clk`` mean arrival, slow   2.277 ns             1.960 ns
Port skew                         0.460 ns             0.396 ns
Buffers to the first clock gate   7                    5
Standard cells, area              58,877, 969,015 um2  58,713, 971,393 um2
Hold buffers                      -                    1,192
Ties                              1,107                1,102 (8,089 pins)
Clock slew, own check             176 ps               176 ps
Power at full load, idle,         20.913 mW, 13.6%,    20.677 mW, 12.1%,
training only                     39.5%                38.0%
================================  ===================  ===================

No setting of the clock tree changed between the two trials. On the new netlist the tree
builder put the first clock gate behind five buffers, against seven on trial chest2-q, and
the mean ``core_clk`` arrival at slow fell under release 1.4.1's 2.039 ns.

``make chest2-correlation`` on trial chest2-t:

========================================  ======  ==========  ==========  ==============
Reading                                   Mode    Setup max   Hold max    Result
                                                  difference  difference
========================================  ======  ==========  ==========  ==============
Route stage (sign-off's extraction)       func    (within)    (within)    PASS
Route stage (sign-off's extraction)       shift   0.082 ns    0.000 ns    FAIL, 11 of 100
Repair's working view                     func    0.146 ns    -           FAIL, 95 of 100
Repair's working view                     shift   0.096 ns    -           FAIL, 32 of 100
========================================  ======  ==========  ==========  ==============

In the shift mode the 100 worst setup and recovery ends now include the reset pins' recovery
checks at the flops (+14 ns of slack), and the stage's reading puts 11 of them 0.082 ns under
sign-off's. The stage reads its constraints before sign-off's extraction, so the port budgets
count from the mean clock arrival of the estimate; sign-off reads the extraction first. A
scratch copy of the dump that reads the constraints again after the extraction agreed with
sign-off within 0.002 ns on all 100 ends. Internal paths agree within 2 ps either way; every
path that starts or ends at a port reads its budget against that earlier arrival in the
stage.


Run release-2.0-candidate-2
===========================

``make signoff RECORD=1`` from a clean clone of commit ed83207, 10,545 s on four threads,
exit 0. It rebuilt and signed off the five released levels and then ``chest2``:

.. code-block:: text

   released: chest final DEF equals run release-1 (196e94d2...)
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   released: chest_eco1 final DEF equals run release-1.1 (dfd37e51...)
   SIGNOFF PASS chest_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   released: chest_eco2 final DEF equals run release-1.2 (bed3d5bc...)
   SIGNOFF PASS chest_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   released: chest_eco3 final DEF equals run release-1.3 (d688c1e4...)
   SIGNOFF PASS chest_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   released: chest_eco4 final DEF equals run release-1.4.1 (54c36a27...)
   SIGNOFF PASS chest_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS chest2: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks: PASS (each of the six layouts)

   setup/func/slow_1p08V_125C      0.572 ns, u_corr_bank0.read_data[36] to sram_write_data[36]
   hold/shift/fast_1p32V_m40C      0.08138 ns, u_weight_bank3.sram_write_data[58] to the SRAM
   port_skew/func/slow/core_clk    0.38572 ns (at most 0.5), mean 1.96
   PASS ties: 1102 tie cells drive 8089 pins, at most 8 each, farthest pin 49.9 um
   PASS power: idle 2.503, training 7.856, full 20.677 mW, idle/full 12.1%, training/full 38.0%

chest2's final DEF (0ac07aa9...) and the GDS's date-blind digest (4dcfa7dc...) equal trial
chest2-t's, so the hold figures of the crossings, the correlation, the hand-off views and
the extra DRC rules of chest2-t stand for it. The kit's extra DRC rules ran on that GDS in a
run of their own on one core (``signoff run -j 1 signoff/chest_extra.toml -D
build=build/chest2-t --only drc``): 862 rules, 0 markers, 5,040 s. ``make chest2-handoff`` on
chest2-t built and read back every view: the pin list equals release 1.4.1's, the LEF equals
it but for antenna figures, the shift SDC keeps no false path, and the 84 arcs of the Liberty
models lie within 3 ps of the block's own timing. The run's figures are in
``runs/signoff.csv``.

``signoff run signoff/chest2.toml --release`` on the run's chest2 layout, from commit 11a961e
(the same design files, with the run's figures recorded), 23 minutes on four threads:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS chest2: 31 passed; not applicable: rebuilt, levels, faults

Crossing words at a reset
=========================

After run release-2.0-candidate-2 the status word that the core holds for the ring still had
no reset and loaded the core's counts, which the core reset clears asynchronously. A core reset
at that ``core_clk`` edge could leave the word mixed, and the ring showed it in every readback
until the first transfer after clearing, about 2 us. The ring's held configuration had the same
cause: it loaded the frame, which the ring reset clears, and the core took it when the reset
cleared the toggle. Both held words and their toggles are now cleared by their own domain's
reset, the receiver samples a word while its synchronized toggle differs from the last one taken
and takes it when two successive samples agree, and the ring acknowledges the status word when it
takes it (commit 7240d4f). A pass request waits one edge and then while a configuration is being
taken, because the pass that the bench requests with sigma2 0 ran on the old sigma2 once the
configuration took two edges longer than the request (``antenna_order`` and ``weak_pairs``:
``bin 60 burst (latency 10) is neither the old nor the new weight set``).

A two-state simulation cannot show a mixed capture, so ``crossing_x_tb`` asserts the resets at
the crossing edges in four states and forces the values that the reset is changing to x (commit
f009dc3, *frogmouth-chest tests*, section Resets at the crossings). On the RTL of run
release-2.0-candidate-2, with only the core's counts forced:

.. code-block:: text

   crossing x: load 0 (toggle 1): core reset at the core_clk edge at 156519.51 ns, counts 7 dropped and 1 passes
   crossing x: fault at 160280.00 ns: the readback loaded at 158140.00 ns has unknown bits: alpha=000 auto_pass=0
     bits 7:4=0000 sigma2=1357 drop_count=xxxx pass_count=xx
   FAIL crossing x: ... (3 faults)

With every group forced the two update trials fail as well (``the configuration in force in the
core is unknown``), and so do the six take trials, which force a change that the ring reset did
not make in that RTL. The mended RTL passes all 168 trials, among them a reset in each cycle of a
status transfer and of a pass request (*frogmouth-chest design review*, W5). The twelve bench runs pass, and the ``powerup`` run now evaluates the RTL's
assertions too; before, it never turned them on.

Two samples 7.14 ns apart could hold the same mix if the held configuration settled over more
than one core period after a ring reset (*frogmouth-chest design review*, W6). Trial chest2-v
took the core's samples two edges apart, and its layout moved far beyond the three added
registers. The netlist of the samples on successive edges, which trial chest2-u had laid out,
came back, and trial chest2-w rebuilt its layout equal to chest2-u's (final DEF 0db8892e...).
On it the held configuration's reset pins are reached within 1.64 ns of each other (3.98 to
5.62 ns after the reset synchronizer at slow) and its longest path to the core's samples takes
2.36 ns, so the word settles within 4.0 ns.

================================  ===================  ===================  ===================
Figure                            candidate-2          chest2-u, chest2-w   chest2-v
================================  ===================  ===================  ===================
Core samples of configuration     -                    successive edges     two edges apart
Setup at slow, hold at fast       +0.572, +0.081 ns    +0.448, +0.075 ns    +0.530, +0.074 ns
``core_clk`` mean arrival, slow   1.960 ns             1.978 ns             2.230 ns
Port skew, sign-off figure        0.396 ns             0.442 ns             0.528 ns
Standard cells, area              58,713, 971,393 um2  58,610, 972,379 um2  59,980, 985,317 um2
Fanout and hold buffers           -                    1,000 and 985        1,703 and 1,361
Ties                              1,102 (8,089 pins)   1,113 (8,130 pins)   1,117
Power at full load, idle,         20.677 mW, 12.1%,    20.248 mW, 12.1%,    not run
training only                     38.0%                38.5%
Mutants, all and control          28/30, 16/20         27/30, 17/20         27/30, 17/20
================================  ===================  ===================  ===================

chest2-u's sign-off (``-D build=build/chest2-u``, 21 minutes on eight threads) passed every check
but ``record``, which found the crossings' new exception endpoints against the recorded run:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  crossings    8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       24 of 25 items passed
           fail excepted_endpoints: 341, recorded as 353 (within 0.02)
   setup/func/slow_1p08V_125C  0.44824 ns, u_corr_bank0.read_data[18] to u_corr_bank0.sram_write_data[30]
   hold/func/fast_1p32V_m40C   0.075178 ns, u_weight_bank1.sram_write_data[63] to the SRAM
   port_skew/func/slow/core_clk  0.41546 ns (at most 0.5), mean 1.978

Its own checks passed (clock slew 168 ps at slow, ties 1,113 for 8,130 pins, farthest 49.7 um,
power 20.248 mW). Hold on the crossings in shift, read from sign-off's SPEF and the shift
constraints in a session of its own: ``ring_clk`` to core +0.99 ns at slow and +0.39 ns at
fast, ``core_clk`` to ring +1.02 ns and +0.39 ns. ``make chest2-handoff`` built and read back
every view: the LEF equals release 1.4.1's but for antenna figures, the pin list is equal, and
the 84 arcs of the Liberty models lie within 3 ps of the block's own timing. The views read the
``ring_clk`` mean arrival at 1.044 ns at slow (candidate-2: 0.504 ns), because the ring now gates
the clock of its status samples and its tree has eight levels instead of six.

``make chest2-correlation`` on chest2-u: the route stage's reading on sign-off's extraction lies
within 3 ps of sign-off on the 100 worst setup and hold ends in both modes. The repair's working
view reads setup up to 0.232 ns high in func and 0.070 ns in shift.

Sign-off's mutant draw on the new RTL leaves two survivors in the ring's status sample (bit 0 of
``sample_count`` inverted in its increment, and ``sample_count == 2`` stuck at 1), which weaken
only the guard against a mixed sample. The assertion in ``chest_word_sample`` fails on either in
the RTL (``resets`` run, at 525 ns), but sign-off mutates the design as Yosys reads it, without
its assertions (*frogmouth-chest tests*, section Surviving mutants).

Run release-2.0-candidate-3
===========================

``make signoff RECORD=1`` from a clean clone of commit a6bc140 (the RTL of commit 7f60d16),
12,748 s on four threads, exit 0. It rebuilt and signed off the five released levels and then
``chest2``:

.. code-block:: text

   released: chest final DEF equals run release-1 (196e94d2...)
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   released: chest_eco1 final DEF equals run release-1.1 (dfd37e51...)
   SIGNOFF PASS chest_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   released: chest_eco2 final DEF equals run release-1.2 (bed3d5bc...)
   SIGNOFF PASS chest_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   released: chest_eco3 final DEF equals run release-1.3 (d688c1e4...)
   SIGNOFF PASS chest_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   released: chest_eco4 final DEF equals run release-1.4.1 (54c36a27...)
   SIGNOFF PASS chest_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS chest2: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks: PASS (each of the six layouts)

   setup/func/slow_1p08V_125C      0.44824 ns, u_corr_bank0.read_data[18] to u_corr_bank0.sram_write_data[30]
   hold/func/fast_1p32V_m40C       0.075178 ns, u_weight_bank1.sram_write_data[63] to the SRAM
   port_skew/func/slow/core_clk    0.41546 ns (at most 0.5), mean 1.978
   mutants all      27 of 30 caught; control 17 of 20 caught
   PASS clock slew: 6 corner and mode runs, worst 168 ps (slow/func)
   PASS scan: 9 of 9 chains shift 256 bits through their full length (longest 932)
   PASS reset x: 0 unknown in 3571 samples of 14 control bits
   PASS power: idle 2.459, training 7.787, full 20.248 mW, idle/full 12.1%, training/full 38.5%
   PASS crossing x
   PASS ties: 1113 tie cells drive 8130 pins, at most 8 each, farthest pin 49.7 um

chest2's final DEF (0db8892e...) equals trial chest2-u's, and its GDS's date-blind digest
(b8120550...) equals that of a rebuild of chest2-u (``make chest2 CHEST2_BUILD=build/chest2-u
THREADS=8``). The kit's extra DRC rules ran on that GDS in a run of their own on one core
(``signoff run -j 1 signoff/chest_extra.toml -D build=build/chest2-u --only drc``): 862 rules,
0 markers, 6,498 s. The mutant survivors are bit 0 of the status ``sample_count`` inverted,
``sram_enable`` stuck at 1 and the lane's ``OP_LOAD_AB`` arm (all modules), and
``config_seen``, ``sample_count == 2`` stuck at 1 and normalizer ``writing`` (control logic).
Sign-off now sets the mutant of the exponent store's clearing loop aside by its rule, without
proof, and redraws, so it no longer counts as a survivor. The run's figures are in
``runs/signoff.csv``; those of the five released levels are unchanged.

``make chest2-handoff`` on the run's chest2 layout built and read back every view: the
abstract's 216 signal pins and 2 supply pins match the DEF and the interface, the 84 arcs of
the Liberty models lie within 3 ps of the block's own timing, and the views read the mean clock
arrivals at slow at 1.894 ns (``core_clk``) and 1.044 ns (``ring_clk``). Its LEF equals that of
``make handoff`` on the run's release 1.4.1 layout but for antenna figures, and its pin list
equals that one but for the header line that names the database. ``make chest2-correlation``
on the same layout: the route stage's readings on sign-off's extraction lie within 3 ps of
sign-off on the 100 worst setup and hold ends in both modes (PASS), and the repair's working
view reads setup up to 0.232 ns high in func and 0.070 ns in shift (FAIL, ``tb/pending``). The
hold figures of the crossings in shift come from trial chest2-u, whose final DEF the run's
equals.

.. image:: chest2_layout.png

The run's chest2 layout: the eight SRAMs and the cell density over the routed DEF, 25 um to a
square, written by ``flow/picture.tcl`` (``BUILD=build/chest2 FLOW_SETTINGS=chest2/settings.tcl
DEF=build/chest2/6_final.def IMAGE=runs/chest2_layout.png QT_QPA_PLATFORM=offscreen openroad
-no_init -gui -exit flow/picture.tcl``).

``signoff run signoff/chest2.toml --release`` on the run's chest2 layout and release 1.4.1's,
from commit 796f2ac (the same design files, with the run's figures recorded), 32 minutes on four threads:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS chest2: 31 passed; not applicable: rebuilt, levels, faults

What is open
============

* The ``core_clk`` mean arrival at slow is 1.978 ns on run release-2.0-candidate-3, under
  release 1.4.1's 2.039 ns, with a port skew of 0.415 ns. No setting of the tree changed
  since trial chest2-q (2.277 ns, port skew 0.460 ns), and trial chest2-v read 2.230 ns with
  three more registers: the figure follows the tree builder's choice on each netlist rather
  than a structure that the flow sets. On chest2-q, with release 1.4.1's pins the tree's
  first branch stood about 2 mm from the port, the correlation column's channels hung on its
  far side, and the ungated part of the tree reached its first clock gate at 1.245 ns against
  0.786 ns. Two attempts on chest2-q changed nothing and were not kept: no clock-entry
  repeater where the port's net to the root is under 800 um (trial chest2-r), and a skew
  limit of 0.25 ns instead of 0.15 ns (trial chest2-s). A tree whose top the flow shapes
  itself was not tried.
* The core's samples of the held configuration rely on the word settling within one core
  period after a ring reset, which this layout meets (4.0 ns at slow) and no constraint holds
  (*frogmouth-chest design review*, W6). A pass request that reaches the core before clearing
  ends is lost (W7).
* The repair of the route stage runs on the router's extraction at nominal capacitance, which
  reads setup up to 0.232 ns high at slow in func mode and 0.070 ns in shift (chest2-u); the
  stage's readings on sign-off's extraction agree with sign-off's within 3 ps in both modes.
* The accuracy row of the strong antenna near full scale (``tb/pending``).
* Two mutants of the ring's status sample survive sign-off's draw of the netlist; the RTL
  assertion in ``chest_word_sample`` fails on each (*frogmouth-chest tests*, section Surviving
  mutants).
* ``make handoff`` still builds release 1.4.1's views.
