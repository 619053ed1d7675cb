# Pennon-OFDM clock roots and trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_step 700.0

# Find the root mux that each clock port enters
set muxes [dict create]
foreach port {clk_core clk_dec clk_fe} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "A0"} {
    error "cts: $port must enter exactly one root mux at A0"
  }
  dict set muxes $port [[lindex $loads 0] getInst]
}
set core_mux [dict get $muxes clk_core]
lassign [$core_mux getLocation] mux_x mux_y
set mux_x [expr {double($mux_x) / $dbu}]
set mux_y [expr {double($mux_y) / $dbu}]
puts "cts: core root mux [$core_mux getName] at $mux_x $mux_y"

# Lay the trunk from the clk_core pin to the root mux
# The pin sits in the south channel, so the trunk runs north up the channel
# and then along the band to the mux. Buffers stand every trunk_step um and
# the first one right at the pin, because the port's own driver is weak.
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set north [expr {abs($mux_y - $pin_y)}]
set east [expr {$mux_x - $pin_x}]
set length [expr {$north + abs($east)}]
set stops [list 15.0]
for {set distance [expr {15.0 + $trunk_step}]} {$distance < $length - 0.5 * $trunk_step} {set distance [expr {$distance + $trunk_step}]} {
  lappend stops $distance
}
set trunk_nets [list clk_core]
set trunk_buffers {}
set net_name clk_core
set index 0
foreach distance $stops {
  if {$distance <= $north} {
    set location [list $pin_x [expr {$pin_y + $distance}]]
  } else {
    set location [list [expr {$pin_x + ($east < 0 ? -1 : 1) * ($distance - $north)}] $mux_y]
  }
  set buffer [insert_buffer -buffer_cell $trunk_cell -net $net_name -location $location \
    -buffer_name clk_core_trunk_$index -net_name clk_core_trunk_$index]
  set net_name [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
  lappend trunk_buffers [get_full_name $buffer]
  puts "cts: trunk buffer [get_full_name $buffer] at $location"
  incr index
}
foreach buffer $trunk_buffers {
  lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins $buffer/X]]]
}

# Put the root buffer right after the core mux
set root_net [get_full_name [get_nets -of_objects [get_pins [$core_mux getName]/X]]]
set root_buffer [insert_buffer -buffer_cell $trunk_cell -net $root_net \
  -location [list [expr {$mux_x + 6.0}] $mux_y] -buffer_name clk_core_root -net_name clk_core_root]
lappend trunk_buffers [get_full_name $root_buffer]
lappend trunk_nets $root_net
puts "cts: root buffer [get_full_name $root_buffer] after $root_net"

# Route the trunk on a wide, spaced rule
# Twice the width and spacing halves the trunk's resistance and keeps
# coupling off the longest clock wires of the block.
create_ndr -name clock_trunk -width {met1:met4 *2} -spacing {met1:met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# Keep the trunk and the root cells as built
set_dont_touch [concat $trunk_buffers [lmap inst [dict values $muxes] {$inst getName}]]
puts "cts: [llength $trunk_buffers] trunk and root buffers, [llength $trunk_nets] nets on the trunk rule"
