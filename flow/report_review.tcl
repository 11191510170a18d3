source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# One corner a session, because with both corners loaded a pin's arrival property is the later of the two,
# and the fast corner then reads the slow corner's clock arrivals.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 960 "The review report needs one corner a session, not '$corner'."
}

# PARASITICS
if {[env_var_exists_and_non_empty REVIEW_SPEF_DIR]} {
  set spef $::env(REVIEW_SPEF_DIR)/[dict get $::env(REVIEW_SPEFS) $corner]
} else {
  set spef $::env(RESULTS_DIR)/6_final.spef
}
read_spef $spef
set_propagated_clock [all_clocks]
puts "Review report, $corner corner, parasitics from $spef"
report_parasitic_annotation

set macros [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
set dout_pins [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]
set macro_clock_pins [get_pins -of_objects $macros -filter "direction == input && is_clock == 1"]
set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ne $::env(SRAM_MASTER)} {
    dict set registers [get_full_name $cell] $pin
  }
}
set register_clock_pins [dict values $registers]

# Late arrival of the rising edge, with the SDC's derates; pins that the clock does not reach are left out
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    utl::error FLW 961 "No clock arrival on [llength $pins] sink pins."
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

# CLOCK ARRIVALS
puts "Clock arrival of clk_core, $corner corner, late rising edge in ns"
puts [format "  %-18s %6s %6s %8s %8s %8s %8s" sinks pins timed min mean max spread]
set register_mean [arrival_row registers $register_clock_pins]
arrival_row "SRAM clock pins" $macro_clock_pins

# Registers that the stream and BIST ports' input paths end at and output paths start at
set port_registers [dict create]
set input_ports [get_ports {s_axis_* m_axis_* bist_*} -filter "direction == input"]
set output_ports [get_ports {s_axis_* m_axis_* bist_*} -filter "direction == output"]
set port_pins {}
foreach path [find_timing_paths -from $input_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to $output_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path startpoint]
}
foreach pin $port_pins {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] && [dict exists $registers [get_full_name $cell]]} {
    dict set port_registers [get_full_name $cell] [dict get $registers [get_full_name $cell]]
  }
}
set port_clock_pins [dict values $port_registers]
set offsets [lsort -real [lmap arrival [arrivals $port_clock_pins] {expr {$arrival - $register_mean}}]]
puts [format "  port registers: %d, arrival against the register mean %+.3f to %+.3f ns" \
  [llength $port_clock_pins] [lindex $offsets 0] [lindex $offsets end]]

# SRAM PIN NETS
# Lengths are the centre lines of the detailed routes. A net's load holds its pins and the wire of the
# parasitics read.
if {$corner eq "slow"} {
  set scene [sta::find_scene $corner]

  # Routed length of a net in microns, from its detailed route
  proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 962 "Net [$net getName] has no detailed route."
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set previous {}
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous]} {
          incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      }
    }
    return [ord::dbu_to_microns $length]
  }

  # True for a net that a tie cell drives
  proc tied {net} {
    set ties [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $ties} {
        return 1
      }
    }
    return 0
  }

  # Pin position in microns
  proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  puts "SRAM pin nets, the longest of each macro and pin group but tied pins, slow corner"
  puts [format "  %-14s %-7s %-14s %9s %9s %9s  %s" macro group pin "length" "load fF" "dist um" "other end"]
  set macro_names [dict create]
  foreach macro $macros {
    dict set macro_names [get_full_name $macro] $macro
  }
  foreach name [lsort -dictionary [dict keys $macro_names]] {
    set macro [dict get $macro_names $name]
    regexp {g_bank\[(\d+)\].*g_set\[(\d+)\]} $name -> bank set
    foreach {group direction pattern} {A_DOUT output A_DOUT* B_DOUT output B_DOUT* A input A_* B input B_* BIST input *_BIST_*} {
      set longest ""
      set longest_length -1
      foreach pin [get_pins -of_objects $macro -filter "direction == $direction && is_clock == 0"] {
        set pin_name [get_property $pin lib_pin_name]
        if {![string match $pattern $pin_name] || ($group ne "BIST" && [string match *_BIST_* $pin_name])} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [tied $net]} {
          continue
        }
        set length [routed_length [sta::sta_to_db_net $net]]
        if {$length > $longest_length} {
          set longest $pin
          set longest_length $length
        }
      }
      if {$longest eq ""} {
        utl::error FLW 963 "No $group net on $name."
      }

      # Farthest pin at the other end: the register or cell that the output drives, or the input's driver
      set net [get_nets -of_objects $longest]
      set macro_iterm [sta::sta_to_db_pin $longest]
      lassign [pin_xy $macro_iterm] x y
      set distance -1
      set other ""
      foreach iterm [[sta::sta_to_db_net $net] getITerms] {
        if {$iterm eq $macro_iterm || [[[$iterm getInst] getMaster] isBlock]} {
          continue
        }
        if {$direction eq "output" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
          lassign [pin_xy $iterm] other_x other_y
          set span [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$span > $distance} {
            set distance $span
            set other "[string map {\\ {}} [[$iterm getInst] getName]] ([[[$iterm getInst] getMaster] getName])"
          }
        }
      }
      if {$other eq ""} {
        set other "other macros or ports only"
      }
      set load [expr {[$net capacitance $scene max] * 1e15}]
      puts [format "  %-14s %-7s %-14s %9.1f %9.1f %9.1f  %s" "bank $bank set $set" $group \
        [get_property $longest lib_pin_name] $longest_length $load $distance $other]
    }
  }
}

# DR7 BIST READ-BACK
if {$corner eq "slow"} {
  puts "DR7 macro outputs to their registers, slow"
  report_checks -path_delay max -scenes slow -through $dout_pins -group_path_count 1 -format end -digits 3
  puts "DR7 read-back to bist_dout, slow"
  report_checks -path_delay max -scenes slow -to [get_ports {bist_dout_a[*] bist_dout_b[*]}] -group_path_count 1 -format end -digits 3
}

# DR8 HOLD AT THE MACRO INPUTS
puts "DR8 hold into macro inputs, $corner"
report_checks -path_delay min -scenes $corner -to $macro_inputs -group_path_count 3 -endpoint_path_count 1 -format end -digits 3

set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts "DR8 hold buffers in the layout: $hold_cells"

# DESIGN RULE MARGINS
# Standard-cell outputs ranked by the share of their limit that they use, not by slack, because the limits
# range from 0.3 pF on a buf_1 to 4.8 pF on a buf_16.
proc nearest_limits {check count} {
  sta::redirect_string_begin
  report_check_types $check -scenes $::corner -max_count 1000000 -digits 4 -no_line_splits
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)$} $line -> name limit value]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} {
      continue
    }
    if {[get_property [$pin instance] ref_name] eq $::env(SRAM_MASTER) || $limit <= 0} {
      continue
    }
    lappend rows [list $name $value $limit [expr {100.0 * $value / $limit}]]
  }
  if {![llength $rows]} {
    utl::error FLW 964 "No standard-cell output in the $check report."
  }
  return [lrange [lsort -real -decreasing -index 3 $rows] 0 [expr {$count - 1}]]
}

puts "Output pins nearest their capacitance limit, $corner corner"
puts [format "  %-72s %9s %9s %7s" pin "load fF" "limit fF" percent]
foreach row [nearest_limits -max_capacitance 10] {
  lassign $row name value limit percent
  puts [format "  %-72s %9.1f %9.1f %6.1f%%" $name [expr {$value * 1e3}] [expr {$limit * 1e3}] $percent]
}
puts "Output pins nearest their slew limit, $corner corner"
puts [format "  %-72s %9s %9s %7s" pin "slew ns" "limit ns" percent]
foreach row [nearest_limits -max_slew 10] {
  lassign $row name value limit percent
  puts [format "  %-72s %9.3f %9.3f %6.1f%%" $name $value $limit $percent]
}

# CAPTURE MODE
# OpenSTA takes no second mode into this session, so the function's constraints and parasitics are cleared and
# the capture SDC is read alone. Path and pin properties still point into the cleared timing graph (reading one
# aborts openroad), so this section reads the reports' text, and it must stay last.
sta::clear_sta
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/fdps_capture.sdc
set_propagated_clock [all_clocks]

# scan_en is timed only where the capture SDC leaves it free. Held by case analysis it has no path, and a
# figure of zero would pass for a result.
set held [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]]
if {$held in {0 1}} {
  utl::error FLW 1001 "constraints/fdps_capture.sdc holds scan_en at $held, so capture times none of its paths."
}

# Endpoint rows of a report from scan_en: pin, arrival and slack. The first argument picks the edge
# (-rise_from, -fall_from or -from for both).
proc scan_en_rows {from args} {
  sta::redirect_string_begin
  report_checks $from [get_ports scan_en] -format end -digits 4 -no_line_splits {*}$args
  set rows {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin arrival slack]} {
      lappend rows [list $pin $arrival $slack]
    }
  }
  if {![llength $rows]} {
    utl::error FLW 1002 "scan_en reaches no timed endpoint in capture."
  }
  return $rows
}

# Latest arrival at slow, earliest at fast, from the clock edge at the clk_core port
set side [expr {$corner eq "slow" ? "max" : "min"}]
set rows {}
foreach from {-rise_from -fall_from} {
  lappend rows {*}[scan_en_rows $from -path_delay $side -group_path_count 100000]
}
set order [expr {$side eq "max" ? "-decreasing" : "-increasing"}]
lassign [lindex [lsort -real $order -index 1 $rows] 0] extreme_pin extreme
set scan_enable_pins [llength [lsort -unique [lmap row $rows {lindex $row 0}]]]

sta::redirect_string_begin
report_checks -from [get_ports scan_en] -to [sta::find_pin $extreme_pin] -path_delay $side -digits 4
if {![regexp {(-?[0-9.]+) [v^] scan_en \(in\)} [sta::redirect_string_end] -> port_arrival]} {
  utl::error FLW 1003 "No arrival at the scan_en port on the path to $extreme_pin."
}

puts "Capture mode, scan_en to its $scan_enable_pins scan-enable pins, $corner corner"
puts [format "  %s arrival %.3f ns at %s, %.3f ns after the port" [expr {$side eq "max" ? "latest" : "earliest"}] \
  $extreme $extreme_pin [expr {$extreme - $port_arrival}]]
foreach {check side} {setup max hold min} {
  lassign [lindex [scan_en_rows -from -path_delay $side] 0] pin arrival slack
  puts [format "  worst %-5s slack %+.3f ns at %s" $check $slack $pin]
}
