source flow/settings.tcl
set_thread_count 8

set mode $::env(MODE)
set database [expr {[info exists ::env(CI_DB)] ? $::env(CI_DB) : "$build_dir/3_pdn.odb"}]
set sdc [expr {[info exists ::env(CI_SDC)] ? $::env(CI_SDC) : "constraints/${level}_$mode.sdc"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

read_libraries $slow_corner
read_db $database

# CONSTRAINTS
# Any timer warning while the SDC is read, such as a get_ports that matches nothing, fails.
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
    fail "$sdc: $line"
  }
}

# Scan data inputs stay open until the chains are stitched, and are counted apart.
sta::redirect_string_begin
check_setup -verbose
set messages [string trim [sta::redirect_string_end]]
set open_scan_inputs 0
set findings {}
set block [ord::get_db_block]
foreach line [split $messages "\n"] {
  # The database keeps the brackets of a flattened register's name escaped.
  set inst [$block findInst [string map {[ \\[ ] \\]} [regsub {/SCD$} [string trim $line] ""]]]
  if {[string match */SCD $line] && $inst ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr open_scan_inputs
  } else {
    lappend findings $line
  }
}
if {[llength [lsearch -all -inline -not -regexp $findings {^Warning: There are \d+ unconstrained endpoints\.$}]]} {
  fail "check_setup in mode $mode:\n[join $findings \n]"
}
if {$open_scan_inputs} {
  puts "NOT CHECKED: $open_scan_inputs scan data inputs are open until the chains are stitched"
}

# FLOORPLAN AND PLACEMENT
if {$mode eq "func"} {
  # Macros lie inside the core, on the manufacturing grid, and apart.
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      fail "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
          && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
  }
  puts "macros checked: [llength $macros]"

  # Every supply pin is on a net of its own kind.
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$open_pins < 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr open_pins
      }
    }
  }
  if {$open_pins >= 10} {
    fail "$open_pins supply pins in all are not on a supply net"
  }

  if {!$failures} {
    source $platform_dir/setRC.tcl
    global_placement -density $place_density($level)
    write_db $build_dir/ci/global_place.odb
  }

  # Cells are not yet legal after global placement, so the grid is checked for its own shapes.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
        fail "check_power_grid [$net getName]: $message"
      }
    }
  }
}

if {$failures} {
  puts "ci_check $level $mode: $failures failures"
  exit 1
}
puts "ci_check $level $mode: PASS"
