check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_placement_check.rpt

# Buffers from repair and the scan enable tree join the grid here.
global_connect
source [file join [file dirname [info script]] supply_pins.tcl]

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_*} $::env(RESULTS_DIR)/3_place.v
