# ANTENNAS ON THE SPLICED DATABASE
# No diode may be added in a metal-only change, so an antenna error stops the stage, to be mended in metal with a
# Metal3 jumper on the branch.
read_db $::env(FLOW_BUILD)/eco.odb
set violations [check_antennas -report_file $::env(FLOW_BUILD)/eco_antenna.rpt]
puts "ECO antenna violations: $violations"
if {$violations > 0} {
  error "antenna violations after the ECO, see $::env(FLOW_BUILD)/eco_antenna.rpt"
}
