# ANTENNA DIODES AROUND REPAIR_DESIGN
# The diode's pin is an input in the Liberty, so repair_design counts diodes toward the fanout limit of 8,
# which the sign-off command does not, and splits such nets behind a buffer (0.730 ns on release 1.0's worst
# path). In the timing ECO the diodes are taken off their nets for repair_design and put back after it, each on the net that
# now reaches the input pin nearest to it on its old net, which is the pin that it was placed to protect.
proc fdps_detach_diodes {} {
  set ::fdps_detached_diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set diode [$inst findITerm A]
    set net [$diode getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$diode getAvgXY] found x y
    set nearest "NULL"
    set best 1e18
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      lassign [$iterm getAvgXY] found_pin pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $iterm
      }
    }
    lappend ::fdps_detached_diodes [list $diode [$net getName] $nearest]
    $diode disconnect
  }
  utl::info FLW 944 "Antenna diodes taken off their nets for repair_design: [llength $::fdps_detached_diodes]."
}

proc fdps_attach_diodes {} {
  set moved 0
  foreach entry $::fdps_detached_diodes {
    lassign $entry diode name nearest
    set net [[ord::get_db_block] findNet $name]
    if {$nearest ne "NULL" && [$nearest getNet] ne "NULL" && [$nearest getNet] ne $net} {
      set net [$nearest getNet]
      incr moved
    }
    if {$net eq "NULL"} {
      utl::error FLW 946 "Net $name of antenna diode [[$diode getInst] getName] is gone after repair_design."
    }
    $diode connect $net
  }
  utl::info FLW 945 "Antenna diodes put back: [llength $::fdps_detached_diodes], $moved of them on a net that\
    repair_design made."
  set ::fdps_detached_diodes {}
}
