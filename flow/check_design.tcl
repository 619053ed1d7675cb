# Pennon-OFDM placed design checks

set failures 0
set checks 0

proc verdict {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "check: $name: pass $detail"
  } else {
    puts "check: $name: FAIL $detail"
    incr failures
  }
}

# Drop the spare flip-flops from the unclocked register pins
# The spare script ties their clock pins low, so no clock reaches them by
# design. Any other unclocked pin stays a finding.
proc drop_spare_clocks {findings} {
  set block [ord::get_db_block]
  set kept {}
  set dropped 0
  foreach line [split $findings "\n"] {
    if {[regexp {^\s+(spare_[0-9]+_[a-z0-9_]+)/CLK$} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"
          && [string match spare_*_low [[[$inst findITerm CLK] getNet] getName]]} {
        incr dropped
        continue
      }
    }
    lappend kept $line
  }
  if {$dropped > 0} {
    puts "check: $dropped spare flip-flops with tied clock pins left out of the unclocked pins"
  }
  set findings [string trim [join $kept "\n"]]
  if {[regexp {^Warning: There are ([0-9]+) unclocked register/latch pins\.$} $findings -> count]
      && $count == $dropped} {
    set findings ""
  }
  return $findings
}

# Load the libraries and the database
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Check the constraints of one mode
if {$::env(CHECK_SDC) ne ""} {
  set sdc $::env(CHECK_SDC)
  set mode [file rootname [file tail $sdc]]
  puts "check: reading $sdc"
  read_sdc $sdc
  set report $::env(CHECK_DIR)/$mode.check_setup.rpt
  # The layout constraints leave the test controls free, so every register sees two clocks there
  set options {-verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  if {![string match *flow* $mode]} {
    lappend options -multiple_clock
  }
  check_setup {*}$options > $report
  set channel [open $report]
  set findings [string trim [read $channel]]
  close $channel
  set findings [drop_spare_clocks $findings]
  verdict "$mode constrained" [expr {$findings eq ""}] "(see $report)"
}

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set planned [expr {[llength $::env(FLOORPLAN_NORTH)] + [llength $::env(FLOORPLAN_SOUTH)]}]
verdict "macro count" [expr {[llength $macros] == $planned}] "([llength $macros] found, $planned in the settings' rows)"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set placed [expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  # The manufacturing grid is 5 nm, 5 database units
  set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  verdict "macro $name" [expr {$placed && $inside && $on_grid}] \
    "([$inst getPlacementStatus] [$inst getOrient], inside $inside, on grid $on_grid)"
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}
verdict "macro overlaps" [expr {[llength $overlaps] == 0}] "([llength $overlaps] found) [lindex $overlaps 0]"

# Check every supply pin
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
verdict "supply pins" [expr {$open_pins == 0}] "($open_pins unconnected)"

# Check that each supply reaches every placed instance through the grid
if {$::env(CHECK_GRID)} {
  foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} message]
    verdict "$net grid" [expr {!$failed}] [expr {$failed ? $message : "(connected)"}]
  }
}

puts "check: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
