# Worst setup and hold slack of every data port, over all paths through it, in ns.
# A port that no check reaches is written as none.
proc write_port_figures {path} {
  set clock_ports [list]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set file [open $path w]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      continue
    }
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $port $property]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        puts $file [format "%s %s %s %.4f" $name $direction $check $slack]
      } else {
        puts $file "$name $direction $check none"
      }
    }
  }
  close $file
}
