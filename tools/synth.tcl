# Pennon-OFDM synthesis

# Arguments: netlist, report folder, constraints, then the RTL sources
set netlist [lindex $argv 0]
set reports [lindex $argv 1]
set constraints [lindex $argv 2]
set sources [lrange $argv 3 end]

set_thread_count $::env(NUM_CORES)

# Read the slow corner, the SRAM views last
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}

# Read the layers and cell outlines for wire estimates
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach abstract $::env(ADDITIONAL_LEFS) {
  read_lef -library $abstract
}

# Bar the cells that the platform bars
set platform [open $::env(PLATFORM_DIR)/config.mk]
set settings [string map [list "\\\n" " "] [read $platform]]
close $platform
foreach {match cells} [regexp -all -inline -line {^\s*export\s+DONT_USE_CELLS\s*\+?=(.*)$} $settings] {
  set_dont_use -quiet $cells
}

# Keep every register of the RTL under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units as groups of cells so that each cell carries its unit's path
set_keep_hierarchy -all -across

# Read the RTL
puts "synth: reading [llength $sources] RTL files"
set defines {}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}] {
  lappend defines -define $define
}
read_rtl -top $::env(DESIGN_NAME) {*}$defines {*}$sources
link_design $::env(DESIGN_NAME)

# Keep the instantiated kit cells
set kit_cells [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__*"]
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}
puts "Kept [llength $kit_cells] instantiated kit cells"

# Read the constraints
read_sdc -read_dir /opt/signoff $constraints

# Build the netlist
puts "synth: building the netlist"
file mkdir $reports
synthesize -stages [file join $reports stages]
report_results
report_design_area

# Write the netlist
write_netlist -flat -paths $netlist
puts "synth: wrote $netlist"

# Count cells by type, and cells and flip-flops by unit
file mkdir $reports
set by_type [dict create]
set by_unit [dict create]
set flops_by_unit [dict create]
foreach cell [get_cells *] {
  set type [get_property $cell ref_name]
  set name [get_property $cell full_name]
  if {![regexp {^([^./]+)[./]} $name match unit]} {
    set unit top
  }
  dict incr by_type $type
  dict incr by_unit $unit
  if {[regexp {^sky130_fd_sc_hd__(e|s|se)?df} $type]} {
    dict incr flops_by_unit $unit
  }
}
set out [open $reports/synth_cells.txt w]
puts $out "cells [llength [get_cells *]]"
puts $out "area [format %.0f [expr [join [lmap cell [get_cells *] {get_property $cell area}] +]]]"
foreach unit [lsort [dict keys $by_unit]] {
  set flops [expr {[dict exists $flops_by_unit $unit] ? [dict get $flops_by_unit $unit] : 0}]
  puts $out "unit $unit [dict get $by_unit $unit] flops $flops"
}
foreach type [lsort [dict keys $by_type]] {
  puts $out "type $type [dict get $by_type $type]"
}
close $out
puts "synth: wrote $reports/synth_cells.txt"
