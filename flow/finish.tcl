# DESIGN
read_db $::env(FLOW_BUILD)/eco.odb
define_corners slow fast
foreach lib $::env(KIT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(KIT_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
global_connect
write_db $::env(FLOW_BUILD)/6_final.odb
write_def $::env(FLOW_BUILD)/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $::env(FLOW_BUILD)/6_final.v

# PARASITICS
# The platform's rules are nominal, so the corners take their capacitance 12% above and below it, as
# sign-off does. adjust_rc scales the one extraction for each corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach {corner scale} [list slow 1.12 fast 0.88] {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $::env(FLOW_BUILD)/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/6_final_$corner.spef
}

# CONSTRAINTS
# Read once the parasitics are in, so that the port budgets count from the extracted arrivals.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPORTS
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%-4s setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
