source flow/open.tcl

foreach variable {DATABASE SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL $variable is not set"
    exit 1
  }
}
set database $::env(DATABASE)
set results [file dirname $database]
set spefs [list slow $results/6_final_slow.spef fast $results/6_final_fast.spef]
foreach file [list $database constraints/func.sdc {*}[dict values $spefs]] {
  if {![file readable $file]} {
    puts "FAIL $file cannot be read"
    exit 1
  }
}

read_libraries
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# signal pins
# A pin belongs to the edge that its shape touches, and pins are listed along the edge from
# west to east or from south to north.
set edges {north {} east {} south {} west {}}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {![llength $shapes]} {
    puts "FAIL pin $name has no shape"
    exit 1
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict lappend supplies $name [[[lindex $shapes 0] getTechLayer] getName] [llength $shapes]
    continue
  }
  set box [lindex $shapes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMax] == [$die yMax]} {
    dict lappend edges north [list $x $name $layer]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend edges south [list $x $name $layer]
  } elseif {[$box xMin] == [$die xMin]} {
    dict lappend edges west [list $y $name $layer]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend edges east [list $y $name $layer]
  } else {
    puts "FAIL pin $name lies on no edge"
    exit 1
  }
}

# port groups
# Each bus is one row with its span along the edge. Its order is given by the end that holds
# bit 0, or as mixed where the pin placer was free to interleave the bits.
set names {north {west east} south {west east} west {south north} east {south north}}
set rows {}
dict for {edge pins} $edges {
  set groups {}
  set edge_rows {}
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin position name layer
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      set bus $name
      set bit ""
    }
    dict lappend groups $bus [list $position $bit $layer]
  }
  dict for {bus members} $groups {
    set layers [lsort -unique [lmap member $members {lindex $member 2}]]
    set bits [lmap member $members {lindex $member 1}]
    set low [lindex $members 0 0]
    set high [lindex $members end 0]
    lassign [dict get $names $edge] low_end high_end
    if {[llength $members] == 1} {
      set order ""
    } elseif {$bits eq [lsort -integer -increasing $bits]} {
      set order "bit 0 $low_end"
    } elseif {$bits eq [lsort -integer -decreasing $bits]} {
      set order "bit 0 $high_end"
    } else {
      set order mixed
    }
    lappend edge_rows [list $edge $low $bus [llength $members] [join $layers ", "] $high $order]
  }
  lappend rows {*}[lsort -real -index 1 $edge_rows]
}

puts ".. list-table:: Signal pins"
puts "   :header-rows: 1"
puts ""
puts "   * - Edge"
puts "     - Port"
puts "     - Pins"
puts "     - Layer"
puts "     - From (um)"
puts "     - To (um)"
puts "     - Order"
foreach row $rows {
  lassign $row edge low bus count layer high order
  puts "   * - $edge"
  puts "     - ``$bus``"
  puts "     - $count"
  puts "     - $layer"
  puts [format "     - %.2f" $low]
  puts [format "     - %.2f" $high]
  puts [string trimright "     - $order"]
}
puts ""
dict for {name entry} $supplies {
  lassign $entry layer count
  puts "Supply $name: $count shapes on $layer"
}
puts ""

# insertion delay per corner
# Functional mode with each corner's extracted parasitics. The mean is the register mean that
# the port budgets count from. The earliest and latest include the 5% derate and leave out
# the controllers' own flops, which take the clock pin directly.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}
sta::worst_slack_cmd max
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match {u_core_occ/*} [get_full_name $pin]] || [string match {u_pkt_occ/*} [get_full_name $pin]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner
      dict lappend arrivals [list $clock $corner $side] [expr {$time * 1e9}]
    }
  }
}

puts ".. list-table:: Clock insertion delay, func mode"
puts "   :header-rows: 1"
puts ""
puts "   * - Clock"
puts "     - Corner"
puts "     - Earliest (ns)"
puts "     - Mean (ns)"
puts "     - Latest (ns)"
foreach clock {core_clk pkt_clk reg_clk} {
  foreach corner {slow fast} {
    if {![dict exists $arrivals [list $clock $corner min]] || ![dict exists $arrivals [list $clock $corner max]]} {
      puts "FAIL no register sees $clock at the $corner corner"
      exit 1
    }
    puts "   * - $clock"
    puts "     - $corner"
    puts [format "     - %.3f" [tcl::mathfunc::min {*}[dict get $arrivals [list $clock $corner min]]]]
    puts [format "     - %.3f" [mean_clock_arrival $clock $corner]]
    puts [format "     - %.3f" [tcl::mathfunc::max {*}[dict get $arrivals [list $clock $corner max]]]]
  }
}
