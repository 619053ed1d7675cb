# Spare cell clusters

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Read the cluster mix
set mix {}
foreach entry $::env(SPARE_CLUSTER) {
  lassign [split $entry :] master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
    error "spares: cannot use $entry from SPARE_CLUSTER"
  }
  lappend mix $master $count
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

# Collect the placed logic
# Only cells of LEF class CORE count, which leaves out taps and macros, so
# that the clusters follow the logic and never stand over a macro.
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $logic] == 0} {
  error "spares: no placed logic"
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set logic_density [expr {[llength $logic] / $core_area}]
puts "spares: [llength $logic] placed logic cells"

# Return one site in each tile of a grid that holds logic
# Odd rows of tiles are shifted by half a tile, so that the sites form a
# staggered grid. A tile with less than a twentieth of the mean logic density
# holds only a sliver of the band or the tie cells in a channel, and gets no
# site. The site is the logic cell nearest the centre of the tile's logic, so
# it always lies on free rows, never on a macro between two groups.
proc tile_sites {cells pitch density} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set columns [expr {max(1, round(double([$core dx]) / ($pitch * $dbu)))}]
  set rows [expr {max(1, round(double([$core dy]) / ($pitch * $dbu)))}]
  set tile_width [expr {double([$core dx]) / $columns}]
  set tile_height [expr {double([$core dy]) / $rows}]
  set minimum [expr {0.05 * $density * $tile_width * $tile_height}]

  set members [dict create]
  foreach cell $cells {
    lassign $cell inst x y
    set tile_row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_height))}]
    set shift [expr {($tile_row % 2) ? $tile_width / 2 : 0.0}]
    set tile_column [expr {int(floor(($x - [$core xMin] + $shift) / $tile_width))}]
    dict lappend members "$tile_row $tile_column" $cell
  }

  set sites {}
  foreach key [lsort -dictionary [dict keys $members]] {
    set group [dict get $members $key]
    if {[llength $group] < $minimum} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $group {
      set sum_x [expr {$sum_x + [lindex $cell 1]}]
      set sum_y [expr {$sum_y + [lindex $cell 2]}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set best ""
    set best_distance Inf
    foreach cell $group {
      set distance [expr {hypot([lindex $cell 1] - $centre_x, [lindex $cell 2] - $centre_y)}]
      if {$distance < $best_distance} {
        set best $cell
        set best_distance $distance
      }
    }
    lappend sites [lrange $best 1 2]
  }
  return $sites
}

# Find the row nearest a point
# Global placement leaves cells off the rows, and a few in the cut ends of
# rows beside a macro halo.
proc nearest_row {x y} {
  set block [ord::get_db_block]
  set nearest NULL
  set nearest_distance Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $nearest_distance} {
      set nearest $row
      set nearest_distance $distance
    }
  }
  return $nearest
}

# Place one cluster side by side in a row, centred on its site, with its tie
# Every input is tied low, the flip-flops' clock and reset pins too, so that
# a spare flip-flop is held in reset and its output is known. Outputs stay
# open. Detailed placement legalizes the cluster with the rest.
proc place_cluster {index site mix tie_master} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign $site x y
  set row [nearest_row $x $y]
  set row_box [$row getBBox]

  set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
  set low [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm LO] connect $low
  set cells [list $tie]

  foreach {master count} $mix {
    regsub {^sky130_fd_sc_hd__} [$master getName] "" kind
    regsub {_[0-9]+$} $kind "" kind
    for {set copy 0} {$copy < $count} {incr copy} {
      set spare [odb::dbInst_create $block $master spare_${index}_${kind}_$copy]
      foreach iterm [$spare getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
          $iterm connect $low
        }
      }
      lappend cells $spare
    }
  }

  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set left [expr {$x - $width / 2}]
  set left [expr {[$row_box xMin] + max(0, ($left - [$row_box xMin]) / $site_width) * $site_width}]
  set left [expr {min($left, [$row_box xMax] - $width)}]
  foreach cell $cells {
    $cell setOrient [$row getOrient]
    $cell setLocation $left [$row_box yMin]
    $cell setPlacementStatus PLACED
    incr left [[$cell getMaster] getWidth]
  }

  # Keep the gates, the tie and its net from repair
  # The flip-flops stay free, because a dont_touch flip-flop stops the tree
  # builder (ODB-0370).
  $low setDoNotTouch 1
  foreach cell $cells {
    if {[[$cell getMaster] findMTerm CLK] eq "NULL"} {
      $cell setDoNotTouch 1
    }
  }
  return [llength $cells]
}

# Lay a grid over all logic
set sites [tile_sites $logic $::env(SPARE_PITCH) $logic_density]
puts "spares: [llength $sites] clusters on the $::env(SPARE_PITCH) um grid"

# Add a grid of its own over each unit most likely to change
foreach unit $::env(SPARE_UNITS) {
  set pattern "^[string map {[ {\\?\[} ] {\\?\]}} $unit]\[./\]"
  set members {}
  foreach cell $logic {
    if {[regexp $pattern [[lindex $cell 0] getName]]} {
      lappend members $cell
    }
  }
  if {[llength $members] == 0} {
    error "spares: no placed logic in $unit"
  }
  set unit_sites [tile_sites $members $::env(SPARE_UNIT_PITCH) $logic_density]
  puts "spares: [llength $unit_sites] more clusters over $unit ([llength $members] cells)"
  lappend sites {*}$unit_sites
}

# Place the clusters
set count 0
set index 0
foreach site $sites {
  incr count [place_cluster $index $site $mix $tie_master]
  incr index
}
puts "spares: $index clusters, $count cells with their ties"

# Join the supplies of the new cells
global_connect
