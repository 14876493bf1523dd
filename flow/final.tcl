source flow/settings.tcl
set_thread_count 8

read_db $build_dir/7_eco.odb

# FILL
# Fill cells carry only the rails, so they go in after routing.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog $build_dir/8_final.v
