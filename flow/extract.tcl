source flow/settings.tcl
read_db $::env(DATABASE)

# Extraction reorders the wires of the database in memory, and the detailed
# router stops on the result (DRT-1010), so it runs in a session of its own.
# Each corner takes the kit's own rules: the slow one the maximum, the fast one
# the minimum interconnect.
array set corner_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$corner_rules($::env(CORNER)).calibre

# Contact and via resistances in ohms from the kit's documentation
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
