foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# RESISTANCE
# Metal sheet resistance comes from the LEF. The LEF gives none for cuts, so
# each takes the kit's typical figure per cut (sky130A.tech, extract section).
set_cmd_units -resistance 1ohm
set_layer_rc -via mcon -resistance 9.3
set_layer_rc -via via -resistance 4.5
set_layer_rc -via via2 -resistance 3.41
set_layer_rc -via via3 -resistance 3.41
set_layer_rc -via via4 -resistance 0.38

# FEED POINTS
# The analysis feeds each net at its ports, so the met4 pins are swapped for
# one square pin at every met5 crossing. Nothing is written back.
set nets {}
set sources [open $::env(IR_SOURCES)]
while { [gets $sources line] >= 0 } {
  lassign $line name layer x y size
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 771 "Feed point net $name is not in the layout."
  }
  if { $name ni $nets } {
    if { [llength [$net getBTerms]] == 0 } {
      utl::error FLW 772 "Net $name has no port to carry its feed points."
    }
    lappend nets $name
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  set half [expr {$size / 2.0}]
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {round(($x - $half) * $dbu)}] \
    [expr {round(($y - $half) * $dbu)}] [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]
  $pin setPlacementStatus FIRM
}
close $sources

# LOADS
foreach net $nets {
  if { [[$block findNet $net] getSigType] eq "POWER" } {
    set_pdnsim_net_voltage -net $net -voltage $::env(IR_VOLTAGE)
  }
}
source $::env(IR_LOADS)

# ANALYSIS
foreach net $nets {
  analyze_power_grid -net $net -voltage_file $::env(IR_WORK)/$net.csv {*}$::env(IR_ARGS)
}
