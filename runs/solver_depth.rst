Solver depth at the slow corner (runs S1 and S2)
================================================

The solver was the first unit synthesized, because the latency rule holds the
divider to six stages and the quotient widths (16 bits signed, saturated) were
fixed first. Both runs synthesize the solver alone with Yosys and time it in
OpenSTA at ss_100C_1v60, 12.475 ns, 0.375 ns setup uncertainty and 5% derates,
with OpenROAD's repair_design and repair_timing but no placement.

Cause
-----

S1 used a carry-propagate restoring divider, three quotient steps a stage.
The stock ABC script runs ``dc2``, which turned the log-depth adders into
ripple chains. An isolated 42-bit adder took 15.6 ns with it and 6.0 ns
without it, so the whole solver missed by about 10 ns after repair:

::

   solver.synth.txt     16734 cells   wns max -36.328
   solver.repair.txt                  wns max -6.383 (no dc2: -0.51, D path)

Fix
---

S2 moved the divider to radix-2 SRT with a carry-save remainder. Stages 1 to 5
take three digits each, with the next digit's estimate formed ahead for all
three outcomes, and stage 6 applies the remainder correction, the sign and
the saturation. D is normalized by a leading-zero shift in the numerator
stage. The flow's synthesis uses ABC's delay-oriented ``map`` script with
buffering and sizing, and no ``dc2``.

=====  ===================================  ======  =====================
run    divider                              cells   worst slack, repaired
=====  ===================================  ======  =====================
S1     restoring, carry-propagate           16,734  -6.38 ns
S2     SRT, carry-save remainder            13,742  -0.51 ns (D), divider
                                                    stages +1.50 ns or more
=====  ===================================  ======  =====================

The divider's stages then had room, and the partition's placed timing
(run G2) shows the solver's numerator products, not the divider, as the
worst paths.

Not checked
-----------

These figures have no placement, no clock tree and no scan flip-flops.
The solver's correctness was checked by a scratch bench of 2,000,000 fits
against the specification's arithmetic, which is not part of the repository.
The project testbench checks the same arithmetic through the top level.
