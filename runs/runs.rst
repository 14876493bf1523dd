Runs
====

Every run that decided something, failed ones too. WNS and TNS are setup
figures at ss_100C_1v60 in the functional mode, with the parasitics of the
stage reached. Hold, overflow and DRC columns stay empty until a run reaches
the stage that measures them. Area is the standard-cell area of the level.

====  ======  =================  ========  ========  =========  ========  ======  =============  ======================================
run   level   stage reached      WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC     area (um2)     record
====  ======  =================  ========  ========  =========  ========  ======  =============  ======================================
S1    gapfit  solver, synthesis  -6.383    -163.2                                 125,935        Solver depth at the slow corner
S2    gapfit  solver, synthesis  -0.51                                            128,698        Solver depth at the slow corner
Y1    gapfit  synthesis                                                           312,054        First synthesis of both levels
Y2    mmtp    synthesis                                                           224,515        First synthesis of both levels
G1    gapfit  placement          -0.542    -3.754                                 383,565        Partition placement
G2    gapfit  placement          -0.047    -0.168                                 381,906        Partition placement
G3    gapfit  placement          -0.461    -0.916                                 392,790        Partition placement
T1    mmtp    placement          -0.038    -0.060                                 335,982        Top-level placement
T2    mmtp    placement          -5.209    -475.4                                 about 428,000  Top-level placement
T3    mmtp    placement          -0.017    -0.017                                 340,035        Top-level placement
G4    gapfit  clock tree         -0.508    -1.466    +0.048                       411,965        Partition scan, clock tree and routing
G4    gapfit  global route       -3.077    -354.7    +0.064     0                 411,965        Partition scan, clock tree and routing
G4    gapfit  detailed route                                              31,350  411,965        Partition scan, clock tree and routing
T4    mmtp    placement          -0.886    -4.072                                 362,903        Top-level scan, clock tree and routing
T5    mmtp    clock tree         -0.868    -9.341    +0.050                       381,047        Top-level scan, clock tree and routing
T5    mmtp    global route                                      100,671           381,047        Top-level scan, clock tree and routing
G5    gapfit  placement          -0.126    -0.324                                 392,944        Top-level scan, clock tree and routing
T6    mmtp    placement          -0.765    -7.415                                 348,196        Top-level scan, clock tree and routing
G6    gapfit  placement          -0.047    -0.080                                 391,841        Partition to GDS
G6    gapfit  clock tree         +0.057    0.000     +0.052                       408,581        Partition to GDS
G6    gapfit  global route       -1.549    -338.0    +0.050     0                 408,581        Partition to GDS
G6    gapfit  detailed route     -0.814    -69.48    +0.042     0         0       411,266        Partition to GDS
G6    gapfit  ECO, GDS           -0.043    -0.043    +0.051     0         0       412,492        Partition to GDS
F1    mmtp    placement          -7.894    -627.2                                 479,768        Top floorplan for routing
F2    mmtp    global route       -0.583    -0.978               2                 about 365,000  Top floorplan for routing
F3    mmtp    global route       -0.069    -0.087               0                 353,467        Top floorplan for routing
T7    mmtp    placement          -0.053    -0.078                                 356,199        Top floorplan for routing
T7    mmtp    clock tree         +0.053    0.000     +0.050                       383,896        Top floorplan for routing
T7    mmtp    global route       -1.507    -86.10    +0.014     0                 383,896        Top floorplan for routing
T7    mmtp    detailed route     -2.122    -123.0    -0.019     0         0       400,229        Top floorplan for routing
T7    mmtp    ECO round 1        -3.094    -124.5    -0.010     0         0       410,062        Top floorplan for routing
T8    mmtp    placement          0.000     0.000                                  345,647        Both levels to GDS
T8    mmtp    clock tree         +0.050    0.000     +0.029                       373,383        Both levels to GDS
T9    mmtp    placement          -0.014    -0.014                                 345,435        Both levels to GDS
T9    mmtp    clock tree         +0.050    0.000     -0.023                       371,563        Both levels to GDS
T9    mmtp    global route       -2.883    -86.93    -0.212     0                 371,563        Both levels to GDS
T9    mmtp    detailed route     -3.340    -104.8    -0.010     0         0       380,296        Both levels to GDS
G7    gapfit  ECO, GDS           -0.036    -0.079    +0.030     0         0       412,497        Both levels to GDS
T9    mmtp    ECO round 1, GDS   -1.470    -31.56    -0.439     0         0       385,177        Both levels to GDS
G8    gapfit  placement          -0.047    -0.080                                 391,841        Top clock balance
G8    gapfit  clock tree         +0.057    0.000     +0.052                       408,581        Top clock balance
G8    gapfit  global route       -1.549    -338.0    +0.050     0                 408,581        Top clock balance
G8    gapfit  detailed route     -0.775    -63.61    +0.049     0         0       411,266        Top clock balance
G8    gapfit  ECO, GDS           -0.045    -0.223    +0.032     0         0       412,583        Top clock balance
T10   mmtp    placement          -0.014    -0.014                                 342,430        Top clock balance
T10   mmtp    clock tree         +0.054    0.000     +0.003                       367,949        Top clock balance
T10   mmtp    global route       -2.708    -75.13    -0.145     0                 367,949        Top clock balance
T10   mmtp    detailed route     -0.518    -9.279    -0.051     0         0       384,965        Top clock balance
T10   mmtp    ECO round 1, GDS   -0.345    -3.997    -0.239     0         0       388,852        Top clock balance
T11   mmtp    clock tree         +0.055    0.000     +0.052                       407,397        Top clock tree and long lanes
T11   mmtp    global route       -1.969    -87.46    -0.141     0                 407,397        Top clock tree and long lanes
T11   mmtp    detailed route     -0.653    -23.85    -0.072     0         0       423,127        Top clock tree and long lanes
T11   mmtp    ECO round 1        -0.956    -24.56    -0.195     0         0       about 425,000  Top clock tree and long lanes
T11   mmtp    ECO round 2, GDS   -0.582    -10.66    -0.042     0         0       425,893        Top clock tree and long lanes
G9    gapfit  placement          -0.080    -1.063                                 401,058        Partition setup at global route
G9    gapfit  clock tree         -0.019    -0.019    +0.050                       420,304        Partition setup at global route
G9    gapfit  global route       -1.023    -169.6    +0.030     0                 420,304        Partition setup at global route
G9    gapfit  detailed route     -1.041    -8.268    +0.009     0         0       423,200        Partition setup at global route
G8e   gapfit  ECO round 1        -0.134    -1.463    +0.011     0         0       412,359        ECO repair and flow agreement
G10   gapfit  placement          -0.029    -0.039                                 391,862        Partition at the derived budgets
G10   gapfit  clock tree         +0.030    0.000     -0.034                       408,433        Partition at the derived budgets
G10   gapfit  global route       -1.870    -319.3    +0.038     0                 408,433        Partition at the derived budgets
G10   gapfit  detailed route     -1.369    -77.19    +0.009     0         0       411,518        Partition at the derived budgets
G10   gapfit  ECO round 1, GDS   -0.394    -15.51    -0.008     0         0       413,585        Partition at the derived budgets
T12   mmtp    clock tree         +0.055    0.000     +0.050                       372,156        Top with the new ECO and 1,000 um wires
T12   mmtp    global route       -2.290    -61.60    -0.113     0                 372,156        Top with the new ECO and 1,000 um wires
T12   mmtp    detailed route     -0.312    -2.147    -0.018     0         0       387,950        Top with the new ECO and 1,000 um wires
T12   mmtp    ECO round 1        -0.132    -0.194    -0.190     0         0                      Top with the new ECO and 1,000 um wires
T12   mmtp    ECO round 2, GDS   +0.023    0.000     +0.043     0         0       393,232        Top with the new ECO and 1,000 um wires
G10m  gapfit  clock tree         +0.501    0.000     -0.135                       409,867        Partition tree stage with a setup margin
G10m  gapfit  global route       -1.167    -206.8    -0.108     0                 409,867        Partition tree stage with a setup margin
G10m  gapfit  detailed route     -0.728    -11.33    +0.017     0         0       413,273        Partition tree stage with a setup margin
G11   gapfit  clock tree         +0.501    0.000     -0.135                       409,867        Partition tree stage with a setup margin
G11   gapfit  global route       -1.167    -206.8    -0.108     0                 409,867        Partition tree stage with a setup margin
G11   gapfit  detailed route     -0.728    -11.33    +0.016     0         0       413,273        Partition tree stage with a setup margin
G11   gapfit  ECO round 1, GDS   -0.246    -3.485    -0.007     0         0       414,405        Partition tree stage with a setup margin
T13   mmtp    clock tree         +0.043    0.000     +0.051                       374,365        Top on the partition at the derived budgets
T13   mmtp    global route       -1.128    -53.75    -0.103     0                 374,365        Top on the partition at the derived budgets
T13   mmtp    detailed route     -0.400    -7.628    -0.052     0         0       390,964        Top on the partition at the derived budgets
T13   mmtp    ECO round 1        -0.185    -2.195    +0.031     0         0                      Top on the partition at the derived budgets
T13   mmtp    ECO round 2, GDS   -0.035    -0.035    +0.049     0         0       395,348        Top on the partition at the derived budgets
G12   gapfit  clock tree         +0.501    0.000     -0.135                                      First make signoff runs
G12   gapfit  global route       -1.167    -206.8    -0.108     0                                First make signoff runs
G12   gapfit  detailed route     -0.746    -10.12    +0.016     0         0                      First make signoff runs
G12   gapfit  ECO round 1, GDS   -0.276    -2.758    -0.006     0         0       400,580        First make signoff runs
G12e  gapfit  ECO round 2        -0.052    -0.097    +0.050     0         0                      First make signoff runs
T14   mmtp    clock tree         +0.042    0.000     +0.050                                      First make signoff runs
T14   mmtp    global route       -1.119    -40.76    -0.848     0                                First make signoff runs
T14   mmtp    detailed route     -0.366    -3.480    -0.014     0         0                      First make signoff runs
T14   mmtp    ECO round 1        -0.115    -0.191    +0.032     0         0                      First make signoff runs
T14   mmtp    ECO round 2, GDS   -0.049    -0.049    +0.047     0         0       389,152        First make signoff runs
G13   gapfit  ECO round 2, GDS   -0.052    -0.097    +0.027     0         0       401,405        First make signoff runs
T15   mmtp    ECO round 2, GDS   -0.120    -0.172    -0.025     0         0       389,282        First make signoff runs
G14   gapfit  ECO round 2        -0.092    -0.692    +0.024     0         0                      ECO at the typical corner
G14   gapfit  ECO round 3        -0.048    -0.138    +0.024     0         0                      ECO at the typical corner
G14   gapfit  ECO round 4        crashed                                                         ECO at the typical corner
G15   gapfit  ECO round 1        -0.627    -19.60    -0.282     0         0                      ECO at the typical corner
G15   gapfit  ECO rounds 2, 3    crashed                                                         ECO at the typical corner
T16   mmtp    ECO round 1        -0.402    -3.548    -0.096     0         0                      ECO at the typical corner
T16   mmtp    ECO round 2        -0.140    -0.140    -0.246     0         0                      ECO at the typical corner
T16   mmtp    ECO round 3        +0.003    0.000     +0.052     0         0                      ECO at the typical corner
G16   gapfit  detailed route     -0.746    -10.12    +0.016     0         0                      Release run 1.0
G16   gapfit  ECO round 1        -0.264    -2.579    -0.006     0         0                      Release run 1.0
G16   gapfit  ECO round 2        -0.092    -0.692    +0.024     0         0                      Release run 1.0
G16   gapfit  ECO round 3, GDS   +0.076    0.000     +0.029     0         0       403,039        Release run 1.0
T17   mmtp    clock tree         +0.042    0.000     +0.050                                      Release run 1.0
T17   mmtp    global route       -1.119    -40.76    -0.848     0                                Release run 1.0
T17   mmtp    detailed route     -0.624    -1.919    -0.325     0         0                      Release run 1.0
T17   mmtp    ECO round 1        -0.252    -1.627    -0.088     0         0                      Release run 1.0
T17   mmtp    ECO round 2        -0.082    -0.124    -0.327     0         0                      Release run 1.0
T17   mmtp    ECO round 3, GDS   +0.014    0.000     -0.049     0         0       400,150        Release run 1.0
G17   gapfit  ECO round 4        -0.373    -13.86    -0.099     0         0                      Pre-route margins and a fourth ECO round
G18   gapfit  ECO round 4        -0.231    -2.042    -0.279     0         0                      Pre-route margins and a fourth ECO round
T18   mmtp    ECO round 4        +0.181    0.000     +0.050     0         0                      Pre-route margins and a fourth ECO round
T19   mmtp    ECO round 4        +0.179    0.000     +0.050     0         0                      Pre-route margins and a fourth ECO round
T20   mmtp    clock tree         +0.056    0.000     +0.049                                      Pre-route margins and a fourth ECO round
T20   mmtp    global route       -0.775    -19.31    -0.952     0                                Pre-route margins and a fourth ECO round
T20   mmtp    detailed route     -0.174    -0.420    -0.024     0         0                      Pre-route margins and a fourth ECO round
T20   mmtp    ECO round 1        -0.381    -0.834    -0.084     0         0                      Pre-route margins and a fourth ECO round
T20   mmtp    ECO round 2        -0.057    -0.077    -0.246     0         0                      Pre-route margins and a fourth ECO round
T20   mmtp    ECO round 3        +0.013    0.000     -0.059     0         0                      Pre-route margins and a fourth ECO round
T20   mmtp    ECO round 4        +0.013    0.000     +0.051     0         0                      Pre-route margins and a fourth ECO round
G20   gapfit  clock tree         +0.431    0.000     -0.056                                      Pre-route margins and a fourth ECO round
G20   gapfit  detailed route     -0.680    -15.15    +0.024     0         0                      Pre-route margins and a fourth ECO round
G20   gapfit  ECO round 1        -0.333    -20.94    -0.025     0         0                      Pre-route margins and a fourth ECO round
G20   gapfit  ECO round 2        -0.210    -3.479    +0.051     0         0                      Pre-route margins and a fourth ECO round
G20   gapfit  ECO round 3, GDS   +0.152    0.000     +0.046     0         0                      Pre-route margins and a fourth ECO round
G19   gapfit  detailed route     -0.746    -10.12    +0.016     0         0                      Release run 1.1
G19   gapfit  ECO round 3, GDS   +0.076    0.000     +0.029     0         0       403,039        Release run 1.1
T21   mmtp    clock tree         +0.056    0.000     +0.049                                      Release run 1.1
T21   mmtp    global route       -0.775    -19.31    -0.952     0                                Release run 1.1
T21   mmtp    detailed route     -0.174    -0.420    -0.024     0         0                      Release run 1.1
T21   mmtp    ECO round 4, GDS   +0.013    0.000     +0.051     0         0       420,198        Release run 1.1
G21   gapfit  clock tree         +0.410    0.000     -0.052                                      Clock gates, the partition's tree and chain ends
G21   gapfit  global route       -1.532    -213.2    +0.033     0                                Clock gates, the partition's tree and chain ends
G21   gapfit  detailed route     -0.953    -11.30    +0.035     0         0                      Clock gates, the partition's tree and chain ends
G21   gapfit  ECO round 1        -0.364    -11.77    +0.055     0         0                      Clock gates, the partition's tree and chain ends
G21   gapfit  ECO round 2        -0.191    -2.128    +0.049     0         0                      Clock gates, the partition's tree and chain ends
G21   gapfit  ECO round 3, GDS   +0.003    0.000     +0.051     0         0       408,458        Clock gates, the partition's tree and chain ends
T22   mmtp    clock tree         +0.061    0.000     +0.048                                      Clock gates, the partition's tree and chain ends
T22   mmtp    global route       -0.821    -20.81    -0.384     0                                Clock gates, the partition's tree and chain ends
T22   mmtp    detailed route     -0.173    -0.448    -0.034     0         0                      Clock gates, the partition's tree and chain ends
T22   mmtp    ECO round 1        -0.588    -1.369    -0.077     0         0                      Clock gates, the partition's tree and chain ends
T22   mmtp    ECO round 2        -0.564    -1.162    -0.554     0         0                      Clock gates, the partition's tree and chain ends
T22   mmtp    ECO round 3        +0.102    0.000     -0.092     0         0                      Clock gates, the partition's tree and chain ends
T22   mmtp    ECO round 4        +0.102    0.000     +0.050     0         0                      Clock gates, the partition's tree and chain ends
G22   gapfit  global route       -1.532    -213.2    +0.033     0                                Release run 1.2
G22   gapfit  detailed route     -0.953    -11.30    +0.035     0         0                      Release run 1.2
G22   gapfit  ECO round 3, GDS   +0.003    0.000     +0.051     0         0       408,458        Release run 1.2
T23   mmtp    clock tree         +0.050    0.000     +0.048                                      Release run 1.2
T23   mmtp    global route       -0.800    -19.69    -0.832     0                                Release run 1.2
T23   mmtp    detailed route     -0.235    -0.970    +0.056     0         0                      Release run 1.2
T23   mmtp    ECO round 1        -0.115    -0.508    -0.149     0         0                      Release run 1.2
T23   mmtp    ECO round 2        -0.166    -0.166    -0.050     0         0                      Release run 1.2
T23   mmtp    ECO round 3        +0.075    0.000     -0.043     0         0                      Release run 1.2
T23   mmtp    ECO round 4, GDS   +0.076    0.000     +0.045     0         0                      Release run 1.2
T23   mmtp    sign-off           +0.076    0.000     +0.045     0         0       426,345        Release run 1.2
T24p  mmtp    placement          stopped                                                         Release run 1.2
T25   mmtp    ECO round 1        -0.114    -0.485    -0.151     0         0                      Partition input ceilings (T25)
T25   mmtp    ECO round 2        -0.205    -0.520    -0.118     0         0                      Partition input ceilings (T25)
T25   mmtp    ECO round 3        +0.227    0.000     -0.083     0         0                      Partition input ceilings (T25)
T25   mmtp    ECO round 4, GDS   +0.226    0.000     +0.045     0         0                      Partition input ceilings (T25)
T25   mmtp    sign-off           +0.226    0.000     +0.045     0         0       426,632        Partition input ceilings (T25)
T27p  mmtp    placement          -0.127    -1.043                                 405,632        Top utilization at placement (T27p to T29p)
T28p  mmtp    placement          0.000     0.000                                  328,486        Top utilization at placement (T27p to T29p)
T28p  mmtp    clock tree         +0.136    0.000     +0.050                       382,680        Top utilization at placement (T27p to T29p)
T28p  mmtp    global route       -0.500    -6.847    -0.069     0                 382,680        Top utilization at placement (T27p to T29p)
T28p  mmtp    detailed route                                    0         0       403,183        Top utilization at placement (T27p to T29p)
T29p  mmtp    placement          0.000     0.000                                  362,825        Top utilization at placement (T27p to T29p)
G23   gapfit  global route       -1.532    -213.2    +0.033     0                                Release run 1.3
G23   gapfit  ECO round 3, GDS   -0.237    -9.859    +0.052     0         0                      Release run 1.3
G23   gapfit  sign-off           -0.237    -9.859    +0.052     0         0       407,400        Release run 1.3
G24   gapfit  ECO round 3, GDS   +0.201    0.000     +0.049     0         0                      Release run 1.3
G24   gapfit  sign-off           +0.201    0.000     +0.049     0         0       411,092        Release run 1.3
T26   mmtp    clock tree         +0.050    0.000     +0.048                       394,418        Release run 1.3
T26   mmtp    global route       -0.792    -19.99    -0.648     0                 394,418        Release run 1.3
T26   mmtp    ECO round 1        -0.325    -1.245    -0.098     0         0                      Release run 1.3
T26   mmtp    ECO round 2        -0.032    -0.032    -0.125     0         0                      Release run 1.3
T26   mmtp    ECO round 3        +0.041    0.000     -0.138     0         0                      Release run 1.3
T26   mmtp    ECO round 4, GDS   +0.038    0.000     +0.052     0         0       433,556        Release run 1.3
T30p  mmtp    ECO round 5        +0.038    0.000     +0.001     0         0                      Release run 1.4
G25   gapfit  ECO round 3, GDS   -0.156    -2.922    +0.005     0         0                      Release run 1.4
G25   gapfit  sign-off           -0.156    -2.922    +0.005     0         0       411,140        Release run 1.4
G26   gapfit  ECO round 3        +0.201    0.000     +0.049     0         0                      Release run 1.4
T31   mmtp    clock tree         +0.136    0.000     +0.050                       382,647        Release run 1.4
T31   mmtp    global route       -0.461    -3.321    -0.080     0                 382,647        Release run 1.4
T31   mmtp    detailed route     +0.122    0.000     -0.114     0         0       403,125        Release run 1.4
T31   mmtp    ECO round 1        -0.090    -0.099    -0.080     0         0       416,962        Release run 1.4
T31   mmtp    ECO round 2        -0.383    -1.375    -0.256     0         0       419,826        Release run 1.4
G27   gapfit  ECO round 3, GDS   +0.201    0.000     +0.049     0         0                      Layout of the APB handshake mend
G27   gapfit  sign-off           +0.201    0.000     +0.049     0         0       411,092        Layout of the APB handshake mend
T32a  mmtp    placement          stopped                                                         Layout of the APB handshake mend
T32   mmtp    clock tree         +0.063    0.000     +0.047                       424,368        Layout of the APB handshake mend
T32   mmtp    global route       -0.933    -5.414    -0.075     0                 424,368        Layout of the APB handshake mend
T32   mmtp    detailed route     -0.754    -3.146    -1.101     0         0       449,326        Layout of the APB handshake mend
T32   mmtp    sign-off           -0.754    -3.138    -1.101     0         0       382,493        Layout of the APB handshake mend
T34   mmtp    ECO round 1        -1.596    -21.801   -0.658     5         0       469,549        Top ECO with whole-layout antenna guides
T34   mmtp    ECO round 2        -0.483    -2.238    -0.530     5         0       475,759        Top ECO with whole-layout antenna guides
T34   mmtp    ECO round 3        -0.146    -0.146    -0.133     5         0       480,308        Top ECO with whole-layout antenna guides
T34   mmtp    ECO round 4        +0.043    0.000     +0.035     5         0       483,476        Top ECO with whole-layout antenna guides
T34p  mmtp    antenna stage                                     5         0                      Top ECO with whole-layout antenna guides
T34a  mmtp    sign-off           +0.043    0.000     +0.035     5         0       416,820        Top ECO with whole-layout antenna guides
T34   mmtp    slew, antennas     +0.044    0.000     +0.035     5         0       483,932        Top ECO with whole-layout antenna guides
T34   mmtp    sign-off           +0.044    0.000     +0.035     5         0       417,099        Top ECO with whole-layout antenna guides
G28   gapfit  ECO round 3, GDS   -0.458    -1.733    +0.030     0         0                      Partition rebuilt on a new machine
G28   gapfit  sign-off           -0.458    -1.733    +0.030     0         0       421,344        Partition rebuilt on a new machine
G29   gapfit  slew stage, GDS    -0.136    -0.793    -0.008     0         0                      Partition rebuilt on a new machine
G29   gapfit  sign-off           -0.136    -0.794    -0.008     0         0       424,238        Partition rebuilt on a new machine
G30   gapfit  final, GDS         -0.385    -1.973    -0.002     0         0                      Partition rebuilt on a new machine
G30   gapfit  sign-off           -0.385    -1.973    -0.002     0         0       423,800        Partition rebuilt on a new machine
G31   gapfit  final, GDS         +0.201    0.000     +0.049     0         0       424,930        The slew stage at each level's own limit
G31   gapfit  sign-off           +0.201    0.000     +0.049     0         0       411,090        The slew stage at each level's own limit
T35a  mmtp    ECO round 1        -2.494              -0.694                                      Port register clocks against the mean
T35   mmtp    ECO round 1        -1.744              -1.294                                      Port register clocks against the mean
T35   mmtp    ECO round 2        -0.373              -1.055                                      Port register clocks against the mean
T35   mmtp    ECO round 3        -0.004              -0.048                                      Port register clocks against the mean
T35   mmtp    ECO round 4        stopped                                                         Port register clocks against the mean
T36   mmtp    detailed route     -0.787    -3.336    -0.179     0         0                      Port register clocks against the mean
T37   mmtp    placement          0.000     0.000                                                 Port registers back in the south band
T37   mmtp    detailed route     -0.601    -4.713    -0.274     0         0                      Port registers back in the south band
T37   mmtp    ECO round 2        -1.850    -20.335   -0.385                                        Port registers back in the south band
T37   mmtp    ECO round 3        -0.486    -2.670    -0.444                                        Port registers back in the south band
T37   mmtp    ECO round 4        -0.174    -0.426    -0.117                                        Port registers back in the south band
T37   mmtp    final, GDS         -0.214    -0.601    +0.050     0         0                      Port registers back in the south band
T37   mmtp    sign-off           -0.214    -0.601    +0.050     0         0       415,610        Port registers back in the south band
====  ======  =================  ========  ========  =========  ========  ======  =============  ======================================

S1 and S2 have no placement: their slack follows OpenROAD's repair of the
netlist with no wires. From G4 on, setup is at ss_100C_1v60 and hold at
ff_n40C_1v95, with the clock tree propagated. G4's DRC figure is the detailed
router's count after its second iteration, and T5's overflow that of a global
route stopped after five rounds. G5 and T6 are the clean CI build of the
final scripts, which leave paths from ``scan_en`` and ``test_mode`` untimed
from placement on. From G6 on, the detailed route and ECO rows are timed on
the kit's extraction rules (maximum at ss_100C_1v60, minimum at
ff_n40C_1v95). G8 and T10 are a rebuild from an empty build folder. T10's
global route row is before the repair that now follows it at the top, and
T10's and T11's areas are the cell areas of the utilization script. T11
reuses T10's placement. G9 is the partition with its signal wire fitted to
the extraction, from its synthesis on, and its placement and tree figures are
on that fitted estimate. G8e is one round of the new ECO script on G8's
routed database, timed with the SDC of G8. G10 is the partition at the
derived port budgets, finished from its first ECO round after the second
crashed. T12 reuses T10's placement and reads G8's final views. G10m is a trial on
G10's tree at 4 threads, timed at ss only after routing. G11 reuses G10's
placement. T13 reuses T10's placement and reads G10's final views, and its
areas are those of the utilization script. G12 and T14 are the first `make signoff` run from an empty build folder (commit 5eb7c1d), G13 and T15 the second (commit e26f279); G12e is the second ECO round tried on G12's database, and G13's and T15's rows are sign-off's figures, hold at the worst corner. G17, G18, T18 and T19 are a fourth ECO round on the
final databases of G16 and T17. G20 is the partition rebuilt from G16's
stitched placement with a shorter tree wire, and T20 the top rebuilt from
T17's balanced tree with the pre-route margins; T20's ECO rows are those of
the committed script, after its first rounds had crashed. G19 and T21 are
the second release run (commit 07e4757). They repeat G16 and T20 figure for
figure, so their intermediate rounds are not listed again. G21 is the partition
rebuilt from G19's stitched placement with the tree of commit 23c2a8c, its
ECO rounds run again with a global route ahead of each after its third round
had crashed; its last row is sign-off's. T22 is the top rebuilt from T21's
stitched placement with G19's views, the gate placement, the slow-lane
sizing and the floors. G22 and T23 are the third release run (commit
53bab18). G22 repeats G21 figure for figure, and its last row is sign-off's.
T23's hold figures after its first three ECO rounds come from the next round's opening report,
and its last from the ECO stage's report at ff_n40C_1v95; its sign-off row is the
run taken up again at commit fcc9462. T24p is T23's netlist placed with the bays raised into the
channels, stopped when global placement diverged. T25 is T23's routed
database taken through the top's ECO again with the partition input
ceilings (commit 1e886d7), with G22 as its partition; its rows follow T23's
convention. T27p to T29p are placement probes of release run 1.3's netlist
with more free area (987,335 um2 for T27p and T28p, 986,733 um2 for T29p)
and, from T28p on, the placer's first timing-driven repair kept virtual.
T28p's global route row is before the repair that follows it, and its detailed route was not timed. G23 and T26 are the fourth release run (commit
a36aa6a) on a new machine. G24 is G23's first ECO round taken through the
second and third again with the sizing retry of commit 3ecf95d. T26's areas
are those of the utilization script, and its ECO rows follow T23's convention.
T30p is one more ECO round on T26's final database with the far split buffer
move of commit 4ea957d, and its row is sign-off's slack group. G25 and T31 are
the fifth release run (commit 4ea957d). G26 is G25's third ECO round run
again with commit c0c7adc, and its layout equals G24's. T31's global route
row is before the repair that follows it, its ECO rows follow T23's
convention, and its areas are those of the utilization script. G27 and T32 are the
layout of the APB handshake mend (commit 0029b5d). T32a is its first top placement,
stopped when global placement did not converge. T32's areas are those of the
utilization script by the specification's measure (over the area left free by macros
and halos), and its detailed route row is the extracted timing before its first
ECO round, which stopped in the detailed router; its sign-off row gives
sign-off's own cell area. T34 is T32's route taken through the four ECO
rounds of commit fa6cafe and the slew and antenna stages that follow them
(commits 3583f59 and 0d3cea4). Each ECO row is the next step's opening
report on the flow's extraction, with hold the worst of the three corners,
and overflow the gcells that its global routes left over by one track;
its areas are those of the utilization script, its sign-off row gives
sign-off's own cell area, and the antenna column of its record gives the
nets left over the rule after each round. T34p is the antenna stage on
round 1's database (no net over the rule), and T34a is round 4 with the
antenna stage alone, whose sign-off failed on slew and port skew. G28 is
the partition built from an empty build folder at commit cf11e16 on a new
machine, and G29 that commit's successor's slew stage run on G28's third
ECO round. G30 is the partition of a ``make signoff`` at commit 46dc11c
from an empty build folder, on the machine after G28's. G31 is G30's route
taken through the ECO stage of commit cf365a5 by ``make``. T37 is the top
built by ``make`` at commit 3595817 on G31's views from its placement; its
placement row is the flow's report after the port registers' return, its route row is the
opening report of its first ECO round, and each ECO row the opening report
of that round, with hold the worst of the three corners. T35a and T35 are the ECO rounds that move late port registers,
driven step by step from T32's route in a clone whose build was lost with
its machine; each row is the next round's opening report, with hold the
worst of the three corners. T36 is the top at commit cf11e16 from an empty
build folder, on G28's views; its route row is the opening report of its
first ECO round. F1 to F3 are floorplan trials of the top on the partition of
G4, placed and globally routed without the clock tree. F2's area is estimated
from its 44.4% utilization.

Pictures
--------

* runs/pictures/gapfit_floorplan.png and gapfit_place.png (run G8)
* runs/pictures/mmtp_floorplan.png and mmtp_place.png (run T10)
* runs/pictures/gapfit_congestion.png (run G8) and mmtp_congestion.png (run
  T10), the global routes' congestion maps
* runs/pictures/mmtp_route.png (run T7), the top after detailed routing
* runs/pictures/gapfit_final.png (run G22, release run 1.2) and
  mmtp_final.png (run T37), the final layouts
* runs/pictures/mmtp_t31_route.png (run T31, release run 1.4), the top with
  the edge bays after detailed routing
