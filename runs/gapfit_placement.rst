Partition placement (runs G1 to G3)
===================================

Each run takes gapfit from synthesis through floorplan, power grid and
placement with timing repair (flow/place.tcl), and times it at ss_100C_1v60
with the functional SDC, placement parasitics and ideal clocks.

G1 and G2: the readback mux in front of a multiplier
----------------------------------------------------

G1 missed the issue's limit of -0.62 ns only narrowly, but its worst paths all
ended in the moments' x*t products:

::

   wns max -0.542
   u_moments.product_xt[75]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.597   12.138   -0.542 (VIOLATED)

The path started at the input register of ``cal_readback`` and went through
the lane mux that keeps a readback word out of the hit count, then through the
whole multiplier. The partition's RTL of G2 no longer has that mux on the
path, and the product starts from a register. G2, on that RTL:

::

   wns max -0.047
   tns max -0.168
   Design area 381906 um^2 57% utilization.

The worst path of G2 is ``entry_st[0]`` to ``u_solver.st_sxt_low[33]`` (31
levels), then the moment products and the residual magnitude. All 170 port
registers sit in an 8-row band along the south edge, as a picture of the
registers alone showed.

G3: outline for the placed area
-------------------------------

G2 placed at 56.6% of its core, against the specification's 50%. Timing-driven
placement added 6,626 buffers (37,600 um2) and the taps 1.6 points, so the
outline, sized at 50% of the netlist's area, came out 14% small. G3 sizes the
outline for the netlist's area times 1.14 and places at 51.1%:

::

   PASS  utilization gapfit 51.1% (target 50% +-3): cells 392790 um2 over free 768892 um2
   wns max -0.461
   u_moments.product_xt[74]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.812   12.273   -0.461 (VIOLATED)

The larger outline spread the moments' x*t multiplier, which is again the
worst path, 0.41 ns worse than in G2 but inside the limit of -0.62 ns.
Splitting that product over the two cycles that the moments stage has is the
RTL fix if the clock tree and routing take the margin.

=====  ====================  ==========  =========  ========  ===========
run    outline (um)          cells       WNS (ns)   TNS (ns)  utilization
=====  ====================  ==========  =========  ========  ===========
G1     1004.18 x 699.04      51,323      -0.542     -3.754    56%
G2     996.82 x 693.60       51,989      -0.047     -0.168    56.6%
G3     1063.98 x 739.84      51,989      -0.461     -0.916    51.1%
=====  ====================  ==========  =========  ========  ===========

Not checked
-----------

No clock tree, scan stitching, global or detailed routing, hold analysis or
fast corner yet. The utilization figures come from scripts/utilization.py on
the placed database.
