# DESIGN
read_db $::env(FLOW_BUILD)/cts.odb
define_corners slow fast
foreach lib $::env(KIT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(KIT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
# Held free as in placement, so that shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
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

proc setup_slack {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
}

proc hold_slack {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]
}

# The final congestion table ends with the total overflow.
proc routed_overflow {log} {
  set overflow -1
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow < 0} {
    error "no congestion table in the global router's output"
  }
  return $overflow
}

# INPUT DIODES
# The clock tree and its hold repair are in, so each diode joins the net that the port keeps. Only the diodes
# move while they are legalized.
source $::env(FLOW_SCRIPTS)/input_diodes.tcl
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
protect_inputs $block
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_input_diodes $block

# GLOBAL ROUTE
# Metal2 and Metal3 carry most pin access, so they keep the most room for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
set overflow [routed_overflow [utl::teeStringEnd]]
estimate_parasitics -global_routing
report_slack "Slack at global route"

# REPAIR AT GLOBAL ROUTE
# Repair only where the global-route parasitics show a miss, and with a margin, since each round
# reroutes the nets it touched. Buffer removal stays off: it took the repeaters off the BIST enable of
# C1 and left a NOR gate driving 0.17 pF with 2.2 ns of slew.
if {[setup_slack] < 0.0 || [hold_slack] < 0.0} {
  global_route -start_incremental
  if {[setup_slack] < 0.0} {
    repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_buffer_removal
  }
  repair_timing -hold -hold_margin 0.05

  # Hold delay can land on paths that already miss setup (R10: lane paths from -0.29 to -0.51 ns), so
  # setup is repaired once more, with no margin.
  repair_timing -setup -setup_margin 0.0 -skip_last_gasp -skip_buffer_removal
  protect_inputs $block

  # A repair buffer inside a fence joins its group, or legalization moves it out: two lane buffers went
  # 190 um from their gates and took lane setup from +0.061 to -0.755 ns (R33).
  source $::env(FLOW_SCRIPTS)/fences.tcl
  adopt_fence_buffers $block
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $reports/congestion_repair.rpt
  set overflow [routed_overflow [utl::teeStringEnd]]
  estimate_parasitics -global_routing
  report_slack "Slack after repair at global route"
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $reports/antenna_global_route.rpt
estimate_parasitics -global_routing
report_slack "Slack after antenna repair"
write_db $::env(FLOW_BUILD)/global_route.odb

# ROUTING GATE
# Detailed routing and its antenna rounds take about 20 minutes here, so they start only on a clean
# global route with setup within about 7% of the period, which the ECO after routing may still recover.
# Otherwise the worst paths and the congestion are reported and the stage stops.
puts [format "Global route overflow %d, setup WNS %.3f ns at slow" $overflow [setup_slack]]
if {$overflow > 0 || [setup_slack] < -0.6} {
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout}
  error "global route not ready for detailed routing (overflow $overflow, see $reports/congestion.rpt)"
}

check_input_diodes $block

# FILL
# Plain fill only, placed before detailed routing. The kit's decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# DETAILED ROUTE
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log \
  -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Detailed route violations: $violations"

# A diode that the first route still needs costs one more detailed route, up to three rounds. The
# fill comes out first to make room for it.
set antenna_rounds 0
while {[check_antennas -report_file $reports/antenna_route.rpt] > 0 && $antenna_rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  incr antenna_rounds
}
global_connect
write_db $::env(FLOW_BUILD)/route.odb

# REPORTS
report_design_area
puts "Detailed route violations: $violations"
