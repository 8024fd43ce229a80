==================================
frogmouth-chest release 1.4
==================================

Release 1.4 factors each bin in an antenna order of its own, so that a weak transmit antenna no
longer saturates L. A transmit antenna whose normalized Gram diagonal is below 1024 (12 to 15 dB
under the strongest) is factored after the others, and the weights are written back in
transmit-antenna order (*frogmouth-chest specification*, section Factorization). With one
antenna 40 dB down the 95th percentile of the weight error was 1.49 at position 0 and is 0.27
to 0.30 at every position now, and with one antenna 20 dB down at sigma2 = 0 no bin lies above
2, where release 1.2 had up to 1%. Bins without a weak antenna keep the weights of release 1.3
bit for bit. The change was made as functional ECO 4 on the routed layout of release 1.3.

The commands in this note ran at the release's commit. From commit 985eebb on, the Makefile
no longer includes the ECO levels' rules, and they run at commit 167169f (*Released levels of
chest*), where ``make signoff`` rebuilds and signs off releases 1.0 to 1.4.1.

The current build is release 1.4.1, the commit tagged ``release-1.4.1``. Its design files are
those of commit 02b9f59, from which run release-1.4.1 was built; the later commits add the
records, the sign-off figures, the pictures and the notes. Release 1.4.1 is release 1.4 with
one clock repeater on the ``core_clk`` port's net: the first build (tag ``release-1.4``, design
files of commit f656eea, run release-1.4) missed the own clock-network slew check at that net.
Its function, ports and gate change are those of release 1.4; use the release 1.4.1 views.

What changes for the integrator
===============================

The ports, the burst format, the meaning of the exponent, the port budgets, the constraints
and the latency of a pass are those of release 1.3, so a detector built for release 1.3 needs
no change. The clock tree of ``core_clk`` has one buffer more at its root, and its mean
arrival, against which the port budgets are given, is later by 64, 39 and 26 ps at the slow,
typical and fast corners in sign-off than in release 1.3: a top that balances its
tree to the block's views must take the figures of the release 1.4.1 views (*frogmouth-chest
integration*, section Release 1.4 views). The weights and, in some bins, the exponent of a bin with a weak antenna
differ from release 1.3's. A detector model that checks weights against the reference model
must take them from the model of release 1.4 (``make eco4-src`` places it in
``build/chest_eco4/src/model``). The ``[frozen]`` table of ``signoff/chest_eco4.toml`` checks
ports, pins, pin order, outline, clock tree and placement against the final database of
release 1.3, with the six new flops, the clock repeater, the root buffer that it now drives and
the cells that the repair moved listed by name.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.4 against 1.3
   * - LEF abstract, pin list, SDC of both modes
     - the pin list and both SDC files equal release 1.3's; the LEF equals release 1.3's but for the
       antenna figures of three output pins and of ``core_clk``, whose net now ends at the clock
       repeater
   * - GDS, netlist, SPEF
     - differ: 728 cells added (the order logic, the mirrored upper triangle, six flops, the
       clock repeater and 29 hold buffers), 17 resized and 2 moved, all inside the die; scan
       chain 2 holds the six new flops (930 flops)
   * - Liberty, three corners
     - the same pins and arcs; see *frogmouth-chest integration*, section Release 1.4 views
   * - Standard-cell area and count
     - 978,207 um2 in 59,063 cells, against 968,008 um2 in 58,335 (+1.05% and +728)
   * - Power, typical corner, workload bench
     - standard cells 21.460 mW at full load (release 1.3: 21.271 mW), 8.057 mW in training and
       2.537 mW idle, 37.5% and 11.8% of full load

Sign-off
========

The ECO is the level ``chest_eco4``. ``make signoff`` from a clean checkout rebuilds release
1.0's layout, applies ECO 1 to ECO 4, compares each released level's final DEF with its
release's sum, and signs off the five levels, each followed by the own checks on its layout.
Run release-1.4.1 is that run, from a clean checkout of commit 02b9f59 (8,660 s): SIGNOFF PASS
chest (29 passed), chest_eco1, chest_eco2, chest_eco3 and chest_eco4 (30 each), the four
released DEFs equal to their releases, and every own check passes on all five layouts, the
clock-network slew of the ECO 4 layout at 213 ps against 240 ps. ``signoff run
signoff/chest_eco4.toml --release`` on the same build ends in SIGNOFF PASS chest_eco4: 31 passed; not applicable: rebuilt, levels, faults, with no check
pending. Run release-1.4, the first build, passed the same but for the own clock-network slew
check at the ``core_clk`` port's net (244 ps against 240 ps at slow), which the repeater of
release 1.4.1 closes (design review R11). ``make eco4-equivalence`` proves the final netlist equal to the patched
RTL. The kit's extra DRC rules found no marker in 862 rules on the GDS of release 1.4.1 (and
before on that of release 1.4), in runs of their own on one core. ``make handoff`` builds the
views of release 1.4.1 and reads each back
(*frogmouth-chest integration*, section Release 1.4 views). The record *ECO 4 of chest* gives
the commands, the report lines and the figures before and after.

Known weaknesses
================

* Weak antennas keep their index order among themselves, so a bin with two weak antennas of
  very different strength can still saturate L when the weaker one has the lower index: with
  gains 0.01, 0.1, 1 and 1 at sigma2 = 0, 5.7% of the bins lie above 2 (release 1.3: 5.3%).
  E2 is closed for one weak antenna (*frogmouth-chest design review*, finding R3).
* A weak antenna at position 0, which release 1.3 already factored first, does somewhat worse
  when it is moved last: one 20 dB down rises from 0.051 to 0.083 at the 95th percentile,
  within its target of 0.1, and one 50 dB down from 0.257 to 0.480 (finding R4).
* The bench counts the orders from the vectors' weak masks, and the bit-exact compare of the
  bursts checks the order that the RTL chose. No run resets the core in mid-pass with the
  reset of ``order_weak`` removed in a way the ports could show, since the flags are loaded at
  every boundary before a factor row reads them (finding R9).
* The ECO's stages repair on the router's extraction, which reads setup up to 0.24 ns above
  sign-off, to a margin derived from that gap, and take their last reading from sign-off's
  extraction; the released levels' stages keep their optimistic reading.
* The clock repeater of release 1.4.1 makes the ``core_clk`` tree one buffer deeper, so its
  insertion delay is 64 ps longer at the slow corner than release 1.3's. Releases 1.0 to 1.3
  keep the unbuffered port net, whose slew at the root buffer is over the constraints' 240 ps
  at slow: on release 1.0's layout the own check reads 246 ps on sign-off's extraction and
  fails (run slew-1, commit e8b63bf).
* The weaknesses of release 1.3 remain: the cell target of ECO 3 (``tb/pending``), the
  scan-enable tree's slew over its aim (A8), the floorplan stage's one tie per pin, the scale
  step's exception that names ECO 2's cells (S4), the silent antenna at sigma2 = 0 and
  rank-one columns (S5, S9), the unreachable fixed shift of 16 (S10), ECO 1's copied sign-bit
  cone, the reset order of ``ring_rst_n``, and the checks not run (density rules and fill,
  dynamic IR drop, a top that places the abstract, a timing model of the shift mode).
