# Synthesis leaves one tie cell of each kind for the whole design. Most of the constant pins are the reset
# pins of flops without a reset, because every flop of the kit has one. A tie cell a pin, as the stock flow
# makes, would add about 5,900 cells, so a tie cell here drives up to eight pins of one register instead.
# The pins of a macro are spread along its edge, so each of them keeps a tie cell of its own.
set block [ord::get_db_block]
set tie_fanout 8
set created 0
set removed 0

# New tie cell with its own net, returned
proc tie_net {master port index} {
  set block [ord::get_db_block]
  set name [$master getName]
  set tie [odb::dbInst_create $block $master "tie_${name}_$index"]
  set net [odb::dbNet_create $block "tie_${name}_net_$index"]
  [$tie findITerm $port] connect $net
  return $net
}

foreach {master_name port} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  set master [[ord::get_db] findMaster $master_name]

  # LOADS OF EVERY TIE OF THIS KIND
  set loads {}
  set macro_pins {}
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
      if {[$iterm getInst] eq $inst} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
      } else {
        lappend loads [list [[$iterm getInst] getName] $iterm]
      }
    }
  }

  # GROUPS OF ONE REGISTER
  # Sorting by instance name keeps the bits of a register together, so a group is placed as one cluster.
  set groups [lmap iterm $macro_pins {list $iterm}]
  set loads [lsort -dictionary -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
    lappend groups [lmap load [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {lindex $load 1}]
  }
  foreach group $groups {
    set net [tie_net $master $port $created]
    foreach iterm $group {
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
utl::info FLW 950 "Tie cells: $created created, $removed removed."
