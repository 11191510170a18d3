source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUFFER AND INVERTER MASTERS
set buffer_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set lib_cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      dict set buffer_masters [$master getName] 1
    }
  }
}

# MACROS, SPARES AND CLOCK TREE
# Highlight groups 7, 2 and 1 draw in blue, cyan and yellow. The clock cells are also selected, because a
# highlight is drawn at partial opacity and a buffer of 6 by 2 pixels would be hard to see.
set macros 0
set spare_cells 0
set clusters {}
set clock_cells 0
set dummy_loads 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    gui::highlight_inst $name 7
    incr macros
  } elseif {[string match spare_* $name]} {
    gui::highlight_inst $name 2
    set box [$inst getBBox]
    dict lappend clusters [lindex [split $name _] 1] \
      [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    incr spare_cells
  } elseif {[dict exists $buffer_masters [$master getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        gui::highlight_inst $name 1
        gui::selection_add_inst $name
        incr clock_cells
        if {[string match clkload* $name]} {
          incr dummy_loads
        }
      }
    }
  }
}

# Most spare cells are under 5 um wide, two or three pixels here, so a ring marks each cluster. The ring sits at
# the median of the cluster's cells and not at their mean, because legalisation can move one or two of them
# over 100 um away from the rest.
foreach {index centres} $clusters {
  set xs [lsort -real [lmap {x y} $centres {set x}]]
  set ys [lsort -real [lmap {x y} $centres {set y}]]
  set middle [expr {[llength $xs] / 2}]
  add_label -position [list [expr {[lindex $xs $middle] / $dbu}] [expr {[lindex $ys $middle] / $dbu}]] \
    -anchor center -color cyan -size 22 "\u25cb"
}
set clusters [dict size $clusters]
utl::info FLW 982 "Clock tree picture: $clock_cells clock buffers and inverters ($dummy_loads dummy loads),\
  $spare_cells spare cells in $clusters clusters, $macros macros."

# DISPLAY
# Rows and no other standard cells. At this scale the rows are drawn only in the detailed view.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Rows/*" visible true
gui::set_display_controls "Rows/*" color "#2a2e3a"
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Labels" visible true

# LEGEND
# A band of 110 um below the die holds the legend.
set die [$block getDieArea]
set west [ord::dbu_to_microns [$die xMin]]
set east [ord::dbu_to_microns [$die xMax]]
set south [ord::dbu_to_microns [$die yMin]]
set north [ord::dbu_to_microns [$die yMax]]
set band 110
set first_line [expr {$south - 35}]
set second_line [expr {$south - 75}]
set column [expr {($east - $west) / 100.0}]
add_label -position [list [expr {$west + $column}] $first_line] -anchor "left center" -color yellow -size 14 \
  "$clock_cells clock buffers and inverters"
add_label -position [list [expr {$west + $column}] $second_line] -anchor "left center" -color yellow -size 14 \
  "($dummy_loads of them dummy loads)"
add_label -position [list [expr {$west + 33 * $column}] $first_line] -anchor "left center" -color cyan -size 14 \
  "$spare_cells spare cells"
add_label -position [list [expr {$west + 33 * $column}] $second_line] -anchor "left center" -color cyan -size 14 \
  "in $clusters clusters (rings)"
add_label -position [list [expr {$west + 56 * $column}] $first_line] -anchor "left center" -color "#6070ff" -size 14 \
  "$macros SRAM macros"
add_label -position [list [expr {$west + 75 * $column}] $first_line] -anchor "left center" -color "#8890a0" -size 14 \
  "standard-cell rows"
add_label -position [list [expr {$west + 75 * $column}] $second_line] -anchor "left center" -color "#8890a0" -size 14 \
  "(other cells not drawn)"

save_image -area [list $west [expr {$south - $band}] $east $north] -width 1200 $::env(REPORTS_DIR)/6_clock_tree.png
