Release run 1.4 (G25, T31)
==========================

``make signoff`` was started once as one command at commit 4ea957d, in a
fresh clone with an empty build folder, every flow stage at 8 threads. A
first start at commit 49cb910 was stopped after four minutes, during the
partition's synthesis, because its pending list still held the rows
``gapfit:slack`` and ``mmtp:levels``. The sizing retry of release run 1.3
was expected to close both, and sign-off fails a row under which nothing
fails. Commit 4ea957d dropped the two rows and added the ECO's move of far
split buffers (T30p below).

The partition failed its sign-off on slack again, this time because of the
new move, which acted in its last ECO round. The move now runs at the top
alone, and G25's last round run again that way (G26) gives G24's layout
exactly. The top (T31) is the first built with the edge bays.

==========================  ==========  =====================================
step                        time        result
==========================  ==========  =====================================
four-state reset            0:03        pass
partition plan views        16:00
top placement and scan      40:44       33.6% utilization after scan
partition to GDS, views     145:02      G25, setup -0.156 ns in the flow
partition floorplan check   0:06        pass
partition sign-off          27:23       SIGNOFF FAIL on slack
partition, ``--release``    20:48       SIGNOFF FAIL on slack
top to GDS, views           no verdict  in its third ECO round at the stop
top's later steps           not run     wait for the top's GDS
flat timing                 not run     waits for both sign-offs
==========================  ==========  =====================================

Partition (G25)
---------------

G25 repeats G23 up to its second ECO round and G24 through it: tree +0.410
ns, global route -1.532 ns, the same first round, and a second round whose
setup repair stopped on RSZ-0074 at ``report_slope[2]`` and ran again by
sizing alone, routing 1,076 nets again as G24's did. The third round opened at -0.045 ns, as G24's
did, and the move of far split buffers then acted on two leaves of the
divider's gated clocks::

  eco: 1 far split buffers of clkbuf_4_12_0_u_solver.u_divider.gen_stage[4].u_stage.stage_clk moved to a buffer of their own
  eco: 3 far split buffers of clkbuf_2_2_0_u_solver.u_divider.result_clk moved to a buffer of their own

Each buffer it adds delays the groups behind it. The divider's result
registers were clocked at 4.987 ns at ss against 4.078 ns in G24, and the
third round is the partition's last, so nothing mended what followed::

  SIGNOFF FAIL gapfit (not signed off): 27 passed; failed: slack;
    not applicable: lock, frozen, macros, rebuilt, levels, faults
  fail setup/func/ss_100C_1v60: -0.15588 ns (at least 0),
    u_solver.u_divider.out_slope[4]$_DFF_P_/Q to u_residuals.size_q[127]$_DFF_P_/D;
    50 of 7659 endpoints miss, by 2.922 ns in all

Hold at ff fell to +0.005 ns (G24: +0.049 ns). Every other group passed.
This is the mechanism of G17 (record "Pre-route margins and a fourth ECO
round"), where a late change to the same subtree took setup to -0.373 ns.

Commit c0c7adc limits the move to the top. G26 is G25's second-round
database taken through the third round with that commit, at 8 threads
beside the release run. It routed 1,478 nets again, as G24's third round
did, and its final timing is G24's (setup +0.201 ns at ss, hold +0.049 ns
at ff, +0.082 ns at tt). Its DEF equals that of G24's third round line for
line, apart from the header, so G24's sign-off (SIGNOFF PASS, 28 passed,
record "Release run 1.3") is that of G26's layout. G26 was not taken
through the final stage or a sign-off run of its own.

Clock leaf with a far split buffer (T30p)
-----------------------------------------

Release run 1.3's top sign-off failed the clock slew at tt on one leaf
(151.45 ps at ``u_combiner.readback_valid[0]``, 11 of 3,885 pins over
150 ps). The leaf, ``clkbuf_leaf_31_clk_core_buffered_regs``, is a
clkbuf_16 whose 13 other loads lie within 55 um of it. Its fourteenth is
``clock_split_buffer_53``, a clkbuf_8 450 um north that an earlier split
had put at the centroid of its own group. The ECO's leaf check found this
leaf past 140 ps in rounds 2 to 4 of T26, but a split moves only registers
far from the leaf, and none were, so every round added nothing::

  eco: 1 clock leaves past 0.140 ns
  eco: 0 clock buffers added to split slow leaves

The ECO now moves such far split buffers to a clkbuf_16 of their own
beside the leaf, so that the long wire no longer loads the leaf's
registers. T30p is one more ECO round on T26's final database with that
change, at 8 threads::

  eco: 1 far split buffers of clkbuf_leaf_31_clk_core_buffered_regs moved to a buffer of their own
  eco: 2 nets routed again

The sign-off command's clocks and slack groups on T30p both passed:

=============================  ==================  ==================
item                           T26                 T30p
=============================  ==================  ==================
clock slew at tt, worst pin    151.45 ps, 11 over  135.9 ps, 0 over
setup at ss                    passed              +0.038 ns
hold at ff                     passed              +0.001 ns
=============================  ==================  ==================

T30p's worst hold is the leaf's own ``u_lookup0.u_ram_b.address1[2]`` into
the SRAM's ``addr1[2]``, whose launch clock now comes earlier. The round's
hold repair timed the changed net from its placement and did not see it.
In the flow the move comes in the round that first finds the leaf, and the
hold repairs of the rounds after it time the new net from its extraction.
T30p went no further than these two groups.

Top (T31)
---------

T31 reads G25's views. G25 differs from G24 inside the divider only, so
its port timing is close to that of the layout that passed. T31 is the
first top built with the edge bays and with only the placer's second
timing-driven repair kept, and it repeats the probe T28p up to detailed
routing:

==================  ==========  ==========  =============  ===========
stage               setup (ns)  hold (ns)   cells (um2)    utilization
==================  ==========  ==========  =============  ===========
after scan                                  331,741        33.6%
tree                +0.136      +0.050      382,647        38.8%
global route        -0.461      -0.080      382,647        38.8%
after its repair    -0.056      -0.080
detailed route      +0.122      -0.114      403,125        40.8%
ECO round 1         -0.090      -0.080      416,962        42.2%
ECO round 2         -0.383      -0.256      419,826        42.5%
==================  ==========  ==========  =============  ===========

The global route had no overflow and the detailed route ended with no
violation. The ECO rows follow T23's convention, each round's figures
from the next round's opening report. After the first ECO round the
utilization script passes::

  PASS  utilization mmtp 42.2% (target 44% +-3): cells 416962 um2 over
    free 987335 um2 (core 9817266, macros, halos and keep-outs 8829931)

T26 had 50.4% after detailed routing and 52.2% at GDS. The tree and its repair
added 51k um2 in T31 (scan to tree) and 53k in T26 (placement to tree), so
the gain comes from placement (331.7k after scan against 341.7k placed in
T26) and from the larger free area. The first ECO round moved the far split buffers of one register leaf
of the top's tree (``clkbuf_5_9_0_clk_core_buffered_regs``, four buffers),
held 352 partition inputs to their floor at ff (earliest -0.203 ns) and
routed 1,789 nets again with no violation. The latest budgeted partition
input opened the second round at 10.306 ns against its 10.229 ns budget,
and that round's ceilings hold it to the budget. The second round added 66 buffers on slow nets inside the tree and moved
one more leaf's far split buffer, and the mean clock at the port registers
went from 6.784 to 7.159 ns. It left setup at -0.383 ns and hold at -0.256
ns, worse than it found them (T26's second round ended at -0.032 and
-0.125 ns). The third round, the last that repairs the tree, was running
when the run stopped, so whether the top closes is not known.

What was not run
----------------

The top was still in its ECO rounds when this record was written, six
hours into the session, and the run stopped with the session. The top's
GDS, floorplan check, scan shift, clock groups, hand-off, sign-off,
``--release`` run and flat timing therefore did not run on T31, and the
top's remaining rounds, its clock slew at tt and its final utilization
are not known. With G25 failing its own sign-off, the top's levels check
and flat timing could not have passed on this run.

Load
----

The probes above and a CI rehearsal (24 minutes 48 seconds, 14 passed) ran
beside the release run, the probes at the lowest priority. The partition
still took 145 minutes against 109 in release run 1.3, and the top's
placement 41 minutes against 20.
