# VROB global route timing

# Take the macro hold margin off
source $::env(VROB_FLOW)/macro_hold.tcl
vrob_macro_hold_margin 0

# Report slack at each corner on the global routes
source $::env(VROB_FLOW)/slack.tcl
set lines [vrob_slack_lines "global route"]
report_clock_skew -setup
report_clock_skew -hold
set handle [open $::env(REPORTS_DIR)/grt_timing.txt w]
puts $handle [join $lines "\n"]
close $handle
