# READ-DATA REGISTERS AT THE MACRO PINS
# Every A_DOUT and B_DOUT pin drives one register's D. Each register is placed in one of the two rows next to
# its macro's pin edge, under its pin, and held there through global placement, so that every read-data net
# stays a short stub. In run 14 the ECO still left one such net at 70.4 fF against the SRAM's 64 fF limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set placed 0

foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set box [$macro getBBox]
  set pins_down [expr {[$macro getOrient] eq "R0"}]

  # Registers by pin position
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      utl::error FLW 940 "[$macro getName]/[[$iterm getMTerm] getName] does not drive one register."
    }
    set pin_box [$iterm getBBox]
    lappend registers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[lindex $loads 0] getInst]]
  }
  set registers [lsort -integer -index 0 $registers]

  # The two rows nearest the pin edge
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_down && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {!$pins_down && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  set rows [lmap entry [lrange [lsort -integer -index 0 $rows] 0 1] {lindex $entry 1}]
  if {[llength $rows] != 2} {
    utl::error FLW 941 "No two rows next to the pins of [$macro getName]."
  }

  # Alternate rows, each packed from the west under its pins, then pushed back inside the row
  set shares [list {} {}]
  foreach entry $registers index [lsearch -all $registers *] {
    lset shares [expr {$index % 2}] end+1 $entry
  }
  foreach row $rows share $shares {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set places {}
    set next $origin
    foreach entry $share {
      lassign $entry pin_x inst
      set width [[$inst getMaster] getWidth]
      set x [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site) * $site}]
      set x [expr {max($x, $next)}]
      lappend places [list $inst $x $width]
      set next [expr {$x + $width}]
    }

    set limit [$row_box xMax]
    for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $places $index] inst x width
      set x [expr {min($x, $limit - $width)}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      set limit $x
      incr placed
    }
  }
}
utl::info FLW 942 "Placed $placed read-data registers at their macro pins."
