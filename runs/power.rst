Power ratios on the first routed layout
=======================================

The own power check (``make check-power``) runs the workload bench on the layout's netlist,
cuts the activity of the idle, training-only and full-load windows, and reports standard-cell
power at the typical corner. It passed on the placed design and failed on the routed layout of
run ``route-2`` (RTL 29109c9), whose wires are still estimated, because its route does not
close and extraction refuses it.

==================================  ========  ===========  =========  ==========  ============
Layout                              Idle      Training     Full       Idle/full   Training/full
==================================  ========  ===========  =========  ==========  ============
Placed, no clock tree (place-2)     1.415 mW  5.817 mW     17.589 mW  8.0%        33.1%
Routed, with the tree (route-2)     9.193 mW  18.361 mW    30.150 mW  30.5%       60.9%
Limit                                                                 15%         40%
==================================  ========  ===========  =========  ==========  ============

Cause
-----

The clock tree adds about 8 mW in the idle window, almost all of it in the part of the tree
that no clock gate stops. A trace of the ``core_clk`` tree of ``route-2`` from the port through
buffers and inverters, ending at the first gate, register or macro, gives::

    upstream of gates: buffers 393 gates 107 flops 339 macros 8

So 2,673 of the 3,066 tree buffers sit behind the 107 clock gates and are quiet when their
units are idle, and the branches behind the gates that were sampled carried no activity. The
393 buffers in front of the gates are not quiet. They drive the 107 gates, which stand beside
their registers all over the die, the 339 registers that have no gate (port and control
registers, the banks' pin control registers in all eight channels, the clearing counter), and
the eight SRAM clock pins at the column ends. That trunk spans the whole 3.4 mm die and
toggles in every window.

Next step
---------

Not done yet: the trunk must shrink before the ratios can be met. The plan is to put the
banks' pin control registers and the SRAM clock pins behind gates of their own, enabled when a
bank is accessed, and to place the unit gates close to the root in the centre, so that only a
short trunk and the few registers that must see every cycle (the FFT valid register, the
detector request registers, the ring crossings) stay on the free-running clock. The figures
above are the best so far and stand in ``signoff/pending``.

Ratios met
----------

The next step above was taken. Each bank got a gate of its own for its pin control registers,
its SRAM clock and its data gates (commit a3b34ef), the registers that load only on an event got
gates on their load conditions (commit b600c07), and the layout keeps each gated tree inside its
channel. On the final layout of run route-4, with its extracted SPEF, the power check gives:

==============  ===========  ==========  ==========
Window          Route-2      Route-4     Limit
==============  ===========  ==========  ==========
Idle            30.5%        13.0%       15%
Training only   60.9%        39.4%       40%
Full load       30.150 mW    21.279 mW
==============  ===========  ==========  ==========

The training-only ratio is met with 0.6 points to spare. *Closing the layout of the frozen RTL*
gives the intermediate steps.
