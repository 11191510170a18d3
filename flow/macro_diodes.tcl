# ANTENNA DIODES AT THE SRAMS' EDGES
# check_antennas sees only the antenna values in an SRAM's LEF, not the metal and gates inside it, so a net
# across an SRAM's edge can break the kit's antenna rule in the GDS while check_antennas passes it. Each SRAM
# input therefore gets an sg13g2_antennanp beside it, and so does each gate that an SRAM output drives. Each
# pin that has no diode on its net within FDPS_MACRO_DIODE_REACH um gets one, so the step can run again after
# an edit (the timing ECO runs it after its repairs, for pins that a new buffer took onto a new net). The new
# diodes are placed just outside the SRAM's edge nearest the pin, or on the gate, and legalised by the caller's
# detailed_placement.
set ::fdps_macro_diode_master sg13g2_antennanp
set ::fdps_macro_diode_reach 50.0

# The pins to protect: {iterm kind} for each SRAM input (kind macro) and each gate input on an SRAM output's
# net (kind sink)
proc fdps_macro_diode_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins [list $iterm macro]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set master [[$sink getInst] getMaster]
          if {[$sink isInputSignal] && ![$master isBlock] && [$master getName] ne $::fdps_macro_diode_master} {
            lappend pins [list $sink sink]
          }
        }
      }
    }
  }
  return $pins
}

# Distance in um from the pin to the nearest diode on its net, or -1 where the net has none
proc fdps_nearest_diode {iterm} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$iterm getAvgXY] found x y
  set best -1
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] ne $::fdps_macro_diode_master} {
      continue
    }
    lassign [[$other getInst] getLocation] diode_x diode_y
    set distance [expr {(abs($diode_x - $x) + abs($diode_y - $y)) / double($dbu)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# A diode for each pin without one within reach; returns how many were made
proc fdps_place_macro_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $::fdps_macro_diode_master]
  if {$master eq "NULL"} {
    utl::error FLW 915 "No master $::fdps_macro_diode_master."
  }
  set height [$master getHeight]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set made 0
  set index 0
  foreach entry [fdps_macro_diode_pins] {
    lassign $entry iterm kind
    set distance [fdps_nearest_diode $iterm]
    if {$distance >= 0 && $distance <= $::fdps_macro_diode_reach} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$kind eq "macro"} {
      # Just outside the SRAM's edge nearest the pin, beyond its halo
      set box [[$iterm getInst] getBBox]
      set gaps [dict create \
        left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
        bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
      set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
      switch $side {
        left   { set x [expr {[$box xMin] - $halo - [$master getWidth]}] }
        right  { set x [expr {[$box xMax] + $halo}] }
        bottom { set y [expr {[$box yMin] - $halo - $height}] }
        top    { set y [expr {[$box yMax] + $halo}] }
      }
    }
    while {[$block findInst "fdps_macro_diode_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "fdps_macro_diode_$index"]
    $diode setLocation [expr {max(0, $x)}] [expr {max(0, $y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr made
  }
  utl::info FLW 916 "SRAM edge diodes: $made new."
  return $made
}

# Each pin's distance to its nearest diode once legalised; FLW 918 where a pin has none within reach
proc fdps_report_macro_diodes {} {
  set pins 0
  set worst 0.0
  set missing 0
  foreach entry [fdps_macro_diode_pins] {
    lassign $entry iterm kind
    incr pins
    set distance [fdps_nearest_diode $iterm]
    if {$distance < 0 || $distance > $::fdps_macro_diode_reach} {
      incr missing
      utl::warn FLW 918 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($kind) has no diode within\
        $::fdps_macro_diode_reach um (nearest: $distance um)."
    } elseif {$distance > $worst} {
      set worst $distance
    }
  }
  utl::info FLW 917 "SRAM edge diodes: $pins pins, $missing without a diode within $::fdps_macro_diode_reach um,\
    the farthest diode within reach at [format %.1f $worst] um."
  return $missing
}
