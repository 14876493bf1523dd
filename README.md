# Sarnen-MMTP

Sarnen-MMTP is a Micromegas micro-TPC segment trigger for one quadruplet of
the forward muon endcap. For every bunch crossing it calibrates up to 32 hits
through eight 512 x 32 SRAMs, fits a straight segment in each of the four gaps
with one rejection pass, and sends one combined 64-bit vector to the sector
logic. It runs on sky130hd at 80.16 MHz (signoff corner ss, 1.60 V, 100 C) as
a top level `mmtp` with four placements of one hardened partition `gapfit`.

![Top level of run T34](runs/pictures/mmtp_final.png)

The design is **not signed off**. The RTL was frozen at commit 7146c5f,
and the APB handshake across a core reset changed at commit 0029b5d (record
"Layout of the APB handshake mend (G27, T32)").

The partition passed sign-off as G27, also with `--release` (SIGNOFF PASS,
28 passed, setup +0.201 ns, hold +0.049 ns), on an earlier machine. Built
again from an empty build folder on the present machine (G28), it parts
from G27 in its second ECO round and fails on setup (-0.458 ns at ss),
slew and capacitance, because the slew stage's buffers landed up to 314 um
from their nets. The slew stage of this commit keeps them near and sizes
their weak drivers; run on G28's ECO rounds (G29), the partition still
fails, by less: setup -0.136 ns at ss, hold -0.008 ns at ff, and one net
over the slew and capacitance limits. From an empty build folder in a
`make signoff` at commit 46dc11c (G30) it fails on the same items: setup
-0.385 ns at ss, hold -0.002 ns at ff and the same net (record "Partition
rebuilt on a new machine, and the slew stage's legalization (G28, G29)").

The top (T34) is T32's route taken through four ECO rounds whose antenna
passes take their guides from a global route of the whole layout, then
through the slew and antenna stages that follow the rounds (record "Top
ECO with whole-layout antenna guides, and the slew and antenna stages
(T34)"). Its sign-off passes slack (+0.044 ns at ss, hold +0.035 ns at
ff), electrical, antennas, DRC, LVS, IR drop and every other group but
clocks, which fails on port skew: the hit and vector port registers spread
over 2.6 ns at ss against a window of 1 ns (SIGNOFF OPEN, 29 passed, open:
clocks; the `--release` run fails on clocks). The ECO rounds now also move
late port registers to clock chains of their own; run T36 tries them on
G28's views and had not finished its first ECO round when this commit was made
(record "Port register clocks against the mean of all registers (T35,
T36)").

The top's utilization is measured over the area left free by macros and
halos, as the specification states it, and is about 12% against 44%. No
die of this floorplan can reach 44%, because the partitions in one row and
the SRAM pairs under them leave at least 1,640,000 um2 free.

## Targets and results

The table gives G27's and T34's figures, from the current RTL, and where
the latest partition builds (G29, G30) differ, their figures as well.

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss_100C_1v60 | 12.475 ns | gapfit +0.201 ns, **-0.136 ns in G29 and -0.385 ns in G30**, a miss; mmtp +0.044 ns, all in sign-off | G27, G29, G30, T34 |
| hold, all three corners | 50 ps uncertainty, no miss | gapfit +0.049 ns (ff), +0.082 ns (tt), +0.101 ns (ss), **-0.008 ns at ff in G29 and -0.002 ns in G30**, a miss; mmtp +0.035 ns (ff), +0.087 ns (tt), +0.227 ns (ss) | G27, G29, G30, T34 |
| flat timing, both levels | the targets at every instance | passes in both modes at both corners, with the budgets of every partition instance | G27 with T34 |
| latency, pins to pins | at most 36 cycles | 35 cycles | bench workload |
| throughput | one vector per crossing | 2,164 vectors for 2,164 crossings, interval 2 cycles | bench workload |
| partition utilization | 50% | 51.3% at the final layout | G27 |
| top utilization | 44% of the area left free by macros and halos | 11.9% (483,932 um2 over 4,055,638 um2); at most about 26% is possible in a die of this floorplan | T34 |
| channels between partitions | at most 35 um | 10.12 um | T34 |
| die, partition outline | about twice as wide as tall; the outlines at RTL freeze | die 4577.92 x 2159.68 um, partition 1104.46 x 767.04 um, both within their area goals | T34, G27 |
| scan chains | at most 400 flip-flops | gapfit 16 of at most 240; top 11 of 344 or 345 and one of 98; shift simulation passes on both final netlists | G27, T34 |
| cells, gapfit | ceiling 104,000 | 51,902 synthesized | G27 |
| cells, top | ceiling 64,000 | 30,280 synthesized | T34 |
| coverage | 90% of lines and branches | top 99.2% lines, 97.8% branches; partition 100% and 100% | T34, G27 |
| mutants | 85% of all, 70% in control | top 93.3% and 75.0% in control; partition 90.0% and 80.0% | T34, G27 |
| power | estimate | mmtp 284.2 mW at the sustained workload (estimate: 5 mW per SRAM); gapfit 36.7 mW | T34, G27 |
| static IR drop | 3% per rail, 1.5% in the partition | gapfit 0.0085%; top 0.047% (estimate: 5 mW per SRAM) | G27, T34 |
| DRC, LVS | clean | both levels clean, the top with the partitions and SRAMs as black boxes | G27, T34 |
| antennas | clean | both levels clean; **one top net over the rule in a `make signoff` at commit 46dc11c** (ratio 1123.32 against 400), a miss | G27, T34, 46dc11c |
| clock slew, port skew | 150 ps at tt_025C_1v80; port registers within 0.5 ns of the mean (1.2 ns in shift) | gapfit 146.8 ps, port skew 0.444 ns; mmtp 134.66 ps, **port skew 1.828 ns at ss** (1.053 ns at tt, 0.698 ns at ff, 1.828 ns in shift), a miss | G27, T34 |
| slew, capacitance | 1 ns; each pin's own limit | both levels pass; mmtp worst 0.706 ns at ss; **G29 and G30: one net over both** (1.618 and 1.663 ns against 1.492 ns, 22.42 and 23.12 fF against 20.15 fF), a miss | G27, T34, G29, G30 |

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
it took 14 minutes 41 seconds for commit 905ab28 on an otherwise idle
machine, 17 minutes 53 seconds for commit 1c1f999 beside a sign-off run at 8
threads, 19 minutes 45 seconds for commit 7fdfa3b beside the top's sign-off
in release run 1.3, 9 minutes 58 seconds for commit 4610de4 on a faster
machine beside the partition's ECO, 7 minutes 47 seconds for commit 20b3083
on that machine idle, 10 minutes 39 seconds for commit cf11e16 beside the
partition's route and ECO, and 20 minutes 42 seconds for commit df7cf22
beside the top's first ECO round (14 passed, 0 failed, each time). The partition's placement is the longest
step.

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
| `make gapfit-cts`, `make mmtp-cts` | clock tree, then setup and hold repair at ss and ff. At the top: a buffer beside each clock port, the SRAM clock pins on register leaves, the partition pins on a tree of their own from the port, the register tree and early clock gates delayed to the partitions' registers, and long wires buffered at 1,000 um, with every net held to half the slew limit and 70% of its capacitance limit |
| `make gapfit-route`, `make mmtp-route` | global route (at the top followed by slew, capacitance and setup repair at the same margins), hold repair, antenna repair, detailed route. The top's global routes may leave up to ten gcells over, the partition's none |
| `make gapfit-eco`, `make mmtp-eco` | rounds of extraction at ss, tt and ff with the kit's corner rules, slew, capacitance, setup, clock and hold repair, rerouting and antenna repair on the routed database, then the slew stage (a buf_16 halfway along each data net still slow on its extracted wires), the antenna stage (a buf_8 beside each gate that diodes cannot mend, repeated for what its routes break) and the timing report of each corner. The partition takes three rounds, the third sizing cells only. The top takes four: each starts with a global route, the first three also repair nets inside the clock tree, from the third on setup is mended by sizing, port registers are measured against the mean clock of all registers: early ones get a clock buffer, and in the first three rounds late ones move to chains of their own from an earlier point of the tree, at the top a slow leaf's far split buffers get a buffer of their own beside it, each budgeted partition input is held to its floor at ff and its budget at ss, and each antenna pass takes its guides from a global route of the whole layout |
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
figure and run. The record "Top ECO with whole-layout antenna guides, and
the slew and antenna stages (T34)" gives the causes:

* Port skew at the top. The hit and vector port registers of T34 spread
  from 6.50 to 9.07 ns at ss (1.828 ns from their mean against 0.5 ns;
  1.053 ns at tt, 0.698 ns at ff). Each ECO round's tree repair leaves some
  subtrees several buffers deeper than others, and up to T34 the rounds
  delayed only the early port registers, measured against the wrong mean.
  The rounds now measure against the mean of all registers, as sign-off
  does, and move the late ones to clock chains of their own. Their first
  full run (T36) had not finished its first round when this commit was made; the
  record "Port register clocks against the mean of all registers (T35,
  T36)" gives what it ran.
* Partition timing and slew on the present machine. The partition built
  from an empty folder parts from G27 in its second ECO round. With this
  commit's slew stage, run on G28's rounds (G29), it misses setup by
  0.136 ns at ss (11 endpoints) and hold by 0.008 ns at ff, and one nor4_1
  drives its net over the slew and capacitance limits, because sizing the
  slew stage's drivers loads the cells that drive them. From an empty
  build folder (G30) it misses setup by 0.385 ns (12 endpoints) and hold
  by 0.002 ns, with the same net over both limits. The changed slew stage
  has not run at the top to its end.
* The top's utilization is 11.9% of the area left free by macros and halos
  (483,932 um2 over 4,055,638 um2) against 44%. A die of this floorplan
  leaves at least 1,640,000 um2 free, so no top of this size can reach the
  target.
* T34 ran step by step in one clone with the earlier stages' stamps held,
  not as one `make signoff`. G28 and T36 ran from an empty build folder with
  `make gapfit-final mmtp-route` at commit cf11e16, then T36's ECO. A `make
  signoff` from a clean checkout at commit 46dc11c ran to its end on two
  other machines, outside the runs table, and the top's sign-off failed on
  two items besides those listed: one net over the antenna rule (net26057 on
  met1 at place26056/A, ratio 1123.32 against 400), which the flow's antenna
  repair left, and the record's excepted endpoints (below). Both stand in
  signoff/pending with that run's figures; its other figures are not in this
  project. The same `make signoff` here built and signed off the partition
  (G30) and had not finished the top when this commit was made.
* The record's excepted endpoints. They rose from 1,524 (T32) to 1,538
  (T34) and were 1,566 in the `make signoff` at commit 46dc11c, which fails
  sign-off's record check. The growth is antenna diodes on the reset nets
  that only shift mode reaches: the shift reset bound had no end point, so
  each diode pin counted as an endpoint of its bound and of its hold false
  path. The top's scan netlist gives 1,510 and its detailed route at commit
  962821c 1,562, with 26 diodes on those nets. The bound now ends at the
  clocked checks (438 endpoints each on that route, as before routing), and
  runs/signoff.csv is written again from the run that signs off.
* The top's registers spread over 3.1 ns at ss (6.669 to 9.768 ns in T34),
  because the tree repair deepens some subtrees; the gated capture
  registers are among them (up to 8.327 ns).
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
