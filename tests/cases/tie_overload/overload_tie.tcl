# A shared tie that takes a ninth load from the other ties of its value must be refused by the
# buffer breakdown, since the kit allows a tie eight loads.
read_db $::env(FLOW_DIR)/results/6_final.odb
set block [ord::get_db_block]

proc tie_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc tie_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set tie [$block findInst tie_shared_1]
if {$tie eq "NULL"} {
  error "the layout has no tie_shared_1"
}
set net [tie_net $tie]
set count [llength [tie_loads $net]]

foreach other [$block getInsts] {
  if {$count >= 9} {
    break
  }
  if {$other eq $tie || ![string match tie_shared_* [$other getName]]
      || [$other getMaster] ne [$tie getMaster]} {
    continue
  }
  foreach load [tie_loads [tie_net $other]] {
    if {$count >= 9} {
      break
    }
    $load disconnect
    $load connect $net
    incr count
  }
}
if {$count != 9} {
  error "tie_shared_1 has $count loads, not 9"
}

write_db $::env(FLOW_DIR)/tie_overload.odb
