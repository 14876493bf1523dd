source flow/settings.tcl
source flow/corners.tcl
set_thread_count 8

# ANTENNA ECO: INPUT in, OUTPUT out, after the last ECO round.
# The rounds' diode passes leave the nets that diodes cannot mend, where the
# repair finds no number of diodes that brings a gate within the rule and
# declines (GRT-0243). In run T32's first round these were mostly top wires of
# 200 um and more on met3 and met4 into partition inputs, whose abstract gives
# a gate area of 0.06 um2. Each such gate gets a buffer of its own beside it.
# The long wire then ends at the buffer's input, with 12 times that gate area,
# and the gate sees only the short wire from the buffer's output.
set output [file rootname $::env(OUTPUT)]
read_db $::env(INPUT)
source flow/route_layers.tcl
set block [ord::get_db_block]
set congestion_options [expr {$congestion_limit > 0 ? "-allow_congestion" : ""}]

# Pins that break a rule, as "net pin" pairs from a check_antennas report.
proc antenna_pins {report_file} {
  set pins {}
  set report [open $report_file]
  set net ""
  set pin ""
  while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        error "antenna report line outside a net and pin: $line"
      }
      if {[list $net $pin] ni $pins} {
        lappend pins [list $net $pin]
      }
    }
  }
  close $report
  return $pins
}

proc route_changed {nets output step} {
  global congestion_limit congestion_options
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set report ${output}_${step}_congestion.rpt
  file delete -force $report
  global_route -congestion_iterations 100 -congestion_report_file $report {*}$congestion_options
  check_congestion $report $congestion_limit
  detailed_route -output_drc ${output}_drc.rpt -droute_end_iter 64 -verbose 1
}

# Each pass buffers the gates over the rule and routes their nets again. A
# rerouted neighbour can break the rule in turn: in a probe on run T32's
# first round, 15 buffers mended the 14 nets left by the round, and the detours
# around them put two other partition inputs over the rule, which diodes
# could not mend in three passes. A gate that is already a buffer's input
# takes diodes instead. The make signoff at commit 46dc11c left one top net
# over the rule after four passes (met1 into place26056/A, ratio 1123 against
# 400), so the stage takes up to eight.
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set buffers {}
set passes 8
for {set pass 1} {$pass <= $passes} {incr pass} {
  set violations [check_antennas -report_file ${output}_pass_${pass}.rpt]
  puts "antenna: pass $pass, $violations nets over the rule"
  if {$violations == 0} {
    break
  }
  set gates {}
  foreach entry [antenna_pins ${output}_pass_${pass}.rpt] {
    lassign $entry net_name pin_name
    if {![string match antenna_buffer_*/A $pin_name]} {
      lappend gates $entry
    }
  }
  if {[llength $gates] == 0} {
    repair_antennas sky130_fd_sc_hd__diode_2
    route_changed {} $output diodes_$pass
    continue
  }

  # BUFFERS BESIDE THE GATES
  set changed {}
  set new_buffers {}
  set index 0
  foreach entry $gates {
    lassign $entry net_name pin_name
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set term_name [string range $pin_name [expr {$split + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "antenna: no instance $inst_name"
    }
    set iterm [$inst findITerm $term_name]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL" || [$iterm getNet] ne $net} {
      error "antenna: $pin_name is not on net $net_name"
    }
    if {[$iterm getIoType] ne "INPUT"} {
      error "antenna: $pin_name is not an input"
    }
    while {[$block findInst antenna_buffer_$index] ne "NULL" ||
           [$block findNet antenna_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master antenna_buffer_$index]
    set short [odb::dbNet_create $block antenna_net_$index]
    $iterm disconnect
    $iterm connect $short
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $short
    # The legalizer takes the buffer from the pin's centre to the nearest
    # free site, outside a macro's halo for a partition pin.
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend new_buffers $buffer
    lappend changed $net $short
    puts "antenna: antenna_buffer_$index before $pin_name on $net_name"
  }
  global_connect

  # Only the new buffers move: every other movable cell is locked, including
  # the diodes that the last repair left FIRM. A cell that moves all the same
  # loses its wires with the buffers' nets.
  set unlock {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set location($inst) [$inst getLocation]
    if {$inst ni $new_buffers && $status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend unlock $inst $status
    }
  }
  detailed_placement
  foreach {inst status} $unlock {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    if {$inst ni $new_buffers && $location($inst) ne [$inst getLocation]} {
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend changed $net
        }
      }
    }
  }
  array unset location
  lappend buffers {*}$new_buffers
  puts "antenna: [llength $new_buffers] buffers placed, $moved other cells moved"
  route_changed $changed $output buffers_$pass
}
set violations [check_antennas -report_file ${output}_antennas.rpt]
puts "antenna: [llength $buffers] buffers in all, $violations nets over the rule at the end"
global_connect

# A net left over the rule stops the flow here, with the layout kept beside
# the output for a look, since sign-off would fail it.
if {$violations > 0} {
  write_db ${output}_left.odb
  error "antenna: $violations nets over the rule after $passes passes, see ${output}_antennas.rpt"
}
write_db $::env(OUTPUT)
