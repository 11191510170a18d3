set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]

# LEGAL MACROS
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    utl::error FLW 920 "Macro $name is not fixed."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 921 "Macro $name lies outside the core."
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 922 "Macro $name is off the manufacturing grid."
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      utl::error FLW 923 "Macros $name and $other overlap."
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Macros legal: [expr {[llength $boxes] / 2}]"
