Own checks on bad inputs
========================

Each check that the project writes was run once on a deliberately broken
input, made as a copy under build/ from a good database or file, and failed
there. The good inputs pass.

Floorplan check and utilization (scripts/check_floorplan.py, scripts/utilization.py)
------------------------------------------------------------------------------------

===================================================  =========================================
broken input                                         result
===================================================  =========================================
SRAM of an odd column turned to R0                   macro orientation FAIL (wants MY)
partition moved 30 um east                           partition channels FAIL (63.12 um)
two south pins swapped                               south pin order FAIL (position 20 holds
                                                     hit_data[21])
pin list missing                                     south pins FAIL
channel keep-out removed                             keep-outs FAIL (only 16% kept out)
top routing layer set to met4                        routing layers FAIL
every keep-out removed                               utilization 20.3%, FAIL, exit code 1
stitched chain of 401 flip-flops                     scan chains FAIL (400 passes)
===================================================  =========================================

CI flow checks (flow/ci_check.tcl)
----------------------------------

===================================================  =========================================
broken input                                         result
===================================================  =========================================
partition SDC without the ``fit_*`` output delays    ``FAIL: check_setup in mode func``
SDC naming ``calibration_*``                         ``[WARNING STA-0366] port 'calibration_*'
                                                     not found.`` and FAIL
SRAM placed outside the core, off grid               ``macro u_misplaced lies outside the core``,
                                                     ``is off the manufacturing grid``
one VPWR pin disconnected                            ``supply pin _46806_/VPWR is not on a
                                                     POWER net``
===================================================  =========================================

Power grid script (flow/mmtp_pdn.tcl)
-------------------------------------

Removing the SRAM grid stopped it with PSM-0069, and a partition abstract with
met5 obstructions stopped it with PDN-0006.

Four-state reset run (scripts/reset_four_state.sh)
--------------------------------------------------

Icarus simulates the whole top with unknown SRAM contents, holds every input
at 0, releases both resets and checks 400 cycles of each clock. On the RTL it
passes in about 2.5 s. Broken copies of one file each, given through
``RESET_FOUR_STATE_FILES``:

===================================================  =========================================
broken input                                         result
===================================================  =========================================
combiner without the reset of ``vec_valid``          ``vec_valid    UNKNOWN on 5 of 800 edges``
                                                     and FAIL
bridge without the reset of its refusal flag         ``apb_pready   UNKNOWN on 5 of 800 edges``,
                                                     the same for ``apb_pslverr``, and FAIL
bench with a 1 us watchdog                           ``FAIL, watchdog at 1000.000 ns``
file list naming a missing file                      ``reset_four_state: FAIL, compile``
===================================================  =========================================

``apb_prdata`` has no reset, because the interface gives it as valid with
``apb_pready``, so the run fails on an unknown bit of it only while
``apb_pready`` is 1. With the bus idle that part covers no edge. Outputs are
not checked while a reset is asserted.

Pending list and floorplan-stage options
----------------------------------------

On the placed top of run T2 (55.4%), the check failed utilization and exited
with 1. With a trial pending list holding ``utilization_mmtp`` it printed
``OPEN  utilization mmtp 55.4% ... (listed: trial row)`` and exited with 0.
With ``--not-placed`` on that placed database it printed ``FAIL  utilization
mmtp: --not-placed given for a placed database``.
