Reset state of the netlist
==========================

The four-state reset check now runs on the netlist of the latest layout as well as on the RTL
(``make check-reset-x-netlist``, part of ``make own-checks``). The netlist is written from the
layout database, each cell takes a model generated from the typical Liberty, and the SRAMs take
the kit's model. The bench is the one the RTL check uses. Scan outputs are not watched on the
netlist, because the stitched chains end on flops that may hold data without a reset.

Failure on route-4
------------------

On the final netlist of route-4 (RTL b600c07) the check failed. ``det_req_ready`` rose when
clearing ended and went unknown 19 cycles later, and ``det_pass_done`` followed. Neither
recovered before the end of the run, 19.4 us later::

  reset x: both resets released at 480.0 ns
  reset x: at 2459.7 ns between edges, unknown control: det_req_ready=x det_rsp_valid=0 ...
  reset x: at 2488.3 ns between edges, unknown control: det_req_ready=x ... det_pass_done=x ...
  reset x: 3571 samples from 261.0 ns to 21894.8 ns, det_req_ready=x after clearing
  FAIL reset x: 3210 unknown in 3571 samples of 5 control bits

A netlist synthesized from the same RTL failed with the same count, so the layout adds nothing
to it. The RTL run of the same bench passes.

Cause
-----

The unknown was traced back through a dump of every net of the route-4 netlist. The pass toggle
in the ring (``u_ring.pass_toggle``) has no reset and starts unknown. The ring's default
transfer after a ring reset reloads it from the core's acknowledge, which is the core's
reference ``u_ring_capture.pass_seen`` passed back through a synchronizer. Both resets are
released at 480 ns. The core's synchronizer lets go two ``core_clk`` edges later, and the core
copies the unknown toggle into its reference during clearing at 510.5 ns. The ring's
synchronizer lets go at 540 ns, and the default transfer reloads the toggle at 620 ns from an
acknowledge that already carries that copy, so the loop never takes a known value. In silicon
both sides agree and no pass starts. In four states, however, ``pass_arrived`` (the toggle
compared with the reference) stays unknown for good.

==========  ==============================================================================
Time (ns)   Net of the route-4 netlist
==========  ==============================================================================
0           ``u_ring.pass_toggle`` unknown, no reset
496.2       ``u_ring_capture.u_ring_sync.stage1[1]`` takes it after the core reset's release
510.5       ``u_ring_capture.pass_seen`` copies it (clearing under way)
2324.1      clearing ends, ``det_req_ready`` rises
2324.1      ``u_ring_capture.pass_request`` unknown (unknown edge, clearing over)
2331.2      ``u_sequencer.pending`` unknown
2338.4      ``u_sequencer.state[0]`` unknown, then ``row``, ``slot`` and ``boundary_solve``
2402.6      ``u_sequencer.u_array.u_normalizer.state[0]`` unknown
2452.6      ``u_normalizer.wr_valid`` unknown, and with it the detector's ``write_pending``
2459.7      ``det_req_ready`` unknown
2488.3      ``det_pass_done`` unknown
==========  ==============================================================================

The RTL hides this. There ``if (pass_arrived)`` takes an unknown condition as false, so the
reference keeps its reset value, the acknowledge stays 0 and the default transfer loads 0 into
the toggle. In the netlist the reference's load enable is logic on ``pass_arrived``, and an
unknown enable gives an unknown next state. When ``u_ring.pass_toggle`` was set to 0 by hand
just before the release (a debug run, not a check), the route-4 netlist showed no unknown on the
five control outputs, so this loop is the only source in the bench. The cell models are not the
cause either, because the RTL's own ``ring_sync[1] != pass_seen`` is just as unknown when both
sides are.

Fix
---

The core's reference keeps its reset value through clearing and takes the synchronized toggle in
the last cycle of clearing only (``clear_address`` 255), still without a request. The
acknowledge is then 0 when the ring's default transfer reloads the toggle, provided the ring
reset rises no later than 1.5 us after the core reset. A toggle edge before clearing ends is
ignored, as before. ``u_ring_capture`` takes ``clear_address`` as a new input.

========================================  ===========  ==========================================
Run                                       Before       After
========================================  ===========  ==========================================
reset check, RTL                          PASS         PASS, 0 unknown in 3571 samples, 14 bits
reset check, route-4 final netlist        FAIL, 3210   not rerun (layout of the old RTL)
reset check, synthesized netlist          FAIL, 3210   PASS, 0 unknown in 3571 samples, 5 bits
reset check, placed netlist (3_place)     not run      PASS, 0 unknown in 3571 samples, 5 bits
reset check, clock-tree netlist (4_cts)   not run      PASS, 0 unknown in 3571 samples, 5 bits
bench, 7 runs                             pass         pass (11 of 11 items)
coverage, lines and branches              pass         98.6% and 95.9%
mutants, all modules                      28 of 30     28 of 30
mutants, control logic                    17 of 20     16 of 20
equivalence, synthesized netlist          pass         pass
power check at the clock tree (estimate)  PASS, 13.0%  FAIL, 15.5% idle/full and 41.0%
                                          and 39.6%    training/full
synthesis                                 48,246       47,984 cells, ``u_ring_capture`` 115
                                          cells        (110 before)
========================================  ===========  ==========================================

The mutant survivors after the fix are given in *frogmouth-chest tests*, section Surviving
mutants. Synthesis estimated -0.865 ns of slack before and -1.106 ns after, both on a lane path
outside the changed logic. The netlist synthesized before the fix is the one route-4 was built
from, and that layout met timing. After the clock tree the fixed RTL's layout has +0.320 ns of
setup slack and +0.048 ns of hold slack, against -0.330 ns and +0.018 ns for route-4 at the same
stage.

A copy of the fixed RTL whose reference never takes the toggle fails the bench's ``resets`` run
(``ERROR 49030.4 ns cycle 6867: det_req_ready low with no pass, reset or waiting request``), so
the copy at the end of clearing is covered. On the placed netlist of the fixed RTL the reset
check still passes when the ring reset is released 1.5 us after the core reset, and fails (3540
unknown samples) when it is released 2 us after. That limit is now stated in *frogmouth-chest
specification*, section Block hold-off and pass start.

The layout of the fixed RTL is not the layout of route-4 with one small change. Synthesis moved
262 cells, mostly buffers in ``u_sequencer``, so placement and the clock tree came out
different. With the layout scripts of this branch the old netlist gives route-4's clock-tree
stage again (-0.330 ns and +0.018 ns) and passes the power check at that stage, while the new
one fails it. The difference is all in the clock group (2.85 mW against 2.23 mW in the idle
window): 162 clock nets toggle at the full rate in the idle window against 120, and no other net
but ``core_clk`` toggles there in either layout. The tree builder made a larger ungated trunk,
and the clock gates are unchanged.

Not checked
-----------

No layout of the fixed RTL was routed, so neither timing nor power nor the final netlist of the
fixed RTL was checked. The power check at the clock tree fails by 0.5 and 1.0 points, so the
routed layout of the fixed RTL must be checked for power before it replaces route-4. A ring
reset released more than 1.5 us after the core reset still leaves the toggle unknown in four
states, and the reset check does not apply one. The check starts watching 120 ns after the
resets are asserted, so a register whose reset is cut but whose input is reset
(``det_rsp_valid`` in a scratch netlist) passes it. The testbench checks that output on the RTL
half a nanosecond after the assertion.
