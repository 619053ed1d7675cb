# Reset distribution for one corner

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "reset_report: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    puts "reset_report: cannot read $path"
    exit 1
  }
  return $path
}

# Read the layout
foreach lef [require RESET_LEFS] {
  read_lef [require_file $lef]
}
foreach library [require RESET_LIBS] {
  read_liberty [require_file $library]
}
read_def [require_file [require RESET_DEF]]
set view [require RESET_VIEW]

# Read the constraints
# The port budgets count from the mean clock arrival, which the constraints
# take only once the tree is marked as built.
set ::clock_tree_built 1
foreach sdc [require RESET_SDC] {
  read_sdc [require_file $sdc]
}

# Annotate parasitics
# The repair view estimates them from the placement, as the layout flow did
# when it repaired hold. Every other view needs the extracted SPEF.
if {$view eq "repair"} {
  source [require_file [require RESET_RC]]
  puts "result parasitics estimate [require RESET_RC]"
} else {
  read_spef [require_file [require RESET_SPEF]]
  puts "result parasitics spef $::env(RESET_SPEF)"
}
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

# Return the pin of a cell that drives a net
proc output_pin {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

# Return the cells that drive a pin back through buffers and inverters, nearest first
proc driver_chain {pin} {
  set chain {}
  set current $pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [$driver instance]
    lappend chain $cell
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      break
    }
    set current [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $chain
}

# Find each synchronizer and the tree behind its last flop
# The tree is followed through buffers, inverters and the synchronizer's
# test-mode bypass mux, the first mux on the way. Any other load ends a
# branch and is counted by its kind. A level is one cell between the flop
# and a pin.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set async_names [require RESET_ASYNC_PINS]
set trees [dict create]
foreach entry [require RESET_SOURCES] {
  lassign [split $entry =] name pattern
  set flops [get_cells -quiet $pattern]
  if {[llength $flops] != 1} {
    puts "result source $name none [llength $flops] $pattern"
    continue
  }
  set flop [lindex $flops 0]
  puts "result source $name [get_full_name $flop] [get_property $flop ref_name]"

  set mux ""
  set async {}
  set ends [dict create]
  set levels [dict create]
  set cells {}
  set behind [dict create]
  set frontier [list [list [output_pin $flop] {}]]
  set level 0
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry driver upstream
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [$load instance]
        set cell_name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set pin_name [get_property $load lib_pin_name]
        if {[dict exists $registers $cell_name]} {
          set kind [expr {$pin_name in $async_names ? "async" : "data"}]
          if {$kind eq "async"} {
            lappend async $load
            dict incr levels $level
            foreach cell_above $upstream {
              dict incr behind $cell_above
            }
          }
        } elseif {[get_property $cell is_macro]} {
          set kind macro
        } elseif {$mux eq "" && [string match "*mux2*" $master] && $pin_name ne "S"} {
          set mux $cell
          puts "result cell $name $cell_name $master mux [expr {$level + 1}]"
          lappend cells $cell
          lappend next [list [output_pin $cell] [concat $upstream [list $cell_name]]]
          continue
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          set kind [expr {[get_property $cell is_buffer] ? "buffer" : "inverter"}]
          puts "result cell $name $cell_name $master $kind [expr {$level + 1}]"
          lappend cells $cell
          lappend next [list [output_pin $cell] [concat $upstream [list $cell_name]]]
          continue
        } else {
          set kind logic
        }
        set key [list $kind $pin_name $master]
        if {![dict exists $ends $key]} {
          dict set ends $key [list 0 $level $level]
        }
        lassign [dict get $ends $key] count low high
        dict set ends $key [list [incr count] [expr {min($low, $level)}] [expr {max($high, $level)}]]
      }
    }
    set frontier $next
    incr level
  }
  if {$mux eq ""} {
    puts "result mux $name none"
  } else {
    set select [lindex [driver_chain [get_pins -of_objects $mux -filter "lib_pin_name == S"]] end]
    puts "result mux $name [get_full_name $mux] [get_property $mux ref_name] [get_full_name $select]"
  }
  dict for {key value} $ends {
    puts "result end $name [join $key { }] [join $value { }]"
  }
  dict for {level count} $levels {
    puts "result level $name $level $count"
  }
  dict for {cell_name count} $behind {
    puts "result behind $name $cell_name $count"
  }
  dict set trees $name [list $mux $async $cells]
}

# Return the worst path of a report as slack, start, end and check
# The check is read from the library time that the required time takes,
# because a path under a delay exception names none at its end point.
proc worst_path {report} {
  if {![regexp {Startpoint: (\S+)} $report -> start]
      || ![regexp {Endpoint: (\S+)} $report -> end]
      || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
    return {}
  }
  if {[regexp {library (\S+) time} $report -> check]} {
    return [list $slack $start $end $check]
  }
  if {[regexp {output external delay} $report]} {
    return [list $slack $start $end port]
  }
  return {}
}

# Return the summed delay of the hold repair's cells on a reported path
proc hold_delay {report} {
  set total 0.0
  foreach {line delay} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+hold[0-9]+/} $report] {
    set total [expr {$total + $delay}]
  }
  return $total
}

# Time each bypass mux as the hold repair saw it
# In the repair view each mux input is timed to the tree's asynchronous
# pins with and without the cells that the stage's hold repair put on the
# tree and ahead of the mux.
if {$view eq "repair"} {
  set stage_cells [require RESET_STAGE_CELLS]
  set removed {}
  dict for {name tree} $trees {
    lassign $tree mux async cells
    if {$mux eq ""} {
      continue
    }
    foreach input [get_pins -of_objects $mux -filter "direction == input"] {
      foreach cell [driver_chain $input] {
        lappend cells $cell
      }
    }
    foreach cell $cells {
      if {[get_full_name $cell] in $stage_cells} {
        lappend removed $cell
      }
    }
  }
  foreach state {with without} {
    if {$state eq "without"} {
      set removed_names [lsort -unique [lmap cell $removed {get_full_name $cell}]]
      if {[llength $removed_names]} {
        remove_buffers [get_cells $removed_names]
      }
      puts "result removed [llength $removed_names] $removed_names"
    }
    estimate_parasitics -placement
    dict for {name tree} $trees {
      lassign $tree mux async
      if {$mux eq ""} {
        continue
      }
      foreach input [get_pins -of_objects $mux -filter "direction == input"] {
        set pin_name [get_property $input lib_pin_name]
        with_output_to_variable report [list report_checks -path_delay min -through $input -to $async -digits 4]
        puts $report
        set path [worst_path $report]
        if {[string match "*No paths found*" $report]} {
          puts "result repair $name $state $pin_name none"
        } elseif {![llength $path]} {
          puts "result repair $name $state $pin_name unread"
        } else {
          puts [format "result repair %s %s %s %s %.4f" $name $state $pin_name [join $path { }] [hold_delay $report]]
        }
      }
    }
  }
  puts "reset_report: done"
  exit 0
}

# Judge recovery and removal at every asynchronous pin of each tree
dict for {name tree} $trees {
  lassign $tree mux async cells
  foreach {side check} {max recovery min removal} {
    set worst ""
    set timed 0
    foreach pin $async {
      set slack [get_property $pin slack_$side]
      if {$slack eq "INF"} {
        continue
      }
      incr timed
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $pin]
      }
    }
    if {$worst eq ""} {
      puts "result check $name $check none $timed [llength $async]"
      continue
    }
    with_output_to_variable report [list report_checks -path_delay $side -to [lindex $worst 1] -digits 4]
    puts $report
    set path [worst_path $report]
    if {![llength $path]} {
      puts "result check $name $check unread [get_full_name [lindex $worst 1]]"
      continue
    }
    puts [format "result check %s %s %s %d %d" $name $check [join $path { }] $timed [llength $async]]
  }

  # Time the shortest path through each cell of the hold repair
  foreach cell $cells {
    if {![regexp {^hold[0-9]+$} [get_full_name $cell]]} {
      continue
    }
    with_output_to_variable report [list report_checks -path_delay min -through [output_pin $cell] -digits 4]
    puts $report
    set path [worst_path $report]
    if {[string match "*No paths found*" $report]} {
      puts "result through $name [get_full_name $cell] none"
    } elseif {![llength $path]} {
      puts "result through $name [get_full_name $cell] unread"
    } else {
      puts [format "result through %s %s %s %.4f" $name [get_full_name $cell] [join $path { }] [hold_delay $report]]
    }
  }
}
puts "reset_report: done"
