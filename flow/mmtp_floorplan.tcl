source flow/settings.tcl
set_thread_count 8

# DESIGN
read_lefs
read_libraries $slow_corner
read_verilog $build_dir/1_synth.v
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLIP-FLOPS
set_dft_config -max_length $scan_flops_max_length -clock_mixing no_mix
scan_replace

# scan_replace leaves the scan enable open. It reaches every scan flip-flop
# now, so placement and repair see its load; the data inputs are joined when
# the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
}

# MACROS BY GAP
# Gap g owns u_lookup<g>.u_ram_a and u_ram_b and the partition u_gapfit<g>.
set sram_master [[ord::get_db] findMaster $sram]
set partition_master [[ord::get_db] findMaster gapfit]
array set sram_inst {}
array set partition_inst {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {$master eq $sram_master} {
    if {![regexp {u_lookup(\d+)\.u_ram_([ab])\.} $name -> gap copy]} {
      utl::error FLW 1 "SRAM $name is not in a gap's lookup"
    }
    set sram_inst($gap,$copy) $inst
  } elseif {$master eq $partition_master} {
    if {![regexp {u_gapfit(\d+)$} $name -> gap]} {
      utl::error FLW 2 "partition $name carries no gap number"
    }
    set partition_inst($gap) $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set gaps [array size partition_inst]
if {$gaps != 4 || [array size sram_inst] != 2 * $gaps} {
  utl::error FLW 3 "expected 4 partitions and 8 SRAMs, found $gaps and [array size sram_inst]"
}

set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
utl::info FLW 10 [format "SRAM %.2f x %.2f um, partition %.2f x %.2f um, top cells %.0f um2 after scan replacement" \
  $sram_width $sram_height $partition_width $partition_height $cell_area]

proc snap {value pitch {offset 0.0}} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc snap_up {value pitch {offset 0.0}} {
  expr {$offset + ceil(($value - $offset) / $pitch - 1e-9) * $pitch}
}

# CHANNELS
# Each column sends about 165 signals past its SRAMs: three corrected lanes of
# 27 bits, one raw lane of 20, cfg 20, fit 41 back, phase, readback and control.
# A column splits them over its two side channels, and each SRAM side adds its
# own pins (10 on the port-0 side, 8 on the port-1 side). At 2 usable tracks
# per um on met2 and met4 a channel between two columns needs about 90 um
# (2 x 83 + 20 signals) and a channel at the die edge about 45 um. The edge
# channels are widened to 60 um because the west one also carries the top's
# own scan wires down from the west pins to the south band.
set edge_channel 60.0
set column_channel 90.0

# Partition channels carry no signal, since every partition pin is on its
# south edge, so the partitions sit 10 um apart. Beside the partition row each
# die edge keeps at least 65 um (at 33 um, with the test wires running down
# beside partition 0, global routing overflowed over its corner).
set partition_channel 10.0
set partition_edge 65.0
set partition_pitch [expr {$partition_width + $partition_channel}]

# A partition wider than an SRAM column spreads the columns with it, so that
# each gap's SRAMs stay under its partition.
set column_pitch [expr {max($sram_width + $column_channel, $partition_pitch)}]
set sram_row [expr {($gaps - 1) * $column_pitch + $sram_width}]
set partition_row [expr {($gaps - 1) * $partition_pitch + $partition_width}]
set die_width [snap_up [expr {max($sram_row + 2 * $edge_channel, $partition_row + 2 * $partition_edge)}] $site_width]

# BANDS
# The south region holds the pins' registers, the lanes to every column, copy
# A's port-0 and port-1 registers at its foot, the register file and the
# combiner.
# Along each SRAM pin edge lies a strip for that edge's registers:
#   A top, 6 rows: 32 port-1 capture registers and one lane's correction
#   B foot, 22 rows: B's address, data and mask registers, its port-0 capture
#     registers and the slot 2 correction (about 130 flip-flops, 250 gates)
#   B top, 6 rows: as A top
# B's foot held about 59,000 um2 of cells in 12 rows (66%). With 18 rows the
# last two overflowing gcells of the global route lay at its edge.
set sram_halo [expr {2 * $row_height}]
set top_strip [expr {6 * $row_height}]
set foot_strip [expr {22 * $row_height}]

# Rows kept free of cells for horizontal routing. Between the SRAMs of a
# pair, 16 rows separate A's top strip from B's foot, where the lanes from
# both channels spread to 107 pins along 540 um. Under the partitions 40 rows
# stay free: every partition's 110 cal lanes fan out there from the channels
# and its fit bits leave, and the 128 partition scan wires run along it from
# the west pins, about 300 signals at the busiest point.
set pair_keep_out [expr {16 * $row_height}]
set pin_strip [expr {40 * $row_height}]

# An SRAM top edge 0.8 um above a multiple of 6.9 um routed, where offsets of
# 2.5 and 3.6 um overflowed.
set edge_grid 6.9
set sram_top_offset 0.8

# SOUTH REGION
# With all cells in one band 146 um deep (run T5), 7,000 nets of the top
# spanned 200 um to 1 mm, mostly along the band, and routing overflowed along
# all of it. The south region is now deeper than its cells need. A band along
# the south edge holds the pins' registers and their parity trees, and above
# it a bay under each channel holds the rest. The region under each SRAM
# column, with 45 um (an edge channel's width) on either side, is kept out, so
# that the wires crossing the die and the lanes from the channels find free
# tracks on every layer. The bays stand in the channels' x range below copy A,
# so the channels above stay kept out.
set band_rows 20
set side_keep_out 45.0

# DIE SIZE
# The top's cells are placed at 44% of the area left free by macros, halos and
# keep-outs: the band, the bays and three strips per column. The band's depth
# is fixed, so the bays take the rest:
#   bay depth = (placed area / 0.44 - strips - band) / total bay width
# The die is fixed from the first synthesis of the complete top: 31,758 cells,
# 249,297 um2 after scan replacement. Run T1 sized the south band for 388,578 um2
# of placed cells, placed 335,982 um2 and met timing at 37.8%. Run T2 sized it
# for 335,982 um2, and the thinner band drove timing repair up to 428,000 um2
# (WNS -5.2 ns, 55.4%). The free area was sized for T1's placed area with 7%
# more for repair, 360,000 um2. On that area run T7 read 43.4% placed, 46.8%
# after the tree and 48.8% routed. The split combiner stage then took 2,750
# cells out, and run T8 placed 345,647 um2 at 40.6% of a free area sized for
# 375,000 um2, with 373,383 um2 after the tree. The free area is now sized for
# 366,000 um2, which puts the placement near 41.5% and the tree near 45%. A
# later netlist keeps this die, and a warning asks for a new derivation once
# its area moves by more than 10%.
set first_synthesis_area 249297.0
set first_placed_area 366000.0
set utilization_target 0.44
if {abs($cell_area / $first_synthesis_area - 1.0) > 0.10} {
  utl::warn FLW 14 [format "top cells are %.0f um2, %.0f%% off the first synthesis; derive the die again" \
    $cell_area [expr {100.0 * ($cell_area / $first_synthesis_area - 1.0)}]]
}
set core_width [expr {$die_width - 2 * $core_margin_x}]
set edge_channel_width [expr {($core_width - $sram_row) / 2.0}]
set bay_width [expr {($gaps - 1) * ($column_pitch - $sram_width - 2 * $side_keep_out) + 2 * ($edge_channel_width - $side_keep_out)}]
set strip_area [expr {$gaps * $sram_width * (2 * $top_strip + $foot_strip)}]
set south_band [expr {$band_rows * $row_height}]
set bay_depth [expr {($first_placed_area / $utilization_target - $strip_area - $core_width * $south_band) / $bay_width}]
set bay_depth [snap_up $bay_depth $row_height]

# Copy A's top edge goes to the nearest point of that grid, and the bays take
# up the difference.
set core_bottom $core_margin_y
set band_top [expr {$core_bottom + $south_band}]
set sram_a_y [expr {[snap [expr {$band_top + $bay_depth + $sram_halo + $sram_height - $sram_top_offset}] $edge_grid] + $sram_top_offset - $sram_height}]
set bay_depth [expr {$sram_a_y - $sram_halo - $band_top}]
set pair_keep_out_y [expr {$sram_a_y + $sram_height + $sram_halo + $top_strip}]
set sram_b_y [expr {[snap_up [expr {$pair_keep_out_y + $pair_keep_out + $foot_strip + $sram_halo + $sram_height - $sram_top_offset}] $edge_grid] + $sram_top_offset - $sram_height}]
set foot_y [expr {$sram_b_y - $sram_halo - $foot_strip}]
set pin_strip_y [expr {$sram_b_y + $sram_height + $sram_halo + $top_strip}]
set core_top [snap_up [expr {$pin_strip_y + $pin_strip + $partition_height}] $row_height $core_bottom]
set partition_y [expr {$core_top - $partition_height}]
set die_height [expr {$core_top + $core_margin_y}]

set free_area [expr {$core_width * $south_band + $bay_width * $bay_depth + $strip_area}]

# EDGE BAYS
# The partitions set the column pitch, so each edge channel is about 271 um
# wide where its signals need 60 um. The outer part beside copy A is a bay of
# its own, above each end of the south band, sized so that the top's cells at
# the end of the flow fill 44% of the free area: run T25 ended at 433,905 um2,
# 18% above the placed area that the bays under the channels were sized for.
# The inner channels stay whole, since bays raised into them draw the lanes'
# logic into the channel mouths (run T29p placed 34,000 um2 more than T28p).
set final_area 434000.0
set edge_bay_width [expr {$edge_channel_width - $edge_channel}]
set edge_bay_height [snap_up [expr {($final_area / $utilization_target - $free_area) / (2 * $edge_bay_width)}] $row_height]
set free_area [expr {$free_area + 2 * $edge_bay_width * $edge_bay_height}]
utl::info FLW 16 [format "edge bays %.2f x %.2f um" $edge_bay_width $edge_bay_height]
utl::info FLW 15 [format "bays %.2f um deep, %.2f um wide in all" $bay_depth $bay_width]
utl::info FLW 11 [format "south band %.2f um, free area %.0f um2, %.1f%% planned for %.0f um2 of placed cells" \
  $south_band $free_area [expr {100 * $first_placed_area / $free_area}] $first_placed_area]
utl::info FLW 12 [format "die %.2f x %.2f um, column pitch %.2f um, partition pitch %.2f um" \
  $die_width $die_height $column_pitch $partition_pitch]
utl::info FLW 13 [format "SRAM tops at %.2f and %.2f um, partitions from %.2f to the core top at %.2f um" \
  [expr {$sram_a_y + $sram_height}] [expr {$sram_b_y + $sram_height}] $partition_y $core_top]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] $core_top]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal met1-$top_routing_layer($level) -clock met3-$top_routing_layer($level)

# MACRO PLACEMENT
# SRAM columns are mirrored in pairs so that like side pins share a channel:
# port 0 pins face each other between gaps 1 and 2, port 1 pins between gaps
# 0 and 1 and between gaps 2 and 3.
proc place_fixed {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
  $inst setPlacementStatus FIRM
}

set row_center [expr {$die_width / 2.0}]
for {set gap 0} {$gap < $gaps} {incr gap} {
  set orient [expr {$gap % 2 ? "MY" : "R0"}]
  set x [snap [expr {$row_center + ($gap - ($gaps - 1) / 2.0) * $column_pitch - $sram_width / 2.0}] $site_width $core_margin_x]
  place_fixed $sram_inst($gap,a) $x $sram_a_y $orient
  place_fixed $sram_inst($gap,b) $x $sram_b_y $orient
  set x [snap [expr {$row_center + ($gap - ($gaps - 1) / 2.0) * $partition_pitch - $partition_width / 2.0}] $site_width $core_margin_x]
  place_fixed $partition_inst($gap) $x $partition_y R0
}

# HALOS AND KEEP-OUTS
set halo_dbu [expr {round($sram_halo * $dbu)}]
foreach key [array names sram_inst] {
  $sram_inst($key) setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# The vertical channels, the routing rows of the south region and between the
# SRAMs, the rows beside the partitions and the pin strip under them are soft
# blockages: global placement keeps logic out of the channel mouths, where
# routing overflowed, while repair buffers stay legal there.
proc keep_out {x1 y1 x2 y2} {
  global dbu block
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

set core_left $core_margin_x
set core_right [expr {$die_width - $core_margin_x}]
set channel_bottom [expr {$sram_a_y - $sram_halo}]
set edge_bay_top [expr {$channel_bottom + $edge_bay_height}]
set west_column [expr {[[$sram_inst(0,a) getBBox] xMin] / double($dbu)}]
keep_out $core_left $edge_bay_top [expr {$west_column - $edge_channel}] $pin_strip_y
keep_out [expr {$west_column - $edge_channel}] $channel_bottom $west_column $pin_strip_y
for {set gap 1} {$gap < $gaps} {incr gap} {
  set left [expr {[[$sram_inst([expr {$gap - 1}],a) getBBox] xMax] / double($dbu)}]
  set right [expr {[[$sram_inst($gap,a) getBBox] xMin] / double($dbu)}]
  keep_out $left $channel_bottom $right $pin_strip_y
}
set east_column [expr {[[$sram_inst([expr {$gaps - 1}],a) getBBox] xMax] / double($dbu)}]
keep_out $east_column $channel_bottom [expr {$east_column + $edge_channel}] $pin_strip_y
keep_out [expr {$east_column + $edge_channel}] $edge_bay_top $core_right $pin_strip_y
keep_out $core_left $pin_strip_y $core_right $core_top
keep_out $core_left $pair_keep_out_y $core_right $foot_y

# Under the SRAM columns
foreach key [array names sram_inst *,a] {
  set bbox [$sram_inst($key) getBBox]
  keep_out [expr {[$bbox xMin] / double($dbu) - $side_keep_out}] $band_top [expr {[$bbox xMax] / double($dbu) + $side_keep_out}] $channel_bottom
}

tapcell -distance $tap_distance -tapcell_master $tap_cell

# PINS
# The south edge follows the collector's slot-major order, bit for bit, as
# listed in flow/pins_south.txt, spread evenly on met2 tracks.
set list_file [open flow/pins_south.txt]
set south_pins {}
foreach line [split [read $list_file] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend south_pins $line
  }
}
close $list_file

suppress_message PPL 70
set met2_pitch 0.46
set met2_offset 0.23
set south_step [expr {floor(($core_right - $core_left) / [llength $south_pins] / $met2_pitch) * $met2_pitch}]
set x [snap [expr {$row_center - $south_step * ([llength $south_pins] - 1) / 2.0}] $met2_pitch $met2_offset]
foreach name $south_pins {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 20 "flow/pins_south.txt names $name, which mmtp does not have"
  }
  place_pin -pin_name $name -layer met2 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $south_step}]
}

# The west edge takes the bus interface, clocks and resets across the south
# band, where the register file and bridge sit, and the test pins across the
# partitions, which hold 64 of the 72 chains. Pins facing an SRAM would have to
# detour through the edge channel, since the SRAM blocks met3.
proc bus_bits {pattern} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

set bus_pins {}
foreach port {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr clk_core apb_clk rst_core_n apb_rst_n} {
  if {[$block findBTerm $port] ne "NULL"} {
    lappend bus_pins $port
  } else {
    lappend bus_pins {*}[bus_bits "$port\\\[*\\\]"]
  }
}
set test_pins [list scan_en test_mode {*}[bus_bits {scan_in\[*\]}] {*}[bus_bits {scan_out\[*\]}]]

set placed [concat $south_pins $bus_pins $test_pins]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0 && [[$bterm getNet] getSigType] ne "POWER" && [[$bterm getNet] getSigType] ne "GROUND"} {
    utl::error FLW 21 "port [$bterm getName] has no place on the die edge"
  }
}

set met3_pitch 0.68
set met3_offset 0.34
proc place_west {names bottom top} {
  global met3_pitch met3_offset
  set step [expr {floor(($top - $bottom) / [llength $names] / $met3_pitch) * $met3_pitch}]
  set y [snap [expr {($bottom + $top) / 2.0 - $step * ([llength $names] - 1) / 2.0}] $met3_pitch $met3_offset]
  foreach name $names {
    place_pin -pin_name $name -layer met3 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}
place_west $bus_pins $core_bottom $channel_bottom
# The test pins face the pin strip, two tracks apart, so that the partition
# scan wires enter it directly instead of running down beside partition 0,
# whose 65 um edge column overflowed in run T5.
set test_span [expr {(2 * [llength $test_pins] + 1) * $met3_pitch}]
set test_center [expr {($pin_strip_y + $partition_y) / 2.0}]
place_west $test_pins [expr {$test_center - $test_span / 2.0}] [expr {$test_center + $test_span / 2.0}]

write_db $build_dir/2_floorplan.odb
