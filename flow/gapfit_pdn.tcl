source flow/settings.tcl
set_thread_count 8

read_db $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# GRID
# The met4 straps are the block's supply pins, which the top reaches with via4 from met5.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list met1 $strap_layer]
pdngen

# CHECKS
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $build_dir/3_pdn.odb
