First make signoff runs (G12 and T14, G13 and T15)
==================================================

``make signoff`` ran twice as one command, each time from a fresh clone with
an empty build folder, with every flow stage at 8 threads, the partition's
sign-off at ``-j 4`` and the top's at ``-j 8``.

==========================  ==========================  ==========================
step                        commit 5eb7c1d (G12, T14)   commit e26f279 (G13, T15)
==========================  ==========================  ==========================
partition to GDS, views     26:45                       33:55
top placement and scan      9:32                        9:27
partition sign-off          FAIL (record), 11:48        OPEN, 12:01
top to GDS, views           53:48                       62:01
top sign-off                FAIL (antenna, record)      FAIL (record), 26:50
floorplan checks            pass, utilization open      pass, utilization open
scan shift, both levels     pass                        pass
clock groups, hand-off      pass                        pass
flat timing                 FAIL (3 of 4 sessions)      FAIL (3 of 4 sessions)
wall time                   111:38                      129:55
==========================  ==========================  ==========================

The first run failed the record check at both levels only because
runs/signoff.csv still held G8's and T12's figures. The file is now written
by ``make signoff-record`` from the sign-off reports. The second run's top
failed the record check on 1,506 excepted endpoints against the first run's
1,512, and the file now holds the second run's figures.

G12's one ECO round ended at -0.276 ns. A second round on G12's database,
with ``repair_design`` ahead of ``repair_timing``, ran to its end for the
first time (G12e), where every earlier second round had crashed at the first
cell swap in ``grt::GlobalRouter::addDirtyNet``::

  round 2   predicted +0.151 ns, 136 resized, 13 buffers, 10 hold buffers
  routed    -0.052 ns (TNS -0.097) at ss, hold +0.050 ns at ff

A third round crashed in ``grt::GlobalRouter::getPinGridPositions`` from the
resizer's buffering, so the flow takes two rounds (commit 0a994a9). T14 left
one antenna net after three passes (22, 5, 2, 1), so the ECO now takes up
to five, and T15 passed the antenna check.

G13 reproduced G12e's -0.052 ns in sign-off (5 endpoints) with hold passing
and clock slew at 165.2 ps on 10 pins. T15 on G13's views misses setup by
0.120 ns on two lanes into ``u_gapfit2/cal_t[9]`` and hold by 0.025 ns at tt
on one scan input; flat timing misses setup by 0.277 ns at ss and the
``cal_*`` budget at ``u_gapfit0`` and ``u_gapfit2`` (11.546 ns against
10.229 ns), because the top times those lanes against the partition view and
not against the budget.

Not done: the clock-groups and flat timing excerpts of the second run were
not copied into this folder, and no third run was made after the record fix.
