Release run 1.0 (G16, T17)
==========================

``make signoff`` ran once as one command at commit 58b6d83, in a fresh clone
with an empty build folder, every flow stage at 8 threads, the partition's
sign-off at ``-j 4`` and the top's at ``-j 8``. A first release run at commit
220a6c3, without the tree repair, was stopped at the partition's placement
when T16's result came in.

==========================  ==========  =====================================
step                        time        result
==========================  ==========  =====================================
partition to GDS, views     52:48       G16
top placement and scan      11:05
partition sign-off          12:56       FAIL (clock slew, stale setup row)
top to GDS, views           79:57       T17
top sign-off                26:27       FAIL (record), open on four classes
floorplan checks            0:02, 0:07  pass, utilization open at the top
scan shift, both levels     0:29, 4:31  pass
four-state reset            0:01        pass
clock groups, hand-off      1:04, 1:24  pass
flat timing                 1:51        FAIL (3 of 4 sessions)
wall time                   167:22
==========================  ==========  =====================================

Partition (G16)
---------------

G16 repeats G14 up to its second ECO round. The third round sizes cells
only, at the 0.4 ns margin, and resized 378 cells for a predicted
+0.338 ns:

::

  final | 0 | 378 | 0 | 0 | 0 | +0.3% | 0.338 | 0.0 | 0.0 | 4 | u_residuals.size_q\[25\]$_DFF_P_/D

Its sign-off meets setup at +0.076 ns and hold at +0.029 ns, and fails on
clock slew alone, on 4 of 3,833 pins, and on the partition's pending setup
row, which it found stale:

::

  slew/func/tt_025C_1v80 fail 162.7 ps (at most 150),
    u_solver.u_divider.out_data[4]$_DFF_P_/CLK; 4 of 3833 pins over

The four pins hang on a leaf of the divider's gated ``result_clk`` subtree,
whose input edge is already 184 ps at tt because the subtree's root buffer
drives four branch buffers 192 to 250 um away (record "ECO at the typical
corner"). The leaf split cannot mend that, and the tree repair that can
crashed OpenROAD at the partition (G15).

Top (T17)
---------

T17 reads G16's final views. Its ECO repaired slow nets inside the clock
tree in each round (184 buffers on 87 nets, then 60 on 34, then 23 on 25),
and the third round sized 149 cells and put in 68 hold buffers:

=====================  ========  ========  =========
state                  WNS (ns)  TNS (ns)  hold (ns)
=====================  ========  ========  =========
detailed route         -0.624    -1.919    -0.325
after ECO round 1      -0.252    -1.627    -0.088
after ECO round 2      -0.082    -0.124    -0.327
after ECO round 3      +0.014    0.000     -0.049
=====================  ========  ========  =========

Setup at ss and hold at the worst of ss, tt and ff, with the ECO stage's
extraction. The third round's hold repair predicted +0.052 ns, and one scan
input (``u_lookup0.u_ram_b.capture1[3]`` SCD) routed at -0.049 ns at ff and
-0.048 ns at tt, because the same round had moved clock nets inside the tree
before it.

Clock groups on the final layout (``make clock-groups``, mean arrival with
the spread in parentheses and the worst edge at tt):

========================  ===============  ===============  ==========
group                     ss_100C_1v60     tt_025C_1v80     edge, tt
========================  ===============  ===============  ==========
top registers             7.097 (1.235)    4.050 (0.728)    135.1 ps
gated registers           7.769 (2.406)    4.377 (1.375)    130.0 ps
SRAM clock pins           7.332 (1.024)    4.180 (0.601)    132.0 ps
partition registers       7.202 (0.136)    4.061 (0.085)    166.3 ps
========================  ===============  ===============  ==========

T15 had 228.4 ps on the gated registers and a spread of 0.790 ns on the top
registers at ss. The top's cells take 49.0% of its free area (406,347 um2
over 830,125 um2), against T15's 47.6%.

Sign-off of T17
---------------

::

  SIGNOFF FAIL mmtp (not signed off): 25 passed; failed: record; open: slack,
  clocks, electrical, levels

Setup passes at every corner (+0.014 ns at ss) and clock slew passes
(135.1 ps). Open are hold at ff and tt on the one scan input above
(-0.049 ns), port skew (0.569 ns against 0.5 ns on 14 of 398 port registers
at ss, the worst ``u_combiner.vec_data[37]``, and 1.369 ns against 1.2 ns in
shift), 235 pins over the 1 ns slew limit at ss (the worst
``u_lookup1.u_ram_b.u_sram/addr1[0]`` at 1.273 ns) and 9 SRAM read data
pins over 27.56 fF (up to 30.83 fF). The record check failed on the cell
area (400,150 against T15's 389,282 um2) and the excepted endpoints (1,512
against 1,506); ``make signoff-record`` then wrote this run into
runs/signoff.csv. DRC, LVS with the partitions and SRAMs as black boxes,
antennas, crossings, power (273.1 mW, an estimate) and IR drop (0.047%, an
estimate) pass.

Flat timing (T17 with G16)
--------------------------

``make flat-timing`` with each level's sign-off extraction, every partition
instance annotated:

==================  ================  ==========  =============================  =======
session             setup WNS (ns)    hold (ns)   budgets                        verdict
==================  ================  ==========  =============================  =======
func ss_100C_1v60   +0.013            +0.086      ``cal_*`` late at 2 instances  FAIL
func ff_n40C_1v95   +4.216            -0.049      ``cal_*`` floor at 3           FAIL
shift ss_100C_1v60  +7.948            +0.086      pass                           PASS
shift ff_n40C_1v95  +11.832           -0.049      ``cal_*`` floor at 3           FAIL
==================  ================  ==========  =============================  =======

::

  u_gapfit2 input cal_*: latest arrival 10.992 ns, limit 10.229 ns
    (u_gapfit2/cal_t[9]; 110 of 110 pins timed) FAIL
  u_gapfit3 input cal_*: latest arrival 10.345 ns, limit 10.229 ns
    (u_gapfit3/cal_t[9]; 110 of 110 pins timed) FAIL
  u_gapfit0 input cal_* (ff): earliest arrival 0.142 ns, floor 0.200 ns FAIL

Worst setup path at ss, from a hit pin to the parity check:

::

  Startpoint: hit_data[240] (input port clocked by clk_core)
  Endpoint: u_hit_in.pin_error[12]$_DFF_PN0_
             18.093   data arrival time
    -0.574   18.106   library setup time
              0.013   slack (MET)

Worst hold path at ff, the scan input that sign-off reports too:

::

  Startpoint: u_lookup0.delay_hit[56]$_DFF_P_
  Endpoint: u_lookup0.u_ram_b.capture1[3]$_DFF_P_
     0.104    3.182 ^ u_lookup0.u_ram_b.capture1[3]$_DFF_P_/SCD
     0.001    3.317 ^ u_lookup0.u_ram_b.capture1[3]$_DFF_P_/CLK
    -0.097    3.231   library hold time
             -0.049   slack (VIOLATED)

Worst path across a partition boundary at ss, the lane that failed in T15
(-0.277 ns), now with slack:

::

  Startpoint: u_lookup2.u_ram_a.capture0[16]$_DFF_P_
  Endpoint: u_gapfit2/in_t[9]$_DFF_P_
     0.364   18.217 ^ u_gapfit2/input46/X (sky130_fd_sc_hd__buf_4)
             18.218   data arrival time
     0.002   19.090 ^ u_gapfit2/in_t[9]$_DFF_P_/CLK
              0.244   slack (MET)

The ``cal_*`` budgets still fail, because the top's flow times these lanes
against the partition view's own setup and hold, not against the budget.

Not done: the partition's clock slew, the top's last hold endpoint and port
skew were not mended after this run, and ``signoff run --release`` was not
run, since neither level passed.
