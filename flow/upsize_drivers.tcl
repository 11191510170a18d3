# Stronger drivers and buffers for nets that the sign-off command's extraction reads near their limits, sourced
# by the timing ECO (flow/eco.tcl). repair_design judges its violations on that extraction but repairs each net
# on its placement estimate, which around the macros falls well short of the route, so these steps read the
# extraction themselves.
#
# fdps_upsize_drivers: every buffer or inverter of drive 1 or 2 whose extracted load is over 60% of its Liberty
# limit at the slow corner gets the drive of four (limit 1.2 pF), and every scan flop of drive 1 the drive of
# two (limit 600 fF, the same clock pin load). The function is kept, so only the load on the net upstream
# changes; repair_design and timing repair run after it. With logic set (the drivers-only round), logic gates of
# drive 1 that have a drive of two in the library get it on the same rule.
proc fdps_upsize_drivers {corner {logic 0}} {
  # Liberty limits at the slow corner, pF (sg13g2_stdcell_slow_1p08V_125C)
  set swaps {
    sg13g2_buf_1 {0.3 sg13g2_buf_4}
    sg13g2_buf_2 {0.6 sg13g2_buf_4}
    sg13g2_inv_1 {0.3 sg13g2_inv_4}
    sg13g2_inv_2 {0.6 sg13g2_inv_4}
    sg13g2_sdfrbpq_1 {0.3 sg13g2_sdfrbpq_2}
    sg13g2_sdfrbp_1 {0.3 sg13g2_sdfrbp_2}
  }
  if {$logic} {
    foreach gate {a21o a21oi and2 and3 and4 mux2 nand2 nand2b nor2 nor2b nor3 nor4 or2 or3 or4} {
      set weak [sta::find_liberty_cell sg13g2_${gate}_1]
      set strong [sta::find_liberty_cell sg13g2_${gate}_2]
      if {$weak eq "" || $strong eq ""} {
        utl::error FLW 999 "upsize_drivers: no sg13g2_${gate}_1 or sg13g2_${gate}_2 in the libraries"
      }
      # the limit is the one that the report prints for the pin
      dict set swaps sg13g2_${gate}_1 [list "" sg13g2_${gate}_2]
    }
  }
  # report_check_types lists output pins by capacitance slack, worst first. A candidate has less slack
  # than 40% of its limit, so at most 0.24 pF: the list must reach past 0.3 pF.
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 100000 -scenes $corner -digits 4
  set report [sta::redirect_string_end]
  set swapped 0
  set listed 0
  set last_slack -1
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "max capacitance*" $line] || [string match "Pin *" $line]
        || [string match "---*" $line]} {
      continue
    }
    # <pin> <limit> <cap> <slack> [(VIOLATED)|(MET)]
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)(\s+\((VIOLATED|MET)\))?$} $line -> pin limit cap slack]} {
      utl::error FLW 993 "upsize_drivers: unparsed line of report_check_types: '$line'"
    }
    set last_slack $slack
    incr listed
    if {[string first "/" $pin] < 0} {
      # a port of the block
      continue
    }
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      utl::error FLW 994 "upsize_drivers: no pin $pin"
    }
    set sta_inst [$sta_pin instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [[$inst getMaster] getName]
    if {![dict exists $swaps $master]} {
      continue
    }
    lassign [dict get $swaps $master] lib_limit stronger
    if {$lib_limit eq ""} {
      set lib_limit $limit
    }
    if {$cap <= 0.6 * $lib_limit} {
      continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    utl::info FLW 995 "upsize_drivers: $pin ($master) drives $cap pF against $lib_limit: $stronger"
    replace_cell $sta_inst $stronger
    incr swapped
  }
  if {$last_slack <= 0.3} {
    utl::error FLW 997 "upsize_drivers: the report ends at a slack of $last_slack pF, short of 0.3"
  }
  utl::info FLW 996 "upsize_drivers: $listed outputs read at $corner, down to a slack of $last_slack pF; $swapped drivers swapped."
  return $swapped
}

# fdps_buffer_slow_drivers: a stronger driver or a buffer for every signal net that the extraction reads over
# SHARE of a limit at the slow corner, after the step above, in every round: each output over SHARE of its
# capacitance limit, and each pin over SHARE of its slew limit. The driver of such a net, if it is a buffer or
# inverter below drive 16, gets the next drive (4, 8, 16); if it is a logic gate, a register or a buffer of
# drive 16, a sg13g2_buf_4 goes right after it, so that it drives only a stub and the buffer the wire. A macro
# input over SHARE of its slew limit gets a sg13g2_buf_4 just before it, so that the long wire ends on a cell
# input. SHARE lies under the target of 80%, since routing a net again in a later round can add to its load.
# Clock nets and nets driven by a port or a macro are left alone.
proc fdps_buffer_slow_drivers {corner share} {
  set stronger {
    sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
  }
  set after_driver [dict create]
  set resize [dict create]
  set before_load [dict create]
  set listed 0
  foreach {check quantity floor} {-max_slew slew 0.6 -max_capacitance capacitance 0.3} {
    sta::redirect_string_begin
    report_check_types $check -max_count 200000 -scenes $corner -digits 4
    set report [sta::redirect_string_end]
    set read 0
    set last_slack -1
    foreach line [split $report "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string match "max slew*" $line] || [string match "max capacitance*" $line]
          || [string match "Pin *" $line] || [string match "---*" $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)(\s+\((VIOLATED|MET)\))?$} $line -> pin limit value slack]} {
        utl::error FLW 983 "buffer_slow_drivers: unparsed line of report_check_types: '$line'"
      }
      incr read
      set last_slack $slack
      if {[string first "/" $pin] < 0 || $limit <= 0 || $value <= $share * $limit} {
        continue
      }
      set sta_pin [sta::find_pin $pin]
      if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        utl::error FLW 984 "buffer_slow_drivers: no pin $pin"
      }
      set sta_net [get_nets -of_objects $sta_pin]
      set db_net [sta::sta_to_db_net $sta_net]
      if {[$db_net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver ""
      foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        # driven by a port of the block
        continue
      }
      set driver_inst [$driver getInst]
      set why "$pin $quantity $value against $limit"
      set load_inst [sta::sta_to_db_inst [$sta_pin instance]]
      if {[get_property $sta_pin direction] eq "input" && [$load_inst isBlock]} {
        dict set before_load $pin [list $sta_pin $load_inst $why]
        continue
      }
      if {[$driver_inst isBlock] || [$driver_inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      set master [[$driver_inst getMaster] getName]
      if {[dict exists $stronger $master]} {
        set driver_pin [sta::find_pin [$driver getName]]
        if {$driver_pin eq "NULL" || $driver_pin eq ""} {
          utl::error FLW 904 "buffer_slow_drivers: no pin [$driver getName]"
        }
        dict set resize [$driver_inst getName] [list [$driver_pin instance] $master [dict get $stronger $master] $why]
      } else {
        dict set after_driver [$db_net getName] [list $sta_net $driver_inst $why]
      }
    }
    if {$read == 0 || $last_slack <= $floor} {
      utl::error FLW 985 "buffer_slow_drivers: the $quantity report ends short of a slack of $floor"
    }
    incr listed $read
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {name entry} $resize {
    lassign $entry sta_inst weak master why
    utl::info FLW 905 "buffer_slow_drivers: $name ($weak), $why: $master"
    replace_cell $sta_inst $master
    incr count
  }
  dict for {name entry} $after_driver {
    lassign $entry sta_net inst why
    set box [$inst getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    utl::info FLW 986 "buffer_slow_drivers: [$inst getName] ([[$inst getMaster] getName]) drives $name, $why: sg13g2_buf_4 after it at ($x, $y)"
    insert_buffer -net $sta_net -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name fdps_slew -net_name fdps_slew_net
    incr count
  }
  dict for {pin entry} $before_load {
    lassign $entry sta_pin inst why
    set db_iterm [sta::sta_to_db_pin $sta_pin]
    set box [$db_iterm getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    utl::info FLW 988 "buffer_slow_drivers: $why: sg13g2_buf_4 before it at ($x, $y)"
    insert_buffer -load_pins $sta_pin -buffer_cell sg13g2_buf_4 -location [list $x $y] -buffer_name fdps_slew \
      -net_name fdps_slew_net
    incr count
  }
  utl::info FLW 987 "buffer_slow_drivers: $listed pins read at $corner over [expr {round($share * 100)}]% of a limit;\
    [dict size $resize] drivers resized, [expr {$count - [dict size $resize]}] buffers inserted."
  return $count
}

# fdps_buffer_slow_clock_pins: the sign-off command holds every clock pin to 150 ps of slew at the typical
# corner, and each ECO round routes the clock nets of resized cells again, so the route decides that slew. This
# step reads the slew that the extraction gives each clock pin of a register, clock gate or macro at the typical
# corner. Where it is over 80% of the bar, the pins of that net go behind a new sg13g2_buf_8 at their centre,
# at most 8 to a buffer (the Liberty fanout limit), so that the long net ends on a buffer input. The buffer
# delays those registers' clock by about one buffer; timing repair runs after this step.
proc fdps_buffer_slow_clock_pins {corner bar_ns} {
  set scene [sta::find_scene $corner]
  if {$scene eq "NULL" || $scene eq ""} {
    utl::error FLW 979 "buffer_slow_clock_pins: no corner $corner"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow [dict create]
  set read 0
  set worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      # The tree's own buffers and inverters: their inputs are not clock pins of the design.
      if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 978 "buffer_slow_clock_pins: no pin [$iterm getName]"
      }
      set slew 0.0
      foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
          set value [string trim [$vertex slew_scenes_string $rf [list $scene] max 0 6]]
          if {![string is double -strict $value]} {
            utl::error FLW 977 "buffer_slow_clock_pins: no slew at $corner for [$iterm getName]: '$value'"
          }
          set slew [expr {max($slew, $value)}]
        }
      }
      incr read
      set worst [expr {max($worst, $slew)}]
      if {$slew > 0.8 * $bar_ns} {
        dict lappend slow [$net getName] [list $pin $iterm $slew]
      }
    }
  }
  if {$read == 0} {
    utl::error FLW 976 "buffer_slow_clock_pins: no clock pin read"
  }
  set count 0
  dict for {name entries} $slow {
    for {set first 0} {$first < [llength $entries]} {incr first 8} {
      set group [lrange $entries $first [expr {$first + 7}]]
      set pins {}
      set x 0.0
      set y 0.0
      set why {}
      foreach entry $group {
        lassign $entry pin iterm slew
        lappend pins $pin
        set box [$iterm getBBox]
        set x [expr {$x + double([$box xMin]) / $dbu}]
        set y [expr {$y + double([$box yMin]) / $dbu}]
        lappend why "[$iterm getName] [format %.4f $slew] ns"
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      utl::info FLW 975 "buffer_slow_clock_pins: $name, [join $why {, }] against $bar_ns: sg13g2_buf_8 before them at ([format %.2f $x], [format %.2f $y])"
      insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list $x $y] -buffer_name fdps_clk \
        -net_name fdps_clk_net
      # The new net is part of the tree.
      [[lindex $group 0 1] getNet] setSigType CLOCK
      incr count
    }
  }
  utl::info FLW 974 "buffer_slow_clock_pins: $read clock pins read at $corner, worst [format %.4f $worst] ns; $count buffers inserted."
  return $count
}

# fdps_upsize_slow_clock_buffers: the tree builder balances the tree on placement estimates, and inside each set
# gate's trees the segment buffers in the central band drive leaf buffers in the channels across the macro
# rows, on nets that the route gives about twice the estimated load. The registers and SRAMs on those leaves
# then come late. This step reads the slew that the extraction gives each sink of each clock net at CORNER.
# Where it is over LIMIT_NS on a net driven by a tree buffer below drive 16, the buffer gets the drive of 16.
# Fixed buffers (the corridor's trunk) are left alone.
proc fdps_upsize_slow_clock_buffers {corner limit_ns} {
  set scene [sta::find_scene $corner]
  if {$scene eq "NULL" || $scene eq ""} {
    utl::error FLW 906 "upsize_slow_clock_buffers: no corner $corner"
  }
  set read 0
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_(1|2|4|8)$} $master] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 907 "upsize_slow_clock_buffers: no pin [$iterm getName]"
      }
      foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
          set value [string trim [$vertex slew_scenes_string $rf [list $scene] max 0 6]]
          if {![string is double -strict $value]} {
            utl::error FLW 908 "upsize_slow_clock_buffers: no slew at $corner for [$iterm getName]: '$value'"
          }
          if {$value > $worst} {
            set worst $value
            set worst_pin [$iterm getName]
          }
        }
      }
      incr read
    }
    if {$worst <= $limit_ns} {
      continue
    }
    utl::info FLW 909 "upsize_slow_clock_buffers: [$inst getName] ($master) drives [$net getName],\
      $worst_pin [format %.4f $worst] ns against $limit_ns: sg13g2_buf_16"
    replace_cell [[sta::find_pin [$driver getName]] instance] sg13g2_buf_16
    incr count
  }
  if {$read == 0} {
    utl::error FLW 913 "upsize_slow_clock_buffers: no clock sink read"
  }
  utl::info FLW 914 "upsize_slow_clock_buffers: $read clock sinks read at $corner; $count tree buffers given the drive of 16."
  return $count
}
