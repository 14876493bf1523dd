source flow/settings.tcl
source flow/port_clock.tcl
set_thread_count 8

read_libraries $slow_corner
read_db $build_dir/4_place.odb
read_sdc constraints/${level}_func.sdc
set_dont_use $dont_use
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
  set_false_path -from [get_ports $port]
}
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-$top_routing_layer($level) -clock met3-$top_routing_layer($level)

# PORT REGISTERS ALONG THE SOUTH EDGE
# The placer draws some hit pin registers up to the strips of copy B beside
# their loads, up to 800 um from their pins, where the tree's leaves are later
# than along the south edge. On the top's detailed route at commit 962821c,
# 15 of the 62 port registers above the SRAM row's halo lay more than 0.5 ns
# from the mean clock at ss, and none of the 336 below it. Each such register
# goes back to the south band, above its port, and only those registers move
# when the band is legalized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_top inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    set south_top [expr {min($south_top, [[$inst getBBox] yMin] - round(2 * $row_height * $dbu))}]
  }
}
set band_y [expr {[[$block getCoreArea] yMin] + round(5 * $row_height * $dbu)}]

set returned {}
foreach pin [port_register_clock_pins [core_register_clock_pins]] {
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  if {$y < $south_top} {
    continue
  }
  set port_x {}
  set ends [concat [get_fanin -to [get_pins -of_objects $cell -filter "direction==input"] -flat -startpoints_only] \
    [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -flat -endpoints_only]]
  foreach end $ends {
    set name [get_full_name $end]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [regexp {^(hit|vec)_} $name]} {
      lassign [$bterm getFirstPinLocation] found port_location_x port_location_y
      lappend port_x $port_location_x
    }
  }
  if {[llength $port_x] == 0} {
    error "port register [get_full_name $cell] reaches no hit or vector port"
  }
  set target_x [expr {round(([tcl::mathfunc::min {*}$port_x] + [tcl::mathfunc::max {*}$port_x]) / 2.0)}]
  $inst setLocation $target_x $band_y
  lappend returned $inst
}
puts [format "place: %d port registers above %.1f um returned to the south band" \
  [llength $returned] [expr {$south_top / double($dbu)}]]

set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $returned && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set farthest 0
foreach inst $returned {
  lassign [$inst getLocation] x y
  set farthest [expr {max($farthest, abs($y - $band_y))}]
}
puts [format "place: returned registers legalized at most %.1f um from the band's row" [expr {$farthest / double($dbu)}]]

# TIMING REPAIR
# The returned registers drive their loads up the die again.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
sta::redirect_file_begin $build_dir/4_place_timing.rpt
report_design_area
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

write_db $build_dir/4_place.odb
