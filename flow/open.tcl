proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

proc open_stage {name} {
  read_libraries
  read_db $::env(FLOW_DIR)/results/$name.odb
}

proc save_stage {name} {
  write_db $::env(FLOW_DIR)/results/$name.odb
}

# The timer only warns when a name in the SDC matches nothing, so any warning stops the stage.
proc read_flow_constraints {} {
  utl::teeStringBegin
  read_sdc constraints/khamsin_vtx.sdc
  set log [utl::teeStringEnd]
  if {[string match {*WARNING STA-*} $log]} {
    error "constraints/khamsin_vtx.sdc names an object that does not exist"
  }
  read_wire_rc
}

# wire parasitics
# The platform gives Metal5 half the capacitance that extraction finds on this layout, which
# hid long Metal5 nets from repair until after routing, so Metal5 takes the extracted value.
# Sign-off times the slow corner with 12% more capacitance than extraction and the fast corner
# with 12% less, and the estimates do the same. Clock nets are estimated on their own layers.
proc read_wire_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set layers {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 1.8E-04
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock -layers [list $::clock_layer_min $::signal_layer_max]
  }
}

proc find_inst {name} {
  return [sta::sta_to_db_inst [get_cells $name]]
}
