# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set first_stage_pattern {*.stage1*}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Trace a clock net back to its root port
# Clock gates are followed through CLK and the root muxes through A0, so the
# gated branches count as the core tree.
proc clock_root {net} {
  global clock_roots
  set start $net
  if {[info exists clock_roots($start)]} {
    return $clock_roots($start)
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan: clock net [$start getName] has no driver"
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A0 A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      error "scan: cannot trace clock through [$inst getName]"
    }
    set net $next
  }
  set clock_roots($start) [[lindex [$net getBTerms] 0] getName]
  return $clock_roots($start)
}

proc lower_left {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order units in bands, alternating direction from band to band
proc band_order {units band_height upward} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {int($y / $band_height)}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set keyed_x [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $keyed_x $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Order one tree segment of a chain
# The west half runs north and the east half comes back south, so that the
# chain starts and ends near the scan ports on the south edge.
proc segment_order {units row_height} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set west [lrange $units 0 [expr {$half - 1}]]
  set east [lrange $units $half end]
  set ordered {}
  foreach {part upward} [list $west 1 $east 0] {
    if {[llength $part] == 0} {
      continue
    }
    set xs [lsort -integer [lmap unit $part {lindex $unit 0}]]
    set ys [lsort -integer [lmap unit $part {lindex $unit 1}]]
    set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
    set band_height [expr {max(double($row_height), sqrt(3.0 * $area / [llength $part]))}]
    lappend ordered {*}[band_order $part $band_height $upward]
  }
  return $ordered
}

# Collect the scan flip-flops
set scan_flops {}
set plain_left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[regexp {^sky130_fd_sc_hd__e?df[a-z]+_[0-9]+$} [$master getName]]} {
    puts "scan: plain flip-flop [$inst getName] is not swapped"
    incr plain_left
  }
}
if {$plain_left > 0} {
  error "scan: $plain_left plain flip-flops left, run the scan swap after the floorplan"
}

# Find the flop whose D a net reaches, through buffers and inverter pairs that repair put in
proc flop_fed_by {net source} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $source || [$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName] -> clock kind]} {
      set found [flop_fed_by [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet] $source]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# Pair each synchronizer first stage with the flop that it feeds
# A pair stays adjacent in its chain, so that the first stage drives only its
# second stage and never ends a chain before scan_out.
set second_stages [dict create]
set first_stages [dict create]
foreach inst $scan_flops {
  if {![string match $first_stage_pattern [$inst getName]]} {
    continue
  }
  set next [flop_fed_by [[$inst findITerm Q] getNet] $inst]
  if {$next eq "NULL" || [[$next getMaster] findMTerm SCD] eq "NULL"} {
    error "scan: synchronizer stage [$inst getName] feeds no scan flip-flop"
  }
  dict set first_stages $inst $next
  dict set second_stages $next $inst
}
puts "scan: [dict size $first_stages] synchronizers kept as pairs"

# Group the flops by clock tree
set trees [dict create]
set tree_sizes [dict create]
foreach inst $scan_flops {
  if {[dict exists $second_stages $inst]} {
    continue
  }
  set tree [clock_root [[$inst findITerm CLK] getNet]]
  set members [list $inst]
  if {[dict exists $first_stages $inst]} {
    set second [dict get $first_stages $inst]
    if {[clock_root [[$second findITerm CLK] getNet]] ne $tree} {
      error "scan: synchronizer [$inst getName] spans two clock trees"
    }
    lappend members $second
  }
  lassign [center_of $inst] x y
  dict lappend trees $tree [list $x $y $members]
  dict incr tree_sizes $tree [llength $members]
}

# Take the trees in the order of the data flow
# The constraints time a chain's crossings from the front-end tree into the
# core's and from the core's into the decoder's, as the data goes. An order
# taken from placement put the front-end tree after the core's once, and the
# core-to-front-end crossing then missed setup in func by 6.7 ns.
set tree_order {clk_fe clk_core clk_dec}
foreach tree [dict keys $trees] {
  if {$tree ni $tree_order} {
    error "scan: clock tree $tree has no place in the chain order"
  }
  puts "scan: tree $tree has [dict get $tree_sizes $tree] scan flip-flops"
}
set tree_order [lmap tree $tree_order {expr {[dict exists $trees $tree] ? $tree : [continue]}}]

# Cut the west-to-east sequence into balanced chains
# Each tree is sorted by x, so every chain covers a strip of the core and
# crosses a tree boundary only where a tree ends inside it.
set sequence {}
foreach tree $tree_order {
  foreach unit [lsort -integer -index 0 [dict get $trees $tree]] {
    lappend sequence [list $tree {*}$unit]
  }
}
set total [llength $scan_flops]
set chains {}
set chain {}
set placed 0
foreach entry $sequence {
  set target [expr {round(double($total) * ([llength $chains] + 1) / $chain_count)}]
  if {[llength $chain] > 0 && $placed + [llength [lindex $entry 3]] / 2.0 > $target
      && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain {}
  }
  lappend chain $entry
  incr placed [llength [lindex $entry 3]]
}
lappend chains $chain

# Connect a chain's last flop to its scan_out port
# The port is tied low in the RTL. The tie, or the port buffer behind it,
# is taken off and the port is driven from the chain instead.
proc is_tie {iterm} {
  return [expr {$iterm ne "NULL" && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]}]
}

proc remove_unused_tie {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      return
    }
  }
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $tie
}

proc connect_scan_out {port_name last_net location buffer_master} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set driver [driver_of $net]
  set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]

  # Reuse a port buffer that the flow put behind the tie
  if {$inst ne "NULL" && [regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    set tie_driver [driver_of [$input getNet]]
    if {![is_tie $tie_driver]} {
      error "scan: $port_name is driven by [$inst getName], not by a tie"
    }
    $input disconnect
    $input connect $last_net
    remove_unused_tie [$tie_driver getInst]
    return
  }

  # Replace the tie by a buffer from the chain
  if {$inst ne "NULL"} {
    if {![is_tie $driver]} {
      error "scan: $port_name is driven by [$inst getName], not by a tie"
    }
    $driver disconnect
    remove_unused_tie $inst
  }
  # Name the buffer without brackets, which extraction and LVS escape
  set buffer_name "scan_out_buffer_[string map {[ "" ] ""} [string range $port_name [string first {[} $port_name] end]]"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# Stitch each chain
# A lockup latch, open while the launching clock is low, is inserted wherever
# the chain passes to another tree, so that the capture side gets half a shift
# period of hold against the skew between the trees.
set report {}
set lockup_total 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set flops {}
  set segment {}
  set segment_tree ""
  set segments {}
  foreach entry [lindex $chains $index] {
    set tree [lindex $entry 0]
    if {$tree ne $segment_tree && [llength $segment] > 0} {
      lappend segments $segment_tree $segment
      set segment {}
    }
    set segment_tree $tree
    lappend segment [lrange $entry 1 3]
  }
  lappend segments $segment_tree $segment

  set in_port [$block findBTerm "scan_in\[$index\]"]
  set previous_net [$in_port getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous_net
  }
  set previous_flop NULL
  set previous_tree ""
  set crossed {}
  set lockups 0
  foreach {tree segment} $segments {
    lappend crossed $tree
    foreach unit [segment_order $segment $row_height] {
      foreach flop [lindex $unit 2] {
        if {$previous_flop ne "NULL" && $tree ne $previous_tree} {
          set name "scan_lockup_${index}_$lockups"
          set latch [odb::dbInst_create $block $lockup_master $name]
          set latch_net [odb::dbNet_create $block "${name}_q"]
          [$latch findITerm D] connect $previous_net
          [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
          [$latch findITerm Q] connect $latch_net
          $latch setLocation {*}[lower_left $previous_flop]
          $latch setPlacementStatus PLACED
          set previous_net $latch_net
          incr lockups
        }
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect $previous_net
        set previous_net [[$flop findITerm Q] getNet]
        set previous_flop $flop
        set previous_tree $tree
        lappend flops $flop
      }
    }
  }
  connect_scan_out "scan_out\[$index\]" $previous_net [lower_left $previous_flop] $buffer_master
  if {[string match $first_stage_pattern [$previous_flop getName]]} {
    error "scan: chain $index ends on synchronizer stage [$previous_flop getName]"
  }
  incr lockup_total $lockups
  lappend report [list $index [llength $flops] $lockups [join $crossed ">"] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Check that every scan flop is driven in shift
set undriven 0
foreach inst $scan_flops {
  foreach pin {SCD SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ([driver_of $net] eq "NULL" && [llength [$net getBTerms]] == 0)} {
      puts "scan: [$inst getName]/$pin is not driven"
      incr undriven
    }
  }
}
if {$undriven > 0} {
  error "scan: $undriven scan pins are not driven"
}
set enable_nets [dict create]
foreach inst $scan_flops {
  dict incr enable_nets [[$inst findITerm SCE] getNet]
}
puts "scan: SCE pins on [dict size $enable_nets] nets, largest fanout [tcl::mathfunc::max {*}[dict values $enable_nets]]"

# Write the chain report
set report_file [file join $::env(REPORTS_DIR) scan_chains.rpt]
set stream [open $report_file w]
puts $stream [format "%-5s %6s %7s  %-16s %s %s" chain length lockups trees first last]
foreach line $report {
  puts $stream [format "%-5d %6d %7d  %-16s %s %s" {*}$line]
}
puts $stream "# $total scan flip-flops, $lockup_total lockup latches"
close $stream
foreach line $report {
  puts [format "scan: chain %d length %d lockups %d trees %s" {*}[lrange $line 0 3]]
}
puts "scan: stitched $total flip-flops into [llength $chains] chains with $lockup_total lockup latches"

# Join the supplies of the lockup latches and port buffers
global_connect
