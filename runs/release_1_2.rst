Release run 1.2 (G22, T23)
==========================

``make signoff`` was started once as one command at commit 53bab18 (the
flow of 23c2a8c, with documents only after it), in a fresh clone with an
empty build folder, every flow stage at 8 threads, the partition's sign-off
at ``-j 4``. A CI run and a short placement probe ran beside it on the same
machine. The partition finished and signed off. The top reached GDS, and
the run was stopped while the top's sign-off was still running, because
the time left for that landing had run out.

The run was then taken up again in the same clone and build folder, with
the clone moved to commit 69a5b92 (documents only since 53bab18). Every
flow stage found its inputs unchanged and was kept, so both levels'
databases are those of the first part, and ``make signoff`` ran the two
sign-offs, the project's own checks and flat timing again. Both levels
signed off there, the top after its record and pending list were brought
up to date.

==========================  ==========  =====================================
step                        time        result
==========================  ==========  =====================================
partition to GDS, views     110:19      G22
top placement and scan      18:36
partition sign-off          22:31       SIGNOFF PASS
partition floorplan check   0:06        pass
four-state reset            0:02        pass
top to GDS, views           180:25      T23
top floorplan check         0:13        pass, utilization open
scan shift, both levels     0:52, 8:15  pass
clock groups, hand-off      2:20, 3:04  pass
top sign-off                stopped     after more than 35 minutes
**taken up again**
partition sign-off          25:56       SIGNOFF PASS
top sign-off                58:11       SIGNOFF FAIL on its pending rows
                                        and record only (see below)
floorplan checks            0:07, 0:17  pass, utilization open
scan shift, both levels     1:08, 8:37  pass
clock groups, hand-off      2:33, 0:35  pass
flat timing                 3:30        fails on the cal_* budgets only
top sign-off, again         about 60    SIGNOFF PASS
top, ``--release``          about 60    SIGNOFF PASS
==========================  ==========  =====================================

The partition took 110 minutes against 60 in release 1.1, because each of
its three ECO rounds now starts with a global route of the whole layout and
its detailed route took 33 minutes. The top's routing stage took 49
minutes and its first ECO round took 62 minutes, of which the setup repair
and the reroute of 1,238 nets took most.

Partition (G22)
---------------

G22 repeats G21 figure for figure at every stage (clock tree +0.410 ns,
global route -1.532 ns, detailed route -0.953 ns, ECO rounds -0.364,
-0.191 and +0.003 ns). The third round's setup repair stopped on RSZ-0074
as in G21, and the round went on to its end.

::

  SIGNOFF PASS gapfit: 28 passed; not applicable: lock, frozen, macros,
  rebuilt, levels, faults
  setup/func/ss_100C_1v60 pass 0.003363 ns, u_solver.u_divider.out_slope[3]
    to u_residuals.size_q[78]
  hold/func/ff_n40C_1v95 pass 0.050938 ns
  slew/func/tt_025C_1v80 pass 147.37 ps (at most 150),
    u_solver.u_divider.out_slope[11]; 0 of 3833 pins over
  port_skew/func/ss_100C_1v60/clk_core pass 0.18133 ns (at most 0.3)

Every check passes, the record check included, with 408,458 um2 of cells,
36.51 mW at the sustained workload and a static drop of 0.0085% on VGND.
``signoff run --release`` at the partition then gave ``SIGNOFF PASS`` with
the release bars (28 passed). The lock check had nothing to compare in the
clone, which has no lock beside it; ``signoff lock`` in the project's
checkout reported 0 of 2 locked files missing or changed.

Top (T23)
---------

T23 is the first build of the chain ends and the SRAM output step. The scan
stage gave 11 chains of 344 or 345 flip-flops and one of 94. The tree stage
moved the clock gates as in T22 (``u_lookup2.u_ram_a``'s port-0 gate by
695 um).

=====================  ========  ========  =========
state                  WNS (ns)  TNS (ns)  hold (ns)
=====================  ========  ========  =========
clock tree             +0.050    0.000     +0.048
global route           -0.800    -19.69    -0.832
after its repair       +0.043    0.000     -0.832
detailed route         -0.235    -0.970    +0.056
after ECO round 1      -0.115    -0.508    -0.149
after ECO round 2      -0.166    -0.166    -0.050
after ECO round 3      +0.075    0.000     -0.043
after ECO round 4      +0.076    0.000     +0.045
=====================  ========  ========  =========

The last row is the ECO stage's report: +0.076 ns of setup at ss, hold
+0.045 ns at ff, +0.096 ns at tt and +0.240 ns at ss.

The first round sized three slow lanes to x16 (``place21821`` among them),
buffered one SRAM output (``u_lookup2.u_ram_a`` ``dout1[5]``, 23.85 fF at
ss), put 184 clock buffers on 114 slow nets inside the tree and held 203
partition inputs to the floor (earliest -0.149 ns at ff) with 397 hold
buffers. The second round found no slow lane, no heavy SRAM output and no
input under the floor (earliest 0.257 ns), and its setup repair stopped on
RSZ-0074. The third round held 3 inputs (earliest 0.220 ns), and the fourth
none (earliest 0.264 ns).

Clock groups on the final layout (``make clock-groups``, mean arrival in ns
with the spread in parentheses, and the worst edge at tt):

========================  ===============  ===============  ==========
group                     ss_100C_1v60     tt_025C_1v80     edge, tt
========================  ===============  ===============  ==========
top registers             7.581 (1.261)    4.319 (0.731)    147.3 ps
gated registers           8.331 (2.248)    4.674 (1.271)    130.9 ps
SRAM clock pins           7.812 (1.135)    4.447 (0.654)    131.4 ps
partition registers       7.820 (0.128)    4.423 (0.081)    173.9 ps
========================  ===============  ===============  ==========

The gated registers reach 10.080 ns at ss (T21: 9.387 ns), so the weakness
recorded for T22 remains. The partition's edge is that of its four clock
pins. The project's utilization script reads 52.2% on the final layout
(433,688 um2 of cells over 830,125 um2; T21: 51.6%).

Placement probe on T23
----------------------

The top's utilization miss (51.6% in T21) was probed on T23's placement:
``repair_timing -recover_power 100`` with a 0.3 ns setup margin resized
3,083 cells and took 8,009 um2 off, about one point, while leaving 6,004
pins over their slew or capacitance limits. Downsizing alone does not
reach the target, and the probe did not go into the flow.

Top sign-off
------------

The top's first sign-off on T23 passed every check of the design and
failed only on the project's own records. The clocks, electrical and levels
checks each reported ``nothing fails under the pending row``, so the three
rows that T21 had left (port skew in shift, the slew pins and the SRAM
output, and the partition's level) were closed by T23 and were removed. The
record check compared T23 with T21's figures (1,554 excepted endpoints
against 1,506 and 280.04 mW against 274.1 mW), so ``make signoff-record``
wrote runs/signoff.csv from this run (commit fcc9462, with the pending
list). The top's sign-off was then run again at that commit into its own
output folder, and once more with ``--release``, each at ``-j 4``:

::

  SIGNOFF PASS mmtp: 30 passed; not applicable: lock, frozen, rebuilt, faults
  setup/func/ss_100C_1v60 pass 0.076184 ns, u_combiner.fit_slope_in[3][2]
    to u_combiner.product_scale[3][23]
  hold/func/ff_n40C_1v95 pass 0.044819 ns, hit_data[314] to
    u_hit_in.pin_drift[124]
  port_skew/shift/ss_100C_1v60/clk_core pass 0.40101 ns (at most 1.2)
  slew/func/tt_025C_1v80 pass 147.29 ps (at most 150); 0 of 3885 pins over
  slew/func/ss_100C_1v60 pass 0 pins over; worst
    u_lookup3.u_ram_b.u_sram/addr0[8] 0.7774 ns (at most 1)
  capacitance/func/ss_100C_1v60 pass 0 pins over; worst
    u_lookup3.u_ram_a.u_sram/dout0[4] 23.29 fF (at most 27.56)
  drop/VGND pass 0.047111 % (at most 1.5)

The port skew in the functional mode is 0.401 ns at ss (limit 0.5). The
power of 280 mW and the IR drop are estimates, since each SRAM counts with
5 mW and its timing view is typical only. DRC, LVS and antennas pass, with
the partitions and SRAMs as black boxes at the top.

Flat timing
-----------

``make flat-timing`` read both levels' final netlists with sign-off's
extraction, every instance annotated:

==========================  ============  ===========
mode and corner             setup (ns)    hold (ns)
==========================  ============  ===========
func ss_100C_1v60           +0.003        +0.240
func ff_n40C_1v95           +4.199        +0.045
shift ss_100C_1v60          +8.682        +0.245
shift ff_n40C_1v95          +11.834       +0.045
==========================  ============  ===========

Timing is met, and the floors at ff pass at every instance (earliest
cal_* 0.214 ns at u_gapfit2). The run fails on the cal_* budget at ss in
three instances:

::

  u_gapfit0 input cal_*: latest arrival 10.847 ns, limit 10.229 ns
    (u_gapfit0/cal_t[21]; 110 of 110 pins timed) FAIL
  u_gapfit1 input cal_*: latest arrival 10.278 ns, limit 10.229 ns FAIL
  u_gapfit2 input cal_*: latest arrival 10.302 ns, limit 10.229 ns FAIL

The worst lane was traced on T23's final layout in the ECO's own timing. It
starts at ``u_lookup0.u_ram_a.capture1[0]``, whose gated clock arrives at
8.045 ns at ss, and it passes three sky130_fd_sc_hd__dlygate4sd3_1 cells
(``hold30355``, ``hold30356``, ``hold30283``, 3.69 ns together) that the
floors' hold repair put on it. The partition's view still gave that lane
0.346 ns of setup slack, because the view asks only what the input
registers need, so neither setup nor hold repair saw the budget. The
specification expected the floors to cost nothing at ss, which does not
hold where a short and a long lane share their last gates. The next step
is a ceiling at ss for each budgeted input in the ECO, beside the floor at
ff, so that hold repair keeps within the budget and setup repair mends a
lane past it. It was written and tried on T23's final database, but its
session did not finish within 20 minutes and was stopped, so it is not in
the flow.

Bays into the channels (T24p)
-----------------------------

The top's utilization (52.2% against 44% with 3 points of tolerance) was
tried at its cause in the floorplan. The free area was sized for 366,000
um2 of placed cells, and T23 ends at 433,688 um2 because the tree, the
pre-route margins, hold repair and the ECO add 18% where the die was sized
for 7%. The die is fixed, and the SRAM channels are 431 um wide against the
90 um of routing they need, so the bays under the channels were raised
106.08 um into them (free area 986,733 um2), keeping the 45 um corridors
along the SRAMs. T24p placed this floorplan with G22's abstract.

Global placement did not converge. The routability stage ended without
reaching its target and restored 3,453 fillers (79,507 um2, against 528
and 4,322 um2 in T23), and a few iterations later the overflow rose from
0.206 to 0.73 and stayed there past iteration 7,380 (T23 ended near 0.19
at iteration 1,440). The run was stopped, and the floorplan change is not
in the flow. The next try would hold the placement density to the larger
free area, so that the placer keeps about T23's filler area.

Not run
-------

The shift simulation runs without timing. The ceiling in the ECO and the
larger bays were not taken to a routed layout.
