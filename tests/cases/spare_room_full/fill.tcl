source flow/open.tcl

# Every core clock net with a pin within 250 um of one spare group is given inverter loads up
# to the fanout limit, so that the group has no net with room nearby, which the clock report
# must refuse. The reach is wider than the report's 200 um, so every net that it could count
# is filled.
read_libraries
read_db $::env(FLOW_DIR)/results/6_final.odb
set block [ord::get_db_block]
set group $::env(SPARE_GROUP)
set fanout_limit 8
set reach 250.0
set um [expr {double([$block getDbUnitsPerMicron])}]

# group centre
set cells {}
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    lappend cells $inst
  }
}
if {![llength $cells]} {
  error "no spare group $group in the database"
}
set boxes {}
foreach inst $cells {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set centre_x [expr {($x0 + $x1) / 2 / $um}]
set centre_y [expr {($y0 + $y1) / 2 / $um}]

# core clock nets below the controller's output mux
set core_mux [find_inst u_core_occ/u_out_mux/u_cell]
set pending [list [[$core_mux findITerm X] getNet]]
set nets {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $nets $net]} {
    continue
  }
  dict set nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $pin eq "A"} {
      lappend pending [[$inst findITerm X] getNet]
    } elseif {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}

# loads up to the limit
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
set filled 0
set added 0
foreach net [dict keys $nets] {
  set near 0
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
    lassign [$iterm getAvgXY] found x y
    if {$found && hypot($x / $um - $centre_x, $y / $um - $centre_y) <= $reach} {
      set near 1
    }
  }
  if {!$near || $loads >= $fanout_limit} {
    continue
  }
  lassign [$driver getLocation] x y
  for {} {$loads < $fanout_limit} {incr loads} {
    set load [odb::dbInst_create $block $inverter "extra_clock_load_$added"]
    $load setLocation $x $y
    $load setPlacementStatus PLACED
    [$load findITerm A] connect $net
    incr added
  }
  incr filled
}
puts [format "%s at %.1f %.1f um: %d core clock nets filled with %d inverter loads" $group $centre_x $centre_y \
  $filled $added]
write_db $::env(FLOW_DIR)/spare_room_full.odb
