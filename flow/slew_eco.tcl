source flow/settings.tcl
source flow/corners.tcl
set_thread_count 8

# SLEW ECO: INPUT and its SPEF at ss in, OUTPUT out, after the last ECO round.
# The rounds size a slow net's buffer up to the x16 cell of its family, but a
# net whose routed wire is far longer than its placement says stays slow when
# its driver is already an x16 cell. In run T34 three buf_16 cells drove
# 0.33 to 0.46 pF of routed wire to loads 450 to 770 um away, and their loads
# saw up to 1.50 ns at ss against the top's 1 ns limit after the fourth round.
# Each data net whose load slew at ss passes 90% of the level's limit gets a buf_16 halfway
# between its driver and its slow loads, which takes over every load of the
# net beyond that point. The buf_16's input is itself a load that a weak
# driver drives slowly: in run G28 an a2111oi_0 drove it 19 um away at
# 2.35 ns at ss, on the worst setup path. So the driver of each such net, when
# it is a logic cell or a buffer below x4, is sized up to the x4 cell of its
# family as well (run G29). The buffers' and sized cells' nets are routed
# again; the antenna stage follows.
set output [file rootname $::env(OUTPUT)]
set repair_corners $slow_corner
read_db $::env(INPUT)
read_repair_libraries
source $platform_dir/setRC.tcl
source flow/route_layers.tcl
read_spef -corner $slow_corner $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
free_test_pins
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set scene [sta::find_scene $slow_corner]
set congestion_options [expr {$congestion_limit > 0 ? "-allow_congestion" : ""}]

# LEVEL'S LIMIT
# The limit is the one that sign-off applies: the SDC's set_max_transition on
# the design where there is one (1 ns at the top), else the kit's Liberty
# default (1.5 ns at ss). Held to 0.9 ns, the partition's stage buffered 337
# nets and sized 208 drivers on G30's third round, which had no pin past
# 1.35 ns, and took its setup from +0.201 to -0.385 ns.
set limit_file [open $library_dir/sky130_fd_sc_hd__$slow_corner.lib]
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} [read $limit_file] -> level_slew_limit]} {
  error "the $slow_corner library gives no default_max_transition"
}
close $limit_file
set sdc_file [open constraints/${level}_func.sdc]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> sdc_limit]} {
    set level_slew_limit [expr {min($level_slew_limit, $sdc_limit)}]
  }
}
close $sdc_file
set slew_limit [expr {0.9 * $level_slew_limit}]

proc pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list $scene] max 0 4]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc db_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Slow data nets. A net with a register's clock pin or a clock cell among its
# loads belongs to the tree, which the rounds repair, and stays out.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set slow {}
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  if {[pin_slew $pin $scene] <= $slew_limit} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set tree 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {[dict exists $clock_pins [get_full_name $load]] ||
        [string match *clk* [get_property [get_cells -of_objects $load] ref_name]]} {
      set tree 1
    }
  }
  if {$tree} {
    puts "slew: [get_full_name $pin] is on a net of the tree and stays"
    continue
  }
  dict lappend slow [$db_net getName] [get_full_name $pin]
}
puts "slew: [dict size $slow] data nets with a load past [format %.2f $slew_limit] ns at $slow_corner"

# The drive strengths of each family in the kit's library, by the number that
# ends a cell's name.
set drives {}
foreach lib [[ord::get_db] getLibs] {
  foreach cell_master [$lib getMasters] {
    if {[regexp {^sky130_fd_sc_hd__(.+)_([0-9]+)$} [$cell_master getName] -> family drive]} {
      dict lappend drives $family $drive
    }
  }
}

# A driver is sized to the x4 cell of its family, or to the family's
# strongest where it stops below x4: enough for the half of the wire that a
# buffer halfway leaves it, without loading its own inputs more than that
# needs. Only combinational cells and buffers are sized, never a register,
# latch, clock cell, delay cell or tie cell.
proc sized_master {name} {
  if {![regexp {^sky130_fd_sc_hd__(.+)_([0-9]+)$} $name -> family drive]} {
    return ""
  }
  if {[regexp {^(s?df|s?edf|s?dl|clk|conb|diode|fill|tap|decap|lpflow|probe|macro)} $family]} {
    return ""
  }
  set target 0
  foreach available [dict get $::drives $family] {
    if {$available <= 4 && $available > $target} {
      set target $available
    }
  }
  if {$target > $drive} {
    return sky130_fd_sc_hd__${family}_$target
  }
  return ""
}

set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set buffers {}
set sized {}
set changed {}
set index 0
dict for {net_name pins} $slow {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    puts "slew: $net_name has no single cell driver and stays"
    continue
  }
  set driver_inst [$driver getInst]
  set bigger [sized_master [[$driver_inst getMaster] getName]]
  if {$bigger ne "" && $driver_inst ni $sized} {
    set from [[$driver_inst getMaster] getName]
    set original_master($driver_inst) $from
    replace_cell [get_cells [$driver_inst getName]] $bigger
    lappend sized $driver_inst
    puts "slew: [$driver_inst getName] sized up from $from to $bigger"
  }
  lassign [db_point $driver] dx dy
  set sx 0
  set sy 0
  foreach name $pins {
    lassign [db_point [sta::sta_to_db_pin [get_pins $name]]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set bx [expr {($dx + $sx / [llength $pins]) / 2}]
  set by [expr {($dy + $sy / [llength $pins]) / 2}]
  set half [expr {abs($bx - $dx) + abs($by - $dy)}]
  # Loads beyond the buffer's point move to it; those nearer the driver stay.
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [db_point $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) >= $half} {
      lappend moved $iterm
    }
  }
  while {[$block findInst slew_buffer_$index] ne "NULL" ||
         [$block findNet slew_net_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master slew_buffer_$index]
  set far [odb::dbNet_create $block slew_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $far
  }
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  lappend changed $net $far
  puts [format "slew: slew_buffer_%d on %s at (%.1f, %.1f) um, %d of %d loads moved" \
    $index $net_name [expr {$bx / 1000.0}] [expr {$by / 1000.0}] [llength $moved] \
    [expr {[llength [$net getITerms]] + [llength $moved] - 2}]]
}

# SIZES THAT SLOW THEIR INPUTS
# A larger driver loads the net that drives it. On G30 a nor4_1 drove an
# xor2 that the stage had sized to x4 at 1.663 ns, past its own 1.492 ns
# limit. The timer sees the new input capacitance on the extracted input
# nets, so a size that puts any load of such a net past the stage's limit is
# taken back.
set reverted 0
foreach inst $sized {
  set slowed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [get_pins -of_objects [get_nets [$net getName]]] {
      if {[pin_slew $load $scene] > $slew_limit} {
        set slowed 1
      }
    }
  }
  if {$slowed} {
    replace_cell [get_cells [$inst getName]] $original_master($inst)
    puts "slew: [$inst getName] back to $original_master($inst), since its input net slowed past the limit"
    incr reverted
  }
}
set kept {}
foreach inst $sized {
  if {[[$inst getMaster] getName] ne $original_master($inst)} {
    lappend kept $inst
  }
}
set sized $kept
puts "slew: [llength $sized] drivers sized up, $reverted taken back"
foreach inst $sized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed $net
    }
  }
}

# Legalizing cells next to locked neighbours sends them wherever a gap is: in
# run G28 a buffer landed 314 um from the driver whose net it split, and in a
# first trial of the sizing a sized cell landed 84 um from its place, and
# their wires made new slow nets. So the cells within
# slew_window_um of each new buffer's point and of each sized driver move as
# well, by a few sites, and the rest stay locked.
set slew_window_um 20.0
if {[llength $buffers] > 0} {
  global_connect
  # The new buffers, the sized drivers and their neighbours move: every other
  # movable cell is locked, including FIRM diodes. A cell that moves loses its
  # wires.
  set unlock {}
  set movable {}
  set window [expr {round($slew_window_um * [$block getDbUnitsPerMicron])}]
  set targets {}
  foreach inst [concat $buffers $sized] {
    dict set movable $inst 1
    lassign [$inst getLocation] x y
    set target($inst) [list $x $y]
    dict lappend targets "[expr {$x / $window}] [expr {$y / $window}]" [list $x $y]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] ||
        [dict exists $movable $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set gx [expr {$x / $window}]
    set gy [expr {$y / $window}]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$gx + $dx}] [expr {$gy + $dy}]"
        if {![dict exists $targets $key]} {
          continue
        }
        foreach point [dict get $targets $key] {
          lassign $point tx ty
          if {abs($tx - $x) <= $window && abs($ty - $y) <= $window} {
            set near 1
          }
        }
      }
    }
    if {$near} {
      dict set movable $inst 1
    }
  }
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set location($inst) [$inst getLocation]
    if {![dict exists $movable $inst] && $status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend unlock $inst $status
    }
  }
  detailed_placement
  foreach {inst status} $unlock {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  set others 0
  foreach inst [$block getInsts] {
    if {$inst ni $buffers && $location($inst) ne [$inst getLocation]} {
      incr others
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend changed $net
        }
      }
    }
  }
  set farthest 0
  foreach inst [concat $buffers $sized] {
    lassign $target($inst) tx ty
    lassign [$inst getLocation] x y
    set farthest [expr {max($farthest, abs($x - $tx) + abs($y - $ty))}]
  }
  puts [format "slew: %d buffers placed, %d other cells moved, %d cells free to move; new and sized cells at most %.1f um from their points" \
    [llength $buffers] $others [dict size $movable] [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set report ${output}_congestion.rpt
  file delete -force $report
  global_route -congestion_iterations 100 -congestion_report_file $report {*}$congestion_options
  check_congestion $report $congestion_limit
  detailed_route -output_drc ${output}_drc.rpt -droute_end_iter 64 -verbose 1
}
global_connect
write_db $::env(OUTPUT)
