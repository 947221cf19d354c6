# One corner per session, because a session with several corners writes a mix of their delays.
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# The timer only warns when a name in the SDC matches nothing.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/capture.sdc
set log [utl::teeStringEnd]
if {[string match {*WARNING STA-*} $log]} {
  error "constraints/capture.sdc names an object that does not exist"
}
set_propagated_clock [all_clocks]

read_spef $::env(SPEF)
write_sdf -no_timestamp -digits 4 $::env(SDF)
puts "wrote $::env(SDF) from [file tail $::env(DATABASE)] and [file tail $::env(SPEF)]"
