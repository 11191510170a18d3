# SCAN-ENABLE TREE
# repair_design buffers scan_en's 5,672 scan-enable pins for fanout only, with no timing on the port: in
# release 1.1 that gave 876 sg13g2_buf_1 up to 68 deep, 27.6 ns from the port to the last pin at the slow
# corner. Here the fanout buffers are taken out and the net is built again as a balanced tree: the pins are
# split into groups of at most eight by recursive bisection along the longer side of their bounding box,
# each group gets a buffer at its centre, and the buffers' inputs are grouped so in turn until the port drives
# at most eight. The leaves are sg13g2_buf_2, the next level sg13g2_buf_4, the levels above sg13g2_buf_8.
# The flow's constraints time scan_en with the test controller's budget (fdps_flow.sdc), so the repairs that
# follow size and buffer the tree for setup and repair its hold; the legaliser then places its buffers.

# Group the entries {iterm x y} into lists of at most $size by recursive bisection
proc fdps_bisect {entries size} {
  set count [llength $entries]
  if {$count <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $entries]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {$groups / 2}]
  set split [expr {int(round(double($count) * $first / $groups))}]
  return [concat [fdps_bisect [lrange $sorted 0 [expr {$split - 1}]] $size] \
    [fdps_bisect [lrange $sorted $split end] $size]]
}

proc fdps_iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc fdps_scan_enable_tree {} {
  set block [ord::get_db_block]
  set port_net [$block findNet scan_en]
  if {$port_net eq "NULL"} {
    utl::error FLW 950 "No net scan_en."
  }

  # The fanout buffers behind the port and the pins that they reach
  set buffers {}
  set frontier [list $port_net]
  set sinks {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          lappend buffers [$inst getName]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set frontier $next
  }
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] ne "SCE"} {
      utl::error FLW 951 "scan_en reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a scan-enable pin."
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  utl::info FLW 952 "scan_en: [llength $buffers] fanout buffers taken out, [llength $sinks] scan-enable pins."

  # Levels of the tree, leaves first
  set loads [lmap iterm $sinks {concat [list $iterm] [fdps_iterm_xy $iterm]}]
  set level 0
  set made 0
  while {[llength $loads] > 8} {
    set cell [expr {$level == 0 ? "sg13g2_buf_2" : ($level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8")}]
    set next {}
    set index 0
    foreach group [fdps_bisect $loads 8] {
      set pins {}
      set sx 0
      set sy 0
      foreach entry $group {
        lassign $entry iterm x y
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set x [ord::dbu_to_microns [expr {$sx / [llength $group]}]]
      set y [ord::dbu_to_microns [expr {$sy / [llength $group]}]]
      set name scan_en_tree_${level}_$index
      # insert_buffer appends a number to the names that it is given
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net]]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
        utl::error FLW 953 "insert_buffer made no $name."
      }
      lappend next [concat [list [$inst findITerm A]] [fdps_iterm_xy [$inst findITerm A]]]
      incr index
      incr made
    }
    utl::info FLW 954 "scan_en tree level $level: $index $cell."
    set loads $next
    incr level
  }
  utl::info FLW 955 "scan_en tree: $made buffers in $level levels, [llength $loads] loads on the port."
}
fdps_scan_enable_tree
