# Clock tree figures for one corner

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_report: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    puts "clock_report: cannot read $path"
    exit 1
  }
  return $path
}

# Read the layout
foreach lef [require CLOCK_LEFS] {
  read_lef [require_file $lef]
}
foreach library [require CLOCK_LIBS] {
  read_liberty [require_file $library]
}
read_def [require_file [require CLOCK_DEF]]

# Read the constraints
# The decoder port budgets count from the mean clock arrival, which the
# constraints take only once the tree is marked as built.
set ::clock_tree_built 1
foreach sdc [require CLOCK_SDC] {
  read_sdc [require_file $sdc]
}
if {[info exists ::env(CLOCK_EXTRA_SDC)]} {
  foreach sdc $::env(CLOCK_EXTRA_SDC) {
    puts "clock_report: extra constraints $sdc"
    read_sdc [require_file $sdc]
  }
}

# Annotate parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef [require_file $::env(CLOCK_SPEF)]
  puts "result parasitics spef $::env(CLOCK_SPEF)"
} else {
  source [require_file [require CLOCK_RC]]
  estimate_parasitics -placement
  puts "result parasitics estimate [require CLOCK_RC]"
}
set_propagated_clock [all_clocks]

# Return {early late} of the rising source edge at a clock pin
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  foreach line [split $text "\n"] {
    if {[regexp "^\\(${clock} \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      if {$rise_early ne "---"} {
        return [list $rise_early $rise_late]
      }
      if {$fall_early ne "---"} {
        return [list $fall_early $fall_late]
      }
    }
  }
  return {}
}

# Collect the sinks of each clock
# Clock gate cells carry a clock pin but are part of the tree, so they are
# left out of the sinks. SRAM macros stay in.
set clock_names [lmap clock [all_clocks] {get_name $clock}]
puts "clock_report: clocks $clock_names"
set sinks [dict create]
set skipped 0
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  if {[string match "*dlclkp*" $master]} {
    incr skipped
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    set times [arrival $pin $name]
    if {[llength $times] == 2} {
      dict set sinks $name [get_full_name $pin] $times
    }
  }
}
puts "clock_report: $skipped clock gate pins left out of the sinks"

# Report a group of sinks
# The line gives the count, the midway span with its two pins, on which skew
# is taken, then the late span, the latest pin and its early arrival. The
# latest late arrival is the insertion delay. It returns the earliest and
# the latest sink by midway arrival, each as {pin arrival}.
proc report_group {kind name group} {
  set first ""
  set last ""
  set late_first ""
  set late_last ""
  foreach {pin times} $group {
    lassign $times early late
    set value [expr {($early + $late) / 2.0}]
    if {$first eq "" || $value < [lindex $first 1]} {
      set first [list $pin $value]
    }
    if {$last eq "" || $value > [lindex $last 1]} {
      set last [list $pin $value]
    }
    if {$late_first eq "" || $late < $late_first} {
      set late_first $late
    }
    if {$late_last eq "" || $late > [lindex $late_last 1]} {
      set late_last [list $pin $late $early]
    }
  }
  if {$first eq ""} {
    puts "result $kind $name 0"
    return {}
  }
  puts [format "result %s %s %d %.4f %.4f %s %s %.4f %.4f %s %.4f" $kind $name [expr {[llength $group] / 2}] \
          [lindex $first 1] [lindex $last 1] [lindex $first 0] [lindex $last 0] \
          $late_first [lindex $late_last 1] [lindex $late_last 0] [lindex $late_last 2]]
  return [list $first $last]
}

# Report each domain
set extremes [dict create]
foreach clock $clock_names {
  if {[dict exists $sinks $clock]} {
    dict set extremes $clock [report_group domain $clock [dict get $sinks $clock]]
  } else {
    report_group domain $clock {}
  }
}

# Return the cells from the clock port to a clock pin, each as
# cell:master:late arrival at its output
# A clock gate is followed through its clock input, every other cell through
# the latest input that carries the clock. In shift the functional clock
# ports are data inputs, so their root mux inputs carry arrivals too.
proc clock_path {pin clock} {
  set cells {}
  set current [get_pins $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -of_objects $current]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port] == 1} {
        return [linsert $cells 0 [get_full_name $port]:port:0.0000]
      }
      return [linsert $cells 0 unknown:none:0.0000]
    }
    set cell [$driver instance]
    set master [get_property $cell ref_name]
    set times [arrival $driver $clock]
    set value [expr {[llength $times] == 2 ? [lindex $times 1] : -1.0}]
    set cells [linsert $cells 0 [format "%s:%s:%.4f" [get_full_name $cell] $master $value]]
    if {[string match "*dlclkp*" $master]} {
      set current [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      continue
    }
    set current ""
    set latest ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set clocks [lmap item [get_property $input clocks] {get_name $item}]
      set times [arrival $input $clock]
      if {$clock in $clocks && [llength $times] == 2 && ($latest eq "" || [lindex $times 1] > $latest)} {
        set current $input
        set latest [lindex $times 1]
      }
    }
    if {$current eq ""} {
      return [linsert $cells 0 unknown:none:0.0000]
    }
  }
  return [linsert $cells 0 unknown:none:0.0000]
}

# Report the scan clock's trees and its latest path in shift
# Every tree takes clk_scan through its root mux, so the sinks are split by
# the mux that they sit behind.
if {[info exists ::env(CLOCK_MODE)] && $::env(CLOCK_MODE) eq "shift"} {
  set scan_sinks [expr {[dict exists $sinks clk_scan] ? [dict get $sinks clk_scan] : {}}]
  foreach {tree mux} {core u_clk_rst.u_core_mux.u_cell dec u_clk_rst.u_dec_mux.u_cell fe u_clk_rst.u_fe_mux.u_cell} {
    set group [dict create]
    set output [get_pins -quiet $mux/X]
    if {[llength $output] == 1} {
      foreach pin [get_fanout -from $output -endpoints_only -flat] {
        set name [get_full_name $pin]
        if {[dict exists $scan_sinks $name]} {
          dict set group $name [dict get $scan_sinks $name]
        }
      }
    }
    report_group tree $tree $group
  }
  if {[dict exists $extremes clk_scan]} {
    lassign [dict get $extremes clk_scan] earliest latest
    foreach {kind entry} [list latest $latest earliest $earliest] {
      puts "result path $kind [lindex $entry 0] [join [clock_path [lindex $entry 0] clk_scan] { }]"
    }
  }
  puts "clock_report: done"
  exit 0
}

# Split the core domain by root gate
# The gate wrappers also hold the gates' enable logic, so a cell that the
# pattern names counts as a branch only when clk_core reaches one of its
# inputs. A gate that passes no clock on is still a branch, without sinks.
set gated [dict create]
foreach gate [get_cells -quiet [require CLOCK_ROOT_GATES]] {
  set clocked 0
  foreach input [get_pins -of_objects $gate -filter "direction == input"] {
    if {"clk_core" in [lmap clock [get_property $input clocks] {get_name $clock}]} {
      set clocked 1
    }
  }
  if {!$clocked} {
    puts "result enable [get_full_name $gate] [get_property $gate ref_name]"
    continue
  }
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set branch [dict create]
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $sinks clk_core $name]} {
      dict set branch $name [dict get $sinks clk_core $name]
      dict set gated $name 1
    }
  }
  report_group branch [get_full_name $gate] $branch
}
if {[dict exists $sinks clk_core]} {
  set free [dict filter [dict get $sinks clk_core] script {pin times} {expr {![dict exists $gated $pin]}}]
  report_group branch always_on $free
}

# Find the registers that exchange data between clk_core and clk_dec
set exchange [dict create]
if {[dict exists $sinks clk_dec] && [dict exists $sinks clk_core]} {
  foreach pin [dict keys [dict get $sinks clk_dec]] {
    set cell [[get_pins $pin] instance]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set partners {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      lappend partners [get_full_name $start]
    }
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      set other [$end instance]
      foreach clock_pin [get_pins -quiet -of_objects $other -filter "is_register_clock == 1"] {
        lappend partners [get_full_name $clock_pin]
      }
    }
    foreach partner $partners {
      if {[dict exists $sinks clk_core $partner]} {
        dict set exchange $partner [dict get $sinks clk_core $partner]
        dict set exchange $pin [dict get $sinks clk_dec $pin]
      }
    }
  }
}
report_group exchange clk_core_clk_dec $exchange

# Check the SRAM read data against each wrapper capture register
# The macro holds read data for 1 ns after its next rising edge, taken at 95%.
set registers [all_registers -cells]
foreach macro [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *] {
  set macro_name [get_full_name $macro]
  set clock_pin [get_pins $macro_name/clk0]
  set macro_times [arrival $clock_pin clk_core]
  if {![llength $macro_times]} {
    puts "result sram $macro_name none"
    continue
  }
  set macro_early [lindex $macro_times 0]
  set worst ""
  set captures 0
  foreach end [get_fanout -from [get_pins $macro_name/dout0*] -endpoints_only -flat] {
    set cell [$end instance]
    if {[lsearch -exact $registers $cell] < 0 || [get_property $cell is_macro]} {
      continue
    }
    set capture_clock [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    set capture_times [arrival $capture_clock clk_core]
    with_output_to_variable report [list report_checks -path_delay min -to $end -digits 4]
    if {![llength $capture_times] || ![regexp {(-?[0-9.]+)\s+\S+\s+library hold time} $report -> hold]} {
      puts "result sram $macro_name unreadable [get_full_name $end]"
      continue
    }
    incr captures
    set margin [expr {$macro_early + 1.0 * 0.95 - ([lindex $capture_times 1] + $hold)}]
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst [list $margin [get_full_name $end] $macro_early [lindex $capture_times 1] $hold]
    }
  }
  if {$worst eq ""} {
    puts "result sram $macro_name none"
  } else {
    puts [format "result sram %s %d %.4f %s %.4f %.4f %.4f" $macro_name $captures {*}$worst]
  }
}
puts "clock_report: done"
