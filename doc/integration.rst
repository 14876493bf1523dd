Sarnen-MMTP integration notes
=============================

The sector trigger ASIC places ``mmtp`` twice, once per quadruplet. Each
placement is a hard block of 4577.92 x 2159.68 um with its own power grid on
met4 and met5, eight calibration SRAMs and four placements of the partition
``gapfit``. Ports, registers and their behaviour are in the interface notes,
and the pipeline, floorplan and clocking are in the specification.

The block is not signed off. Every figure below names the run that made it,
and the known misses are listed at the end.

Placement and pins
------------------

The block is placed in orientation N, with its south edge facing the hit
collector and the sector logic. A mirrored or rotated placement would reverse
or move the south-edge pin order, which follows the neighbors' own order, so
the block has no other orientation.

* South edge, met2: ``hit_data[0]`` to ``hit_data[319]``, ``hit_bcid[0]`` to
  ``hit_bcid[11]``, ``hit_phase``, then ``vec_valid`` and ``vec_data[0]`` to
  ``vec_data[63]`` at the east end, west to east. This is the collector's and
  the sector logic's slot-major order, bit for bit. The committed list
  flow/pins_south.txt is generated from the RTL package by
  scripts/pin_order.py, the floorplan places the pins from it, and the
  floorplan check compares the placed pins with it.
* West edge, met3: APB, both clocks, both resets, ``scan_en``, ``test_mode``
  and the 76 scan inputs and outputs.

The block uses met1 to met5, so the chip routes over it on no layer. The
hit inputs are timed as arriving 5.6 ns after the clock edge, the vector
outputs as required 6.2 ns before the next one, and APB 8 ns both ways, each
against the mean clock arrival at the block's registers. Inputs are driven by
sky130_fd_sc_hd__buf_4 and outputs load 25 fF in the block's constraints.

Clocks
------

=========  ==========  ==========================================
port       frequency   note
=========  ==========  ==========================================
clk_core   80.16 MHz   twice the crossing clock, 25 MHz in shift
apb_clk    50 MHz      asynchronous to clk_core, 25 MHz in shift
=========  ==========  ==========================================

``apb_clk`` is timed at 50 MHz and can run at any lower frequency in
functional use, since the APB handshake does not depend on the ratio of the
two clocks. It need not run while ``rst_core_n`` is low. With ``apb_clk``
stopped through a core reset, the bridge sees the reset when the clock
resumes and answers a pending access with PSLVERR.

Each clock port feeds a clkbuf_16 beside it, and ``clk_core`` also feeds the
root of the partitions' own clock tree. The block's registers are clocked
later than its ``clk_core`` pin by the insertion below (mean arrival, with
the spread within the group in parentheses). The chip's tree must treat the
block's clock pin as a sink with this insertion, so that the collector's and
the sector logic's registers are clocked with the block's registers, and it
must hold the skew between them within what the port budgets leave.

Figures of run T34's final layout with the ECO stage's
extraction, from ``make clock-groups`` (mean arrival after the ``clk_core``
pin in ns, with the spread in parentheses, and the worst edge):

========================  ===============  ===============  ===============  ==========
group                     ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95     edge, tt
========================  ===============  ===============  ===============  ==========
top registers             7.569 (3.098)    4.316 (1.766)    2.876 (1.165)    134.7 ps
gated registers           7.756 (0.885)    4.370 (0.477)    2.908 (0.310)    106.9 ps
SRAM clock pins           7.687 (2.306)    4.383 (1.328)    2.921 (0.876)    130.4 ps
partition registers       7.622 (0.291)    4.297 (0.168)    2.854 (0.112)    174.1 ps
========================  ===============  ===============  ===============  ==========

The top registers' row counts all 3,134 of the top's ``clk_core``
registers, the gated capture registers (656) among them. The partition row
is its pin arrival plus the view's internal insertion, and its spread is
that of the four pins. The partition's edge is that of its four clock pins,
which sign-off does not count as register pins. Every register group is
under 150 ps at tt, and sign-off reads 134.66 ps at the worst register pin.
The top's registers reach from 6.669 to 9.768 ns at ss, because the ECO's
repair of slow nets inside the tree leaves some subtrees several buffers
deeper than others; the registers at the hit and vector ports spread over
2.6 ns of that, which is the port skew miss below. The chip sees the
block's registers about 7.6 ns after its ``clk_core`` pin at ss.

The timing views carry the insertion in every arc. ``apb_clk`` reaches its
registers (98 in T34) about 0.97 ns after its pin at ss_100C_1v60
in T34.

Resets
------

``rst_core_n`` and ``apb_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer on their own clock inside the
block. ``rst_core_n`` also has one on ``apb_clk`` for the APB bridge. Either
reset can be asserted alone, in any order, and the interface notes give what
each does to the other side. ``clk_core`` must run while ``rst_core_n`` is
released, and ``apb_clk`` while ``apb_rst_n`` is, since each release takes
two cycles of that clock inside the block. The shortest pulse that counts as
a reset is given in the specification's Resets section. An access in the
first cycles after a core reset ends can be refused, as the interface notes
state. ``test_mode`` bypasses the reset synchronizers, so it must be 0 in
functional use.

Test
----

Every flip-flop is on a scan chain. Chain ``16*g + j`` of the scan ports is
chain ``j`` of partition ``g`` (239 or 240 flip-flops), chains 64 to 74 hold
the top's ``clk_core`` registers (344 or 345) and chain 75 its ``apb_clk``
registers (98 in T34). Chain 75 is timed to ``apb_clk`` and every other chain to
``clk_core``.

To shift, the chip holds both resets released, drives ``test_mode`` and
``scan_en`` to 1 and runs both clocks at 25 MHz. The scan inputs and outputs
are budgeted at 40% of the shift period. In functional use scan_en must be 0,
and the scan ports carry nothing: the functional constraints leave their
setup untimed and keep their hold. ``make scan-shift-mmtp`` shifts a pattern
through every chain of the final netlist in simulation (no timing), and it
passes on T34's netlist.

Power
-----

VPWR and VGND are met5 straps of 1.6 um at a pitch of 27.2 um across the
whole block, which end on the die edge as its supply pins. The chip's grid
must meet them with via5 or connect on met5. Below them the top has met4
straps of 1.6 um at 27.14 um over its standard-cell areas, and reaches the
SRAM rings and the partition's own met4 straps through via4. The static IR
drop limit of 3% per rail is shared as 1.5% inside the partition and 1.5% at
the top, so the chip's own drop down to the block's met5 comes on top of the
block's figure. Each SRAM counts as 5 mW in the block's power figure.

T34's sign-off reads 284.2 mW for the block at its sustained
workload, with each partition at the 36.7 mW of its own run (G27) and each
SRAM at 5 mW, and a static drop of 0.047% on VGND at the top (ideal
supplies on the met5 pins). The partition's own drop is 0.0085%. Both
figures rest on the SRAM's estimate.

Views
-----

``make handoff`` builds every level to GDS, checks the top's GDS and gathers
the views in build/handoff with a SHA256SUMS file.

=====================  ==============================================  ========================
file                   content                                         built by
=====================  ==============================================  ========================
mmtp.gds               top layout with the four partitions and the     ``make mmtp-final``
                       eight SRAMs placed in full, fill included
gapfit.gds             partition layout                                ``make gapfit-final``
mmtp.lef, gapfit.lef   abstracts, with antenna gate areas on inputs    ``make handoff``,
                                                                       ``make gapfit-abstract``
LEVEL_CORNER.lib       timing views at ss_100C_1v60, tt_025C_1v80 and  ``make handoff``,
                       ff_n40C_1v95, one corner per session            ``make gapfit-abstract``
mmtp.v, gapfit.v       final netlists, the partition as a cell of the  ``make LEVEL-final``
                       top's netlist
LEVEL_CORNER.spef      extracted parasitics of each level at each      ``make LEVEL-eco``
                       corner, from the ECO stage's extraction
LEVEL_MODE.sdc         constraints in the func and shift modes         committed
=====================  ==============================================  ========================

In mmtp.gds the partition's own cells carry the prefix ``gapfit_`` (for
example ``gapfit_VIA_M1M2_PR``), because the top's DEF makes via cells with
the same generated names. Only the kit's standard cells are shared by both
levels. The partition keeps its name ``gapfit``, and the SRAM cells keep the
kit's names. ``make check-top-gds`` checks the GDS placements of both macros
against the final DEF.

The partition's budgets are in its SDCs and derived in the specification's
port budgets, against the mean clock arrival at its registers:

=============  ==========================  =====================
ports          functional mode             shift mode
=============  ==========================  =====================
cal_*          input 10.230 ns, floor 0.2  input 26 ns, floor 0.2
cfg_*          input 7.485 ns, floor 0.2   input 26 ns, floor 0.2
rst_core_n     input 9.356 ns, floor 0.2   input 26 ns
fit_*          output 7.485 ns             output 14 ns
scan_in*       hold only                   input 32 ns
scan_out*      hold only                   output 32 ns
=============  ==========================  =====================

The top must keep each functional partition input at least 0.2 ns after the
mean clock arrival at every corner, because the partition puts no hold delay
on its inputs. Flat timing of both levels with the sign-off extraction of
each, every partition instance annotated, is ``make flat-timing``. In T34
with G27 every budget holds at every instance in both modes: the
``cal_*`` lanes of ``u_gapfit3`` arrive no earlier than 0.573 ns after the
mean at ff_n40C_1v95 against the 0.2 ns floor.

Estimates
---------

The SRAM has a typical view only. It is derated by 10% at the slow and fast
corners, so every timing figure and view on a path through an SRAM, the
power figure (5 mW per SRAM) and the top's IR drop are estimates. The
abstracts state an antenna gate area of 0.06 um2 on every input, because the
kit's SRAM abstract states none and the partition's is written the same way.

Known misses
------------

The block's current RTL (the APB handshake of commit 0029b5d) was laid out
as G31 and T37. G31 passes the sign-off command, also with ``--release``,
and is the layout of G27. The partition's views in these notes are G31's.
The top's figures above are T34's, and T37 is the latest top. The block is
not signed off:

* Setup at the top. T37 misses by 0.214 ns at ss on four endpoints in the
  combiner (``u_combiner.fit_slope_in[3][6]`` to
  ``u_combiner.product_zdist[3][27]``), whose launching register is clocked
  0.79 ns after the capturing one.
* Port skew in shift at the top. T37's port registers meet 0.5 ns in the
  functional mode at every corner (0.293 ns at ss), and in shift at ss
  ``u_lookup3.u_ram_a.select0_n`` lies 1.377 ns after the mean against
  1.2 ns.
* The top's cells take 11.9% of the area left free by macros and halos
  (482,439 um2 over 4,055,638 um2) in T37, against 44%. The specification
  shows that no die of this floorplan can reach 44%.
* ``make signoff`` from an empty build folder has not given both levels at
  one commit.
