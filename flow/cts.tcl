# Pennon-OFDM clock trees

global buffer_cell gate_cell mux_cell leaf_size leaf_load stage_load gate_load trunk_load wire_cap pad_margin created_cells leaf_buffers dbu leaf_span fine_pad_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell sky130_fd_sc_hd__clkbuf_16
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set mux_cell sky130_fd_sc_hd__mux2_4
set leaf_size 24
set leaf_load 0.18
set leaf_span 500.0
set stage_load 0.15
set gate_load 0.2
set trunk_load 0.3
set leaf_buffers {}
set wire_cap 0.0002
set pad_margin 0.25
set created_cells {}

# Return the place of a pin in microns
proc pin_place {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Return the place of a port's pin in microns
proc port_place {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] \
    [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]]
}

# Return the input pins that a net drives
proc net_loads {net} {
  return [get_pins -of_objects $net -filter "direction == input"]
}

# Return the net that an output pin drives
proc pin_net {pin} {
  return [get_nets -of_objects $pin]
}

# Split items {x y pin} in two at the median of their longer side
proc halve {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Split items into 2^depth groups of equal size
proc split_groups {items depth} {
  set groups [list $items]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach group $groups {
      if {[llength $group] < 2} {
        lappend next $group
        continue
      }
      lappend next {*}[halve $group]
    }
    set groups $next
  }
  return $groups
}

# Put one buffer in front of a group of loads, at their centre or a given place
proc drive_group {group cell name {place {}}} {
  global created_cells
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {$place ne {}} {
    lassign $place x y
  }
  set pins [lmap item $group {lindex $item 2}]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name]
  lappend created_cells [get_full_name $buffer]
  set input [get_pins -of_objects $buffer -filter "direction == input"]
  return [list $x $y $input]
}

# Estimate the load in pF that a buffer at a place sees from a group
# The wire is a rough Steiner length from the group's span and count, plus
# the way from the buffer to the group's centre.
proc group_load {group {place {}}} {
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  set count [llength $group]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire [expr {max($width + $height, 0.7 * sqrt($count * $width * $height) + 0.5 * ($width + $height))}]
  if {$place ne {}} {
    set x [expr {[tcl::mathop::+ {*}$xs] / $count}]
    set y [expr {[tcl::mathop::+ {*}$ys] / $count}]
    set wire [expr {$wire + abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
  }
  set pins 0.0
  foreach item $group {
    set pins [expr {$pins + [lindex $item 3]}]
  }
  return [expr {$wire * $::wire_cap + $pins}]
}

# Return the half perimeter in microns of the box around a group of items
proc group_span {group} {
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halve each group of items that spans more than a bound, with no limit on
# the group count
proc span_split {groups span} {
  set done {}
  set waiting $groups
  while {[llength $waiting] > 0} {
    set group [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[llength $group] > 1 && [group_span $group] > $span} {
      lappend waiting {*}[halve $group]
    } else {
      lappend done $group
    }
  }
  return $done
}

# Halve groups of items until each stays under a load, within a group count
proc fit_split {items limit place most} {
  set done {}
  set waiting [list $items]
  while {[llength $waiting] > 0} {
    set group [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[llength $group] > 1 && [group_load $group $place] > $limit
        && [llength $done] + [llength $waiting] + 2 <= $most} {
      lappend waiting {*}[halve $group]
    } else {
      lappend done $group
    }
  }
  return $done
}

# Return a load as an item {x y pin capacitance}
proc load_item {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match *clkbuf_16 $master]} {
    set capacitance 0.0075
  } elseif {[string match *sram* $master]} {
    set capacitance 0.007
  } else {
    set capacitance 0.0018
  }
  return [concat [pin_place $pin] [list $pin $capacitance]]
}

# Return the smallest clock buffer whose drive covers a load in pF
# A buffer's internal power on every edge grows with its size, and most
# leaves drive well under what a clkbuf_16 is sized for. Each size takes up
# to its share of the leaf load that keeps the clock pins' slew in limit,
# less a fifth for the estimate, so a smaller buffer is no slower than a
# clkbuf_16 at its own limit.
proc buffer_for_load {load} {
  global leaf_load
  foreach {cell share} {sky130_fd_sc_hd__clkbuf_4 0.2 sky130_fd_sc_hd__clkbuf_8 0.4} {
    if {$load <= $share * $leaf_load} {
      return $cell
    }
  }
  return $::buffer_cell
}

# Build a tree of exactly levels buffer stages below a net
# Leaves take at most leaf_size loads, and a leaf spread so far that it
# drives over leaf_load is halved again, which keeps the clock pins' slew
# under sign-off's 150 ps at tt. A leaf whose loads span more than
# leaf_span (half perimeter) is halved too. On the routed layout before this
# bound, the leaves that gave the slowest register clock pins at tt (141.0,
# 139.0 ps) spanned 0.76 and 0.80 mm with two to four loads, and one of
# 0.6 mm that joins a register to an SRAM's clock pin on the macro's far edge
# gave 174 ps once the first two were split. The load bound stops at eight
# leaves from each group, and the span bound does not. A bound of 0.4 mm,
# within that count, split 123 more cells into the tree and put the core's
# latest branch 0.09 ns later on estimated wires.
# The middle stages are split until each
# buffer drives under stage_load. The first stage stands beside the driver,
# because a clock gate drives a spread load slowly. Every load sees the same
# number of cells.
proc build_tree {net levels name {first_place {}}} {
  global buffer_cell leaf_size leaf_load leaf_span stage_load gate_load
  set items [lmap pin [net_loads $net] {load_item $pin}]
  set count [llength $items]
  set driver [pin_place [get_pins -of_objects $net -filter "direction == output"]]
  if {$first_place ne {}} {
    set driver $first_place
  }
  set splits {}
  for {set level $levels} {$level >= 1} {incr level -1} {
    set places {}
    if {$level == $levels} {
      set depth 0
      while {([llength $items] + (1 << $depth) - 1) / (1 << $depth) > $leaf_size} {
        incr depth
      }
      set groups {}
      foreach group [split_groups $items $depth] {
        lappend groups {*}[span_split [fit_split $group $leaf_load {} 8] $leaf_span]
      }
    } elseif {$level == 1} {
      set groups [fit_split $items $gate_load $driver 8]
      set places [lrepeat [llength $groups] $driver]
    } else {
      set groups [fit_split $items $stage_load {} 64]
    }
    set items {}
    set index 0
    foreach group $groups {
      set cell [buffer_for_load [group_load $group [lindex $places $index]]]
      lappend items [concat [lrange [drive_group $group $cell ${name}_${level}_$index \
        [lindex $places $index]] 0 2] 0.0075]
      if {$level == $levels} {
        lappend ::leaf_buffers [get_full_name [get_cells -of_objects [lindex $items end 2]]]
      }
      incr index
    }
    set splits [concat [llength $groups] $splits]
  }
  puts [format "cts: %-40s %5d loads, %s buffers a stage" $name $count [join $splits /]]
}

# Return the root mux that a clock port enters
proc root_mux {port} {
  set loads [net_loads [get_nets $port]]
  if {[llength $loads] != 1 || [get_property $loads lib_pin_name] ne "A0"} {
    error "cts: $port must enter exactly one root mux at A0"
  }
  return [get_cells -of_objects $loads]
}

# Find the roots
set core_mux [root_mux clk_core]
set decoder_mux [root_mux clk_dec]
set frontend_mux [root_mux clk_fe]
set root_gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" u_clk_rst.u_gate_*]
if {[llength $root_gates] == 0} {
  error "cts: no root clock gate in u_clk_rst"
}
set all_gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
puts "cts: [llength $all_gates] clock gates, [llength $root_gates] of them at the root"

# Size the clock gates and root muxes for their trees
# The core root mux drives four trunk buffers (0.034 pF), and one more for
# each gate in CTS_TRUNK_ALONE. Four took a mux2_4 0.41 ns at ss with a
# 0.19 ns edge into every trunk buffer, so it is a mux2_8 (0.35 ns and 0.13 ns).
foreach gate $all_gates {
  replace_cell $gate $gate_cell
}
foreach mux [list $decoder_mux $frontend_mux] {
  replace_cell $mux $mux_cell
}
replace_cell $core_mux sky130_fd_sc_hd__mux2_8

# Put registers that share a net with clock gates behind a buffer
# That buffer stands in for a gate, so that those registers see as many
# cells as the ones behind the gates. It returns the gate and stand-in pins.
proc hang_registers {net name} {
  set gate_pins {}
  set register_items {}
  foreach pin [net_loads $net] {
    if {[string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend gate_pins $pin
    } else {
      lappend register_items [concat [pin_place $pin] [list $pin]]
    }
  }
  if {$register_items ne {} && $gate_pins ne {}} {
    lappend gate_pins [lindex [drive_group $register_items $::buffer_cell $name] 2]
  }
  return $gate_pins
}

# Return the net behind a gate or stand-in buffer
proc output_net {pin} {
  return [pin_net [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
}

# Find the core root mux, which the floorplan fixes beside its pin
lassign [pin_place [get_pins -of_objects $core_mux -filter "direction == output"]] mux_x mux_y
puts [format "cts: core root mux at %.1f %.1f" $mux_x $mux_y]

# Drive the gates from trunk buffers beside the root mux
# Each trunk buffer drives the gates of one part of the block on a wide
# rule, so that the root and local gates all see the same two cells ahead
# of them. The always-on registers hang on a buffer that stands in for a
# gate. A gate named in CTS_TRUNK_ALONE gets a trunk buffer of its own, so
# that the latest branch does not wait for the other gates' load.
set core_root [pin_net [get_pins -of_objects $core_mux -filter "direction == output"]]
set gate_pins [hang_registers $core_root clk_core_always_on]
set gate_items {}
set alone_groups {}
foreach pin $gate_pins {
  if {[get_full_name [get_cells -of_objects $pin]] in $::env(CTS_TRUNK_ALONE)} {
    lappend alone_groups [list [load_item $pin]]
  } else {
    lappend gate_items [load_item $pin]
  }
}
create_ndr -name clock_trunk -width {met1:met4 *2} -spacing {met1:met4 *2}
set index 0
foreach group [concat [fit_split $gate_items $trunk_load [list $mux_x $mux_y] 4] $alone_groups] {
  set trunk [drive_group $group $buffer_cell clk_core_trunk_$index [list [expr {$mux_x + 6.0}] $mux_y]]
  assign_ndr -ndr clock_trunk -net [get_full_name [output_net [lindex $trunk 2]]]
  puts "cts: trunk $index drives [llength $group] gates"
  incr index
}

# Build three stages below every gate
# A gate named in CTS_TRUNK_STAGE drives a branch whose registers lie far
# from the root. It keeps its place beside the root, so that the long wire
# stops with the gate, and drives one buffer beside it on the trunk rule.
# That buffer carries the wire to the branch's first stage, which stands at
# the centre of the branch's registers instead of beside the gate.
set branch_sinks [dict create]
foreach pin $gate_pins {
  set name clk_[regsub -all {[^A-Za-z0-9]+} [regsub {[./]u_cell/CLK$|/A$} [get_full_name $pin] ""] _]
  set net [output_net $pin]
  set loads [net_loads $net]
  dict set branch_sinks $pin $loads
  if {[get_full_name [get_cells -of_objects $pin]] ni $::env(CTS_TRUNK_STAGE)} {
    build_tree $net 3 $name
    continue
  }
  set items [lmap load $loads {load_item $load}]
  set centre [list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}] \
    [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]]
  lassign [pin_place $pin] x y
  set stage [insert_buffer -buffer_cell $buffer_cell -net $net -location [list [expr {$x + 6.0}] $y] \
    -buffer_name ${name}_stage -net_name ${name}_stage]
  lappend created_cells [get_full_name $stage]
  set stage_net [output_net [get_pins -of_objects $stage -filter "direction == input"]]
  assign_ndr -ndr clock_trunk -net [get_full_name $stage_net]
  puts [format "cts: %s drives a trunk stage to its registers' centre at %.1f %.1f" [get_full_name $pin] {*}$centre]
  build_tree $stage_net 3 $name $centre
}
set core_leaves $leaf_buffers

# Move the decoder and front-end root muxes to their registers
# Placement pulls them toward their pins and the scan clock, and a mux
# drives a long wire slowly. Their ports get a strong buffer instead.
foreach mux [list $decoder_mux $frontend_mux] {
  set items [lmap pin [net_loads [output_net [get_pins -of_objects $mux -filter "lib_pin_name == A0"]]] {load_item $pin}]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  set inst [sta::sta_to_db_inst $mux]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  puts [format "cts: %s moved to %.1f %.1f" [get_full_name $mux] $x $y]
}

# Buffer the decoder and front-end ports at their pins
foreach port {clk_dec clk_fe} {
  lassign [port_place $port] x y
  set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets $port] \
    -location [list $x [expr {$y + 12.0}]] -buffer_name ${port}_port -net_name ${port}_port]
  lappend created_cells [get_full_name $buffer]
}

# Build the front-end tree
build_tree [output_net [get_pins -of_objects $frontend_mux -filter "lib_pin_name == A0"]] 2 clk_fe_tree
set frontend_leaves [lrange $leaf_buffers [llength $core_leaves] end]

# Build the decoder tree, with its read gate and registers side by side
set decoder_root [output_net [get_pins -of_objects $decoder_mux -filter "lib_pin_name == A0"]]
set decoder_sinks [dict create]
foreach pin [hang_registers $decoder_root clk_dec_registers] {
  set name clk_dec_[regsub -all {[^A-Za-z0-9]+} [regsub {[./]u_cell/CLK$|/A$} [get_full_name $pin] ""] _]
  dict set decoder_sinks $pin [net_loads [output_net $pin]]
  build_tree [output_net $pin] 1 $name
}

# Drive the distant root muxes' scan inputs from buffers at the scan pin
# The core root mux takes clk_scan straight from its pin, 10 um away, as it
# takes clk_core, so that every core register sees the same cells in shift
# as in func. One buffer beside the pin drives the long wire to the decoder
# mux and a second buffer beside it, which drives the wire to the
# front-end mux. A clkbuf_2 at the pin drives the first of them, because
# that clkbuf_16's input and wire on the pin put the core mux's scan input
# 0.06 ns behind its clk_core input at ss. The decoder and front-end
# branches, which are padded, take the extra cells.
lassign [port_place clk_scan] x y
set frontend_scan [get_pins -of_objects $frontend_mux -filter "lib_pin_name == A1"]
set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $frontend_scan] \
  -location [list [expr {$x - 6.0}] [expr {$y + 12.0}]] -buffer_name clk_scan_fe -net_name clk_scan_fe]
lappend created_cells [get_full_name $buffer]
set decoder_scan [get_pins -of_objects $decoder_mux -filter "lib_pin_name == A1"]
set frontend_buffer [get_pins -of_objects $buffer -filter "direction == input"]
set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $decoder_scan $frontend_buffer] \
  -location [list [expr {$x + 6.0}] [expr {$y + 12.0}]] -buffer_name clk_scan_dec -net_name clk_scan_dec]
lappend created_cells [get_full_name $buffer]
set decoder_buffer [get_pins -of_objects $buffer -filter "direction == input"]
set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [list $decoder_buffer] \
  -location [list [expr {$x + 2.0}] [expr {$y + 10.0}]] -buffer_name clk_scan_tap -net_name clk_scan_tap]
lappend created_cells [get_full_name $buffer]

# Legalize the tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]

# Return the latest rising arrival of a clock at some clock pins at the slow
# corner, taking the late or the early value of each
# The scan clock is read with test_mode held at 1, as in shift. The layout
# constraints time test_mode against clk_scan, so its arrival at the root
# muxes' select inputs also reaches the registers, and in the derivative's
# front end it came earlier than the scan input and hid every pad.
proc latest_arrival {pins {clock clk_core} {side late}} {
  set test_mode [get_ports test_mode]
  set held [sta::pin_case_logic_value [sta::get_port_pin $test_mode]]
  if {$clock eq "clk_scan"} {
    set_case_analysis 1 $test_mode
  }
  set latest 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [set $side] ne "---"} {
      set latest [expr {max($latest, [set $side])}]
    }
  }

  # Restore the constraints' own case on test_mode, if they set one
  if {$clock eq "clk_scan"} {
    if {$held eq "0" || $held eq "1"} {
      set_case_analysis $held $test_mode
    } else {
      unset_case_analysis $test_mode
    }
  }
  return $latest
}

# Pad early parts of the core tree with delay cells
# Small branches have as many cells as large ones but lighter loads, so
# they arrive up to a nanosecond early. Each round measures every input on
# estimated wires after legalization, and puts one delay cell ahead of each
# input that is early by more than that cell's delay, so that no input is
# ever padded past the latest one. The gates' inputs come first, then the
# leaf buffers' inputs take up what is left.
set tree_pad_cells {
  {sky130_fd_sc_hd__clkdlybuf4s50_1 1.15}
  {sky130_fd_sc_hd__clkdlybuf4s25_1 0.80}
  {sky130_fd_sc_hd__clkdlybuf4s15_1 0.55}
  {sky130_fd_sc_hd__clkbuf_1 0.30}
}
proc pad_inputs {groups name target pad_cells clock side} {
  global created_cells
  set padded 0
  dict for {pin late} [measure_inputs $groups $clock $side] {
    set pad [expr {$target - $late}]
    foreach entry $pad_cells {
      lassign $entry cell delay
      if {$pad > $delay} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [pin_place $pin] \
          -buffer_name $name -net_name $name]
        lappend created_cells [get_full_name $buffer]
        incr padded
        break
      }
    }
  }
  detailed_placement
  return $padded
}

# Return the latest arrival behind each input of a group
proc measure_inputs {groups {clock clk_core} {side late}} {
  estimate_parasitics -placement
  set lates [dict create]
  dict for {pin sinks} $groups {
    dict set lates $pin [latest_arrival $sinks $clock $side]
  }
  return $lates
}

# Pad a group of inputs in rounds until none is early by a delay cell
# Each entry of pad_cells is a cell and the delay that it is taken to add.
proc pad_rounds {groups name target pad_cells {clock clk_core} {side late}} {
  for {set round 1} {$round <= 4} {incr round} {
    set padded [pad_inputs $groups $name $target $pad_cells $clock $side]
    set lates [dict values [measure_inputs $groups $clock $side]]
    puts [format "cts: %s round %d, %d delay cells, %.3f to %.3f ns" $name $round $padded \
      [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates]]
    if {$padded == 0} break
  }
}

# Pad the gates, then the leaves, to just short of the latest branch
# Delay cells read up to 0.12 ns slower on extracted wires than on these
# estimates, against the clock buffers, so the padded branches aim
# CTS_BRANCH_MARGIN short of the latest one and land near it after routing.
# A latest branch with long wires comes down further once extracted, so the
# margin is set for each configuration.
set branch_lates [measure_inputs $branch_sinks]
dict for {pin late} $branch_lates {
  puts [format "cts: branch %-48s %.3f ns before padding" [get_full_name $pin] $late]
}
set lates [dict values $branch_lates]
set target [expr {[tcl::mathfunc::max {*}$lates] - $::env(CTS_BRANCH_MARGIN)}]
puts [format "cts: branches %.3f to %.3f ns at slow before padding" [tcl::mathfunc::min {*}$lates] \
  [tcl::mathfunc::max {*}$lates]]
pad_rounds $branch_sinks clk_core_branch_pad $target $tree_pad_cells
set leaf_sinks [dict create]
foreach leaf $core_leaves {
  set input [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]
  dict set leaf_sinks $input [net_loads [output_net $input]]
}
pad_rounds $leaf_sinks clk_core_leaf_pad $target $tree_pad_cells

# Pad single inputs with the delays that the cells add in place on extracted
# wires
# A single input takes one cell a round, so the steps must be fine enough
# to land within 0.15 ns of the target in four rounds.
set fine_pad_cells {
  {sky130_fd_sc_hd__clkdlybuf4s50_1 0.90}
  {sky130_fd_sc_hd__clkdlybuf4s25_1 0.60}
  {sky130_fd_sc_hd__clkdlybuf4s15_1 0.40}
  {sky130_fd_sc_hd__clkbuf_1 0.15}
}

# Return half the smallest step of a pad list
# A target raised by this much makes pad_inputs round each pad to the
# nearest step, so that an input ends within half a step of the target on
# either side, instead of up to a whole step short of it.
proc half_step {pad_cells} {
  return [expr {[tcl::mathfunc::min {*}[lmap entry $pad_cells {lindex $entry 1}]] / 2.0}]
}

# Pad the front-end leaves to just short of the latest one
# The front-end registers lie in clusters from the front-end pins to the
# middle of the band, and the first stage stands beside the mux at their
# centre, so the leaves' wires differ by up to a millimetre while every
# register sees the same cells. The leaves far from the mux, which hold the
# reset synchronizer and the registers by the pins, come last. The early
# leaves stand less than the coarse steps' smallest cell short of the
# target, so they take the fine steps, rounded to the nearest one. On
# release 1.3's derivative the leaves spread 0.48 ns on these estimates and
# 0.33 ns once extracted, so the target stays 0.2 ns short of the latest.
set frontend_leaf_sinks [dict create]
foreach leaf $frontend_leaves {
  set input [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]
  dict set frontend_leaf_sinks $input [net_loads [output_net $input]]
}
set lates [dict values [measure_inputs $frontend_leaf_sinks clk_fe]]
set target [expr {[tcl::mathfunc::max {*}$lates] - 0.2 + [half_step $fine_pad_cells]}]
puts [format "cts: front-end leaves %.3f to %.3f ns at slow before padding" [tcl::mathfunc::min {*}$lates] \
  [tcl::mathfunc::max {*}$lates]]
pad_rounds $frontend_leaf_sinks clk_fe_leaf_pad $target $fine_pad_cells clk_fe

# Pad the decoder's registers to its read gate's branch
# The registers' stand-in buffer comes about 0.2 ns before the read gate's
# branch, under the coarse steps' smallest cell, and those registers were
# then the earliest against the core's latest across the output port, so
# they take the fine steps, rounded to the nearest one.
set target [expr {[tcl::mathfunc::max {*}[dict values [measure_inputs $decoder_sinks clk_dec]]] \
  + [half_step $fine_pad_cells]}]
pad_rounds $decoder_sinks clk_dec_pad $target $fine_pad_cells clk_dec

# Pad the scan clock into the front-end tree
# The front-end tree is about 1.3 ns shallower than the core's, and in shift
# the scan domain's skew spans all three trees. Delay cells on the mux's scan
# input bring its latest register to the core's latest less the padding
# margin, each pad rounded to the nearest step, and leave clk_fe as it is.
# Rounded down, the derivative's front end stopped 0.11 ns short and its
# earliest register set the scan skew (0.608 ns at ss). Once extracted the
# front end lands up to 0.1 ns either side of its target (0.08 ns after the
# core's latest on the block's 1.4 layout with a 0.1 ns margin), so the
# margin is 0.25 ns, which keeps the core tree the latest in shift. The
# early arrivals serve here, as they did before the select inputs were
# held. Note that the tree's nets are
# still signal nets here, so the estimated wires take the signal layers' RC
# and the core's latest reads about 0.2 ns later than behind the tree
# builder, which types them as clock nets. The target and the front-end
# registers are read on the same wires.
set core_sinks [concat {*}[dict values $branch_sinks]]
set frontend_sinks [dict create $frontend_scan [all_registers -clock clk_fe -clock_pins]]
set target [expr {[latest_arrival $core_sinks clk_scan early] - $pad_margin + [half_step $fine_pad_cells]}]
puts [format "cts: scan clock target %.3f ns at the front-end registers" $target]

pad_rounds $frontend_sinks clk_scan_pad $target $fine_pad_cells clk_scan early

# Keep the tree as built
set_dont_touch $created_cells
puts "cts: [llength $created_cells] clock buffers"
