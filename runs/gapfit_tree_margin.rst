Partition tree stage with a setup margin (trial G10m, run G11)
==============================================================

The partition's placement estimate reads about 0.55 ns better than its
extraction on the worst endpoints (run record "Partition setup at global
route"). G10 repaired setup at its tree stage to a margin of 0.05 ns, read
-1.870 ns at global route and -1.369 ns after detailed routing, and one ECO
round left -0.394 ns (TNS -15.51 ns). The second round crashes OpenROAD, so
the remaining miss has to be small before routing.

Trial G10m
----------

G10m took G10's tree database (the output of flow/cts.tcl) and repaired
setup to a margin of 0.5 ns on the placement estimate, then routed it with
the flow's route script, all at 4 threads. The repair met the margin
(+0.501 ns) for 1,434 um2 more cells (+0.35%) in 3 minutes. Hold at the
tree stage fell to -0.135 ns (TNS -1.857 ns), which the route stage's hold
repair mended (12 buffers).

Run G11
-------

The margin went into flow/cts_repair.tcl for the partition only (commit
f4a9507). G11 is make's rebuild of the partition from G10's placement with
that commit, at 8 threads, in a checkout of its own with G10's stages up to
scan stitching held (``make -o``). Its tree came out the same as G10m's, and
so did its detailed route.

==================  ===========================  ===========================
stage               G10                          G11
==================  ===========================  ===========================
clock tree          +0.030 ns, hold -0.034       +0.501 ns, hold -0.135
cells after tree    408,433 um2                  409,867 um2
global route        -1.870 ns (TNS -319.3)       -1.167 ns (TNS -206.8)
detailed route      -1.369 ns (TNS -77.19)       -0.728 ns (TNS -11.33)
ECO round 1, GDS    -0.394 ns (TNS -15.51)       -0.246 ns (TNS -3.485)
hold at ff          -0.008 ns, 2 endpoints       -0.007 ns, 2 endpoints
==================  ===========================  ===========================

Setup is at ss_100C_1v60, from detailed routing on with the kit's
extraction, and hold at ff_n40C_1v95 after the ECO. The ECO round resized
132 cells, added 10 buffers and 11 hold buffers, split 10 slow clock leaves
with 29 clkbuf_4 cells and routed 643 nets again. The worst paths after it
are still ``entry_sxt`` (-0.246 ns) and ``u_residuals.size_q``, both behind
the residual stage's worst-hit search, and the hold misses are two data bits
of the divider's third stage.

Sign-off
--------

The sign-off run on G11 (``signoff run signoff/gapfit.toml``) was cut off
when the machine was shut down, before its verdict. These items had printed:

* pass: design, size, structure, equiv, antenna, grid, placement,
  parasitics, electrical (13 of 13), corners, bench, lvs, routing,
  exceptions, constrained, sdc, coverage, power, gatesim, ir, rtl, mutants;
* open: slack (-0.246 ns setup at ss_100C_1v60, -0.007 ns hold at
  ff_n40C_1v95 in both modes) and clocks (170.8 ps at tt_025C_1v80 on 18
  pins behind ``u_solver.u_divider.out_slope``);
* fail: crossings, because the entry that lists ``scan_in`` as static in the
  functional mode matches no crossing at the partition. G10's run passed
  crossings without it, so the entry is removed from the partition's
  configuration and kept at the top, where T12 needed it.

DRC and the remaining items had not printed, so they are unchecked on G11.

Not done
--------

* The top was not built on G11's views. T13 reads G10's.
* A second ECO round was not run, because it crashes OpenROAD (G9, G10).
  Two more probes on G10's first-round database still crashed at the first
  cell swap: one with every net's global-route guides cleared first, one
  without the SPEF.
