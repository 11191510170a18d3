# Timing ECO on the routed block. The repairs run on the sign-off command's own extraction of the routed
# block, one file a corner (ECO_SPEF_DIR), because the flow's estimates and its own extraction read setup
# 0.7 to 1.9 ns better than sign-off on run 07. Nets that the repairs make or change get placement estimates
# (run 09 left them with none, EST-0027, and a new buf_1 then drove 0.63 pF). Only nets whose pins changed
# are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# STATE BEFORE THE EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIRS ON EXTRACTED PARASITICS
remove_fillers
proc fdps_read_parasitics {} {
  estimate_parasitics -placement
  foreach {corner spef} $::env(ECO_SPEFS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$spef
  }
}
fdps_read_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns
# Stronger drivers for heavily loaded nets, a buffer at each weak driver of a long net, and a clock buffer
# before clock pins near the slew bar. An edit leaves
# the estimator inconsistent (EST-0104 in the next repair), so the parasitics are read again after it.
# Incremental global routing starts first: a net made before it gets no route guide, and the stubs that a
# trial of the buffer step made before it were left open (4 nets, routing check on run 16's layouts).
global_route -start_incremental
source $::env(PROJECT_DIR)/flow/upsize_drivers.tcl
if {[fdps_upsize_drivers slow] > 0} {
  fdps_read_parasitics
}
if {[fdps_buffer_slow_drivers slow] > 0} {
  fdps_read_parasitics
}
# The sign-off command's bar for clock pins: 150 ps of slew at the typical corner
if {[fdps_buffer_slow_clock_pins typ 0.150] > 0} {
  fdps_read_parasitics
}
repair_design_helper
repair_timing_helper -setup
# repair_design and the setup repair leave each net that they tried on the placement estimate, also where they
# changed nothing. In the second round of trial t21 that read the hold slack of an SRAM data input at the fast
# corner as +0.061 ns where the extraction gave -0.016 ns (a longer estimated wire, so a slower slew and a
# shorter hold time at the SRAM pin), and the hold repair passed it by; sign-off then failed it. The
# parasitics are therefore read again before the hold repair, so that nets left as they were take the
# extraction and only new or reconnected nets keep an estimate, and hold is read again after it and repaired
# again while a miss remains.
fdps_read_parasitics
repair_timing_helper -hold
proc fdps_hold_misses {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set misses 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    incr misses
  }
  return $misses
}
for {set pass 1} {1} {incr pass} {
  fdps_read_parasitics
  set misses [fdps_hold_misses]
  utl::info FLW 989 "ECO hold check $pass: $misses endpoints under the hold margin of $::env(HOLD_SLACK_MARGIN) ns\
    on the extraction, worst [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns."
  if {$misses == 0 || $pass == 3} {
    break
  }
  repair_timing_helper -hold
}
report_worst_slack -min
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
set nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 990 "ECO: $changed instances new, moved or resized; [dict size $nets] nets routed again."
global_route -end_incremental

# DETAILED ROUTE AND FILL
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1
# Antenna repair in rounds, as the flow's detailed routing stage does
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1
}
set rounds 1
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
