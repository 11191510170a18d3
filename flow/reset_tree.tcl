# repair_design builds the reset's fanout tree from the smallest buffers. Their chains took 4.5 ns from the
# synchroniser to the last RESET_B pin at the slow corner, and recovery failed by 0.5 ns at global route.
# Every buffer of the tree, from the synchroniser through the test bypass multiplexer, becomes a buf_8.
set frontier [get_pins -of_objects [get_cells u_reset_sync.second_stage*] -filter "direction==output"]
set reset_buffers {}
while {[llength $frontier]} {
  set next {}
  foreach pin $frontier {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_buf_* $master]} {
        lappend reset_buffers $cell
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_mux2_* $master]} {
        lappend next [get_pins -of_objects $cell -filter "direction==output"]
      }
    }
  }
  set frontier $next
}
if {![llength $reset_buffers]} {
  utl::error FLW 981 "No buffer found behind the reset synchroniser."
}
foreach cell $reset_buffers {
  replace_cell $cell sg13g2_buf_8
}
utl::info FLW 980 "Reset tree buffers set to sg13g2_buf_8: [llength $reset_buffers]."
