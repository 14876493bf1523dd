Design review
=============

The architecture plan was reviewed before any design work by readers who had
only the requirements and the plan. Each of them worked concrete cases through
it and reported only faults they could show. A second reading of the plan
against the requirements added cases S1 to S4. The table keeps each failing
case, its severity, the fix now in the specification, and the test or run
that covers it. Test names are the testbench runs (``+test=NAME``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An APB reset 4 ns after a request to write run = 0 lets the core still
       perform the write, and the acknowledge synchronizer restarts at 0
       while the core still drives it high, so the next access completes on
       the old acknowledge. A core reset just after a request leaves the
       access waiting through the reset and then performs it.
     - serious
     - Held address and data take no reset. After an APB reset the bridge
       raises no request until it sees the core's handshake idle (its busy
       synchronizer resets to busy). A core reset clears the bridge's request
       at once, and the pending access completes with PSLVERR after one more
       wait state when the bridge sees the reset. An access cut by an APB
       reset is performed whole or not at all, and the specification allows
       either. One cut by a core reset is performed whole before the reset
       takes effect or not at all, and nothing of it after the reset.
     - ``reset_core``, ``reset_apb`` (also an APB reset at every 0.5 ns of a
       copy-B readback, with widths of 0.4, 9 and 27 ns, each followed by a
       register read in the first APB cycle after it), ``reset_handshake``
   * - R2
     - About 211 signals per column pass the lower SRAM, and a mirrored pair
       sends 220 to 250 through an inner channel that holds about 100 tracks
       at 52 um.
     - serious
     - Copy-B write data rides the slot 2 and 3 lanes and its readback rides
       the partition's result lanes. Channels are sized from their own
       signal counts at about 2 tracks per um (90 um inner, 60 um outer), so
       the die is about 3.12 mm wide. Run T5 confirmed the case (100,671
       overflow after five rounds, in the south band and the strips between
       the SRAMs and the partitions), so the top's cells moved from one band
       into bays under the channels, with keep-outs under the SRAM columns,
       between the SRAMs of a pair and under the partitions.
     - Global route of the top after the tree, with its congestion map: no
       overflow in runs T7, T9 and T10 (run records "Top floorplan for
       routing", "Both levels to GDS" and "Top clock balance").
   * - R3
     - A 3.0 x 1.55 mm die leaves 0.862 mm2 free, and 14,000 cells fill only
       18% of it, against 44%.
     - serious
     - Channels and the routing parts of the upper bands are placement
       keep-outs, and the top's cells go in the south band and strips along
       the SRAM pin edges, sized at 44%.
     - Utilization script on the placed top: 41.6% in run T9, 44.8% after
       its tree; 41.3%, 44.3% and 46.8% at the final placement in run T10
   * - R4
     - A core reset 0.05 ns before the edge at which the SRAM samples a write
       moves the asynchronously cleared address inside the setup window, and
       another word is overwritten.
     - moderate
     - SRAM address, data and mask registers take no reset. Chip select and
       write enable are cleared by a copy of the core reset whose assertion
       is synchronized.
     - ``cal_reset`` (readback of both copies)
   * - R5
     - ``hit_phase`` = 0,1,0,1,1,0,1 puts later first fits on the refit slots
       of earlier crossings, corrupting ten, and two vectors come 3 cycles
       apart.
     - moderate
     - The core keeps its own phase toggle, loaded when run takes effect.
       ``hit_phase`` is only compared with it, and a mismatch sets a sticky
       bit and a counter.
     - ``phase`` (slip and stuck phase)
   * - R6
     - t = 10, 10, 10, 700 and x = 100, 100, 100, 121 with the cut at 0.
       With the specification's rounding all four residuals are 1, so the
       lowest index is dropped. In this order the refit is valid. With the
       lone hit first (t = 700, 10, 10, 10) it is the one dropped, and the
       refit has three equal times, so D = 0.
     - moderate
     - A refit with D = 0 reports the first fit with the refit bit clear.
     - ``drop`` (both orders and the lone hit at index 1)
   * - R7
     - ``test_mode`` would be an unread input of gapfit, because its reset is
       already synchronized and its clock gates take ``scan_en``.
     - moderate
     - ``test_mode`` is not a partition port.
     - The structure check of the partition at sign-off (not run yet).
   * - R8
     - A seventh divider stage makes the loop 12, and restoring an odd loop
       gives 37 cycles against 36.
     - moderate
     - Every solver stage costs two latency cycles. The quotient widths are
       fixed first (16 bits signed, saturated), and the solver was
       synthesized first to know its depth.
     - ``workload`` (FIGURE latency_cycles against 36), the solver's timing
       in the runs record
   * - R9
     - Empty slots would be counted as dropped hits, 16 a cycle.
     - moderate
     - Only a hit with valid high and bad parity is counted.
     - ``parity`` (exact count with empty slots around the bad hits)
   * - R10
     - Port-1 address registers in the upper band are 320 to 416 um from
       seven of their pins, because addr1[8:7] sit on the bottom edge and
       addr1[6:2] low on the right side.
     - moderate
     - Port-1 address registers sit at the foot of each SRAM.
     - Floorplan check and placed timing of the SRAM address paths
   * - R11
     - The two-pass estimate left out 11 more cycles of the hit delay line,
       about 1,200 scan flip-flops.
     - moderate
     - Two-pass estimate about 12,500 cells more per partition, outline from
       cell area.
     - First synthesis record in the runs folder
   * - S1
     - Run = 0 and a calibration write is one cycle from the SRAM port
       registers when the core reset falls. Asynchronously cleared sequencer
       and lane registers feed the unreset address and data registers, and
       chip select and write enable clear one or two edges later, so a wrong
       word can be written, and the two copies can differ.
     - serious
     - The sequencer and the chip-select and write-enable registers use a
       core reset whose assertion and release are both synchronized. The
       lane data registers that carry copy B's write data take no reset.
       Every SRAM input therefore changes only after a clock edge, and both
       copies' enables change on the same edge.
     - ``cal_reset``
   * - S2
     - A copy-B readback is pending when the core reset pulses. The core
       restarts the read from the still-high request, the bridge reports
       PSLVERR and then requests a register write, and the old read's
       acknowledge completes the write, which is never performed.
     - serious
     - The core reset clears the bridge's request through
       ``u_core_reset_apb_sync`` at the moment it clears the core, so the
       core never sees after its reset a request raised before it. The
       bridge refuses the pending access once that reset has come through
       ``u_released_sync``, and raises a request only when it sees the core
       out of reset and its handshake idle (no synchronized request,
       sequencer idle, no acknowledge).
     - ``reset_handshake`` (a read after a refused readback, writes refused
       across a core reset, a write cut by core resets of 0.3 to 15 ns at
       every 250 ps of the first two APB cycles, ``apb_clk`` at 25 MHz and
       stopped during a core reset), ``reset_core`` (write after a reset
       during a readback)
   * - S3
     - After a phase slip, software writes run = 0 and then run = 1 about 15
       cycles apart. Run = 1 reloads the phase while about nine crossings are
       inside, and their refits meet first-fit slots. Settings written after
       run = 0 change crossings still draining.
     - serious
     - Run = 1 takes effect at the first ``hit_phase`` = 0 after the drain.
       Settings are refused until run is 0 and the pipeline has drained.
     - ``access`` (restart and writes while draining)
   * - S4
     - Status and counters could be read as refused while running, so
       software must stop the trigger to see a phase slip.
     - moderate
     - Reads of every register complete while running. Only writes to
       settings and calibration access are refused.
     - ``access`` (reads while running)
