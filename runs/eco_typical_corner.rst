ECO at the typical corner (G14, G15, T16)
=========================================

A third ``make signoff`` at commit dee1931 made G13 and T15 again, figure for
figure (partition -0.052 ns, top -0.120 ns and -0.025 ns hold at tt, 228.4 ps
clock slew, 173 slew pins), in 137 minutes. Its databases were the starting
point of three ECO trials, each run by make on a copy of the build folder
with the routed database held (``make -o``), at 8 threads.

Causes
------

Sign-off counts clock slew at register pins at tt_025C_1v80, and hold at tt
too. The ECO read only ss and ff, held the leaves to 220 ps at ss and
repaired hold at ss and ff, which left T15's one hold miss at tt unseen.

The partition's slow pins (G13's 10 pins at 165.2 ps) sit below the root
buffers of gated subtrees of the divider. The probe below, on G13's
layout with the ECO's extraction, shows the leaf inputs already slow: the
root buffer of ``result_clk`` drives four branch buffers 192 to 250 um away.

::

  clkbuf_2_0_0_u_solver.u_divider.result_clk/A   tt 0.184 ns
    <- clkbuf_0_u_solver.u_divider.result_clk (clkbuf_16), 4 loads at 192-250 um
  clkbuf_4_0_0_..gen_stage[2].u_stage.stage_clk/A tt 0.252 ns
    <- clkbuf_0_..gen_stage[2].u_stage.stage_clk (clkbuf_16), 16 loads up to 295 um

At the top the setup miss into ``u_gapfit2/cal_t[9]`` starts at
``u_lookup2.u_ram_a.capture0[16]``, clocked at 8.363 ns against a mean of
about 6.9 ns at ss. The clock gate of those capture registers drives its
subtree's root 661 um away through an antenna diode:

::

  clkbuf_0_u_lookup2.u_ram_a.capture0_clk/A      tt 0.946 ns
    <- u_lookup2.u_ram_a.u_capture0_gate.u_cell (sdlclkp_4), 2 loads at 661-663 um

The same late clock gives the flat timing's worst setup path
(``capture0[16]`` to ``u_gapfit2/in_t[9]``, -0.277 ns) and the ``cal_*``
budget miss at ``u_gapfit2`` (11.546 ns against 10.229 ns).

A sizing round predicts well above what it routes at, since every net on a
resized cell is timed from its placement until it is routed again.

Trials
------

* G14, on G13's route: ss, tt and ff in every round, register clock pins held
  to 140 ps at tt, a slow leaf with no load past 100 um split at 50 um, and
  a third round that sizes cells only (no buffering, after G12's crash in
  the resizer's buffering) at the 0.2 ns margin.
* G14, fourth round: sizing at a 0.4 ns margin on G14's third round. It
  crashed OpenROAD at the first cell swap
  (``grt::GlobalRouter::addDirtyNet``).
* G15 and T16, on G13's and T15's routes (commit 6a8cfaf): G14's changes
  and a repair of nets inside the tree over 180 ps at tt. A weak driver is
  sized up, loads up to 400 um away are split by quadrant among copies of
  the driver, and farther loads get a clkbuf_16 halfway along.

Results
-------

ECO stage extraction, setup at ss, hold the worst of ss, tt and ff (G14, T16)
or of ss and ff (G13, T15):

==============================  ========  ========  =========  ==============================
run, state                      WNS (ns)  TNS (ns)  hold (ns)  clock changes
==============================  ========  ========  =========  ==============================
G13, final (two rounds)         -0.052    -0.097    +0.027     10 leaves over 220 ps at ss
G14, after round 1              -0.264    -2.579    -0.006     9 leaves over 140 ps, 32 splits
G14, after round 2              -0.092    -0.692    +0.024     7 leaves, 10 splits
G14, after round 3 (sizing)     -0.048    -0.138    +0.024     3 leaves, no split
G14, round 4 (sizing at 0.4)    crashed
G15, after round 1              -0.627    -19.60    -0.282     97 tree buffers on 44 nets
G15, rounds 2 and 3             crashed
T15, final (two rounds)         -0.120    -0.172    -0.025     7 leaves over 220 ps at ss
T16, after round 1              -0.402    -3.548    -0.096     180 tree buffers on 85 nets
T16, after round 2              -0.140    -0.140    -0.246     64 tree buffers on 37 nets
T16, after round 3 (sizing)     +0.003    0.000     +0.052     30 tree buffers on 28 nets
==============================  ========  ========  =========  ==============================

G14's third round resized 105 cells for a predicted +0.200 ns and routed at
-0.048 ns, which is why the sizing rounds now aim at 0.4 ns. G14 left the
divider's leaves at up to 164 ps at tt: a split cannot mend a leaf whose
input is already slow.

At the top the tree repair mended the lane into ``u_gapfit2/cal_t[9]``
(+0.053 ns after T16's second round). It moved the clock of whole subtrees,
so setup and hold first failed elsewhere, and the third round closed both
in the ECO stage's report: setup +0.003 ns at ss, hold +0.246, +0.095 and
+0.052 ns at ss, tt and ff, with no register clock pin over 140 ps at tt
left at its start. At the partition the two rounds after the repair crashed
OpenROAD in the global router's callback on a cell swap, so the repair runs
at the top only (commit 58b6d83). The partition keeps G14's changes, with
the sizing round at 0.4 ns, and at both levels a round that crashes leaves
the database before it.

T16's sign-off (on G13's views, with the flow of commit 6a8cfaf) met setup
at +0.003 ns and hold at +0.052 ns, and clock slew at 137.0 ps, against
T15's -0.120 ns, -0.025 ns and 228.4 ps. It failed only on the pending rows
of those two classes, which it found stale, and on the record check (cell
area 400,713 um2 against T15's 389,282 um2). Still open were 172 pins over
the 1 ns slew limit at ss (worst 1.349 ns at ``place27009/A``), 9 SRAM read
data pins over their capacitance (31.41 fF at ``u_lookup2.u_ram_a``'s
``dout0[0]``) and the partition's own verdict.

::

  SIGNOFF FAIL mmtp (not signed off): 25 passed; failed: slack, clocks, record;
  open: electrical, levels

Not done: G14 and G15 did not go through sign-off, and their clock slews are
from the ECO stage's extraction. A repair at the partition limited to the
nets just above its slow leaves, or a clock gate placed beside its
subtree's root at the clock stage, was not run.
