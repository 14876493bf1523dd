source flow/settings.tcl

# An error leaves the GUI waiting for input, so every failure ends the program,
# and make checks that the pictures exist.
if {[catch {
  read_db $build_dir/$::env(STAGE).odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

  # The first picture after an offscreen start is never written, so one is thrown away.
  save_image -area $area -width 16 [file normalize $build_dir/$::env(STAGE)_warmup.png]
  file delete $build_dir/$::env(STAGE)_warmup.png
  save_image -area $area -width 1600 [file normalize $build_dir/$::env(STAGE).png]

  # REGISTERS
  # Registers in one colour, and the port registers, on a port or its buffer, in another.
  set registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst isPlaced]} {
      lappend registers $inst
    }
  }
  if {[llength $registers]} {
    set port_registers {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set nets [list $net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match *buf* [[$inst getMaster] getName]]} {
          foreach buffered [$inst getITerms] {
            if {[$buffered getNet] ni [list NULL $net] && [$buffered getSigType] eq "SIGNAL"} {
              lappend nets [$buffered getNet]
            }
          }
        }
      }
      foreach near $nets {
        foreach iterm [$near getITerms] {
          if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] in {D Q}} {
            lappend port_registers [[$iterm getInst] getName]
          }
        }
      }
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    foreach inst $registers {
      gui::highlight_inst [$inst getName] 0
    }
    foreach name [lsort -unique $port_registers] {
      gui::highlight_inst $name 1
    }
    save_image -area $area -width 1600 [file normalize $build_dir/$::env(STAGE)_registers.png]
    puts "registers [llength $registers], port registers [llength [lsort -unique $port_registers]]"
  }
} message]} {
  puts stderr $message
}
exit
