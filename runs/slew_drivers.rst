Partition rebuilt on a new machine, and the slew stage's legalization (G28, G29)
================================================================================

G28 is the partition built from an empty build folder at commit cf11e16
(``make gapfit-final``), on a machine that replaced the one of G27. It
failed sign-off. G29 is the slew stage of the flow's next commit, run on
G28's third ECO round in a work tree of its own, followed by the antenna
stage, the final layout and sign-off. G30 is that flow from an empty build
folder. This record gives all three and what is left.

G28
---

G28 repeats G27 through synthesis (51,902 cells), the tree (+0.410 ns), the
detailed route (no violation) and its first ECO round, and parts from it in
the second: G27 met RSZ-0074 in its second round and routed 1,478 nets
again in its third, G28 met it in its third, sized 928 cells up there by
sizing alone and routed 2,422 nets again. The rounds opened at -0.953,
-0.364 and -0.191 ns at ss. The slew stage then found 329 data nets with a
load past 0.9 ns at ss and buffered each, and the antenna stage added 13
buffers. The flow's final report read -0.458 ns setup at ss (TNS
-1.733 ns) and hold +0.030 ns at ff. Sign-off::

  SIGNOFF FAIL gapfit (not signed off): 26 passed; failed: slack,
    electrical, record
  fail slew/func/ss_100C_1v60: 14 pins over; worst _75643_/Y 2.912 ns
  fail capacitance/func/ss_100C_1v60: 11 pins over; worst _78993_/Y
    80.57 fF (at most 50.36)
  fail setup/func/ss_100C_1v60: -0.45814 ns, u_hits.gen_stage[11]
    .valid_q[2]$_DFF_PN0_/Q to u_residuals.size_same_as_first[7]$_DFF_P_/D;
    10 of 7659 endpoints miss, by 1.733 ns in all

The record check failed because runs/signoff.csv holds G27's figures.
Release run 1.4's G25 had parted from G24 in the same way (-0.156 ns).

Cause
-----

Every pin over a limit is the output of a logic cell on a net that the
slew stage buffered, and the two worst setup paths run through two of
them. The stage put each buf_16 halfway between the driver and its slow
loads, and then legalized it with every other cell locked, so that it went
to the nearest gap wide enough for it: ``slew_buffer_170``, placed halfway
along the net of ``_78993_`` (a nor2_1), landed at (33, 228) um, 314 um
from the driver at (151, 33) um, and the nor2_1 drove 80.6 fF at 2.30 ns.
``slew_buffer_160`` landed 190 um from the o21ai_0 ``_75643_``, which
drove 54.2 fF at 2.91 ns. Where the buffer stayed close, a weak driver still drove
the buf_16's input: the a2111oi_0 ``_83306_`` drove 18.4 fF at 2.35 ns with
its buffer 19 um away, and that was the worst setup path (2.02 ns in that
one cell).

Change
------

flow/slew_eco.tcl, in the work tree:

* the driver of each buffered net, when it is a logic cell or a buffer
  below x4, is sized to the x4 cell of its family (or the family's
  strongest below x4);
* the cells within 20 um of each new buffer's point and of each sized
  driver are free to move in the legalization, so that a new cell pushes
  its neighbours by a few sites instead of going to a distant gap; the
  stage logs how far the new and sized cells landed from their points.

A first version that sized the drivers but kept every other cell locked
read -1.287 ns at ss: the sized xor2_4 ``_89351_`` landed 84 um from its
place, and the nor4_1 that drives it then drove 41.8 fF at 2.83 ns.

G29
---

With both changes the stage sized 200 drivers (39 o21ai_0, 36 buf_2, 22
xor2_1, 19 inv_1 and 16 nor2_1 among them), let 33,831 cells move, of
which 2,842 moved, and landed every new and sized cell within 16.3 um of
its point. The antenna stage added 72 buffers. The flow's final report:

=============  =========  =========  ==========
corner         setup      TNS        hold
=============  =========  =========  ==========
ss_100C_1v60   -0.136     -0.793     +0.061
tt_025C_1v80   +1.147     0.000      +0.016
ff_n40C_1v95   +1.425     0.000      -0.008
=============  =========  =========  ==========

The worst setup path runs through the same nor4_1 ``_88449_``, which now
drives the x4 input of the sized xor2 ``_89351_`` at 1.62 ns: sizing a
driver loads the driver before it, which the stage does not check. The
hold miss at ff (``in_t[32]`` to ``u_hits.gen_stage[1].t_q[32]``) comes from
the rerouted nets of the cells that moved.

Sign-off of G29, in the work tree::

  SIGNOFF FAIL gapfit (not signed off): 25 passed; failed: slack,
    electrical, record; not applicable: lock, frozen, macros, rebuilt,
    levels, faults
  fail slew/func/ss_100C_1v60: 3 pins over; worst _88449_/Y 1.618 ns
    (at most 1.492)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst _88449_/Y
    22.42 fF (at most 20.15)
  fail setup/func/ss_100C_1v60: -0.13577 ns, entry_sx[0]$_DFF_P_/Q to
    u_solver.sx_stt_low[40]$_DFF_P_/D; 11 of 7659 endpoints miss, by
    0.7935 ns in all
  fail hold/func/ff_n40C_1v95: -0.007664 ns, in_t[32]$_DFF_P_/Q to
    u_hits.gen_stage[1].t_q[32]$_DFF_P_/D
  figures: ... cell_area_um2=4.2424e+05 ... power_mw=37.565
    setup_slack_ns=-0.13577 hold_slack_ns=-0.007664

The same misses stand in the shift mode. The lock check had nothing to
compare in the work tree, which has no lock beside it. The record check
failed on the cell area, power and setup against G27's figures. Every
other group passed, DRC, LVS and antennas among them. The misses stand in
the pending list with G29's figures.

G30
---

G30 is the partition in a ``make signoff`` at commit 46dc11c from an empty
build folder, on the machine that replaced that of G28 and G29, with the
flow of G29. It repeats G28 through synthesis (51,902 cells) and the
detailed route (no violation), and parts from it in the ECO rounds: their
setup repair opened at -0.399, -0.292 and -0.045 ns and routed 860, 1,076
and 1,478 nets again, with RSZ-0074 in the second round. The slew stage
sized 208 drivers, placed 337 buffers, let 34,462 cells move, of which 2,955
moved, and landed every new and sized cell within 21.4 um of its point. The
antenna stage found 64 nets over the rule and left none, with 93 buffers.
The flow's final report:

=============  =========  =========  ==========
corner         setup      TNS        hold
=============  =========  =========  ==========
ss_100C_1v60   -0.385     -1.973     +0.084
tt_025C_1v80   +1.136     0.000      +0.027
ff_n40C_1v95   +1.416     0.000      -0.002
=============  =========  =========  ==========

The nor4_1 ``_88449_`` again drives the sized xor2_4 ``_89351_``, at
1.663 ns against 1.492 ns. Sign-off of G30, in ``make signoff``::

  SIGNOFF OPEN gapfit (not signed off): 26 passed; open: slack,
    electrical, record; not applicable: frozen, macros, rebuilt, levels,
    faults
  fail slew/func/ss_100C_1v60: 3 pins over; worst _88449_/Y 1.663 ns
    (at most 1.492), _88450_/B 1.663 ns (at most 1.5)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst _88449_/Y
    23.12 fF (at most 20.15)
  fail setup/func/ss_100C_1v60: -0.38533 ns, entry_sx[1]$_DFF_P_/Q to
    u_solver.sx_stt_low[41]$_DFF_P_/D; 12 of 7659 endpoints miss, by
    1.973 ns in all
  fail hold/func/ff_n40C_1v95: -0.002149 ns, in_t[32]$_DFF_P_/Q to
    u_hits.gen_stage[1].t_q[32]$_DFF_P_/D; 1 of 7675 endpoints miss
  fail cell_area_um2: 4.238e+05, recorded as 4.1109e+05 (within 8.22e+03)
  fail power_mw: 37.531, recorded as 36.695 (within 0.734)
  fail setup_slack_ns: -0.38533, recorded as 0.20148 (within 0.249)

The same slack and electrical misses stand in the shift mode. Every other
group passed, lock, DRC, LVS and antennas among them, and every miss
stands in the pending list, now with G30's figures. In the record check's
lines the figure after 'within' is the difference allowed. The top of
that ``make signoff`` had not finished when this record was written.

Not run or not checked
----------------------

* The changed slew stage has not run at the top to its end.
* Sizing drivers by name up to x4 is a rule of thumb; a sizing repair on the
  extracted wires after the stage, which would see the loads that sizing
  adds, was not tried.
* Why G28 parted from G27 in the second ECO round was not traced beyond
  the machine.
