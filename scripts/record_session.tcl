set libraries $::env(RECORD_LIBS)
foreach file [list $::env(ODB_FILE) $::env(SPEF_FILE) $::env(RECORD_SDC) {*}$libraries] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}

# DESIGN
read_db $::env(ODB_FILE)
foreach library $libraries {
  read_liberty $library
}
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# Read after the parasitics, as at the finish stage, so that the port budgets count from the extracted
# clock arrivals.
set ::clock_tree_built 1
read_sdc $::env(RECORD_SDC)
set_propagated_clock [all_clocks]
