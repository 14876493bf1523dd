Sarnen-MMTP interface
=====================

This note gives what is seen at the ports and registers of ``mmtp`` and
``gapfit``. Formats and arithmetic are in the Sarnen-MMTP specification.

Top-level ports
---------------

=================  =====  ====  ======  =========================================
port               width  dir   edge    meaning
=================  =====  ====  ======  =========================================
hit_data           320    in    south   16 hits a cycle, slot-major
hit_bcid           12     in    south   crossing number, first cycle
hit_phase          1      in    south   0 in the first cycle of a crossing
vec_data           64     out   south   combined segment
vec_valid          1      out   south   one cycle per crossing
apb_psel           1      in    west    APB select
apb_penable        1      in    west    APB enable
apb_pwrite         1      in    west    APB direction
apb_paddr          16     in    west    byte address
apb_pwdata         32     in    west    write data
apb_prdata         32     out   west    read data, valid with pready
apb_pready         1      out   west    transfer done
apb_pslverr        1      out   west    transfer refused
clk_core           1      in    west    80.16 MHz core clock
apb_clk            1      in    west    APB clock, at most 50 MHz
rst_core_n         1      in    west    core reset, active low
apb_rst_n          1      in    west    APB reset, active low
scan_en            1      in    west    scan shift enable
test_mode          1      in    west    reset bypass
scan_in            76     in    west    scan chain inputs
scan_out           76     out   west    scan chain outputs
=================  =====  ====  ======  =========================================

All hit and vector ports are timed to ``clk_core``, and the APB ports to
``apb_clk``. ``scan_en`` and ``test_mode`` are held at 0 in functional use.
Chain ``16*g + j`` of the scan ports is chain ``j`` of partition ``g``, chains
64 to 74 hold the top's ``clk_core`` registers, and chain 75 its ``apb_clk``
registers, so ``scan_in[75]`` and ``scan_out[75]`` are timed to ``apb_clk``.

Partition ports
---------------

All ``gapfit`` pins are on its south edge. Lane ``s`` of a bus occupies bits
``[W*s +: W]``.

=================  =====  ====  =====================================================
port               width  dir   meaning
=================  =====  ====  =====================================================
clk_core           1      in    core clock
rst_core_n         1      in    core reset, already synchronized by the top
cal_phase          1      in    the core's crossing phase, 0 in the first cycle
cal_valid          4      in    lane s holds a calibrated hit
cal_x              60     in    position of lane s, 15 bits signed
cal_t              44     in    corrected time of lane s, 11 bits signed
cal_readback       1      in    lanes 2 and 3 carry a copy-B readback word
cfg_cut            16     in    residual cut
cfg_min_hits       4      in    minimum hits of a valid fit
fit_valid          1      out   gap result fields, as in the specification
fit_refit          1      out
fit_overflow       1      out
fit_hits           4      out
fit_slope          16     out
fit_intercept      16     out
fit_readback       1      out   fit_slope and fit_intercept carry a readback word
scan_en            1      in    scan shift enable, also the clock gates' test enable
scan_in            16     in    scan chain inputs
scan_out           16     out   scan chain outputs
=================  =====  ====  =====================================================

The first half of a crossing is at the ``cal_*`` pins in a cycle with
``cal_phase`` = 0 and the second half in the next cycle. The gap result is at
the ``fit_*`` pins 24 cycles after the first half, and held for two cycles.

With ``cal_readback`` = 1 in cycle c, the word ``{cal_x[3][5:0], cal_t[2],
cal_x[2]}`` (32 bits) appears as ``{fit_intercept, fit_slope}`` with
``fit_readback`` = 1 in cycle c + 2, for one cycle. Lanes 2 and 3 do not count
as hits in a cycle with ``cal_readback`` = 1. Readback happens only while the
core is drained, when every fit is invalid.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not listed read 0 and
ignore writes. Reset values apply after a core reset.

=======  ==============  ======  ======  =========================================
address  name            access  reset   fields
=======  ==============  ======  ======  =========================================
0x0000   CTRL            RW      0       [0] run
0x0004   STATUS          RO/W1C  0x2     [0] running (run in effect), [1] drained,
                                         [2] phase_error (sticky, write 1 clears)
0x0008   CUT             RW      0x40    [15:0] residual cut, 1/16 strip
0x000C   MIN_HITS        RW      0x2     [3:0] minimum hits of a valid fit
0x0010   VSCALE          RW      0x400   [11:0] drift-velocity scale
0x0014   THRESHOLD       RW      0x400   [15:0] mismatch threshold
0x0018   ZDIST0          RW      0       [11:0] projection distance of gap 0,
                                         signed
0x001C   ZDIST1          RW      0       gap 1
0x0020   ZDIST2          RW      0       gap 2
0x0024   ZDIST3          RW      0       gap 3
0x0028   PARITY_ERRORS   RO/WC   0       [31:0] hits with a parity error in
                                         taken crossings, saturating; any
                                         write clears
0x002C   PHASE_ERRORS    RO/WC   0       [15:0] cycles with a phase mismatch,
                                         saturating; any write clears
0x8000   calibration     RW              see below
=======  ==============  ======  ======  =========================================

The calibration window is selected by ``paddr[15]`` = 1 and ``paddr[14]`` = 0.
``paddr[13:12]`` is the gap, ``paddr[11]`` the copy (0 for A, 1 for B) and
``paddr[10:2]`` the word address, so a word of copy B of gap 2 at word 5 is
read at 0xA814. A write goes to both copies of the gap and ignores
``paddr[11]``. ``paddr[1:0]`` is ignored everywhere.

Access rules
------------

The core is busy while CTRL.run is 1, while run is in effect, and until the
pipeline has drained (STATUS.drained = 1). The table gives the response to
each kind of access.

================================  =============  =============  ==============
access                            core idle      core busy      core in reset
================================  =============  =============  ==============
read of a register                done           done           PSLVERR
write of CTRL                     done           done           PSLVERR
write of any other register       done           PSLVERR        PSLVERR
calibration read or write         done           PSLVERR        PSLVERR
address outside the map           PSLVERR        PSLVERR        PSLVERR
================================  =============  =============  ==============

A refused access has no effect, and a refused read returns 0. A write takes
effect in the core before ``apb_pready`` rises. The master must hold the
transfer until ``apb_pready`` is 1.

Every access takes wait states for the handshake. We count an access from its
setup phase to the cycle with ``apb_pready``, both included. A register
access takes at least five APB cycles (six with ``apb_clk`` at 50 MHz and
``clk_core`` at 80.16 MHz), calibration at least as many (more at 50 MHz),
and an access refused while the bridge sees the core in reset takes three.
The longest accesses at these two
frequencies are given below for a software time-out. Each is a copy-B
readback, the longest access in the core. Away from resets it is longest
right after another access, and after an APB reset it is longest when that
reset cut a readback in the core. The first column is simulation, which
resolves every synchronizer in two cycles, and the second has every
synchronizer one cycle late, as can happen in silicon. A slower ``apb_clk``
takes fewer APB cycles.

============================================  ===========  ==============
access                                        simulation   one cycle late
============================================  ===========  ==============
away from resets                              14           18
cut by a core reset                           15           19
begun during or after a core reset            12           14
begun in the first cycle after an APB reset   19           23
============================================  ===========  ==============

Where requests meet
-------------------

* APB against the hit path. Both want the SRAM ports, so calibration access is
  refused while busy, and the hit path never waits.
* Calibration write against both copies. Both copies of one gap are written in
  the same cycle. A readback names one copy, so a test can read both and
  compare.
* Run written against a crossing in flight. Run = 1 takes effect only at a
  ``hit_phase`` = 0 after the drain. Run = 0 takes effect at the next crossing
  boundary, and every crossing already taken gives its vector. A write of run
  = 1 before the drain is accepted and waits.
* Settings against crossings in flight. Settings cannot change while busy, so
  every crossing uses one set of settings.
* ``hit_phase`` against the core's phase. The core's phase wins, and each
  mismatch cycle is counted and flagged.
* Two accesses in a row. The second waits until the first's acknowledge has
  fallen, and is then served. The order is that of the APB bus.

Resets and transfers
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - APB reset, core running
     - Vectors continue unchanged. Registers keep their values.
   * - APB reset during a transfer
     - The transfer is performed whole or not at all (either may occur). The
       bridge's next request waits until it sees the core's handshake idle
       (no request, access or acknowledge in progress), whether or not a run
       is on.
   * - transfer held on the bus through an APB reset
     - Answered after the reset, like an access begun in the first cycle
       after it.
   * - access in the first cycle after an APB reset ends
     - Waits (``apb_pready`` low) until the bridge leaves reset and sees the
       core's handshake idle, then completes normally.
   * - core reset, core running
     - ``vec_valid`` and ``vec_data`` go to 0 while asserted, the pipeline is
       emptied, run = 0, registers take their reset values, SRAM contents are
       kept.
   * - core reset during a transfer
     - Completes with PSLVERR after one more wait state once the bridge sees
       the reset, or normally if the core's acknowledge reached the bridge
       first. It is performed whole before the reset takes effect, or not at
       all, and nothing of it is performed after the reset.
   * - core reset during a calibration write
     - The write lands in both copies or in neither. No other word changes.
   * - access while the core is in reset
     - Completes with PSLVERR after one wait state, no effect.
   * - access in the first cycle after a core reset ends
     - Completes with PSLVERR and no effect, or normally, depending on when
       the bridge sees the reset end. Either may occur.
   * - access begun while both resets are asserted, or after the APB reset
       ends while the core is still in reset
     - Waits until the bridge leaves reset and has sampled the core's reset
       state, two APB cycles later. It then completes with PSLVERR after one
       wait state if the bridge sees the core in reset, and otherwise normally
       once it sees the core's handshake idle.

After an APB reset alone the next access is served normally. After a core
reset every access that begins once the bridge has seen the reset end (at most
4 APB cycles and 3 core cycles after ``rst_core_n`` rises) is served normally.
