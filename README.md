# Sarnen-MMTP

Sarnen-MMTP is a Micromegas micro-TPC segment trigger for one quadruplet of
the forward muon endcap. For every bunch crossing it calibrates up to 32 hits
through eight 512 x 32 SRAMs, fits a straight segment in each of the four gaps
with one rejection pass, and sends one combined 64-bit vector to the sector
logic. It runs on sky130hd at 80.16 MHz (signoff corner ss, 1.60 V, 100 C) as
a top level `mmtp` with four placements of one hardened partition `gapfit`.

![Top level after placement, run T3](runs/pictures/mmtp_place.png)

The design is **not signed off**. It is at the trial-netlist stage: RTL,
testbench and constraints are complete, and both levels are placed. Clock
trees, scan stitching, routing, GDS and the whole `signoff run` are the next
work.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, placed, ss_100C_1v60 | 12.475 ns, WNS no worse than -0.62 ns at this stage | gapfit -0.461 ns, mmtp -0.017 ns (placement parasitics, ideal clocks) | G3, T3 |
| latency, pins to pins | at most 36 cycles | 34 cycles | bench workload |
| throughput | one vector per crossing | 2,163 vectors for 2,163 crossings, interval 2 cycles | bench workload |
| partition utilization | 50% | 51.1% | G3 |
| top utilization | 44% | 40.5% (listed miss) | T3 |
| channels between partitions | at most 35 um | 10.12 um | T3 |
| die, partition outline | about twice as wide as tall | die 4416.00 x 1874.08 um, partition 1063.98 x 739.84 um | T3, G3 |
| cells, gapfit | ceiling 34,000 (1.5 times at sign-off) | 51,989 (about 50,930 without buffers and ties) | Y1 |
| cells, top | ceiling 28,000 (1.5 times at sign-off) | 32,312 | Y2 |
| coverage | 90% of lines and branches | 99.2% lines, 97.8% branches | bench |
| mutants | 26 of 30, 14 of 20 in control | passed, both bars | bench |
| APB 50 MHz, hold at ff_n40C_1v95, static IR drop, DRC, LVS | as specified | not run yet | |

Figures rest on the SRAM's typical-only view wherever a path touches an SRAM,
so those are estimates. The run records are in the runs folder, with the
table of runs.

## Test command

```
bash .ci/run
```

It installs what it needs, then runs `make ci`: `signoff run` on the sources
of the top (lock, design, bench, coverage, mutants) and of the partition, a
four-state Icarus run in which no control output is unknown after reset, the
partition through global placement with its checks of constraints, macros and
supplies, its placement and abstract, early sign-off of both levels, and the
project's floorplan check on both levels. It ends with a line
`ci: N passed, N failed`, and took 23 minutes from an empty build folder on
the 15-core machine it was written on.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), and Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, GNU make and the
sky130A PDK with its SRAM macros ($PDK_ROOT). `.ci/run` installs make from
Debian's packages when it is missing, and stops when one of the other tools is
not there.

## Building

| target | result |
|---|---|
| `make gapfit-place` | partition synthesis, floorplan, power grid, placement (build/gapfit/) |
| `make gapfit-abstract` | partition LEF and Liberty at ss, tt and ff, each corner in its own session |
| `make mmtp-place` | top synthesis, floorplan, power grid, placement (build/mmtp/) |
| `make check-floorplan` | floorplan rules and utilization of both placed levels |
| `make ci` | the CI checks |

A stage is redone when the content of its inputs changes. build/ may be a
link to a cache folder, and a fresh checkout starts empty.

## Open items

Every known miss stands in signoff/pending. Today these are the project's own
checks that do not exist yet or cannot run before routing and scan stitching:
scan chain lengths and the shift simulation, flat timing, and the partition
budgets at every instance, and the top's placed
utilization (40.5% against 44%). The floorplan check reports unstitched chains
as NOT CHECKED. Both levels are far above the plan's cell estimates (run
records Y1 and Y2), which sets the larger die.

## Documents

* Sarnen-MMTP specification (doc/spec.rst): formats, pipeline, floorplan and
  clocking.
* Sarnen-MMTP interface (doc/interface.rst): ports, registers, access rules
  and behaviour at resets.
* Design review (doc/design_review.rst): the review's findings and the test or
  run that covers each.
