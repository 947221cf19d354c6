source scripts/handoff_ports.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
read_liberty $::env(LIBERTY)

# wrapper
# A top with the block as its only instance and a port of the same name on every signal pin.
set master [[ord::get_db] findMaster khamsin_vtx]
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base [list $index $direction]
  } else {
    dict set buses $name [list [list "" $direction]]
  }
}
set ports [list]
set declarations [list]
set connections [list]
dict for {base bits} $buses {
  set indices [lmap bit $bits {lindex $bit 0}]
  set direction [lindex $bits 0 1]
  if {$direction eq "output"} {
    set direction output
  } else {
    set direction input
  }
  if {[lindex $indices 0] eq ""} {
    lappend declarations "  $direction $base;"
  } else {
    set indices [lsort -integer $indices]
    lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $base;"
  }
  lappend ports $base
  lappend connections "    .$base\($base\)"
}
set wrapper [file rootname $::env(FIGURES)]_top.v
set file [open $wrapper w]
puts $file "module handoff_top ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file "  khamsin_vtx u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design handoff_top
read_sdc $::env(SDC)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_port_figures $::env(FIGURES)
