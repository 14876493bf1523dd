# Sarnen-MMTP

Sarnen-MMTP is a Micromegas micro-TPC segment trigger for one quadruplet of
the forward muon endcap. For every bunch crossing it calibrates up to 32 hits
through eight 512 x 32 SRAMs, fits a straight segment in each of the four gaps
with one rejection pass, and sends one combined 64-bit vector to the sector
logic. It runs on sky130hd at 80.16 MHz (signoff corner ss, 1.60 V, 100 C) as
a top level `mmtp` with four placements of one hardened partition `gapfit`.

![Top level of run T37](runs/pictures/mmtp_final.png)

The design is **not signed off**. The RTL was frozen at commit 7146c5f,
and the APB handshake across a core reset changed at commit 0029b5d (record
"Layout of the APB handshake mend (G27, T32)").

The partition signs off. G31 gives SIGNOFF PASS, also with `--release`
(28 passed, setup +0.201 ns at ss, hold +0.049 ns at ff). It was built by
`make` from the route of a `make signoff` from an empty build folder at
commit 46dc11c (G30), whose ECO rounds it repeats byte for byte. The slew
stage after the rounds now works to each level's own limit, which leaves
the partition's third round as it is, and the same stage run again at
commit fb9f4da gives the same database (record "The slew stage at each
level's own limit (G31)"). G31's figures equal G27's.

The top (T37) was built by `make` on G31's views from its placement, with
the port registers that the placer drew away from the south edge put back
in the band above their ports (record "Port registers back in the south
band (T37)"). Its sign-off passes electrical, antennas, DRC, LVS, IR drop,
port skew in the functional mode at every corner (0.293 ns at ss against
0.5 ns) and every other group but three: setup misses by 0.214 ns at ss on
four endpoints in the combiner, whose launching register the ECO's tree
repair left on a late subtree; port skew in shift is 1.377 ns against
1.2 ns at ss, on an SRAM select register that sign-off counts as a port
register in shift only; and the record differs from T34's. The `--release`
run fails on the same items.

No `make signoff` from an empty build folder at one commit has yet given
SIGNOFF PASS at both levels. The top's utilization is measured over the
area left free by macros and halos, as the specification states it, and is
about 12% against 44%. No die of this floorplan can reach 44%, because the
partitions in one row and the SRAM pairs under them leave at least
1,640,000 um2 free.

## Targets and results

The table gives G31's and T37's figures, both from the current RTL and
flow.

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss_100C_1v60 | 12.475 ns | gapfit +0.201 ns; mmtp **-0.214 ns** (4 endpoints), a miss, all in sign-off | G31, T37 |
| hold, all three corners | 50 ps uncertainty, no miss | gapfit +0.049 ns (ff), +0.082 ns (tt), +0.101 ns (ss); mmtp +0.050 ns (ff), +0.087 ns (tt), +0.217 ns (ss) | G31, T37 |
| flat timing, both levels | the targets at every instance | **setup -0.214 ns at ss in the functional mode**, the top's own path, a miss; passes at ff and in shift at both corners, and the budgets of every partition instance in both modes at both corners | G31 with T37 |
| latency, pins to pins | at most 36 cycles | 35 cycles | bench workload |
| throughput | one vector per crossing | 2,164 vectors for 2,164 crossings, interval 2 cycles | bench workload |
| partition utilization | 50% | 51.3% at the final layout | G27 (G31 is the same layout) |
| top utilization | 44% of the area left free by macros and halos | 11.9% (482,439 um2 over 4,055,638 um2); at most about 26% is possible in a die of this floorplan | T37 |
| channels between partitions | at most 35 um | 10.12 um | T37 |
| die, partition outline | about twice as wide as tall; the outlines at RTL freeze | die 4577.92 x 2159.68 um, partition 1104.46 x 767.04 um, both within their area goals | T37, G31 |
| scan chains | at most 400 flip-flops | gapfit 16 of at most 240; top 12, the longest 345; shift simulation passes on both final netlists | G31, T37 |
| cells, gapfit | ceiling 104,000 | 51,902 synthesized | G31 |
| cells, top | ceiling 64,000 | 30,280 synthesized | T37 |
| coverage | 90% of lines and branches | top 99.2% lines, 97.8% branches; partition 100% and 100% | T37, G31 |
| mutants | 85% of all, 70% in control | top 93.3% and 75.0% in control; partition 90.0% and 80.0% | T37, G31 |
| power | estimate | mmtp 284.6 mW at the sustained workload (estimate: 5 mW per SRAM); gapfit 36.7 mW | T37, G31 |
| static IR drop | 3% per rail, 1.5% in the partition | gapfit 0.0085%; top 0.047% (estimate: 5 mW per SRAM) | G31, T37 |
| DRC, LVS | clean | both levels clean, the top with the partitions and SRAMs as black boxes | G31, T37 |
| antennas | clean | both levels clean | G31, T37 |
| clock slew, port skew | 150 ps at tt_025C_1v80; port registers within 0.5 ns of the mean (1.2 ns in shift) | gapfit 146.8 ps, port skew 0.176 ns at ss; mmtp 131.86 ps, port skew 0.293 ns at ss (0.174 ns at tt, 0.112 ns at ff), **1.377 ns in shift at ss**, a miss (0.799 ns at tt, 0.524 ns at ff) | G31, T37 |
| slew, capacitance | 1 ns at the top; each pin's own limit | both levels pass; mmtp worst 0.892 ns at ss | G31, T37 |

Figures rest on the SRAM's typical-only view wherever a path touches an SRAM,
so those are estimates. The run records are in the runs folder, with the
table of runs; runs/signoff.csv holds the recorded sign-off figures.

## Test command

```
bash .ci/run
```

It installs what it needs, then runs `make ci`: `signoff run` on the sources
of the top (lock, design, bench, coverage, mutants) and of the partition, a
four-state Icarus run in which no control output is unknown after reset, the
flat timing script's own case, the
partition through global placement with its checks of constraints, macros
and supplies, then through placement and scan stitching, early sign-off on
the placed partition and on the top's synthesized netlist, the floorplan and
chain checks on the stitched partition and on the top's power grid, and the
scan shift simulation of the stitched partition (also on four broken copies,
which must fail). The top's placement, scan stitching and shift simulation
run in `make signoff`.

The steps run side by side (scripts/ci.sh), each with its log in
build/ci/logs. The run ends with a table of the steps and their times and a
line `ci: N passed, N failed`. From an empty build folder with an empty HOME
it took 13 minutes 47 seconds for commit 7db66f2 beside the partition's ECO
and 11 minutes 17 seconds for commit 0f3bc3b beside a partial sign-off run
of the top (14 passed, 0 failed, each time), and between 7 minutes 47 seconds on an idle machine
and 20 minutes 42 seconds beside the top's ECO for earlier commits. The
partition's placement is the longest step.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), and Yosys with `read_slang`,
OpenROAD and OpenSTA, KLayout's Python module, Verilator, Icarus Verilog,
Python 3, GNU make and the sky130A PDK with its SRAM macros ($PDK_ROOT).
`.ci/run` installs make from Debian's packages when it is missing, and stops
when one of the other tools is not there.

## Building

| target | result |
|---|---|
| `make gapfit-place`, `make mmtp-place` | synthesis, floorplan, power grid, placement (build/LEVEL/); at the top, port registers placed above the SRAM row's halo go back to the south band above their ports |
| `make gapfit-scan`, `make mmtp-scan` | scan chains stitched by placement, with the stitched netlist |
| `make gapfit-cts`, `make mmtp-cts` | clock tree, then setup and hold repair at ss and ff. At the top: a buffer beside each clock port, the SRAM clock pins on register leaves, the partition pins on a tree of their own from the port, the register tree and early clock gates delayed to the partitions' registers, and long wires buffered at 1,000 um, with every net held to half the slew limit and 70% of its capacitance limit |
| `make gapfit-route`, `make mmtp-route` | global route (at the top followed by slew, capacitance and setup repair at the same margins), hold repair, antenna repair, detailed route. The top's global routes may leave up to ten gcells over, the partition's none |
| `make gapfit-eco`, `make mmtp-eco` | rounds of extraction at ss, tt and ff with the kit's corner rules, slew, capacitance, setup, clock and hold repair, rerouting and antenna repair on the routed database, then the slew stage (a buf_16 halfway along each data net whose extracted load slew passes 90% of the level's limit, 0.9 ns at the top and 1.35 ns in the partition), the antenna stage (a buf_8 beside each gate that diodes cannot mend, repeated for what its routes break, up to eight passes, and an error that stops make on a net left over the rule) and the timing report of each corner, the corners extracted and reported side by side. The partition takes three rounds, the third sizing cells only. The top takes four: each starts with a global route, the first three also repair nets inside the clock tree, from the third on setup is mended by sizing, port registers are measured against the mean clock of all registers: early ones get a clock buffer, and in the first three rounds late ones move to chains of their own from an earlier point of the tree, at the top a slow leaf's far split buffers get a buffer of their own beside it, each budgeted partition input is held to its floor at ff and its budget at ss, and each of its two antenna passes a round takes its guides from a global route of the whole layout; the partition's rounds take up to five |
| `make gapfit-final`, `make mmtp-final` | fill, final database, DEF, netlist and GDS |
| `make gapfit-abstract` | partition LEF (with antenna gate areas) and Liberty at ss, tt and ff, each corner in its own session |
| `make check-top-gds` | the partitions and SRAMs of the top's GDS against the final DEF, and their layouts in full |
| `make top-gds-test` | that check on a good GDS (`TOP_GDS`) and on eight broken copies of it, which must fail |
| `make handoff` | the top's GDS check, then GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and SDC of both levels in build/handoff, with checksums |
| `make signoff` | every level to GDS, `signoff run` at both levels (also with `--release`, into build/signoff/LEVEL-release), the project's own checks and the hand-off views, side by side where they do not depend on each other |
| `make scan-shift-gapfit`, `make scan-shift-mmtp` | shift simulation through every chain of a final netlist |
| `make signoff-record` | runs/signoff.csv from the last sign-off report of each level (sign-off's record check compares each run with it) |
| `make clock-groups` | insertion, skew and slew of the top's clock groups on its final layout at ss, tt and ff |
| `make flat-timing` | flat timing of both levels at ss and ff in both modes, with the partition budgets at every instance |
| `make congestion-pictures` | congestion maps of both levels' global routes |
| `make ci` | the CI checks |

A stage is redone when the content of its inputs changes. build/ may be a
link to a cache folder, and a fresh checkout starts empty.

## Open items

Every known miss of the committed flow stands in signoff/pending, with its
figure and run:

* Setup at the top. T37 misses by 0.214 ns at ss on four endpoints, from
  ``u_combiner.fit_slope_in[3][6]`` to ``u_combiner.product_zdist[3][27]``.
  The launching register is clocked at 8.417 ns and the capturing one at
  7.627 ns, because the first three ECO rounds' repair of slow nets inside
  the tree left the combiner's fit registers on a late subtree. The rounds
  repair setup by sizing and buffering data paths, and not by clocks.
* Port skew in shift at the top, 1.377 ns against 1.2 ns at ss in T37.
  Sign-off counts 409 port registers in shift, the APB bridge's and two of
  ``u_lookup3.u_ram_a``'s among them, and the ECO's port step measures and
  moves only the 398 hit and vector port registers, which meet 0.5 ns at
  every corner in the functional mode. ``u_lookup3.u_ram_a.select0_n``
  stays on its late leaf at 8.61 ns against a mean of 7.233 ns.
* The record of the top. runs/signoff.csv holds T34's figures, and T37
  differs in setup (-0.214 ns against +0.044 ns), wire length (3.0% more)
  and excepted endpoints (1,510 against 1,538). The excepted endpoints used
  to follow the routing: antenna diodes on the reset nets that only shift
  mode reaches each counted as an endpoint of the shift reset bound and of
  its hold false path (26 diodes on the route at commit 962821c), and the
  1,566 of a `make signoff` at commit 46dc11c fits 28 such diodes. The bound now ends at the clocked checks, and T37's
  route and its scan netlist both give 1,510. The record is written again
  from the run that signs off.
* The top's utilization is 11.9% of the area left free by macros and halos
  (482,439 um2 over 4,055,638 um2 in T37) against 44%. A die of this
  floorplan leaves at least 1,640,000 um2 free, so no top of this size can
  reach the target.
* G31 and T37 were built by `make` from earlier stages of the same build
  folder (G31 from G30's route, T37 from its placement with G31's views),
  and not as one `make signoff` from an empty build folder. T37's make held
  the partition's ECO stamp, whose script differs from the one G31 ran in
  the top's antenna passes only, and the stage run again at commit fb9f4da
  gave G31's database byte for byte.
* The floors and the ceilings at the partition inputs are computed at one
  corner each (ff and ss).
* A rebuild repeats a run on one machine (G27 repeats G24), but not always
  across machines (G22 and G23 parted in their ECO, G28 from G27, and G30
  from G28).
* A reset pulse shorter than the kit's minimum pulse width at RESET_B
  (0.372 ns at ss) could reset the core and not the bridge's copy of the
  core reset. The core then relies on the bridge having cleared its
  request, which RTL simulation cannot show.

## Documents

* Sarnen-MMTP specification (doc/spec.rst): formats, pipeline, floorplan and
  clocking.
* Sarnen-MMTP interface (doc/interface.rst): ports, registers, access rules
  and behaviour at resets.
* Sarnen-MMTP integration notes (doc/integration.rst): views, placement,
  power, clocks and test for the chip.
* Design review (doc/design_review.rst): the review's findings and the test or
  run that covers each.
