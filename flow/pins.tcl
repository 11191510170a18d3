set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set macro_width [expr {[[[ord::get_db] findMaster $::env(SRAM_MASTER)] getWidth] / double($dbu)}]

# Bits of a port in ascending order, or the port itself
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $bterm_name -> base index] && $base eq $name} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 901 "Port $name not found."
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spread pins evenly from x0 to x1 (um) along the north or south edge
proc place_row {ports edge x0 x1} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set names [concat {*}[lmap port $ports {port_bits $port}]]
  set pitch [expr {($x1 - $x0) / [llength $names]}]
  set y [expr {$edge eq "north" ? [$die yMax] / double($dbu) : [$die yMin] / double($dbu)}]
  set x [expr {$x0 + $pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $names
}

# CENTRAL BAND
# Pins stay between the macro columns because the macros block Metal1 to Metal4 up to the core edges.
set band_west [expr {[$core xMin] / double($dbu) + $macro_width + $::env(MACRO_HALO)}]
set band_east [expr {[$core xMax] / double($dbu) - $macro_width - $::env(MACRO_HALO)}]
set band_middle [expr {($band_west + $band_east) / 2.0}]

# NORTH EDGE
set input_stream {s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}
set output_stream {m_axis_tdata m_axis_tlast m_axis_tvalid m_axis_tready}
set north [place_row $input_stream north $band_west $band_middle]
lappend north {*}[place_row $output_stream north $band_middle $band_east]

# SOUTH EDGE
set south_ports {
  rst_n test_mode scan_en scan_in scan_out
  bist_en bist_sel
  bist_a_addr bist_a_din bist_a_bm bist_a_men bist_a_wen bist_a_ren
  bist_b_addr bist_b_din bist_b_bm bist_b_men bist_b_wen bist_b_ren
  bist_dout_a bist_dout_b
}
set south [place_row $south_ports south $band_west $band_east]

# WEST EDGE
# The clock enters at mid-height, where the row corridor between the west bank pairs holds the tree's trunk.
set clock_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
place_pin -pin_name clk_core -layer Metal3 -location [list [expr {[$die xMin] / double($dbu)}] $clock_y] \
  -pin_size {1.0 0.2} -force_to_die_boundary

# PIN ORDER FOR THE NORTH NEIGHBOUR
set out [open $::env(RESULTS_DIR)/fdps_north_pins.csv w]
puts $out "pin,layer,x_um,y_um"
foreach name $north {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [$pin getBBox]
  puts $out [format "%s,Metal4,%.3f,%.3f" $name \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu)}]]
}
close $out

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    utl::error FLW 902 "Port [$bterm getName] has no pin."
  }
}
