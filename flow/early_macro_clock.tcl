# The tree builder puts each set's macros on a branch of their own and delays that branch with a chain of
# buffers until the macros are clocked as late as the set's registers. Taking the chain out clocks the
# macros about 0.6 ns early at the slow corner, which the SRAM read paths (clock to A_DOUT about 5.3 ns)
# and the hold at the macro inputs (about 0.9 ns) both need.
set block [ord::get_db_block]

# Output net of an instance
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# True when the clock net feeds a macro within a few buffer levels
proc feeds_macro {net depth} {
  if {$net eq "NULL" || $depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {[feeds_macro [output_net $inst] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [feeds_macro [output_net $inst] 16]} {
    lappend delay_buffers [$inst getName]
  }
}
utl::info FLW 970 "Delay buffers taken out of the macro clock branches: [llength $delay_buffers]."
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}
