# DESIGN
# Each corner has a session of its own. With both corners loaded, the fast view would get the slow
# clock-to-output delays.
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
read_db $::env(FLOW_BUILD)/6_final.odb
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# PARASITICS
# The platform's extraction rules are nominal only. Capacitance is scaled by the spread that sign-off applies
# to the same rules (1.12 at the slow corner, 0.88 at the fast one), so that a view times the block as its
# sign-off does.
set scale [dict get {slow 1.12 fast 0.88} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# No clock port may keep a driving cell
set clock_ports {}
foreach port [all_inputs] {
  if {$port ni [all_inputs -no_clocks]} {
    lappend clock_ports [get_full_name $port]
  }
}
if {![llength $clock_ports]} {
  error "no input port is a clock source"
}
set written $::env(FLOW_BUILD)/views_$corner.sdc
write_sdc -no_timestamp $written
set stream [open $written]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]} $line -> port] && $port in $clock_ports} {
    error "clock port $port has a driving cell in $written"
  }
}
close $stream

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# The database's supply ports come out of write_timing_model as plain input pins. They are taken out again, so the
# view has the netlist's ports and the supplies stay with the abstract.
set lib $views/${design}_$corner.lib
set stream [open $lib]
set text [read $stream]
close $stream
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    set supply [$term getName]
    regsub "\n *pin\\(\"$supply\"\\) \\{\[^\{\}\]*\\}" $text "" text
    if {[string first "pin(\"$supply\")" $text] >= 0} {
      error "supply $supply is still a pin of $lib"
    }
  }
}
set stream [open $lib w]
puts -nonewline $stream $text
close $stream
