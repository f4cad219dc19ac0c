# DESIGN
# The connected database before routing: existing nets keep their wires, new branches are estimated from the
# placement.
read_db $::env(ECO_OUT)/connect.odb
define_corners slow fast
foreach lib $::env(KIT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(KIT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set plan [open $::env(ECO_OUT)/plan.json]
set text [read $plan]
close $plan
regexp {"hold": "([^"]+)"} $text -> hold
set strobe {u_capture/subframe_strobe$_DFF_PN0_}

# HOLD FROM THE SPARE FLOP TO THE STROBE FLOP
# Fast corner, with both clock arrivals: the spare's on its new branch of the strobe flop's leaf net.
report_checks -path_delay min -scenes fast -from [get_cells $hold] -to [get_cells $strobe] \
  -format full_clock_expanded -fields {slew capacitance fanout}
set path [lindex [find_timing_paths -path_delay min -scenes fast -from [get_cells $hold] -to [get_cells $strobe]] 0]
set hold_slack [get_property $path slack]
puts [format "ECO hold %s to strobe flop at fast: %.3f ns" $hold $hold_slack]

# NEW PATHS AT SLOW
report_checks -path_delay max -scenes slow -through [get_nets eco_*] -group_path_count 5 -format end
set setup_slack 1e9
foreach path [find_timing_paths -path_delay max -scenes slow -through [get_nets eco_*] -group_path_count 20] {
  set setup_slack [expr {min($setup_slack, [get_property $path slack])}]
}
puts [format "ECO worst setup through the new nets at slow: %.3f ns" $setup_slack]

# SLEW AND FANOUT ON THE TOUCHED NETS
set clock_slew [get_property [get_pins $hold/CLK] slew_max]
puts [format "ECO clock slew at %s/CLK: %.3f ns" $hold $clock_slew]
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$hold_slack < 0 || $setup_slack < 0 || $clock_slew > 0.15} {
  error [format "ECO timing before routing: hold %.3f, setup %.3f, clock slew %.3f ns" $hold_slack $setup_slack $clock_slew]
}
puts "ECO TIMING PASS"
