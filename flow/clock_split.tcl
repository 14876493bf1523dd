# CLOCK LEAF SPLIT
# The loads of a clock net that lie more than NEAR from its driver are split
# into groups of that radius, each fed by a buffer of MASTER at its centroid.
# Only registers and SRAM clock pins move, grouped by pin position, since an
# SRAM's clock pin lies far from the instance's origin. Buffers, clock gates
# and partition pins stay on the net, because the tree and the top's clock
# stage place those, and a split in front of the trunk's long-wire buffers
# put 0.6 ns into the partition pins' tree in a first try.
proc split_far_loads {net near master} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return 0
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load_master [[$iterm getInst] getMaster]
    set load_name [$load_master getName]
    if {![$load_master isSequential] || [string match *dlclkp* $load_name] || $load_name eq "gapfit"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $near} {
      lappend far [list $iterm $x $y]
    }
  }

  set added 0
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

    # New nets and buffers take plain numbered names. Names made from the
    # leaf's own carried escaped brackets from generate blocks, which the
    # sign-off extraction did not match (10 nets in run T9).
    set index [incr ::clock_split_index]
    while {[$block findNet clock_split_$index] ne "NULL" ||
           [$block findInst clock_split_buffer_$index] ne "NULL"} {
      set index [incr ::clock_split_index]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_split_buffer_$index]
    set group_net [odb::dbNet_create $block clock_split_$index]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $group_net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}
set clock_split_index 0
