# VROB slack by corner

# Return one line of worst and total slack for each corner
proc vrob_slack_lines {title} {
    # Find the required times first, because the incremental worst slack can keep a stale entry after replace_cell
    # (-439.2 ps in the power recovery of run r24, where the paths had +21.1 ps).
    sta::find_requireds
    set lines {}
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        lappend lines [format "%-20s %-5s setup WNS %7.1f ps TNS %10.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $title $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    puts [join $lines "\n"]
    return $lines
}
