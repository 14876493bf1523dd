source flow/settings.tcl
set_thread_count 8

read_db $build_dir/2_floorplan.odb

# SUPPLY NETS
# The SRAMs' vccd1 and vssd1 join the cells' supplies.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# TOP GRID
# met4 straps are cut where an SRAM or a partition owns met4, and met5 runs
# over everything. The met5 straps end on the die edge as the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers [list met1 $strap_layer]
add_pdn_connect -grid top -layers [list $strap_layer met5]

# MACRO GRIDS
# Both macros bring their supplies up on met4: the SRAM as the vertical sides
# of its rings, the partition as its own straps. The top's met5 reaches them
# through via4 alone.
define_pdn_grid -name sram -macro -cells $sram -grid_over_boundary
add_pdn_connect -grid sram -layers [list met4 met5]
define_pdn_grid -name partition -macro -cells gapfit -grid_over_boundary
add_pdn_connect -grid partition -layers [list met4 met5]

pdngen

# CHECKS
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 30 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VPWR VGND} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 31 "$net is not one connected grid"
  }
}

write_db $build_dir/3_pdn.odb
