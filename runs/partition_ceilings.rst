Partition input ceilings (T25)
==============================

Release run 1.2 left the partition's ``cal_*`` budget (82% of the period,
10.229 ns at ss) unmet at three instances, up to 10.847 ns at
``u_gapfit0``, although flat timing was met. The worst lane carried three
hold delay cells that the floors' hold repair had put on it, and the
partition's view still gave it 0.346 ns of setup slack, because the view
asks only what the input registers need.

Fix
---

Each top ECO round now measures every budgeted partition input
(``cal_*``, ``cfg_*``, ``rst_core_n``) at ss against the partition's mean
register clock, the same measure that the floors use at ff. An input whose
budget is tighter than the view's check gets a ``set_max_delay`` to its pin
that leaves it its slack to the budget less 0.15 ns, in the round's own
timing only. Setup repair then mends a lane that is past its budget, and
hold repair, which will not spend setup slack, keeps within it. Sign-off
still times the view.

A maximum delay's slack moves one for one with its value, so the block sets
every pin to zero, reads each pin's slack as its offset, and then sets each
pin's value from its offset. The first version set and read one pin at a
time, which timed the whole design again for every pin and did not finish
within 20 minutes on T23's final database. The version in the flow sets the
pins together and took 11 s there:

::

  eco: 524 partition inputs held to their budgets at ss_100C_1v60 (latest 10.957 ns)
  u_gapfit0/cal_t[21] -0.877563

On T23 this measure came out 0.11 ns later than flat timing's at each of
the three late instances (10.957, 10.388 and 10.413 ns against 10.847,
10.278 and 10.302 ns).

Run T25
-------

T25 is T23's routed database (release run 1.2, same netlist, placement,
tree and route) taken through the top's four ECO rounds again with the
ceilings, then the final stage, at commit 1e886d7 with 8 threads. The
partition is G22 and was not rebuilt: the ceilings are set at the top only,
and make was told to keep the partition's ECO database. The latest budgeted
arrival in the ECO's own measure went from 10.525 ns before the first round
to 10.054, 10.072 and 9.867 ns at the start of the next rounds, and no
input was under its floor after the first round (earliest 0.262 ns at ff).
The second round's setup repair stopped on RSZ-0074, as in T23.

=================  ==========  ==========  ===========  ===========
stage              T23 setup   T25 setup   T23 hold     T25 hold
=================  ==========  ==========  ===========  ===========
ECO round 1        -0.115      -0.114      -0.149       -0.151
ECO round 2        -0.166      -0.205      -0.050       -0.118
ECO round 3        +0.075      +0.227      -0.043       -0.083
ECO round 4, GDS   +0.076      +0.226      +0.045       +0.045
=================  ==========  ==========  ===========  ===========

Setup is at ss, hold the worst of the three corners. The figures after a
round come from the next round's opening report, and those of the last
round from the flow's final report. The first round put in 397 hold buffers,
as in T23, and setup repair inserted 31 buffers and resized 80 cells
against T23's 24 and 60.

Sign-off and the project's checks
---------------------------------

The top's sign-off on T25 (with G22's sign-off beside it) gave SIGNOFF
PASS, the record check included, since every main figure stayed within 2%
of T23's:

::

  SIGNOFF PASS mmtp: 30 passed; not applicable: lock, frozen, rebuilt, faults
  setup/func/ss_100C_1v60 pass 0.2265 ns,
    u_combiner.fit_slope_in[3][1] to u_combiner.product_scale[3][27]
  hold/func/ff_n40C_1v95 pass 0.045284 ns,
    u_lookup3.lane_hit[47] to u_lookup3.u_ram_a.capture1[1]/SCD
  port_skew/func/ss_100C_1v60/clk_core pass 0.39621 ns (at most 0.5)
  slew/func/tt_025C_1v80 pass 147.44 ps (at most 150); 0 of 3885 pins over
  capacitance/func/ss_100C_1v60 pass 0 pins over; worst
    u_lookup3.u_ram_a.u_sram/dout0[4] 23.29 fF (at most 27.56)

``signoff run --release`` on T25, into its own output folder, also gave
SIGNOFF PASS (30 passed). The lock check had nothing to compare in the
run's clone and is not applicable there; in the project's checkout
``signoff lock`` gives LOCK PASS. ``make flat-timing`` on both sign-offs' netlists and
extraction passed in all four runs:

==========================  ============  ===========
mode and corner             setup (ns)    hold (ns)
==========================  ============  ===========
func ss_100C_1v60           +0.003        +0.238
func ff_n40C_1v95           +4.188        +0.045
shift ss_100C_1v60          +8.671        +0.264
shift ff_n40C_1v95          +11.834       +0.045
==========================  ============  ===========

::

  u_gapfit0 input cal_*: latest arrival 9.488 ns, limit 10.229 ns
    (u_gapfit0/cal_t[9]; 110 of 110 pins timed), earliest arrival 0.735 ns, floor 0.200 ns PASS
  u_gapfit1 input cal_*: latest arrival 9.501 ns, limit 10.229 ns PASS
  u_gapfit2 input cal_*: latest arrival 9.757 ns, limit 10.229 ns PASS
  u_gapfit3 input cal_*: latest arrival 9.604 ns, limit 10.229 ns PASS
  flat-timing: 4 passed, 0 failed

The worst setup path of the flat run is inside u_gapfit1 (the divider's
out_slope[3] to the residual stage), as in release run 1.2. The floors at ff
hold at every instance (earliest cal_* 0.221 ns at u_gapfit2).

=========================  ===================  ===================
figure                     T23                  T25
=========================  ===================  ===================
latest cal_* (flat, ss)    10.847 ns            9.757 ns
top setup (sign-off, ss)   +0.076 ns            +0.226 ns
top hold (sign-off, ff)    +0.045 ns            +0.045 ns
top cell area              426,345 um2          426,632 um2
utilization (own check)    52.2%                52.3%
gated registers, max (ss)  10.080 ns            10.112 ns
=========================  ===================  ===================

Scan shift through every chain of T25's final netlist passed (473 s), and
so did the floorplan and chain checks apart from utilization, and ``make
handoff`` with the top GDS check (19 passed, 0 failed). The clock
groups at ss: top registers mean 7.617 ns (skew 1.264 ns), gated registers
mean 8.354 ns up to 10.112 ns, SRAM clock pins mean 7.856 ns, partition
registers 7.810 ns with the partition's insertion.

What was not run
----------------

T25 is not one ``make signoff``: the top's ECO, final stage and views ran
from T23's routed database in a copy of release run 1.2's build folder,
and the partition is G22 from that run. A ``make signoff`` from an empty
build folder also rebuilds the partition's ECO, because the ECO script is
shared by both levels. The top's utilization still fails (52.3%).
