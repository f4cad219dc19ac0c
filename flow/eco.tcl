# DESIGN
read_db $::env(ECO_INPUT)
set mode $::env(ECO_MODE)

# The last pass, final, repairs func setup alone, after the hold buffers of the scan modes. Those went onto paths
# that func also times, and one AXI read path from reg_ack missed setup by 0.023 ns with the kit's library (R24).
set final [expr {$mode eq "final"}]
if {$final} {
  set mode func
}
define_corners slow fast
foreach lib $::env(KIT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(KIT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# PARASITICS
# The routed wires come extracted from a session of their own, one file for each corner. A global route
# is made first, because the resizer estimates the nets that it changes from the router's own state, and
# crashes without it. It sees none of the routed wires, so its congestion figures mean nothing here.
global_route -allow_congestion
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}

# CONSTRAINTS
# The ECO runs once for each mode, since the mode's SDC is read whole in a session of its own. In mode
# func the scan enable is held free as in the flow, so that shift paths keep their hold repair.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
set_propagated_clock [all_clocks]

proc report_slack {title} {
  puts "\n$title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "  %-4s setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}

# Setup counts only in mode func: shift runs at 20 ns with most of it to spare.
proc worst_slack {mode} {
  set worst 1e9
  foreach corner {slow fast} {
    set paths [expr {$mode eq "func" ? {max min} : {min}}]
    foreach path $paths {
      set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $path] * 1e9)}]
    }
  }
  return $worst
}

report_slack "Mode $mode, extracted slack before the ECO"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The margins cover the difference between this extraction and sign-off's, and the nets that the ECO
# reroutes. Sign-off read lane setup 0.08 ns below this session's figure after a func ECO at 0.05 (R15), so
# setup aims higher than hold.
set margin 0.05
set setup_margin 0.15
set design_rules_met [expr {$mode ne "func"
  || ([sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0)}]
set worst [worst_slack $mode]
if {$final} {
  set worst [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
}
if {$worst >= $margin && $design_rules_met} {
  puts "Mode $mode needs no ECO"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit
}

# REPAIR
# Buffer removal stays off, because its slack estimate asks the global router for pin positions
# that it does not hold in this session.
# Each cell's master, place and nets, pin by pin: repair_timing swaps the inputs of commutative gates, which
# changes no master and no place but leaves the old wires on the swapped pins.
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
remove_fillers
global_route -start_incremental

# SRAM CLOCK TAPS
# Each SRAM clock buffer hangs on a net of the balanced tree, up to 600 um from its driver, and two on one net
# made its other sinks late: three SRAM dout registers reached 0.524 ns of port skew against the 0.5 allowed
# (R16). The tap nets' drivers are upsized, so the added wire costs their sinks less.
if {$mode eq "func" && !$final} {
  set strong [[ord::get_db] findMaster sg13g2_buf_16]
  foreach inst [$block getInsts] {
    if {![string match *_clock_buffer [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$driver getMaster] getName] eq "sg13g2_buf_8"} {
        $driver swapMaster $strong
        puts "[$driver getName] upsized for [$inst getName]"
      }
    }
  }
}

if {$mode eq "func" && !$final} {
  repair_design -slew_margin 20 -cap_margin 20
}

# SLEW ON THE EXTRACTED WIRES
# repair_design sizes the nets from this session's own global route, which misses detours that only the detailed
# router takes: a score net of 290 um between its pins routed 859 um round the score bank and kept 2.89 ns of slew
# against 2.51 (R24), and another drove 300.6 fF against 300 (R28). Every net that still breaks the slew or the
# capacitance limit on the extracted wires gets a buf_8 beside its driver, which then drives the whole wire.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed slew report line: $line"
    }
  }
  return $pins
}

if {$mode eq "func" && !$final} {
  set slew_nets {}
  foreach pin [slew_violators] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "slew violator $pin has no net in the database"
    }
    lappend slew_nets [$iterm getNet]
  }
  set slew_buffers 0
  foreach net [lmap name [lsort -unique [lmap net $slew_nets {$net getName}]] {$block findNet $name}] {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "slew violator net [$net getName] has no driver"
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name slew_buffer_$slew_buffers
    incr slew_buffers
  }
  puts "Slew buffers on extracted wires: $slew_buffers"
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp
}
# WEAK DRIVERS ON LONG WIRES
# A logic cell with no stronger size can drive a wire that the detailed router made long. In R29 and R30 an
# sg13g2_xor2_1 in lane 1 drove 82.6 fF with 1.08 ns of slew and 0.92 ns of delay, and repair_timing found
# no move but pin swaps, whose estimated gain each round's reroute took back (-0.093 ns in R29, -0.027 ns
# after three rounds in R30, kit's library). On every path that misses the margin, a logic cell that drives
# 60 fF or more gets a buf_8 beside it, which then drives the wire. Ports, macros, registers, buffers and
# clock gates are left to repair_timing.
proc weak_drivers {slack_max cap_min_ff} {
  # The report gives capacitance in the session's unit (pF with the kit's Liberty).
  set cap_min [expr {$cap_min_ff * 1e-15 / [sta::unit_scale capacitance]}]
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $slack_max -fields {fanout cap slew} -digits 4 -format full
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $fields] == 8 && [lindex $fields 5] in {^ v}
        && [regexp {^\d+$} [lindex $fields 0]] && [regexp {^\((\S+)\)$} [lindex $fields 7] -> cell]} {
      set cap [lindex $fields 1]
      if {![string is double -strict $cap]} {
        error "unparsed path line: $line"
      }
      if {$cap >= $cap_min && [string match sg13g2_* $cell]
          && ![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|sdf|df|dll|dlh)} $cell]} {
        lappend pins [lindex $fields 6]
      }
    }
  }
  return [lsort -unique $pins]
}

if {$final} {
  set drive_buffers 0
  set tag [file rootname [file tail $::env(ECO_OUTPUT)]]
  foreach pin [weak_drivers $margin 60.0] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "weak driver $pin has no net in the database"
    }
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    puts "[$net getName]: buf_8 beside [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name drive_buffer_${tag}_$drive_buffers
    incr drive_buffers
  }
  puts "Drive buffers beside weak drivers: $drive_buffers"
  # The hold buffers stay as they are, since this session times func alone.
  set held {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_last_gasp
  foreach inst $held {
    $inst setDoNotTouch 0
  }
} else {
  repair_timing -hold -hold_margin $margin
  if {$mode eq "func"} {
    repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -skip_last_gasp
  }
}

# A repair that buffers a port net can leave its diode behind the new cell.
source $::env(FLOW_SCRIPTS)/input_diodes.tcl
protect_inputs $block

source $::env(FLOW_SCRIPTS)/fences.tcl
adopt_fence_buffers $block

# Only new and resized cells may move. Legalizing them among free neighbours moved a score register
# 190 um in a trial and cost 1.7 ns of setup.
proc legalize_new_cells {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new_cells $block $before

# Every net on a new, resized, moved or pin-swapped cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO reroutes [llength $touched] nets"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
estimate_parasitics -global_routing
report_slack "Mode $mode, slack after the ECO at global route"

# ROUTE
filler_placement $fill_cells
check_placement -verbose
global_connect
set_thread_count 8
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]

# ANTENNAS
# repair_antennas would route its diodes with the router's congestion check on, and the global router
# of this session sees none of the routed wires, so its congestion is spurious and the detailed router
# refuses the guides (DRT-0352). A diode is put beside every gate pin that check_antennas reports, and
# its net is routed again like the others.
proc antenna_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^  Pin: +(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      lappend pins [list $net $pin]
    }
  }
  close $stream
  return [lsort -unique $pins]
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set tag [file rootname [file tail $::env(ECO_OUTPUT)]]
set antenna_rounds 0
set diodes 0
while {[check_antennas -report_file $reports/antenna_eco_$mode.rpt] > 0 && $antenna_rounds < 3} {
  remove_fillers
  global_route -start_incremental
  foreach entry [antenna_pins $reports/antenna_eco_$mode.rpt] {
    lassign $entry net_name pin_name
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "antenna report names $pin_name on $net_name, which the database lacks"
    }
    set gate [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$gate eq "NULL"} {
      error "antenna report names $pin_name, which the database lacks"
    }

    # Each round's diodes carry its output's name, since the final rounds run in mode func after the func pass.
    # A diode starts on its gate pin, not at the cell's origin, which for an SRAM lies up to 400 um away.
    set diode [odb::dbInst_create $block $diode_master ANTENNA_ECO_${tag}_$diodes]
    if {$diode eq "NULL"} {
      error "diode ANTENNA_ECO_${tag}_$diodes cannot be created"
    }
    [$diode findITerm A] connect $net
    set pin [$gate getBBox]
    $diode setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $diode setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr diodes
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    if {![string match ANTENNA_ECO_* [$inst getName]]} {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  legalize_new_cells $block $before
  global_route -end_incremental -allow_congestion
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  incr antenna_rounds
}
puts "Mode $mode, ECO antenna diodes: $diodes"
check_input_diodes $block
global_connect
write_db $::env(ECO_OUTPUT)
puts "Mode $mode, ECO detailed route violations: $violations"
