# DESIGN
read_db $::env(FLOW_BUILD)/pdn.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# SCAN ENABLE
# The flow leaves scan_en free, where the SDC holds it low for sign-off's functional mode. Held low,
# its net of several thousand scan enables is never buffered and shift paths get no hold repair.
# Its setup is cut here because scan_en only changes in shift, whose 20 ns period sign-off times.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# GLOBAL PLACEMENT
# Buffers that timing-driven placement adds join no group, so a fence pushed those on its nets out of
# it, up to a millimetre from their loads. Nets of fenced cells are held while the placer runs and
# are buffered by repair_design after it.
set fenced_nets {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend fenced_nets $net
      }
    }
  }
}
set fenced_nets [lsort -unique $fenced_nets]
foreach net $fenced_nets {
  $net setDoNotTouch 1
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
foreach net $fenced_nets {
  $net setDoNotTouch 0
}

# The dout registers were fixed at the SRAM pin edges for the placer, and are legalized from here on.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# PHASE SELECTS
# Each lane's select register drives the phase muxes of its whole strip, about 470 pins over 1 mm. The placer
# leaves it at the strip's east end with its other nets, where the select tree then reached the far end of the
# strip through ten buffers (R15, global route), so it is moved to the centre of its loads.
set selects 0
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  set output [$inst findITerm Q]
  if {$group eq "NULL" || ![regexp {^lane\d+$} [$group getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 200} {
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    puts [format "%s moved to the centre of its %d loads (%.0f, %.0f um)" [$inst getName] [llength $xs] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr selects
  }
}
if {$selects != [llength [lsearch -all -regexp [lmap group [$block getGroups] {$group getName}] {^lane\d+$}]]} {
  error "found $selects lane select registers, expected one in each lane"
}

# CLOCK GATES
# A gate's output net has hundreds of sinks, which the placer weighs lightly, so gates were left up to 600 um
# from their registers with the enable logic. Each gate moves to the centre of its registers, so that the
# tree below it starts among them and its idle branches carry no long wire.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "clock gate [$inst getName] drives no register"
  }
  lassign [$inst getLocation] old_x old_y
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  puts [format "%s moved %.0f um to the centre of its %d registers" [$inst getName] \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}] [llength $xs]]
  incr gates
}
puts "Clock gates placed: $gates"
write_db $::env(FLOW_BUILD)/global_place.odb

# SCAN STITCHING
source $::env(FLOW_SCRIPTS)/scan.tcl
stitch_scan_chains $::env(SCAN_CHAINS) $::env(FLOW_BUILD)/scan_chains.txt

# SPARE CELLS
# Groups of common gates and a reset flop for metal-only fixes, spread over the logic band (fences included)
# and the east strip. Their inputs are tied low, at most eight pins to a tie cell, and the gates and tie nets
# are dont_touch so that no repair takes them. The flops stay free, because the tree builder stops on a
# dont_touch flop (ODB-0370), and they are not stitched into a chain.
set spare_cells {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
  sg13g2_a21oi_2 sg13g2_mux2_1 sg13g2_buf_4 sg13g2_dfrbp_1}
set fences {}
foreach group [$block getGroups] {
  lappend fences [list $group [lindex [[$group getRegion] getBoundaries] 0]]
}
set band_x0 [tcl::mathfunc::min {*}[lmap fence $fences {[lindex $fence 1] xMin}]]
set band_x1 [tcl::mathfunc::max {*}[lmap fence $fences {[lindex $fence 1] xMax}]]
set band_y0 [tcl::mathfunc::min {*}[lmap fence $fences {[lindex $fence 1] yMin}]]
set band_y1 [tcl::mathfunc::max {*}[lmap fence $fences {[lindex $fence 1] yMax}]]
set core [$block getCoreArea]

set spare_sites {}
foreach column {1 2 3 4 5 6 7} {
  foreach row {1 2} {
    lappend spare_sites [list [expr {$band_x0 + ($band_x1 - $band_x0) * (2 * $column - 1) / 14}] \
      [expr {$band_y0 + ($band_y1 - $band_y0) * (2 * $row - 1) / 4}]]
  }
}
foreach row {1 2 3 4 5 6 7 8} {
  lappend spare_sites [list [expr {($band_x1 + [$core xMax]) / 2}] \
    [expr {[$core yMin] + ([$core yMax] - [$core yMin]) * (2 * $row - 1) / 16}]]
}

set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set spare_insts {}
set spare_count 0
set group_index 0
foreach site $spare_sites {
  lassign $site x y
  set fence_group NULL
  foreach fence $fences {
    lassign $fence group box
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set fence_group $group
    }
  }
  set members {}
  set inputs {}
  set cell_index 0
  foreach master_name $spare_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${group_index}_$cell_index]
    lappend members $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    incr cell_index
    incr spare_count
  }
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    set tie [odb::dbInst_create $block $tie_master spare_${group_index}_tie_[expr {$first / 8}]]
    set net [odb::dbNet_create $block spare_${group_index}_low_[expr {$first / 8}]]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend members $tie
  }
  foreach inst $members {
    lappend spare_insts $inst
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    if {$fence_group ne "NULL"} {
      $fence_group addInst $inst
    }
  }
  incr group_index
}

# Supplies are joined before dont_touch is set, since global_connect passes over dont_touch cells.
global_connect
foreach inst $spare_insts {
  if {![string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "Spare cells: $spare_count in $group_index groups, with their tie cells"

# FILE INPUT BUFFERS
# Every input that fans out to more than eight data pins of the segment file (the read selects) gets a
# buffer of the file's own, put inside the fence at the point nearest the driver, which takes all of
# the file's pins. The net outside the file then ends at its edge, and the select tree that repair_design
# builds stays inside the fence.
set control_pins {CLK GCLK SCD SCE RESET_B SET_B}
set file_group [$block findGroup segment_file]
set fence [lindex [[$file_group getRegion] getBoundaries] 0]
set inset [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set input_nets {}
foreach inst [$file_group getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend input_nets [$iterm getNet]
    }
  }
}
# The nets are taken in order of name. Sorted as object handles, the order followed memory addresses, so two
# builds of one commit numbered the buffers differently and diverged from there (R27 against R28).
set input_names [lsort -unique [lmap net $input_nets {$net getName}]]
set input_buffers 0
foreach net [lmap name $input_names {$block findNet $name}] {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match u_segment_file/* [[$iterm getInst] getName]]
              && [[$iterm getMTerm] getName] ni $control_pins} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0 || [llength $loads] <= 8
      || [string match u_segment_file/* [[$driver getInst] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] \
    u_segment_file/input_buffer_$input_buffers]
  set buffered [odb::dbNet_create $block u_segment_file/input_buffered_$input_buffers]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set source [[$driver getInst] getBBox]
  set x [expr {min(max(([$source xMin] + [$source xMax]) / 2, [$fence xMin] + $inset), [$fence xMax] - $inset)}]
  set y [expr {min(max(([$source yMin] + [$source yMax]) / 2, [$fence yMin] + $inset), [$fence yMax] - $inset)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $file_group addInst $buffer
  incr input_buffers
}
puts "Segment file input buffers: $input_buffers"

# PORT BUFFERS AND DESIGN REPAIR
buffer_ports

# buffer_ports passes over inputs held by case analysis (test_mode), and those switch in test, so
# they get their buffer here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set load [lindex $loads 0]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
    continue
  }

  # insert_buffer crashes on this netlist, so the buffer is made by hand at the port.
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_port_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

# Wires are cut at 300 um. The detected pair reaches the segment file from the score unit beside the
# east strip, and stage 1 of every lane runs the length of its strip, so both need repeaters that slew
# and capacitance repair alone does not add.
repair_design -max_wire_length 300

# SPLIT FILE PORT NETS
# A net into the segment file must stay within 400 um. Where a driver outside the file spreads its loads over
# more than 250 um (the timing code goes to the phase unit and the register bank as well), the loads outside
# the file get a buffer of their own beside the driver, and the file's net runs only from the driver to the file.
set dbu [$block getDbUnitsPerMicron]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set feeds_file 0
  set away {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set group [$inst getGroup]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {$group ne "NULL" && [$group getName] eq "segment_file"} {
      set feeds_file 1
    } else {
      lappend away $iterm
    }
  }
  if {$driver eq "NULL" || !$feeds_file || [llength $away] == 0
      || [string match u_segment_file/* [[$driver getInst] getName]]} {
    continue
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span <= 250.0} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] file_port_split_$split_count]
  set split_net [odb::dbNet_create $block file_port_split_net_$split_count]
  foreach iterm $away {
    $iterm disconnect
    $iterm connect $split_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $split_net
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "%s spans %.0f um: %d loads outside the file moved behind file_port_split_%d" \
    [$net getName] $span [llength $away] $split_count]
  incr split_count
}
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/fences.tcl
adopt_fence_buffers $block
detailed_placement

# SETUP REPAIR
# repair_design builds its fanout trees without regard to slack, so setup is repaired once the cells
# are legal. It aims 0.6 ns above zero, because the clock tree's skew and the routed wires are still to
# come, and stops where no move helps. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.6 -skip_last_gasp
adopt_fence_buffers $block

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(FLOW_BUILD)/place.odb

# REPORTS
estimate_parasitics -placement
report_design_area
report_cell_usage
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast
report_wns -max
report_tns -max
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONGESTION
# The routing stage's layer adjustments give the estimate. They are set only now, because the placer
# reads them too and would inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_BUILD)/congestion.rpt

# FILE PORT NETS
# Every net that joins a data pin of the segment file to a data pin outside it or to a port is listed,
# longest first, with the bounding box of its pins and its global route length. They estimate the
# routed lengths that the specification limits to 400 um. A buffer input counts as a control pin when
# every pin behind it is one, so the scan enable and reset trees are seen through.
proc control_pin {iterm} {
  global control_pins control_buffer
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] in $control_pins} {
    return 1
  }
  if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    return 0
  }
  set id [$inst getId]
  if {![info exists control_buffer($id)]} {
    set control_buffer($id) 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        set control_buffer($id) 0
        continue
      }
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![control_pin $sink]} {
          set control_buffer($id) 0
          break
        }
      }
    }
  }
  return $control_buffer($id)
}

set file_nets {}
foreach inst [$block getInsts] {
  if {![string match u_segment_file/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![control_pin $iterm]} {
      lappend file_nets $net
    }
  }
}
set port_nets {}
foreach net [lsort -unique $file_nets] {
  set outside [llength [$net getBTerms]]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
    if {![string match u_segment_file/* [[$iterm getInst] getName]] && ![control_pin $iterm]} {
      incr outside
    }
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {$outside == 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
  lappend port_nets [list [$net getName] $span]
}
if {[llength $port_nets] == 0} {
  error "no net joins a data pin of the segment file to the rest of the block"
}

# report_wire_length looks nets up by their timing names, which carry no escapes.
set route_file $::env(FLOW_BUILD)/file_ports_route.txt
report_wire_length -net [lmap entry $port_nets {string map {\\ {}} [lindex $entry 0]}] -global_route \
  -file $route_file
set stream [open $route_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^grt: (\S+) ([0-9.]+) } $line -> name length]} {
    set route_length([string map {\\ {}} $name]) $length
  }
}
close $stream
set rows {}
foreach entry $port_nets {
  lassign $entry name span
  set name [string map {\\ {}} $name]
  if {![info exists route_length($name)]} {
    error "no global route length for the file port net $name"
  }
  lappend rows [list $name $span $route_length($name)]
}
set rows [lsort -real -decreasing -index 2 $rows]
set report [open $::env(FLOW_BUILD)/file_ports.rpt w]
set over 0
foreach row $rows {
  incr over [expr {[lindex $row 2] > 400.0}]
}
puts $report [format "file port nets %d, longest global route %.1f um (%s), over 400 um %d" \
  [llength $rows] [lindex $rows 0 2] [lindex $rows 0 0] $over]
puts $report [format "%10s %10s  %s" "route um" "pins um" net]
foreach row $rows {
  lassign $row name span length
  puts $report [format "%10.1f %10.1f  %s" $length $span $name]
}
close $report
puts [format "File port nets: %d, longest global route %.1f um, over 400 um %d" \
  [llength $rows] [lindex $rows 0 2] $over]
