# BRANCH BALANCE
# The tree builder balances each clock net on its own: the registers clocked straight from clk_core
# (clk_core_regs) and those behind the engine and set gates each get their own tree, and the ungated tree
# came out 0.15 to 0.5 ns earlier than the set gates' trees at the slow corner (trial c1 of run 24). Buffers
# are put in series at the top of each early branch until its mean register arrival comes within 50 ps of the
# latest branch's mean before the first buffer. The macros have nets of their own below the set gates and keep their early clock.

# Mean late arrival of the register clock pins below each gate, and of those below none
proc fdps_branch_means {} {
  set sums [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::env(SRAM_MASTER)} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set branch root
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match *lgcp* [[$inst getMaster] getName]]} {
        set branch [$inst getName]
        break
      }
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set net [$iterm getNet]
        }
      }
    }
    dict lappend sums $branch $arrival
  }
  set means [dict create]
  dict for {branch values} $sums {
    dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Net at the top of a branch's register tree: clk_core_regs for the ungated registers, and below a gate the
# tree builder's register net (its macros have a net of their own) or the gate's output net
proc fdps_branch_net {branch} {
  set block [ord::get_db_block]
  if {$branch eq "root"} {
    set net [$block findNet clk_core_regs]
  } else {
    set net [[[$block findInst $branch] findITerm GCLK] getNet]
    if {[$block findNet "[$net getName]_regs"] ne "NULL"} {
      set net [$block findNet "[$net getName]_regs"]
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 947 "No register net at the top of branch $branch."
  }
  return $net
}

proc fdps_balance_branches {} {
  set added 0
  for {set pass 0} {$pass < 8} {incr pass} {
    estimate_parasitics -placement
    set means [fdps_branch_means]
    if {$pass == 0} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set report [join [lmap {branch mean} $means {format "%s %.3f" [string map {\\ {}} $branch] $mean}] ", "]
    utl::info FLW 949 "Mean register arrival by branch: $report."
    set early [dict keys [dict filter $means script {branch mean} {expr {$target - $mean > 0.05}}]]
    if {![llength $early]} {
      break
    }
    foreach branch $early {
      set net [fdps_branch_net $branch]
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      lassign [$driver getAvgXY] found x y
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 -net [sta::find_net [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_balance]]
      foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          [$iterm getNet] setSigType CLOCK
        }
      }
      incr added
    }
  }
  utl::info FLW 942 "Buffers put at the top of the early branches: $added."
}
fdps_balance_branches
