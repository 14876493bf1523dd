source flow/settings.tcl
source flow/corners.tcl
source flow/clock_split.tcl
set_thread_count 8

read_db $build_dir/6_1_tree.odb
read_liberty $library_dir/sky130_fd_sc_hd__$slow_corner.lib
read_liberty [sram_view_copy]
read_liberty $partition_views/gapfit_$slow_corner.lib
set_dont_use $dont_use
read_sdc constraints/${level}_func.sdc
free_test_pins
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# PARTITION CLOCK TREE
# The four partition pins hang on a tree of their own, rooted at the clk_core
# port beside the port buffer, so that they are not loaded behind the
# register tree's root.
set partition_net [odb::dbNet_create $block partition_clock]
$partition_net setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] partition_clock_root]
[$root findITerm A] connect [[$block findBTerm clk_core] getNet]
[$root findITerm X] connect $partition_net
lassign [[$block findInst clk_core_port_buffer] getLocation] root_x root_y
$root setLocation $root_x [expr {$root_y + 2 * [$block getDbUnitsPerMicron]}]
# The tree builder moves the driver of the net it builds to the tree's centre,
# so the root is locked beside the port and the long wire to the centre is
# repaired with buffers after the tree is built.
$root setPlacementStatus LOCKED
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gapfit"} {
    [$inst findITerm clk_core] connect $partition_net
  }
}
clock_tree_synthesis -clk_nets partition_clock -buf_list $clock_buffers \
  -root_buf sky130_fd_sc_hd__clkbuf_16
repair_clock_nets
$root setPlacementStatus PLACED

# PARTITION PIN BUFFERS
# Each leaf of the partition tree drove two partition pins 1.1 mm apart, and
# antenna repair hung 53 and 24 diodes on those two nets, so the pins saw a
# 1.0 ns edge at ss (run T12). Each pin gets a clkbuf_16 of its own beside it.
set pin_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gapfit"} {
    continue
  }
  set clock_iterm [$inst findITerm clk_core]
  set leaf_net [$clock_iterm getNet]
  set pin_net [odb::dbNet_create $block [$inst getName]_clock]
  $pin_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $pin_buffer_master [$inst getName]_clock_buffer]
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm X] connect $pin_net
  $clock_iterm disconnect
  $clock_iterm connect $pin_net
  lassign [$clock_iterm getAvgXY] found x y
  $buffer setLocation $x [expr {$y - 12 * [$block getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED
}

# LONG CLOCK LEAVES
# Where a branch point of the tree fell on an SRAM, the builder placed the
# leaf buffer at the SRAM's far edge. In run T12 the leaf of the gated capture
# registers below u_lookup2.u_ram_a sat above that SRAM and drove them through
# 500 um of wire, with a 268 ps edge at tt against the 150 ps limit. Loads more
# than 100 um from their leaf get a clkbuf_8 beside them, before the groups
# are balanced.
set near [expr {100 * [$block getDbUnitsPerMicron]}]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
set split_count 0
foreach net $clock_nets {
  incr split_count [split_far_loads $net $near sky130_fd_sc_hd__clkbuf_8]
}
puts "$split_count clock buffers added beside far leaf loads"

# GROUP BALANCE
# The target is the mean arrival of the top's ungated registers. A partition
# pin is judged by its arrival plus the view's mean internal insertion, and a
# clock gate by the mean arrival of its registers. A group that is early gets
# clkbuf_4 cells ahead of its clock input until it is within half a buffer of
# the target. Late groups are reported and left as they are.
set view [open $partition_views/gapfit_$slow_corner.lib]
set view_text [read $view]
close $view
set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
set insertion [dict create]
foreach {match kind value} [regexp -all -inline $pattern $view_text] {
  dict set insertion $kind $value
}
if {![dict exists $insertion min] || ![dict exists $insertion max]} {
  error "the partition's view gives no clock tree insertion"
}
set internal [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]

proc gate_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $registers
}

proc group_arrival {kind inst} {
  global internal
  if {$kind eq "partition"} {
    return [expr {[get_property [get_pins [$inst getName]/clk_core] arrival_max_rise] + $internal}]
  }
  set total 0.0
  set registers [gate_registers $inst]
  foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $registers]}]
}

# A register is gated when the first cell above its leaf that is not a clock
# buffer is a clock gate.
proc gated {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match *dlclkp* $master_name]} {
      return 1
    }
    if {![string match sky130_fd_sc_hd__*buf_* $master_name]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

set ungated {}
foreach pin [all_registers -clock_pins] {
  set master_name [get_property [get_cells -of_objects $pin] ref_name]
  if {$master_name in [list gapfit $sram] || [get_property $pin clocks] ne [get_clocks clk_core]} {
    continue
  }
  if {![gated $pin]} {
    lappend ungated $pin
  }
}

proc register_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc partition_mean {} {
  global internal
  set total 0.0
  set count 0
  foreach cell [get_cells -filter "ref_name == gapfit"] {
    set pin [get_pins [get_full_name $cell]/clk_core]
    set total [expr {$total + [get_property $pin arrival_max_rise] + $internal}]
    incr count
  }
  return [expr {$total / $count}]
}

# The partition pins cannot be reached earlier than the port, the trunk to the
# partition row and the tree's own levels allow. When the partitions come out
# later than the top's registers, clkbuf_16 cells go in at the root of the
# register tree, behind the port buffer, until the two are within half a
# buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set step 0.0
set registers [register_mean $ungated]
set partitions [partition_mean]
puts [format "top registers %.3f ns, partitions %.3f ns with internal insertion %.3f ns" $registers $partitions $internal]
for {set added 0} {$added < 4 && $partitions - $registers > $step / 2.0} {incr added} {
  set root_net [[[$block findInst clk_core_port_buffer] findITerm X] getNet]
  set delayed_net [odb::dbNet_create $block clk_core_delayed_$added]
  $delayed_net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $delayed_net
    }
  }
  set buffer [odb::dbInst_create $block $root_master clk_core_root_delay_$added]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $delayed_net
  lassign [[$block findInst clk_core_port_buffer] getLocation] x y
  $buffer setLocation $x [expr {$y - ($added + 1) * 2720}]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set previous $registers
  set registers [register_mean $ungated]
  set step [expr {$registers - $previous}]
}
puts [format "top registers %.3f ns after %d root delay buffers" $registers $added]
set target $registers
puts [format "clock target %.3f ns, mean of %d ungated registers" $target [llength $ungated]]

set groups {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "gapfit"} {
    lappend groups [list partition $inst clk_core]
  } elseif {[string match *dlclkp* $master_name] && [get_property [get_pins [$inst getName]/CLK] clocks] eq [get_clocks clk_core]} {
    lappend groups [list gate $inst CLK]
  }
}

set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set delay_index 0
# A clkbuf_4 adds about 0.4 ns at ss, which is the first step assumed.
foreach group $groups {
  lassign $group kind inst pin_name
  set clock_iterm [$inst findITerm $pin_name]
  set step 0.4
  set arrival [group_arrival $kind $inst]
  set start $arrival
  lassign [$clock_iterm getAvgXY] found x y
  for {set added 0} {$added < 10 && $target - $arrival > $step / 2.0} {incr added} {
    incr delay_index
    set source_net [$clock_iterm getNet]
    set delayed_net [odb::dbNet_create $block clock_delay_$delay_index]
    $delayed_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master clock_delay_buffer_$delay_index]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $delayed_net
    $clock_iterm disconnect
    $clock_iterm connect $delayed_net
    $buffer setLocation $x [expr {$y - 4 * [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set previous $arrival
    set arrival [group_arrival $kind $inst]
    set step [expr {$arrival - $previous}]
  }
  puts [format "%s %s: %.3f ns, %.3f ns after %d delay buffers" $kind [$inst getName] $start $arrival $added]
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement

# New buffers join the supplies.
global_connect
write_db $build_dir/6_2_balance.odb
