# Sarnen-MMTP

Sarnen-MMTP is a Micromegas micro-TPC segment trigger for one quadruplet of
the forward muon endcap. For every bunch crossing it calibrates up to 32 hits
through eight 512 x 32 SRAMs, fits a straight segment in each of the four gaps
with one rejection pass, and sends one combined 64-bit vector to the sector
logic. It runs on sky130hd at 80.16 MHz (signoff corner ss, 1.60 V, 100 C) as
a top level `mmtp` with four placements of one hardened partition `gapfit`.

![Top level after its second ECO round, run T14](runs/pictures/mmtp_final.png)

The design is **not signed off**. The RTL is frozen at commit 7146c5f.
`make signoff` has run as one command from an empty build folder, at commit
e26f279 (runs G13 and T15, 130 minutes). The partition's sign-off is OPEN:
setup misses by 0.052 ns on 5 endpoints and clock slew reaches 165.2 ps on
10 pins, and hold, DRC, LVS, antennas, IR drop and the rest pass. The top's
sign-off failed the record check only, since fixed in runs/signoff.csv, and
is otherwise open on setup (-0.120 ns on two lanes into a partition), hold
(-0.025 ns at tt on one scan input), clock slew (228.4 ps), 173 slew pins and
8 SRAM output pins over capacitance, with DRC, LVS (partitions and SRAMs as
black boxes), antennas, crossings, power and IR drop passing. The top's cells
take 47.6% of its free area against 44% (3 points allowed). Scan shift, the
floorplan checks and the hand-off pass; flat timing misses setup by 0.277 ns
at ss and the `cal_*` budget at two instances. The table below still gives
the earlier runs' figures where the record "First make signoff runs" does not
replace them.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss_100C_1v60 | 12.475 ns | mmtp +0.023 ns in sign-off (T12), -0.035 ns on one endpoint in the flow's final report (T13); gapfit -0.394 ns in G10's sign-off on 129 of 7,659 endpoints, -0.246 ns in G11's (TNS -3.485 ns) | T12, T13, G10, G11 |
| hold, ff_n40C_1v95 | 50 ps uncertainty, no miss | mmtp +0.049 ns at ff, +0.119 ns at tt, +0.248 ns at ss in the flow's final report; gapfit -0.007 ns on 2 endpoints | T13, G11 |
| flat timing, both levels | the targets at every instance | func ss setup -0.045 ns (TNS -0.893 ns) on the partition's own path, hold +0.085 ns; func ff passes setup and hold (+0.043 ns); shift passes at ss; the partition budgets pass at ss and miss the 0.2 ns floor on `cal_*` at ff (earliest 0.060 ns) | T12 with G8 |
| partition port budgets | derived in the specification | G10 meets every one in its own sign-off (`cal_*` +0.596 ns, `rst_core_n` +0.315 ns, `fit_*` +2.674 ns, hold at the floor +0.077 ns) | G10 |
| latency, pins to pins | at most 36 cycles | 35 cycles | bench workload |
| throughput | one vector per crossing | 2,164 vectors for 2,164 crossings, interval 2 cycles | bench workload |
| partition utilization | 50% | 49.9% at the final placement | G10 |
| top utilization | 44% | 45.1% after the tree, 47.1% after routing, 47.6% at the final placement (T12: 47.4%) | T13 |
| channels between partitions | at most 35 um | 10.12 um | T12 |
| die, partition outline | about twice as wide as tall; the outlines at RTL freeze | die 4577.92 x 2159.68 um, partition 1104.46 x 767.04 um, both within their area goals | T12, G10 |
| scan chains | at most 400 flip-flops | gapfit 16 of 239 or 240; top 11 of 344 or 345 and one of 94; shift simulation passes on both final netlists | G8, T12 |
| cells, gapfit | ceiling 104,000 | 51,902 synthesized, passes sign-off's size check | G10 |
| cells, top | ceiling 64,000 | 29,979 synthesized, passes sign-off's size check | T12 |
| coverage | 90% of lines and branches | 99.2% lines, 97.8% branches | bench |
| mutants | 85% of all, 70% in control | 28 of 30, 15 of 20 in control | bench |
| static IR drop | 3% per rail, 1.5% in the partition | gapfit 0.009% on each rail (G8); top 0.047% (estimate: 5 mW per SRAM) | G8, T12 |
| DRC, LVS | clean | gapfit clean; top clean, with the partitions and SRAMs as black boxes | G10, T12 |
| clock slew, port skew | 150 ps at tt_025C_1v80; port registers within 0.5 ns of the mean | top: port skew 0.439 ns (T12), clock slew 222.8 ps on eight leaves (T13, from `make clock-groups`); gapfit: 170.8 ps on 18 of 3,833 pins after one ECO round | T12, T13, G11 |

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
HOME it took 12 minutes 50 seconds for commit 05309b2, 18 minutes
15 seconds for commit f881d09 beside light jobs, and 26 minutes 30 seconds
for commit 770d430 beside two 8-thread flow runs. The partition's placement
(8 to 13 minutes) is the longest step.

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
records "Partition tree stage with a setup margin" and "Top on the partition
at the derived budgets" give the causes found so far:

* The partition's second ECO round crashes OpenROAD in the resizer's first
  cell swap, in the global router's callback on the database
  (`grt::GlobalRouter::addDirtyNet`), as in G9 and G10, also with the
  global-route guides cleared and without the SPEF. The flow takes one
  round, so setup must nearly close before routing. G11 repairs the tree
  stage to a 0.5 ns margin and leaves -0.246 ns on the residual stage's
  worst-hit search.
* The clock stage now splits long leaves of the top with clkbuf_8 cells
  (130 in T13), which took the partition pins from 649.4 to 167.0 ps at tt,
  but eight register leaves still carry 6 to 16 loads along a long route at
  up to 222.8 ps.
* The top holds 7,648 antenna diodes and 47.6% of its free area.
* T13's sign-off and flat timing were cut off before a verdict, and the top
  has not been built on G11's views.

`make signoff` ran twice to its end this way (record "First make signoff
runs"); its misses are those in signoff/pending.

## Documents

* Sarnen-MMTP specification (doc/spec.rst): formats, pipeline, floorplan and
  clocking.
* Sarnen-MMTP interface (doc/interface.rst): ports, registers, access rules
  and behaviour at resets.
* Sarnen-MMTP integration notes (doc/integration.rst): views, placement,
  power, clocks and test for the chip.
* Design review (doc/design_review.rst): the review's findings and the test or
  run that covers each.
