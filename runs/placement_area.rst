Top utilization at placement (T27p to T29p)
===========================================

The top's cells end at 433,905 um2 in T25, 52.3% of the 830,125 um2 of free
area, against 44% with 3 points allowed. The bays were sized for 366,000
um2 of placed cells, and T26 (release run 1.3) places 341,740 um2, 41.2%.
The tree, the pre-route margins, hold repair and the ECO add the rest. The
die is fixed, but the channels are wider than their signals need, because
the partitions set the column pitch: each inner channel is 431 um wide
against about 90 um of routing, and each edge channel 271 um against 60 um.

Three placement probes were run on the netlist, scan replacement and
partition abstract of release run 1.3, at 8 threads beside it. Each probe
sizes the added free area for T25's final cell area at 44% (434,000 um2 over
about 986,000 um2). None went past placement, and none is in the flow.

Where the placed area comes from
--------------------------------

Timing-driven global placement runs repair_design twice and keeps what it
inserts. In T26 the first pass, at an overflow of 0.632, added 83,802 um2
(+31%), and the second, at 0.193, took 39,329 um2 out again::

  [INFO GPL-0101]    Iter: 262, overflow: 0.632, keep resizer changes at: 1, HPWL: 3964097733
  [INFO GPL-0107] Timing-driven: repair_design delta area: 83802.227 um^2 (+31.43%)
  [INFO GPL-0101]    Iter: 1352, overflow: 0.193, keep resizer changes at: 1, HPWL: 4564454397
  [INFO GPL-0107] Timing-driven: repair_design delta area: -39328.930 um^2 (-7.81%)

The first pass buffers a placement that is far from spread, and the second
takes 47% of that area out. The second pass only comes if the placer
reaches an overflow near 0.19 before it reverts to a snapshot after a
divergence, which it does in T26 but not in T27p.

The growth after placement was counted on T26's databases, by master name,
without taps, fill and diodes (um2):

=====================  ========  ===========  ============  ======  ========
stage                  total     data buffer  clock buffer  delay   other
=====================  ========  ===========  ============  ======  ========
placement              327,503   67,941       719           0       258,842
scan stitching         330,819   70,979       925           0       258,915
clock tree             346,851   71,955       13,868        0       261,028
tree repair            380,181   90,792       18,465        3,946   266,978
routing                398,251   101,989      20,645        5,210   270,407
=====================  ========  ===========  ============  ======  ========

The tree itself adds 16,000 um2. The repair after it, which buffers long
wires at 1,000 um and holds every net to half the slew limit and 70% of its
capacitance limit, adds 33,000 um2, and the routing stage, with its
repair at global route at margins of 50% and 30% and its hold repair,
another 18,000. By the project's utilization script, T25's final area
lies 15,611 um2 above T26's after routing (418,294 um2), which is about the
ECO's share. These margins were set to clear the slew misses of T10 (1,131 pins
over 1 ns); T25 signed off with its worst slew at 0.778 ns, so they are the
next place to look, and no run has tried smaller ones yet.

Probes
------

* T27p: an edge bay in the outer part of each edge channel beside copy A,
  211.12 x 372.64 um, 60 um from the SRAM column, next to the ends of the
  south band, where the register file and the combiner are placed.
* T28p: T27p's floorplan, with the first timing-driven pass kept virtual
  (``-keep_resize_below_overflow 0.3``), so that only the second, on a
  spread placement, changes the netlist.
* T29p: T24p's floorplan (the bays under the channels raised 106.08 um into
  them) with the same placer setting as T28p.

=====  ==========  =============  =============  ===========  =========  ==========
run    free area   placed cells   utilization    setup WNS    buffers    edge bays
=====  ==========  =============  =============  ===========  =========  ==========
T26    830,125     341,740        41.2%          -0.019 ns    68,661     (none)
T27p   987,335     405,632        41.1%          -0.127 ns    129,071    20,017
T28p   987,335     328,486        33.3%          0.000 ns     57,373     7,061
T29p   986,733     362,825        36.8%          0.000 ns     93,331     (none)
=====  ==========  =============  =============  ===========  =========  ==========

Areas are in um2. Free area, placed cells and utilization come from the
project's utilization script; the buffer and edge-bay areas count
standard cells by master name and location, without taps.

T27p diverged at iteration 1,090 and reverted to iteration 1,077 (overflow
0.215) before the second timing-driven pass, so the first pass's 88,677
um2 stayed, and its placed area grew by 64,000 um2 over T26. T28p's
first pass was virtual and its second added 45,801 um2 at an overflow of
0.194, 1,300 um2 more than T26's two passes together; with fewer buffers
from the placement's own repair, it placed 13,254 um2 less than T26 and met
setup at placement. T29p reverted at iteration 1,645 (overflow 0.218)
before its second pass, so the placement's own repair_design put in the
buffers instead (93,331 um2 in all). Unlike T24p, whose overflow stayed near
0.73, T29p converged.

The edge bays draw few cells: 7,061 um2 in T28p over 157,000 um2. The
placer keeps the register file and the combiner in the south band, since
their nets run along it.

T28p at global route
--------------------

T28p was taken on through scan stitching, the tree and global route with
its repair, at 8 threads beside the release run, reading G23's views as T26
does.

=====================================  ==============  ==============
figure                                 T26             T28p
=====================================  ==============  ==============
setup after the tree                   +0.050 ns       +0.136 ns
cells after the tree (own script)      394,418 um2     382,680 um2
global route, setup before repair      -0.792 ns       -0.500 ns
global route, hold before repair       -0.648 ns       -0.069 ns
after repair, setup and hold           -0.019 ns, --   -0.036 ns, +0.051 ns
overflow, usage                        0, 25.90%       0, 24.38%
cells after the route stage's repair   418,294 um2     398,789 um2
utilization there                      50.4%           40.4%
=====================================  ==============  ==============

The whole routing stage was then run on T28p as well, again beside the
release run: detailed routing ended with no violation, and the cells took
403,183 um2, 40.8% of the free area (T26 after the same stage: 418,294 um2,
50.4%). Its setup after the repair at global route was -0.002 ns (T26:
-0.019 ns). The routed layout was not extracted or timed.

T26's hold after repair was not reported separately (its route stage goes
on to antennas and detailed routing), and its cell figure is after
detailed routing. The ECO's 15,600 um2 on top of T28p's figure would put it
near 414,000 um2, 42% of its free area.

Adopted
-------

The edge bays and the placer setting (the latter at the top only, since the
partition's placement is closed) are in the flow from this record on, and the
specification's floorplan section gives the edge bays. The floorplan
check now holds each edge channel to the 60 um corridor beside the SRAM
column instead of its whole width. On a copy of T28p's power-grid database
with the west corridor's blockage removed it failed, as it must::

  FAIL  keep-outs: channel x 215.5-275.5 y 288.1-1387.2 only 21% kept out
  check_floorplan mmtp: FAIL (1 failed)

and it passes on T26's and T28p's own databases. T29p's floorplan fails it
on every channel (93% kept out between the columns).

Projection and what was not run
-------------------------------

If the final area grows from placement as in T25 (by 92,000 um2), T28p
would end near 420,000 um2 (42.6%) and T29p near 455,000 um2 (46.1%), both
inside 44% with 3 points. These are projections from placement, not
measurements. T28p was taken through the tree and routing (above), but
not through the ECO, and the first
timing-driven pass and the divergence revert show that the placed area can
move by 60,000 um2 with the same netlist.

No build of the adopted flow has reached GDS or sign-off yet. The next
``make signoff`` is the first.
