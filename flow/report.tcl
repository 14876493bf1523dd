source flow/settings.tcl
source flow/corners.tcl
set_thread_count 8

read_db $build_dir/7_eco.odb
read_repair_libraries
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
free_test_pins
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
  read_spef -corner $corner $::env(SPEF)_$corner.spef
}
report_stage $::env(REPORT)
