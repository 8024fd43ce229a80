================================
frogmouth-chest release 2.0
================================

Release 2.0 is a respin of release 1.4.1 from whole sources in ``chest2/`` and a new layout in
release 1.4.1's outline, pins and port budgets, so a top built for release 1.4.1 takes it in
the same place. It factors the weak transmit antennas in descending order of their normalized
Gram diagonal (*frogmouth-chest specification*, section Factorization), mends three faults
that releases 1.0 to 1.4.1 have at their ports, and keeps the hold check of the crossings
between the two clocks in the shift mode. The plan is *frogmouth-chest release 2.0 plan*, and
the record of the layout is *Respin of chest*.

Release 2.0 is not released yet. Its candidate is the layout of run
release-2.0-candidate-2, ``make signoff RECORD=1`` from a clean clone of commit ed83207. The
items still open are listed at the end.

What changes for the integrator
===============================

The pins, the outline, the supplies, the burst format, the meaning of the exponent, the port
budgets and the pass latency are those of release 1.4.1, and ``[frozen]`` in
``signoff/chest2.toml`` checks ports, pins, pin order and outline against release 1.4.1's final
layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.0 against release 1.4.1
   * - Weights
     - A bin with two or more weak antennas of different strength is factored with the weaker
       ones last, so its weights and possibly its exponent differ. Where the order equals
       release 1.4.1's, the weights and exponent are release 1.4.1's bit for bit. A detector
       model that checks weights must take them from ``chest2/model``.
   * - A block that completes with ``auto_pass`` = 1 while a requested pass is pending
     - One pass runs, as *frogmouth-chest interface*, section Requests that meet, gives.
       Release 1.4.1 ran a second pass at once, counted 2 in ``pass_count``, and dropped a
       block that started after the first ``det_pass_done``.
   * - A ring reset released after a core reset
     - No pass starts without a request, whatever the order and spacing of the two resets.
       Release 1.4.1 started a pass that nobody requested when the ring reset was released
       about 1.67 to 1.78 us after the core reset (at power-up, 1.70 to 1.78 us with the pass
       toggle at 1).
   * - Power-up order in a four-state simulation of the top
     - ``ring_rst_n`` must rise no later than 1.2 us after ``core_rst_n`` for the pass toggle
       to take a known value (release 1.4.1: 1.5 us). Silicon starts no pass either way.
   * - Status readback across a core reset
     - The readback shows the count before the reset until the first status transfer after
       clearing, and then the counts that restart from 0. In release 1.4.1 a core reset that
       fell in a status transfer cleared the word while the ring copied it, so a readback in
       the next 0.1 to 0.2 us could show a count that was neither the old one nor 0.
   * - Shift mode
     - The shift constraints keep the hold check of every path between ``ring_clk`` and
       ``core_clk``, and the layout meets it: from ``ring_clk`` to ``core_clk`` the worst
       hold slack is +0.76 ns at slow and +0.27 ns at fast, the other way +1.75 ns and
       +0.72 ns. In test mode drive both clock ports from one tester edge, with ``core_clk``
       reaching its port no more than 0.27 ns after ``ring_clk``, and ``ring_clk`` no more
       than 0.72 ns after ``core_clk``. Release 1.4.1's shift constraints removed those
       checks.
   * - Functional constraints
     - The scale step's four-cycle exception names the reciprocal unit's registers by their
       RTL names (``chest2/constraints/scale_step.sdc``) and no generated cell.
   * - Mean clock arrival at the port registers, slow, typical and fast
     - In the hand-off views, whose clock ports are ideal, ``core_clk`` 1.896, 1.237 and
       0.855 ns and ``ring_clk`` 0.504, 0.344 and 0.250 ns (release 1.4.1: ``core_clk``
       1.750, 1.163 and 0.817 ns, ``ring_clk`` 0.511, 0.357 and 0.264 ns). A top balanced
       to release 1.4.1's views must take its ``core_clk`` arrival from the release 2.0
       views. Sign-off, which drives the clock ports with an ``sg13g2_buf_8``, reads
       ``core_clk`` at 1.960, 1.271 and 0.873 ns (release 1.4.1: 2.039, 1.349 and 0.945 ns).
   * - LEF abstract, pin list, SDC
     - The pin list equals release 1.4.1's, and the LEF equals it but for antenna figures. The
       shift SDC keeps the crossings' hold check (above), and the functional SDC carries the
       scale step's new exception.
   * - GDS, netlist, SPEF
     - A new layout: 58,713 standard cells in 971,393 um2 (release 1.4.1: 59,063 in
       978,207 um2), eight ``core_clk`` chains of 925 or 926 flops and the ``ring_clk`` chain
       of 107.
   * - Power, typical corner, workload bench
     - Standard cells 20.677 mW at full load (release 1.4.1: 21.460 mW), 7.856 mW in
       training and 2.503 mW idle, 38.0% and 12.1% of full load.

Sign-off
========

``make signoff`` from a clean checkout rebuilds the five released levels, compares their final
DEFs with their releases' sums, and then lays out and signs off ``chest2`` against release
1.4.1's final layout. Run release-2.0-candidate-2 is that run, from a clean clone of commit
ed83207 (10,545 s): SIGNOFF PASS for all six levels (``chest2``: 30 passed), the five released
DEFs equal to their releases, and every own check passing on all six layouts. On ``chest2``
setup is +0.572 ns at slow and hold +0.081 ns at fast, the own clock-slew check reads 176 ps at
slow, and the ties are 1,102 for 8,089 pins, farthest 49.9 um. The kit's extra DRC rules found
no marker in 862 rules on the same GDS, in a run of their own on one core. *Respin of chest*
gives the report lines.

Known weaknesses
================

* The ``core_clk`` mean arrival of 1.960 ns at slow on sign-off meets its target of release
  1.4.1's 2.039 ns on this layout, but no setting of the tree changed since run
  release-2.0-candidate, which read 2.277 ns. The tree builder put the first clock gate behind
  five buffers on this netlist, against seven there, so the figure can move again with the
  next netlist. With ideal clock ports, as in the views, the arrival is 0.146 ns later than
  release 1.4.1's at slow.
* A core reset whose assertion falls within the setup and hold window of the one
  ``core_clk`` edge that loads a new status word can leave that word mixed, as any register
  that loads at an asynchronous reset's edge can. The ring then copies it, and a readback shows
  it until the first transfer after clearing.
* The accuracy row of the strong antenna near full scale misses its bound of 1.05 times
  release 1.4.1's (1.09, ``tb/pending``).
* The control-logic mutant of the exponent store's clearing loop survives, because its proof
  reaches sign-off's time limit.
* ``make handoff`` still builds release 1.4.1's views; ``make chest2-handoff`` builds those of
  release 2.0. ``signoff run signoff/chest2.toml --release`` on the layout of run
  release-2.0-candidate-2 ends in SIGNOFF PASS chest2: 31 passed; not applicable: rebuilt, levels, faults.
* R4 stays as stated in *frogmouth-chest design review*: a weak antenna at position 0 does
  somewhat worse when it is moved last.
