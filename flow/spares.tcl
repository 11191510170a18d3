# Spare-cell clusters for metal-only ECOs, placed among the logic after global placement. Each cluster holds the
# mix of flow/spare_cells.txt, every input tied low through tie cells of its own (eight pins a tie cell, the
# kit's fanout limit) and every output open. The combinational spares, their ties and the tie nets are
# dont_touch, so that no repair, resizing or buffer removal takes them. The flops are left free, because a
# dont_touch flop stops the clock-tree builder; their clock is tied, so no tree or timing repair reaches them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# CLUSTER MIX
set mix {}
set list_file [open $::env(FLOW_DIR)/spare_cells.txt]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+(\d+)$} $line -> cell count]} {
    utl::error FLW 970 "Cannot read spare-cell line '$line'."
  }
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 971 "Spare cell $cell is not in the library."
  }
  lappend mix $master $count
}
close $list_file

# LOGIC CELLS AFTER GLOBAL PLACEMENT
# Centre and area of each cell in um. Cells under a hard blockage and cells of the clock tree alone (those in
# the clock corridor, on a layout that has a tree) take no spares.
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {fill|decap|antenna|tap} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside 0
  foreach area $blocked {
    lassign $area west south east north
    if {$centre_x > $west && $centre_x < $east && $centre_y > $south && $centre_y < $north} {
      set inside 1
      break
    }
  }
  set clock_only 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
      set clock_only 0
    }
  }
  if {$inside || $clock_only} {
    continue
  }
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]]
}

# Location of the logic cell nearest to a point, so that a cluster never lands on a macro
proc nearest_cell {cells x y} {
  set best {}
  set best_distance 1e30
  foreach cell $cells {
    lassign $cell cell_x cell_y
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $cell_x $cell_y]
    }
  }
  return $best
}

# SEEDS
# Clusters on a hexagonal grid that covers a radius of 130 um, each at the logic cell nearest its grid point,
# which leaves 20 um of the sign-off rule of 150 um for legalisation and the cells that the tree and the
# repairs add. A grid point with under 2% of logic within the radius gets no cluster, and one with over 45%
# gets a second (the engine, crossbars and stream stages).
set radius 130.0
set pitch_x [expr {sqrt(3) * $radius}]
set pitch_y [expr {1.5 * $radius}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set circle [expr {acos(-1) * $radius * $radius}]
set centres {}
set dense 0
set row 0
for {set y [expr {$core_y + $pitch_y / 2}]} {$y < $core_north + $pitch_y / 2} {set y [expr {$y + $pitch_y}]} {
  for {set x [expr {$core_x + ($row % 2 ? $pitch_x : $pitch_x / 2)}]} {$x < $core_east + $pitch_x / 2} {set x [expr {$x + $pitch_x}]} {
    set members {}
    set logic 0.0
    foreach cell $cells {
      lassign $cell cell_x cell_y area
      if {hypot($cell_x - $x, $cell_y - $y) <= $radius} {
        lappend members $cell
        set logic [expr {$logic + $area}]
      }
    }
    set density [expr {$logic / $circle}]
    if {$density < 0.02} {
      continue
    }
    if {$density > 0.45} {
      lappend centres [nearest_cell $members [expr {$x - $radius / 3}] $y]
      lappend centres [nearest_cell $members [expr {$x + $radius / 3}] $y]
      incr dense
    } else {
      lappend centres [nearest_cell $members $x $y]
    }
  }
  incr row
}
set seeds [llength $centres]

# COVERAGE
# Cells that the grid left over 130 um from a cluster, at the edges of the logic, get clusters of their own.
proc uncovered {cells centres radius} {
  set left {}
  foreach cell $cells {
    lassign $cell x y
    set covered 0
    foreach centre $centres {
      if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $radius} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $cell
    }
  }
  return $left
}
set left [uncovered $cells $centres $radius]
while {[llength $left]} {
  lassign [lindex $left 0] first_x first_y
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach cell $left {
    lassign $cell x y
    if {hypot($x - $first_x, $y - $first_y) <= $radius / 2} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  lappend centres [nearest_cell $left [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set left [uncovered $left [lrange $centres end end] $radius]
}

# CLUSTERS
# The cells of a cluster are put side by side in one row at its centre, and detailed placement legalises them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_area 0.0
set spare_count 0
set index 0
foreach centre $centres {
  set prefix [format "spare_%03d" $index]
  set insts {}
  foreach {master count} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master "${prefix}_[llength $insts]"]
      lappend insts $inst
    }
  }
  set inputs {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set name "${prefix}_tie[llength $ties]"
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
  }
  set width 0
  foreach inst [concat $insts $ties] {
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
  lassign $centre x y
  set place_x [expr {round($x * $dbu) - $width / 2}]
  set place_y [expr {round($y * $dbu) - $row_height / 2}]
  foreach inst [concat $insts $ties] {
    set master [$inst getMaster]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    set place_x [expr {$place_x + [$master getWidth]}]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    incr spare_count
  }
  incr index
}

# Supplies first, since global_connect skips a dont_touch cell
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

set logic_area 0.0
foreach cell $cells {
  set logic_area [expr {$logic_area + [lindex $cell 2]}]
}
utl::info FLW 972 "Spare cells: [llength $centres] clusters ($seeds on the grid, $dense points dense), $spare_count cells with their ties,\
  [format %.0f $spare_area] um2, [format %.2f [expr {100 * $spare_area / $logic_area}]]% of the logic's [format %.0f $logic_area] um2."
