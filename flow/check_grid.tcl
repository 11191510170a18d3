# SUPPLY CONNECTIVITY
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# MACRO SUPPLY PINS
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![llength [$net getSWires]]} {
      utl::error FLW 930 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on the grid."
    }
  }
}
