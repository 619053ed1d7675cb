# Taps and macro halos

# Cut the rows around each macro, then tap what remains
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)

# Fix the core root mux in the first row beside the clk_core pin
# The trunk buffers then stand at the pin, so that the pin's wire stays
# short. It is placed after the rows are cut, since cut_rows leaves a row
# with a placed cell whole, and on the first free sites from the pin.
set block [ord::get_db_block]
set mux [[lindex [[$block findNet clk_core] getITerms] 0] getInst]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set width [[$mux getMaster] getWidth]
set row_y [[$block getCoreArea] yMin]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] == $row_y && abs([$box xMin] - $pin_x) < 40000} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $row_y && [$box xMin] <= $pin_x && [$box xMax] >= $pin_x} {
    set row_lx [$box xMin]
    set row_ux [$box xMax]
  }
}
set origin [expr {$row_lx + (($pin_x - $row_lx) / $site_width) * $site_width}]
for {set step 0} {$step < 40} {incr step} {
  set x [expr {$origin + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site_width - $width}]
  set free [expr {$x >= $row_lx && $x + $width <= $row_ux}]
  foreach span $taken {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      set free 0
    }
  }
  if {$free} break
}
if {!$free} {
  error "taps: no free sites beside the clk_core pin for [$mux getName]"
}
$mux setOrient R0
$mux setLocation $x $row_y
$mux setPlacementStatus FIRM
puts [format "taps: %s at %.2f %.2f" [$mux getName] [expr {$x / 1000.0}] [expr {$row_y / 1000.0}]]
