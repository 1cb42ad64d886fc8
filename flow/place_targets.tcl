# Hooks are sourced inside a procedure, so the settings that the procedures
# below share are global.
global dbu core middle

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc registers_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# Box of the block pins whose names match, as {x0 y0 x1 y1}
proc port_box {pattern} {
  set xs {}
  set ys {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp $pattern [$bterm getName]] } {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
  }
  if { $xs eq "" } {
    utl::error FLW 771 "No port matches $pattern."
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Box of a macro's pins whose names match
proc macro_pin_box {inst pattern} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if { [regexp $pattern [[$iterm getMTerm] getName]] } {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# A box that runs along a span of pins and reaches depth into the core from
# the side that they lie on, within the core
proc inward_box {span depth slack} {
  global core
  lassign $span x0 y0 x1 y1
  set depth [um $depth]
  set slack [um $slack]
  set distances [list [expr {$x0 - [$core xMin]}] [expr {[$core xMax] - $x1}] \
    [expr {$y0 - [$core yMin]}] [expr {[$core yMax] - $y1}]]
  switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
    0 { set box [list [$core xMin] [expr {$y0 - $slack}] [expr {[$core xMin] + $depth}] [expr {$y1 + $slack}]] }
    1 { set box [list [expr {[$core xMax] - $depth}] [expr {$y0 - $slack}] [$core xMax] [expr {$y1 + $slack}]] }
    2 { set box [list [expr {$x0 - $slack}] [$core yMin] [expr {$x1 + $slack}] [expr {[$core yMin] + $depth}]] }
    3 { set box [list [expr {$x0 - $slack}] [expr {[$core yMax] - $depth}] [expr {$x1 + $slack}] [$core yMax]] }
  }
  return $box
}

# A box that runs along a span of macro pins, from the macro's edge to depth
# away from it, on the side given (above or below)
proc edge_box {inst span side depth slack} {
  lassign $span x0 y0 x1 y1
  set depth [um $depth]
  set slack [um $slack]
  set edge [$inst getBBox]
  if { $side eq "above" } {
    return [list [expr {$x0 - $slack}] [$edge yMax] [expr {$x1 + $slack}] [expr {[$edge yMax] + $depth}]]
  }
  return [list [expr {$x0 - $slack}] [expr {[$edge yMin] - $depth}] [expr {$x1 + $slack}] [$edge yMin]]
}

# Soft blockages give way where a region must hold cells
proc clear_soft_blockages {box} {
  set block [ord::get_db_block]
  lassign $box bx0 by0 bx1 by1
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      continue
    }
    set area [$blockage getBBox]
    set x0 [$area xMin]
    set y0 [$area yMin]
    set x1 [$area xMax]
    set y1 [$area yMax]
    if { $x1 <= $bx0 || $bx1 <= $x0 || $y1 <= $by0 || $by1 <= $y0 } {
      continue
    }
    odb::dbBlockage_destroy $blockage
    foreach {px0 py0 px1 py1} [list $x0 $y0 $bx0 $y1  $bx1 $y0 $x1 $y1 \
        [expr {max($x0, $bx0)}] $y0 [expr {min($x1, $bx1)}] $by0 \
        [expr {max($x0, $bx0)}] $by1 [expr {min($x1, $bx1)}] $y1] {
      if { $px1 > $px0 && $py1 > $py0 } {
        [odb::dbBlockage_create $block $px0 $py0 $px1 $py1] setSoft
      }
    }
  }
}

proc target_region {name pattern box} {
  set block [ord::get_db_block]
  set insts [registers_named $pattern]
  if { [llength $insts] == 0 } {
    utl::error FLW 772 "No register matches $pattern for region $name."
  }
  clear_soft_blockages $box
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 773 [format "Region %s: %d registers in %.1f x %.1f um." $name [llength $insts] \
    [expr {([lindex $box 2] - [lindex $box 0]) / double($::dbu)}] \
    [expr {([lindex $box 3] - [lindex $box 1]) / double($::dbu)}]]
}

# PORT REGISTERS
# Each group of registers that meets a port stands beside its pins.
# STROBE_REGION_DEPTH keeps a strobe register off the region's far corner,
# which lies just over 100 um from the pins (102 um in one placement).
set strobe_depth [expr {[info exists ::env(STROBE_REGION_DEPTH)] ? $::env(STROBE_REGION_DEPTH) : 60}]
# ADC_REGION_SLACK is how far the converter pin registers' box runs past the
# ends of their pins' span; at 20 um one of them stood 50.1 um from the pins
# in a layout of release 2.0, against 50 (runs/r38).
set adc_slack [expr {[info exists ::env(ADC_REGION_SLACK)] ? $::env(ADC_REGION_SLACK) : 20}]
set adc_depth [expr {[info exists ::env(ADC_REGION_DEPTH)] ? $::env(ADC_REGION_DEPTH) : 30}]
target_region strobes {^u_clkctl\.(rx_window|cal_pulse)\$} \
  [inward_box [port_box {^radar_}] $strobe_depth 40]
target_region anc_stage1 {^u_anc\.stage_(data|valid)} \
  [inward_box [port_box {^anc_in_}] 60 20]
target_region anc_stage2 {^u_anc\.out_(data|valid)} \
  [inward_box [port_box {^anc_out_}] 60 20]
foreach channel {0 1} {
  target_region adc${channel}_pins "^u_ch$channel\\.u_receiver\\.pin_(data|core)" \
    [inward_box [port_box "^adc${channel}_(data|core)"] $adc_depth $adc_slack]
  target_region out${channel}_registers "^u_ch$channel\\.u_stream\\.out_(data|valid)" \
    [inward_box [port_box "^out${channel}_(data|valid)"] 60 20]
}

# SRAM READ REGISTERS
# Read data is valid only after the falling edge, so the registers that take
# it stand at the read pins. A bank's coefficient register stands within
# 30 um of its dout1 pins, on the side that faces the logic. The port 0
# capture registers stand in the strip beside the dout0 pins, where only
# they and repair buffers may go. Both banks of a channel feed one port 0
# register, so that region spans the pins of both.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

proc macro_named {path} {
  set inst [[ord::get_db_block] findInst $path]
  if { $inst eq "NULL" } {
    utl::error FLW 774 "No macro $path."
  }
  return $inst
}

proc away_from_logic {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2 > $::middle ? "above" : "below"}]
}

proc toward_logic {inst} {
  return [expr {[away_from_logic $inst] eq "above" ? "below" : "above"}]
}

foreach channel {0 1} {
  set bank0 [macro_named u_ch$channel.u_equalizer.u_bank0.u_macro]
  set bank1 [macro_named u_ch$channel.u_equalizer.u_bank1.u_macro]
  foreach unit {0 1} {
    set bank [expr {$unit == 0 ? $bank0 : $bank1}]
    if { [llength [registers_named "^u_ch$channel\\.u_equalizer\\.u_cmac$unit\\.coef_"]] > 0 } {
      target_region ch${channel}_coef$unit "^u_ch$channel\\.u_equalizer\\.u_cmac$unit\\.coef_\[iq\]" \
        [edge_box $bank [macro_pin_box $bank {^dout1}] [toward_logic $bank] 25 5]
    }
  }
  lassign [macro_pin_box $bank0 {^dout0}] x0 y0
  lassign [macro_pin_box $bank1 {^dout0}] - - x1 y1
  target_region ch${channel}_read "^u_ch$channel\\.u_equalizer\\.lms_rdata" \
    [edge_box $bank0 [list $x0 $y0 $x1 $y1] [away_from_logic $bank0] 30 5]
}
foreach {index path} {0 u_cal.u_capture0.u_macro 1 u_cal.u_capture1.u_macro 2 u_cal.u_replica.u_macro} {
  set macro [macro_named $path]
  target_region cal_read$index [format {^u_cal\.read_word\\?\[%d\\?\]} $index] \
    [edge_box $macro [macro_pin_box $macro {^dout0}] [away_from_logic $macro] 30 5]
}
