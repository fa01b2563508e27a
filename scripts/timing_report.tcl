# VROB timing report

source $::env(VROB_HOME)/flow/libraries.tcl
source $::env(VROB_HOME)/flow/timed_flops.tcl
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set judged [expr {$corner eq "typical"}]
set failures 0

proc fail {message} {
    global failures
    puts "timing: FAIL $message"
    incr failures
}

# Read one corner, the routed design and its parasitics
foreach file [list $::env(TIMING_ODB) $::env(TIMING_SPEF)] {
    if {![file exists $file]} {
        puts "timing: FAIL no file $file"
        exit 1
    }
}
vrob_read_libraries $corner
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VROB_HOME)/flow/vrob_$mode.sdc
set_propagated_clock [all_clocks]
puts "timing: $mode mode, $corner corner"

# Summarize setup and hold
foreach {check type} {setup max hold min} {
    set worst [sta::format_time [sta::worst_slack_cmd $type] 1]
    set total [sta::format_time [sta::total_negative_slack_cmd $type] 1]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        fail "no $check slack ($worst)"
        continue
    }
    set count [sta::endpoint_violation_count $type]
    puts [format "timing: %-5s worst %8.1f ps  total %9.1f ps  failing endpoints %d" $check $worst $total $count]
    if {$judged && $worst < 0} {
        fail "$check slack $worst ps at the $corner corner"
    }
}
if {!$judged} {
    puts "timing: the $corner corner is judged by the sign-off, these figures are for the record"
}

# Count the timed scan flops
lassign [vrob_timed_scan_flops] flops timed untimed
puts "timing: $timed of $flops scan flops timed at SI"
if {$flops == 0 || $timed != $flops} {
    fail "[expr {$flops - $timed}] scan flops untimed, for example $untimed"
}

# Look for unconstrained endpoints and unclocked registers
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^Warning: .*$} $messages]
puts "timing: check_setup gave [llength $warnings] warnings"
foreach warning $warnings {
    fail "check_setup: $warning"
}

# Write the worst paths
# Setup at the slow corner and hold at the fast corner, one path for each endpoint.
set paths {}
if {$corner eq "slow"} {
    set paths max
} elseif {$corner eq "fast"} {
    set paths min
}
if {[llength $paths]} {
    puts "timing: five worst [dict get {max setup min hold} $paths] paths"
    report_checks -path_delay $paths -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -fields {fanout} -digits 1
}

if {$failures} {
    puts "timing: FAIL, $failures failures"
    exit 1
}
puts "timing: done"
