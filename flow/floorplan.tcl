# Pennon-OFDM macro floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc on_site {x} {
  set block [ord::get_db_block]
  set core_lx [[$block getCoreArea] xMin]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  return [expr {$core_lx + int(ceil(double($x - $core_lx) / $site_width)) * $site_width}]
}

# Find each memory by its master and the path of its unit
proc find_macro {unit memory} {
  set block [ord::get_db_block]
  # Brackets may stand escaped in the database names
  set pattern "^[string map {[ {\\?\[} ] {\\?\]}} $unit]\[./\].*$memory\[./\]"
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match sky130_sram_* [$master getName]]
        && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAM macros match $unit $memory"
  }
  return [lindex $found 0]
}

# Rows in data-flow order, west to east, from the settings
proc macro_row {entries} {
  set row {}
  foreach entry $entries {
    lassign [split $entry :] unit memory
    lappend row [find_macro $unit $memory]
  }
  return $row
}
set upper_row [macro_row $::env(FLOORPLAN_NORTH)]
set lower_row [macro_row $::env(FLOORPLAN_SOUTH)]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $upper_row] + [llength $lower_row]} {
  error "floorplan: $macro_count macros, but the rows name [expr {[llength $upper_row] + [llength $lower_row]}]"
}

# West column and channels
# The first channel is wider because the south pins for the core clock, scan
# and reset enter the band through it.
set west_column [um $::env(FLOORPLAN_WEST)]
set channels [lmap width $::env(FLOORPLAN_CHANNELS) {um $width}]
if {[llength $channels] != [llength $upper_row] - 1 || [llength $channels] != [llength $lower_row] - 1} {
  error "floorplan: [llength $channels] channels for rows of [llength $upper_row] and [llength $lower_row] macros"
}

# Leave rows above the upper row where its port-1 pins are used
# Those pins face north, and their buffers must stand beside them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set upper_limit $core_uy
if {$::env(FLOORPLAN_NORTH_ROWS) > 0} {
  set upper_limit [expr {$core_uy - [um [lindex $::env(MACRO_PLACE_HALO) 1]] \
    - $::env(FLOORPLAN_NORTH_ROWS) * $row_height}]
}

# Put the upper row's top edges 0.8 to 1.5 um above a multiple of 6.9 um
# SRAM rows whose top edges sat there routed, and rows 2.5 or 3.6 um above
# overflowed.
set grid [um 6.9]
set above [expr {$upper_limit % $grid}]
if {$above < [um 0.8]} {
  set upper_top [expr {$upper_limit - $above - $grid + [um 1.5]}]
} elseif {$above > [um 1.5]} {
  set upper_top [expr {$upper_limit - $above + [um 1.5]}]
} else {
  set upper_top $upper_limit
}
set upper_top [expr {$upper_top / [um 0.005] * [um 0.005]}]

# Place the upper row flush with the north edge and the lower row mirrored flush with the south edge
set row_edges {}
foreach row [list $upper_row $lower_row] orient {R0 MX} {
  set x [expr {$core_lx + $west_column}]
  set edges {}
  foreach inst $row channel [concat $channels 0] {
    set master [$inst getMaster]
    set x [on_site $x]
    if {$orient eq "R0"} {
      set y [expr {$upper_top - [$master getHeight]}]
    } else {
      set y $core_ly
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-3s at %.2f %.2f" [$inst getName] $orient \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend edges [list $x [expr {$x + [$master getWidth]}] [$master getHeight]]
    set x [expr {$x + [$master getWidth] + $channel}]
  }
  lappend row_edges $orient $edges
}

# Keep cells out of the macro halos
# The rows are cut there too, but global placement reads only blockages.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [um $halo_x]
set halo_y [um $halo_y]
foreach inst [concat $upper_row $lower_row] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max($core_lx, [$box xMin] - $halo_x)}] [expr {max($core_ly, [$box yMin] - $halo_y)}] \
    [expr {min($core_ux, [$box xMax] + $halo_x)}] [expr {min($core_uy, [$box yMax] + $halo_y)}]
}

# Cover the channels with soft blockages
foreach {orient edges} $row_edges {
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    lassign [lindex $edges $i] west_lx west_ux west_height
    lassign [lindex $edges [expr {$i + 1}]] east_lx east_ux east_height
    set depth [expr {max($west_height, $east_height)}]
    if {$orient eq "R0"} {
      set blockage [odb::dbBlockage_create $block $west_ux [expr {$upper_top - $depth}] $east_lx $core_uy]
    } else {
      set blockage [odb::dbBlockage_create $block $west_ux $core_ly $east_lx [expr {$core_ly + $depth}]]
    }
    $blockage setSoft
  }
}

# Find the core clock root, the mux that clk_core enters
set root {}
foreach inst [$block getInsts] {
  if {![string match u_clk_rst* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getName] eq "clk_core"} {
      set root $inst
    }
  }
}
if {$root eq ""} {
  error "floorplan: no cell in u_clk_rst takes clk_core"
}

# Find the root clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match u_clk_rst* [$inst getName]]
      && [string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] < 1 || [llength $gates] > 4} {
  error "floorplan: expected 1 to 4 root clock gates in u_clk_rst, found [llength $gates]"
}

# Fix the root gates in the middle of the band
# A gate named in FLOORPLAN_ROOT_SHIFT (instance=um) moves east by that much,
# toward registers that lie off the centre.
set centre_x [on_site [expr {($core_lx + $core_ux) / 2}]]
set centre_row [expr {($core_uy - $core_ly) / $row_height / 2}]
set offsets [list [list [um -20] 2] [list [um 20] 2] [list [um -20] -2] [list [um 20] -2]]
set shifts [dict create]
set gate_names [lmap inst $gates {$inst getName}]
foreach entry $::env(FLOORPLAN_ROOT_SHIFT) {
  lassign [split $entry =] name shift
  if {[$block findInst $name] eq "NULL"} {
    error "floorplan: FLOORPLAN_ROOT_SHIFT names $name, which is no instance"
  }
  if {$name ni $gate_names} {
    error "floorplan: FLOORPLAN_ROOT_SHIFT names $name, which is no root clock gate ([join $gate_names {, }])"
  }
  dict set shifts $name [um $shift]
}
foreach inst $gates offset [lrange $offsets 0 [expr {[llength $gates] - 1}]] {
  lassign $offset dx drow
  if {[dict exists $shifts [$inst getName]]} {
    set dx [expr {$dx + [dict get $shifts [$inst getName]]}]
  }
  set row [expr {$centre_row + $drow}]
  set y [expr {$core_ly + $row * $row_height}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [on_site [expr {$centre_x + $dx}]] $y
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s at %.2f %.2f" [$inst getName] \
    [expr {double([on_site [expr {$centre_x + $dx}]]) / $dbu}] [expr {double($y) / $dbu}]]
}

# Place the pins
source [file join [file dirname [info script]] pins.tcl]
