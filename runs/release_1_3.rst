Release run 1.3 (G23, T26)
==========================

``make signoff`` was started once as one command at commit a36aa6a (the flow
of 1e886d7 with the partition input ceilings, and the release bars added to
the sign-off steps), in a fresh clone with an empty build folder, every flow
stage at 8 threads. The machine was a new one, so nothing was kept from
earlier runs. CI, three placement probes of the top and the partition's ECO
fix below ran beside it.

The partition did not repeat G22. It left setup at -0.237 ns and failed its
sign-off on slack alone. The top (T26) was built on G23's views, reached
GDS and passed every one of the project's checks that could run, apart
from utilization. Its sign-off had no verdict when the run had to stop.

==========================  ==========  =====================================
step                        time        result
==========================  ==========  =====================================
four-state reset            0:02        pass
partition plan views        13:55
top placement and scan      19:59
partition to GDS, views     108:50      G23, setup -0.237 ns in the flow
partition floorplan check   0:06        pass
partition sign-off          26:05       SIGNOFF FAIL on slack
partition, ``--release``    22:59       SIGNOFF FAIL on slack
top to GDS, views           182:19      T26, setup +0.038 ns, hold +0.052 ns
top floorplan check         0:16        pass, utilization open (52.2%)
scan shift, partition       1:31        pass
scan shift, top             12:49       pass, 76 chains
clock groups                2:33        pass
hand-off                    3:49        pass, top GDS check 19 passed
top sign-off                no verdict  DRC still running, clocks failed
top, ``--release``          no verdict  DRC still running, clocks failed
flat timing                 not run     waits for both sign-offs
==========================  ==========  =====================================

Partition (G23)
---------------

G23 repeats G22 up to its global route (-1.532 ns at ss). Its ECO then took
a different course. The first round opened at -0.399 ns and its setup
repair predicted +0.055 ns. The second round's setup repair stopped on
RSZ-0074 before its first move, and so did the third round's, on the same
net, which G22 met only in its third round::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_solver.u_divider.out_slope\[2\]$_DFF_P_/Q' and net 'report_slope\[2\]'
    at grid (755550, 238050): found route to 1 pins, expected 5
  eco: repair_timing stopped: RSZ-0074

The rounds opened at -0.399, -0.292 and -0.249 ns, and the partition ended
at -0.237 ns at ss, with hold met (+0.052 ns at ff). Its sign-off failed on
that path alone::

  SIGNOFF FAIL gapfit (not signed off): 27 passed; failed: slack;
    not applicable: lock, frozen, macros, rebuilt, levels, faults
  fail setup/func/ss_100C_1v60: -0.23733 ns (at least 0),
    u_solver.u_divider.out_slope[2]$_DFF_P_/Q to u_residuals.size_q[25]$_DFF_P_/D;
    99 of 7659 endpoints miss, by 9.859 ns in all

Every other check passed, the record check included: cell area 407,400 um2,
36.42 mW, hold +0.052 ns. The cause is the stop, not the design: G22, with
the same synthesized cell count (51,902) and the same slack after the tree
(+0.410 ns) and at global route (-1.532 ns), closed at +0.003 ns. The
machine is new, and the route that reaches one of the net's five pins
comes from OpenROAD's global router.

ECO fix (G24)
-------------

The resizer builds a buffered tree from the global route for every
buffering and buffer-removal move at a driver, also with the driver's net
set dont_touch, which was tried first and stopped again on the same net. A
setup repair that stops on RSZ-0074 now runs again at once with buffering,
buffer removal and cloning skipped, so that it repairs by sizing
(flow/eco.tcl). G24 is G23's first ECO round taken through the second and
third rounds again with this change, at 8 threads beside the release run:

::

  eco: repair_timing stopped on RSZ-0074 at report_slope\[2\], and runs again by sizing alone

The second round then resized 410 cells for a predicted +0.075 ns and
routed 1,076 nets again. The third round opened at -0.045 ns (G23: -0.249)
and, sizing only as before, ran without a stop:

=================  ==========  ==========
round opening      G23 (ns)    G24 (ns)
=================  ==========  ==========
round 2            -0.292      -0.292
round 3            -0.249      -0.045
final, flow        -0.237      +0.201
=================  ==========  ==========

The sign-off command's timing checks on G24's final layout agree::

  PASS  slack        42 of 42 items passed
  figures: period_ns=12.475 setup_slack_ns=0.20148 hold_slack_ns=0.048862

G24 is not a release run: its first ECO round and everything before it are
G23's, and the top of release run 1.3 reads G23's views.

Top (T26)
---------

T26 reads G23's views. Its tree and global route come within 8 ps of T23's
(tree +0.050 and +0.048 ns as in T23, global route -0.792 ns against
-0.800 ns), and its ECO rounds ran with the partition input ceilings of commit 1e886d7, as
T25's did:

=================  ==========  ==========  ===========  ===========
stage              T25 setup   T26 setup   T25 hold     T26 hold
=================  ==========  ==========  ===========  ===========
ECO round 1        -0.114      -0.325      -0.151       -0.098
ECO round 2        -0.205      -0.032      -0.118       -0.125
ECO round 3        +0.227      +0.041      -0.083       -0.138
ECO round 4, GDS   +0.226      +0.038      +0.045       +0.052
=================  ==========  ==========  ===========  ===========

The rows follow T25's convention (each round's figures from the next
round's opening report, the last from the flow's final report at each
corner). T26's first round opened at -0.125 ns and -0.335 ns of hold. The
floors held 166 partition inputs in the first round (earliest -0.065 ns at
ff) and none after it (earliest 0.335 ns in the last round), and the latest
budgeted arrival in the ECO's measure was 10.560, 9.758, 9.954 and 10.016
ns at the openings of the four rounds, against the 10.229 ns budget. The
second round's setup repair stopped on RSZ-0074 as in T23 and T25; that
flow did not yet have the sizing retry. At GDS the flow's own timing gives
setup +0.038 ns at ss and hold +0.052 ns at ff, +0.099 ns at tt and +0.255
ns at ss. The top's cells take 433,556 um2, 52.2% of its free area.

Scan shift through all 76 chains of the final netlist passed, and the
floorplan check passed apart from utilization. The clock groups at ss:
top registers mean 7.616 ns (skew 1.259 ns), gated registers mean 8.469 ns
up to 9.881 ns (T25: 10.112 ns), SRAM clock pins mean 7.849 ns, and the
partition's registers 7.687 ns with its 3.202 ns of internal insertion.

``make handoff`` with the top GDS check passed too (19 passed, 0 failed).

What was not run
----------------

The top's sign-off and its ``--release`` run started 182 minutes after the
partition and had no verdict when this record was written, six hours into
the session, so they were stopped with it. By then the top's sign-off had
finished every group but DRC. Each of them passed apart from clocks, among
them slack (45 of 45 items), electrical, sdc and LVS. An earlier version of
this record listed clocks among the passes, which the log does not bear
out. Both runs failed the clock slew at the typical corner on one leaf::

  FAIL  clocks       14 of 16 items passed, 942 s
    fail slew/func/tt_025C_1v80: 151.45 ps (at most 150),
      u_combiner.readback_valid[0]$_DFF_PN0_/CLK; 11 of 3885 pins over

The leaf is a clkbuf_16 whose 13 other loads lie within 55 um of it, and
whose fourteenth is a clkbuf_8 450 um north, placed at its own group's
centroid by an earlier split. The ECO's leaf check saw this one leaf past
its 140 ps in rounds 2 to 4, but its splits move only registers near the
leaf, so none added a buffer. The ECO now gives such far buffers a
clkbuf_16 of their own beside the leaf (record "Release run 1.4").
Flat timing waits for both sign-offs and did not run.
The top's figures above are the flow's own, not sign-off's. With G23 failing
its own sign-off, the top's levels check could not have passed, and flat
timing would have failed on G23's -0.237 ns path.
