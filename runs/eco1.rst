ECO 1 of chest
==============

ECO 1 holds L in Q11 instead of Q12 and moves every shift that consumes it by one bit
(*frogmouth-chest specification*, section Arithmetic). It was made on the routed database of
release 1.0 as the level ``chest_eco1``, and run release-1.1 is its layout. ``make signoff``
rebuilt release 1.0's layout from a clean checkout (its final DEF equal byte for byte to run
release-1's), signed it off, applied the ECO and signed off ``chest_eco1``.

Logic change
------------

The RTL patch (``eco/rtl.patch``) changes five constants: the rounding shift of L (18 - lz),
the lane's load shifts (11, and 9 plus the channel shift) and result shift (11), and the
normalizer's offset (- 11). ``eco/logic_diff.py`` finds the gate change. It simulates the
routed release netlist and the synthesis of the patched RTL on the same random values of
their registers, ports and macro outputs, with half of the patterns holding sign-extended
values of random width so that magnitude logic is exercised. Of 17,455 register, clock-gate,
macro and port inputs, 122 changed:

====================================  =====  ===============================================
Changed inputs                        Count  Patch, cells (two lanes together)
====================================  =====  ===============================================
lane ``term_re``, ``term_im`` 9 to 32  96    a mux of the input's old net and the next bit's,
                                             selected by the load decode: 96 muxes and 16
                                             buffers
lane ``term_re`` bit 33               2      the new synthesis's cone, cut at matching nets:
                                             113
lane ``term_im`` bit 33               2      the new synthesis's whole cone back to the
                                             registers: 1,392
lane ``result_shift``                 12     cone cut at matching nets: 122
normalizer ``exponent``, ``shift``    10     cone cut at matching nets: 126
====================================  =====  ===============================================

A net of the new synthesis is taken from the release netlist where their values agree, and
every such match is tested on further sets of random values; a match that fails is barred
and the patch is built again. A third of the patterns are plain random bits, a third hold
sign-extended values of random width and a third hold values of one sign and width in every
register, so that sums of several registers overflow. Old nets that gain more than six loads
get buffers of their own. The script writes ``eco/eco1_gates.tcl``, which adds 1,865 cells,
connects them, moves the 122 inputs to them and removes the 224 cells that nothing reads any
more. It finds every existing net by the pin that drives it.

Three patches were refuted before this one, each by the sign-off equivalence check on a
layout of it:

* The first rested on a false match in the normalizer, found before the random values of
  sign-extended width were added.
* The second took ``opcode2[0]`` as the select of the bit-32 muxes: on every reachable state it
  agrees with the load decode where bits 32 and 33 differ, but not on all register states,
  which the check compares. One select for all muxes of a lane mended it.
* The third and fourth left the sign bit of the negated load (``term_im[33]``) on a match that
  no random set refuted. That bit now takes the new synthesis's whole cone, 696 cells a lane,
  which is exact by construction. It is most of the patch, and a smaller exact form (a mux of
  the old bit and a bit of the negated shifted sample) was not written in the time.

Layout change
-------------

``flow/eco.tcl`` reads the release database, takes the fill out, starts an incremental global
route, applies the gate script, starts each new cell on the register it feeds (else at the mean
of the cells it connects to), legalizes the new cells with every other cell locked (largest
move 68.8 um), destroys the wires of the 2,400 touched nets, routes them globally and in detail,
and fills the rows again. ``flow/eco_repair.tcl`` then reads that database afresh and repairs
setup to 0.65 ns and hold to 0.05 ns on extracted wires, as the route stage does, and writes the
final database, DEF, netlist and SPEF. The repair is a stage of its own because the timer of the
editing session did not follow the edits: it read +1.41 ns of setup where a fresh read of the
same database gave -0.14 ns. Both stages take about two minutes together.

The shifted-bit muxes sit behind the solve's load path, which release 1.0 left with about
0.26 ns. In the second patch, with the new cells started in the middle of their cones, setup
was -0.14 ns in a fresh read; started on their registers, +0.02 ns; after the repair, +0.66 ns
in the flow's reading. On the final patch the repair ends at +0.68 ns in the flow's reading and
+0.438 ns at sign-off. Sign-off counts 1,890 cells added, 224 removed, 85 resized and 187 moved
(by at most 5.28 um, all by the repair's legalization), and 5,271 nets routed again. The
removed and moved cells are listed under the frozen exceptions with the reason.

Sign-off
--------

``make signoff RECORD=1`` ran from a clean clone of commit 7260a1d beside the lock, in
61 minutes on four threads for the whole of it. The release level, rebuilt from scratch, gave
the same final DEF as run release-1, byte for byte, and the ECO's final DEF equals that of
the development run eco-h of the same commit.

::

   make signoff RECORD=1 (commit 7260a1d)
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks: PASS
   chest_eco1: SIGNOFF PASS chest_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks on the ECO layout: PASS

   signoff run signoff/chest_eco1.toml --release (same build, same clone)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  frozen       7 of 7 items passed, 270 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS chest_eco1: 31 passed; not applicable: rebuilt, levels, faults

   make eco-handoff ECO_RUN=release-1.1 (same build)
   handoff: views complete in build/chest_eco1/handoff

Lines from the ECO level's report:

========================  ===============================================================
Check                     Figure
========================  ===============================================================
frozen                    7 of 7: ports, pins, pin order, outline, clock tree 0 changes;
                          placement changes only the 411 listed cells
slack                     setup +0.438 ns (func, slow, ``g_lane[1].result_shift[2]`` to
                          ``u_channel_store.g_solve[14].value[30]``), hold +0.088 ns (fast)
equiv                     6 of 6 against the synthesis of the patched RTL; the own
                          equivalence job also proves it (``make eco-equivalence``)
rtl, gatesim, bench       rtl 7 of 7 (513 of 24,849 compare points rest on 20,000 random cycles, 0 differences in 64 runs); gatesim 18 of 18; the nine bench runs pass on the RTL, the synthesized
                          and the final netlist
routing, drc, lvs         0 violations, 0 markers (590 rules), LVS clean, 0 antenna faults
electrical, clocks        19 of 19 and 16 of 16
mutants, coverage         28 of 30 and 17 of 20; 98.6% of lines, 95.9% of branches
========================  ===============================================================


Figures before and after
------------------------

======================================  =============  =============
Figure                                  release-1      release-1.1
======================================  =============  =============
Setup slack, slow (sign-off)            +0.457 ns      +0.438 ns
Hold slack, all corners (sign-off)      +0.088 ns      +0.088 ns
Setup slack, flow's extracted reading   +0.653 ns      +0.677 ns
Cells added / removed / resized         -              1,890 / 224 / 85
Cells moved (by at most)                -              187 (5.28 um)
Nets routed again                       -              5,271
Weight error, one antenna 20 dB down    0.700, 10.9%   0.146, 1.0%
Idle / training-only power (of full)    12.1%, 39.0%   11.7%, 37.7%
Full-load power, standard cells         20.542 mW      21.240 mW
Port-register offsets, slow (own)       -0.230 ns      -0.319 ns
Clock-network slew, slow (own)          212 ps         212 ps
Layout utilization                      61.0%          61.6%
Placed cells                            63,980         65,646
======================================  =============  =============


The own checks on the ECO layout all pass: outline (61.6% final utilization), port-register
offsets (worst -0.319 ns at slow, measured on the final database where release-1's -0.230 ns was
measured after the clock tree), clock slew (212 ps), scan enable, the scan flush of all nine
chains, the four-state reset check on the patched RTL and on the final netlist (0 unknown), and
the power windows on the final netlist with the patched bench.

Not run or open
---------------

* The kit's extra DRC rules, which the release bars leave out for a block of over 10,000 cells,
  were not run on the ECO's GDS at the release (release-1's GDS passed them). They ran later in
  a run of their own on the GDS that the release 1.1 views hold (``handoff/chest.gds`` of run
  release-1.1), with ``signoff run signoff/chest_extra.toml --only drc`` on one core, and found
  no marker::

     PASS  drc          3 of 3 items passed, 6141 s
     deck: ran 862 KLayout rules (0 markers)
     SIGNOFF PARTIAL chest (not signed off): 1 passed
* ``term_im[33]`` of each lane takes 696 cells of copied cone. A smaller exact patch of that
  bit was not written, so the patch is larger than the change needs.
* The project's own equivalence job refuted the first patch and did not decide the routed
  netlist of the second, which was not equivalent, running out of its budget once with and
  once without the reset named. On the final netlist ``make eco-equivalence`` proves it equal
  to the patched RTL in about 40 s (EQUIVALENT, exit 0, the certificate accepted by its
  checker), beside the sign-off checks equiv and rtl.
* The accuracy findings E1, E2 and E3 of *frogmouth-chest design review* stay open.
* The first clean run (commit 1405068) failed the ECO level on equiv and rtl (seven
  registers' next states differ), which is how the bit-32 select and the sign bit were found.

