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
# Root gates are found by name, local gates by cell. Macros are left out.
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
set root_gates [get_cells -quiet [require POWER_ROOT_GATES]]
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
