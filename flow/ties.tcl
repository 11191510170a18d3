# Synthesis leaves one tie cell of each kind for the whole design. Most of the constant pins are the reset
# pins of flops without a reset, because every flop of the kit has one. A tie cell a pin, as the stock flow
# makes, would add about 5,900 cells, so each tie cell here drives up to eight pins of one register instead.
set block [ord::get_db_block]
set tie_fanout 8
set created 0
set removed 0
foreach {master_name port} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  set master [[ord::get_db] findMaster $master_name]

  # LOADS OF EVERY TIE OF THIS KIND
  set loads {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    lappend ties $inst
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [list [[$iterm getInst] getName] $iterm]
      }
    }
  }

  # GROUPS OF ONE REGISTER
  # Sorting by instance name keeps the bits of a register together, so a group is placed as one cluster.
  set loads [lsort -dictionary -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $master "tie_${master_name}_$created"]
    set net [odb::dbNet_create $block "tie_${master_name}_net_$created"]
    [$tie findITerm $port] connect $net
    foreach load [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $net
    }
    incr created
  }

  # OLD TIES
  # A tie that still drives a port keeps it, and the scan stitch takes the scan outputs off it later.
  foreach tie $ties {
    set net [[$tie findITerm $port] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      continue
    }
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $tie
    incr removed
  }
}
utl::info FLW 950 "Tie cells: $created created, $removed removed, at most $tie_fanout pins each."
