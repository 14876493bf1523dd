Partition to GDS (run G6)
=========================

G6 takes the partition from synthesis to GDS with the stage scripts of
commit f88508c (its routing stage then also wrote a timing report after
extraction, which still showed the global route's estimate and is gone):
synthesis, floorplan, grid, placement, scan, tree and its
repair, routing, two ECO rounds on the routed database, fill and stream-out,
each stage at 8 threads. Setup is judged at ss_100C_1v60 and hold at
ff_n40C_1v95. Three changes came from run G4:

* The moments' lane mask now clears the products after the multipliers
  instead of their operands (rtl/gapfit_moments.sv). In G4 the mask took
  3.5 ns ahead of the x*t multiplier on the worst path at every stage.
* The outline is sized for 1.23 times the netlist's area at 50% instead of
  1.14, since the tree and its repair add another 8% (G4 ended at 53.6%).
* The global-route adjustments on met1 and met2 are raised to 0.5 and 0.4
  (met3 0.15, met4 0.1), so that more wires go up to met3 and met4.

Stages
------

=========================  ========  =========  =========  ========================================
stage                      WNS (ns)  TNS (ns)   hold (ns)  notes
=========================  ========  =========  =========  ========================================
placement                  -0.047    -0.080                391,841 um2, 47%
tree and repair            +0.057    0.000      +0.052     408,581 um2, 231 hold buffers
global route (estimate)    -1.549    -338.0     +0.050     no overflow, 1,073 diodes in 5 rounds
routed, extracted          -0.814    -69.48     +0.042     kit's max rules at ss, min at ff
after ECO round 1          -0.317    -5.322     +0.046     688 nets routed again, 24 diodes
after ECO round 2          -0.043    -0.043     +0.051     124 nets routed again
=========================  ========  =========  =========  ========================================

The outline is 1104.46 x 767.04 um (core 1095.26 x 756.16 um), and the
routed partition fills 49.7% of it:

::

   PASS  utilization gapfit 49.7% (target 50% +-3): cells 411888 um2 over free 828192 um2

Global route
------------

With the raised adjustments the router still put most wires on the lower
layers, but without overflow:

::

   met1            120173         82765           68.87%             0 /  0 /  0
   met2            130693         76033           58.18%             0 /  0 /  0
   met3            132334         50251           37.97%             0 /  0 /  0
   met4             95150         24049           25.27%             0 /  0 /  0

Setup read -1.549 ns on the global route's parasitics against +0.057 ns on
the placement estimate of the same cells. The global router's wire length
(2.36 m) is 1.4 times what detailed routing then drew (1.66 m), so the
estimate is pessimistic here, and setup is repaired on extracted parasitics
after detailed routing. The congestion map is runs/pictures/gapfit_congestion.png.

Detailed route
--------------

The detailed router fell little in its first two repair iterations and by an
order of magnitude in the third, then reached no violation in its ninth, in
38 minutes:

::

   [INFO DRT-0199]   Number of violations = 20846.
   [INFO DRT-0199]   Number of violations = 11425.
   [INFO DRT-0199]   Number of violations = 10882.
   [INFO DRT-0199]   Number of violations = 1542.
   [INFO DRT-0199]   Number of violations = 106.
   ...
   [INFO DRT-0199]   Number of violations = 0.

G4 had been stopped after the second of these iterations and judged too
dense. check_antennas then found 15 nets over the antenna rule, which the
global route's diodes had not covered.

ECO stage
---------

The ECO stage (flow/eco.tcl) extracts the routed database with the kit's own
rules for each corner, repairs slew, capacitance, setup and hold, locks every
cell that repair left alone, legalizes, removes the wires of every net on a
new, moved or resized cell, routes those nets again and repairs the antennas
with diodes. A first version extracted in the same session as the routing,
and the router then stopped on wires that extraction had rewritten:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(698.97, 0.34) end=(699.43, 31.11), layer met2 on net fit_refit

Extraction therefore runs in a session of its own (flow/extract.tcl). The
first ECO of G6 used the platform's single extraction rule and reported
+0.062 ns, while signoff, with the kit's maximum rules at the slow corner,
read -0.243 ns on 98 endpoints. The stage now reads the kit's rules for each
corner, as signoff does. Repair works on the new and resized cells' nets
without wires, so each round sees less than the next extraction finds: round
1 aimed at +0.05 ns and reached -0.317 ns, round 2 -0.043 ns. A third round
stopped in setup repair on a net that the second round had changed:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_56014_/Y' and net '_14273_' at grid (914250, 93150): found route to 1 pins, expected 3

so the stage keeps two rounds, and G6's layout is that of round 2. G6's
rounds locked the tie cells with the others; the stage now leaves them free,
after the top's first round stopped on them (DPL-0011), and that version has
not run on the partition.

Sign-off
--------

The first sign-off run, on the first ECO's layout, passed every layout and
deck check: grid, routing, antenna, placement, power, ir, drc and lvs, with
function and logic as in G4. It failed setup (-0.243 ns), slew (9 pins, worst
1.574 ns against 1.5 ns), capacitance (1 pin, 107.8 fF against 102.5 fF),
clock slew (175.5 ps against 150 ps at tt_025C_1v80 on the 9 registers of one
leaf of ``u_residuals.u_worst_gate``, whose net also carries a dummy load of
the tree and three antenna diodes) and the scan ports' budgets in the
functional mode (the configuration gave them in shift only). Hold was
+0.016 ns.

The second run (``signoff run signoff/gapfit.toml --record``), on the
layout after the second ECO round, ended:

::

   SIGNOFF FAIL gapfit (not signed off): 24 passed; failed: electrical; open: slack, clocks
   OPEN  slack        41 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.043334 ns (at least 0), u_solver.u_divider.out_slope[8]$_DFF_P_/Q to u_residuals.size_q[80]$_DFF_P_/D; 1 of 7675 endpoints miss
   OPEN  clocks       8 of 10 items passed
         fail slew/func/tt_025C_1v80: 175.46 ps (at most 150), u_residuals.worst_residual[15]$_DFF_P_/CLK; 9 of 3833 pins over
   PASS  drc          3 of 3 items passed, 1510 s
   PASS  lvs          9 of 9 items passed, 913 s

Electrical failed only on its pending row, which no longer had a miss under
it, and the row is gone. Setup now reads exactly what the ECO stage read
(-0.043 ns), so the stage's extraction matches sign-off's. Hold is +0.044 ns,
power 35.06 mW at tt_025C_1v80 on the workload, and the static drop 0.009%
of the supply with both rails fed at the partition's 40 strap pins (the
partition's share is 1.5%). The figures are in runs/signoff.csv.

Not done in G6: the leaf's clock slew needs a change at the tree (smaller
clusters or no dummy load there), which reruns the partition from the tree;
the shift simulation of the final netlist and flat timing wait for the top.
