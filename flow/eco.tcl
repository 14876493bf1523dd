source flow/settings.tcl
source flow/corners.tcl
set_thread_count 8

# The ECO times the typical corner as well, since sign-off checks hold and
# clock slew there. T15's one hold miss was at tt alone (-0.025 ns), where a
# repair at ss and ff had not looked.
set repair_corners $corners

# One round: INPUT and its SPEF in, OUTPUT out.
set output [file rootname $::env(OUTPUT)]
read_db $::env(INPUT)
read_repair_libraries
source $platform_dir/setRC.tcl
source flow/route_layers.tcl
source flow/clock_split.tcl
source flow/port_clock.tcl

# EXTRACTED PARASITICS
# flow/extract.tcl wrote one SPEF a corner, named SPEF_CORNER.spef. The
# placement estimate goes in first and the SPEF then replaces it net by net, so
# that a net changed by repair is estimated from its placement. With the SPEF
# alone the resizer timed changed nets without wires and upsized 1,164 cells
# for a predicted -0.184 ns that routed at -3.094 ns (run T7). Global routes
# are not used for the estimate. An incremental global route started on the
# routed database rebuilds each net from its wires, and misses pins on some
# (EST-0026, 5 nets in G8 and more after each round). Repair stopped on those
# nets in every round from run G6 to T11 (RSZ-0074) and crashed on them in the
# second round of run G9.
# At the top, repair on a layout routed with the pre-route margins crashed
# OpenROAD at its first cell swap, in the global router's callback
# (grt::GlobalRouter::addDirtyNet), in every round of run T20. With a global
# route of the whole layout made first, the round ran to its end. The
# partition's rounds ran without it until its tree changed: then its third
# round crashed OpenROAD with no line in its log (run G21), so both levels
# start each round with a global route.
# The top allows the few gcells over that its route stage allows
# (flow/route_layers.tcl).
set congestion_options [expr {$congestion_limit > 0 ? "-allow_congestion" : ""}]
global_route -congestion_iterations 100 {*}$congestion_options
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner $corner $::env(SPEF)_$corner.spef
}

# CONSTRAINTS
# The port budgets count from the register nearest to the mean clock arrival,
# which the SDC picks when it is read, so it is read once the parasitics are
# in. Read before them, it picked a register 0.145 ns early at the top, and
# the flow timed an output 0.169 ns worse than sign-off (run T11).
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
free_test_pins
set_propagated_clock [all_clocks]
report_stage ${output}_before.rpt

set setup_miss [expr {[sta::worst_slack -max] < 0}]
set hold_miss [expr {[sta::worst_slack -min] < 0}]
set electrical_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]

# CLOCK SINK SLEW
# The resizer leaves clock nets alone. Sign-off holds every register and SRAM
# clock pin to 150 ps at the typical corner, so the pins are checked at that
# corner, with 10 ps kept for the difference between the ECO's extraction and
# sign-off's. Held at 220 ps at ss instead, G13 left 10 pins at 165.2 ps at tt.
# Repair resizes and moves sinks, so the leaves are checked again after it.
set clock_slew_limit 0.140
set clock_slew_scene [sta::find_scene tt_025C_1v80]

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

# A partition's clock pin is left to the top's clock stage, which balances it.
# In run T11 the split put a buffer ahead of every partition pin, which the
# balance had not allowed for.
proc slow_clock_leaves {limit} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName] eq "gapfit"} {
      continue
    }
    if {[pin_slew $pin $::clock_slew_scene] > $limit} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $leaves]
}

set slow_leaves [slow_clock_leaves $clock_slew_limit]
puts "eco: [llength $slow_leaves] clock leaves past $clock_slew_limit ns"

# PORT REGISTER CLOCKS
# flow/port_clock.tcl measures the port registers as sign-off does, against
# the mean clock of all the top's registers. An early one gets a buffer in
# front of its clock pin, shared with the early port registers of its leaf. In
# T17 the third round's tree repair left 13 vec_data registers and one
# hit_bcid register on two leaves 0.57 ns ahead. A clkbuf_4 there met port
# skew on T17's layout but drove its 12 registers at 163 ps at tt (run T19),
# so the buffer is a clkbuf_8. Late ones move to chains of their own after
# the hold repair, in the first three rounds; the fourth mends the hold that
# the moves leave and delays only early ones.
set early_ports {}
set late_ports 0
if {$level eq "mmtp"} {
  set core_pins [core_register_clock_pins]
  set port_pins [port_register_clock_pins $core_pins]
  if {[llength $port_pins] == 0} {
    error "no port registers found"
  }
  set port_plan [plan_port_clocks $core_pins $port_pins]
  set early_ports [dict get $port_plan early]
  set late_ports [llength [dict get $port_plan late]]
  puts [format "eco: %d early and %d late of %d port registers against the mean clock of %d registers, %.3f ns at ss (from %+.3f to %+.3f ns)" \
    [llength $early_ports] $late_ports [llength $port_pins] [llength $core_pins] [dict get $port_plan mean] \
    [dict get $port_plan low] [dict get $port_plan high]]
  if {$::env(ROUND) > 3} {
    set late_ports 0
  }
}

# PARTITION INPUT CEILINGS
# The partition's view asks only what its input registers need, which lies
# past the specification's budget, so setup and hold repair at the top saw
# slack that the budget does not give. In T23 the floors' hold repair put
# three dlygate4sd3_1 cells (3.7 ns at ss) on u_gapfit0/cal_t[21], and the
# lane reached 10.847 ns against its 10.229 ns budget in flat timing. An input
# whose budget is tighter than its view's check therefore gets a maximum delay
# at ss that leaves it exactly the slack to its budget, less 0.15 ns for the
# hold repair below, which can spend a lane's slack down to zero on its
# estimate before the lane is routed again. Setup repair then mends a lane past
# its budget, and hold repair keeps within it. On T23 this measure came out
# 0.11 ns later than flat timing's at each of the three late instances. Like
# the floors, these delays live in this session only, and sign-off times the
# view's check.
if {$level eq "mmtp"} {
  set ceiling_scene ss_100C_1v60
  set ceiling_margin 0.15
  array set budget_fraction {cal_ 0.82 cfg_ 0.60 rst_core_n 0.75}
  set clock_file [open $partition_views/gapfit_$ceiling_scene.clock]
  set clock_text [read $clock_file]
  close $clock_file
  if {![regexp {mean_register_clock_arrival_ns ([0-9.]+)} $clock_text -> internal_mean]} {
    error "$partition_views/gapfit_$ceiling_scene.clock gives no mean register clock"
  }
  set period [get_property -object_type clock clk_core period]

  # The latest arrival is counted at the partition's pin and the instance's
  # clock from its clk_core pin, as flat timing counts them from the loads
  # and registers inside.
  set instance_clock {}
  foreach cell [get_cells -filter "ref_name == gapfit"] {
    set name [get_full_name $cell]
    dict set instance_clock $name [scene_clock_arrival [get_pins $name/clk_core] $ceiling_scene]
  }
  set budget_slacks {}
  set worst_late -inf
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == gapfit"] -filter "direction==input"] {
    set name [get_full_name $pin]
    if {![regexp {^([^/]+)/(cal_|cfg_|rst_core_n)} $name -> instance group]} {
      continue
    }
    set view_slack [get_property $pin slack_max]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {![string is double -strict $view_slack] || abs($view_slack) > 1e6 || abs($arrival) > 1e6} {
      error "partition input $name is not timed at $ceiling_scene"
    }
    set late [expr {$arrival - [dict get $instance_clock $instance] - $internal_mean}]
    set worst_late [expr {max($worst_late, $late)}]
    set budget_slack [expr {$budget_fraction($group) * $period - $ceiling_margin - $late}]
    if {$budget_slack < $view_slack} {
      dict set budget_slacks $name $budget_slack
    }
  }

  # A maximum delay's slack moves one for one with its value, so the slack of
  # a delay of zero gives each pin's offset. Every exception change times the
  # whole design again, so the pins are set together.
  foreach name [dict keys $budget_slacks] {
    set_max_delay 0 -to [get_pins $name]
  }
  set offsets {}
  foreach name [dict keys $budget_slacks] {
    dict set offsets $name [get_property [get_pins $name] slack_max]
  }
  dict for {name budget_slack} $budget_slacks {
    set_max_delay [expr {$budget_slack - [dict get $offsets $name]}] -to [get_pins $name]
  }
  set ceiling_error 0.0
  dict for {name budget_slack} $budget_slacks {
    set ceiling_error [expr {max($ceiling_error, abs([get_property [get_pins $name] slack_max] - $budget_slack))}]
  }
  if {$ceiling_error > 0.005} {
    error [format "partition input ceilings are %.3f ns off their budgets" $ceiling_error]
  }
  puts [format "eco: %d partition inputs held to their budgets at %s (latest %.3f ns)" \
    [dict size $budget_slacks] $ceiling_scene $worst_late]
  set setup_miss [expr {[sta::worst_slack -max] < 0}]
}

puts [format "eco: setup %s, hold %s, slew or capacitance %s" \
  [expr {$setup_miss ? "missed" : "met"}] [expr {$hold_miss ? "missed" : "met"}] \
  [expr {$electrical_miss ? "missed" : "met"}]]

if {$setup_miss || $hold_miss || $electrical_miss || [llength $slow_leaves] > 0 || [llength $early_ports] > 0 ||
    $late_ports > 0} {
  set block [ord::get_db_block]

  # PLACEMENT AND CONNECTIONS BEFORE REPAIR
  proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
  }
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [cell_state $inst]
  }
  array set pins_before {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set pins_before([$net getName]) [net_pins $net]
    }
  }

  # REPAIR
  # Should a repair still stop, what it changed up to then stands, the stop is
  # logged, and the sign-off run measures what remains. RSZ-0074 names a net
  # whose global route misses some of its pins, and the resizer builds that
  # tree for every buffering move at its driver, also with the net set
  # dont_touch. In release run 1.3 it stopped the partition's second and third
  # setup repair before their first move, on the same net each time, and left
  # setup at -0.237 ns. A setup repair stopped there runs again by sizing alone.
  proc try_repair {args} {
    utl::teeStringBegin
    set failed [catch {{*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$message eq "RSZ-0074" && [lrange $args 0 1] eq {repair_timing -setup}
        && [regexp {RSZ-0074\][^\n]* net '([^']+)'} $output -> net_name]} {
      puts "eco: repair_timing stopped on RSZ-0074 at $net_name, and runs again by sizing alone"
      if {![catch {{*}$args -skip_buffering -skip_buffer_removal -skip_gate_cloning} message]} {
        return
      }
    }
    puts "eco: [lindex $args 0] stopped: $message"
  }
  # repair_design goes first even with nothing to repair. A round that began
  # with repair_timing crashed OpenROAD at its first cell swap, in the global
  # router's callback (grt::GlobalRouter::addDirtyNet), on G9, G10 and G12;
  # G12's second round with repair_design first ran to its end.
  try_repair repair_design -slew_margin 10 -cap_margin 10

  # SLOW DATA NETS
  # repair_design times each net it visits from its placement, so a lane that
  # routing took around an SRAM keeps its routed slew. In run T21 a clkbuf_8
  # drove a cal_t lane of u_gapfit3 through 0.33 pF of routed wire, and its
  # load saw 1.055 ns at ss against the 1 ns limit after every round. At the
  # top, a buffer whose extracted load slew at ss is past 90% of the limit,
  # as repair_design's own margin, is sized up to the x16 cell of its family.
  if {$level eq "mmtp"} {
    set data_slew_limit 0.9
    set data_slew_scene [sta::find_scene ss_100C_1v60]
    set sized_drivers {}
    foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__*buf_*"] {
      if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_(1|2|4|6|8|12)$} [get_property $cell ref_name] -> family]} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      if {$net eq ""} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
        continue
      }
      set worst 0.0
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set slew [pin_slew $pin $data_slew_scene]
        if {$slew > $worst} {
          set worst $slew
        }
      }
      if {$worst > $data_slew_limit} {
        lappend sized_drivers [list $cell $family $worst]
      }
    }
    foreach entry $sized_drivers {
      lassign $entry cell family worst
      replace_cell $cell sky130_fd_sc_hd__${family}_16
      puts [format "eco: %s sized up to %s_16 for %.3f ns at ss" [get_full_name $cell] $family $worst]
    }
    puts "eco: [llength $sized_drivers] buffers sized up on slow data nets"

    # HEAVY SRAM OUTPUTS
    # An SRAM output cannot be sized, and repair_design estimates the net from
    # its placement, so an output that routing made heavy stays heavy: in run
    # T22 u_lookup2.u_ram_a's dout0[4] drove 28.59 fF at ss against the
    # 27.56 fF of its view. The flow's extraction put that load at 25.94 fF,
    # 10% under sign-off's, so an SRAM output whose extracted load at ss
    # passes 85% of its view's limit gets a buf_4 beside its pin that takes
    # over all its loads.
    set sram_view [open $sram_lib]
    set sram_limits [regexp -all -inline {max_capacitance : ([0-9.]+)} [read $sram_view]]
    close $sram_view
    if {[llength $sram_limits] == 0} {
      error "the SRAM view gives no capacitance limit"
    }
    set sram_limit [expr {1e-12 * [tcl::mathfunc::min {*}[lmap {match value} $sram_limits {set value}]]}]
    set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set buffered_outputs 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [$net capacitance $data_slew_scene max] <= 0.85 * $sram_limit} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      set loads {}
      foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set index 0
      while {[$block findInst sram_output_buffer_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $buffer_master sram_output_buffer_$index]
      set buffered_net [odb::dbNet_create $block sram_output_$index]
      [$buffer findITerm A] connect $db_net
      [$buffer findITerm X] connect $buffered_net
      foreach load $loads {
        $load disconnect
        $load connect $buffered_net
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "eco: %s buffered, %.2f fF at ss" [get_full_name $pin] [expr {1e15 * [$net capacitance $data_slew_scene max]}]]
      incr buffered_outputs
    }
    puts "eco: $buffered_outputs SRAM outputs buffered"
  }
  # Changed nets are timed from their placement estimate until they are routed.
  # A trial round on G8 predicted +0.053 ns and routed at -0.134 ns, so setup is
  # repaired with a margin of 0.2 ns.
  # From the third round on, setup is mended by sizing alone. G12's third
  # round crashed OpenROAD in the resizer's buffering
  # (grt::GlobalRouter::getPinGridPositions, from makeBufferedNetGroute).
  # A sizing round on G13's layout predicted +0.200 ns at its 0.2 ns margin
  # and routed at -0.048 ns, because each net on a resized cell is timed from
  # its placement until it is routed again, so sizing aims at 0.4 ns.
  set setup_options {-skip_pin_swap}
  set setup_margin 0.2
  # At the top, the resizer's buffer removal crashed OpenROAD in the first
  # round of run T20 while it estimated slews from a global route
  # (grt::GlobalRouter::getPinGridPositions, from UnbufferMove), so the top
  # removes no buffers.
  if {$level eq "mmtp"} {
    lappend setup_options -skip_buffer_removal
  }
  if {$::env(ROUND) >= 3} {
    lappend setup_options -skip_buffering -skip_gate_cloning
    set setup_margin 0.4
  }
  if {$setup_miss} {
    try_repair repair_timing -setup -setup_margin $setup_margin {*}$setup_options
  }

  # SLOW NETS INSIDE THE TREE
  # A slow edge at a tree buffer or clock gate slows every register below it
  # and makes the subtree late. In a trial on T15's layout the gate of
  # u_lookup2.u_ram_a's port-0 capture registers drove its subtree's root
  # 661 um away (0.946 ns at tt), and those registers were clocked 1.5 ns
  # after the mean, which was most of the setup miss into u_gapfit2/cal_t[9].
  # On G13's layout the root buffer of each gated subtree of the divider drove
  # up to 16 branch buffers 200 to 300 um away (184 to 252 ps at tt).
  # A driver below the largest size is sized up. Loads up to 400 um away are
  # split by quadrant around the driver, and each quadrant past the first
  # gets a copy of the driver at the centroid of its loads, on the driver's
  # own input, so the tree keeps its depth. Loads farther than that are
  # grouped within 100 um, and each group gets a clkbuf_16 halfway along.
  # Antenna diodes move with the loads beside them. Inside the tree the limit
  # is 180 ps, since sign-off counts register pins alone: held to 140 ps, 61
  # nets of the partition took 135 buffers in one round. On T15's route the
  # repair closed setup and hold in three rounds (run T16), while on G13's the
  # two rounds after it crashed OpenROAD in the global router's callback on a
  # cell swap (run G15).
  # The repair runs at the top alone, in its first three rounds, and the
  # fourth mends the hold that it leaves: each new tree net is timed from its
  # placement, so the registers below it are clocked later than the hold
  # repair sees (T17's third round predicted +0.052 ns and routed at -0.049
  # ns). At the partition a fourth round that mended only the two nets above
  # G16's last slow leaves clocked the divider's result registers later and
  # took setup from +0.076 to -0.373 ns (run G17).
  proc tree_net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc new_clock_buffer {master input_net loads x y} {
    set block [ord::get_db_block]
    set index [incr ::clock_split_index]
    while {[$block findNet clock_split_$index] ne "NULL" ||
           [$block findInst clock_split_buffer_$index] ne "NULL"} {
      set index [incr ::clock_split_index]
    }
    set buffer [odb::dbInst_create $block $master clock_split_buffer_$index]
    set group_net [odb::dbNet_create $block clock_split_$index]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $group_net
    foreach load $loads {
      $load disconnect
      $load connect $group_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  proc split_tree_net {net near} {
    set driver [tree_net_driver $net]
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    set farthest 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load_master [[[$iterm getInst] getMaster] getName]
      if {$load_master eq "gapfit"} {
        return 0
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set farthest [expr {max($farthest, $distance)}]
      lappend loads [list $iterm $x $y $distance]
    }
    if {$farthest <= $near} {
      return 0
    }
    set added 0
    if {$farthest <= 4 * $near && [string match *clkbuf_16 [$master getName]]} {
      set quadrants {}
      foreach load $loads {
        lassign $load iterm x y
        dict lappend quadrants [expr {$x >= $driver_x}][expr {$y >= $driver_y}] $load
      }
      set input_net [[$driver_inst findITerm A] getNet]
      foreach group [lrange [dict values $quadrants] 1 end] {
        set sum_x 0
        set sum_y 0
        foreach load $group {
          incr sum_x [lindex $load 1]
          incr sum_y [lindex $load 2]
        }
        new_clock_buffer $master $input_net [lmap load $group {lindex $load 0}] \
          [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        incr added
      }
      return $added
    }
    set far {}
    foreach load $loads {
      if {[lindex $load 3] > $near} {
        lappend far $load
      }
    }
    set repeater [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    while {[llength $far] > 0} {
      lassign [lindex $far 0] seed_iterm seed_x seed_y
      set group {}
      set rest {}
      foreach load $far {
        lassign $load iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $near} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [expr {($driver_x + $sum_x / [llength $group]) / 2}]
      set y [expr {($driver_y + $sum_y / [llength $group]) / 2}]
      new_clock_buffer $repeater $net [lmap load $group {lindex $load 0}] $x $y
      incr added
    }
    return $added
  }

  set near [expr {100 * [$block getDbUnitsPerMicron]}]
  set tree_slew_limit 0.180
  set tree_nets {}
  if {$level eq "mmtp" && $::env(ROUND) <= 3} {
    set tree_cells [concat [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__clkbuf_*" *] \
      [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]]
    foreach pin [get_pins -quiet -of_objects $tree_cells -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] ni {A CLK}} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [tree_net_driver $net] eq ""} {
        continue
      }
      if {[pin_slew $pin $clock_slew_scene] > $tree_slew_limit} {
        dict set tree_nets [$net getName] $net
      }
    }
  }
  if {[dict size $tree_nets] > 0} {
    set tree_count 0
    foreach net [dict values $tree_nets] {
      set driver_inst [[tree_net_driver $net] getInst]
      set master [[$driver_inst getMaster] getName]
      if {[regexp {^sky130_fd_sc_hd__clkbuf_(1|2|4|8)$} $master -> size]} {
        $driver_inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_[expr {$size * 2}]]
        continue
      }
      if {[regexp {^sky130_fd_sc_hd__sdlclkp_(1|2)$} $master -> size]} {
        $driver_inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_[expr {$size * 2}]]
        continue
      }
      if {[[$driver_inst getMaster] isBlock]} {
        continue
      }
      incr tree_count [split_tree_net $net $near]
    }
    puts "eco: $tree_count clock buffers added on [dict size $tree_nets] slow nets inside the tree"
  }

  # SLOW CLOCK LEAVES
  # A leaf buffer or clock gate below the largest size is sized up. A leaf
  # that already has the largest one drives a long wire, so its loads more
  # than 100 um from it are split into groups, each fed by a clkbuf_4 at its
  # centroid. T15's slow leaves were clkbuf_16 cells with 6 to 16 loads, all
  # within 100 um but on a long route, so a leaf with no load that far is
  # split at 50 um.
  set split_count 0
  foreach name [slow_clock_leaves $clock_slew_limit] {
    set leaf [sta::sta_to_db_inst [get_cells $name]]
    set master [[$leaf getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__clkbuf_(1|2|4|8)$} $master -> size]} {
      replace_cell [get_cells $name] sky130_fd_sc_hd__clkbuf_[expr {$size * 2}]
      continue
    }
    if {[regexp {^sky130_fd_sc_hd__sdlclkp_(1|2)$} $master -> size]} {
      replace_cell [get_cells $name] sky130_fd_sc_hd__sdlclkp_[expr {$size * 2}]
      continue
    }
    # The driver can be a clock gate, whose output is GCLK.
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set added [split_far_loads $net $near sky130_fd_sc_hd__clkbuf_4]
    if {$added == 0} {
      set added [split_far_loads $net [expr {$near / 2}] sky130_fd_sc_hd__clkbuf_4]
    }

    # A leaf with every register near it can still be slow from the wire to
    # a split buffer far away, which an earlier split put at the centroid of
    # its own group. In T26 a clkbuf_16 leaf drove 13 loads within 55 um and
    # a clkbuf_8 450 um north, and its 11 registers came to 151.45 ps at tt
    # in sign-off. Such buffers are moved to a clkbuf_16 of their own beside
    # the leaf, which takes that wire off the leaf's registers. This is done
    # at the top alone: in the partition's last round of release run 1.4
    # (G25) the move put a buffer ahead of far groups of the divider's gated
    # result clock, clocked out_slope[4] at 4.987 ns instead of 4.078 ns at
    # ss, and took setup from G24's +0.201 to -0.156 ns.
    if {$added == 0 && $level eq "mmtp"} {
      lassign [[tree_net_driver $net] getAvgXY] found driver_x driver_y
      set far_buffers {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match clock_split_buffer_* [[$iterm getInst] getName]]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $near} {
          lappend far_buffers $iterm
        }
      }
      if {[llength $far_buffers] > 0} {
        new_clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $net $far_buffers $driver_x $driver_y
        puts "eco: [llength $far_buffers] far split buffers of $name moved to a buffer of their own"
        incr added
      }
    }
    incr split_count $added
  }
  puts "eco: $split_count clock buffers added to split slow leaves"

  set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set groups {}
  foreach iterm $early_ports {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  dict for {net_name loads} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    new_clock_buffer $delay_master [$block findNet $net_name] $loads \
      [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  }
  puts "eco: [dict size $groups] clock buffers ahead of early port registers"

  # PARTITION INPUT FLOORS
  # The specification's port budgets give each partition input a floor: its
  # earliest arrival comes at least 0.2 ns after the mean clock of the
  # partition's registers, so that no input needs a hold delay inside the
  # partition. The partition's view asks only what its registers need, and
  # T21's cal_* lanes reached three instances 0.100 to 0.135 ns after that
  # mean at ff (flat timing). At the top, an input whose earliest arrival at
  # ff is less than 0.05 ns above its floor gets a minimum delay that adds the
  # shortfall and the lane's present hold slack to the view's hold check, so
  # the hold repair below delays that lane until it clears the floor by the
  # repair's margin. The mean comes from the partition's views stage
  # (flow/gapfit_abstract.tcl). These delays live in this session only; they
  # are the budget, not a relaxation, and sign-off times the view's check.
  if {$level eq "mmtp"} {
    set floor_scene ff_n40C_1v95
    set floor_ns 0.2
    set clock_file [open $partition_views/gapfit_$floor_scene.clock]
    set clock_text [read $clock_file]
    close $clock_file
    if {![regexp {mean_register_clock_arrival_ns ([0-9.]+)} $clock_text -> internal_mean]} {
      error "$partition_views/gapfit_$floor_scene.clock gives no mean register clock"
    }
    set floored 0
    set worst_early inf
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == gapfit"] -filter "direction==input"] {
      set name [get_full_name $pin]
      if {![regexp {/(cal_|cfg_|rst_core_n)} $name]} {
        continue
      }
      set path_end [find_timing_paths -path_delay min -to $pin -scenes $floor_scene]
      if {$path_end eq ""} {
        error "partition input $name is not timed at $floor_scene"
      }
      set slack [get_property $path_end slack]
      # The arrival counts at the driver outside, so that the wire across the
      # boundary counts against the top, as the flat timing's budgets count it.
      set arrival [get_property [lindex [get_property $path_end points] end-1] arrival]
      set clock_pin [get_pins [get_full_name [get_cells -of_objects $pin]]/clk_core]
      set early [expr {$arrival - [scene_clock_arrival $clock_pin $floor_scene] - $internal_mean}]
      set worst_early [expr {min($worst_early, $early)}]
      if {$early < $floor_ns + 0.05} {
        set_min_delay [expr {$floor_ns - $early + $slack}] -to $pin
        incr floored
      }
    }
    puts [format "eco: %d partition inputs held to the %.1f ns floor at %s (earliest %.3f ns)" \
      $floored $floor_ns $floor_scene $worst_early]
  }
  try_repair repair_timing -hold -hold_margin 0.05
  if {$late_ports > 0} {
    move_late_port_registers $port_plan
  }

  # Cells that repair left alone are locked, so that legalizing moves only the
  # new and resized ones. Tie cells stay free, since the legalizer keeps no
  # padding around a locked cell (DPL-0011 at the top).
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED" &&
        [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" &&
        $before($name) eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # WIRES OF CHANGED NETS
  # The detailed router keeps every existing wire, so each net on a new, moved
  # or resized cell, and each net whose pins changed, loses its wire and is
  # routed again. Removing a buffer joins two nets without touching a cell
  # that stays.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} &&
        (![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net])} {
      dict set changed $name $net
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $changed] nets routed again"

  # Guides for the detailed router come from a global route of the whole
  # layout, made afresh with the changed nets unwired.
  file delete -force ${output}_congestion.rpt
  global_route -congestion_iterations 100 -congestion_report_file ${output}_congestion.rpt {*}$congestion_options
  check_congestion ${output}_congestion.rpt $congestion_limit
  detailed_route -output_drc ${output}_drc.rpt -droute_end_iter 64 -verbose 1
}
# The routed round before its diodes, for a restart of the antenna passes.
write_db ${output}_routed.odb

# ANTENNAS
# Diodes go next to the gates that the routed wires break the rule on, and the
# router then joins them.
# T14's top still had one net left after three passes (22, 5, 2, 1).
# The diodes' own incremental global route marks its guides congested wherever
# it leaves a gcell over, and the detailed router refuses such guides: in run
# T32's first round, 925 diodes on 358 nets left five gcells over by one track,
# and the round stopped on DRT-0352. At the top the guides therefore come
# afresh from a global route of the whole layout, which leaves the few gcells
# over that the route stage allows.
# Each pass at the top routes the whole layout twice. In T34's four rounds
# the third to fifth passes took the nets over the rule from 46 to 14, 9 to
# 2, 3 to 12 and 9 to 8, so the top takes two passes a round and leaves the
# rest to the antenna stage, whose buffers also mend what diodes cannot.
array set antenna_passes {gapfit 5 mmtp 2}
for {set pass 1} {$pass <= $antenna_passes($level) && [check_antennas] > 0} {incr pass} {
  repair_antennas sky130_fd_sc_hd__diode_2
  if {$congestion_limit > 0} {
    set report ${output}_antennas_${pass}_congestion.rpt
    file delete -force $report
    global_route -congestion_iterations 100 -congestion_report_file $report {*}$congestion_options
    check_congestion $report $congestion_limit
  }
  detailed_route -output_drc ${output}_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file ${output}_antennas.rpt
global_connect

write_db $::env(OUTPUT)
