source flow/settings.tcl
set_thread_count 8

# One corner a run, since with several loaded every view gets the slow clock-to-output.
set corner $::env(CORNER)
read_libraries $corner
read_db $build_dir/4_place.odb

# write_timing_model counts the clock port's driving cell into every arc,
# so the views come from a copy of the SDC without drivers.
set source [open constraints/${level}_func.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $source] ""]
close $source
set sdc $build_dir/5_abstract_$corner.sdc
set target [open $sdc w]
puts -nonewline $target $text
close $target
read_sdc $sdc

# The top times the partition in shift mode as well, so the view keeps the scan arcs.
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW
# write_timing_model adds the source latency to every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib

# LAYOUT VIEW
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
