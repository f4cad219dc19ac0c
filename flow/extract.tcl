# A session of its own, because extraction drops the router's patches from the database in memory.
# The platform's rules are nominal, so the corners take their capacitance 12% above and below it, as
# sign-off does. The wires are extracted once, and adjust_rc scales that one result for each corner.
read_db $::env(ODB_FILE)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach {corner scale} [list slow 1.12 fast 0.88] {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $::env(SPEF_STEM)_$corner.spef
}
