Closing the layout of the frozen RTL
====================================

Run route-4 takes the frozen RTL (commit b600c07) from synthesis to a routed GDS with the
scripts of commit ef145ac, and ``make signoff`` rebuilds it from an empty build folder. The
detailed route closes with no violation, and the whole sign-off run and the own checks are
recorded in *Sign-off of the frozen RTL* below. Two builds from the same commits gave the same
final DEF byte for byte.

Last RTL changes
----------------

Two RTL changes came from the power check, each with bench, coverage, mutants and
equivalence run again:

============================================  ==========  =================================================
Change                                        Commit      Reason
============================================  ==========  =================================================
Gate each bank, with its pin control          a3b34ef     route-2 power record: the free-running trunk fed
registers, SRAM clock and data gates behind               88 pin control registers and 8 SRAM clock pins
it                                                        in the channels in every window
Gate the registers that load on an event      b600c07     clock-tree layout of the channel fences: idle
(status, counts, bins, exponents, clearing                15.3% and training 41.2% of full load, 251
address)                                                  registers still on the free-running tree
============================================  ==========  =================================================

No RTL change was needed for routing. The synthesized netlist already builds the first level
of the detector's beat multiplexer from cells that each take the read registers of the two
banks of one weight channel, so the layout places those cells in the channel.

Layout changes
--------------

Judged at global route, in this order:

* The channel fences take the clock gates whose registers all stand in them, and the clock
  tree stage takes the fences down while it builds, so the leaves stand at their clusters
  instead of the mouth. A strong buffer drives each gated tree, and a gated SRAM clock pin
  hangs on it through a buffer at the pin (runs/congestion.rst, route3-1).
* The weight column's feedthrough row stays closed, and the FFT and detector strips are
  fences for their port registers only.
* The cells that merge two banks' read registers join the weight channel and are pulled
  between the two registers after global placement. Placed by the placer alone they stood at
  the mouth, so both inputs still ran the channel's length.
* Hold repair after the clock tree and on the global routes no longer sees the setup paths of
  ``scan_en``. Those paths are false in both modes, and their misses of about 8 ns made the
  repair take back every hold cell that cost setup (605 ends missed hold after the tree).
* The global route repairs twice, because the first round's hold cells moved the channels'
  clock wires and their registers then missed hold by up to 0.28 ns again.
* The route stage mends the router's markers, then repairs setup and hold on extracted wires
  with the tie nets of the SRAM pins held. Without that hold, the repair moved nine tie cells
  into the correlation column's feedthrough row, across an SRAM from their pins, and the
  pins broke the SRAM's slew limit (sign-off of route-3).

Nets that cross a vertical cut inside the weight channels, counted from the global-route
guides on Metal3 and Metal5 (lower channel / upper channel):

=========  ===============  ===============  ===============
Cut        route3-1         merge cells      merge cells
           (a3b34ef)        placed freely    pulled between
                                             registers
=========  ===============  ===============  ===============
x = 2650   471 / 464        397 / 411        419 / 410
x = 2700   431 / 433        476 / 476        413 / 407
x = 2800   385 / 366        380 / 384        350 / 345
=========  ===============  ===============  ===============

Nets that join a weight channel to cells outside it fell from 298 to 239 and 243.

Stages
------

Timing is at the slow corner for setup and the fast corner for hold, on estimated wires up
to the global route and on extracted wires after the detailed route.

========================  =========  =========  =========  ====================  ==========
Stage (route-4)           WNS (ns)   TNS (ns)   Hold (ns)  Die over capacity     Violations
========================  =========  =========  =========  ====================  ==========
Placement                 +0.437     0
Clock tree                -0.330     -0.330     +0.018
Global route, first       -0.333                -0.124     1.5%, 10,790 tracks
Global route, repaired    +0.317     0          +0.097
Detailed route                                                                   0
Repaired, extracted       +0.552     0          +0.090                           0
========================  =========  =========  =========  ====================  ==========

The ``core_clk`` tree has 2,152 buffers, 10 to 11 levels and 262 mm of wire, with a latency
of 1.87 to 1.97 ns and 104 ps of skew as the tree builder reports them (route-2: 3,066
buffers, 767 mm, 368 ps). The stage log lines are in ``tools/logs/layout_ef145ac.txt``.

The tightest area of the global route (144%) lies at the lower weight channel's mouth. The
detailed router cleared it: 3,569 violations after the first pass, then 1,298, 258, 49, 12,
7 and 0, in 70 s on eight threads. The clock tree stage inserted 348 hold cells and the global
route 217, with 565 hold cells in the final layout (1,946 on route-2). The final layout holds
55,708 cells besides 8,070 ties, 85,190 fillers and 4 antenna diodes.

Utilization by region (``make region-utilization``), cell area over row area:

=================  ==========  ======
Region             Placement   Final
=================  ==========  ======
corr_channel_0     35.2%       39.3%
corr_channel_1     35.0%       39.1%
weight_channel_0   36.2%       41.8%
weight_channel_1   36.4%       41.5%
fft_strip          32.9%       40.2%
detector_strip     24.0%       25.6%
centre             59.5%       61.8%
=================  ==========  ======

Power
-----

The own power check on the final layout with its extracted SPEF (``make check-power``):

==============  ==========  ================
Window          Power       Share of full
==============  ==========  ================
Idle            2.765 mW    13.0% (limit 15%)
Training only   8.380 mW    39.4% (limit 40%)
Full load       21.279 mW
==============  ==========  ================

The margin on the training-only ratio is small. On the clock-tree layout before the event
gates (scripts of 73f6e51, a3b34ef) the ratios were 15.3% and 41.2%, and with the bank gates
alone, before the fences kept the gated trees in the channels, 12.3% and 50.5%.

Sign-off of the frozen RTL
--------------------------

``make signoff BUILD=build/chest RECORD=1`` rebuilt the layout from an empty folder and ran
the whole sign-off of both modes at the three corners, with the figures written to
``runs/signoff.csv``. Its last line::

    SIGNOFF PASS chest: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines from the report (``build/chest/signoff/report.json``)::

    slack setup/func/slow_1p08V_125C  0.39082 ns (at least 0), u_corr_bank3.read_data[10]$_DFF_P_/Q
                                      to u_corr_bank3.sram_write_data[2]$_DFF_PP0_/D
    slack hold/shift/fast_1p32V_m40C  0.086097 ns (at least 0), u_weight_bank2.sram_write_data[60]$_DFF_PP0_/Q
                                      to u_weight_bank2.u_sram.u_macro/A_DIN[60]
    clocks port_skew/func/slow_1p08V_125C/core_clk 0.3485 ns (at most 0.5), 0 of 203 port registers over
    clocks slew/func/typ_1p20V_25C    52.833 ps (at most 150), 0 of 7504 pins over
    lvs top/chest compared 148980 instances, 64425 nets and 218 ports
    lvs shorts 0 shorts
    antenna nets 0 nets break an antenna rule
    ir drop/VDD 0.085 % (at most 3), 1.02 mV

===========================  ============================================
Figure                       Value
===========================  ============================================
Setup slack                  +0.391 ns (func, slow)
Hold slack                   +0.034 ns (the worst of every mode and corner)
Port skew, ``core_clk``      0.349 ns slow, 0.227 ns typical, 0.165 ns fast
Clock-pin slew, typical      52.8 ps
Router violations, DRC       0, 0 (590 rules)
IR drop                      0.085% on VDD, 0.080% on VSS
Workload power, typical      26.62 mW
Placed cells                 63,781, utilization 60.6%
===========================  ============================================

The run notes what it left out: the kit's extra DRC rules (``extra_rules`` is false for a
design of over 10,000 cells) and the density rules were not run, the SRAMs are black boxes to
DRC and LVS, the IR drop is static with ideal supplies on the TopMetal1 pins, and equivalence
compares with ``scan_en`` at 0. It was not run with the release bars.

Sign-off's antenna check does not see nets whose gates lie inside the SRAMs, since the SRAM
abstract has no antenna values. A stricter run of the kit's antenna deck on the final GDS,
which credits no diode to a gate, ran for 14 minutes over 2,352,311 gate polygons and reported
no marker in any of its 31 rules. It was run by hand from a copy outside the project and was
not seen to fail on a bad input, so it stands as a reading, not as a check.

The own checks on the same layout (``make own-checks``) pass but one: utilization, scan flush
through all nine chains, the four-state reset run and the power ratios pass, and the clock-slew
check is not applicable, because the constraints set no clock-path slew limit (worst 150 ps at
a tree buffer input at typical). The port-register offset check after the clock tree finds 8 of
189 FFT port registers up to +0.226 ns from the mean at the slow corner, against its own window
of 0.214 ns (3% of the period). That item stays open in ``signoff/pending``. The specification's
window of 0.5 ns and sign-off's port-skew check are met.

The FFT registers' clock runs ten buffers deep and twice across the correlation column's
east end. One tree buffer stood in that column's feedthrough row and drove the FFT strip's
leaf around the column. Moving such buffers just beyond the column's east end after the tree
(one buffer here) left the worst offset at +0.223 ns with 6 registers outside the window, and
cut the routed setup slack from +0.552 to +0.147 ns, so the change was not kept.
