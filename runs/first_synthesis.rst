First synthesis of both levels (runs Y1 and Y2)
===============================================

The first synthesis of the complete RTL decides ``REJECT_PASSES`` and fixes
the partition outline and the die. Both levels were synthesized by
flow/synth.tcl at ss_100C_1v60 (ABC's delay-oriented ``map`` with buffering and
sizing), with the partition and the SRAMs as black boxes at the top.

Figures
-------

======  ===============================  =======  ==========  ============
run     netlist                          cells    flip-flops  area (um2)
======  ===============================  =======  ==========  ============
Y1      gapfit, ``REJECT_PASSES`` = 1    51,989   3,833       312,054
Y1      gapfit, ``REJECT_PASSES`` = 2    60,688   7,336       490,779
Y2      mmtp, own logic                  32,312   3,361       224,515
======  ===============================  =======  ==========  ============

Scan replacement in the floorplan stage brings the top to about 250,000 um2.

The two-pass row comes from the stock ABC script (the other rows use the
flow's), so it is compared with the one-pass netlist under the same script,
33,029 cells. ``REJECT_PASSES`` = 1 is nearest the plan's 17,000 cells per
partition, so the shipped design keeps one pass.

Where the cells are
-------------------

A synthesis that keeps the partition's hierarchy gave these shares (34,964
cells under the stock script):

=========================  ======  ========
unit                       cells   estimate
=========================  ======  ========
residuals and drop         11,229  3,500
divider                    8,055   7,500 [2]_
solver products            7,561
moments                    5,543   3,500
hit delay line             1,320   1,500
first-fit moment store     789
partition top              466     1,000
=========================  ======  ========

.. [2] The estimate covers the whole solver.

The plan underestimated the multipliers. Eight residual products of 16 x 11
bits, four x*t and four t*t products, and the numerator products of up to
18 x 24 bits are each about 200 to 450 partial-product bits, and ABC builds
each full adder from three cells. At the top the combiner holds 14,440 of the
19,500 cells of the RTL author's own count, against 6,000 planned.

Consequences
------------

* The partition is 996.82 x 693.6 um at 50%, not 740 x 510 um, so the die
  grows from about 3.12 to about 4.2 mm wide.
* The partition's logic cells (buffers and ties aside) are about 50,930
  against the sign-off size limit of 51,000, 1.5 times the specification's
  34,000. Any growth of the partition's RTL will fail that check.
* Neither figure was reduced by changing the function. Sharing the residual
  multipliers over the two cycles of a crossing, and the combiner's over its
  two gaps a cycle, are the obvious reductions and are not done yet.
