# Flip-flops per clock branch

read_db $::env(BRANCH_DB)
set block [ord::get_db_block]

# Name the branch that drives a clock net, walking up through local gates and buffers
proc branch_of {net} {
  global branches
  if {[info exists branches($net)]} {
    return $branches($net)
  }
  set branch "unknown"
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match u_clk_rst* $name] && [string match *sdlclkp* $master]} {
      regsub {^u_clk_rst[./]u_gate_} $name "" branch
      regsub {[./]u_cell$} $branch "" branch
      set branch "gate $branch"
    } elseif {[string match u_clk_rst* $name] && [string match *mux2* $master]} {
      set source [[[$inst findITerm A0] getNet] getName]
      set branch [expr {$source eq "clk_core" ? "core always on" : $source}]
    } else {
      set input [expr {[string match *clkp* $master] ? "CLK" : "A"}]
      set upstream [$inst findITerm $input]
      if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
        set branch [branch_of [$upstream getNet]]
        if {$input eq "CLK" && ![string match "*local gate" $branch]} {
          append branch ", local gate"
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set branch "port [$bterm getName]"
  }
  set branches($net) $branch
  return $branch
}

# Count the flip-flops on each branch
array set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__(e|s|se)?df} $master]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    incr counts(unclocked)
    continue
  }
  incr counts([branch_of [$clock getNet]])
}

set total 0
foreach branch [lsort [array names counts]] {
  puts [format "branch %-36s %6d" $branch $counts($branch)]
  incr total $counts($branch)
}
puts [format "branch %-36s %6d" total $total]
