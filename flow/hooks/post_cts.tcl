# Timing repair behind the clock tree

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the mean rising-edge latency of a clock at some clock pins
proc mean_latency {clock pins corner} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp "\\(${clock} \\^\\) r (\\S+):(\\S+)" $text -> early late] && $early ne "---"} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: $clock reaches none of the [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

# Delay the decoder tree to the core tree at the output port
# The two domains exchange data both ways without synchronizers, so clk_dec
# gets clock buffers behind its root mux while each one brings its registers
# closer to the core side of the output port. A buffer that would leave them
# further off, early or late, is taken out again. Its delay is measured, not
# assumed, because the first buffer also takes the long wire off the mux and
# adds about twice a later one's delay (0.29 against 0.15 ns at ss on the
# 1.2 layout). Behind the mux they delay
# clk_scan too, which keeps the decoder registers in step with the core ones
# in shift, where the output port counts from the scan clock's mean arrival.
# They scale with the corner as the core tree does, which keeps the match
# at the fast corner too.
set core_pins [lsearch -all -inline [lmap pin [all_registers -clock clk_core -clock_pins] {get_full_name $pin}] u_output.*]
set decoder_pins [lmap pin [all_registers -clock clk_dec -clock_pins] {get_full_name $pin}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set decoder_mux [[ord::get_db_block] findInst u_clk_rst.u_dec_mux.u_cell]
set location [lmap value [$decoder_mux getLocation] {expr {double($value) / $dbu}}]
set pad_cell sky130_fd_sc_hd__clkbuf_2

# Return how much later the core side of the output port is clocked at ss
proc port_gap {core_pins decoder_pins} {
  return [expr {[mean_latency clk_core $core_pins slow] - [mean_latency clk_dec $decoder_pins slow]}]
}

# Take a pad out and join its two nets again under the mux's net name
proc remove_pad {name mux_net} {
  set pad [[ord::get_db_block] findInst $name]
  set nets [list [[$pad findITerm A] getNet] [[$pad findITerm X] getNet]]
  set kept ""
  foreach net $nets {
    if {[$net getName] eq $mux_net} {
      set kept $net
    }
  }
  if {$kept eq ""} {
    error "cts: neither net of $name is $mux_net"
  }
  odb::dbInst_destroy $pad
  foreach net $nets {
    if {$net ne $kept} {
      foreach iterm [$net getITerms] {
        $iterm connect $kept
      }
      odb::dbNet_destroy $net
    }
  }
}

# Return the place and orientation of every instance
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places $inst [$inst getLocation] [$inst getOrient]
  }
  return $places
}

# Put instances back where they were
proc restore_places {places} {
  foreach {inst location orient} $places {
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
    }
  }
}

# Measure each pad on the legalized placement, then undo the legalization
# The pads are inserted on the mux's own site, where they read about
# 0.02 ns off their legal delay. Legalizing the stacked pads from the same
# start gives the same placement each time, so the placement that a pad
# count is judged on is the one that the legalization after the loop
# writes.
set pads 0
set pad_names {}
set gap [port_gap $core_pins $decoder_pins]
puts [format "cts: core side of the output port %.3f ns later than clk_dec after %d pads" $gap $pads]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
while {$gap > 0.0 && $pads < 16} {
  set mux_net [get_full_name [get_nets -of_objects [get_pins u_clk_rst.u_dec_mux.u_cell/X]]]
  set pad [insert_buffer -buffer_cell $pad_cell -net [get_nets $mux_net] -location $location \
    -buffer_name clk_dec_pad_$pads -net_name clk_dec_pad_$pads]
  set places [instance_places]
  detailed_placement
  estimate_parasitics -placement
  set next_gap [port_gap $core_pins $decoder_pins]
  restore_places $places
  if {abs($next_gap) >= abs($gap)} {
    puts [format "cts: pad %d would leave %.3f ns, taken out" $pads $next_gap]
    remove_pad [get_full_name $pad] $mux_net
    break
  }
  set_dont_touch $pad
  lappend pad_names [get_full_name $pad]
  incr pads
  set gap $next_gap
  puts [format "cts: core side of the output port %.3f ns later than clk_dec after %d pads" $gap $pads]
}

# Legalize the kept pads
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "cts: at %s clk_core %.3f ns and clk_dec %.3f ns at the output port" $corner \
    [mean_latency clk_core $core_pins $corner] [mean_latency clk_dec $decoder_pins $corner]]
}

# Pad the scan clock into the decoder tree
# The scan pin lies 2.2 mm from the decoder mux, whose scan input sees the
# scan clock about 0.2 ns after its functional input sees clk_dec. The
# decoder's latest register is measured against the core's latest, as for
# the front-end tree, and delay cells on the scan input bring an early
# decoder to the core's latest, each pad rounded to the nearest step. The
# padding margin is not taken off here: the estimated wires put this branch
# about 0.14 ns later against the core than the extracted ones do, so a
# target short of the core's latest would leave the routed decoder earlier
# still. A decoder later than the target moves pads ahead of the mux
# instead. The early arrivals serve, as there.
# Note that the tree builder has typed the tree's nets as clock nets by now,
# so the estimated wires take the clock layers' RC, where the tree script
# read the signal layers'. The core's latest therefore reads about 0.2 ns
# earlier here than where the front end's target is set, and each target is
# compared with a branch read on the same wires.
set decoder_scan [get_pins u_clk_rst.u_dec_mux.u_cell/A1]
set decoder_sinks [dict create $decoder_scan [all_registers -clock clk_dec -clock_pins]]
set core_latest [latest_arrival [all_registers -clock clk_core -clock_pins] clk_scan early]
set decoder_latest [latest_arrival [dict get $decoder_sinks $decoder_scan] clk_scan early]
set target [expr {$core_latest + [half_step $::fine_pad_cells]}]
puts [format "cts: scan clock at the latest register: core %.3f ns, decoder %.3f ns, target %.3f ns" \
  $core_latest $decoder_latest $target]

# Move mux pads ahead of the mux's clk_dec input while the scan clock is late
# Behind the mux a pad delays clk_scan as well. Where the decoder mux lies
# far from the scan pin, the pads that clk_dec needs take the decoder's scan
# arrival past the core's latest, so each pad that the scan branch cannot
# take is moved, nearest the mux first, ahead of the functional input.
# The moved pad drives the mux's functional input alone, so a move also
# changes the clk_dec path. A move that leaves the output port's gap further
# from zero by more than half the smallest step is taken back, and the loop
# stops there.
set moved 0
set gap [port_gap $core_pins $decoder_pins]
set move_bound [half_step $::fine_pad_cells]
while {$decoder_latest > $target && $moved < $pads} {
  set mux_net [get_full_name [get_nets -of_objects [get_pins u_clk_rst.u_dec_mux.u_cell/X]]]
  set input_net [get_full_name [get_nets -of_objects [get_pins u_clk_rst.u_dec_mux.u_cell/A0]]]
  foreach name $pad_names {
    [[ord::get_db_block] findInst $name] setDoNotTouch 0
  }
  set pad_name [lindex $pad_names end]
  remove_pad $pad_name $mux_net
  set pad_names [lrange $pad_names 0 end-1]
  foreach name $pad_names {
    [[ord::get_db_block] findInst $name] setDoNotTouch 1
  }
  set pad [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins u_clk_rst.u_dec_mux.u_cell/A0] \
    -location $location -buffer_name clk_dec_input_pad_$moved -net_name clk_dec_input_pad_$moved]
  detailed_placement
  estimate_parasitics -placement
  set next_gap [port_gap $core_pins $decoder_pins]
  if {abs($next_gap) > abs($gap) + $move_bound} {
    puts [format "cts: moving pad %s would leave the output port %.3f ns off (%.3f before), taken back" \
      $pad_name $next_gap $gap]
    remove_pad [get_full_name $pad] $input_net
    set pad [insert_buffer -buffer_cell $pad_cell -net [get_nets $mux_net] -location $location \
      -buffer_name $pad_name -net_name $pad_name]
    set_dont_touch $pad
    lappend pad_names [get_full_name $pad]
    detailed_placement
    estimate_parasitics -placement
    break
  }
  set_dont_touch $pad
  set gap $next_gap
  incr moved
  set decoder_latest [latest_arrival [dict get $decoder_sinks $decoder_scan] clk_scan early]
  puts [format "cts: %d pads ahead of the mux, decoder scan %.3f ns, core side of the output port %.3f ns later" \
    $moved $decoder_latest $gap]
}
pad_rounds $decoder_sinks clk_scan_dec_pad $target $::fine_pad_cells clk_scan early
set_dont_touch [concat $::created_cells [list u_clk_rst.u_dec_mux.u_cell]]

# Report the output port's gap at both corners on the final pads
foreach corner {slow fast} {
  puts [format "cts: at %s the core side of the output port is %.3f ns later than clk_dec, with %d pads ahead of the mux" \
    $corner [expr {[mean_latency clk_core $core_pins $corner] - [mean_latency clk_dec $decoder_pins $corner]}] $moved]
}

# Read the constraints again against the built tree
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the scan inputs at their pins
# The chains are stitched after the flow buffers its ports, so without this
# the first flip-flop of a chain can take its scan input straight from the
# pin.
foreach port [get_ports scan_in*] {
  set name [get_full_name $port]
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
  set y [expr {double([$box yMax]) / $dbu + 12.0}]
  set suffix [regsub -all {[^0-9]} $name ""]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets $name] -location [list $x $y] \
    -buffer_name scan_in_buffer_$suffix -net_name scan_in_buffered_$suffix
}
estimate_parasitics -placement

# Report the trees before repair
set clock_report $::env(REPORTS_DIR)/4_cts_clocks.rpt
file delete $clock_report
foreach corner {slow fast} {
  report_clock_latency -corner $corner >> $clock_report
  report_clock_skew -corner $corner >> $clock_report
  report_clock_skew -hold -corner $corner >> $clock_report
}

# Repair setup, then hold at both corners
repair_timing_helper

# Legalize the repair cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Report the repaired timing
estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS_DIR)/4_cts_worst.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/4_cts_worst.rpt
report_tns >> $::env(REPORTS_DIR)/4_cts_worst.rpt
report_checks -path_delay max -group_path_count 1 -format end > $::env(REPORTS_DIR)/4_cts_ends.rpt
report_checks -path_delay min -group_path_count 1 -format end -corner fast >> $::env(REPORTS_DIR)/4_cts_ends.rpt
report_checks -path_delay min -group_path_count 1 -format end -corner slow >> $::env(REPORTS_DIR)/4_cts_ends.rpt
write_def $::env(RESULTS_DIR)/4_cts.def
