Release 1.0 of chest
====================

Run release-1 is the layout of release 1.0. It was built from a clean clone at commit
67d4df9 with ``make signoff RECORD=1``, which rebuilds everything from an empty build folder,
runs the whole sign-off and then the own checks. The sign-off was then run with the release
bars on the same build folder, and the kit's extra DRC rules ran once on its GDS in a run of
their own. The layout is the same as that of run r8a, built earlier from the same scripts:
the two final DEF files are equal byte for byte.

.. image:: ../doc/layout.png
   :width: 600

Sign-off
--------

Both runs read the build folder of run release-1. The whole sign-off of ``make signoff
RECORD=1`` ran in a clone outside the project's place, so it had no lock to compare; the
release run ran from a clone at the same commit where the lock is compared.

::

   make signoff RECORD=1 (commit 67d4df9)
   SIGNOFF PASS chest: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks: PASS

   signoff run signoff/chest.toml --release (same build)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/chest_extra.toml --only drc (same GDS)
   PASS  drc          3 of 3 items passed, 4817 s
   note: density was not checked

The extra rules found no marker on the release GDS in 80 minutes on one core, as on
route-4's GDS before (5,448 s). ``signoff/pending`` has no row. Lines from the sign-off report:

========================  ===============================================================
Check                     Figure
========================  ===============================================================
slack                     setup +0.457 ns (func, slow, ``u_corr_bank2.read_data[36]`` to
                          ``sram_write_data[46]``), hold +0.088 ns (fast, an SRAM data input)
clocks                    port skew 0.390 ns at slow, 0.258 ns at typical, 0.181 ns at fast
                          (at most 0.5); clock-pin slew 96 ps at typical (at most 150)
electrical                19 of 19, with the constraints' 1.5 ns data and 240 ps clock limits
drc, lvs, antenna         590 rules, 0 markers; LVS clean; 0 nets break an antenna rule
ir                        0.047% on VDD, 0.053% on VSS (at most 3%), static, ideal supplies
power                     26.00 mW in the workload (sign-off's own figure)
mutants                   28 of 30 and 17 of 20 caught
coverage                  98.6% of lines, 95.9% of branches
rtl                       514 of 24,849 compare points rest on 20,000 random cycles
========================  ===============================================================

The own checks of ``make signoff`` on the same layout:

========================  ===============================================================
Check                     Result
========================  ===============================================================
utilization               aspect 4.000, starting 52.0%, layout 61.0%
clock offsets             189 port registers, worst -0.230 ns at slow, 0 outside 0.5 ns
clock slew                6 corner and mode runs, worst 212 ps at slow against 240 ps
scan enable               measured at slow, typical and fast (see below)
scan                      9 of 9 chains shift 256 bits
reset x                   0 unknown in 3,571 samples, RTL (14 bits) and final netlist (5 bits)
power                     idle 2.488, training 8.012, full 20.542 mW; 12.1% and 39.0%
========================  ===============================================================

Closure items
-------------

Each item of the route-4 record was closed at its cause. The before column is run route-4
(RTL b600c07, scripts ef145ac), the after column run release-1.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Route-4
     - Release-1
   * - Port-register window
     - own check at 0.214 ns (3% of the period), derived from nothing; 8 FFT port
       registers at +0.226 ns after the clock tree
     - one figure, 0.5 ns, derived from the port budgets in the specification
       (section Clocking); after the clock tree the worst port register lies at
       -0.230 ns at slow and -0.071 ns at fast; sign-off's port skew 0.390 ns
   * - Scan enable
     - held at 0 in ``func`` and 1 in ``shift``, so timed in neither; timing repair
       had strung it into chains 38 cells deep with a 1.3 ns slew
     - free in ``shift``; a placed tree with one root; insertion 1.590 to 2.725 ns
       at slow, 1.037 to 1.848 ns at typical, 0.718 to 1.323 ns at fast; worst slew
       0.533, 0.363 and 0.252 ns; setup slack 16.1 ns at slow, hold slack 0.539 ns
       at fast
   * - Clock-network slew
     - no clock-path limit, own check N/A; 228 ps at slow and 150 ps at typical at
       a tree buffer input
     - ``set_max_transition -clock_path 0.24`` in both modes; at most 212 ps at
       slow, 146 ps at typical and 124 ps at fast on every pin of the network; own
       check passes in 6 corner and mode runs
   * - Reset state of the netlist
     - own check on the RTL only; the final netlist left ``det_req_ready`` and
       ``det_pass_done`` unknown after clearing (3,210 unknown samples)
     - RTL change 7728596 (the pass reference during clearing); 0 unknown in 3,571
       samples of 5 control bits on the final netlist, and of 14 on the RTL
   * - Global-route overflow
     - 3,473 tracks over capacity at the end of the first route (1.5% of the die),
       build needs the allowance
     - 448 tracks over the reserve-adjusted capacity on 270 gcell edges, none short
       of tracks; the build runs without the allowance (see below)
   * - Release run
     - not run
     - SIGNOFF PASS with the release bars, nothing pending

The margins that the closure had to keep:

==============================  ==============  ==============
Figure                          Route-4         Release-1
==============================  ==============  ==============
Setup slack, slow               +0.391 ns       +0.457 ns
Hold slack, worst of all        +0.034 ns       +0.088 ns
Idle / full load                13.0%           12.1%
Training only / full load       39.4%           39.0%
Full load, standard cells       21.279 mW       20.542 mW
Placed cells                    63,782          63,980
Layout utilization              60.6%           61.0%
Routed wire length              4.05 m          3.64 m
==============================  ==============  ==============

The layouts between route-4 and release-1 (runs r5a to r7a in ``runs/runs.csv``) showed that
sign-off reads the slow corner 0.16 to 0.31 ns below the route stage's extraction, and that
the shift-mode removal checks of the raw resets were never repaired, since the functional
constraints make them false for hold (run r6c missed by 37 ps at ``core_rst_n``'s
synchronizer). The route stage now repairs to 0.65 ns of setup, and the global route times the
resets' removal as ``shift`` does.

Port-register window
~~~~~~~~~~~~~~~~~~~~

The own offset check kept a window of 3% of the period that no document derived. The
specification now derives the window from the port budgets: the port paths keep at least
1.8 ns of their share of the cycle at slow with their offsets counted, so the budgets need
no window tighter than sign-off's 0.5 ns. The own check measures the offsets after the clock
tree, which sign-off does not, and judges the same 0.5 ns there. A window of 0.2 ns, given by
hand, failed it on run r5e (96 registers outside), so the check can fail. The row in
``signoff/pending`` is gone.

Scan enable
~~~~~~~~~~~

The ``shift`` constraints now hold only ``scan_mode``, so scan enable is timed into every SE
pin, with the capture paths, at 40 ns. Left to repair, the tree was a chain of 38 inverters,
buffers and hold cells with 4.6 ns of setup slack at 40 ns on route-4's layout. Placement now
builds it as it builds the reset's tree, with one root and a repeated feed from a buffer at
the pin, and holds it above the leaves. The crossing bound that ``crossings.sdc`` put on
scan enable's ``ring_clk`` loads counted the 20 ns input delay against 7.14 ns and failed by
24 ns once scan enable was free, so the tester's common 40 ns edge now times those loads
against ``core_clk``.

Clock-network slew
~~~~~~~~~~~~~~~~~~

The limit of 240 ps is the slow corner's equal of sign-off's 150 ps at typical, derived in
the specification. A buffer driving three tree buffers round an SRAM gave 443 ps at slow on
run r5a, which the own check failed. Tree drivers are now sized on the placement and the
global-route estimates, and the check traces the network through every combinational cell.

Reset state of the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

The record *Reset state of the netlist* gives the trace. The core copied the ring's pass
toggle, which has no reset, into its reference during clearing, and the ring's default
transfer reloaded the toggle from that reference, so in four states neither became known.
The reference now keeps its reset value until the last cycle of clearing.

Global-route overflow
~~~~~~~~~~~~~~~~~~~~~

The record *Routing around the SRAM columns*, section Repair cells at the weight channel
mouths, gives the cause: repair parked its tie and hold cells at the weight channel mouths.
With the cells pulled back and the fences down during global-route repair, the first route
of the route-4 scripts ended at 0 tracks over capacity (run n). Two layouts with the other
closure changes followed:

======  ================================================  ===========  ========  ========  ========
Run     Change                                            Tracks over  Setup     Hold      Training
======  ================================================  ===========  ========  ========  ========
n       cause fixed, route-4 scripts and RTL              0            +0.437    +0.085    not run
r8a     n with the closure changes, repair slew 1.3 ns    448          +0.457    +0.088    39.0%
v2      r8a with repair slew back at 1.5 ns               2            +0.374    +0.080    41.3%
======  ================================================  ===========  ========  ========  ========

On run r8a the repair of data slew to 1.3 ns put buffers into the correlation column's
feedthrough row, and the first route ends 448 tracks over the reserve-adjusted capacity
there, with no gcell edge short of tracks. Run v2 removes that but misses the training-only
power limit and the setup margin, so it was not kept. The release keeps r8a's scripts, and
the residual overflow is listed among the known weaknesses.

Own checks on sign-off's extraction
-----------------------------------

Run slew-1 is ``make signoff RECORD=1`` from a clean clone of commit e8b63bf, where the
finish stage writes each corner's SPEF as sign-off extracts it (the LEF's cut resistance,
capacitance times 1.12 at slow and 0.88 at fast) at every level, and the own power and
clock-slew checks read those files. Release 1.0's final DEF equals run release-1's, and the
whole sign-off of ``chest`` ends in SIGNOFF PASS chest: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record. Its own checks:

========================  ===============================================================
Check                     Result
========================  ===============================================================
utilization               aspect 4.000, starting 52.0%, layout 61.0%
clock offsets             189 port registers, worst -0.230 ns at slow, 0 outside 0.5 ns
clock slew                FAIL: 2 of 6 corner and mode runs, slow ``func`` and ``shift``,
                          246 ps at ``clkbuf_0_core_clk/A`` and 245 ps at ``ANTENNA_1/A``
                          against 240 ps; 197 ps at typical and 162 ps at fast, at the
                          same pin
scan enable               measured at slow, typical and fast, as above
scan                      9 of 9 chains shift 256 bits
reset x                   0 unknown in 3,571 samples, RTL (14 bits) and final netlist (5 bits)
power                     idle 2.475, training 7.962, full 20.423 mW; 12.1% and 39.0%
========================  ===============================================================

The lines of ``make own-checks`` in the run's log:

.. code-block:: text

   clock slew:    246 ps  clkbuf_0_core_clk/A (sg13g2_buf_16)
   FAIL clock slew slow/func: worst 246 ps against 240 ps, 2 pins over
   FAIL clock slew slow/shift: worst 246 ps against 240 ps, 2 pins over
   FAIL clock slew: 2 of 6 corner and mode runs fail, worst 246 ps (slow/func)
   own checks: FAIL check-clock-slew

The two pins sit on the ``core_clk`` port's net, which runs unbuffered from the west edge to
the tree's root buffer (design review R11). These are the known issues
``chest:electrical:slew/func/slow_1p08V_125C`` and
``chest:electrical:slew/shift/slow_1p08V_125C`` (1 pin over, ``clkbuf_0_core_clk/A`` at
0.2412 ns against 0.24 ns). Sign-off's electrical check holds every pin to the 1.5 ns data
limit and passes. On sign-off's own slow SPEF of the run, with ``func.sdc``, the own check's
script reads the same 246 ps, and OpenSTA 244 ps at the same pin. The layout is released and
is not changed; ``make signoff`` ends in failure on this check.

In the same run ``chest2`` is laid out again with a final DEF equal to run release-2.0's
(15ffeb65...), signed off with SIGNOFF PASS chest2: 30 passed; not applicable: rebuilt,
levels, faults, record, and passes every own check (clock slew worst 168 ps at slow, on a
leaf buffer). ``runs/signoff.csv`` as the run wrote it equals the committed file. The run took
4,139 s and ``make`` exited 2, on release 1.0's clock-slew check alone.

What was not run
----------------

* The kit's density rules, and metal fill, which is the top level's.
* A flat run of the block inside a top, and a top that places the abstract.
* Dynamic IR drop, and static drop with the top's real supply pads; the drop above is with
  ideal supplies on the TopMetal1 pins.
* ``scan_en``'s transition is timed in ``shift`` only. ``func`` holds it at 0, as the
  interface requires.
* The rtl check proves 24,335 of 24,849 compare points and rests the other 514 (write data of
  the correlation banks) on 20,000 random cycles.
* Sign-off's frozen, rebuilt, levels and faults checks have nothing to judge in this project.
