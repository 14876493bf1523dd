Top ECO with whole-layout antenna guides, and the slew and antenna stages (T34)
================================================================================

T32's first ECO round had stopped in the detailed router after its antenna
repair (record "Layout of the APB handshake mend (G27, T32)"). T34 is T32's
routed database taken through the ECO again with three changes to the flow,
each tried on T34's own databases before it went in:

* commit fa6cafe: at the top, each antenna pass takes its guides from a
  global route of the whole layout;
* commit 0d3cea4: an antenna stage after the last round buffers the gates
  that diodes cannot mend;
* commit 3583f59: a slew stage after the last round, ahead of the antenna
  stage, buffers the data nets that stay slow on their routed wires.

The partition is G27 (record named above). Its three ECO rounds and both new
stages leave it as it was: the antenna stage run on G27's third round wrote
a database equal byte for byte to G27's, with no violation to mend, and the
slew stage has nothing past its limit there. The run was driven step by
step in a clone at commit f089d94 with the new files copied in, with the
stamps of the partition's and the top's earlier stages held with ``make -o``
(T32's placement, tree and route are those of the committed flow; the route
stage's files changed only in where the congestion check lives). Every stage
ran at 8 threads.

Antenna passes with congested guides
------------------------------------

The antenna repair on a routed layout routes the nets it changes again in
the global router, incrementally. Where that leaves a gcell over, it marks
the nets' guides congested, and the detailed router refuses to start on
such guides (DRT-0352). A global route that is allowed to leave gcells over
(``-allow_congestion``) marks nothing. At the top, each antenna pass
therefore now routes the whole layout afresh between the repair and the
detailed router, held to the route stage's limit of ten gcells over. Each
of these routes left the same five gcells over by one track, near
(2132, 262) to (2180, 276) um::

  [INFO GRT-0015] Inserted 925 diodes.
  route: 5 gcells over in 7_eco_1_antennas_1_congestion.rpt (at most 10)
  [INFO DRT-0199]   Number of violations = 15450.
  ...
  [INFO DRT-0199]   Number of violations = 0.

Each round makes at most five passes. Nets over the rule at each check, and
what was left after the fifth pass:

=====  ================================  =================  =================
round  nets over the rule, pass 1 to 5   diodes             nets left
=====  ================================  =================  =================
1      358, 120, 46, 27, 20              925 to 145 a pass  14
2      58, 18, 9, 8, 5                   190 to 38          2
3      27, 7, 3, 5, 5                    91 to 31           12
4      32, 14, 9, 10, 8                  167 to 62          9
=====  ================================  =================  =================

The nets that stay are long top wires into partition inputs (``cal_t``,
``cal_x``, ``cfg_*`` and ``scan_in`` pins), whose abstract gives a gate
area of 0.06 um2. On met4 such a net reached a side-area ratio of 6,426
against 5,556 with its diodes, and the repair declined to add more
(``GRT-0243 Unable to repair antennas on net with diodes``).

Rounds
------

=================  ==========  ==========  ============  ===========  ======
stage              setup (ns)  hold (ns)   cells (um2)   utilization  time
=================  ==========  ==========  ============  ===========  ======
detailed route     -0.754      -1.101      449,326       11.1%
ECO round 1        -1.596      -0.658      469,549       11.6%        49 min
ECO round 2        -0.483      -0.530      475,759       11.7%        25 min
ECO round 3        -0.146      -0.133      480,308       11.8%        23 min
ECO round 4        +0.043      +0.035      483,476       11.9%        20 min
slew stage                                                            4 min
antenna stage      +0.044      +0.035      483,932       11.9%        8 min
=================  ==========  ==========  ============  ===========  ======

Timing is on the flow's extraction at all three corners, setup at ss and
hold the worst of the three (at ff after round 4); each round's row is the
next round's opening report, and round 4's comes from an extraction of its
database. Cells and utilization are those of the utilization script. Round
1 repaired 131 slow nets inside the tree with 193 clock buffers and routed
2,489 nets again; rounds 2 to 4 routed 653, 891 and 538.

Antenna stage (commit 0d3cea4)
------------------------------

Each gate over the rule gets a buf_8 beside it, so that the long wire ends
at a gate of 0.7425 um2, twelve times the partition input's, and the gate
sees only the short wire from the buffer. The buffers alone are legalized
and their nets routed again; the stage repeats for what the new routes
break, and a buffer's own input takes diodes instead. Probes on round 1's
database:

* The first version locked only PLACED cells, so the legalizer also moved
  twelve diodes that the last repair had left FIRM, and the detailed router
  stopped on a net whose wire no longer reached a moved pin
  (``_25251_ 1 pin not visited``, DRT-0206). Every other movable cell is now
  locked, and any cell that moves all the same loses its wires.
* The second version buffered the 14 nets once and then made three diode
  passes. The detours around the new buffers put two other partition inputs
  over the rule, and the diode passes could not mend them.
* The committed version repeats the buffering: 15 buffers, then one, then a
  diode pass on a buffer's input, and no net over the rule (16 buffers).

On round 4's layout (after the slew stage) it placed 9, 2 and 1 buffers,
all before inputs of ``u_gapfit3``, and ended with no net over the rule.

Slew stage (commit 3583f59)
---------------------------

After round 4, 83 pins at ss were over the 1 ns slew limit, worst 1.495 ns
(sign-off of the layout without the stage, below). The rounds size a slow
net's buffer up to the x16 cell of its family, and these drivers were
already buf_16: three of them drove 0.33 to 0.46 pF of routed wire to loads
450 to 770 um away, several times their placement estimate. The stage reads
the layout with its extraction at ss, and each data net with a load past
0.9 ns gets a buf_16 halfway between its driver and its slow loads, which
takes over every load beyond that point. Nets with a register clock pin or a
clock cell among their loads belong to the tree and stay with the rounds.
On round 4's layout it placed 10 buffers; after the antenna stage no pin
was over the limit at any corner, and setup and hold did not move.

Sign-off
--------

T34a is round 4 with the antenna stage alone, before the slew stage was
written. Its sign-off failed slack, antenna and record only on the pending
rows with nothing under them, electrical on 83 pins at ss and 2 at tt, and
clocks on port skew.

T34 is the committed order, round 4 then the slew and antenna stages.
Sign-off with G27's views::

  SIGNOFF OPEN mmtp (not signed off): 29 passed; open: clocks; not
    applicable: lock, frozen, rebuilt, faults
  figures: ... cell_area_um2=4.171e+05 ... power_mw=284.21
    setup_slack_ns=0.04388 hold_slack_ns=0.034997
  fail port_skew/func/ss_100C_1v60/clk_core: 1.8282 ns (at most 0.5),
    u_hit_in.pin_drift[124]$_DFF_P_/CLK at 9.068, mean 7.24;
    115 of 398 port registers over
  fail port_skew/shift/ss_100C_1v60/clk_core: 1.8282 ns (at most 1.2)

Setup is +0.044 ns at ss (``hit_data[285]`` to ``u_hit_in.pin_error[14]``),
hold +0.035 ns at ff, +0.087 ns at tt and +0.227 ns at ss. No pin is over
the slew limit (worst 0.706 ns at ss, on an SRAM address pin), the clock
slew at tt is 134.66 ps, no net breaks an antenna rule, and DRC, LVS, IR
drop (0.047%, an estimate), the grid, crossings, gate-level simulation, the
bench, coverage and mutants pass. Port skew also fails at tt (1.053 ns) and
ff (0.698 ns). A first run of this sign-off, with the pending rows of T32
still in place, failed slack, antenna and electrical only on rows under
which nothing failed, and record on T32's figures; the rows are gone and
runs/signoff.csv holds T34's figures. The ``--release`` run gives SIGNOFF
FAIL on clocks alone.

Flat timing of T34 with G27 passed in all four runs (both modes at ss and
ff), with every partition instance's budgets, for example the ``cal_*``
inputs of ``u_gapfit3`` arriving no earlier than 0.573 ns at ff against the
0.2 ns floor. The floorplan check, the scan shift through all 76 chains, the
clock groups and ``make handoff`` with the top GDS check passed.

Port skew
---------

Sign-off holds the clock of each register at a hit or vector port within
0.5 ns of their mean (1.2 ns in shift). In T34 its 398 port registers spread
from 6.50 to 9.07 ns at ss: the bulk of ``u_hit_in``'s at 7.1 to 7.3 ns,
``u_combiner.vec_data`` at 8.0 to 8.4 ns, and ``u_hit_in.pin_drift[124]`` and
``[125]`` at 8.8 and 9.1 ns. Each round's tree repair puts buffers on slow
nets inside the tree (193, 126 and 44 in rounds 1 to 3), so some subtrees
end up several buffers deeper than others: ``vec_data[46]``'s leaf sits
behind five split buffers after the register tree's last level, 2.1 ns in
all. The rounds' own measure of the port registers' mean rose from 5.936 ns
before round 1 to 6.518, 7.190 and 7.767 ns, and each round put a clock
buffer ahead of the early ones (36, 31, 42 and 46) without reaching the
late ones. Moving the late registers to earlier leaves would cost hold at
ff: ``vec_data[0]`` launches a scan path with 0.091 ns of hold slack, so a
change of the tree needs a hold repair after it, that is, an ECO round.

Not run or not checked
----------------------

* ``make signoff`` as one command. A clean ``make signoff`` at commit
  fa6cafe rebuilt the partition from synthesis and repeated G27's databases
  byte for byte up to its first ECO round, and was then stopped to leave the
  machine to T34.
* The files that T34 ran (flow/eco.tcl, flow/slew_eco.tcl,
  flow/antenna_eco.tcl, the route stage's files and the Makefile) equal
  those of commit 3583f59. T34's route is T32's, made by the same commands;
  a clean build redoes it because the congestion check moved between files.
* Port skew, above: not mended.
