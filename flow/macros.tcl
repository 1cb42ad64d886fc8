# Hooks are sourced inside a procedure, so the settings that the procedures
# below share are global.
global core_left core_bottom core_right core_top site_width edge_margin gcell top_offset

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.46

set edge_margin 40.0
set macro_gap 60.0

# The global router's cells are 6.9 um tall from the die origin. SRAM top
# edges 0.8 um above a cell boundary routed, where 2.5 and 3.6 overflowed.
set gcell 6.9
set top_offset 0.8

proc find_macro {path master} {
  set pattern "^[string map {/ {[./]}} $path]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 701 "Expected one macro $path, found [llength $found]."
  }
  set inst [lindex $found 0]
  if { [[$inst getMaster] getName] ne $master } {
    utl::error FLW 702 "$path is a [[$inst getMaster] getName], not a $master."
  }
  return $inst
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc snap {value step direction} {
  set steps [expr {$value / $step}]
  if { $direction eq "up" } {
    return [expr {ceil($steps - 1e-6) * $step}]
  }
  return [expr {floor($steps + 1e-6) * $step}]
}

proc site_x {x direction} {
  return [expr {$::core_left + [snap [expr {$x - $::core_left}] $::site_width $direction]}]
}

# Bottom of a macro whose top lies on the routing grid, on or inside a bound
proc north_y {height} {
  set bound [expr {$::core_top - $::edge_margin - $::top_offset}]
  set top [expr {[snap $bound $::gcell down] + $::top_offset}]
  return [expr {$top - $height}]
}

proc south_y {height} {
  set bound [expr {$::core_bottom + $::edge_margin + $height - $::top_offset}]
  set top [expr {[snap $bound $::gcell up] + $::top_offset}]
  return [expr {$top - $height}]
}

# MACROS
set bank_master sky130_sram_1kbyte_1rw1r_32x256_8
set buffer_master sky130_sram_2kbyte_1rw1r_32x512_8
set ch0_bank0 [find_macro u_ch0/u_equalizer/u_bank0/u_macro $bank_master]
set ch0_bank1 [find_macro u_ch0/u_equalizer/u_bank1/u_macro $bank_master]
set ch1_bank0 [find_macro u_ch1/u_equalizer/u_bank0/u_macro $bank_master]
set ch1_bank1 [find_macro u_ch1/u_equalizer/u_bank1/u_macro $bank_master]
set capture0 [find_macro u_cal/u_capture0/u_macro $buffer_master]
set capture1 [find_macro u_cal/u_capture1/u_macro $buffer_master]
set replica [find_macro u_cal/u_replica/u_macro $buffer_master]
lassign [macro_size $ch0_bank0] bank_width bank_height
lassign [macro_size $capture0] buffer_width buffer_height

# NORTH ROW
# Mirrored about the x axis, so that port 1 (dout1) faces the logic below.
set x [site_x [expr {$core_left + $edge_margin}] up]
place_at $capture0 $x [north_y $buffer_height] MX
set bank1_x [site_x [expr {$core_right - $edge_margin - $bank_width}] down]
set bank0_x [site_x [expr {$bank1_x - $macro_gap - $bank_width}] down]
place_at $ch0_bank1 $bank1_x [north_y $bank_height] MX
place_at $ch0_bank0 $bank0_x [north_y $bank_height] MX

# SOUTH ROW
place_at $capture1 $x [south_y $buffer_height] R0
set x [site_x [expr {$x + $buffer_width + $macro_gap}] up]
place_at $replica $x [south_y $buffer_height] R0
place_at $ch1_bank1 $bank1_x [south_y $bank_height] R0
place_at $ch1_bank0 $bank0_x [south_y $bank_height] R0

# KEEP-OUTS
# Soft blockages keep general logic out of the strips between the SRAMs and
# the core edge, and out of the channels between SRAMs, but leave their rows,
# so that taps stay legal and repair can put buffers at the dout0 pins. Each
# channel's blockage reaches 30 um past its mouth, where the placer would
# otherwise crowd cells and global routing overflow.
set mouth_depth 30.0
set macros [list $capture0 $ch0_bank0 $ch0_bank1 $capture1 $replica $ch1_bank0 $ch1_bank1]

proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if { $x1 - $x0 < 0.01 || $y1 - $y0 < 0.01 } {
    return
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

proc macro_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set reach [expr {$edge_margin + $gcell + 1.0}]
foreach inst $macros {
  lassign [macro_box $inst] x0 y0 x1 y1
  set left [expr {$x0 - $core_left < $reach ? $core_left : $x0}]
  set right [expr {$core_right - $x1 < $reach ? $core_right : $x1}]
  set bottom [expr {$y0 - $core_bottom < $reach ? $core_bottom : $y0}]
  set top [expr {$core_top - $y1 < $reach ? $core_top : $y1}]
  soft_blockage $left $y1 $right $top
  soft_blockage $left $bottom $right $y0
  soft_blockage $left $y0 $x0 $y1
  soft_blockage $x1 $y0 $right $y1
}

foreach {west east} [list $ch0_bank0 $ch0_bank1 $ch1_bank0 $ch1_bank1 $capture1 $replica] {
  lassign [macro_box $west] west_x0 west_y0 west_x1 west_y1
  lassign [macro_box $east] east_x0 east_y0 east_x1 east_y1
  set y0 [expr {max($west_y0, $east_y0)}]
  set y1 [expr {min($west_y1, $east_y1)}]
  if { $y0 - $core_bottom < $core_top - $y1 } {
    set y0 $core_bottom
    set y1 [expr {$y1 + $mouth_depth}]
  } else {
    set y0 [expr {$y0 - $mouth_depth}]
    set y1 $core_top
  }
  soft_blockage $west_x1 $y0 $east_x0 $y1
}
