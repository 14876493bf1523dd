source flow/settings.tcl
source flow/corners.tcl
set_thread_count 8

read_db $build_dir/6_cts.odb
read_repair_libraries
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
free_test_pins
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
# GLOBAL ROUTE
source flow/route_layers.tcl
set congestion_report $build_dir/7_congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose \
  {*}[expr {$congestion_limit > 0 ? "-allow_congestion" : ""}]
check_congestion $congestion_report $congestion_limit
write_db $build_dir/7_1_global.odb

estimate_parasitics -global_routing
report_stage $build_dir/7_global_timing.rpt

# REPAIR AT GLOBAL ROUTE
# In the partition this estimate counts short nets at about twice their
# extracted capacitance, because the global routes run from gcell center to
# gcell center (run G8), so its setup is repaired on extracted parasitics
# after detailed routing, and only hold is repaired here. At the top
# this estimate was 0.46 ns better than the extraction (-2.883 against -3.340
# ns, run T9), and its misses are long lanes and chain outputs that only
# buffering mends, which the ECO stage does not do. The top repairs slew,
# capacitance and setup here as well.
set repair_setup [expr {$level eq "mmtp"}]
if {$repair_setup || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  if {$repair_setup} {
    # A stop on one net (RSZ-0074 in the ECO stage of run T9) keeps what was
    # changed up to then, and is logged for the run record.
    foreach repair {
      {repair_design -slew_margin 50 -cap_margin 30}
      {repair_timing -setup -setup_margin 0.05 -skip_pin_swap}
    } {
      if {[catch $repair message]} {
        puts "route: [lindex $repair 0] stopped: $message"
      }
    }
    report_stage $build_dir/7_global_repair_timing.rpt
  }
  repair_timing -hold -hold_margin 0.05
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
  detailed_placement
  check_placement -verbose
  file delete -force $build_dir/7_congestion_repair.rpt
  global_route -end_incremental -congestion_report_file $build_dir/7_congestion_repair.rpt \
    {*}[expr {$congestion_limit > 0 ? "-allow_congestion" : ""}]
  check_congestion $build_dir/7_congestion_repair.rpt $congestion_limit
}

# ANTENNAS
# The margin covers the ratio that detailed routing adds to the global estimate.
# At the top a 30% margin put in 11,428 diodes and still left 384 nets over
# the rule after detailed routing (run T7), so the top takes 10% and leaves the
# rest to the diodes of the ECO stage, which are placed from the routed wires.
array set antenna_margin {gapfit 30 mmtp 10}
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $antenna_margin($level)
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/7_antennas.rpt
# New buffers join the supplies.
global_connect
write_db $build_dir/7_route.odb
