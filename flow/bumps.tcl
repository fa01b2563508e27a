# VROB bump lattice and IR sources

# Bumps at a 50 um pitch in a VDD and VSS checkerboard, centred on the die, every 20 um pad inside it.
# Each bump feeds its net's M9 straps under the pad, at points 2 um apart along each strap's centre line,
# since one point per strap crossing overstates the current crowding at the pad.
proc vrob_bump_sources {{pitch 50.0} {pad 20.0} {step 2.0}} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set width [expr {([$die xMax] - [$die xMin]) / $micron}]
    set height [expr {([$die yMax] - [$die yMin]) / $micron}]
    set columns [expr {int(floor(($width - $pad) / $pitch)) + 1}]
    set rows [expr {int(floor(($height - $pad) / $pitch)) + 1}]
    if {$columns < 1 || $rows < 1} {
        utl::error FLW 941 "a die of $width x $height um holds no $pad um pad"
    }
    set x0 [expr {[$die xMin] / $micron + ($width - $pitch * ($columns - 1)) / 2.0}]
    set y0 [expr {[$die yMin] / $micron + ($height - $pitch * ($rows - 1)) / 2.0}]
    puts "Bumps: $columns x $rows at $pitch um, first centre at ([format %.3f $x0], [format %.3f $y0]) um on a [format %.3f $width] x [format %.3f $height] um die"

    # Collect each supply net's M9 straps
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            utl::error FLW 942 "no supply net $net_name"
        }
        set straps($net_name) {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                lappend straps($net_name) [list [expr {[$box xMin] / $micron}] [expr {[$box xMax] / $micron}] \
                    [expr {[$box yMin] / $micron}] [expr {[$box yMax] / $micron}]]
            }
        }
    }

    set sources {VDD {} VSS {}}
    set half [expr {$pad / 2.0}]
    set count [expr {int(round($pad / $step))}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
            set x [expr {$x0 + $column * $pitch}]
            set y [expr {$y0 + $row * $pitch}]
            set points {}
            foreach strap [lsort -unique $straps($net_name)] {
                lassign $strap left right bottom top
                set centre_x [expr {($left + $right) / 2.0}]
                if {$centre_x < $x - $half || $centre_x > $x + $half} continue
                for {set index 0} {$index < $count} {incr index} {
                    set point_y [expr {$y - $half + ($index + 0.5) * $step}]
                    if {$point_y < $bottom || $point_y > $top} continue
                    lappend points [list [format %.3f $centre_x] [format %.3f $point_y]]
                }
            }
            if {![llength $points]} {
                utl::error FLW 943 "the $net_name bump at ([format %.3f $x], [format %.3f $y]) covers no $net_name M9 strap"
            }
            dict lappend sources $net_name {*}$points
            puts "  $net_name bump at ([format %.3f $x], [format %.3f $y]): [llength $points] feed points"
        }
    }
    return $sources
}

# Print the sources as the sign-off configuration takes them
proc vrob_bump_toml {sources} {
    set lines {}
    foreach net_name {VDD VSS} {
        set points [lmap point [dict get $sources $net_name] {format {["M9", %s, %s]} {*}$point}]
        lappend lines "sources.$net_name = \[[join $points {, }]\]"
    }
    return [join $lines "\n"]
}

set toml [vrob_bump_toml [vrob_bump_sources]]
puts $toml
if {[info exists ::env(REPORTS_DIR)]} {
    set handle [open $::env(REPORTS_DIR)/bump_sources.toml w]
    puts $handle $toml
    close $handle
}
