================================
frogmouth-chest release 2.0
================================

Release 2.0 is a respin of release 1.4.1 from whole sources in ``chest2/`` and a new layout in
release 1.4.1's outline, pins and port budgets, so a top built for release 1.4.1 takes it in
the same place. It factors the weak transmit antennas in descending order of their normalized
Gram diagonal (*frogmouth-chest specification*, section Factorization), mends four faults
that releases 1.0 to 1.4.1 have at their ports, and keeps the hold check of the crossings
between the two clocks in the shift mode. The plan is *frogmouth-chest release 2.0 plan*, and
the record of the layout is *Respin of chest*.

Release 2.0 is the block handed to chip integration. Its layout is run release-2.0, ``make
signoff RECORD=1`` from a clean clone of commit 985eebb, and ``make handoff`` builds its views
(*frogmouth-chest integration*, section Release 2.0 views). One of its targets, an accuracy
row, stays open after three attempts, and it is listed at the end with the other weaknesses.

What changes for the integrator
===============================

The pins, the outline, the supplies, the burst format, the meaning of the exponent, the port
budgets and the pass latency are those of release 1.4.1. ``[frozen]`` in ``signoff/chest2.toml``
checks ports, pins, pin order and outline against release 1.0's final layout, whose ports, pins,
pin order and outline the ``[frozen]`` tables of releases 1.1 to 1.4.1 kept, and the pin list of
the views equals release 1.4.1's.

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
       block that started after the first ``det_pass_done``. ``make
       chest2-completion-check`` runs the chest2 bench's ``completion`` run on both RTLs.
   * - A ring reset released after a core reset
     - No pass starts without a request, whatever the order and spacing of the two resets.
       Release 1.4.1 started a pass that nobody requested when the ring reset was released
       about 1.67 to 1.78 us after the core reset (at power-up, 1.70 to 1.78 us with the pass
       toggle at 1).
   * - Power-up order in a four-state simulation of the top
     - ``ring_rst_n`` must rise no later than 1.2 us after ``core_rst_n`` for the pass toggle
       to take a known value (release 1.4.1: 1.5 us). Silicon starts no pass either way.
   * - Status readback across a core reset
     - Until the first status transfer after clearing the readback shows the counts from
       before the reset or zero counts, and then the counts that restart from 0. In release
       1.4.1 a core reset that fell in a status transfer cleared the word while the ring
       copied it, so a readback in the next 0.1 to 0.2 us could show a count that was neither
       the old one nor 0.
   * - Configuration across a ring reset
     - The ring reset sets the held configuration to the defaults at once, and the core
       takes the word only when two samples agree, so it never takes a mixed word. After both
       resets the core runs on the defaults whichever is released first. In release 1.4.1 a
       ring reset at the ``ring_clk`` edge that took an update could leave the held word
       mixed, and the core took it when the reset cleared the toggle and ran on it until the
       defaults arrived.
   * - Configuration and pass request after an update
     - The core takes the configuration two ``core_clk`` edges later than release 1.4.1, and
       a pass request waits until the configuration sent with it is taken, both well within
       the 200 ns of *frogmouth-chest interface*, section Ring. A pass whose update is cut by
       a ring reset may run on the update's, the default or the previous configuration.
   * - Shift mode
     - The shift constraints keep the hold check of every path between ``ring_clk`` and
       ``core_clk``, and the layout meets it: from ``ring_clk`` to ``core_clk`` the worst
       hold slack is +0.99 ns at slow and +0.39 ns at fast, the other way +1.02 ns and
       +0.39 ns. In test mode drive both clock ports from one tester edge, with ``core_clk``
       reaching its port no more than 0.39 ns after ``ring_clk``, and ``ring_clk`` no more
       than 0.39 ns after ``core_clk``. Release 1.4.1's shift constraints removed those
       checks.
   * - Functional constraints
     - The scale step's four-cycle exception names the reciprocal unit's registers by their
       RTL names (``chest2/constraints/scale_step.sdc``) and no generated cell.
   * - Mean clock arrival at the port registers, slow, typical and fast
     - In the hand-off views, whose clock ports are ideal, ``core_clk`` 1.894, 1.237 and
       0.855 ns and ``ring_clk`` 1.044, 0.701 and 0.496 ns (release 1.4.1: ``core_clk``
       1.750, 1.163 and 0.817 ns, ``ring_clk`` 0.511, 0.357 and 0.264 ns). A top balanced
       to release 1.4.1's views must take both arrivals from the release 2.0 views. The
       ``ring_clk`` tree is deeper because the ring now gates the clock of its status
       samples. Sign-off, which drives the clock ports with an ``sg13g2_buf_8``, reads
       ``core_clk`` at 1.978, 1.280 and 0.876 ns (release 1.4.1: 2.039, 1.349 and 0.945 ns).
   * - LEF abstract, pin list, SDC
     - The pin list equals release 1.4.1's, and the LEF equals it but for antenna figures. The
       shift SDC keeps the crossings' hold check (above), and the functional SDC carries the
       scale step's new exception.
   * - GDS, netlist, SPEF
     - A new layout: 58,814 standard cells in 973,877 um2 (release 1.4.1: 59,063 in
       978,207 um2), eight ``core_clk`` chains of 931 or 932 flops and the ``ring_clk`` chain
       of 156.
   * - Power, typical corner, workload bench
     - Standard cells 20.251 mW at full load (release 1.4.1: 21.460 mW), 7.787 mW in
       training and 2.459 mW idle, 38.5% and 12.1% of full load.

Sign-off
========

``make signoff`` from a clean checkout rebuilds release 1.0, compares its final DEF with the
released sum and signs it off, and then lays out and signs off ``chest2`` against it. Run
release-2.0 is that run, from a clean clone of commit 985eebb (4,016 s): SIGNOFF PASS chest: 29
passed and SIGNOFF PASS chest2: 30 passed, and every own check of ``chest2`` passing, among
them the four-state check of resets at the crossings. On release 1.0's layout the own
clock-slew check fails at slow, with 246 ps at the ``core_clk`` root buffer's input against
240 ps (run slew-1, commit e8b63bf), a known issue of release 1.0 (*frogmouth-chest release
1.0*, section Limitations), so ``make signoff`` ends in failure. ``signoff run signoff/chest2.toml
--release`` on that build ends in SIGNOFF PASS chest2: 31 passed; not applicable: rebuilt,
levels, faults. On ``chest2`` setup is +0.433 ns at slow and hold +0.075 ns at fast, the own
clock-slew check reads 168 ps at slow, and the ties are 1,113 for 8,130 pins, farthest 49.7 um.
The kit's extra DRC rules found no marker in 862 rules on the run's own GDS, in a run of their
own on one core (5,105 s). *Respin of chest* gives the report lines.

The route stage's repair works on the router's extraction with every capacitance scaled by
1.08, which reads the 100 worst setup ends at slow within 45 ps of sign-off and the 100 worst
hold ends at fast within 36 ps, in both modes. The stage's reading on sign-off's extraction
agrees with sign-off within 1 ps.

Known weaknesses
================

* The accuracy row of the strong antenna near full scale misses its bound of 1.05 times
  release 1.4.1's on seeds 6 to 10 (1.09, ``tb/pending``). Three other sort keys missed too
  (1.046 to 1.076), and at 5,000 bins a case the row reads 1.007 and 0.993, so the miss is
  the noise of the 1,000-bin sample (*Respin of chest*, section Accuracy attempts). At 5,000
  bins a case two bins of the rows with two weak antennas at sigma2 0 read above 2 (2.44 and
  2.22); the target's 1,000 bins have none.
* The ``core_clk`` mean arrival of 1.978 ns at slow on sign-off meets its target of release
  1.4.1's 2.039 ns on this layout, but it moves with the netlist while the tree's settings stay
  the same: 2.277 ns on run release-2.0-candidate, 1.960 ns on run release-2.0-candidate-2, and
  2.230 ns on a trial whose netlist had three registers more. With ideal clock ports, as in the
  views, the arrival is 0.144 ns later than release 1.4.1's at slow.
* The core takes the held configuration when two samples on successive ``core_clk`` edges
  agree, which is safe only while the word settles within one core period after a ring reset.
  On this layout it settles within 4.0 ns at slow (reset pins reached within 1.64 ns of each
  other, longest crossing path 2.36 ns), against 7.14 ns, but no constraint holds that bound,
  so each new layout must be measured again (*frogmouth-chest design review*, W6).
* A pass request whose toggle reaches the core before the core's clearing ends is lost
  (*frogmouth-chest design review*, W7). No bench run places a request there.
* Two mutants of the ring's status sample survive sign-off's draw (bit 0 of ``sample_count``
  inverted in its increment, and ``sample_count == 2`` stuck at 1). They weaken only the guard
  against a mixed sample, which needs a reset at the sampling edge. The assertion in
  ``chest_word_sample`` fails on each in the RTL, but sign-off mutates the design as Yosys reads
  it, without its assertions (*frogmouth-chest tests*, section Surviving mutants).
* R4 stays as stated in *frogmouth-chest design review*: a weak antenna at position 0 does
  somewhat worse when it is moved last.
