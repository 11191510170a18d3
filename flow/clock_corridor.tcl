# CLOCK CORRIDOR
# The corridor between the west bank pairs is a hard blockage through placement, so that the legaliser
# cannot fill it with the logic that global placement leaves in the space around it. The tree builder's
# legalisation needs it open, and once the tree stands only its buffers stay there, fixed, and the blockage
# is closed again for the repairs that follow.

# Blockage over the corridor: the one between the west pairs that the clock pin faces
proc corridor_blockage {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set clock_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$core xMin] && [$box yMin] < $clock_y && [$box yMax] > $clock_y} {
      return $blockage
    }
  }
  utl::error FLW 934 "No blockage over the clock corridor."
}

proc open_corridor {} {
  set blockage [corridor_blockage]
  $blockage setSoft
  utl::info FLW 935 "Clock corridor opened to the tree."
}

proc close_corridor {} {
  set block [ord::get_db_block]
  set blockage [corridor_blockage]
  set box [$blockage getBBox]
  set fixed 0
  set moved 0
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$inst_box xMax] <= [$box xMin] || [$inst_box xMin] >= [$box xMax]
        || [$inst_box yMax] <= [$box yMin] || [$inst_box yMin] >= [$box yMax]} {
      continue
    }
    set clock 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {CLOCK POWER GROUND}} {
        set clock 0
      }
    }
    if {$clock} {
      $inst setPlacementStatus FIXED
      incr fixed
    } else {
      $inst setLocation [$box xMax] [$inst_box yMin]
      incr moved
    }
  }
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
  odb::dbBlockage_create $block {*}$area
  utl::info FLW 936 "Clock corridor closed: $fixed tree cells fixed in it, $moved other cells moved to the band."
}
