Top on the partition at the derived budgets (run T13)
=====================================================

T13 rebuilds the top from its tree on, with T10's placement, as T11 and T12
did, but reads the final views of partition run G10, which meets the derived
port budgets. It is the first routed top with two clock stage changes:

* each partition clock pin is driven by a clkbuf_16 beside it (commit
  1e81cde);
* every register or SRAM clock pin more than 100 um from its leaf buffer gets
  a clkbuf_8 beside it, before the groups are balanced (commit 37aaa27).

make ran the tree, route, ECO and final stages at 8 threads, in a checkout of
commit dff3864 with the clock stage, ECO and Makefile files of 37aaa27, with
the partition's targets and the top's placement held (``make -o``). The
partition folder held G10's build.

Cause
-----

In T12 a leaf of the gated capture registers below ``u_lookup2.u_ram_a`` sat
above that SRAM, at (3044.7, 712.6) um, and drove 8 registers between y = 200
and 817 um. The tree builder had put a branch point of the gated subtree on
the SRAM and moved the buffers to its top edge, so the registers of port 0,
28 of them in the south band, were clocked through about 500 um of wire
(267.9 ps at tt against 150 ps). On T12's tree 154 clock nets had a load
more than 150 um from their driver.

The first try of the split also put buffers in front of the long-wire
buffers on the partition pins' trunk, which made the pins 0.6 ns late. The
split now moves only registers and SRAM clock pins.

Results
-------

The tree stage added 130 split buffers. The partition pins reached their
registers at 6.650 ns against the top's registers at 6.539 ns (four root
delay buffers, as in T12).

==========================  ==========  ==========  ==========  ==========
stage                       WNS (ns)    TNS (ns)    hold (ns)   cells
==========================  ==========  ==========  ==========  ==========
clock tree                  +0.043      0.000       +0.051      45.1%
global route                -1.128      -53.75      -0.103
after repair there          +0.053      0.000       -0.103
detailed route              -0.400      -7.628      -0.052      47.1%
ECO round 1                 -0.185      -2.195      +0.031
ECO round 2, GDS            -0.035      -0.035      +0.049      47.6%
==========================  ==========  ==========  ==========  ==========

Slack is on the placement and global-route estimates up to the repair at
global route, then on the ECO stage's extraction (setup at ss, hold at ss
and ff). Global route had no overflow and the detailed routes ended with no
violation. T12 read -2.290 ns at global route and -0.312 ns at detailed
route, then +0.023 ns after its second round.

==================  ===========================  ===========================
                    round 1                      round 2
==================  ===========================  ===========================
slew, capacitance   164 resized, 36 buffers      37 resized, 9 buffers
setup               81 resized, 15 buffers       21 resized, 1 buffer
slow clock leaves   6, sized up, 0 split         6, sized up, 0 split
hold                43 buffers                   7 buffers
nets routed again   688                          156
antenna nets left   19 after three passes        8 after three passes
==================  ===========================  ===========================

T12's first round had split 20 leaves with 47 clkbuf_4 cells. The last setup
miss is ``u_hit_in.pin_error[10]`` at -0.035 ns, on the hit input parity
path. The worst paths after routing were that path and
``u_regs.access_address`` to ``u_regs.parity_errors``, which passes seven
placement and wire buffers across the register file (+0.071 ns at the end).

Clock groups on the final layout (``make clock-groups``, the ECO stage's
extraction, mean arrival with the skew in parentheses and the worst edge):

========================  ============================  ============================
group                     ss_100C_1v60                  tt_025C_1v80
========================  ============================  ============================
top registers             6.601 (0.918) 290.7 ps        3.742 (0.535) 188.7 ps
gated registers           6.548 (0.726) 359.0 ps        3.667 (0.425) 222.8 ps
SRAM clock pins           6.764 (0.625) 313.2 ps        3.836 (0.349) 199.3 ps
partition registers       6.605 (0.033) 268.4 ps        3.725 (0.025) 167.0 ps
========================  ============================  ============================

At tt, T12 had 267.9 ps at the gated registers, 340.3 ps at the SRAM pins and
649.4 ps at the partition pins. The pins over 150 ps at tt now sit on eight
leaves, each a clkbuf_16 with 6 to 16 loads within 100 um, the worst
``clkbuf_2_0__f_u_lookup0.u_ram_b.capture1_clk`` (3 pins, 222.8 ps).

The layout holds 7,648 antenna diodes (T12: 7,660). Utilization is 47.6% at
the final placement (T12: 47.4%).

Sign-off and flat timing
------------------------

Scan shift through all 76 chains passes on T13's final netlist (519 s).
The top GDS check passes on T13's GDS (four partition and eight SRAM
placements at the final DEF's places). The sign-off run on T13 and
flat timing with G10's views were cut off when the machine was shut down,
before either printed a verdict, so T13's sign-off figures are unchecked.
The release run rebuilds T13's flow on G11's views.

Not done
--------

* The split leaves loads within 100 um on a long route, and the ECO's leaf
  repair only sized up the six slow leaves it found. A smaller radius or a
  split by measured edge at the tree stage was not tried.
* A third ECO round for the last -0.035 ns was not run.
* The top was not built on G11's views.
