# Flops are swapped for their scan twins before the power grid, because scan_replace crashes on IHP once the grid
# exists. SCD stays open until the chains are stitched after global placement.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set twins [dict values [dict create {*}$::env(SCAN_TWINS)]]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twins} {
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
  }
}
puts "Scan flops: $swapped"
if {!$swapped} {
  utl::error FLW 940 "No flop was swapped for a scan flop."
}
