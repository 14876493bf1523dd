Port registers back in the south band (T37)
===========================================

T34 failed sign-off on port skew alone: the registers at the hit and vector
ports were clocked from 6.50 to 9.07 ns at ss, 1.828 ns from the mean
against 0.5 ns. The ECO rounds' port step (record "Port register clocks
against the mean of all registers (T35, T36)") had never been run to a
final layout. T37 is the top built on G31's views (record "The slew stage at
each level's own limit (G31)") with the port registers returned to the
south band before the tree.

Cause
-----

The top's route of ``make signoff`` at commit 962821c (on G30's views),
timed with the flow's extraction at ss, each register's clock taken midway
between its early and late edge as sign-off takes it::

  all 3,790 registers   mean 5.680 ns, from 5.149 to 7.650 ns
  398 port registers    from 5.154 to 7.385 ns, 15 more than 0.5 ns from
                        the mean

Every one of the 15 lay among the 62 port registers above the SRAM row's
halo (y over 282.6 um): hit pin registers that the placer had drawn up to
copy B's foot strip and the A-B band beside their loads, up to 800 um from
their pins, where the tree's leaves come out later or earlier than along the
south edge. The 336 below the halo lay from 5.214 to 6.146 ns, none out::

  u_hit_in.pin_drift[124]  7.385 ns  at (3759, 798) um
  u_hit_in.pin_drift[125]  7.373 ns  at (3708, 788) um
  u_hit_in.pin_strip[75]   6.709 ns  at (3235, 676) um
  u_hit_in.pin_drift[60]   5.154 ns  at (1824, 785) um

The floorplan gives the pin registers a band of 20 rows along the south
edge, but nothing held them there.

Change
------

Commit 8208085: after the shared placement script, the top's placement
stage runs flow/port_registers.tcl. Each port register above the SRAM row's
halo moves to the south band above its port, the moved registers alone are
legalized, and the placement is repaired again for the long loads that they
now drive. On T37's placement it moved the 62 registers, legalized them
within 13.6 um of the band's row, and the repair added 133 buffers with no
setup miss on the placement estimate.

Commit 7db66f2 also takes the top's ECO rounds to two antenna passes each
and extracts the three corners side by side.

T37
---

T37 is ``make mmtp-final`` at commit 3595817 on G31's views, from the
placement onward: 30,280 cells after synthesis, 12 chains of 3,888 scan
flip-flops, a tree at +0.053 ns setup and -0.004 ns hold on the placement
estimate, and a detailed route with no violation. The partition's ECO stamp
was held (``make -o``), since the ECO script had changed since G31 in the
top's antenna passes only (record "The slew stage at each level's own limit
(G31)").

Each ECO round's opening, with the flow's extraction at ss (port registers
against the mean clock of all 3,790 registers, as sign-off measures them):

=======  ==========  ==========  ===========  ==================  ===============
round    setup (ns)  hold (ns)   mean (ns)    port registers      early, late
=======  ==========  ==========  ===========  ==================  ===============
1        -0.601      -0.274      5.758        -0.454 to +0.452    149, 41
2        -1.850      -0.385      6.230        -0.535 to +0.717    120, 77
3        -0.486      -0.444      6.799        -0.694 to +0.476    95, 13
4        -0.174      -0.117      7.231        -0.439 to +0.241    36, 0
=======  ==========  ==========  ===========  ==================  ===============

The route already had every port register within 0.5 ns. Each of the first
three rounds' repair of slow nets inside the tree (181 clock buffers on 122
nets in the first) moved the mean later by about 0.5 ns and some port
registers with it, and the port step brought them back: clock buffers ahead
of the early ones and chains of clock buffers for the late ones (41, 77 and
13 registers in five, six and one chains). The fourth round put 10 clock
buffers ahead of its 36 early ones. Round times were 40, 29, 20 and 10
minutes at 8 threads, with two antenna passes each. The slew stage then
found 2 nets past 0.9 ns. The antenna stage put 8 buffers before seven
partition inputs and one lookup register, the next pass mended the one net
that their routes broke, and no net was left over the rule. The flow's
final report read -0.214 ns setup at ss and +0.050 ns hold at ff.

Sign-off (``signoff run signoff/mmtp.toml`` at commit fb9f4da)::

  fail setup/func/ss_100C_1v60: -0.21375 ns (at least 0),
    u_combiner.fit_slope_in[3][6]$_DFF_P_/Q to
    u_combiner.product_zdist[3][27]$_DFF_P_/D; 4 of 9089 endpoints miss,
    by 0.6012 ns in all
  pass port_skew/func/ss_100C_1v60/clk_core: 0.29331 ns (at most 0.5);
    0 of 398 port registers over
  fail port_skew/shift/ss_100C_1v60/clk_core: 1.3771 ns (at most 1.2),
    u_lookup3.u_ram_a.select0_n$_DFF_PN1_/CLK at 8.61, mean 7.233; 2 of
    409 port registers over
  fail excepted_endpoints: 1510, recorded as 1538 (within 0.02)
  SIGNOFF FAIL mmtp (not signed off): 26 passed; failed: antenna, slack,
    record; open: clocks

The antenna check itself passed; it failed only because the pending row of
the net that the make signoff at commit 46dc11c left was still listed. Port
skew in the functional mode passed at ss, tt and ff (0.293, 0.174 and
0.112 ns, against 1.828, 1.053 and 0.698 ns in T34), clock slew at tt was
131.86 ps, and electrical, DRC, LVS, IR drop, placement and routing passed.
The ``--release`` run failed on antenna, slack, clocks and record. The
excepted endpoints are the 1,510 that the shift reset bound ending at the
clocked checks gives (commit dde123e).

Setup
-----

The failing path's launching register is clocked at 8.417 ns at ss and the
capturing one at 7.627 ns. The combiner's fit registers sit on a subtree
that the tree repair of the first three rounds made late, and the rounds
mend setup only on data paths, by sizing and buffering. T34 met setup
(+0.044 ns) on its own placement.

Shift port skew
---------------

Sign-off counts 409 port registers in shift: the 398 hit and vector port
registers and others on paths from the ports that shift mode times, among
them ``u_lookup3.u_ram_a.read0`` and ``select0_n``. The ECO's port step
measures and moves only the 398. ``select0_n`` is clocked from a split leaf
(``clock_split_45``) at 8.61 ns, 1.377 ns after the mean.

Flat timing
-----------

``make flat-timing`` with both levels' sign-off extraction: the functional
mode at ss fails on the same setup path (-0.214 ns, TNS -0.601 ns), and
every other session passes, with the budgets of every partition instance
in both modes at both corners. Scan shift simulation passes through every
chain of both final netlists, and the floorplan check passes apart from
the listed utilization (11.9%).

Next
----

* Count in the ECO's port step the registers that sign-off counts as port
  registers in shift, and give the combiner's fit registers their clock
  from the subtree that their loads sit on, or hold the tree repair to the
  depth of the subtree beside it.
* Run ``make signoff`` from an empty build folder at one commit.

Not run or not checked
----------------------

* T37 was not built from an empty build folder. Its clock groups at the
  final layout were measured at ss alone (scripts/clock_groups.tcl): the
  top's 3,134 registers from 6.615 to 9.134 ns (mean 7.565 ns), the gated
  ones from 7.279 to 8.607 ns, the SRAM clock pins from 6.621 to 8.844 ns,
  and the partitions' registers, with their internal insertion, from 7.435
  to 7.727 ns.
* No ECO was tried on T37's final layout for its two misses.
