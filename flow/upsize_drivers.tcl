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
# load on the net upstream changes, and repair_design and timing repair run after this step.

proc fdps_upsize_drivers {corner} {
  # Liberty limits at the slow corner, pF (sg13g2_stdcell_slow_1p08V_125C)
  set swaps {
    sg13g2_buf_1 {0.3 sg13g2_buf_4}
    sg13g2_buf_2 {0.6 sg13g2_buf_4}
    sg13g2_inv_1 {0.3 sg13g2_inv_4}
    sg13g2_inv_2 {0.6 sg13g2_inv_4}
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
