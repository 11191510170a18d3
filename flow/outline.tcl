source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# NETLIST AS THE FLOORPLAN SEES IT
# The floorplan removes the synthesis buffers and shares a tie cell among up to eight pins. Most tied pins
# are the reset pins of flops without a reset.
eliminate_dead_logic
remove_buffers
source $::env(FLOW_DIR)/ties.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# AREA WITH SCAN TWINS
set twins [dict create {*}$::env(SCAN_TWINS)]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  incr cells
  set name [$master getName]
  if {[dict exists $twins $name]} {
    incr flops
    set master [$db findMaster [dict get $twins $name]]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# OUTLINE
# Solve (ratio*H - 2mx)(H - 2my) = core area for the die height H, then round the core to whole rows and sites.
set target [expr {$::env(UTILIZATION_TARGET) / 100.0}]
set ratio $::env(ASPECT_RATIO)
lassign $::env(CORE_MARGINS) margin_x margin_y
set row 3.78
set site 0.48
set core_area [expr {($cell_area + $macro_area) / $target}]
set b [expr {2.0 * ($margin_y * $ratio + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]

set rows [expr {round(($height - 2.0 * $margin_y) / $row)}]
set die_height [expr {$rows * $row + 2.0 * $margin_y}]
set die_width [expr {round($ratio * $die_height / $site) * $site}]
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "outline: %d cells (%d flops), cell area %.0f um2 with scan twins, macro area %.0f um2" \
  $cells $flops $cell_area $macro_area]
puts [format "outline: derived die %.2f x %.2f um, core %.2f x %.2f um, %d rows, utilisation %.2f%%, ratio %.4f" \
  $die_width $die_height $core_width $core_height $rows $utilization [expr {$die_width / $die_height}]]

# FROZEN OUTLINE
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set frozen [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "outline: the frozen core (%s) gives a utilisation of %.2f%%" $::env(CORE_AREA) $frozen]
