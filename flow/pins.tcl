# Pennon-OFDM pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Place pins 1 um long on the tracks at the die edge, met2 on the south and
# north edges and met3 on the east and west edges
proc place_row {names edge start step} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set met2_pitch 0.46
  set met2_offset 0.23
  set met3_pitch 0.68
  set met3_offset 0.34
  set position $start
  foreach name $names {
    if {$edge in {south north}} {
      set x [expr {$met2_offset + round(($position - $met2_offset) / $met2_pitch) * $met2_pitch}]
      set y [expr {$edge eq "south" ? [$die yMin] / double($dbu) + 0.5 : [$die yMax] / double($dbu) - 0.5}]
      place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size {0.28 1.0}
    } else {
      set y [expr {$met3_offset + round(($position - $met3_offset) / $met3_pitch) * $met3_pitch}]
      set x [expr {$edge eq "west" ? [$die xMin] / double($dbu) + 0.5 : [$die xMax] / double($dbu) - 0.5}]
      place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size {1.0 0.3}
    }
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find the south channel east of the lower buffer
set channel_lx [expr {[[[lindex $lower_row 0] getBBox] xMax] / double($dbu)}]
set channel_ux [expr {[[[lindex $lower_row 1] getBBox] xMin] / double($dbu)}]
set channel_centre [expr {($channel_lx + $channel_ux) / 2}]

# Front end on the west edge, beside the south-west corner
place_row [concat [bus fe_data 4] fe_strobe] west [expr {$core_ly + 100}] 5.44

# Front-end clock and reset at the west end of the south edge
place_row {clk_fe rst_fe_n} south [expr {$core_lx + 40}] 10

# Core clock, scan and reset in the south channel
# The clocks sit at the channel's centre, away from the scan bus.
place_row {clk_core clk_scan} south [expr {$channel_centre - 5}] 10
place_row [concat rst_core_n test_mode scan_en [bus scan_in 8]] south [expr {$channel_lx + 12}] 1.84
place_row [bus scan_out 8] south [expr {$channel_centre + 14}] 1.84

# Decoder clock and reset at the east end of the south edge
place_row {rst_dec_n clk_dec} south [expr {$core_ux - 50}] 10

# Decoder stream on the east edge, across the middle of the band
set stream [concat [bus dec_data 32] dec_valid dec_last dec_ready]
place_row $stream east [expr {($core_ly + $core_uy) / 2 - 17 * 2.72}] 2.72
