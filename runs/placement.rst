Floorplan and placement
=======================

These runs took the synthesized netlist through the layout stages of ``flow/`` up to a legal
placement: floorplan, scan flop swap, power grid, global placement, scan stitching, and
placement repair. The stages were first made to run on a throw-away netlist with the ports of
``chest`` and the eight SRAMs, and then on each full synthesis as it appeared. You rerun them
with ``make place`` and judge them with ``make check`` and ``make place-congestion``. All
timing below is at the slow corner with ideal clocks and wires estimated from placement.

Outline
-------

The outline follows the cell area of the latest synthesis until the RTL is frozen. The
floorplan stage prints the area that OpenROAD counts and the rows and sites that 52% would
need, so that you can carry a new netlist into ``flow/settings.tcl``.

==================  ===============  ===============  ====
Netlist             4413924 (3)      29109c9 (2)      Unit
==================  ===============  ===============  ====
Standard cells      854,256          753,058          um2
SRAMs               745,444          745,444          um2
Core rows, sites    231, 7,370       223, 7,118
Core                3,537.6 x 873.2  3,416.6 x 842.9  um
Die                 3,553.0 x 888.3  3,432.0 x 858.1  um
Utilization         51.8%            52.0%
==================  ===============  ===============  ====

The number in brackets is ``LANES``. The ties that the floorplan gives each tie input (8,079
on the two-lane netlist) raise the figure to 54.0%, and placement repair to 59.2%.

Read the layout with sign-off's views
--------------------------------------

The first early sign-off run on the placed DEF stopped before any check::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the layout with the platform's technology LEF, whose via rules and TopMetal1
pitch differ from the kit's, and times it with the platform's Liberty (revision 0.1.3 against
the kit's 0.1.4). The stages now read the platform's views. On the 68,091-cell netlist that came
before 4413924 the placed worst slack moved from -0.118 to -0.475 ns with this change alone.
Synthesis still reads the kit's Liberty.

Read registers at their pins
----------------------------

With the platform views the worst paths ran from the SRAMs' clock to their read registers::

    5.635    5.635 ^ u_corr_bank0.u_sram.u_macro/A_DOUT[32]
    1.027    6.661 ^ rebuffer7949/X (sg13g2_buf_1)
             6.825 ^ u_corr_bank0.read_data[32]$_DFF_P_/D
            -0.475   slack (VIOLATED)

After the SRAM's 5.6 ns clock-to-output only 0.7 ns is left. The read register sat in its
channel near the logic at the column's end, and the buffer that timing-driven placement had put
between pin and register belonged to no group. The channel fence kept the buffer out, so it was
placed below the SRAM and the wire ran around the macro twice. Three changes closed these
paths:

* The read registers and their buffers are pulled to their SRAM pins after global placement,
  and the legalizer stacks them in the rows next to the pins.
* Buffers between an SRAM pin and its register, and the ties on the registers' reset pins,
  join the register's channel group before each legalization.
* ``repair_timing -setup`` runs on legal places after ``repair_design``.

Two other attempts were dropped. Holding every pin register fixed at its pin through global
placement made the placer fail (an index out of bounds in its engine) while the registers were
in their group, and out of the group it left the core reset tree as a chain of 50 buffers
(-6.99 ns). Soft blockages over the strips above and below the columns raised the worst slack
to -0.72 ns and did not reduce the overflow.

Results
-------

==================================  ===========  ===========  ===========
Run                                 place-1      place-2      unit
==================================  ===========  ===========  ===========
Netlist                             4413924      29109c9
Worst slack                         -0.085       -0.116       ns
Total negative slack                -0.634       -2.203       ns
Register to register, worst         not counted  met          ns
Failing endpoints                   not counted  49
Gcells over capacity (estimate)     not run      5%
Placed cells                        not counted  61,168
Placed area (cells and SRAMs)       1,815,481    1,705,026    um2
Floorplan and scan check            42 of 42     42 of 42
==================================  ===========  ===========  ===========

On place-2 every failing endpoint is a scan enable pin, timed from ``scan_en`` with half the
period as input delay::

    -0.116 scan_en u_weight_bank1.read_data[53]$_DFF_P_/SCE

Sign-off holds ``scan_en`` low in the functional mode, so these paths matter for the flow's own
repair only. The scan chains are 924 or 925 flops on ``core_clk`` and 107 on ``ring_clk``. The
early sign-off run on ``build/chest/3_place.def`` passed lock, sdc, constrained and exceptions.

The congestion estimate (``flow/congestion.tcl``, adjustment 0.3 on Metal2 to Metal5) reports::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 180%
    near (2692.8, 748.8) um.

Most of the overflow lies in the weight column: horizontal wires in its north strip and its
channels, and upright wires over its SRAMs, where no layer runs upright. Before the ties of the
pin registers joined the fences they stood across the SRAM from their flops and the estimate
was 8% of the die.

Check seen to fail
------------------

A copy of the placed DEF was changed in three places (``u_corr_bank0`` turned from MX to R0,
``fft_valid`` moved to the west edge, ``det_rsp_last`` put on TopMetal2) and given to the
check::

    FAIL corr orientations, south to north: R0 R0 MX R0
    FAIL pin sides: 1 misplaced, such as fft_valid on the left edge at (0.0, 400.0)
    FAIL pin layers: 2 wrong, such as det_rsp_last on TopMetal2
    FAIL no TopMetal2: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    38 passed, 4 failed

A missing DEF fails the check with ``FAIL input``.

Not checked
-----------

Hold is not judged here, because the clock tree is not built. With ideal clocks the SRAM data
inputs miss hold by up to 0.71 ns, which the hold cells in the channels must cover. The overflow
is an estimate from global routing of the placement, not from the router's stage. A broken scan
chain was not among the changes given to the check.
