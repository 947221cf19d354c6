set database $::env(DATABASE)
# STAGES (or BREAKDOWN_STAGES) names the folder of the flow's stages, by default the database's
# own. An ECO on a final database adds BREAKDOWN_ECO_STAGES, pairs of label=database in the
# order of its steps: the start's final database is then a column too, each ECO step follows,
# and BREAKDOWN_OWN_LABEL names the ECO's final column.
proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set stage_dir [env_or STAGES [env_or BREAKDOWN_STAGES [file dirname $database]]]
set stages {3_2_placed 3_3_chains 4_1_cts 4_2_repair 5_1_grt 5_2_route 5_3_eco}
set stage_files {}
foreach stage $stages {
  dict set stage_files $stage $stage_dir/$stage.odb
}
set eco_stages [env_or BREAKDOWN_ECO_STAGES ""]
if {$eco_stages ne ""} {
  lappend stages 6_final
  dict set stage_files 6_final $stage_dir/6_final.odb
  foreach pair $eco_stages {
    if {![regexp {^([^=]+)=(.+)$} $pair -> label path] || $label in $stages} {
      error "BREAKDOWN_ECO_STAGES: cannot read '$pair' as a new label=database"
    }
    lappend stages $label
    dict set stage_files $label $path
  }
}

# causes
# Each step names its cells with a prefix of its own. The first matching pattern decides, and
# the stage where the cell first appears tells the placement, tree, repair, global route and
# ECO steps apart where they share a prefix.
# The tree stage names a delay buffer after the net that it delays, which may be any net of a
# tree below its trunk, so the delays are matched by their ending, ahead of the tree's own names.
set causes {
  "clock delay" {
    {_(delay|align)_[0-9]+$} {_scan_delay_[0-9]+_[0-9]+$} {^(eco_)?capture_delay_[0-9]+$}
    {^core_(spine|north|south)_balance_[0-9]+_[0-9]+$}
  }
  "clock tree" {
    {^(core|pkt|reg|scan)_clk_port$} {^(core_trunk|core_spine|core_north|core_south)_[0-9]+$}
    {^packet_trunk_[0-9]+$} {^packet_(west|east)$} {^scan_west_[0-9]+$} {_twin_[0-9]+$} {_room_tap_[0-9]+$}
    {^sram_clock_[0-9]+$}
    {^clkbuf} {^clkload}
  }
  "hold repair" {{^hold[0-9]+$}}
  "placement repair" {{^place[0-9]+$}}
  "electrical repair" {{^(fanout|wire|load_slew|max_cap|max_length)[0-9]+$}}
  "setup repair" {{^(rebuffer|split)[0-9]+$}}
  "port buffers" {{^(input|output)[0-9]+$} {^scan_(in|out)_buffer_[0-9]+$}}
  "scan enable tree" {{^scan_enable_buffer_[0-9]+_[0-9]+$}}
}

proc counted {master} {
  foreach pattern {sg13g2_buf_* sg13g2_dlygate* sg13g2_tie* sg13g2_antenna*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc cause_of {name master} {
  if {[string match spare_* $name]} {
    return "spare cells"
  }
  if {[string match sg13g2_tie* $master]} {
    return ties
  }
  if {[string match sg13g2_antenna* $master]} {
    return "antenna diodes"
  }
  foreach {cause patterns} $::causes {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        return $cause
      }
    }
  }
  return other
}

proc open_block {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no design"
  }
  return [$chip getBlock]
}

set block [open_block $database]

# stage of first appearance
set own [file rootname [file tail $database]]
if {$eco_stages ne ""} {
  set own [env_or BREAKDOWN_OWN_LABEL eco_final]
} elseif {$own in $stages} {
  set stages [lrange $stages 0 [lsearch $stages $own]-1]
}
set first {}
foreach stage $stages {
  set stage_block [open_block [dict get $stage_files $stage]]
  foreach inst [$stage_block getInsts] {
    set name [$inst getName]
    if {![dict exists $first $name] && [counted [[$inst getMaster] getName]]} {
      dict set first $name $stage
    }
  }
  odb::dbDatabase_destroy [$stage_block getDataBase]
}
set columns [concat $stages [list $own]]
set width 10
foreach column $columns {
  set width [expr {max($width, [string length $column] + 1)}]
}

# The delay cells of hold repair are followed through any later buffers to their loads, so a
# cell is counted against the SRAM when its chain ends at a macro input.
proc reaches_sram {inst} {
  set seen {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set net [[$current findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [$load getMaster]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$master isBlock]} {
        return [regsub {\[.*$} [[$iterm getMTerm] getName] {}]
      }
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        lappend queue $load
      }
    }
  }
  return ""
}

# reference and spares
set reference [env_or BREAKDOWN_REFERENCE ""]
set spares_expected [env_or BREAKDOWN_SPARES_EXPECTED 1]
if {$spares_expected ni {0 1}} {
  error "BREAKDOWN_SPARES_EXPECTED must be 0 or 1, not '$spares_expected'"
}

# fanout limit and spare groups
set fanout_limit 8
set repair_causes {"placement repair" "electrical repair"}
set spare_required {nand2 2 nor2 2 inv 2 aoi21 1 oai21 1 xor2 1 mux2 1 buf4 1 sdff 1}
set spare_masters {
  nand2 sg13g2_nand2_* nor2 sg13g2_nor2_* inv sg13g2_inv_* aoi21 sg13g2_a21oi_* oai21 sg13g2_o21ai_*
  xor2 sg13g2_xor2_* mux2 sg13g2_mux2_* buf4 sg13g2_buf_4 sdff sg13g2_sdfrbpq_* icg sg13g2_slgcp_*
  tiehi sg13g2_tiehi tielo sg13g2_tielo
}

proc is_flop {master} {
  return [string match sg13g2_*df* $master]
}

proc spare_parts {name} {
  if {[regexp {^(spare_([a-z]+)_[0-9]+)_([a-z0-9_]+)$} $name -> group region function]} {
    return [list $group $region [regsub {_[0-9]+$} $function {}]]
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    return "spare inputs"
  }
  if {[$master isBlock]} {
    return "SRAM pins"
  }
  if {[string match sg13g2_slgcp* [$master getName]]} {
    return "clock-gate pins"
  }
  if {[is_flop [$master getName]]} {
    return [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? "flop RESET_B" : "flop other pins"}]
  }
  return "other cells"
}

# An input buffer counts as its port, since it only repeats the port.
proc driver_kind {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    return undriven
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return SRAM
  }
  if {[is_flop $master]} {
    return flop
  }
  if {[counted $master] && [cause_of [$inst getName] $master] eq "port buffers"} {
    return port
  }
  return gate
}

proc sink_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  if {![llength $values]} {
    return -
  }
  return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

# Ties, repair trees, spare cells and cell area of one database. The findings are kept with
# the figures and reported only for the database under test.
proc survey {block} {
  global fanout_limit repair_causes spare_required spare_masters
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set kept {causes area ties tie_loads tie_histogram tie_count tie_load_count tie_most trees tree_buffers
    tree_sinks tree_spans spare_region spare_groups spare_functions spare_area problems}
  foreach name $kept {
    set $name {}
  }

  # causes and cell area
  set repair {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    set cause ""
    if {[counted $master_name]} {
      set cause [cause_of $name $master_name]
      if {[$inst isPlaced]} {
        dict incr causes $cause
      }
      if {$cause in $repair_causes} {
        dict set repair $name [list $cause $inst]
      }
    }
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $um / $um}]
    if {[string match spare_* $name]} {
      set class spares
    } else {
      switch -- $cause {
        ties {set class ties}
        "placement repair" - "electrical repair" - "setup repair" {set class "repair buffers"}
        "clock tree" - "clock delay" {set class "clock tree"}
        "hold repair" {set class hold}
        default {set class "other logic"}
      }
    }
    foreach key [list $class total] {
      dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + $cell_area}]
    }
  }

  # ties
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} {
      continue
    }
    set owner [expr {[string match spare_* [$inst getName]] ? "spare groups" : "function"}]
    dict incr ties "[string map {sg13g2_ {}} $master], $owner"
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          dict incr tie_loads [load_kind $load]
          incr loads
        }
      }
      foreach bterm [$net getBTerms] {
        dict incr tie_loads "output ports"
        incr loads
      }
    }
    dict incr tie_histogram [expr {min($loads, $fanout_limit + 1)}]
    dict incr tie_count $owner
    dict incr tie_load_count $owner $loads
    if {![dict exists $tie_most $owner] || $loads > [dict get $tie_most $owner]} {
      dict set tie_most $owner $loads
    }
    if {$loads > $fanout_limit} {
      lappend problems "tie [$inst getName] drives $loads loads, more than $fanout_limit"
    }
  }

  # repair trees
  # Each buffer is followed up through buffers of its own cause to the root net, so that a
  # tree is judged by the buffers of the step that built it.
  set roots {}
  dict for {name entry} $repair {
    lassign $entry cause inst
    set seen [list $name]
    set current $inst
    set net [[$current findITerm A] getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set above [[$driver getInst] getName]
      if {![dict exists $repair $above] || [lindex [dict get $repair $above] 0] ne $cause || $above in $seen} {
        break
      }
      lappend seen $above
      set current [$driver getInst]
      set net [[$current findITerm A] getNet]
    }
    set root [expr {$net eq "NULL" ? "$name unconnected" : [$net getName]}]
    dict lappend roots [list $cause $root] $current
  }
  dict for {key tops} $roots {
    lassign $key cause root
    set queue {}
    foreach top [lsort -unique $tops] {
      set net [[$top findITerm A] getNet]
      if {$net ne "NULL"} {
        set queue [list $net]
        break
      }
    }
    set kind [expr {[llength $queue] ? [driver_kind [lindex $queue 0]] : "undriven"}]
    set sinks 0
    set buffers 0
    set xs {}
    set ys {}
    set visited {}
    if {![llength $queue]} {
      foreach top [lsort -unique $tops] {
        lappend queue [[$top findITerm X] getNet]
        incr buffers
      }
    }
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set load_name [$load getName]
        if {[dict exists $repair $load_name] && [lindex [dict get $repair $load_name] 0] eq $cause} {
          incr buffers
          lappend queue [[$load findITerm X] getNet]
          continue
        }
        incr sinks
        lassign [sink_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
          incr sinks
          set box [[lindex [$bterm getBPins] 0] getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    set span 0.0
    if {[llength $xs]} {
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $um}]
    }
    # A tree of n sinks needs at least ceil((n - 8) / 7) buffers under the fanout limit. One
    # more, or a quarter more on a large tree, is still fanout; beyond that it is wire too.
    set need [expr {$sinks > $fanout_limit ? int(ceil(double($sinks - $fanout_limit) / ($fanout_limit - 1))) : 0}]
    if {$sinks <= $fanout_limit} {
      set class wire
    } elseif {$buffers <= $need + max(1, $need / 4)} {
      set class fanout
    } else {
      set class "fanout and wire"
    }
    foreach group [list [list $cause $class] [list $cause $class $kind] [list $cause all]] {
      dict incr trees $group
      dict incr tree_buffers $group $buffers
      dict lappend tree_sinks $group $sinks
      dict lappend tree_spans $group $span
    }
  }

  # spare cells
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set parts [spare_parts $name]
    if {$parts eq ""} {
      lappend problems "cannot read a group and function from spare cell $name"
      continue
    }
    lassign $parts group region function
    set master [$inst getMaster]
    if {![dict exists $spare_masters $function]} {
      lappend problems "spare cell $name has no known function '$function'"
      continue
    }
    if {![string match [dict get $spare_masters $function] [$master getName]]} {
      lappend problems "spare cell $name is [$master getName], not a $function"
    }
    set functions [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
    dict incr functions $function
    dict set groups $group $functions
    dict set spare_region $group $region
    dict incr spare_functions $function
    dict incr spare_functions total
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $um / $um}]
    foreach key [list $function total] {
      dict set spare_area $key [expr {([dict exists $spare_area $key] ? [dict get $spare_area $key] : 0.0) + $cell_area}]
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $function in {tiehi tielo}} {
        if {$net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set load_group [lindex [spare_parts [[$load getInst] getName]] 0]
          if {[$load isInputSignal] && $load_group ne $group} {
            lappend problems "spare tie $name drives [[$load getInst] getName]/[[$load getMTerm] getName] outside $group"
          }
        }
        if {[llength [$net getBTerms]]} {
          lappend problems "spare tie $name drives a port"
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          lappend problems "spare cell $name output $pin is on net [$net getName]"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend problems "spare cell $name input $pin is not connected"
          continue
        }
        set driver [driver_of $net]
        set driver_name [expr {$driver eq "" ? "nothing" : [[$driver getInst] getName]}]
        set driver_parts [spare_parts $driver_name]
        if {[lindex $driver_parts 0] ne $group || [lindex $driver_parts 2] ni {tiehi tielo}} {
          lappend problems "spare cell $name input $pin is on net [$net getName], driven by $driver_name, not by a tie of $group"
        }
      }
    }
  }
  dict for {group functions} $groups {
    dict for {function needed} $spare_required {
      set found [expr {[dict exists $functions $function] ? [dict get $functions $function] : 0}]
      if {$found < $needed} {
        lappend problems "spare group $group has $found $function, needs $needed"
      }
    }
    if {![dict exists $functions tiehi] && ![dict exists $functions tielo]} {
      lappend problems "spare group $group has no tie cell"
    }
    dict incr spare_groups all
    dict incr spare_groups [dict get $spare_region $group]
    if {[dict exists $functions icg]} {
      dict incr spare_groups "with a clock gate"
    }
  }

  set figures {}
  foreach name $kept {
    dict set figures $name [set $name]
  }
  return $figures
}

set surveys [list [survey $block]]
set labels [list $own]
if {$reference ne ""} {
  set reference_block [open_block $reference]
  lappend surveys [survey $reference_block]
  lappend labels reference
}

# count
set table {}
set others {}
set unplaced 0
set sram_hold {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![counted $master]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set name [$inst getName]
  set cause [cause_of $name $master]
  set stage [expr {[dict exists $first $name] ? [dict get $first $name] : $own}]
  dict incr table "$cause,$stage"
  if {$cause eq "other"} {
    lappend others "$name $master"
  }
  if {$cause eq "hold repair"} {
    set pin [reaches_sram $inst]
    if {$pin ne ""} {
      dict incr sram_hold $stage
      dict incr sram_pins $pin
    }
  }
}

proc figure {survey args} {
  if {[dict exists $survey {*}$args]} {
    return [dict get $survey {*}$args]
  }
  return 0
}

# table
set rows [concat [dict keys $causes] {ties "spare cells" "antenna diodes" other}]
set line [format "%-18s" cause]
foreach column $columns {
  append line [format " %${width}s" $column]
}
append line [format " %${width}s" total]
if {$reference ne ""} {
  append line [format " %${width}s" reference]
}
puts $line
foreach cause $rows {
  set line [format "%-18s" $cause]
  set sum 0
  foreach column $columns {
    set count [expr {[dict exists $table "$cause,$column"] ? [dict get $table "$cause,$column"] : 0}]
    append line [format " %${width}d" $count]
    incr sum $count
  }
  append line [format " %${width}d" $sum]
  if {$reference ne ""} {
    append line [format " %${width}d" [figure [lindex $surveys 1] causes $cause]]
  }
  puts $line
}
set line [format "%-18s" "hold to SRAM"]
set sum 0
foreach column $columns {
  set count [expr {[dict exists $sram_hold $column] ? [dict get $sram_hold $column] : 0}]
  append line [format " %${width}d" $count]
  incr sum $count
}
puts "$line [format %${width}d $sum]"
puts "hold to SRAM by pin: [lsort -stride 2 -index 0 $sram_pins]"
puts "unplaced, not counted: $unplaced"

proc print_table {title headings rows} {
  puts ""
  set line [format "%-30s" $title]
  foreach heading $headings {
    append line [format " %11s" $heading]
  }
  puts $line
  foreach row $rows {
    set line [format "%-30s" [lindex $row 0]]
    foreach cell [lrange $row 1 end] {
      append line [format " %11s" $cell]
    }
    puts $line
  }
}

proc row {label format args} {
  set row [list $label]
  foreach survey $::surveys {
    lappend row [format $format [figure $survey {*}$args]]
  }
  return $row
}

puts ""
if {$reference eq ""} {
  puts "No reference database was given (BREAKDOWN_REFERENCE), so the tables below have no reference column."
} else {
  puts "reference: $reference"
}

# ties
set rows {}
foreach owner {function "spare groups"} {
  foreach value {tielo tiehi} {
    lappend rows [row "$value, $owner" %d ties "$value, $owner"]
  }
}
print_table "tie cells" $labels $rows

set tie_kinds {"flop RESET_B" "flop other pins" "SRAM pins" "clock-gate pins" "spare inputs" "other cells" "output ports"}
set rows {}
foreach kind $tie_kinds {
  lappend rows [row $kind %d tie_loads $kind]
}
print_table "tied loads" $labels $rows

set rows {}
foreach owner {function "spare groups"} {
  set mean [list "mean, $owner"]
  set most [list "most, $owner"]
  foreach survey $surveys {
    set count [figure $survey tie_count $owner]
    if {$count} {
      lappend mean [format %.2f [expr {double([figure $survey tie_load_count $owner]) / $count}]]
      lappend most [figure $survey tie_most $owner]
    } else {
      lappend mean -
      lappend most -
    }
  }
  lappend rows $mean $most
}
for {set loads 0} {$loads <= $fanout_limit} {incr loads} {
  lappend rows [row "ties with $loads [expr {$loads == 1 ? "load" : "loads"}]" %d tie_histogram $loads]
}
lappend rows [row "ties with more than $fanout_limit" %d tie_histogram [expr {$fanout_limit + 1}]]
print_table "loads per tie" $labels $rows

# repair trees
proc tree_row {label group} {
  set row [list $label]
  foreach survey $::surveys {
    if {![dict exists $survey trees $group]} {
      lappend row 0 0 - -
      continue
    }
    lappend row [dict get $survey trees $group] [dict get $survey tree_buffers $group] \
      [median [dict get $survey tree_sinks $group]] [format %.0f [median [dict get $survey tree_spans $group]]]
  }
  return $row
}
set headings {trees buffers sinks "span um"}
if {$reference ne ""} {
  lappend headings "ref trees" "ref buffers" "ref sinks" "ref span um"
}
set tree_classes {wire fanout "fanout and wire"}
set driver_kinds {flop gate SRAM port undriven}
set rows {}
foreach cause $repair_causes {
  lappend rows [tree_row $cause [list $cause all]]
  foreach class $tree_classes {
    lappend rows [tree_row "  $class" [list $cause $class]]
    foreach kind $driver_kinds {
      set group [list $cause $class $kind]
      set present [expr {$kind ne "undriven"}]
      foreach survey $surveys {
        set present [expr {$present || [dict exists $survey trees $group]}]
      }
      if {$present} {
        lappend rows [tree_row "    from $kind" $group]
      }
    }
  }
}
print_table "repair trees (medians)" $headings $rows

# spare cells
set spare_groups [figure [lindex $surveys 0] spare_groups all]
set any_spares 0
foreach survey $surveys {
  set any_spares [expr {$any_spares || [figure $survey spare_groups all]}]
}
if {!$spare_groups} {
  puts ""
  puts "no spare cells in $own"
}
if {$any_spares} {
  set rows [list [row groups %d spare_groups all] [row "with a clock gate" %d spare_groups "with a clock gate"]]
  set regions {north spine south easta eastb channelwa channelwb channelea channeleb}
  foreach survey $surveys {
    foreach key [dict keys [dict get $survey spare_groups]] {
      if {$key ni [concat $regions {all "with a clock gate"}]} {
        lappend regions $key
      }
    }
  }
  foreach region $regions {
    lappend rows [row "  $region" %d spare_groups $region]
  }
  print_table "spare groups" $labels $rows

  set headings {cells "area um2"}
  if {$reference ne ""} {
    lappend headings "ref cells" "ref area um2"
  }
  set rows {}
  foreach function [concat [dict keys $spare_masters] total] {
    set row [list $function]
    foreach survey $surveys {
      lappend row [figure $survey spare_functions $function] [format %.1f [figure $survey spare_area $function]]
    }
    lappend rows $row
  }
  print_table "spare cells" $headings $rows
}

# cell area
set headings $labels
if {$reference ne ""} {
  lappend headings change
}
set rows {}
foreach class {ties "repair buffers" "clock tree" hold spares "other logic" total} {
  set row [row $class %.0f area $class]
  if {$reference ne ""} {
    lappend row [format %+.0f [expr {[figure [lindex $surveys 0] area $class] - [figure [lindex $surveys 1] area $class]}]]
  }
  lappend rows $row
}
print_table "cell area um2" $headings $rows

# findings
set failures {}
foreach entry [lsort $others] {
  lappend failures "no cause for $entry"
}
set failures [concat $failures [figure [lindex $surveys 0] problems]]
if {!$spare_groups && $spares_expected} {
  lappend failures "no spare cells in $database"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
