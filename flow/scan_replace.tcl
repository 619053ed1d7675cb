# Scan flip-flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set cell_prefix sky130_fd_sc_hd__
set scan_twins {
  dfrtp  sdfrtp
  dfstp  sdfstp
  dfxtp  sdfxtp
  edfxtp sedfxtp
}

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan: port scan_en has no net"
}
set scan_en_net [$scan_en_port getNet]

# Collect the plain flip-flops
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp "^${cell_prefix}(e?df\[a-z\]+)_(\[0-9\]+)\$" $master_name -> kind drive]} {
    continue
  }
  if {![dict exists $scan_twins $kind]} {
    error "scan: no scan twin for [$inst getName] ($master_name)"
  }
  lappend plain_flops $inst $kind $drive
}
puts "scan: [expr {[llength $plain_flops] / 3}] plain flip-flops found"

# Swap each flop for its scan twin under the same name
# An odb master swap needs identical pins, so the twin is created anew and
# takes over every connection of the plain flop before that is removed.
set swapped [dict create]
foreach {inst kind drive} $plain_flops {
  set twin_name ${cell_prefix}[dict get $scan_twins $kind]_$drive
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan: no master $twin_name"
  }

  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }

  # Tie SCE to scan_en and SCD to the flop's own Q until the chains are stitched
  [$scan_flop findITerm SCE] connect $scan_en_net
  set q_net [[$scan_flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_flop findITerm Q] connect $q_net
  }
  [$scan_flop findITerm SCD] connect $q_net

  dict incr swapped $twin_name
}

# Report the swap
set total 0
foreach twin_name [lsort [dict keys $swapped]] {
  puts [format "scan: %6d %s" [dict get $swapped $twin_name] $twin_name]
  incr total [dict get $swapped $twin_name]
}
puts "scan: swapped $total flip-flops to scan flip-flops"
