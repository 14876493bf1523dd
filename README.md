# Sarnen-MMTP

Sarnen-MMTP is a Micromegas micro-TPC segment trigger for one quadruplet of
the forward muon endcap. For every bunch crossing it calibrates up to 32 hits
through eight 512 x 32 SRAMs, fits a straight segment in each of the four gaps
with one rejection pass, and sends one combined 64-bit vector to the sector
logic. It runs on sky130hd at 80.16 MHz (signoff corner ss, 1.60 V, 100 C) as
a top level `mmtp` with four placements of one hardened partition `gapfit`.

![Top level of run T25](runs/pictures/mmtp_final.png)

The design is **not signed off**. The RTL is frozen at commit 7146c5f.

Release run 1.4 (record "Release run 1.4") is `make signoff` from an
empty build folder at commit 4ea957d. Its partition (G25) failed sign-off
on slack alone, at -0.156 ns. A clock-leaf repair that the commit added for
the top also acted in the partition's last ECO round and clocked the
divider's result registers 0.9 ns later. The repair now runs at the top
alone (commit c0c7adc). G25's last round run again that way (G26) gives the
layout of G24 line for line, and G24 passed sign-off in release run 1.3.
The top (T31) is the first built with the edge bays. It routed with no
overflow and no violation, and its cells take 42.5% of the free area after
its second ECO round (target 44%, 3 points allowed; T26: 52.2%). That
round left setup at -0.383 ns and hold at -0.256 ns in the flow, and the
top was still in its third of four ECO rounds when the run stopped with the session, six hours
in, so the top's GDS, sign-off and own checks and flat timing did not run
on this release run.

The last sign-offs that passed at both levels are G22 (release run 1.2)
and T25, the top's ECO run again from release run 1.2's routed database
with a ceiling at ss on each budgeted partition input (record "Partition
input ceilings (T25)"). Flat timing of T25 with G22 passes in both modes at
both corners with every budget met, but T25 is not one `make signoff` run,
and its cells take 52.3% of the top's free area against 44% (3 points
allowed). The edge bays and the placer setting now in the flow (record "Top
utilization at placement (T27p to T29p)") are what took T31 to 42.5%.

## Targets and results

The table gives the last figures that passed sign-off at both levels:
partition figures from release run 1.2 (G22 and its sign-off), top figures
from T25 and its sign-off, and flat timing from T25 with G22, with
release run 1.4's figures beside them where it reached the stage. Release
runs 1.3 and 1.4 are in their records.

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss_100C_1v60 | 12.475 ns | gapfit +0.003 ns, mmtp +0.226 ns, both in sign-off; release run 1.4: gapfit -0.156 ns in sign-off (G25), +0.201 ns with the repair at the top alone (G26, the layout of G24, which passed sign-off) | G22, T25; G25, G26 |
| hold, all three corners | 50 ps uncertainty, no miss | gapfit +0.051 ns (ff), +0.079 ns (tt), +0.096 ns (ss); mmtp +0.045 ns (ff), +0.098 ns (tt), +0.238 ns (ss) | G22, T25 |
| flat timing, both levels | the targets at every instance | passes: func ss setup +0.003 ns, hold +0.238 ns; func ff setup +4.188 ns, hold +0.045 ns; shift ss +8.671 / +0.264 ns, shift ff +11.834 / +0.045 ns | G22 with T25 |
| partition port budgets | derived in the specification | pass at every instance: `cal_*` latest 9.757 ns (u_gapfit2) against 10.229 ns at ss, earliest 0.221 ns against the 0.2 ns floor at ff; `cfg_*`, `rst_core_n`, `fit_*` and the scan lanes pass | G22 with T25 |
| latency, pins to pins | at most 36 cycles | 35 cycles | bench workload |
| throughput | one vector per crossing | 2,164 vectors for 2,164 crossings, interval 2 cycles | bench workload |
| partition utilization | 50% | 51.0% at the final placement (sign-off's figure) | G22 |
| top utilization | 44% | 42.5% (419,826 um2 of cells over 987,335 um2) after the second of four ECO rounds, with the edge bays; the last signed-off top had 52.3% (433,905 um2 over 830,125 um2) | T31 (release run 1.4, not finished); T25 |
| channels between partitions | at most 35 um | 10.12 um | T25 |
| die, partition outline | about twice as wide as tall; the outlines at RTL freeze | die 4577.92 x 2159.68 um, partition 1104.46 x 767.04 um, both within their area goals | T25, G22 |
| scan chains | at most 400 flip-flops | gapfit 16 of 239 or 240; top 11 of 344 or 345 and one of 94; shift simulation passes on both final netlists | G22, T25 |
| cells, gapfit | ceiling 104,000 | 51,902 synthesized, passes sign-off's size check | G22 |
| cells, top | ceiling 64,000 | 29,979 synthesized, passes sign-off's size check | T25 |
| coverage | 90% of lines and branches | top 99.2% lines, 97.8% branches; partition 100% and 100% | T25, G22 |
| mutants | 85% of all, 70% in control | top 93.3% and 75.0% in control; partition 90.0% and 80.0% | T25, G22 |
| power | estimate | mmtp 280.0 mW at the sustained workload (estimate: 5 mW per SRAM); gapfit 36.5 mW | T25, G22 |
| static IR drop | 3% per rail, 1.5% in the partition | gapfit 0.0085%; top 0.047% (estimate: 5 mW per SRAM) | G22, T25 |
| DRC, LVS, antennas | clean | both levels clean, the top with the partitions and SRAMs as black boxes | G22, T25 |
| clock slew, port skew | 150 ps at tt_025C_1v80; port registers within 0.5 ns of the mean (1.2 ns in shift) | gapfit 147.4 ps, port skew 0.181 ns in func against sign-off's 0.3 ns and 0.461 ns in shift against 0.8 ns (ss); mmtp 147.4 ps, port skew 0.396 ns at ss in both modes | G22, T25 |
| slew, capacitance | 1 ns; each pin's own limit | both levels pass; mmtp worst 0.778 ns at ss and 23.29 fF against 27.56 fF on an SRAM output | G22, T25 |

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
HOME it took 14 minutes 41 seconds for commit 905ab28 on an otherwise idle
machine, 17 minutes 53 seconds for commit 1c1f999 beside a sign-off run at
8 threads, and 19 minutes 45 seconds for commit 7fdfa3b beside the top's
sign-off in release run 1.3 (14 passed, 0 failed, each time). The partition's placement is the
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
| `make gapfit-cts`, `make mmtp-cts` | clock tree, then setup and hold repair at ss and ff. At the top: a buffer beside each clock port, the SRAM clock pins on register leaves, the partition pins on a tree of their own from the port, the register tree and early clock gates delayed to the partitions' registers, and long wires buffered at 1,000 um, with every net held to half the slew limit and 70% of its capacitance limit |
| `make gapfit-route`, `make mmtp-route` | global route (at the top followed by slew, capacitance and setup repair at the same margins), hold repair, antenna repair, detailed route |
| `make gapfit-eco`, `make mmtp-eco` | rounds of extraction at ss, tt and ff with the kit's corner rules, slew, capacitance, setup, clock and hold repair, rerouting and antenna repair on the routed database, then the timing report of each corner. The partition takes three rounds, the third sizing cells only. The top takes four: each starts with a global route, the first three also repair nets inside the clock tree, from the third on setup is mended by sizing, early port registers get a clock buffer, at the top a slow leaf's far split buffers get a buffer of their own beside it, and each budgeted partition input is held to its floor at ff and its budget at ss |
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
figure and run. The records "Release run 1.4", "Release run 1.3" and
"Partition input ceilings (T25)" give the causes:

* Release run 1.4's partition (G25) failed sign-off at -0.156 ns, because
  the far split buffer move acted in its last ECO round. With the move at
  the top alone (commit c0c7adc) that round gives G24's layout, which passed
  sign-off. No `make signoff` has run at that commit, so the partition rows
  are not in the pending list, which holds what the committed flow is
  expected to miss.
* The top has not passed sign-off on a release run. Release run 1.3's top
  (T26) failed the clock slew at tt on one leaf (151.45 ps against 150 ps),
  which the ECO now mends (probe T30p: 135.9 ps, hold +0.001 ns at ff), and
  its DRC had no verdict. Release run 1.4's top (T31) did not reach GDS
  within the session.
* The top's utilization came to 42.5% after T31's second ECO round, within
  the 44% target's 3 points, but that round left setup at -0.383 ns and
  hold at -0.256 ns in the flow. Its final figure is not known, so the pending
  row stays until a top reaches GDS with it.
* T25's figures do not come from one `make signoff`: the top's ECO ran
  again from T23's routed database with G22 as its partition.
* The gated capture registers are clocked up to 10.112 ns at ss against a
  mean of 7.617 ns for the top's registers, because the ECO's repair of slow
  nets inside the tree deepens their subtrees. Sign-off and flat timing
  pass with them.
* The floors and the ceilings at the partition inputs are computed at one
  corner each (ff and ss). Flat timing checks both at both corners.
* OpenROAD's resizer crashed on routed layouts without a fresh global
  route, so each ECO round starts with a global route of the whole layout.
  Stops other than a setup repair's on RSZ-0074 are logged while the round
  goes on.
* G22 and G23 had the same cell count and slack up to global route and
  parted in the ECO on a new machine. G25 repeated G23 on the same machine
  up to the change in its last round, so a rebuild repeats a run on one
  machine, but not always across machines.
* `make signoff` takes more than six hours from an empty build folder,
  longer than a working session (release run 1.3: partition 109 minutes,
  top 182 minutes after it, top sign-off about an hour; release run 1.4,
  with probes and CI beside it: partition 145 minutes). Release runs 1.2 to
  1.4 did not finish in one.

## Documents

* Sarnen-MMTP specification (doc/spec.rst): formats, pipeline, floorplan and
  clocking.
* Sarnen-MMTP interface (doc/interface.rst): ports, registers, access rules
  and behaviour at resets.
* Sarnen-MMTP integration notes (doc/integration.rst): views, placement,
  power, clocks and test for the chip.
* Design review (doc/design_review.rst): the review's findings and the test or
  run that covers each.
