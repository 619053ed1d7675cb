# Pennon-OFDM ECO round

set results $::env(ECO_RESULTS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
file mkdir $results

# Read the routed block at the slow and fast corners
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Extract each corner with its own rules
foreach {corner model} {slow max fast min} {
  extract_parasitics -ext_model_file $::env(ECO_RC_RULES).$model.calibre
  write_spef $results/$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $results/$corner.spef
}

# Report the routed timing
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: routed setup %.3f ns, hold %.3f ns, margins %.3f and %.3f ns" $setup $hold $setup_margin $hold_margin]
report_checks -path_delay max -group_path_count 1 -format end > $results/before.rpt
report_checks -path_delay min -group_path_count 1 -format end -corner fast >> $results/before.rpt

if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "eco: nothing to repair, the routed database is written again unchanged"
} else {
  # Note where every cell stands
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair on the extracted parasitics
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement

  # Rip up the wires of nets on new, moved or resized cells
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"

  # Route the changes
  global_route -end_incremental
  detailed_route -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Report the repaired timing
  extract_parasitics -ext_model_file $::env(ECO_RC_RULES).max.calibre
  write_spef $results/slow.spef
  extract_parasitics -ext_model_file $::env(ECO_RC_RULES).min.calibre
  write_spef $results/fast.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results/$corner.spef
  }
  puts [format "eco: repaired setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
}
report_checks -path_delay max -group_path_count 1 -format end > $results/after.rpt
report_checks -path_delay min -group_path_count 1 -format end -corner fast >> $results/after.rpt

# Hand the database to the final report and the GDS
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
