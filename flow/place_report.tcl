# VROB placed timing and size

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set lines {}

# Worst setup and hold, ideal clocks
lappend lines [format "setup WNS %s ps, TNS %s ps; hold WNS %s ps (ideal clocks)" \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1]]

# Size and utilization: cells without fill, decap and taps, plus macros, over the core
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
lappend lines [format "cells %d, cell area %.0f um2, macros %.0f um2, utilization %.1f%%, SLVT %.1f%% of cells" \
    $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]

# Worst path families: endpoints whose start and end registers differ only in bit and row indices
proc vrob_unit {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set parts [split [get_full_name [$pin instance]] /]
    return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
}
proc vrob_family {name} {
    regsub {\$_[A-Z0-9_]+_} $name {} name
    return [regsub -all {\[\d+\]} $name {[*]}]
}
set families {}
# List endpoints within 50 ps of failing, so that the report shows the critical families while they still pass
set path_ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 50]
foreach path_end [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set key "[vrob_family [get_full_name $start]] -> [vrob_family [get_full_name [$path_end pin]]]"
    if {[dict exists $families $key]} {
        dict set families $key count [expr {[dict get $families $key count] + 1}]
        continue
    }
    regexp {^\S+ (\S+)} [$path tag] -> corner
    set units {}
    set launched 0
    foreach pin [lreverse [$path pins]] {
        if {$pin eq $start} {
            set launched 1
        }
        if {!$launched} continue
        set unit [vrob_unit $pin]
        if {[lindex $units end] ne $unit} {
            lappend units $unit
        }
    }
    dict set families $key [dict create count 1 slack [$path_end slack] corner $corner units [join $units " > "]]
}
lappend lines "[llength $path_ends] endpoints below 50 ps of slack in [dict size $families] families; the worst 25 families:"
lappend lines [format "%8s %6s  %-7s %s" slack count corner "start -> end (units)"]
set shown 0
dict for {key family} $families {
    if {[incr shown] > 25} break
    lappend lines [format "%8s %6d  %-7s %s (%s)" [sta::format_time [dict get $family slack] 1] [dict get $family count] \
        [dict get $family corner] $key [dict get $family units]]
}

puts [join $lines "\n"]
if {[info exists ::env(REPORTS_DIR)]} {
    set handle [open $::env(REPORTS_DIR)/placed_timing.txt w]
    puts $handle [join $lines "\n"]
    close $handle
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} > $::env(REPORTS_DIR)/placed_paths.txt
}
