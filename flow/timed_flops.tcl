# VROB clocked scan flop count

# Return the scan flops and how many of them have setup and hold checks at SI
# A clock gate held open by a constant loses its clock in the timer, and then its flops' SI checks read INF.
proc vrob_timed_scan_flops {} {
    set flops 0
    set timed 0
    set untimed {}
    foreach cell [get_cells -hierarchical *] {
        if {![string match SDFH* [get_property $cell ref_name]]} continue
        incr flops
        set pin [get_pins [get_full_name $cell]/SI]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {[string is double -strict $setup] && [string is double -strict $hold] && $setup < 1e9 && $hold < 1e9} {
            incr timed
        } elseif {[llength $untimed] < 5} {
            lappend untimed [get_full_name $cell]
        }
    }
    return [list $flops $timed $untimed]
}
