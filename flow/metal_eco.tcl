# Pennon-OFDM metal-only change

source [file join [file dirname [info script]] metal_eco_patch.tcl]

set results $::env(METAL_ECO_RESULTS)
set allow_cells [expr {$::env(METAL_ECO_ALLOW_CELLS) eq "1"}]
file mkdir $results

# Read the patch and refuse new cells
# A new cell needs base layers, so a patch that adds one stops here unless
# the change is meant to be a base-layer change.
set edits [read_metal_patch $::env(METAL_ECO_PATCH)]
puts "metal_eco: [llength $edits] edits read from $::env(METAL_ECO_PATCH)"
foreach edit $edits {
  if {[dict get $edit keyword] ne "add"} {
    continue
  }
  set message "line [dict get $edit line] adds the cell [dict get $edit instance] ([dict get $edit master]), which is not a metal-only change"
  if {!$allow_cells} {
    error "metal_eco: $message: use a spare, or set METAL_ECO_ALLOW_CELLS=1 for a change of the base layers"
  }
  puts "metal_eco: WARNING $message; the base layers change"
}

# Read the start database at the slow and fast corners
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(METAL_ECO_START)
puts "metal_eco: start $::env(METAL_ECO_START)"
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Extract both corners with their own rules
proc extract_corners {results} {
  foreach {corner model} {slow max fast min} {
    extract_parasitics -ext_model_file $::env(METAL_ECO_RC_RULES).$model.calibre
    write_spef $results/$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $results/$corner.spef
  }
}

# Report setup and hold slack through a net's driver
proc report_net_slack {label net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "metal_eco: no net $net_name"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getName]
    }
  }
  if {$driver eq ""} {
    puts "metal_eco: $label $net_name has no driver"
    return
  }
  set pin [get_pins $driver]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "metal_eco: %s %s from %s: setup %s ns, hold %s ns" $label $net_name $driver \
    [format_slack $setup] [format_slack $hold]]
}

proc format_slack {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return [format %.3f $value]
  }
  return "none"
}

extract_corners $results
puts [format "metal_eco: start setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
foreach edit $edits {
  if {[dict get $edit keyword] eq "split"} {
    report_net_slack before [dict get $edit net]
  }
}

# Note every cell's master, place and orientation
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Note every net's wires and vias by layer
proc via_layer {via} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  return [$via getName]
}

proc wiring_by_layer {block} {
  set wiring [dict create]
  set via_layers [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set layers [dict create]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
        if {![dict exists $via_layers $name]} {
          dict set via_layers $name [via_layer $via]
        }
        set layer [dict get $via_layers $name]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      dict lappend layers $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    dict set wiring [$net getName] $layers
  }
  return $wiring
}

set start_places [cell_places $block]
set start_wiring [wiring_by_layer $block]
puts "metal_eco: [dict size $start_places] cells and [dict size $start_wiring] wired nets in the start"

# Check that each spare is free
# Only cells with inputs are checked, so that a tie cell can serve for its
# open HI output.
set spares {}
foreach edit $edits {
  if {[dict get $edit keyword] ne "spare"} {
    continue
  }
  foreach name [dict get $edit instances] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "metal_eco: line [dict get $edit line]: no spare $name in the start database"
    }
    set has_inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set has_inputs 1
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {!$has_inputs || ![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$loads > 0} {
        error "metal_eco: line [dict get $edit line]: $name is not a spare, its [[$iterm getMTerm] getName] drives $loads pins"
      }
    }
    lappend spares $name
    puts "metal_eco: spare $name ([[$inst getMaster] getName]) at [$inst getLocation]"
  }
}

# Lift dont_touch from a net for the edit, and note it to be set again
# The flow keeps the spares and their tie nets from repair this way.
set held_nets [dict create]
proc release_net {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set ::held_nets [$net getName] $net
  }
}

# Find a pin, or stop at the patch line that names it
proc find_pin {block edit instance pin} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "metal_eco: line [dict get $edit line]: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: line [dict get $edit line]: $instance has no pin $pin"
  }
  return $iterm
}

proc find_net {block edit name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_eco: line [dict get $edit line]: no net $name"
  }
  return $net
}

# Place a new cell beside another one, in room taken from the fill
# Only the fill within 20 um of that cell is taken out, every other cell is
# held while the new one is legalized, and the gaps are filled again.
proc place_new_cell {block inst near} {
  set location [$near getLocation]
  set x [lindex $location 0]
  set y [lindex $location 1]
  set reach 20000
  set held {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] eq "CORE_SPACER"} {
      set other_location [$other getLocation]
      if {abs([lindex $other_location 0] - $x) < $reach && abs([lindex $other_location 1] - $y) < $reach} {
        odb::dbInst_destroy $other
      }
      continue
    }
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus FIRM
      lappend held $other
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach other $held {
    $other setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Apply the patch
global_route -start_incremental
set touched [dict create]
foreach edit $edits {
  switch [dict get $edit keyword] {
    add {
      set master [$db findMaster [dict get $edit master]]
      if {$master eq "NULL"} {
        error "metal_eco: line [dict get $edit line]: no cell [dict get $edit master]"
      }
      set near [$block findInst [dict get $edit near]]
      if {$near eq "NULL"} {
        error "metal_eco: line [dict get $edit line]: no instance [dict get $edit near]"
      }
      set inst [odb::dbInst_create $block $master [dict get $edit instance]]
      place_new_cell $block $inst $near
      lappend spares [dict get $edit instance]
      puts "metal_eco: added [dict get $edit instance] ([dict get $edit master]) at [$inst getLocation]"
    }
    net {
      foreach name [dict get $edit nets] {
        if {[$block findNet $name] ne "NULL"} {
          error "metal_eco: line [dict get $edit line]: the net $name exists already"
        }
        set net [odb::dbNet_create $block $name]
        dict set touched $name $net
        puts "metal_eco: new net $name"
      }
    }
    split {
      set net [find_net $block $edit [dict get $edit net]]
      if {[$block findNet [dict get $edit new_net]] ne "NULL"} {
        error "metal_eco: line [dict get $edit line]: the net [dict get $edit new_net] exists already"
      }
      set loads {}
      if {[dict get $edit loads] eq "all"} {
        if {[llength [$net getBTerms]] > 0} {
          error "metal_eco: line [dict get $edit line]: [$net getName] reaches a port; name its loads"
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
      } else {
        foreach load [dict get $edit loads] {
          if {![regexp {^(.+)/([^/]+)$} $load -> instance pin]} {
            error "metal_eco: line [dict get $edit line]: write each load as INSTANCE/PIN, not $load"
          }
          set iterm [find_pin $block $edit $instance $pin]
          if {[$iterm getNet] ne $net || ![$iterm isInputSignal]} {
            error "metal_eco: line [dict get $edit line]: $load is no load of [$net getName]"
          }
          lappend loads $iterm
        }
      }
      release_net $net
      set new_net [odb::dbNet_create $block [dict get $edit new_net]]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
        if {[$iterm getNet] ne $new_net} {
          error "metal_eco: line [dict get $edit line]: [$iterm getName] did not join [$new_net getName]"
        }
      }
      dict set touched [$net getName] $net
      dict set touched [$new_net getName] $new_net
      puts "metal_eco: split [$net getName], [llength $loads] loads moved to [$new_net getName]"
    }
    connect {
      set instance [dict get $edit instance]
      if {$instance ni $spares} {
        error "metal_eco: line [dict get $edit line]: $instance is not named as a spare"
      }
      set iterm [find_pin $block $edit $instance [dict get $edit pin]]
      set net [find_net $block $edit [dict get $edit net]]
      set old_net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] > 1} {
          error "metal_eco: line [dict get $edit line]: [$iterm getName] drives [$old_net getName] already"
        }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            error "metal_eco: line [dict get $edit line]: [$net getName] has a driver already, [$other getName]"
          }
        }
      }
      [$iterm getInst] setDoNotTouch 0
      release_net $net
      if {$old_net ne "NULL"} {
        release_net $old_net
        $iterm disconnect
        dict set touched [$old_net getName] $old_net
      }
      $iterm connect $net
      if {[$iterm getNet] ne $net} {
        error "metal_eco: line [dict get $edit line]: [$iterm getName] did not join [$net getName]"
      }
      dict set touched [$net getName] $net
      set old_name [expr {$old_net eq "NULL" ? "no net" : [$old_net getName]}]
      puts "metal_eco: connected [$iterm getName] to [$net getName], from $old_name"
    }
  }
}
foreach net [dict values $held_nets] {
  $net setDoNotTouch 1
}

# Check every net that the patch touched
# Each keeps one driver, and a net left without loads is reported.
foreach net [dict values $touched] {
  set drivers 0
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "metal_eco: the patch touches the supply net [$net getName]"
  }
  if {$drivers != 1 && [llength [$net getBTerms]] == 0} {
    error "metal_eco: [$net getName] has $drivers drivers after the patch"
  }
  if {$loads == 0} {
    puts "metal_eco: [$net getName] drives nothing after the patch"
  }
}

# Rip up the touched nets' wires
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal_eco: [dict size $touched] nets to reroute: [lsort [dict keys $touched]]"

# Route the change
# Antennas are cured with metal bridges alone, because a diode would be a
# new cell.
global_route -end_incremental
detailed_route -bridge_antennas -output_drc $results/metal_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas without new cells
set antennas [check_antennas -report_file $results/antennas.rpt]
puts "metal_eco: $antennas antenna violations after detailed routing"
if {$antennas > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin 30
  detailed_route -bridge_antennas -output_drc $results/metal_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $results/antennas.rpt]
  puts "metal_eco: $antennas antenna violations after bridge repair"
}
detailed_route -check_only -output_drc $results/metal_eco_drc.rpt
set report [open $results/metal_eco_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "metal_eco: $results/metal_eco_drc.rpt holds no violation that this script can read"
}
set opens [check_wiring]
puts "metal_eco: $violations routing violations, $opens wiring faults"

# Compare the cells with the start
set added {}
set removed {}
set changed {}
set end_places [cell_places $block]
dict for {name place} $end_places {
  if {![dict exists $start_places $name]} {
    lappend added $name
  } elseif {[dict get $start_places $name] ne $place} {
    lappend changed $name
  }
}
dict for {name place} $start_places {
  if {![dict exists $end_places $name]} {
    lappend removed $name
  }
}
puts "metal_eco: cells added [llength $added], removed [llength $removed], moved or resized [llength $changed]"
foreach name [lrange [concat $added $removed $changed] 0 19] {
  puts "metal_eco:   $name"
}

# Compare the wiring with the start, layer by layer
set end_wiring [wiring_by_layer $block]
set layer_nets [dict create]
foreach name [lsort -unique [concat [dict keys $start_wiring] [dict keys $end_wiring]]] {
  set before [expr {[dict exists $start_wiring $name] ? [dict get $start_wiring $name] : {}}]
  set after [expr {[dict exists $end_wiring $name] ? [dict get $end_wiring $name] : {}}]
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
    set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
    if {$old ne $new} {
      dict lappend layer_nets $layer $name
    }
  }
}
foreach layer [[$db getTech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  if {[dict exists $layer_nets $name]} {
    set nets [dict get $layer_nets $name]
    puts "metal_eco: layer $name changed on [llength $nets] nets, first [lrange $nets 0 4]"
  } else {
    puts "metal_eco: layer $name unchanged"
  }
}

# Stop on what a metal-only change cannot take
set faults {}
if {$antennas > 0} {
  lappend faults "$antennas antenna violations that bridges do not cure (a diode would be a new cell)"
}
if {$violations > 0 || $opens > 0} {
  lappend faults "$violations routing violations and $opens wiring faults"
}
if {!$allow_cells && [llength $added] + [llength $removed] + [llength $changed] > 0} {
  lappend faults "cells were added, removed, moved or resized"
}
if {[llength $faults] > 0} {
  write_db $results/metal_eco-failed.odb
  error "metal_eco: [join $faults {; }]; the database is in $results/metal_eco-failed.odb"
}

# Report the changed timing
extract_corners $results
puts [format "metal_eco: changed setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
foreach edit $edits {
  if {[dict get $edit keyword] eq "split"} {
    report_net_slack after [dict get $edit net]
    report_net_slack after [dict get $edit new_net]
  }
}
report_checks -path_delay max -group_path_count 1 -format end > $results/after.rpt
report_checks -path_delay min -group_path_count 1 -format end -corner fast >> $results/after.rpt

# Hand the database to the final report and the GDS
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
