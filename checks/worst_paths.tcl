# LIBRARIES AND LAYOUT
suppress_message STA 1212
foreach library $::env(PATHS_LIBS) {
    read_liberty $library
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)

# CONSTRAINTS
# The SDC is read after the parasitics, as sign-off reads it, so that the
# mean clock arrivals of its port budgets see the extracted tree.
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
    read_sdc $sdc
}

# PATHS
# Each path group gives its own worst endpoints, so the overall worst
# are among them, and the driver picks them.
set side $::env(PATHS_SIDE)
set count $::env(PATHS_COUNT)
report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded \
    -fields {input_pin fanout cap slew} -digits 3 > $::env(PATHS_REPORT)
report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -format json > $::env(PATHS_JSON)

puts "RESULT done"
