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
dict for {x_min boxes} $columns {
  set boxes [lsort -integer -index 0 $boxes]
  if {[llength $boxes] != 4} {
    utl::error FLW 930 "Expected two pairs in the macro column at x = [expr {$x_min / double($dbu)}] um."
  }
  set lower_top [lindex $boxes 1 1]
  set upper_bottom [lindex $boxes 2 0]
  set x_max [lindex $boxes 0 2]
  odb::dbBlockage_create $block $x_min $lower_top $x_max $upper_bottom
  utl::info FLW 931 [format "Placement blockage between the pairs: %.2f %.2f %.2f %.2f um." \
    [expr {$x_min / double($dbu)}] [expr {$lower_top / double($dbu)}] \
    [expr {$x_max / double($dbu)}] [expr {$upper_bottom / double($dbu)}]]
}
