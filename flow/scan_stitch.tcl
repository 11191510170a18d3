set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set buffer_master [$db findMaster sg13g2_buf_2]

# Buffer at a scan port, placed on its pin and legalised later. Returns the buffer.
proc port_buffer {bterm master} {
  set block [ord::get_db_block]
  set name "scan_port_buffer_[string map {[ _ ] {}} [$bterm getName]]"
  set buffer [odb::dbInst_create $block $master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Take a scan output off its constant driver, and remove the tie cell and any port buffer left driving nothing
proc detach_constant {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    set upstream "NULL"
    if {[string match *buf* $master]} {
      set upstream [[$driver findITerm A] getNet]
    } elseif {![string match *tie* $master]} {
      utl::error FLW 951 "[$bterm getName] is driven by [$driver getName] ($master), not by a constant."
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# SCAN FLOPS
set twins [dict values [dict create {*}$::env(SCAN_TWINS)]]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twins} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 950 "Only [llength $flops] scan flops for $chains chains."
}

# ORDER BY LOCATION
# Equal vertical stripes west to east. Each chain climbs the west half of its stripe and comes back down the
# east half, so that both of its ends lie near the scan pins on the south edge. Bands of five rows are walked
# in alternate directions.
set band [expr {round(5 * 3.78 * $dbu)}]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set members {}
  foreach part [list [lrange $stripe 0 $half-1] [lrange $stripe $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop x y inst
      set row [expr {$direction * ($y / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lappend members {*}[lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $flop 2}]
  }

  # A chain never ends on a reset synchroniser flop, so scan_out never shows its first stage.
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [string match $::env(SCAN_SYNC_PATTERN) [[lindex $members $last] getName]]} {
    incr last -1
  }
  if {$last != [llength $members] - 1} {
    set members [concat [lrange $members 0 $last-1] [lrange $members $last+1 end] [list [lindex $members $last]]]
  }
  lappend order $members
}

# STITCH
set chain 0
foreach members $order {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [port_buffer $port $buffer_master]
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm X] connect $net

  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[string map {. _ / _ [ _ ] _} [$inst getName]]"]
      $q connect $net
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  detach_constant $port
  set buffer [port_buffer $port $buffer_master]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm X] connect $port_net
  $port connect $port_net
  puts "Scan chain $chain: [llength $members] flops, last [[lindex $members end] getName]"
  incr chain
}
