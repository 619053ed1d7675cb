# Standard-cell power of one activity window

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "idle_power: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    puts "idle_power: cannot read $path"
    exit 1
  }
  return $path
}

# Read the netlist
foreach library [require POWER_LIBS] {
  read_liberty [require_file $library]
}
read_verilog [require_file [require POWER_NETLIST]]
link_design [require POWER_TOP]
foreach sdc [require POWER_SDC] {
  read_sdc [require_file $sdc]
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef [require_file $::env(POWER_SPEF)]
  puts "result parasitics spef"
} else {
  puts "result parasitics none"
}

# Count the flip-flops behind each clock branch
# Root gates are found by name and cell, so that the enable logic beside
# them is not taken for a gate, and local gates by cell. Macros are left out.
set core_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {"clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    dict set core_pins [get_full_name $pin] 1
  }
}
set claimed [dict create]
set root_gates [get_cells -quiet -filter "ref_name =~ *dlclkp*" [require POWER_ROOT_GATES]]
foreach gate $root_gates {
  set count 0
  foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $core_pins $name] && ![dict exists $claimed $name]} {
      dict set claimed $name 1
      incr count
    }
  }
  puts "result flops [get_full_name $gate] $count"
}
set local 0
set local_gates 0
foreach gate [get_cells -quiet -filter "ref_name =~ *dlclkp*" *] {
  if {[lsearch -exact $root_gates $gate] >= 0} {
    continue
  }
  incr local_gates
  foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $core_pins $name] && ![dict exists $claimed $name]} {
      dict set claimed $name 1
      incr local
    }
  }
}
puts "result flops local_gates $local $local_gates"
puts "result flops every_cycle [expr {[dict size $core_pins] - [dict size $claimed]}]"

# Annotate the window
# Activity is set on the output pin that drives each dumped net, and reaches
# the loads from there. The dump names nets, which the VCD reader cannot
# match in a flat netlist.
set activity [dict create]
set file [open [require_file [require POWER_ACTIVITY]]]
while {[gets $file line] >= 0} {
  lassign $line name toggles duty
  dict set activity $name [list $toggles $duty]
}
close $file
set annotated 0
set drivers 0
foreach net [get_nets *] {
  set outputs [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $outputs]} {
    continue
  }
  incr drivers
  set name [string map {\\ {}} [get_full_name $net]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] toggles duty
    set_power_activity -pins $outputs -activity $toggles -duty $duty -clock clk_core
    incr annotated
  }
}
puts "result annotated $annotated $drivers"

# Report power
with_output_to_variable text {report_power -digits 6}
puts $text
foreach line [split $text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    puts "result power $group $total"
  }
}
puts "idle_power: done"

# Break the power down by class, unit and branch
# The breakdown runs after the report, and a fault in it is printed as a
# result line instead of ending the session, so that the ratio is judged
# as before.
proc output_net {cell} {
  return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc net_loads {net} {
  if {$net eq ""} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# Return the unit that drives a cell outside the units, or else the unit
# that it drives
proc traced_unit {cell} {
  foreach {side other_side} {input output output input} {
    set seen [dict create [plain_name $cell] 1]
    set queue [list $cell]
    set steps 0
    while {[llength $queue] > 0 && $steps < 200} {
      set queue [lassign $queue current]
      incr steps
      foreach pin [get_pins -of_objects $current -filter "direction == $side"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        foreach neighbour [get_pins -quiet -of_objects $net -filter "direction == $other_side"] {
          set next [get_cells -of_objects $neighbour]
          set name [plain_name $next]
          if {[regexp {^([^.]+)\.} $name -> unit]} {
            return $unit
          }
          if {![dict exists $seen $name]} {
            dict set seen $name 1
            lappend queue $next
          }
        }
      }
    }
  }
  return top
}

set breakdown_errors {}
set status [catch {
  set clock_class [dict create]
  set clock_branch [dict create]
  set clock_cells [dict create]
  set sink_branch [dict create]
  set gate_open [dict create]

  # Walk every clock from its port to the register clock pins
  # A branch is named by the last gate that its clock passed, or is free
  # before any gate. Registers and macros are the sinks. The scan clock is
  # walked only after the functional clocks, so that it finds every root mux
  # already classed, however many pads stand ahead of a mux's functional
  # input.
  set work {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend work [list [get_nets -of_objects $source] free/[get_name $clock] port [get_property $clock period]]
    }
  }
  set scan_ports {}
  set scan_work {}
  while {[llength $work] > 0 || [llength $scan_work] > 0} {
    if {[llength $work] == 0} {
      set work $scan_work
      set scan_work {}
    }
    set work [lassign $work item]
    lassign $item net branch stage period
    foreach pin [net_loads $net] {
      set cell [get_cells -of_objects $pin]
      set name [plain_name $cell]
      if {[dict exists $clock_class $name]} {
        continue
      }
      if {[get_property $cell is_memory] || [get_property $cell is_macro]
          || ([get_property $cell is_sequential] && ![get_property $cell is_clock_gate])} {
        if {![get_property $pin is_register_clock]} {
          lappend breakdown_errors "clock $branch reaches the data pin [plain_name $pin]"
        }
        dict set sink_branch $name $branch
        continue
      }
      dict set clock_cells $name $cell
      if {[get_property $cell is_clock_gate]} {
        set kind [expr {[lsearch -exact $root_gates $cell] >= 0 ? "root" : "local"}]
        set next $kind/[regsub {\.[^.]+$} $name ""]
        dict set clock_class $name ${kind}_gate
        dict set clock_branch $name $next
        set output [get_pins -of_objects $cell -filter "direction == output"]
        dict set gate_open $next [expr {[lindex [get_property $output activity] 0] * $period * 1e-9 / 2.0}]
        lappend work [list [output_net $cell] $next tree $period]
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set clock_class $name [expr {$stage eq "tree" ? "buffer" : "port_buffer"}]
        dict set clock_branch $name $branch
        lappend work [list [output_net $cell] $branch $stage $period]
      } elseif {[string match *mux2* [get_property $cell ref_name]] && $stage eq "port"} {
        dict set clock_class $name root_mux
        dict set clock_branch $name $branch
        lappend work [list [output_net $cell] $branch tree $period]

        # Find the scan clock's port behind the mux's other data input
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          if {$input eq $pin || [get_property $input name] eq "S"} {
            continue
          }
          set source_net [get_nets -of_objects $input]
          for {set steps 0} {$steps < 20} {incr steps} {
            set driver [get_pins -quiet -of_objects $source_net -filter "direction == output"]
            if {$driver eq ""} {
              break
            }
            set driver_cell [get_cells -of_objects $driver]
            if {![get_property $driver_cell is_buffer] && ![get_property $driver_cell is_inverter]} {
              break
            }
            set source_net [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction == input"]]
          }
          foreach port [get_ports -quiet -of_objects $source_net] {
            if {[get_full_name $port] ni $scan_ports} {
              lappend scan_ports [get_full_name $port]
              lappend scan_work [list $source_net scan/[get_full_name $port] scan $period]
            }
          }
        }
      } else {
        lappend breakdown_errors "clock $branch enters [plain_name $pin] of a [get_property $cell ref_name]"
      }
    }
  }

  # Mark the pads
  # Delay cells, and the buffers that the tree script names as pads, are
  # pad cells wherever they stand.
  dict for {name class} $clock_class {
    set cell [dict get $clock_cells $name]
    if {$class in {buffer port_buffer}
        && ([string match *dly* [get_property $cell ref_name]] || [string match *_pad* $name])} {
      dict set clock_class $name pad
    }
  }

  # Sort the other tree buffers
  # A buffer that drives a register or macro clock pin is a leaf, and one
  # that drives a gate, directly or through pads, is on the trunk.
  dict for {name class} $clock_class {
    if {$class ne "buffer"} {
      continue
    }
    set class stage
    set loads [net_loads [output_net [dict get $clock_cells $name]]]
    while {[llength $loads] > 0} {
      set loads [lassign $loads pin]
      set load [plain_name [get_cells -of_objects $pin]]
      if {[dict exists $sink_branch $load]} {
        set class leaf
        break
      }
      if {![dict exists $clock_class $load]} {
        continue
      }
      if {[string match *_gate [dict get $clock_class $load]]} {
        set class trunk
      } elseif {[dict get $clock_class $load] eq "pad"} {
        lappend loads {*}[net_loads [output_net [dict get $clock_cells $load]]]
      }
    }
    dict set clock_class $name $class
  }

  # Add the power of every cell to its group
  # Registers outside the units are grouped by name. Logic outside them
  # goes with the unit that drives it.
  set scene [sta::cmd_scene]
  set groups [dict create]
  set cells 0
  foreach cell [get_cells *] {
    set name [plain_name $cell]
    incr cells
    if {[dict exists $clock_class $name]} {
      set class clock_[dict get $clock_class $name]
      set unit -
      set branch [dict get $clock_branch $name]
    } else {
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        set class macro
      } elseif {[get_property $cell is_sequential]} {
        set class register
      } else {
        set class logic
      }
      if {![regexp {^([^.]+)\.} $name -> unit]} {
        set unit [expr {$class eq "logic" ? [traced_unit $cell] : [regsub {(_[0-9]+)+$} $name ""]}]
      }
      set branch -
      if {$class ne "logic"} {
        set branch [expr {[dict exists $sink_branch $name] ? [dict get $sink_branch $name] : "unclocked"}]
      }
    }
    set key "$class $unit $branch"
    if {![dict exists $groups $key]} {
      dict set groups $key {0 0.0 0.0 0.0 0.0}
    }
    set values [list 1 {*}[sta::instance_power $cell $scene]]
    dict set groups $key [lmap sum [dict get $groups $key] value $values {expr {$sum + $value}}]
  }

  # Print the groups
  dict for {key sums} $groups {
    puts "result group $key [lindex $sums 0] [join [lmap value [lrange $sums 1 end] {format %.6e $value}]]"
  }
  dict for {branch open} $gate_open {
    puts [format "result gate %s %.4f" $branch $open]
  }
  puts "result breakdown cells $cells"
} message]
if {$status != 0} {
  lappend breakdown_errors "the breakdown stopped: [lindex [split $message \n] 0]"
}
foreach error $breakdown_errors {
  puts "result breakdown error $error"
}
puts "idle_power: breakdown done"
