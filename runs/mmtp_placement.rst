Top-level placement (runs T1 to T3)
===================================

Each run takes the synthesized top through flow/mmtp_floorplan.tcl,
flow/mmtp_pdn.tcl and flow/place.tcl, with the partition as a hard macro from
its placed abstract and slow Liberty view, and times it at ss_100C_1v60 with
the functional SDC and placement parasitics. The SRAM has a typical view only,
so every path through it is an estimate.

Floorplan
---------

The partition came out about 1,000 um wide instead of 740 um (First synthesis
of both levels), so the column pitch is set by the partitions, the SRAM
channels are about 320 um wide and the die about 4.15 mm. The partitions sit
10 um apart. A trial of the floorplan, with the top's netlist and a
port-only partition of the planned 740 x 510 um outline, overflowed in global
routing at the corner of partition 0 (945) with 33 um between partitions,
because the test pins on the west edge had only the outer channel. With 10 um
between partitions and 65 um at each die edge it routed with no overflow. The
floorplan check passes on every rule but utilization: mirrored SRAM pairs,
column order, partition channels of 10.12 um, five channel keep-outs and four
pin strips, the south pin order bit for bit, the west pins, and the routing
layers.

T1 and T2: the south band
-------------------------

The top's cells go in the south band and in strips along the SRAM pin edges,
and the band's depth is derived from the placed area at 44%.

* T1 sized the band for 388,578 um2 of placed cells. It placed 335,982 um2,
  so the top reads 37.8%, and timing met within the limit:

  ::

     wns max -0.038
     u_combiner.product_scale[3][27]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)   11.632   11.669   -0.038 (VIOLATED)

* T2 sized it for T1's 335,982 um2. The band became 139 um deep, and the
  parity trees between the hit pins and their pin registers were spread along
  it with long buffered wires:

  ::

     wns max -5.209
     Startpoint: hit_data[261] (input port clocked by clk_core)
     Endpoint: u_hit_in.pin_error[13]$_DFF_PN0_
     -5.209   slack (VIOLATED)

  Repair then raised the placed area to about 428,000 um2 (55.4%).

T3 sizes the band for 360,000 um2, T1's placed area with 7% for repair, on
the partition of run G3 (1063.98 x 739.84 um). The band is 146 um deep and the
die 4416.00 x 1874.08 um. Timing met within the limit, and the worst paths
are the combiner's multiply stages again:

::

   wns max -0.017
   u_combiner.product_zdist[3][25]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.802   11.819   -0.017 (VIOLATED)
   FAIL  utilization mmtp 40.5% (target 44% +-3): cells 340035 um2 over free 840205 um2

The top reads 40.5%, 0.5 points under the band that the floorplan check
allows. We keep this die for now, because the clock tree, hold repair and
routing repair still add cells (several points at this size), and a thinner
band is what broke T2. The figure is listed in signoff/pending and is judged
again at the final placement.

=====  =====================  ==========  =========  ========  ===========
run    die (um)               top cells   WNS (ns)   TNS (ns)  utilization
=====  =====================  ==========  =========  ========  ===========
T1     4154.72 x 1849.60      31,758      -0.038     -0.060    37.8%
T2     4147.36 x 1819.68      32,312      -5.209     -475.4    55.4%
T3     4416.00 x 1874.08      32,312      -0.017     -0.017    40.5%
=====  =====================  ==========  =========  ========  ===========

Not checked
-----------

No global route of the real top yet, so the congestion map of the review's
case R2 is not in this record. No clock tree, scan stitching, hold or fast
corner. The parity tree in front of the pin registers is the first path to
watch, because it depends on where the placer puts 16 small trees along a
4 mm edge.
