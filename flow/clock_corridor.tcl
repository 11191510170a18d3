# CLOCK CORRIDOR
# The corridor between the west bank pairs is a hard blockage through placement, so that the legaliser
# cannot fill it with the logic that global placement leaves in the space around it. The tree builder's
# legalisation needs it open. Once the tree stands, its buffers there are fixed and every other part of the
# corridor is blocked again for the repairs that follow.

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
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] west south east north
  set tree {}
  set moved 0
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$inst_box xMax] <= $west || [$inst_box xMin] >= $east
        || [$inst_box yMax] <= $south || [$inst_box yMin] >= $north} {
      continue
    }
    set clock 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {CLOCK POWER GROUND}} {
        set clock 0
      }
    }
    if {$clock} {
      $inst setPlacementStatus FIRM
      lappend tree [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax]]
    } else {
      $inst setLocation $east [$inst_box yMin]
      incr moved
    }
  }

  # Hard blockages over every row of the corridor, leaving out the tree's cells
  odb::dbBlockage_destroy $blockage
  set pieces 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $south || [$row_box yMax] > $north} {
      continue
    }
    set x $west
    foreach cell [lsort -integer -index 0 [lsearch -all -inline -index 1 $tree [$row_box yMin]]] {
      lassign $cell cell_west cell_y cell_east
      if {$cell_west > $x} {
        odb::dbBlockage_create $block $x [$row_box yMin] $cell_west [$row_box yMax]
        incr pieces
      }
      set x [expr {max($x, $cell_east)}]
    }
    if {$x < $east} {
      odb::dbBlockage_create $block $x [$row_box yMin] $east [$row_box yMax]
      incr pieces
    }
  }
  utl::info FLW 936 "Clock corridor closed around [llength $tree] tree cells ($pieces blockages),\
    $moved other cells moved to the band."
}
