Runs
====

Every run that decided something, failed ones too. WNS and TNS are setup
figures at ss_100C_1v60 in the functional mode, with the parasitics of the
stage reached. Hold, overflow and DRC columns stay empty until a run reaches
the stage that measures them. Area is the standard-cell area of the level.

=====  ======  =================  =========  ========  ====  ========  ===  =============  ==========================
run    level   stage reached      WNS (ns)   TNS (ns)  hold  overflow  DRC  area (um2)     record
=====  ======  =================  =========  ========  ====  ========  ===  =============  ==========================
S1     gapfit  solver, synthesis  -6.383     -163.2                         125,935        runs/solver_depth.rst
S2     gapfit  solver, synthesis  -0.51                                     128,698        runs/solver_depth.rst
Y1     gapfit  synthesis                                                    312,054        runs/first_synthesis.rst
Y2     mmtp    synthesis                                                    224,515        runs/first_synthesis.rst
G1     gapfit  placement          -0.542     -3.754                         383,565        runs/gapfit_placement.rst
G2     gapfit  placement          -0.047     -0.168                         381,906        runs/gapfit_placement.rst
G3     gapfit  placement          -0.461     -0.916                         392,790        runs/gapfit_placement.rst
T1     mmtp    placement          -0.038     -0.060                         335,982        runs/mmtp_placement.rst
T2     mmtp    placement          -5.209     -475.4                         about 428,000  runs/mmtp_placement.rst
T3     mmtp    placement          -0.017     -0.017                         340,035        runs/mmtp_placement.rst
=====  ======  =================  =========  ========  ====  ========  ===  =============  ==========================

S1 and S2 have no placement: their slack follows OpenROAD's repair of the
netlist with no wires.

Pictures
--------

* runs/pictures/gapfit_floorplan.png and gapfit_place.png (run G3)
* runs/pictures/mmtp_floorplan.png and mmtp_place.png (run T3)
