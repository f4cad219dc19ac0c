# CLOCK PORTS
# The timing views are written with no driving cell on a clock port. write_timing_model would add that driver's
# delay to every arc, while the parent times its own clock tree up to the port. OpenSTA has no command that takes a
# driving cell off again (set_drive leaves it in force), so set_driving_cell passes over the clock sources while the
# functional constraints are read.
rename set_driving_cell set_functional_driving_cell
proc set_driving_cell {args} {
  set data_inputs [all_inputs -no_clocks]
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {$port in $data_inputs} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    set_functional_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

source [file join [file dirname [info script]] func.sdc]

rename set_driving_cell {}
rename set_functional_driving_cell set_driving_cell
