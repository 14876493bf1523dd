Top floorplan for routing (trials F1 to F3, run T7)
===================================================

Run T5 confirmed review case R2: the top's global route kept 100,671 overflow
after five rounds, along the whole south band, in the strips between the
SRAMs of a pair, above the upper SRAM and in the west edge column. The
floorplan script (flow/mmtp_floorplan.tcl) was reworked in three trials, each
judged by a global route of the placed database without the clock tree
(30 rounds of overflow removal, flow/route_layers.tcl unchanged). The trials
used the partition's views of run G4 (1063.98 x 739.84 um) and the netlist of
run T6; run T7 then built the top with the same script on the partition of
run G6.

Causes
------

* South band. All of the top's cells sat in a band 146 um deep across the
  4.4 mm die. Their nets came to 4.3 m of half-perimeter length, 3.1 m of it
  horizontal, and 7,050 nets spanned 200 um to 1 mm. The band had too few
  horizontal tracks for its own logic and the lanes that cross it.
* Foot of copy B. About 59,000 um2 of cells in 12 rows (66%), fed from both
  channels, with 107 SRAM pins along 540 um.
* Above the upper SRAM. About 300 signals cross a strip of about 70 um: 128
  partition scan wires, 110 lanes into each partition, its results and the
  settings.
* West edge column. The test wires ran down the 65 um column beside
  partition 0 from pins level with the partitions.

Trials
------

=====  ==========================================  ===========  ================  ==============================
trial  change                                      utilization  WNS / TNS (ns)    overflow met1/met2/met3/met4/met5
=====  ==========================================  ===========  ================  ==============================
T5     (after the tree, for reference)             41.9%        -0.868 / -9.341   44092 / 20043 / 18088 / 11533 / 6915
F1     thinner band under a 44-row keep-out;       58.3%        -7.894 / -627.2   not run (utilization failed)
       pair keep-out of 16 rows; foot 18 rows;
       pin strip 40 rows; test pins moved
F2     band of 20 rows with bays above it under    44.4%        -0.583 / -0.978   1 / 0 / 1 / 0 / 0
       the channels; keep-outs under the SRAMs
F3     F2 with a foot of 22 rows and a placement   43.0%        -0.069 / -0.087   0 / 0 / 0 / 0 / 0
       density of 0.50 for the top
=====  ==========================================  ===========  ================  ==============================

F1 pulled lookup and combiner cells out of the strips into a band too thin
for them, and repair grew the cells to 479,768 um2 with the combiner's
``product_scale`` paths at -7.9 ns. In F2 the cells in the bays next to the
band packed at 55 to 63%, the darkest spots of its map, so F3 lowers the
top's placement density to 0.50. F3's layers were used at 34.5% (met1), 26.0%,
24.7%, 8.0% and 15.9% (met5). With every adjustment raised by 0.1 it still
routed without overflow; raised by 0.2 it left 196.

The bays do not shorten the wires (F3 still has 4.45 m of half-perimeter
length and the combiner spread over the bays). The gain is routing capacity
under and beside the SRAMs.

Floorplan of F3 and T7
----------------------

* A band of 20 rows along the south edge for the pin registers and their
  parity trees, and above it a bay under each channel, sized so that the free
  area holds 360,000 um2 of placed cells at 44%.
* The region under each SRAM column, widened by 45 um on each side, a 16-row
  strip between the SRAMs of a pair and a 40-row strip under the partitions
  are kept free of cells. Copy B's foot strip is 22 rows.
* The test pins face the strip under the partitions, two met3 tracks apart.

T7, with the partition of G6 (1104.46 x 767.04 um), has a die of
4577.92 x 2154.24 um (ratio 2.1) and placed at 43.4% of its free area:

::

   PASS  utilization mmtp 43.4% (target 44% +-3): cells 356199 um2 over free 819939 um2
   wns max -0.053
   tns max -0.078

The trials did not check the clock tree, hold repair, detailed routing or
the shift simulation. T5's tree added 637 hold buffers, and F3's map showed
the band's bottom rows, copy B's foot and the tracks beside the SRAMs near
full, so the global route after the tree (run T7) is the test of this
floorplan.

Run T7 after the tree
---------------------

T7's tree and repair met setup and hold with placement parasitics (+0.053 ns,
+0.050 ns, 383,896 um2 of cells, 46.8%). Its global route, with the flow's
adjustments and 100 rounds allowed, had no overflow after 12 rounds:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            898146        320514           35.69%             0 /  0 /  0
   met2            742954        199253           26.82%             0 /  0 /  0
   met3            663234        182046           27.45%             0 /  0 /  0
   met4            476783         48233           10.12%             0 /  0 /  0
   met5             88006         18731           21.28%             0 /  0 /  0
   Total          2869123        768777           26.79%             0 /  0 /  0

The congestion map of this route is runs/pictures/mmtp_congestion.png. On the
global route's estimate setup read -1.507 ns (TNS -86.10 ns) and hold
+0.014 ns. Antenna repair at global route put in 11,428 diodes over five
rounds, most on the long lanes into the SRAM and partition pins that carry an
antenna gate area. The detailed router reached no violation in its tenth
iteration, in 46 minutes:

::

   [INFO DRT-0199]   Number of violations = 39404.
   [INFO DRT-0199]   Number of violations = 22935.
   [INFO DRT-0199]   Number of violations = 21093.
   [INFO DRT-0199]   Number of violations = 2754.
   [INFO DRT-0199]   Number of violations = 245.
   ...
   [INFO DRT-0199]   Number of violations = 0.

check_antennas then found 384 nets over the rule, left to the ECO stage's
antenna repair. The top's first ECO round stopped in legalization, since the
legalizer keeps no padding around a locked tie cell:

::

   [WARNING DPL-0011] Padding check failed (13).
   [ERROR DPL-0033] detailed placement checks failed.

The stage now leaves tie cells free, and the ECO rounds of T7 were started
again. On the routed top, extracted with the kit's rules, setup read
-2.122 ns (TNS -123.0 ns) at the combiner's ``product_scale`` registers, as
at every earlier stage of the top, and hold -0.019 ns. The first round found
661 slew and 65 capacitance misses (123 buffers, 501 cells resized), resized
1,164 cells and cloned 18 for setup, which its own estimate left at
-0.184 ns, put in 31 hold buffers, and routed 3,284 nets again to no
violation. Antenna repair then found 491 nets over the rule.

Three antenna passes of the first round then put in 2,503 diodes and left 18
nets over the rule (491, 101, 35, 18), each pass followed by a detailed route
to no violation. Extracted again for the second round, the top read:

::

   wns max -3.094
   tns max -124.459
   worst slack min -0.010

The worst path moved to the combiner's ``weighted_projected`` registers, so
the first round made the worst path worse, not better. The diodes count as
cells: the top's cells grew from 383,896 um2 after the tree to 400,229 um2
routed and 410,062 um2 after the round, 50.0% of the free area, so the
utilization check fails there (44% +-3). The second round was
still running when this record was written. T7 has no ECO result, GDS or
sign-off run. The combiner's multiply stages need a change in the RTL (a
second stage within the two spare cycles of latency) before an ECO can close
them.

The layout picture runs/pictures/mmtp_route.png shows T7 after detailed
routing.
