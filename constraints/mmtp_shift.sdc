# CLOCKS
# Both clocks come from the tester at 25 MHz during scan shift.
set shift_period 40.0
set core_period 12.475
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core apb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core apb_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry a wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# TEST
# Every flip-flop shifts, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# The reset pins reach the registers directly through the synchronizers' bypass.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# The flow reads the SRAM view without its 0.04 ns limit on the address and mask pins,
# which no cell meets at the slow corner, so those pins are held to this limit.
set_max_transition 1.0 [current_design]

# PORT BUDGETS
# Every pin is a tester pin in scan shift.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival apb_clk]
set budget [expr {0.40 * $shift_period}]

# The last chain holds the apb_clk flip-flops, so its pins count from that clock.
set chains [llength [get_ports scan_in*]]
set core_inputs [get_ports {hit_* rst_core_n scan_en test_mode}]
set core_outputs [get_ports vec_*]
for {set bit 0} {$bit < $chains - 1} {incr bit} {
  lappend core_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_clock -max $budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

set apb_inputs [get_ports -filter "direction == input" {apb_p* apb_rst_n}]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
lappend apb_inputs [get_ports "scan_in\[[expr {$chains - 1}]\]"]
lappend apb_outputs [get_ports "scan_out\[[expr {$chains - 1}]\]"]
set_input_delay {*}$apb_clock -max $budget $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max $budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# RESETS
# Both resets are asynchronous, and test_mode takes them past the synchronizers
# straight to the registers. The tester holds them released through the shift,
# so a release never meets a shift edge, and they are bounded by one shift
# period from the pin. The bound ends at the clocked checks, because the
# antenna diodes that routing hangs on these nets end paths too (26 after
# the top's detailed route at commit 962821c).
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_core_n apb_rst_n}] -to [get_clocks {clk_core apb_clk}]
# No release edge meets a shift edge, so removal has no meaning here.
set_false_path -hold -from [get_ports {rst_core_n apb_rst_n}] -to [get_clocks {clk_core apb_clk}]

# APB HANDSHAKE
set core_registers [lmap cell [all_registers -clock clk_core -cells] {get_full_name $cell}]
set apb_registers [lmap cell [all_registers -clock apb_clk -cells] {get_full_name $cell}]
set core_first_stages [lmap name [lsearch -all -inline -glob $core_registers *_sync.stage1*] {string cat $name /D}]
set apb_first_stages [lmap name [lsearch -all -inline -glob $apb_registers *_sync.stage1*] {string cat $name /D}]

# The request enters the core through a two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_pins $core_first_stages]
# The synchronizer takes care of hold, so only the bound of one core period remains.
set_false_path -hold -from [get_clocks apb_clk] -to [get_pins $core_first_stages]

# Acknowledge, busy and reset state return through two-flop synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins $apb_first_stages]
# The synchronizer takes care of hold, so only the bound of one core period remains.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins $apb_first_stages]

# Address, write data and direction are held from before the request until the acknowledge.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_apb_bridge.held_*] -to [get_clocks clk_core]
# The registers are stable while the core samples them, so hold has no meaning here.
set_false_path -hold -from [get_cells u_apb_bridge.held_*] -to [get_clocks clk_core]

# Read data and error are held in the core until the request falls.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_regs.read_data* u_regs.error$*}] -to [get_clocks apb_clk]
# The registers are stable while the bridge samples them, so hold has no meaning here.
set_false_path -hold -from [get_cells {u_regs.read_data* u_regs.error$*}] -to [get_clocks apb_clk]
