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
# Each net's pins as read from the extraction. A net whose pins differ later, or that is new, is left out of
# the extraction and estimated on its own: the extraction still holds its old connections (in trial t22 a
# buffer that the repair had left driving 2 of its 8 loads read its old 45 fF net, so the slew at an SRAM
# byte-mask input read 0.13 ns where the new net gave 0.06, the SRAM's hold time read 0.08 ns short, and the
# hold repair passed by a miss of 0.058 ns). A net gone from the database is left out of the copy too.
proc fdps_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set ::fdps_extracted_nets [dict create]
foreach net [$block getNets] {
  dict set ::fdps_extracted_nets [$net getName] [fdps_net_pins $net]
}
proc fdps_read_parasitics {} {
  set now [dict create]
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    dict set now $name 1
    if {![dict exists $::fdps_extracted_nets $name] || [dict get $::fdps_extracted_nets $name] ne [fdps_net_pins $net]} {
      lappend changed $name
    }
  }
  set gone 0
  dict for {name pins} $::fdps_extracted_nets {
    if {![dict exists $now $name]} {
      lappend changed $name
      incr gone
    }
  }
  estimate_parasitics -placement
  set list $::env(RESULTS_DIR)/eco_estimated_nets.txt
  set file [open $list w]
  puts $file [join $changed "\n"]
  close $file
  foreach {corner spef} $::env(ECO_SPEFS) {
    set kept $::env(RESULTS_DIR)/eco_kept_$spef
    exec python3 $::env(PROJECT_DIR)/flow/spef_keep.py $list $::env(ECO_SPEF_DIR)/$spef $kept >@ stdout
    read_spef -corner $corner $kept
  }
  # read_spef drops the estimate of every net that its file leaves out, so those nets read with no wire until
  # each is estimated again (run 19 read hold misses of up to 0.110 ns there that sign-off did not see).
  set estimated 0
  foreach name $changed {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
      incr estimated
    }
  }
  sta::delays_invalid
  utl::info FLW 991 "ECO parasitics: $estimated nets new or reconnected take the placement estimate and\
    $gone are gone; the other [expr {[dict size $now] - [llength $changed] + $gone}] take the extraction."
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
if {[fdps_upsize_drivers slow [expr {$::env(ECO_STEPS) eq "drivers"}]] > 0} {
  fdps_read_parasitics
}
# Every round then takes each net that its extraction reads over 70% of a capacitance or slew limit, which is
# repair_design's margin: repair_design repairs on the placement estimate and leaves such nets where the route
# runs around the macros.
# ECO_STEPS = drivers: the last round, on the extraction of a layout that the full rounds left. It takes only
# these two steps, with logic gates of drive 1 given the drive of two, and repairs hold to the margin, so that
# the only nets whose load only the estimate knows are those of these steps' buffers and of a few hold buffers.
if {[fdps_buffer_slow_drivers slow 0.7] > 0} {
  fdps_read_parasitics
}
if {$::env(ECO_STEPS) eq "drivers"} {
  utl::info FLW 988 "ECO: drivers only"
} else {
# The sign-off command's bar for clock pins: 150 ps of slew at the typical corner
if {[fdps_buffer_slow_clock_pins typ 0.150] > 0} {
  fdps_read_parasitics
}
# Tree buffers whose nets are slow at a sink get the drive of 16 (flow/upsize_drivers.tcl); the
# repairs that follow see the new clock arrivals.
if {[fdps_upsize_slow_clock_buffers slow 0.3] > 0} {
  fdps_read_parasitics
}
# The nets that lose a diode differ from the extraction, so repair_design judges them on the placement
# estimate; once the diodes are back they take the extraction again.
source $::env(FLOW_DIR)/diodes.tcl
fdps_detach_diodes
fdps_read_parasitics
repair_design_helper
fdps_attach_diodes
fdps_read_parasitics
# repair_design's own buffers drive nets that only the estimate knows, and the estimate is short where a net
# runs around the macros: in run 18's second round repair_design put a sg13g2_buf_1 (fanout15816) on a net of
# 800 um across the macro rows that the estimate gave 186 fF, and the route gave it 366 fF against the limit
# of 300 (electrical failed). The driver step runs again on the estimate, so that such buffers get the drive
# of four (186 fF is over its 60% of the limit).
if {[fdps_upsize_drivers slow] > 0} {
  fdps_read_parasitics
}
repair_timing_helper -setup
}
# repair_design and the setup repair leave each net that they tried on the placement estimate, also where they
# changed nothing. In the second round of trial t21 that read the hold slack of an SRAM data input at the fast
# corner as +0.061 ns where the extraction gave -0.016 ns (a longer estimated wire, so a slower slew and a
# shorter hold time at the SRAM pin), and the hold repair passed it by; sign-off then failed it. The
# parasitics are therefore read again after repair_design and before the hold repair, so that nets left as
# they were take the extraction and only new or reconnected nets keep an estimate, and hold is read again
# after it and repaired again while a miss remains.
# The drivers-only round repairs hold only where its extraction reads an endpoint under the margin. The full
# rounds repair hold to the margin on estimates for the nets that they made, and routing those nets costs
# some of it: run 20's second round read +0.031 ns and its layout +0.007 ns at sign-off, and a third round
# that repaired only misses left +0.006 ns. Trial t29 repaired that layout to the margin in such a round: 5
# endpoints, 5 buffers, +0.031 ns at sign-off in mode func.
set hold_check_margin $::env(HOLD_SLACK_MARGIN)
if {$::env(ECO_STEPS) ne "drivers"} {
  fdps_read_parasitics
  repair_timing_helper -hold
}
proc fdps_hold_misses {margin} {
  set misses 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    incr misses
  }
  return $misses
}
for {set pass 1} {1} {incr pass} {
  fdps_read_parasitics
  set misses [fdps_hold_misses $hold_check_margin]
  utl::info FLW 989 "ECO hold check $pass: $misses endpoints under $hold_check_margin ns\
    on the extraction, worst [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns."
  if {$misses == 0 || $pass == 3} {
    break
  }
  repair_timing_helper -hold
}
report_worst_slack -min
# A repair can take an SRAM pin, or a gate that an SRAM output drives, onto a new net away from its diode: such
# pins get a diode of their own (flow/macro_diodes.tcl)
source $::env(FLOW_DIR)/macro_diodes.tcl
if {[fdps_place_macro_diodes] > 0} {
  global_connect
}
# Only new and resized cells move in legalisation: every other cell is locked for it. A cell that moves has all
# its nets routed again, and a clock buffer moved by a few microns took a level of the tree with it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 903 "ECO: [llength $locked] unchanged cells locked for legalisation."
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
fdps_report_macro_diodes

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
# A drivers-only round that changed nothing leaves the routing as it is.
if {$changed > 0} {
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
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
