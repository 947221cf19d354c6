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
set causes {
  "clock tree" {
    {^(core|pkt|reg|scan)_clk_port$} {^(core_trunk|core_spine|core_north|core_south)_[0-9]+$}
    {^packet_trunk_[0-9]+$} {^packet_(west|east)$} {^scan_west_[0-9]+$} {_twin_[0-9]+$} {^sram_clock_[0-9]+$}
    {^clkbuf} {^clkload}
  }
  "clock delay" {
    {^clknet.*_(delay|align)_[0-9]+$} {_scan_delay_[0-9]+_[0-9]+$} {^(eco_)?capture_delay_[0-9]+$}
    {^core_(spine|north|south)_balance_[0-9]+_[0-9]+$}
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
  foreach inst [[open_block [dict get $stage_files $stage]] getInsts] {
    set name [$inst getName]
    if {![dict exists $first $name] && [counted [[$inst getMaster] getName]]} {
      dict set first $name $stage
    }
  }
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

# table
set rows [concat [dict keys $causes] {ties "antenna diodes" other}]
set line [format "%-18s" cause]
foreach column $columns {
  append line [format " %${width}s" $column]
}
puts "$line [format %${width}s total]"
foreach cause $rows {
  set line [format "%-18s" $cause]
  set sum 0
  foreach column $columns {
    set count [expr {[dict exists $table "$cause,$column"] ? [dict get $table "$cause,$column"] : 0}]
    append line [format " %${width}d" $count]
    incr sum $count
  }
  puts "$line [format %${width}d $sum]"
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

if {[llength $others]} {
  foreach entry [lsort $others] {
    puts "FAIL no cause for $entry"
  }
  exit 1
}
