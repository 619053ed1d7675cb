# Hand-off views in a chip's session

set step $::env(OPEN_STEP)
set views $::env(OPEN_VIEWS)

# Place the abstract in a test top and route to every signal pin
if {$step eq "abstract"} {
  foreach lef $::env(OPEN_LEFS) {
    read_lef $lef
  }
  read_lef $views/pennon_ofdm.lef
  read_verilog $::env(OPEN_TOP)
  link_design chip
  set die $::env(OPEN_DIE)
  initialize_floorplan -die_area $die -core_area [list 20 20 [expr {[lindex $die 2] - 20}] [expr {[lindex $die 3] - 20}]] \
    -site unithd
  make_tracks
  set block [[ord::get_db_block] findInst u_block]
  $block setLocation [ord::microns_to_dbu 200] [ord::microns_to_dbu 200]
  $block setPlacementStatus FIRM
  place_pins -hor_layers met3 -ver_layers met2
  set_routing_layers -signal met1-met4
  global_route -allow_congestion
  detailed_route -droute_end_iter 4 -output_drc $::env(OPEN_DRC)

  # Count the nets that the router left without wire
  set nets 0
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts "result abstract nets $nets unrouted [llength $unrouted] [lrange $unrouted 0 4]"
  puts "open_views: done"
  exit
}

# Read one Liberty alone
if {$step eq "liberty"} {
  read_liberty $::env(OPEN_LIBERTY)
  set cells [get_lib_cells -quiet */pennon_ofdm]
  puts "result liberty cells [llength $cells]"
  puts "open_views: done"
  exit
}

# Time the netlist with the corner's parasitics and a mode's constraints
foreach library $::env(OPEN_LIBS) {
  read_liberty $library
}
read_verilog $views/pennon_ofdm.v
link_design pennon_ofdm
read_spef $views/pennon_ofdm_$::env(OPEN_CORNER).spef
puts "open_views: constraints"
read_sdc $views/pennon_ofdm_$::env(OPEN_MODE).sdc
puts "open_views: timing"

# Count unannotated drivers, and those of them that have loads
# The sessions run in sta, whose reports reach a variable only by redirection.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set drivers 0
set loaded {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  incr drivers
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
puts "result unannotated $drivers loaded [llength $loaded] [lrange $loaded 0 4]"

puts "result slack setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "result slack hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# Worst slack in ns over the paths that the arguments select, or none
proc worst_slack {delay args} {
  set slacks [lmap end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {$end slack}]
  if {![llength $slacks]} {
    return none
  }
  format %.3f [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]
}

# Report the worst slack at each group of ports
set groups {
  fe from {fe_data[*] fe_strobe}
  dec_ready from {dec_ready}
  dec_out to {dec_data[*] dec_valid dec_last}
  scan_in from {scan_in[*]}
  scan_out to {scan_out[*]}
}
foreach {group direction ports} $groups {
  set selection [list -$direction [get_ports $ports]]
  puts "result port $group setup [worst_slack max {*}$selection] hold [worst_slack min {*}$selection]"
}

# Report the worst slack between clk_core and clk_dec each way
if {[llength [get_clocks -quiet {clk_core clk_dec}]] == 2} {
  foreach {from to} {clk_core clk_dec clk_dec clk_core} {
    set selection [list -from [get_clocks $from] -to [get_clocks $to]]
    puts "result crossing $from $to setup [worst_slack max {*}$selection] hold [worst_slack min {*}$selection]"
  }
}

# Report the arrival at each reference pin of the port budgets
foreach name $::env(OPEN_REFERENCES) {
  sta::redirect_string_begin
  report_arrival -digits 4 [get_pins $name]
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) } $line -> clock early late]} {
      puts "result reference $clock $name $early $late"
    }
  }
}
puts "open_views: done"
