The slew stage at each level's own limit (G31)
==============================================

G30, the partition of a ``make signoff`` from an empty build folder at
commit 46dc11c, failed sign-off on setup (-0.385 ns at ss), hold
(-0.002 ns at ff), and the slew and capacitance of one nor4_1 (record
"Partition rebuilt on a new machine, and the slew stage's legalization
(G28, G29)"). Its three ECO rounds had ended well. The stage after them
broke it.

Cause
-----

G30's third round, timed with the flow's extraction at ss before the slew
stage::

  worst slack max 0.201
  worst slack min 0.101
  input pins over 1.0 ns: 1292
  input pins over 1.2 ns: 277
  input pins over 1.35 ns: 0

and no pin over a slew or capacitance limit. The slew stage held every level
to 0.9 ns, 90% of the 1 ns that the top's SDC sets. The partition's SDC sets
no limit, so sign-off holds it to the kit's Liberty limits (1.5 ns at ss,
1.492 ns at the nor4_1's output). At 0.9 ns the stage found 337 nets, put a
buf_16 on each, sized 208 of their drivers up to x4 and freed 34,462 cells
within 20 um of them for the legalizer, which moved 2,955. The rerouted nets
took setup to -0.385 ns. One sized driver, an xor2 now x4, loaded the
nor4_1 ``_88449_`` that drives it, which then drove 23.12 fF at 1.663 ns.
The antenna stage then had 64 nets to mend, and its 93 buffers moved
neighbours of the port path that ended at -0.002 ns hold.

Change
------

Commit cf365a5:

* The stage's limit is 90% of the level's own: the SDC's
  ``set_max_transition`` on the design where there is one, otherwise the
  ss library's ``default_max_transition``. That is 0.9 ns at the top as
  before and 1.35 ns in the partition.
* After sizing, each sized driver's input nets are timed again on their
  extracted wires with the larger input capacitance. A size that puts any
  load of such a net past the limit goes back to the driver's cell. Run on
  G30's third round with the old limit forced, to exercise it, it took back
  27 of 208 sizes.
* The antenna stage takes up to eight passes, and a net left over the rule
  ends the stage with an error that stops make (the layout is kept beside
  the output for a look). It used to write its database after four passes
  whatever was left, and make stepped over any failure of it.

G31
---

G31 is ``make gapfit-final gapfit-abstract`` at commit cf365a5 on G30's
build folder, so its stages up to the route are G30's. Its three ECO rounds
repeat G30's byte for byte (the first and third databases compared by
checksum). The slew stage found nothing past 1.35 ns, and the antenna
stage no net over the rule, so the final layout is G30's third round::

  slew: 0 data nets with a load past 1.35 ns at ss_100C_1v60
  antenna: pass 1, 0 nets over the rule

=====================  ==========  ==========  ============
stage                  setup (ns)  hold (ns)   area (um2)
=====================  ==========  ==========  ============
detailed route         -0.936      +0.031      419,293
ECO round 1 (opening)  -0.936      +0.031      419,293
ECO round 2 (opening)  -0.292      +0.052      421,130
ECO round 3 (opening)  -0.045      +0.051      422,858
final report, ss       +0.201      +0.101      424,930
final report, ff                   +0.049
=====================  ==========  ==========  ============

Areas here are the flow's design area. Sign-off of G31 (``signoff run
signoff/gapfit.toml``) passed every group except the pending rows of G30's
misses, under which nothing failed any more::

  figures: ... cell_area_um2=4.1109e+05 ... power_mw=36.695 ...
    setup_slack_ns=0.20148 hold_slack_ns=0.048862 ... excepted_endpoints=32
  SIGNOFF FAIL gapfit (not signed off): 25 passed; failed: slack,
    electrical, record

These are G27's figures to the last digit, so G31 is G27's layout. With
those rows removed (commit fb9f4da), sign-off ran again, and with
``--release`` beside it::

  SIGNOFF PASS gapfit: 28 passed; not applicable: lock, frozen, macros,
    rebuilt, levels, faults

in both runs (the lock is compared in CI, where the locked limits are at
hand). The ECO stage run again at commit fb9f4da on a copy of G30's build
folder up to the route wrote a third round and an ECO database equal byte
for byte to G31's, so the later commits, which change the ECO script only
in the top's antenna passes, give the same partition.

Not run or not checked
----------------------

* G31 was not built from an empty build folder. Its stages up to the
  route are G30's, which were, at commit 46dc11c. No later commit changes
  a script or input of those stages.
* A rebuild on another machine can part from G31 in its ECO rounds, as G28
  parted from G27.

runs/signoff.csv holds G27's partition figures, and G31's sign-off report
gives every one of them to the digits that the file keeps, so ``make
signoff-record`` would write the partition's rows unchanged.
