# INPUTS
foreach name {ECO_ROUND ECO_INPUT_ODB ECO_OUTPUT_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 952 "count_diode_buffers: $name is not set"
  }
}
set round $::env(ECO_ROUND)
foreach name {ECO_INPUT_ODB ECO_OUTPUT_ODB} {
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    utl::error FLW 953 "count_diode_buffers: $name $::env($name) is not a readable file"
  }
}
if {[file normalize $::env(ECO_INPUT_ODB)] eq [file normalize $::env(ECO_OUTPUT_ODB)]} {
  utl::error FLW 954 "count_diode_buffers: input and output are the same file"
}

proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    utl::error FLW 955 "count_diode_buffers: no block in $path"
  }
  return [$chip getBlock]
}
set input_block [read_block $::env(ECO_INPUT_ODB)]
set output_block [read_block $::env(ECO_OUTPUT_ODB)]

# INPUT NETS
set diode sg13g2_antennanp
set fanout_limit 8  ;# default_max_fanout of the standard-cell Liberty

# Loads are the input pins of cells. Block ports are left out, as in the fanout check of OpenSTA.
proc net_loads {net diode} {
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq $diode} {
      incr diodes
    } else {
      incr loads
    }
  }
  return [list $loads $diodes]
}

set diode_nets [dict create]
foreach net [$input_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [net_loads $net $diode] loads diodes
  if {$diodes > 0 && $loads <= $fanout_limit && $loads + $diodes > $fanout_limit} {
    dict set diode_nets [$net getName] [list $loads $diodes [$net getSigType]]
  }
}

# NEW BUFFERS
set input_names [dict create]
foreach inst [$input_block getInsts] {
  dict set input_names [$inst getName] 1
}

# repair_design names each buffer after its reason (fanout, wire, load_slew, max_cap, max_length, gain)
# with a serial number. The other steps of a round use their own prefixes, so their buffers are counted
# apart by name: hold for the hold repair, rebuffer, split and clone for the setup repair, and fdps_slew
# and fdps_clk for the driver step (insert_buffer -buffer_name).
set repair_pattern {^(fanout|wire|load_slew|max_cap|max_length|gain)[0-9]+$}
set repair_buffers {}
set other_buffers [dict create]
foreach inst [$output_block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $input_names $name] || ![string match sg13g2_buf_* $master]} {
    continue
  }
  if {[regexp $repair_pattern $name]} {
    lappend repair_buffers $inst
  } else {
    regsub {[0-9_]+$} $name {} prefix
    dict incr other_buffers $prefix
  }
}

# BUFFERS ON NETS WITH DIODES
# A buffer is owed to the diodes when its input net, looked up by name in the input database, exists
# there, carries at least one sg13g2_antennanp and has at most 8 loads without the diodes but more than 8
# with them. repair_design counts the diodes toward the Liberty fanout limit and sign-off does not.
set on_diode_nets 0
set owed 0
set over_anyway 0
set net_buffers [dict create]
set owed_names [dict create]
set new_net_buffers {}
set report_lines {}
foreach inst $repair_buffers {
  set input_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  if {$input_net eq "NULL"} {
    utl::error FLW 956 "count_diode_buffers: [$inst getName] has no input net"
  }
  set net_name [$input_net getName]
  set old_net [$input_block findNet $net_name]
  if {$old_net eq "NULL"} {
    lappend new_net_buffers [list $inst $input_net]
    continue
  }
  lassign [net_loads $old_net $diode] loads diodes
  if {$diodes == 0} {
    continue
  }
  incr on_diode_nets
  if {$loads > $fanout_limit} {
    set class over
    incr over_anyway
  } elseif {$loads + $diodes > $fanout_limit} {
    set class owed
    incr owed
    dict lappend net_buffers $net_name [$inst getName]
    dict set owed_names [$inst getName] 1
  } else {
    set class within
  }
  lappend report_lines "BUFFER $round $class [$inst getName] [[$inst getMaster] getName] on $net_name\
    (loads $loads, diodes $diodes)"
}

# A split also leaves buffers on the new nets behind an owed buffer: a second level of the fanout tree, or
# a wire or load_slew buffer for the weak buffer that drives it. These fail the test above, because their
# input net is new, so they are counted apart.
set behind [dict create]
set found 1
while {$found} {
  set found 0
  foreach entry $new_net_buffers {
    lassign $entry inst input_net
    if {[dict exists $behind [$inst getName]]} {
      continue
    }
    foreach iterm [$input_net getITerms] {
      set driver [[$iterm getInst] getName]
      if {[$iterm isOutputSignal] && ([dict exists $owed_names $driver] || [dict exists $behind $driver])} {
        dict set behind [$inst getName] 1
        lappend report_lines "BUFFER $round behind [$inst getName] [[$inst getMaster] getName] on\
          [$input_net getName] (driven by $driver)"
        set found 1
      }
    }
  }
}

# REPORT
foreach line [lsort $report_lines] {
  puts $line
}
dict for {net_name entry} $diode_nets {
  lassign $entry loads diodes type
  set buffers none
  if {[dict exists $net_buffers $net_name]} {
    set buffers [join [dict get $net_buffers $net_name] ,]
  }
  puts "NET $round $net_name $type (loads $loads, diodes $diodes) buffers $buffers"
}
set others {}
dict for {prefix count} $other_buffers {
  lappend others "$prefix $count"
}
if {$others eq ""} {
  set others none
}
puts "ROUND $round: new buffers [llength $repair_buffers], on nets with diodes $on_diode_nets\
  (owed to diodes $owed, over the limit anyway $over_anyway), nets over the limit only by diodes\
  [dict size $diode_nets], buffers behind owed ones [dict size $behind]"
puts "ROUND $round: other new buffers [tcl::mathop::+ 0 {*}[dict values $other_buffers]] left out\
  ([join [lsort $others] {, }])"

# Cross-check against repair_design's own count (RSZ-0038) where the round's log is given
if {[info exists ::env(ECO_LOG)] && $::env(ECO_LOG) ne ""} {
  set channel [open $::env(ECO_LOG)]
  set text [read $channel]
  close $channel
  set logged 0
  foreach {match count} [regexp -all -inline {RSZ-0038\] Inserted ([0-9]+) buffers} $text] {
    incr logged $count
  }
  set violations 0
  foreach {match count} [regexp -all -inline {RSZ-0035\] Found ([0-9]+) fanout violations} $text] {
    incr violations $count
  }
  if {$logged != [llength $repair_buffers]} {
    utl::error FLW 957 "count_diode_buffers: $::env(ECO_LOG) reports $logged buffers from repair_design,\
      the databases give [llength $repair_buffers]"
  }
  puts "ROUND $round: the log reports $logged buffers from repair_design, as found, and $violations fanout\
    violations"
}
