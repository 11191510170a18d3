# SUPPLY CONNECTIVITY
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# MACRO SUPPLY PINS
# Every shape of every macro supply pin must carry a via of the grid up from the shape's own layer (on the
# SRAMs, Metal4 to the macro grid's Metal5 straps). The Metal1 rails and the TopMetal1 straps of the same nets
# do not reach these pins, so a net with special wires is not enough.

# The pin's shapes in the block's coordinates, as {layer x1 y1 x2 y2}
proc fdps_pin_shapes {inst mterm} {
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set w [[$inst getMaster] getWidth]
  set h [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set ax [$box xMin]
      set ay [$box yMin]
      set bx [$box xMax]
      set by [$box yMax]
      switch $orient {
        R0 { set rect [list [expr {$x0 + $ax}] [expr {$y0 + $ay}] [expr {$x0 + $bx}] [expr {$y0 + $by}]] }
        MX { set rect [list [expr {$x0 + $ax}] [expr {$y0 + $h - $by}] [expr {$x0 + $bx}] [expr {$y0 + $h - $ay}]] }
        MY { set rect [list [expr {$x0 + $w - $bx}] [expr {$y0 + $ay}] [expr {$x0 + $w - $ax}] [expr {$y0 + $by}]] }
        R180 { set rect [list [expr {$x0 + $w - $bx}] [expr {$y0 + $h - $by}] [expr {$x0 + $w - $ax}] [expr {$y0 + $h - $ay}]] }
        default {
          utl::error FLW 937 "Macro [$inst getName] has orientation $orient, which the supply pin check does not handle."
        }
      }
      lappend shapes [list [[$box getTechLayer] getName] {*}$rect]
    }
  }
  return $shapes
}

# The net's vias, as {bottom_layer x1 y1 x2 y2}
proc fdps_net_vias {net} {
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lappend vias [list [[$via getBottomLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $vias
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net_vias [dict create]
set checked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pin "[$inst getName]/[$mterm getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 930 "Supply pin $pin has no net."
    }
    set name [$net getName]
    if {![dict exists $net_vias $name]} {
      dict set net_vias $name [fdps_net_vias $net]
    }
    set shapes [fdps_pin_shapes $inst $mterm]
    if {![llength $shapes]} {
      utl::error FLW 930 "Supply pin $pin has no shapes."
    }
    set missed 0
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      set found 0
      foreach via [dict get $net_vias $name] {
        lassign $via bottom vx1 vy1 vx2 vy2
        if {$bottom eq $layer && $vx1 < $x2 && $vx2 > $x1 && $vy1 < $y2 && $vy2 > $y1} {
          set found 1
          break
        }
      }
      if {!$found} {
        incr missed
        if {$missed == 1} {
          set first [format "%s (%.3f %.3f) (%.3f %.3f)" $layer {*}[lmap c [list $x1 $y1 $x2 $y2] {expr {double($c) / $dbu}}]]
        }
      }
    }
    if {$missed} {
      utl::error FLW 930 "Supply pin $pin is not on the grid: $missed of [llength $shapes] shapes carry no via of net $name, the first at $first."
    }
    incr checked [llength $shapes]
  }
}
utl::info FLW 938 "Each of $checked macro supply pin shapes carries a via of the grid."
