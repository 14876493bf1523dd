# SETTINGS
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  puts "flat_timing: $name is not set"
  exit 1
}

set mode [setting MODE]
set corner [setting CORNER]
set no_spef [expr {[setting DEV_NO_SPEF 0] eq "1"}]
set flat_dir [setting FLAT_DIR build/flat_timing]
set sdc_file [setting SDC constraints/mmtp_$mode.sdc]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

proc finish {} {
  global mode corner failures no_spef
  if {$no_spef} { puts "NOT SIGNED: no parasitics" }
  set verdict [expr {$failures || $no_spef ? "FAIL" : "PASS"}]
  puts "flat_timing $mode $corner: $verdict"
  exit [expr {$verdict ne "PASS"}]
}

# Budgets from the partition's SDCs: {direction ports {fraction of the clk_core period in func,
# in shift} {floor of the earliest input arrival in ns in func, in shift}}. The functional mode
# leaves the scan lanes untimed for setup, so only the floor of scan_in is checked there. The
# tester holds the reset in shift, where the top's SDC leaves it without hold, so it has no
# floor there. scan_en is held by case analysis in both modes, so it has no arrival to check.
set budgets {
  {input {cal_*} {0.82 0.65} {0.2 0.2}}
  {input {cfg_*} {0.60 0.65} {0.2 0.2}}
  {input {rst_core_n} {0.75 0.65} {0.2 {}}}
  {output {fit_*} {0.60 0.35} {}}
  {input {scan_in*} {{} 0.80} {0.0 0.0}}
  {output {scan_out*} {{} 0.80} {}}
}

# INPUT FILES
set pdk [setting PDK_ROOT /opt/pdk]
set cell_lib $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set top_netlist [setting TOP_NETLIST]
set partition_netlist [setting PARTITION_NETLIST]
set files [list $cell_lib $sram_lib $top_netlist $partition_netlist $sdc_file]
if {!$no_spef} {
  set top_spef [setting TOP_SPEF]
  set partition_spef [setting PARTITION_SPEF]
  lappend files $top_spef $partition_spef
}
foreach file $files {
  if {![file isfile $file]} { fail "missing file $file" }
}
if {$failures} finish

# SRAM VIEW
# The flow reads the SRAM without its 0.04 ns limit on the address and mask
# pins, and the SDC's max transition holds them. Each run writes its own copy.
file mkdir $flat_dir/views
set sram_copy $flat_dir/views/[file rootname [file tail $sram_lib]]_${mode}_$corner.lib
set source [open $sram_lib]
set text [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$} [read $source] ""]
close $source
set target [open $sram_copy w]
puts -nonewline $target $text
close $target

# DESIGN
sta::set_thread_count 4
read_liberty $cell_lib
read_liberty $sram_copy
read_verilog $top_netlist
read_verilog $partition_netlist
link_design mmtp

set instances [lmap cell [get_cells -quiet -filter "ref_name == gapfit" *] {get_full_name $cell}]
if {[llength $instances] != 4} { fail "[llength $instances] instances of gapfit, expected 4" }

# PARASITICS
# Each partition instance takes the partition's SPEF under its own path.
proc read_parasitics {args} {
  sta::redirect_string_begin
  read_spef {*}$args
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set warnings [regexp -all -line {^Warning} $log]
  if {$warnings} { fail "read_spef warned $warnings times on [lindex $args end]" }
}

if {!$no_spef} {
  read_parasitics $top_spef
  foreach instance $instances { read_parasitics -path $instance $partition_spef }
}

# CONSTRAINTS
# The layout is routed, so the SDC propagates the clocks and takes its port
# budgets from their mean arrival. Each level's own timing sees a partition as
# a block, whose registers that mean leaves out. Here they are registers of
# the flat netlist, and in run T12 they moved the top's reference register
# 0.33 ns later than sign-off's. The session therefore reads a copy of the SDC
# in which the mean passes over the clock pins inside the partition instances.
set source [open $sdc_file]
set sdc_text [read $source]
close $source
set budget_procedures {source /opt/signoff/sdc.tcl}
if {[string first $budget_procedures $sdc_text] < 0} {
  fail "$sdc_file does not read $budget_procedures"
  finish
}
set top_registers_only [format {
rename ::clock_arrival::latencies ::clock_arrival::latencies_with_partitions
proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies_with_partitions $skip] {
    dict for {pin corners} $pins {
      if {[lindex [split [sta::get_full_name $pin] /] 0] ni {%s}} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}
} $instances]
set flat_sdc $flat_dir/views/[file rootname [file tail $sdc_file]]_${mode}_${corner}_flat.sdc
set target [open $flat_sdc w]
puts -nonewline $target [string map [list $budget_procedures "$budget_procedures\n$top_registers_only"] $sdc_text]
close $target
set ::clock_tree_built 1
read_sdc $flat_sdc
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock register
  puts "port budgets of $clock from $register"
}
# clk_core and apb_clk share no period, and their crossings carry their own
# bounds, so the timer's note on this is left out of every search.
suppress_msg 1010
set period [get_property [get_clocks clk_core] period]

# SCAN ENABLES
# The functional mode leaves scan data untimed for setup. That is sound only
# while every scan flip-flop and clock gate sees its scan enable held at 0.
if {$mode eq "func"} {
  set enable_pins [get_pins -quiet -hierarchical */SCE]
  set enabled [lsearch -all -inline -not -exact [lmap pin $enable_pins {
    expr {[sta::pin_sim_logic_value $pin] eq "0" ? "" : [get_full_name $pin]}
  }] ""]
  puts "scan enables: [llength $enabled] of [llength $enable_pins] SCE pins not held at 0"
  foreach name [lrange $enabled 0 9] { puts "  $name" }
  if {![llength $enable_pins]} { fail "no SCE pins" }
  if {[llength $enabled]} { fail "scan enable not held at 0" }
}

# PATHS AT THE PARTITIONS
foreach instance $instances {
  set inputs [get_pins -filter "direction == input" $instance/*]
  set outputs [get_pins -filter "direction == output" $instance/*]
  puts "== paths into $instance"
  report_checks -path_delay min_max -through $inputs -format full_clock -digits 3
  puts "== paths out of $instance"
  report_checks -path_delay min_max -through $outputs -format full_clock -digits 3
}

# SLACK
set setup_slack [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_slack [worst_slack -min]
puts [format "setup: worst slack %.3f ns, total negative slack %.3f ns" $setup_slack $setup_tns]
puts [format "hold: worst slack %.3f ns" $hold_slack]
if {$setup_slack < 0} { fail "setup slack" }
if {$hold_slack < 0} { fail "hold slack" }
foreach {side name} {max setup min hold} {
  puts "== worst $name path"
  report_checks -path_delay $side -sort_by_slack -group_path_count 1 -format full_clock -digits 3
}

# ANNOTATION
# OpenSTA lists every driver without parasitics, also one whose net has no
# load, which extraction leaves out. Only drivers with a load count.
proc is_loaded {pin} {
  set loaded 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { set loaded 1 }
  }
  $pins finish
  return $loaded
}

if {!$no_spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unannotated 0
  set dangling 0
  set listed 0
  set found 0
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      incr found $count
    } elseif {$line eq "" || ($section eq "partially unannotated" && [regexp {^  \S} $line])} {
      continue
    } elseif {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
      incr listed
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} { fail "unannotated driver $name not found" } elseif {[is_loaded $pin]} { incr unannotated } else { incr dangling }
    } elseif {$section eq "partially unannotated" && [regexp {^ \S} $line]} {
      incr listed
      incr unannotated
    } else {
      fail "unparsed annotation line: $line"
    }
  }
  puts "parasitics: $unannotated loaded nets unannotated, $dangling drivers without a load"
  if {$listed != $found} { fail "annotation report lists $listed of $found drivers" }
  if {$unannotated} { fail "unannotated nets" }
}

# PARTITION BUDGETS
# Mean clock arrival at the instance's registers, midway between early and late at each.
proc mean_clock_arrival {instance registers} {
  set total 0.0
  set count 0
  foreach pin $registers {
    if {![string match $instance/* [get_full_name $pin]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} continue
    set total [expr {$total + ($early + $late) / 2}]
    incr count
  }
  if {!$count} { return "" }
  return [expr {$total / $count}]
}

# Leaf pins on the net of a hierarchical pin, inside or outside the instance.
proc net_pins {boundary instance side} {
  set found {}
  set pins [$boundary connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] && ![$pin is_top_level_port]} continue
    set inside [string match $instance/* [get_full_name $pin]]
    if {$side eq "inside" && $inside && [$pin is_load]} { lappend found $pin }
    if {$side eq "outside" && !$inside && [$pin is_driver]} { lappend found $pin }
  }
  $pins finish
  return $found
}

proc arrival {pin side} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
  }
  if {![llength $times]} { return "" }
  return [tcl::mathfunc::$side {*}$times]
}

# An input pin has no timing node: its latest arrival is taken at the leaf loads inside the
# instance and its earliest at the driver outside, so the wire across the boundary counts against the top.
proc input_times {boundary instance} {
  set late ""
  set early ""
  foreach pin [net_pins $boundary $instance inside] {
    set time [arrival $pin max]
    if {$time ne "" && ($late eq "" || $time > $late)} { set late $time }
  }
  foreach pin [net_pins $boundary $instance outside] {
    set time [arrival $pin min]
    if {$time ne "" && ($early eq "" || $time < $early)} { set early $time }
  }
  return [list $late $early]
}

# The top's share of an output is taken from the worst setup path through the pin: the delay from the
# partition's last leaf pin to the endpoint, plus the setup time, less how far the capture clock is later than the mean.
proc output_share {boundary instance mean} {
  set share ""
  foreach path_end [find_timing_paths -through $boundary -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    if {$clock eq "NULL" || [get_name $clock] ne "clk_core"} continue
    set last ""
    foreach point [get_property $path_end points] {
      if {[string match $instance/* [get_full_name [get_property $point pin]]]} { set last [get_property $point arrival] }
    }
    if {$last eq ""} continue
    set downstream [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $last}]
    set setup [sta::time_sta_ui [$path_end margin]]
    set capture [sta::time_sta_ui [$path_end target_clk_delay]]
    set time [expr {$downstream + $setup - ($capture - $mean)}]
    if {$share eq "" || $time > $share} { set share $time }
  }
  return $share
}

set registers [all_registers -rise_clock clk_core -edge_triggered -clock_pins]
set budget_lines {}
foreach instance $instances {
  set mean [mean_clock_arrival $instance $registers]
  if {$mean eq ""} {
    lappend budget_lines "$instance: no register on clk_core FAIL"
    fail "budget of $instance"
    continue
  }
  lappend budget_lines [format "%s: mean clk_core arrival %.3f ns" $instance $mean]
  foreach budget $budgets {
    lassign $budget direction ports fractions floors
    set fraction [lindex $fractions [expr {$mode eq "func" ? 0 : 1}]]
    set floor [lindex $floors [expr {$mode eq "func" ? 0 : 1}]]
    set group "$instance $direction [join $ports]"
    if {$fraction eq "" && $direction eq "output"} {
      lappend budget_lines "$group: no setup budget in $mode"
      continue
    }
    set pins [get_pins -quiet [lmap port $ports {string cat $instance/ $port}]]
    set measured 0
    set worst ""
    set worst_pin ""
    set earliest ""
    foreach boundary $pins {
      if {$direction eq "input"} {
        lassign [input_times $boundary $instance] late early
        if {$late eq "" && $early eq ""} continue
        if {$early ne "" && ($earliest eq "" || $early - $mean < $earliest)} { set earliest [expr {$early - $mean}] }
        if {$late eq ""} {
          if {$fraction ne ""} continue
          incr measured
          continue
        }
        set time [expr {$late - $mean}]
      } else {
        set time [output_share $boundary $instance $mean]
        if {$time eq ""} continue
      }
      incr measured
      if {$worst eq "" || $time > $worst} {
        set worst $time
        set worst_pin [get_full_name $boundary]
      }
    }
    if {!$measured} {
      lappend budget_lines "$group: none of [llength $pins] pins timed FAIL"
      fail "budget of $group"
      continue
    }
    set verdict PASS
    if {$fraction eq ""} {
      set line [format "%s: no setup budget in %s (%d of %d pins timed)" $group $mode $measured [llength $pins]]
    } else {
      set limit [expr {$fraction * $period}]
      if {$worst > $limit} { set verdict FAIL }
      set line [format "%s: %s %.3f ns, limit %.3f ns (%s; %d of %d pins timed)" $group \
        [expr {$direction eq "input" ? "latest arrival" : "top takes"}] $worst $limit $worst_pin $measured [llength $pins]]
    }
    if {$direction eq "input" && $floor ne ""} {
      if {$earliest eq "" || $earliest < $floor} { set verdict FAIL }
      append line ", earliest arrival [expr {$earliest eq "" ? "none" : [format "%.3f ns" $earliest]}], floor [format %.3f $floor] ns"
    } elseif {$direction eq "input"} {
      append line ", no floor in $mode"
    }
    lappend budget_lines "$line $verdict"
    if {$verdict ne "PASS"} { fail "budget of $group" }
  }
}

# SUMMARY
puts "== budgets at the partitions, $mode $corner, clk_core period [format %.3f $period] ns"
puts [join $budget_lines \n]
finish
