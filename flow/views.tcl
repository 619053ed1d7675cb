# Hand-off views of the routed block

set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)

# Read the routed layout and one corner's libraries
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# Write a mode's constraints as the tree resolves them
# The slow corner's parasitics are read first, because the port budgets pick
# the register nearest the mean clock arrival as their reference pin, and
# without wires a register far from that mean can be chosen.
if {[info exists ::env(VIEW_MODE)]} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $views/${name}_$::env(VIEW_MODE).sdc
  puts "views: wrote the $::env(VIEW_MODE) constraints"
  exit
}

# Extract with the corner's RC rules
set corner $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $views/${name}_$corner.spef
read_spef $views/${name}_$corner.spef
puts "views: wrote the $corner parasitics"

# Write the timing model
# The constraints have no driving cells here, since the model would count the
# clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
puts "views: wrote the $corner timing model"
report_worst_slack -max
report_worst_slack -min

# Write the abstract and the netlist once
# The netlist keeps every cell that has a signal pin. The flow's own netlist
# leaves out the antenna diodes, which the parasitics and the GDS hold.
if {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  puts "views: wrote the abstract"
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap term [$master getMTerms] {expr {[$term getSigType] ni {POWER GROUND}}}]
      if {1 ni $signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$name.v
  puts "views: wrote the netlist without [llength $physical] kinds of physical cell"
}
