# Clock tree and scan-enable tree of one stage's database (TREE_STAGE, e.g. 4_cts or 5_1_grt), one corner a
# session: the tree's cells by kind and by level, register and SRAM clock arrivals, scan_en's arrivals at its
# scan-enable pins, worst setup and hold, and at the typical corner the clock pin slews and the flow's power
# estimate. Parasitics are sign-off's extraction (TREE_SPEF_DIR) or the placement estimate, since a stage's
# database keeps no global routes. With
# TREE_ACTIVITY, the power estimate takes the activity of a sign-off power run (its activity.tcl, one entry a
# pin); pins that the file does not name, new buffers among them, take the activity that propagates to them.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TREE_STAGE)
load_design $stage.odb [expr {[file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "4_cts.sdc"}]
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 940 "The tree report needs one corner a session, not '$corner'."
}
set block [ord::get_db_block]
# Clock nets on Metal4 and Metal5, as the tree builder estimated them
source $::env(FLOW_DIR)/clock_wires.tcl
if {[env_var_exists_and_non_empty TREE_SPEF_DIR]} {
  set spef $::env(TREE_SPEF_DIR)/[dict get {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef typ typ_1p20V_25C.spef} $corner]
  read_spef $spef
  set parasitics $spef
} else {
  estimate_parasitics -placement
  set parasitics placement
}
set_propagated_clock [all_clocks]
puts "Tree report, $stage, $corner corner, parasitics from $parasitics"

# CELLS OF THE CLOCK TREE
# A tree cell is a buffer or inverter whose output net is a clock net; dummy loads are inverters or buffers
# with no output load (the tree builder's clkload cells).
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
set counts [dict create]
set areas [dict create]
set tree_cells 0
set tree_insts {}
set tree_area 0
set dummies 0
set dummy_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^sg13g2_(buf|inv)_} $name]} {
    continue
  }
  set input_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  if {$input_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} {
    continue
  }
  set out [output_iterm $inst]
  set area [master_area $master]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    incr dummies
    set dummy_area [expr {$dummy_area + $area}]
    continue
  }
  incr tree_cells
  lappend tree_insts $inst
  set tree_area [expr {$tree_area + $area}]
  dict incr counts $name
  dict set areas $name [expr {([dict exists $areas $name] ? [dict get $areas $name] : 0) + $area}]
}
# Level of each tree cell: tree cells between it and the clock port, itself included
proc fdps_tree_level {inst} {
  set level 0
  while {$inst ne "NULL"} {
    incr level
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
      }
    }
    set inst "NULL"
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
    }
  }
  return $level
}
if {$corner eq "slow"} {
  puts [format "Clock tree cells: %d, %.0f um2; dummy loads: %d, %.0f um2" $tree_cells $tree_area $dummies $dummy_area]
  foreach name [lsort [dict keys $counts]] {
    puts [format "  %-16s %6d %9.0f um2" $name [dict get $counts $name] [dict get $areas $name]]
  }
  set levels [dict create]
  foreach inst $tree_insts {
    dict lappend levels [fdps_tree_level $inst] [[$inst getMaster] getName]
  }
  puts "Tree cells by level from the clock port (clock gates count as a level):"
  foreach level [lsort -integer [dict keys $levels]] {
    set cells [dict get $levels $level]
    set kinds [join [lmap name [lsort -unique $cells] {format "%s %d" [string map {sg13g2_ {}} $name] [llength [lsearch -all $cells $name]]}] ", "]
    puts [format "  level %2d %6d  %s" $level [llength $cells] $kinds]
  }
}

# Levels: clock buffers between the clock port and each register clock pin
set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ne $::env(SRAM_MASTER)} {
    dict set registers [get_full_name $cell] $pin
  }
}
set register_clock_pins [dict values $registers]
set macros [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
set macro_clock_pins [get_pins -of_objects $macros -filter "direction == input && is_clock == 1"]

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    utl::error FLW 941 "No arrival on [llength $pins] pins."
  }
  return $values
}
proc arrival_row {label pins} {
  set values [arrivals $pins]
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "  %-18s %6d %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $pins] [llength $values] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  return $mean
}
puts "Clock arrival of clk_core, $corner corner, late rising edge in ns"
puts [format "  %-18s %6s %6s %8s %8s %8s %8s" sinks pins timed min mean max spread]
set register_mean [arrival_row registers $register_clock_pins]
arrival_row "SRAM clock pins" $macro_clock_pins

# Depth: tree cells from the port to the register with the latest and the earliest arrival
proc depth {pin} {
  set levels 0
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    incr levels
    set inst [$driver getInst]
    set net "NULL"
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getSigType] in {CLOCK SIGNAL}
          && [$candidate getNet] ne "NULL" && [[$candidate getNet] getSigType] eq "CLOCK"} {
        set net [$candidate getNet]
      }
    }
  }
  return $levels
}
set by_arrival {}
foreach pin $register_clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend by_arrival [list $pin $arrival]
  }
}
set by_arrival [lsort -real -index 1 $by_arrival]
foreach {label entry} [list earliest [lindex $by_arrival 0] latest [lindex $by_arrival end]] {
  lassign $entry pin arrival
  puts [format "  %-8s register %s at %.3f ns, %d cells from the port" $label [get_full_name $pin] $arrival [depth $pin]]
}

# SCAN-ENABLE TREE
set scan_en_pins [get_pins -of_objects [get_cells -hierarchical *] -filter "lib_pin_name == SCE"]
# The port's arrival is read at the loads of its net, the wire to them aside. The spare flops' tied
# scan-enable pins arrive earlier and are left out.
set port_arrival [lindex [lsort -real [arrivals [get_pins -of_objects [get_nets scan_en] \
  -filter "direction == input"]]] 0]
set scan_en_arrivals {}
foreach arrival [lsort -real [arrivals $scan_en_pins]] {
  if {$arrival >= $port_arrival} {
    lappend scan_en_arrivals $arrival
  }
}
set sorted $scan_en_arrivals
puts [format "scan_en at %d scan-enable pins, late arrival after the port %.3f to %.3f ns" \
  [llength $scan_en_arrivals] [expr {[lindex $sorted 0] - $port_arrival}] [expr {[lindex $sorted end] - $port_arrival}]]

# WORST SLACK AND HOLD CELLS
puts [format "worst setup %.3f ns, worst hold %.3f ns (the flow's constraints)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set hold_cells 0
set hold_area 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}]
  }
}
puts [format "hold cells: %d, %.0f um2" $hold_cells $hold_area]

# CLOCK PIN SLEW AND POWER AT THE TYPICAL CORNER
if {$corner eq "typ"} {
  set worst 0
  foreach pin [concat $register_clock_pins $macro_clock_pins] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  puts [format "worst clock pin slew %.1f ps" [expr {$worst * 1000}]]
  if {[env_var_exists_and_non_empty TREE_ACTIVITY]} {
    # The file sets each pin's and port's activity itself once sourced
    namespace eval ::so {}
    source $::env(TREE_ACTIVITY)
    puts "activity from $::env(TREE_ACTIVITY)"
  }
  report_power
}
