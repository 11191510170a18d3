# One session of the timing read-back, set by CHECK_ROLE: "block" times the routed block flat on its SPEF,
# "top" times the block's LEF and Liberty as the one instance of a top. Each writes the worst setup and hold
# slack of every port to CHECK_OUT.
proc ns {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

proc worst_slack {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [ns $worst]}]
}

set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set out [open $::env(CHECK_OUT) w]

if {$::env(CHECK_ROLE) eq "block"} {
  # BLOCK, FLAT
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
  read_db $::env(CHECK_ODB)
  read_spef $views/fdps_$corner.spef
  read_sdc $views/fdps_func.sdc
  report_worst_slack -max
  report_worst_slack -min

  # Clock arrival at the reference register of the port budgets
  set channel [open $views/fdps_func.sdc]
  set references [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $channel]]
  close $channel
  foreach name [lsort -unique [lmap reference $references { lindex [regexp -inline {\{([^\}]*)\}} $reference] 1 }]] {
    set vertex [lindex [[get_pins $name] vertices] 0]
    foreach side {max min} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      puts $out "reference\t$name\t$side\t[ns [$path arrival]]"
    }
  }
} else {
  # ONE-INSTANCE TOP
  read_lef $::env(CHECK_TECH_LEF)
  read_lef $views/fdps.lef
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
  read_liberty $views/fdps_$corner.lib
  read_verilog $::env(CHECK_TOP_VERILOG)
  link_design fdps_top
  read_sdc $::env(CHECK_TOP_SDC)

  # Arcs of the model at each of its pins, wires left out
  set arcs [dict create]
  foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_fdps]]] {
    dict incr arcs [get_full_name [[$edge from] pin]]
    dict incr arcs [get_full_name [[$edge to] pin]]
  }
  foreach pin [get_pins u_fdps/*] {
    set name [get_full_name $pin]
    puts $out "arcs\t[get_property $pin lib_pin_name]\t[expr {[dict exists $arcs $name] ? [dict get $arcs $name] : 0}]"
  }
}

foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  puts $out "slack\t$name\t[worst_slack $port max]\t[worst_slack $port min]"
}
close $out
