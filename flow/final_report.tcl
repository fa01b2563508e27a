# VROB final timing

source $::env(VROB_FLOW)/slack.tcl

# Read the extracted parasitics at each corner
# The stock report reads the SPEF without a corner, which leaves the fast corner's hold a few ps off.
foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report slack and skew at each corner
set lines [vrob_slack_lines "final"]
foreach corner [sta::scenes] {
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
}
set handle [open $::env(REPORTS_DIR)/final_timing.txt w]
puts $handle [join $lines "\n"]
close $handle
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS_DIR)/final_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS_DIR)/final_hold_paths.txt
