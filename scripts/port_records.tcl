set corner $::env(RECORD_CORNER)
set library $::env(RECORD_LIBRARY)
if {$::env(RECORD_MODE) ne "func"} {
  error "the port records take the functional constraints, not mode $::env(RECORD_MODE)"
}
source [file join [file dirname [info script]] record_session.tcl]

# The table is in ns and fF; the timer's own time unit must be ns.
if {abs([sta::unit_scale time] - 1e-9) > 1e-15} {
  error "the timer's time unit is [sta::unit_scale time] s, not 1 ns"
}
set scene [sta::cmd_scene]

# PORT GROUPS
# Each input group is timed, a reset (setup only: the constraints take hold from it as a false path), constant
# (held by case analysis in mode func) or a clock (transition and load only).
set input_groups [list \
  "rx_*" [get_ports -quiet rx_*] timed \
  "jd_in_*" [get_ports -quiet jd_in_*] timed \
  "s_axi_* inputs" [get_ports -quiet -filter "direction == input" s_axi_*] timed \
  "bist_* inputs" [get_ports -quiet -filter "direction == input" bist_*] timed \
  "scan_in*" [get_ports -quiet scan_in*] timed \
  "scan_en, test_mode" [get_ports -quiet {scan_en test_mode}] constant \
  "rst_n, aresetn" [get_ports -quiet {rst_n aresetn}] reset \
  "clk" [get_ports -quiet clk] clock \
  "aclk" [get_ports -quiet aclk] clock]
set output_groups [list \
  "jd_out_*" [get_ports -quiet jd_out_*] \
  "s_axi_* outputs" [get_ports -quiet -filter "direction == output" s_axi_*] \
  "bist_* outputs" [get_ports -quiet -filter "direction == output" bist_*] \
  "irq, subframe_strobe" [get_ports -quiet {irq subframe_strobe}] \
  "scan_out*" [get_ports -quiet scan_out*]]

# Every signal port belongs to exactly one group, so that a new port is not left out of the records.
set grouped {}
foreach {label ports kind} $input_groups {
  if {![llength $ports]} {
    error "the group $label matches no port"
  }
  foreach port $ports {
    dict lappend grouped [get_full_name $port] $label
  }
}
foreach {label ports} $output_groups {
  if {![llength $ports]} {
    error "the group $label matches no port"
  }
  foreach port $ports {
    dict lappend grouped [get_full_name $port] $label
  }
}
foreach port [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]] {
  set name [get_full_name $port]
  if {![dict exists $grouped $name]} {
    error "the port $name is in no group"
  }
  if {[llength [dict get $grouped $name]] > 1} {
    error "the port $name is in the groups [join [dict get $grouped $name] {, }]"
  }
}

# LOADS OF ONE INPUT PORT
# The first gate pins on the port's net, antenna diodes passed over, and the net's capacitance in fF without
# the load that the constraints put on the port outside the block.
proc port_loads {port} {
  set term [[sta::find_pin [get_full_name $port]] term]
  set net [$term net]
  if {$net eq "NULL"} {
    return {}
  }
  set gates {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[llength [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]} {
      lappend gates $pin
    }
  }
  if {![llength $gates]} {
    return {}
  }
  set outside [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  set capacitance [expr {([$net capacitance $::scene max] - $outside) * 1e15}]
  return [list $gates $capacitance]
}

# Worst path of one check, or none
proc worst_end {side args} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return {}
  }
  return [lindex $ends 0]
}

# A path end lives only until the next search, so its figures are kept as text at once.
proc path_row {label check end} {
  format "%-22s %-14s %-50s %-56s %8.3f" $label $check [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [get_property $end slack]
}

proc timed {label check side args} {
  set end [worst_end $side {*}$args]
  if {$end eq ""} {
    error "no timed $check path for $label"
  }
  lappend ::path_rows [path_row $label $check $end]
  return [format %.3f [get_property $end slack]]
}

proc untimed {label check reason side args} {
  set end [worst_end $side {*}$args]
  if {$end ne ""} {
    error "the $label ports have a timed $check path, from [get_full_name [get_property $end startpoint]] to\
      [get_full_name [get_property $end endpoint]], though they are taken as $reason"
  }
  return $reason
}

proc mean {values} {
  expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}
}

set path_rows {}
set slew_rows {}
set register_pins [all_registers -data_pins]
set clock_sources {}
foreach clock [all_clocks] {
  lappend clock_sources {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}

# INPUT GROUPS
set input_rows {}
foreach {label ports kind} $input_groups {

  # TRANSITION AND LOAD
  set slews {}
  set capacitances {}
  set worst_slew {}
  foreach port $ports {
    set loads [port_loads $port]
    if {![llength $loads]} continue
    lassign $loads gates capacitance
    set port_slew 0.0
    foreach pin $gates {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $port_slew} {
        set port_slew $slew
      }
      if {![llength $worst_slew] || $slew > [lindex $worst_slew 2]} {
        set worst_slew [list [get_full_name $port] [get_full_name $pin] $slew]
      }
    }
    lappend slews $port_slew
    lappend capacitances $capacitance
  }
  if {![llength $slews]} {
    error "no port of the group $label reaches a gate"
  }
  lappend slew_rows [format "%-22s %-24s %-44s %8.3f" $label {*}$worst_slew]

  # PORT BUDGETS AND PORT REGISTERS
  switch $kind {
    timed {
      set setup [timed $label setup max -from $ports]
      set hold [timed $label hold min -from $ports]
      set register_hold [timed $label "register hold" min -from $ports -to $register_pins]
    }
    reset {
      set setup [timed $label setup max -from $ports]
      set hold [untimed $label hold false min -from $ports]
      set register_hold $hold
    }
    constant {
      foreach port $ports {
        if {[sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]] ni {0 1}} {
          error "the constraints hold [get_full_name $port] at no constant"
        }
      }
      set setup [untimed $label setup const max -from $ports]
      set hold [untimed $label hold const min -from $ports]
      set register_hold $hold
    }
    clock {
      foreach port $ports {
        if {[get_full_name $port] ni $clock_sources} {
          error "the $label port is no clock source"
        }
      }
      set setup clock
      set hold clock
      set register_hold clock
    }
  }

  lappend input_rows [format "%-22s %5d %5d %7.3f %7.3f %7.2f %7.2f %8s %8s %8s" $label [llength $ports] \
    [llength $slews] [tcl::mathfunc::max {*}$slews] [mean $slews] [tcl::mathfunc::max {*}$capacitances] \
    [mean $capacitances] $setup $hold $register_hold]
}

# OUTPUT GROUPS
set output_rows {}
foreach {label ports} $output_groups {
  set setup [timed $label setup max -to $ports]
  set hold [timed $label hold min -to $ports]
  lappend output_rows [format "%-22s %5d %8s %8s" $label [llength $ports] $setup $hold]
}

# RECORD
set lines {}
lappend lines "Ports in mode func, $corner corner, $library library: $session_inputs"
lappend lines "Gate nets are the port nets that reach a gate. Slew is the greatest rise or fall transition at the first gate"
lappend lines "pins of a port's net (antenna diodes passed over), worst and mean over the group's gate nets. Net cap is the"
lappend lines "port net's pin and wire capacitance inside the block, without the constraints' load on the port. Setup and"
lappend lines "hold are the worst slacks of the paths from or to the group's ports; register hold, of the paths from the"
lappend lines "ports that end at a register or SRAM data pin."

lappend lines ""
lappend lines [format "%-22s %5s %5s %-15s %-15s %8s %8s %8s" "" "" gate "slew ns" "net cap fF" "" "" register]
lappend lines [format "%-22s %5s %5s %7s %7s %7s %7s %8s %8s %8s" "input group" ports nets worst mean worst mean \
  "setup ns" "hold ns" "hold ns"]
lappend lines {*}$input_rows

lappend lines ""
lappend lines [format "%-22s %5s %8s %8s" "output group" ports "setup ns" "hold ns"]
lappend lines {*}$output_rows

lappend lines ""
lappend lines [format "%-22s %-24s %-44s %8s" "input group" "worst slew port" "gate pin" "slew ns"]
lappend lines {*}$slew_rows

lappend lines ""
lappend lines [format "%-22s %-14s %-50s %-56s %8s" group check startpoint endpoint "slack ns"]
lappend lines {*}$path_rows

set stream [open [file join $::env(RECORD_DIR) ports_${corner}_$library.txt] w]
puts $stream [join $lines "\n"]
close $stream
