# VROB routed ECO: nets that break a slew limit once routed

# Return the nets with a pin over its max slew limit at any corner, read from the checker's report
# The report's pin lines read "pin limit slew slack (VIOLATED)". A count of violations with no pin read from the
# report is an error, so that a changed report format cannot pass as a clean design.
proc vrob_slew_violating_nets {} {
    set count [sta::max_slew_violation_count]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set nets {}
    set pins 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "slew split: no pin $name in the design"
        }
        incr pins
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
    if {$count > 0 && $pins == 0} {
        error "slew split: $count slew violations counted, but no violating pin read from the report"
    }
    return [dict keys $nets]
}

# Move the half of a net's loads that lies farther from its driver onto a new buffer at their centre
# The loads are split at the median of the axis along which they spread the most. The buffer takes the driver's
# cell when the driver is a buffer, else BUFx12f. Its wires are built by the ECO's reroute.
proc vrob_split_slew_net {net_name index} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "slew split: no net $net_name"
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "slew split: no location for a load of $net_name"
            }
            lappend loads [list $iterm $x $y]
        }
    }
    if {$driver eq "" || [llength $loads] < 2} {
        error "slew split: $net_name has no driver or fewer than two loads"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]

    # Take the group whose centre lies farther from the driver
    set far ""
    set far_distance -1
    foreach group $groups {
        set cx [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / [llength $group]}]
        set cy [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]) / [llength $group]}]
        set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
        if {$distance > $far_distance} {
            set far $group
            set far_distance $distance
            set far_x $cx
            set far_y $cy
        }
    }

    set driver_master [[[$driver getInst] getMaster] getName]
    set cell [expr {[string match BUF* $driver_master] ? $driver_master : "BUFx12f_ASAP7_75t_L"}]
    set load_pins [lmap load $far {get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net [get_nets $net_name] -load_pins $load_pins \
        -location [list [expr {$far_x / $dbu}] [expr {$far_y / $dbu}]] -buffer_name vrob_slew_split_$index
    return [format "slew split: %s, %d loads, %d moved to %s at (%.2f, %.2f)" $net_name [llength $loads] \
        [llength $far] $cell [expr {$far_x / $dbu}] [expr {$far_y / $dbu}]]
}
