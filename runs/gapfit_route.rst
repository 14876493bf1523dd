Partition scan, clock tree and routing (run G4)
===============================================

G4 takes the placed partition of G3 through scan stitching (flow/scan.tcl),
the clock tree and its repair (flow/cts.tcl, flow/cts_repair.tcl), routing
(flow/route.tcl) and the final layout (flow/final.tcl, flow/gds.py). Timing
is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with the functional
SDC read again after the tree.

Scan chains
-----------

The 3,833 scan flip-flops form 16 chains of 239 or 240, stitched in placement
order: 16 stripes of equal count across the block, and a serpentine in each.
A chain's ends reach the pins on the south edge, and the first trial left 12
slew misses on those wires (up to 3.9 ns at ``entry_sxt[18]``), which made the
moments product 1.5 ns worse at the tree. The scan stage now repairs the new
wires before it legalizes (11 buffers, 12 cells resized). The floorplan check
and the shift simulation pass on the stitched netlist:

::

   PASS  scan chains: 16 stitched, 0 through a partition, longest 240 flip-flops of this level (at most 400)
   scan_shift gapfit: PASS

Clock tree
----------

With the slow and the fast corner loaded, the tree builder stopped:

::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell sky130_fd_sc_hd__inv_6.

The tree is now built in a session with the slow corner alone, and repair
reads both corners in a second session. In a trial, the hold repair's 369
buffers, once legalized, moved cells by up to 63 um and took setup from
-0.13 ns back to -2.07 ns. A second setup pass after the legalization brought
that trial to 0.00 ns, so the stage now repairs setup, hold, then setup again.

======================  ========  =========  ==========
point                   WNS (ns)  TNS (ns)   hold (ns)
======================  ========  =========  ==========
tree, before repair     -1.482    -40.640    -0.750
after repair            -0.508    -1.466     +0.048
global route estimate   -3.077    -354.726   +0.064
======================  ========  =========  ==========

The worst path after repair is the same as in G3, ``in_readback`` through the
lane mask into ``u_moments.product_xt[74]``, now with the launch clock
0.35 ns later than the capture clock. The tree's insertion is 3.1 to 3.6 ns,
most of it in the 29 clock gates' branches.

Global route
------------

The first global route used layer adjustments of 0.6, 0.45, 0.2 and 0.15 on
met1 to met4. Its met1 demand alone was larger than what 0.6 left:

::

   met1       Horizontal     228681         80702          64.71%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 54/100

A trial with 0.3, 0.3, 0.15 and 0.1 routed in 11 seconds with no overflow,
and G4 uses those:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            151738         93446           61.58%             0 /  0 /  0
   met2            138760         83315           60.04%             0 /  0 /  0
   met3            122903         41371           33.66%             0 /  0 /  0
   met4             88510         23571           26.63%             0 /  0 /  0

Setup repair at global route then stopped on a clock net:

::

   [ERROR GRT-0183] Net clknet_0_u_hits.gen_stage\[2\].stage_clk: heap underflow during 3D maze routing.

The tree's non-default rules are now taken off before global routing. On the
same database, setup read -3.08 ns from the global route's parasitics and
-0.51 ns from the placement estimate, with 535 endpoints failing at global
route: 128 in the residual magnitude, 90 in the divider stages, 45 in the
moments products and the rest in the solver. Setup is therefore not repaired
at global route in G4, and is judged on extracted parasitics after detailed
routing. The detailed router's first options (``-bottom_routing_layer``) are
refused by this OpenROAD (DRT-0509), and the layers come from
``set_routing_layers`` alone.

The congestion map of this global route (runs/pictures/gapfit_congestion.png,
made by ``make congestion-pictures`` from the stage's database) shows most
gcells between 80 and 100% of the capacity that the adjustments leave, and
the worst of it over the port registers' band in the south-west, where the
pins and the moments' inputs meet.

Detailed route
--------------

The router started from 41,123 violations and was still at 31,350 after its
second iteration, about an hour in:

::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 41123.
   [INFO DRT-0199]   Number of violations = 32993.
   [INFO DRT-0199]   Number of violations = 31350.

A second detailed route of the same global route (without the antenna
diodes, two iterations) shows where the markers are:

::

   [INFO DRT-0199]   Number of violations = 28967.
   Viol/Layer        mcon   met1    via   met2   via2   met3
   Cut Spacing        127      0      1      0      1      0
   Metal Spacing        0   5583      0    929      0    128
   Short                0  20261      4   1811      0    110

Nine markers in ten are on met1, where the cells' pins are reached. G4 was
stopped here and judged too dense for four layers. That judgement was wrong:
the router's count falls little in its first two repair iterations and by an
order of magnitude in the third, which G4 never reached. Run G6 (record
"Partition to GDS"), on a 7% larger outline with the met1 and met2
adjustments raised, went from 20,846 to 10,882 markers in the same
iterations and to none in the ninth. G4 reached no routed database, so it
has no GDS, and no sign-off run of its layout, timing or decks.

Sign-off on the tree's database
-------------------------------

``signoff run signoff/gapfit.toml -D database=6_cts.odb`` read the database
after the tree and its repair. Function and logic passed: lock, design,
size, structure, bench, placement, crossings, equiv, coverage, mutants,
gatesim and rtl. Every check that reads wiring or parasitics failed for want
of a route, and grid found the buffers of the tree and of repair off the
supply nets:

::

   fail pins: 4444 supply pins are on no net of their kind (global_connect ties cells that were added late)

The scan, tree and route stages now end with ``global_connect``. The misses
stand in signoff/pending.

Scripts of the run
------------------

G4's scan, tree and route databases were made before three later changes to
the stage scripts: the stitching also taking enable flip-flops (the partition
has none), the flow no longer timing paths from ``scan_en``, and
``global_connect`` at the end of each stage. A clean build therefore differs
from G4 from the tree on.

What follows
------------

* A larger partition outline or a lower placement density, so that the core
  routes on met1 to met4. The outline then moves the top's floorplan too.
* The moments' x*t product over two cycles, and the residual and divider
  paths that global routing showed, before the tree.
