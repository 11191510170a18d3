# Stronger drivers for heavily loaded nets, sourced by the timing ECO before repair_design.
#
# Run 15's final layout missed the capacitance limit (0.3 pF at the slow corner) on two sg13g2_buf_1 outputs,
# place13258/X and place12505/X, each driving one load over about 790 um of wire around the east macros. The
# net of the first carried 185 fF of wire on the base layout, 221 fF after ECO round 1 and 283 fF after round
# 2: each round routes a touched net again, and the detour grew. repair_design, with a 30% margin, left
# both (why was not found). This step reads the load that the extraction gives each buffer and inverter
# output (slow corner) and gives every one loaded to more than 60% of its Liberty limit the drive of four,
# whose limit is 1.2 pF. On run 15's layout after round 1 this takes 155 drivers (101 of drive 1), among
# them both that missed: place12505/X at 264.5 fF and place13258/X at 249.2 fF; repair_design had left 62
# outputs over 70% of their limit there.
#
# Only buffers and inverters of drive 1 and 2 are swapped: the drive of four keeps the function, so only the
# load on the net upstream changes, and repair_design and timing repair run after this step. Scan flops of
# drive 1 get the drive of two, whose clock pin loads the tree as much: registers at the macro pins drive
# nets across the rows that no other step takes (run 19: 286.8 fF of 300 at a BIST read-back register; trial
# t28 swapped 84 on run 18's layout and left every output under 83% of its limit).

#
# With logic set (the drivers-only round), logic gates of drive 1 that have a drive of two in the library get
# it on the same rule. repair_design judges a net on its placement estimate, which around the macros can be
# half of the route: run 20's final layout left a sg13g2_mux2_1 of the BIST read-back, _41386_/X, at 241 fF
# of 300 (80.4%), whose net the placement estimate gave 132 fF. Trial t29 on that layout swapped 11 gates,
# it among them (10 mux2, 1 nand2), and two buffers.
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

# A buffer at each weak driver of a long net, and before each macro input at the end of one, sourced by the
# timing ECO after the step above.
#
# The base layout of runs 15 and 16 (the same layout) has sg13g2_o21ai_1 gates in the band that drive address
# registers by the macros over about 500 um: 0.19 to 0.23 pF extracted, slew 3.4 to 4.1 ns against 2.507 at
# the slow corner. In ECO round 1 repair_design buffered such nets with a repeater by the loads (_56679_ at
# 1524, 576 um drove wire15395 at 1681, 308, slew 3.20 ns), so the gate still drove most of the wire; why it
# placed them there was not found. After both rounds run 16 kept 6 pins over: four on two such nets (2.571 ns
# at worst) and two SRAM data inputs at the end of 0.14 to 0.26 pF of wire (B_DIN[17] of bank 3 set 0, 0.622
# ns against the macro's 0.595). This step reads the slew that the extraction gives each pin at the slow
# corner. Where a pin is over 80% of its limit, a sg13g2_buf_4 goes at the driver of its net if that driver
# is a logic gate, so that the gate drives only a stub, and otherwise, for a macro input, just before the
# input, so that the long wire ends on a cell input, whose limit is 2.507 ns. Buffers and inverters of drive
# 1 and 2 are left to the step above. Repair runs after this step.
proc fdps_buffer_slow_drivers {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 200000 -scenes $corner -digits 4
  set report [sta::redirect_string_end]
  set after_driver [dict create]
  set before_load [dict create]
  set listed 0
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line]
        || [string match "---*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)(\s+\((VIOLATED|MET)\))?$} $line -> pin limit slew slack]} {
      utl::error FLW 983 "buffer_slow_drivers: unparsed line of report_check_types: '$line'"
    }
    incr listed
    set last_slack $slack
    if {[string first "/" $pin] < 0 || $limit <= 0 || $slew <= 0.8 * $limit} {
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
    set driver_master [[$driver_inst getMaster] getName]
    set weak_logic [expr {![regexp {^sg13g2_(buf|inv)_} $driver_master] && ![$driver_inst isBlock]}]
    set load_inst [sta::sta_to_db_inst [$sta_pin instance]]
    if {$weak_logic} {
      dict set after_driver [$db_net getName] [list $sta_net $driver_inst "$pin $slew ns against $limit"]
    } elseif {[get_property $sta_pin direction] eq "input" && [$load_inst isBlock]} {
      dict set before_load $pin [list $sta_pin $load_inst "$slew ns against $limit"]
    }
  }
  if {$listed == 0 || $last_slack <= 0.6} {
    utl::error FLW 985 "buffer_slow_drivers: the report ends short of a slack of 0.6 ns"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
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
    utl::info FLW 988 "buffer_slow_drivers: $pin, $why: sg13g2_buf_4 before it at ($x, $y)"
    insert_buffer -load_pins $sta_pin -buffer_cell sg13g2_buf_4 -location [list $x $y] -buffer_name fdps_slew \
      -net_name fdps_slew_net
    incr count
  }
  utl::info FLW 987 "buffer_slow_drivers: $listed pins read at $corner; $count buffers inserted."
  return $count
}

# A clock buffer next to clock pins whose slew is near the sign-off bar, sourced by the timing ECO after the
# steps above.
#
# The sign-off command holds every clock pin to 150 ps of slew at the typical corner. The tree of runs 15 to 17
# (the same base layout) hangs two BIST read-back registers of bank pair 2, bist_b_data[27] and [28], on
# clknet_6_63_0_clk_core_regs, a net of about 760 um from a sg13g2_buf_16 at (1499, 1026) to three leaf
# buffers and the two registers at x = 1641 to 1843 um. Their clock pins read 138.9 ps on the base layout.
# Each ECO round routes again every net of a resized cell, clock nets too, and the route that the net then gets
# decides the slew: 124.9 ps in run 16 and 151.7 ps in a trial of run 17's ECO, over the bar. This step
# reads the slew that the extraction gives each clock pin of a register, clock gate or macro at the typical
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
