set top madang_dfe
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# LIBRARIES
# Scan and enable flops are barred so that every register maps to dfrtp or dfxtp, which the scan swap in the layout expects.
read_liberty -dont_use {
    sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
} $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The SRAM views are copies without the 0.04 ns pin slew limit, which no cell meets.
read_liberty [glob $out/lib/sky130_sram_*.lib]

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# REGISTERS
# Every register of the RTL keeps its name and polarity, including constant and equal ones, so that
# the equivalence and RTL checks pair them one to one.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

set_thread_count $::env(SYNTH_THREADS)

# DESIGN
# Unpacked arrays take the bit names that the sign-off RTL reader gives them, so their registers pair by name.
if {$::env(SYNTH_TAPS) ne ""} {
    read_rtl -top $top -arrays bits -parameter TAPS=$::env(SYNTH_TAPS) $argv
} else {
    read_rtl -top $top -arrays bits $argv
}
read_sdc -read_dir /opt/signoff constraints/madang_dfe.sdc

# The floorplan finds the three regional gates by name, so they stay as written.
set_dont_touch [get_cells u_clkctl.u_gate_*.u_cell]

# Each bit of the revision code comes from a tie cell of its own, whose other output a metal-only
# release can take, so these cells stay where they are.
set revision_ties [get_cells -quiet u_regs.u_revision_bit*.u_cell]
if {[llength $revision_ties] > 0} {
    set_dont_touch $revision_ties
}

# SYNTHESIS
synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt
report_check_types > $out/limits.rpt

set cells [get_cells *]
set macros [get_cells -filter "is_macro == true" *]
set gates [get_cells -filter "ref_name =~ *dlclkp*" *]
set flops [lmap cell [all_registers -cells] { if {$cell in $macros || $cell in $gates} continue; set cell }]
set buffers [get_cells -filter "is_buffer == true" *]
set inverters [get_cells -filter "is_inverter == true" *]

set logic_area 0.0
set macro_area 0.0
foreach cell $cells {
    if {$cell in $macros} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } else {
        set logic_area [expr {$logic_area + [get_property $cell area]}]
    }
}

set summary [open $out/summary.txt w]
puts $summary "cells            [llength $cells]"
puts $summary "flops            [llength $flops]"
puts $summary "clock_gates      [llength $gates]"
puts $summary "buffers          [llength $buffers]"
puts $summary "inverters        [llength $inverters]"
puts $summary "macros           [llength $macros]"
puts $summary "logic_area_um2   [format %.1f $logic_area]"
puts $summary "macro_area_um2   [format %.1f $macro_area]"
close $summary
