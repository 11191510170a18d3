read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set sram $::env(SRAM_MASTER)

# Cell area in um2
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc is_clock_gate {master} {
  string match *lgcp* [$master getName]
}

# SYNTHESISED NETLIST
# Instance names are compared without the escapes that Verilog and the database each add.
set synthesised [dict create]
set synth_counts [dict create]
set stream [open $::env(BASE_RESULTS)/1_2_yosys.v]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> master_name name]} {
    continue
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    continue
  }
  dict set synthesised [string trimleft $name \\] 1
  if {[$master isBlock]} {
    set kind SRAMs
  } elseif {[is_clock_gate $master]} {
    set kind "clock gates"
  } elseif {[$master isSequential]} {
    set kind flops
  } elseif {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
    set kind "buffers and delay cells"
  } elseif {[regexp {^sg13g2_tie} $master_name]} {
    set kind "tie cells"
  } else {
    set kind "other logic"
  }
  dict incr synth_counts $kind
}
close $stream
if {![dict size $synthesised]} {
  utl::error FLW 965 "No cell found in $::env(BASE_RESULTS)/1_2_yosys.v."
}
set synth_cells [dict size $synthesised]
if {[dict exists $synth_counts SRAMs]} {
  incr synth_cells -[dict get $synth_counts SRAMs]
}
puts "Synthesised netlist (base variant, 1_2_yosys.v): $synth_cells cells without the SRAMs"
foreach kind {flops "clock gates" "other logic" "buffers and delay cells" "tie cells"} {
  puts [format "  %-26s %7d" $kind [expr {[dict exists $synth_counts $kind] ? [dict get $synth_counts $kind] : 0}]]
}

# CELLS BEFORE THE ECO
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_RESULTS)/6_final.odb
set before [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set before [$inst getName] 1
  }
}
odb::dbDatabase_destroy $base_db

# ORIGIN OF EVERY CELL
# Prefixes of the resizer's repairs, the tree builder, the flow's port and scan buffers, the tie script,
# antenna repair, the ECO's own slew and clock buffers (flow/upsize_drivers.tcl), the scan-enable tree and the
# spare cells
set prefixes {
  hold "hold buffers"
  clkbuf "clock tree buffers" clkload "clock tree buffers" delaybuf "clock tree buffers"
  tie_ "tie cells"
  ANTENNA "antenna diodes"
  input "port buffers" output "port buffers" scan_port_buffer "port buffers"
  wire "timing and fanout repair buffers" fanout "timing and fanout repair buffers"
  load_slew "timing and fanout repair buffers" max_cap "timing and fanout repair buffers"
  max_length "timing and fanout repair buffers" rebuffer "timing and fanout repair buffers"
  split "timing and fanout repair buffers" clone "timing and fanout repair buffers"
  place "timing and fanout repair buffers"
  fdps_slew "timing and fanout repair buffers" fdps_clk "clock tree buffers"
  scan_en_tree "scan_en tree buffers"
  spare_ "spare cells and their ties"
}
set rows {
  "synthesised flops" "synthesised clock gates" "synthesised other logic" "timing and fanout repair buffers"
  "port buffers" "hold buffers" "tie cells" "clock tree buffers" "scan_en tree buffers" "antenna diodes"
  "spare cells and their ties" "ECO additions"
}
foreach row [concat $rows [list SRAMs "tap cells" "fill cells"]] {
  dict set cells $row 0
  dict set areas $row 0.0
}
set eco_kinds [dict create]
set unknown {}
set present [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  dict set present $name 1
  set plain [string map {\\ {}} $name]
  if {[$master isBlock]} {
    set row SRAMs
  } elseif {[$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]]} {
    set row "fill cells"
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set row "tap cells"
  } elseif {[dict exists $synthesised $plain]} {
    if {[is_clock_gate $master]} {
      set row "synthesised clock gates"
    } elseif {[$master isSequential]} {
      set row "synthesised flops"
    } else {
      set row "synthesised other logic"
    }
  } else {
    set row ""
    foreach {prefix origin} $prefixes {
      if {[string match $prefix* $name]} {
        set row $origin
        break
      }
    }
    if {$row eq ""} {
      lappend unknown $name
      continue
    }
    if {![dict exists $before $name]} {
      dict incr eco_kinds $row
      set row "ECO additions"
    }
  }
  dict incr cells $row
  dict set areas $row [expr {[dict get $areas $row] + [master_area $master]}]
}
if {[llength $unknown]} {
  utl::error FLW 966 "Cells of no known origin: [llength $unknown], such as [lrange $unknown 0 4]."
}
set removed 0
dict for {name flag} $before {
  if {![dict exists $present $name]} {
    incr removed
  }
}

# TABLE
puts "Cells of the final layout ($::env(FLOW_VARIANT)) by origin"
puts [format "  %-34s %7s %12s" origin cells "area um2"]
set total 0
set total_area 0.0
foreach row $rows {
  puts [format "  %-34s %7d %12.0f" $row [dict get $cells $row] [dict get $areas $row]]
  incr total [dict get $cells $row]
  set total_area [expr {$total_area + [dict get $areas $row]}]
}
puts [format "  %-34s %7d %12.0f" "standard cells, no fill or tap" $total $total_area]
foreach row {SRAMs "tap cells" "fill cells"} {
  puts [format "  %-34s %7d %12.0f" $row [dict get $cells $row] [dict get $areas $row]]
}
puts "ECO additions by kind: [join [lmap {kind count} $eco_kinds {format "%s %d" $kind $count}] {, }]"
puts "Cells of the base variant's final layout, fill aside, that the ECO removed: $removed"
