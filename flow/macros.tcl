set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# FIND THE BANKS
# The bank comes from the instance path element named like a bank pair, the set from the one named like a set.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(?:pair|bank)[^0-9./]*(\d+)} $name -> bank] || ![regexp {set[^0-9./]*(\d+)} $name -> set]} {
    utl::error FLW 910 "Cannot tell bank and set of macro $name."
  }
  if {[dict exists $macros $bank,$set]} {
    utl::error FLW 911 "Macros [dict get $macros $bank,$set] and $name both map to bank $bank set $set."
  }
  dict set macros $bank,$set $name
}
if {[dict size $macros] != 8} {
  utl::error FLW 912 "Expected 8 macros of $::env(SRAM_MASTER), found [dict size $macros]."
}

# PLACE THE PAIRS
# Pairs 0 and 1 stand flush with the west core edge and pairs 2 and 3 with the east edge, pair 0 and 2 on top.
# Set 0 is R0 with its pins down, set 1 is MX with its pins up, and the two face each other across the channel.
set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

set east_x [expr {$core_east - $width}]
set top_set0_y [expr {$core_north - $height}]
set top_set1_y [expr {$core_north - 2 * $height - $channel}]
set bottom_set0_y [expr {$core_south + $height + $channel}]
set bottom_set1_y $core_south

set places [dict create \
  0,0 [list $core_west $top_set0_y R0]    0,1 [list $core_west $top_set1_y MX] \
  1,0 [list $core_west $bottom_set0_y R0] 1,1 [list $core_west $bottom_set1_y MX] \
  2,0 [list $east_x $top_set0_y R0]       2,1 [list $east_x $top_set1_y MX] \
  3,0 [list $east_x $bottom_set0_y R0]    3,1 [list $east_x $bottom_set1_y MX]]

dict for {key name} $macros {
  lassign [dict get $places $key] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
