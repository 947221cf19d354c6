source scripts/handoff_ports.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set step $::env(STEP)
set libraries [dict get [list slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# mean arrivals
# The mode's own constraints place each port budget after the mean clock arrival at the
# registers, which the hand-off SDC turns into a plain number for this corner.
if {$step eq "arrival"} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set file [open $::env(OUTPUT) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $file [format "%s %.4f" $name [mean_clock_arrival $name]]
  }
  close $file
  exit
}

# One session for each result
# OpenSTA reduces each net's parasitics once, for the port loads set at that moment, and keeps
# the reduction. write_timing_model sets the port loads aside while it times the block, so a
# session that writes the model and then times the block lost the wiring of every output
# port net: on cpu_rdata[29] at the slow corner the port buffer then saw 0.020 pF instead of
# 0.033 pF, and the port's slack read 0.060 ns too good. The other way round, a model written
# after the block was timed with its port loads counted that load into every output delay
# (0.09 ns). The model and the routed block's figures are therefore written in sessions of
# their own, each timing the block for the first time.

# timing model
read_sdc $::env(SDC)
if {$step eq "model"} {
  write_timing_model -library_name khamsin_vtx_${corner}_$mode $::env(OUTPUT)
  exit
}
if {$step ne "figures"} {
  error "unknown step $step"
}

# port figures of the routed design
# write_timing_model sets the derates aside, so the model holds nominal delays. The routed
# design is timed with them too for the comparison, and with the derates for the record.
write_port_figures $::env(FIGURES).derated
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_port_figures $::env(FIGURES)
