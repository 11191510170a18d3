# MACRO KEEP-OUTS
# Rows are cut a halo's width around every macro, which keeps cells and repair buffers off the macro pins.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 10

# KEEP-OUTS BETWEEN THE PAIRS
# From the space between the two pairs of a column, a net reaches a channel only around the end of a macro.
# In run 06 such nets carried up to 0.37 pF, 64 pins broke their slew limit and the SRAM read registers
# missed setup. That space is kept free of cells, so the placer sees the real distance.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
  }
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# CLOCK CORRIDOR
# Six rows through the west space at the clock pin's height hold the tree's trunk from the west edge to the
# band. The corridor is blocked like the rest of the space until the tree is built (clock_corridor.tcl).
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set clock_y [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]
set corridor_rows 6
set corridor_bottom [expr {[$core yMin] + round(double($clock_y - [$core yMin]) / $row_height - $corridor_rows / 2) * $row_height}]
set corridor_top [expr {$corridor_bottom + $corridor_rows * $row_height}]

dict for {x_min boxes} $columns {
  set boxes [lsort -integer -index 0 $boxes]
  if {[llength $boxes] != 4} {
    utl::error FLW 930 "Expected two pairs in the macro column at x = [expr {$x_min / double($dbu)}] um."
  }
  set lower_top [lindex $boxes 1 1]
  set upper_bottom [lindex $boxes 2 0]
  set x_max [lindex $boxes 0 2]
  set spans [list [list $lower_top $upper_bottom]]
  if {$x_min == [$core xMin]} {
    if {$corridor_bottom <= $lower_top || $corridor_top >= $upper_bottom} {
      utl::error FLW 932 "The clock pin is not between the west bank pairs."
    }
    set spans [list [list $lower_top $corridor_bottom] [list $corridor_top $upper_bottom]]
    odb::dbBlockage_create $block $x_min $corridor_bottom $x_max $corridor_top
    utl::info FLW 933 [format "Clock corridor: %.2f %.2f %.2f %.2f um." \
      [expr {$x_min / double($dbu)}] [expr {$corridor_bottom / double($dbu)}] \
      [expr {$x_max / double($dbu)}] [expr {$corridor_top / double($dbu)}]]
  }
  foreach span $spans {
    lassign $span bottom top
    odb::dbBlockage_create $block $x_min $bottom $x_max $top
    utl::info FLW 931 [format "Placement blockage between the pairs: %.2f %.2f %.2f %.2f um." \
      [expr {$x_min / double($dbu)}] [expr {$bottom / double($dbu)}] \
      [expr {$x_max / double($dbu)}] [expr {$top / double($dbu)}]]
  }
}
