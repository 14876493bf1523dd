# Sarnen-MMTP

Sarnen-MMTP is a Micromegas micro-TPC segment trigger for one quadruplet of
the forward muon endcap. For every bunch crossing it calibrates up to 32 hits
through eight 512 x 32 SRAMs, fits a straight segment in each of the four gaps
with one rejection pass, and sends one combined 64-bit vector to the sector
logic. It runs on sky130hd at 80.16 MHz (signoff corner ss, 1.60 V, 100 C) as
a top level `mmtp` with four placements of one hardened partition `gapfit`.

![Top level of the release run, T17](runs/pictures/mmtp_final.png)

This is release 1.0. The design is **not signed off**. The RTL is frozen at
commit 7146c5f, and the figures below come from one `make signoff` run from
an empty build folder at commit 58b6d83 (runs G16 and T17, 167 minutes,
record "Release run 1.0"). The partition's sign-off fails on clock slew
alone (4 pins at 162.7 ps against 150 ps) and on its setup pending row,
which the run found stale: setup, hold, DRC, LVS, antennas, IR drop and the
rest pass. The top's sign-off meets setup and clock slew, and is open on one
hold endpoint (-0.049 ns at ff), port skew, slew and SRAM output
capacitance, and the partition's verdict, with DRC, LVS (partitions and
SRAMs as black boxes), antennas, crossings, power and IR drop passing. Its
verdict was FAIL on the record check alone (cell area and excepted endpoints
against T15), and runs/signoff.csv now holds this run. The top's cells take
49.0% of its free area against 44% (3 points allowed). Scan shift, the four-
state reset run, the floorplan and chain checks, the clock groups and the
hand-off pass; flat timing meets setup at ss (+0.013 ns) and misses hold at
ff by 0.049 ns on the same scan input, and the `cal_*` budget at two
instances.

## Targets and results

Figures of the release run (G16 and T17, commit 58b6d83) unless the run
column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss_100C_1v60 | 12.475 ns | gapfit +0.076 ns in sign-off; mmtp +0.014 ns in the flow's final report, and setup passes in sign-off | G16, T17 |
| hold, all three corners | 50 ps uncertainty, no miss | gapfit +0.029 ns (ss); mmtp -0.049 ns at ff and -0.048 ns at tt on one scan input, passes at ss | G16, T17 |
| flat timing, both levels | the targets at every instance | func ss setup +0.013 ns, hold +0.086 ns; func ff setup +4.216 ns, hold -0.049 ns (one scan input); shift passes at ss and misses the same hold at ff | G16 with T17 |
| partition port budgets | derived in the specification | `cal_*` arrives at 10.992 ns (u_gapfit2) and 10.345 ns (u_gapfit3) against 10.229 ns at ss, and at 0.138 to 0.166 ns against the 0.2 ns floor at ff (u_gapfit0, 2, 3); `cfg_*`, `rst_core_n`, `fit_*` and the scan lanes pass at every instance | G16 with T17 |
| latency, pins to pins | at most 36 cycles | 35 cycles | bench workload |
| throughput | one vector per crossing | 2,164 vectors for 2,164 crossings, interval 2 cycles | bench workload |
| partition utilization | 50% | 50.3% at the final placement | G16 |
| top utilization | 44% | 49.0% (406,347 um2 of cells over 830,125 um2), against 44% with 3 points of tolerance at the final placement | T17 |
| channels between partitions | at most 35 um | 10.12 um | T17 |
| die, partition outline | about twice as wide as tall; the outlines at RTL freeze | die 4577.92 x 2159.68 um, partition 1104.46 x 767.04 um, both within their area goals | T17, G16 |
| scan chains | at most 400 flip-flops | gapfit 16 of 239 or 240; top 11 of 344 or 345 and one of 94; shift simulation passes on both final netlists | G16, T17 |
| cells, gapfit | ceiling 104,000 | 51,902 synthesized, passes sign-off's size check | G16 |
| cells, top | ceiling 64,000 | 29,979 synthesized, passes sign-off's size check | T17 |
| coverage | 90% of lines and branches | top 99.2% lines, 97.8% branches; partition 100% and 100% | T17, G16 |
| mutants | 85% of all, 70% in control | top 93.3% and 75.0% in control; partition 90.0% and 80.0% | T17, G16 |
| power | estimate | mmtp 273.1 mW at the sustained workload, gapfit 35.2 mW (estimate: 5 mW per SRAM) | T17, G16 |
| static IR drop | 3% per rail, 1.5% in the partition | gapfit 0.009%; top 0.047% (estimate: 5 mW per SRAM) | G16, T17 |
| DRC, LVS, antennas | clean | both levels clean, the top with the partitions and SRAMs as black boxes | G16, T17 |
| clock slew, port skew | 150 ps at tt_025C_1v80; port registers within 0.5 ns of the mean | gapfit 162.7 ps on 4 of 3,833 pins, port skew 0.413 ns; mmtp clock slew passes (135.1 ps on the top registers at tt); port skew 0.569 ns on 14 of 398 port registers at ss, 1.369 ns against 1.2 ns in shift | G16, T17 |
| slew, capacitance | 1 ns; each pin's own limit | gapfit passes; mmtp 235 pins over 1 ns at ss (worst 1.273 ns at an SRAM address pin), 9 SRAM read data pins over their 27.56 fF (up to 30.83 fF) | G16, T17 |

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
flat timing script's own case, the partition through global placement with
its checks of constraints, macros and supplies, then through placement and
scan stitching, early sign-off on the placed partition and on the top's
synthesized netlist, the floorplan and chain checks on the stitched partition
and on the top's power grid, and the scan shift simulation of the stitched
partition (also on four broken copies, which must fail). The top's
placement, scan stitching and shift simulation run in `make signoff`.

The steps run side by side (scripts/ci.sh), each with its log in
build/ci/logs. The run ends with a table of the steps and their times and a
line `ci: N passed, N failed`. From an empty build folder with an empty
HOME it took 8 minutes 56 seconds for commit 3cf6904 (12 minutes 50 seconds
for commit 05309b2 on an earlier machine). The partition's placement is the
longest step.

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
| `make gapfit-place`, `make mmtp-place` | synthesis, floorplan, power grid, placement (build/LEVEL/) |
| `make gapfit-scan`, `make mmtp-scan` | scan chains stitched by placement, with the stitched netlist |
| `make gapfit-cts`, `make mmtp-cts` | clock tree, then setup and hold repair at ss and ff. At the top: a buffer beside each clock port, the SRAM clock pins on register leaves, the partition pins on a tree of their own from the port, the register tree and early clock gates delayed to the partitions' registers, and long wires buffered at 1,000 um (500 um in run T11) |
| `make gapfit-route`, `make mmtp-route` | global route (at the top followed by slew, capacitance and setup repair), hold repair, antenna repair, detailed route |
| `make gapfit-eco`, `make mmtp-eco` | three rounds of extraction at ss, tt and ff with the kit's corner rules, slew, capacitance, setup, clock and hold repair, rerouting and antenna repair on the routed database (the third round sizes cells only, and at the top the clock repair reaches inside the tree), then the timing report of each corner |
| `make gapfit-final`, `make mmtp-final` | fill, final database, DEF, netlist and GDS |
| `make gapfit-abstract` | partition LEF (with antenna gate areas) and Liberty at ss, tt and ff, each corner in its own session |
| `make check-top-gds` | the partitions and SRAMs of the top's GDS against the final DEF, and their layouts in full |
| `make top-gds-test` | that check on a good GDS (`TOP_GDS`) and on eight broken copies of it, which must fail |
| `make handoff` | the top's GDS check, then GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and SDC of both levels in build/handoff, with checksums |
| `make signoff` | every level to GDS, `signoff run` at both levels, the project's own checks and the hand-off views, side by side where they do not depend on each other |
| `make scan-shift-gapfit`, `make scan-shift-mmtp` | shift simulation through every chain of a final netlist |
| `make signoff-record` | runs/signoff.csv from the last sign-off report of each level (sign-off's record check compares each run with it) |
| `make clock-groups` | insertion, skew and slew of the top's clock groups on its final layout at ss, tt and ff |
| `make flat-timing` | flat timing of both levels at ss and ff in both modes, with the partition budgets at every instance |
| `make congestion-pictures` | congestion maps of both levels' global routes |
| `make ci` | the CI checks |

A stage is redone when the content of its inputs changes. build/ may be a
link to a cache folder, and a fresh checkout starts empty.

## Open items

Every known miss stands in signoff/pending, with its figure and run. The run
records "ECO at the typical corner" and "Release run 1.0" give the causes:

* The partition fails sign-off on clock slew alone: 4 pins at 162.7 ps at
  tt, on a leaf of the divider's gated `result_clk` subtree whose input edge
  is already slow, because the subtree's root buffer drives four branch
  buffers 192 to 250 um away. The ECO's repair of nets inside the tree mends
  this at the top, but at the partition the rounds after it crashed OpenROAD
  in the global router's callback on a cell swap (run G15), so the partition
  runs without it.
* The top's ECO repairs slow nets inside the clock tree, which met setup
  and clock slew (run T16 and the release run), but it widened the spread of
  the gated capture registers, so port skew misses by 0.069 ns, and its last
  round moved clock nets ahead of its hold repair, which left one scan input
  at -0.049 ns at ff.
* The top still has 235 pins over the 1 ns slew limit and 9 SRAM read data
  pins over their capacitance limit, and its cells take 49.0% of the free
  area: the ECO's repairs, its clock buffers and the antenna diodes sit on
  top of the 45.1% after the tree.
* OpenROAD crashes in the resizer now and then (the global router's
  callback on a cell swap, or its buffering). A round that crashes is
  logged and the database before it stands.

## Documents

* Sarnen-MMTP specification (doc/spec.rst): formats, pipeline, floorplan and
  clocking.
* Sarnen-MMTP interface (doc/interface.rst): ports, registers, access rules
  and behaviour at resets.
* Sarnen-MMTP integration notes (doc/integration.rst): views, placement,
  power, clocks and test for the chip.
* Design review (doc/design_review.rst): the review's findings and the test or
  run that covers each.
