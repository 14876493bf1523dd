yosys -import
source flow/settings.tcl

set slow_lib $library_dir/sky130_fd_sc_hd__$slow_corner.lib
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# LIBRARIES
read_liberty -lib $slow_lib
read_liberty -lib $sram_lib

# HARDENED BLOCKS
# Each block is elaborated from its own RTL for its ports alone, so the level
# sees it as a black box, as it will see the block's abstract.
foreach block $::env(SYNTH_BLOCKS) {
  read_slang {*}$::env(SYNTH_FILES_$block) --top $block
  blackbox $block
}

# ELABORATION
read_slang {*}$::env(SYNTH_FILES) --top $level
hierarchy -check -top $level

# GENERIC SYNTHESIS
synth -flatten -top $level -noabc
setundef -zero
splitnets
yosys rename -wire t:*DFF*

# FLIP-FLOPS
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# LOGIC MAPPING
# ABC's delay-oriented map with buffering and sizing replaces its default script, which
# gave much slower logic at the slow corner for fewer cells. Adders stay with ABC rather
# than going to the kit's full adders, which are slow at ss.
abc -script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c} -liberty $slow_lib {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf {*}$port_buffer
check -assert -mapped

# REPORTS
proc cell_names {args} {
  set listing [tee -q -s result.string select -list {*}$args]
  return [lsearch -all -inline -not [split [string trim $listing] "\n"] ""]
}

tee -q -o $build_dir/1_synth_stat.txt stat -liberty $slow_lib
set cells [cell_names $level/t:*]
set flops [cell_names $level/t:sky130_fd_sc_hd__df* $level/t:sky130_fd_sc_hd__sdf*]
set per_unit {}
foreach name $flops {
  set unit [lindex [split [lindex [split $name /] 1] .] 0]
  if {![string match u_* $unit]} {
    set unit (own)
  }
  dict incr per_unit $unit
}
set report [open $build_dir/1_synth_cells.txt w]
puts $report "level       $level"
puts $report "cells       [llength $cells]"
puts $report "flip-flops  [llength $flops]"
dict for {unit count} [lsort -stride 2 $per_unit] {
  puts $report [format "  %-24s %6d" $unit $count]
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
