# VROB pin placement

namespace eval ::vrob_io {
    variable layer M5
    variable track_offset 0.012
    variable track_pitch 0.048
    variable pin_size {0.024 0.400}
    variable corner_gap 2.0

    # Ports of one bus, low bit first, found by name
    proc bits {name} {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend found [list -1 $port]
            } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $port -> index]} {
                lappend found [list $index $port]
            }
        }
        if {![llength $found]} {
            utl::error FLW 901 "pin order names $name, which is no port of the design"
        }
        return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
    }

    # Bits [first, first + width) of one bus
    proc slice {name first width} {
        return [lrange [bits $name] $first [expr {$first + $width - 1}]]
    }

    # One lane's or slot's fields, each of its own width
    proc fields {index fields} {
        set names {}
        foreach {name width} $fields {
            lappend names {*}[slice $name [expr {$index * $width}] $width]
        }
        return $names
    }

    proc snap {x} {
        variable track_offset
        variable track_pitch
        return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    }

    # Spread pins evenly between x0 and x1 on one horizontal edge, in list order from west to east
    proc spread {names x0 x1 y} {
        variable layer
        variable pin_size
        set count [llength $names]
        set step [expr {($x1 - $x0) / double($count)}]
        set last -1.0
        set index 0
        foreach name $names {
            set x [snap [expr {$x0 + ($index + 0.5) * $step}]]
            if {$x <= $last} {
                utl::error FLW 902 "pins between $x0 and $x1 um are closer than one track"
            }
            place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
            set last $x
            incr index
        }
    }
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMax] / double($micron)}]
set die_bottom [expr {[$die yMin] / double($micron)}]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set gap $::vrob_io::corner_gap

# Rename's pins on the west 40% of the north edge
set rename {}
lappend rename {*}[::vrob_io::bits dispatch_valid] {*}[::vrob_io::bits dispatch_ready] {*}[::vrob_io::bits dispatch_entry]
foreach bus {dispatch_class dispatch_groups dispatch_vl dispatch_vtype dispatch_pc dispatch_dest dispatch_tag_count dispatch_old_tags} {
    lappend rename {*}[::vrob_io::bits $bus]
}
foreach slot {0 1} {
    lappend rename {*}[::vrob_io::fields $slot {commit_valid 1 commit_entry 7 commit_dest 8 commit_class 3}]
}
foreach slot {0 1} {
    lappend rename {*}[::vrob_io::fields $slot {release_valid 1 release_tag 8}]
}
set split [expr {$core_left + 0.4 * ($core_right - $core_left)}]
puts "Placing [llength $rename] rename pins from $core_left to $split um on the north edge"
::vrob_io::spread $rename [expr {$core_left + $gap}] $split $die_top

# Lanes 0 to 7 from west to east on the rest of the north edge
set lane_width [expr {($core_right - $gap - $split) / 8.0}]
set north_count [llength $rename]
for {set lane 0} {$lane < 8} {incr lane} {
    set names [::vrob_io::fields $lane {lane_valid 1 lane_ready 1 lane_entry 7 lane_group 6 lane_fault 1 lane_element 12 lane_cause 8}]
    set x0 [expr {$split + $lane * $lane_width}]
    ::vrob_io::spread $names $x0 [expr {$x0 + $lane_width}] $die_top
    incr north_count [llength $names]
}
puts "Placed $north_count pins on the north edge"

# Narrow interfaces west of the centre of the south edge
set south_west {}
foreach bus {ring_req_valid ring_req_ready ring_req_write ring_req_addr ring_req_wdata ring_rsp_valid ring_rsp_error ring_rsp_rdata
             ring_clk ring_rst_n
             scalar_valid scalar_entry scalar_pc scalar_vl scalar_vtype scalar_vstart scalar_cause scalar_flush
             store_ack_valid core_rst_n} {
    lappend south_west {*}[::vrob_io::bits $bus]
}
set centre [::vrob_io::snap [expr {($core_left + $core_right) / 2.0}]]
::vrob_io::spread $south_west [expr {$core_left + $gap}] [expr {$centre - 1.0}] $die_bottom

# Core clock at the centre
place_pin -pin_name core_clk -layer $::vrob_io::layer -location [list $centre $die_bottom] -pin_size $::vrob_io::pin_size -force_to_die_boundary

# Test pins east of the centre, 0.5 um apart
set test {}
foreach bus {scan_en scan_in scan_out} {
    lappend test {*}[::vrob_io::bits $bus]
}
::vrob_io::spread $test [expr {$centre + 0.5}] [expr {$centre + 0.5 + 0.5 * [llength $test]}] $die_bottom
puts "Placed [expr {[llength $south_west] + 1 + [llength $test]}] pins on the south edge"

# Check that no port was left out
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        utl::error FLW 903 "port [$bterm getName] has no place in the pin order"
    }
}
