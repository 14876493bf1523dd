Sarnen-MMTP specification
=========================

Sarnen-MMTP fits one straight segment in each gap of a Micromegas quadruplet
for every bunch crossing and sends the combined segment to the sector logic.
It runs on ``clk_core`` at 80.16 MHz (12.475 ns), twice the crossing clock, on
sky130hd with signoff at ss, 1.60 V, 100 C. The sector trigger ASIC holds two
copies, one per quadruplet.

The design has two levels. The top level ``mmtp`` holds the hit capture, eight
calibration SRAMs, the register file and APB bridge, the chamber combiner and
four instances of the hardened partition ``gapfit``, one per gap. Ports and
registers are listed in the Sarnen-MMTP interface notes. This document
owns every number that verification needs.

Normal operation
----------------

Each crossing takes two core cycles. The hit collector sends 16 hits in each
cycle, four per gap, together with the crossing number ``hit_bcid`` and
``hit_phase``, which is 0 in the first cycle of a crossing and 1 in the second.
Software loads both calibration copies of every gap, sets the constants and
writes run = 1. From the next crossing boundary on, every crossing is taken and
gives exactly one vector on ``vec_data`` with ``vec_valid`` high for one cycle,
35 cycles after its first cycle was at the pins. Vectors leave every second
cycle, also for crossings without hits. Nothing in the core stalls.

Hit format
----------

Hit slot ``k = 4*s + g`` (slot ``s`` of the cycle, gap ``g``) occupies
``hit_data[20*k+19 : 20*k]``.

======  ========  =========================================
bits    field     meaning
======  ========  =========================================
9:0     strip     strip number, 0 to 1023
17:10   drift     drift time, unsigned, 0.5 ns bins
18      valid     the slot holds a hit
19      parity    even parity: equals the XOR of bits 18:0
======  ========  =========================================

A slot with valid low is empty and is ignored. A hit with valid high whose
parity bit differs from the XOR of bits 18:0 has a parity error. It is dropped,
counted in ``PARITY_ERRORS`` and sets the parity-error flag of its crossing's
vector, whether or not its strip is dead. Parity is not checked on empty
slots. ``hit_bcid`` is taken in the
first cycle of a crossing and ignored in the second.

Within one gap, hit index ``i = 4*h + s`` numbers the eight slots of a crossing
(``h`` is 0 for the first cycle, 1 for the second). The index decides ties in
the drop rule.

Calibration
-----------

Each gap owns two identical 512 x 32 SRAMs, copy A and copy B
(sky130_sram_2kbyte_1rw1r_32x512_8). Slot 0 reads copy A on port 0, slot 1
copy A on port 1, slot 2 copy B on port 0 and slot 3 copy B on port 1. The word
address is ``strip[9:1]``, and ``strip[0]`` picks the half-word: bits 15:0 for
an even strip, 31:16 for an odd one.

======  ===========  ===============================================
bits    field        meaning
======  ===========  ===============================================
9:0     offset       time offset, signed, 0.5 ns bins
10      dead         the strip is dead: its hits are dropped
15:11   correction   position correction, signed, 1/16 strip
======  ===========  ===============================================

A hit on a dead strip is dropped without being counted. Every other hit with
good parity gives a calibrated hit:

* corrected time ``t = drift - offset``, 11 bits signed, -511 to 767;
* position ``x = 16*strip + correction``, 15 bits signed, -16 to 16383.

Both results are exact, so there is no rounding in this stage.

Gap fit
-------

Moments
~~~~~~~

For the calibrated hits of one gap in one crossing (at most eight) the
partition accumulates:

======  ===========  ==========================
name    width        sum
======  ===========  ==========================
n       4 unsigned   number of hits
Sx      18 signed    sum of x
St      14 signed    sum of t
Sxt     29 signed    sum of x*t
Stt     24 unsigned  sum of t*t
======  ===========  ==========================

The widths hold eight hits at the extremes of x and t, so no sum overflows.

Solver
~~~~~~

The solver fits x against t by least squares:

* ``D = n*Stt - St*St`` (27 bits unsigned, never negative);
* ``Ns = n*Sxt - Sx*St`` (slope numerator);
* ``Ni = Sx*Stt - St*Sxt`` (intercept numerator).

One pipelined divider with two dividend lanes shares the divisor D. Both
dividends are 42 bits signed: ``Ns * 1024`` for the slope lane and ``Ni`` for
the intercept lane. Each lane gives the quotient truncated toward zero and then
saturated to the range -32767 to 32767:

* ``slope = sat(trunc(Ns * 1024 / D))``, 16 bits signed, in 1/16 strip per
  0.5 ns bin with 10 fraction bits;
* ``intercept = sat(trunc(Ni / D))``, 16 bits signed, in 1/16 strip, the
  position at t = 0.

A quotient is saturated when its truncated value lies outside that range, and
the fit's overflow bit is then set. A division by D = 0 is never used.

Let ``m = max(2, MIN_HITS)``. A fit is valid when ``n >= m`` and ``D != 0``.
Otherwise the gap is reported invalid.

Residuals and the drop rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each hit of a valid fit the residual is formed from the saturated
quotients:

* ``pred = intercept + floor(slope * t / 1024)`` (arithmetic shift right);
* ``r = x - pred``, 19 bits signed.

The worst hit has the largest ``|r|``. Among equal values the lowest hit index
wins. The worst hit is dropped when all of these hold:

* the fit is valid;
* ``|r| > CUT``, where CUT is 16 bits unsigned, in 1/16 strip;
* ``n - 1 >= max(3, m)``, so at least three hits remain.

When a hit is dropped, the moments are reduced by that hit alone
(n - 1, Sx - x, St - t, Sxt - x*t, Stt - t*t) and the refit goes through the
same solver. If the refit has D = 0 (for example three hits left at one time),
the first fit is reported with the refit bit clear. Otherwise the refit is
reported with the refit bit set.

With ``REJECT_PASSES`` = 2 the same rule is applied once more to the fit
reported by the first pass, through a second residual stage and a second
solver. If that refit has D = 0, the first pass's result is reported as it
was, refit bit included. The shipped design has ``REJECT_PASSES`` = 1.

Gap result
~~~~~~~~~~

==========  ======  ==================================================
field       width   value
==========  ======  ==================================================
valid       1       the reported fit is valid
refit       1       the reported fit is a refit
overflow    1       a quotient of the reported fit was saturated
hits        4       n of the reported fit
slope       16      slope of the reported fit
intercept   16      intercept of the reported fit
==========  ======  ==================================================

Every field but valid is zero for an invalid gap.

Chamber combiner
----------------

For each gap g with its result, and the registers VSCALE (12 bits unsigned),
ZDIST0 to ZDIST3 (12 bits signed, 0.5 ns bins) and THRESHOLD (16 bits
unsigned), the combiner forms:

* weight ``w = hits`` of a valid gap, else 0, and ``W`` = sum of the weights,
  0 to 32;
* scaled slope ``ss = sat16(floor(slope * VSCALE / 1024))``, saturated to
  -32767 to 32767;
* projected position ``p = intercept + floor(slope * ZDIST / 1024)``, 18 bits
  signed, which never overflows;
* ``Ss`` = sum of ``w * ss`` and ``Sp`` = sum of ``w * p``;
* ``recip(W) = floor((131072 + W) / (2*W))`` for W = 1 to 32 (2^16 / W rounded
  half up), and ``recip(0) = 0``;
* ``avg_s = floor(Ss * recip(W) / 65536)`` and ``avg_p = floor(Sp * recip(W) /
  65536)``;
* mismatch bit g is set for a valid gap with ``|ss - avg_s| > THRESHOLD``.

Every floor here is an arithmetic shift right of a two's-complement product.

Output vector
-------------

======  ===========  ================================================
bits    field        value
======  ===========  ================================================
11:0    bcid         crossing number from its first cycle
29:12   position     ``avg_p`` saturated to -131071 to 131071
43:30   slope        ``avg_s`` saturated to -8191 to 8191
49:44   hits         W
53:50   valid        valid bit of gaps 3 to 0
57:54   refit        refit bit of gaps 3 to 0
61:58   mismatch     mismatch bit of gaps 3 to 0
62      parity       a hit of the crossing had a parity error
63      overflow     a valid gap had its overflow bit or a saturated
                     ``ss``, or position or slope was saturated
======  ===========  ================================================

``vec_data`` changes only with ``vec_valid`` high and holds its value between
vectors. Both are 0 after a core reset.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which the first half of a crossing is at the pins. A
flip-flop written at the end of cycle c is said to load at edge c + 1.

=======  ===========================================================
edge     stage
=======  ===========================================================
1        pin registers, parity check
2        lane registers in the gap's column, SRAM address registers
3        SRAM samples its address; read data after the falling edge
4        capture registers at the SRAM outputs
5        correction, partition input register (first half)
6        second half at the partition input register
7, 8     products and moment sums; the first fit enters the solver
         in cycle 8
9, 10    determinant and numerators
11-16    divider, six stages
17, 18   residuals
19       drop and moment update; the refit enters the solver in
         cycle 19
20-27    refit through the same solver
28       partition output register, ``fit_*`` at the partition pins
29-35    combiner and output register, ``vec_valid`` at the pins in
         cycle 35
=======  ===========================================================

The latency is 35 cycles against a limit of 36. The combiner takes seven of
them: input register, products, scaling and projection, weights, sums,
averages and output register. The weights had shared a cycle with the scaling
until run T7 routed that stage 3.1 ns past the period, so one of the two spare
cycles now goes to the combiner, outside the refit loop. The loop from the solver
input through the residuals and back is 11 cycles. Because the number is odd,
first fits always take the even cycles of the solver and refits the odd ones,
so one solver serves both at one fit a cycle. A stage added inside the loop
must come in pairs, or be paid for by a removal, because an even loop makes a
refit collide with the next crossing's first fit. A seventh divider stage
would make the loop 12 and, with the pair rule, the latency 37, so the
divider is held to six stages. The partition's own latency is 24 cycles, from
``cal_*`` at its pins to ``fit_*`` at its pins.

With ``REJECT_PASSES`` = 2 the second residual stage (2), its drop and update
(1), the second solver (8) and one more register add 12 cycles, for 47 against
a limit of 48. Throughput is unchanged.

Run control and phase
---------------------

The core keeps its own crossing phase, a toggle that is 0 in the first cycle
of a crossing. Run set to 1 takes effect in the first cycle in which
``hit_phase`` is 0 at the pins and the pipeline has drained. That cycle is
phase 0 of the first crossing taken, and the toggle counts on from there.
``hit_phase`` is then only compared with the toggle: each cycle in which the
two differ while running sets the sticky ``STATUS.phase_error`` bit and adds
one to ``PHASE_ERRORS``. The core keeps its own schedule, so the vectors that
follow a slip combine halves of two crossings until software restarts the run.

A hit with a parity error at the pins in cycle 0 of a taken crossing is
counted in ``PARITY_ERRORS`` at edge 3. A phase mismatch at the pins in cycle 0
sets ``STATUS.phase_error`` and is counted in ``PHASE_ERRORS`` at the same
edge.

Run set to 0 stops taking crossings at the next crossing boundary. The
crossings already inside finish and are sent. The pipeline counts as drained
once the last taken crossing's vector has left, at most two cycles after its
``vec_valid``.

The core is busy while run is 1, while run is in effect, or until it has
drained. While busy, calibration reads and writes and writes to every register
but ``CTRL`` are refused (interface notes, Access rules). A restart therefore always
begins on an empty pipeline with settings that cannot change under a crossing.

Calibration access
------------------

Calibration access uses the read ports of the hit path, so it happens only
while the core is not busy. A write goes to the same word of both copies of
one gap in the same cycle, through port 0. A read names one copy and uses its
port 0. The write data for copy B rides the slot 2 and 3 lanes of its gap, and
the readback of copy B rides the lanes up through its partition and back on
the partition's result lanes (``cal_readback`` and ``fit_readback``). This
saves about 70 signals in every channel. Copy A is read in the south band.

A core reset that arrives during a calibration write lets the write finish in
both copies or in neither. No other word changes. To make that hold, the SRAM
address and data registers and the lane data registers that carry copy B's
write data take no reset, and the write mask is constant. The access sequencer and the chip-select and
write-enable registers are reset by a copy of the core reset whose assertion
and release are both synchronized to ``clk_core``, so every SRAM input changes
only after a clock edge, and the two copies' enables change on the same edge.

Resets
------

Each reset is asserted asynchronously and released through
``mmtp_reset_sync``, two flip-flops on its own clock, which ``test_mode``
bypasses. The core reset has a second synchronizer of this kind on
``apb_clk`` for the APB bridge.

Any low pulse on ``rst_core_n`` or ``apb_rst_n`` of at least 0.372 ns is a
reset. That is the minimum pulse width on RESET_B of the synchronizers'
flip-flops at ss_100C_1v60, from sky130_fd_sc_hd__dfrtp_1 (0.369 ns for the
scan version sky130_fd_sc_hd__sdfrtp_1), for a sharp edge. The kit's figure
grows with the transition time at RESET_B. A shorter pulse is not allowed,
because it can reset some of the synchronizers' flip-flops and not others.

A core reset alone clears the pipelines, counters and registers (run = 0),
keeps the SRAM contents and drives ``vec_valid`` and ``vec_data`` to 0 while it
is asserted. An APB reset alone leaves the core, its registers and the vector
stream running. The effect on a transfer in flight is given in the interface
notes.

The APB handshake
-----------------

``mmtp_apb_bridge`` carries each access to the core domain by a four-phase
request and acknowledge through ``mmtp_sync`` (two flip-flops). The address,
write data and direction are held in unreset registers from before the
request until the acknowledge, and the read data and error in the core until
the request falls. Three signals cross back through synchronizers of the
same kind: the acknowledge, the core's busy state (its synchronized request,
its sequencer or its acknowledge is active) and ``alive``, which the core's
reset clears.

The core reset also reaches the bridge through its own reset synchronizer on
``apb_clk`` (``u_core_reset_apb_sync``), which is released on the second
``apb_clk`` edge after ``rst_core_n`` rises. This copy clears the bridge's
request flip-flop at the moment the core's own reset clears the core, so a
request that the core sees after its reset was raised after that reset. The
copy also passes through a two-flop synchronizer
(``u_released_sync``), and the bridge treats the core as ready only when that
synchronizer and the synchronized ``alive`` both show the core out of reset.
It raises a request only while the core is ready and its handshake is idle
(no synchronized request, sequencer idle, no acknowledge). ``alive`` rises on
the third ``clk_core`` edge after ``rst_core_n`` rises, so the bridge sees a
core reset end at the later of the fourth ``apb_clk`` edge after
``rst_core_n`` rises and the second ``apb_clk`` edge after ``alive`` rises.

* After an APB reset the bridge raises no request until it sees the core's
  handshake idle. Its busy synchronizer resets to busy, so it waits at least
  two APB cycles.
* While the bridge sees the core not ready, a pending access completes with
  ``apb_pslverr`` = 1 after one more wait state, and every new access
  completes the same way after one wait state, with no effect.
* An access answered normally has been performed once, with its own address
  and data.
* An access cut by a core reset is performed whole before the reset takes
  effect, or not at all, and nothing of it is performed after the reset. An
  access cut by an APB reset is performed whole or not at all. Either may
  happen.
* Every access is answered, for every core reset pulse and every phase of the
  two clocks, whether or not ``apb_clk`` runs during the core reset. With
  ``apb_clk`` stopped, the bridge sees the reset when the clock resumes and
  answers the pending access with PSLVERR.

The handshake does not depend on the ratio of the two clocks.

Clocks and test
---------------

==========  =========  ========  ===================================
clock       period     mode      note
==========  =========  ========  ===================================
clk_core    12.475 ns  func      core, SRAMs, partitions
apb_clk     20 ns      func      asynchronous to clk_core
clk_core    40 ns      shift     scan shift at 25 MHz
apb_clk     40 ns      shift     scan shift at 25 MHz
==========  =========  ========  ===================================

Setup uncertainty is 3% of each period (0.375, 0.600 and 1.2 ns), hold
uncertainty 50 ps, and cell and net delays are derated by 5% early and late.
The slow corner is ss_100C_1v60 with maximum RC and the fast corner
ff_n40C_1v95 with minimum RC. The SRAM has a typical view only (tt_025C_1v80),
so its timing at ss and ff is an estimate, derated by 10%.

The only clock-domain crossings are the APB request, the three signals back
and the two resets. Each is bounded by ``set_max_delay -ignore_clock_latency``
of one core period with ``set_false_path -hold``. There are no clock groups and
no multicycle paths. In ``shift`` the resets bypass their synchronizers and
are bounded by one shift period up to the clocked checks, so the antenna
diodes that routing puts on those nets are not endpoints of the bound.

Every flip-flop is a scan flip-flop. Chains hold at most 400 flip-flops (we aim
at 350), each within one clock domain, stitched in placement order, and no
chain ends on a synchronizer's first stage. At the top a chain also begins
and ends on a flip-flop clocked without a gate, since its first and last
flip-flops are port registers in ``shift`` and the gated subtrees come out
late after routing (run T22). Each partition brings its 16 chains
to its own ports and the top brings every chain to the west edge. The top's own
flip-flops form 12 chains, 11 on ``clk_core`` and one on ``apb_clk``, so the top
has 76 scan inputs and outputs. In ``shift``
both clocks run at 40 ns with ``scan_en`` = 1 and ``test_mode`` = 1, and the
tester holds both resets released, so reset removal is not timed in that mode.

``mmtp_clock_gate`` wraps sky130_fd_sc_hd__sdlclkp with its test enable on
``scan_en``. It gates the register file, the SRAM capture registers and the
partition's refit and solver stages by their valid bits.

Clock tree
----------

The top's clock tree has three parts, all from the clk_core port on the west
edge.

* The register tree drives the top's own flip-flops and the 26 clock gates
  (16 SRAM capture gates and 10 in the register file). It is built behind a
  clkbuf_16 beside the port.
* The sixteen SRAM clock pins are taken off the net before the tree is built
  and are hung on the register leaf nearest to each pin, so that an SRAM is
  clocked with the registers that capture its read data.
* The four partition pins have a tree of their own, rooted at the port beside
  the port buffer, with a trunk of about 3.7 mm to the middle of the
  partition row. Each pin is driven by a clkbuf_16 beside it, because a leaf
  that drove two pins 1.1 mm apart gave them a 1.0 ns edge at ss in run T12.
* Each clock gate more than 100 um from the centroid of its registers moves
  onto the register nearest that centroid before the tree is built. The
  builder moved the partition's gates but left the top's where placement put
  them, up to 740 um away, and in run T21 the gate of
  ``u_lookup2.u_ram_a``'s port-0 capture registers drove its subtree's root
  through 470 um of wire (run T22 moved 19 of the 26 gates).
* A register or SRAM clock pin more than 100 um from its leaf buffer gets a
  clkbuf_8 beside it. Where a branch point of the tree falls on an SRAM, the
  builder puts the leaf buffer at the SRAM's edge, and in run T12 one leaf
  above u_lookup2.u_ram_a drove capture registers 500 um away below it. Run
  T13 took 130 of these buffers.

The partition's registers sit behind its clock pin by the partition's own
insertion, 2.58 ns at ss_100C_1v60 (the mean of the shortest and longest
clock paths of its final view, run G10). A clkbuf_16 adds about 0.4 ns at ss
even when lightly loaded, so the earliest that the partition pins can be
reached is the port, the trunk with its repeaters, three levels of the
partition tree and the pin buffer, 4.07 ns, and the partition's registers are
clocked at 6.65 ns. This sets the target insertion of the top's registers.
Their own tree reaches 5.69 ns, so clkbuf_16 cells are added at its root,
behind the port buffer, until the top's registers and the partition's
registers agree within half a buffer or four cells are in. Each clock gate
whose registers are then early gets clkbuf_4 cells ahead of its clock input
in the same way (a clkbuf_4 adds about 0.4 ns at ss).

After the tree of run T13, with placement parasitics, the groups came out as
follows (mean clock arrival in ns, skew within the group in parentheses, and
the worst clock edge at tt).

========================  ===============  ===============  ===============  ==========
group                     ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95     edge, tt
========================  ===============  ===============  ===============  ==========
top registers             6.546 (0.804)    3.810 (0.467)    2.639 (0.316)    160.7 ps
gated registers           6.509 (0.834)    3.725 (0.452)    2.551 (0.303)    175.3 ps
SRAM clock pins           6.646 (0.594)    3.869 (0.343)    2.680 (0.236)    194.2 ps
partition registers       6.648 (0.019)    3.822 (0.016)    2.608 (0.015)    166.9 ps
========================  ===============  ===============  ===============  ==========

The partition row is the pin arrival plus the view's insertion at each
corner, and its edge is that of the pins. Edges over 150 ps at tt are left to
the ECO's leaf repair after routing. These figures come from
scripts/clock_groups.tcl, which reports the same groups on any database of
the top, and the integration notes give them for the final layout.

The partition's own tree is built with buffers at most 100 um apart, and a
register more than 150 um from its leaf gets a clkbuf_8 at the centroid of
its group. The root buffer of the divider's gated ``result_clk`` subtree had
driven branch buffers 192 to 250 um away (run G19), and with the shorter
spacing alone two registers 301 um from their leaf stayed at 160 ps at tt
(run G20). With both, every clock pin of the partition meets 150 ps at tt
(run G21), and its insertion at ss_100C_1v60 runs from 2.709 to 3.688 ns.

The ECO reads ss, tt and ff, since sign-off checks clock slew and hold at tt
as well. It holds every register clock pin to 140 ps at tt, 10 ps inside
the limit for the difference between its extraction and sign-off's. At the
top it also holds every pin inside the tree to 180 ps at tt. A slow edge
there delays its whole subtree: in run T15 the gate of
``u_lookup2.u_ram_a``'s port-0 capture registers drove its subtree's root
661 um away, and those registers were clocked 1.5 ns after the mean, which
was the top's setup miss. A weak driver is sized up, loads within 400 um
are shared among copies of the driver by quadrant, so that the depth stays
the same, and farther loads get a clkbuf_16 halfway along (run T16). This
repair runs in the first three rounds. A new tree net is timed from its
placement until it is routed, so the registers below it come out later than
the round's hold repair saw, and a fourth round mends hold with the tree left
as it is (run T18). The port registers are measured at ss against the mean
clock of all the top's registers, each clock midway between its early and
late edge, as sign-off measures port skew. One clocked more than 0.3 ns ahead
of that mean gets a clkbuf_8 ahead of its clock pin, shared with the other
early port registers of its leaf (run T19). In the first three rounds, one
clocked more than 0.3 ns behind it moves, with the late port registers
within 200 um of it, to a chain of clkbuf_16 cells of its own from an earlier
point of the tree, off the macros' clock paths; the chain is chosen on an
estimate of its delay at the round's opening, and the split buffers left
without loads are removed (run T36).

Every ECO round starts with a global route of the whole layout: without it
OpenROAD crashed in the global router's callback at the top (run T20) and in
the partition's third round (run G21). The resizer estimates each net it
visits from its placement, so at the top two kinds of routed nets get a
repair of their own. A buffer whose load sees more than 0.9 ns at ss with the
round's extraction is sized up to the x16 cell of its family: a cal_t lane
that routing took around an SRAM kept 1.055 ns through every round of run
T21. An SRAM output whose extracted load at ss is past 85% of its view's
limit gets a buf_4 beside its pin that drives its loads, since the flow's
extraction read one such load at 25.94 fF where sign-off read 28.59 fF
against 27.56 fF (run T22).

After the rounds, at both levels, a data net whose load slew at ss on the
extracted wires passes 90% of the level's limit gets a buf_16 halfway
between its driver and its slow loads (run T34), and its driver, when a
logic cell or a buffer below x4, is sized to the x4 cell of its family. The
limit is the SDC's 1 ns at the top and the kit's Liberty default of 1.5 ns
in the partition, so the stage acts from 0.9 and 1.35 ns. Held to 0.9 ns in
the partition, it buffered 337 nets and sized 208 drivers on G30's third
round, which had no pin past 1.35 ns, and took setup from +0.201 to -0.385
ns. A size that puts a load of the driver's own input net past the limit is
taken back, since a sized cell loads its driver (run G30). The cells within
20 um of each new or sized cell move with it in the legalization: with every
other cell locked, buffers landed up to 314 um from their nets (run G28).

The antenna stage that follows buffers each gate that diodes cannot mend
and repeats for what its routes break, up to eight passes. A net still over
the rule then stops the flow with an error. The partition's rounds make up
to five diode passes each and the top's two, since at the top each pass
routes the whole layout twice and the later passes mended few nets (run
T34).

Port budgets
------------

===================  =====================================  ========
ports                budget                                 level
===================  =====================================  ========
hit_*                input 5.6 ns                           mmtp
vec_*                output 6.2 ns                          mmtp
apb_p*               input and output 8 ns                  mmtp
scan_*, test_mode    40% of the shift period                mmtp
cal_*                input 82% (10.230 ns), floor 0.2 ns    gapfit
cfg_*                input 60% (7.485 ns), floor 0.2 ns     gapfit
rst_core_n           input 75% (9.356 ns), floor 0.2 ns     gapfit
fit_*                output 60% (7.485 ns)                  gapfit
scan_in*             input 80% of the shift period          gapfit
scan_out*            output 80% of the shift period         gapfit
===================  =====================================  ========

Top inputs are driven by sky130_fd_sc_hd__buf_4 and outputs drive 25 fF.
A partition budget is the share of the clk_core period that the top takes,
counted from the mean clock arrival at the partition's registers. The floor
is the earliest arrival that the top must keep at every corner.

We derived the partition budgets from the top's lanes at all four instances
(flat timing at ss_100C_1v60, worst instance), and from what the partition
needs inside in run G8. The functional lanes are T11's. The scan lanes are
T12's in the shift mode, which came out longer than T11's (55.8% and 52.9%)
and took the scan budgets from 65% and 60% to 80%:

=============  ===================  =========================================
ports          top takes            partition needs (G8)
=============  ===================  =========================================
cal_*          9.999 ns (80.2%)     input buffer and setup, about 1.0 ns
cfg_*          6.412 ns (51.4%)     input buffer and setup, about 1.0 ns
rst_core_n     8.450 ns (67.7%)     buffer tree to every reset pin, 1.6 ns
fit_*          6.480 ns (51.9%)     clock to output and buffer, 2.0 ns
scan_in*       24.946 ns (62.4%)    input buffer and setup, about 1 ns
scan_out*      24.617 ns (61.5%)    clock to output and buffer, about 2 ns
=============  ===================  =========================================

The partition also loses the 0.375 ns setup uncertainty and up to 0.4 ns
because its input registers are clocked ahead of the mean at ss. Each budget
leaves the top about 0.2 ns over its worst lane for cal_*, where the period
is tightest, at least 0.9 ns on the other functional lanes and 7 ns on the
scan lanes. The scan lanes are budgeted in the shift mode only, because the functional mode holds scan_en at 0 and leaves
scan data untimed for setup. That exception is sound only while every scan
flip-flop and clock gate sees its SCE pin at 0, and flat timing fails on any
SCE pin that the functional mode does not hold.

The floor exists because G8 put a sky130_fd_sc_hd__dlygate4sd3_1 on every
functional input for hold. That cell takes 1.2 ns at ss, which the cal_*
budget cannot spare, and gives 0.33 ns more hold slack at ff than needed.
G8's input registers are clocked up to 0.13 ns after the mean at ff with a
hold time near zero, so an earliest arrival of 0.2 ns leaves them without
delay cells. In the shift mode the tester holds the reset, and the top's SDC
leaves it without a hold check, so rst_core_n has no floor there. The top measured 0.008 ns at its shortest cal_* lane at ff in
T11, so the top's hold repair adds the difference on a few lanes. That is
free at ss only where the padded lane is not also a long one: in T23 three
delay cells on ``u_gapfit0/cal_t[21]`` took that lane 0.618 ns past its
budget in flat timing. The partition's view asks only what its registers need,
so each ECO round at the top measures every input with a floor at ff against
the partition's mean register clock, which the partition's views stage
writes next to each timing view, and an input less than 0.05 ns above its
floor gets a minimum delay equal to its shortfall plus its present hold
slack. That delay adds to the view's hold check in the round's own timing
only, so the hold repair pads exactly those lanes; sign-off times the view
alone, and flat timing checks the floor.

The budget itself needs the same treatment at ss. The view's setup check at a
partition input asks only for the input buffer and the register's setup, so
the top's repair saw slack on lanes that were already past their budget, and
the hold repair for the floors was free to spend it. Each ECO round at the top
therefore measures every budgeted input at ss against the partition's mean
register clock, and an input whose budget is tighter than the view's check
gets a maximum delay that leaves it its slack to the budget less 0.15 ns. The
margin covers the hold repair, which can take a lane to zero slack on its
placement estimate before the lane is routed again. Like the floors, these
delays are in the round's own timing only. In T25 the latest ``cal_*`` lane
came to 9.757 ns against the 10.229 ns budget in flat timing, with every
floor held.

Floorplan
---------

The die is about twice as wide as tall (4577.92 x 2159.68 um in runs T9 and
T10), with the collector and the sector logic on the south edge. APB, clocks, resets and scan enter on the west edge.

* One column per gap, gap 0 at the west. Copy A sits above the south region,
  copy B above copy A, and the gap's partition above copy B, so a hit crosses
  the die once in the south region to reach its column and then runs north.
* The SRAM is 683.1 x 416.5 um and blocks met1 to met4, so every north-south
  signal runs in a channel beside the SRAMs. Columns are mirrored in pairs so
  that like side pins (port 0 on the left, port 1 on the right) share a
  channel.
* Port-1 address registers sit at the foot of their SRAM, because addr1[8:7]
  are on the bottom edge and addr1[6:2] low on the right side. Only addr1[1:0]
  and csb1 run up the side.
* Channel widths follow each channel's signal count at about 2 usable tracks
  per um on met2 and met4: at least 90 um between columns and 60 um at the die
  edges. With the partition at its measured width, the partitions set the
  column pitch instead, and the SRAM channels come out wider than that.
* The south region has a band of 20 rows along the south edge for the pin
  registers and their parity trees, and above it a bay under each channel for
  the lookups, the register file and the combiner. The placer draws some pin
  registers up to the strips of copy B beside their loads, where the tree's
  leaves come out later: in the route at commit 962821c, 15 of the 62 port
  registers above the SRAM row's halo were clocked more than 0.5 ns from the
  mean, and none of the 336 below it. After placement every port register
  above that halo goes back to the band above its port. The region under each SRAM
  column, widened by 45 um on each side, is kept free of cells, so that the
  wires crossing the die and the lanes from the channels find free tracks. In
  run T5 all of the top's cells sat in one band 146 um deep, and global
  routing overflowed along all of it (review case R2).
* Along each SRAM pin edge lies a strip for that edge's registers: 6 rows
  above each SRAM and 22 rows at the foot of copy B. Between the SRAMs of a
  pair 16 rows, and under the partitions 40 rows, are kept free of cells for
  the lanes that fan out to the SRAM and partition pins.
* The vertical channels and the routing rows are placement keep-outs, because
  placed logic in a channel mouth makes global routing overflow there. The
  keep-outs shape the floorplan but count as free area for the utilization
  target, which is over the core less the macros and their halos.
* Each edge channel is kept out only over the 60 um that its signals need,
  next to the SRAM column, and its outer part beside copy A (211.1 x 372.6
  um) is an edge bay for the register file and the combiner. Bays raised into
  the inner channels instead drew the lanes' logic into the channel mouths
  (run T29p), so the inner channels stay whole.
* The top does not reach the specification's utilization of 44% of the area
  left free by macros and halos. The four partitions in one row set the die's
  width (4 x 1104.46 um), and the SRAM pairs under them with their halos
  (2 x 427.4 um) and the south band set its height, so a die of this
  floorplan has at least 7,400,000 um2 of core, of which the partitions and
  the SRAMs with their halos take 5,762,000 um2. At least 1,640,000 um2 is
  therefore free, and the top's cells (about 420,000 um2 at the final layout)
  fill at most about 26% of it. The die of 4577.92 x 2159.68 um leaves
  4,055,638 um2 free, and the measured figure is in the README.
* The top's lanes cross up to 4.5 mm of the die. They are buffered before
  routing at 1,000 um, about 0.18 pF of met2, which a buf_8 drives at ss with
  an edge of about 0.8 ns. Routing then adds detours and antenna diodes (8 to
  44 on each lane that ended over the slew limit in run T17), which the ECO
  cannot mend, since the resizer times each net it visits from its placement
  again. The repair before routing therefore holds the top's nets to half the
  1 ns slew limit and to 70% of each pin's capacitance limit. The margin also
  covers the SRAM read data outputs, whose capture registers sat up to 125 um
  away in run T17. With the margins, 4 pins ended over the slew limit and
  none over a capacitance limit (run T21, against 235 and 9), for about
  20,000 um2 more cells.
* The four partitions are one abstract in one orientation, centered over the
  SRAM row, 10 um apart (the limit is 35 um), with 65 um at each die edge.
  Partition pins are all on its south edge. The test pins on the west edge
  face the pin strip under the partitions, which holds the partitions' scan
  wires.
* The plan's outline was about 740 x 510 um for 17,000 cells at 50%. The
  first synthesis gave 51,989 cells. Timing repair and taps add 14% in
  placement and the tree with its repair another 8%, so the outline is sized
  for 1.23 times the netlist's area at 50%: 1104.46 x 767.04 um, at 49.8%
  at the final placement (run G7).

The south-edge pin order is the collector's and the sector logic's
slot-major order, bit for bit from west to east: ``hit_data[0]`` to
``hit_data[319]``, ``hit_bcid[0]`` to ``hit_bcid[11]``, ``hit_phase``, then
``vec_valid`` and ``vec_data[0]`` to ``vec_data[63]`` at the east end. The
committed pin list (flow/pins_south.txt) is the reference.

Power
-----

The partition has met1 rails and its own met4 straps, with its supply pins on
the straps. The top has met4 straps over its standard-cell areas and met5
straps over everything, which reach the SRAM rings and the partition straps
through via4. Static IR drop is limited to 3% per rail, shared as 1.5% inside
the partition and 1.5% at the top. Each SRAM counts as 5 mW, an estimate.

Sizes
-----

=======================================  ========  ===========================
unit                                     planned   first synthesis (Y1, Y2)
=======================================  ========  ===========================
gapfit: moments                          3,500     5,543 [1]_
gapfit: solver with two-lane divider     7,500     15,616 [1]_
gapfit: hit delay line and moment store  1,500     2,109 [1]_
gapfit: residuals and drop               3,500     11,229 [1]_
gapfit: output and control               1,000     466 [1]_
gapfit, whole, as the flow maps it                 51,989
top, own logic                           14,000    32,312
all levels, one pass                     82,000    240,268
=======================================  ========  ===========================

.. [1] From a synthesis that keeps the hierarchy, with ABC's default script
   (34,964 cells in all). The flow's delay-oriented mapping adds buffers and
   inverters, so its totals are higher.

The plan underestimated the multipliers of the moments, numerators and
residuals, and the combiner's. The planned size is therefore corrected to
52,000 cells for the partition and 32,000 for the top's own logic, about
240,000 cells with the four copies. Neither level is padded, and
``REJECT_PASSES`` stays 1, since two passes give 60,688 cells in the
partition. The cell ceilings of the sign-off limits are twice the corrected
figures (104,000 and 64,000). The partition's outline, the die and the
channel widths follow from these figures, and each run that measured them is
recorded in Runs. The outlines at RTL freeze join the limits as goals on die
area: 847,165 um2 for the partition (1104.46 x 767.04 um) and 9,886,843 um2
for the top (4577.92 x 2159.68 um).
After the combiner's weights moved to a stage of their own, the top
synthesizes to 29,991 cells (run T9).

RTL freeze
----------

The RTL was frozen at commit 7146c5f, which gave the combiner's weights a
stage of their own. From there on the files under rtl/ and model/ change
either through an ECO, as a patch in eco/ that make applies to a copy, with a
sign-off configuration of its own, or through a new layout of both levels from
the changed RTL. The APB handshake changed the second way (commit 0029b5d, in
the top's bridge and register file), and the partition's files did not
change. The testbench gained two cases afterwards
(commit 44f5f3a), and no design file changed with them.
