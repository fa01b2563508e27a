# VROB macro row and channel blockages

namespace eval ::vrob_floorplan {
    # West to east, each 128x64 and 64x64 slot takes the first unused macro whose name matches
    variable west_slots {*payload_low* *payload_high* *old_tag* *record*}
    variable east_slots {*done* *fault* *done* *fault*}

    # Channel at each end of the row; the tap rule needs rows of at least 14 um beside a macro
    variable edge_channel 17.0
    variable halo 2.0

    # Top part of each channel kept clear of the placer's first spread
    variable mouth_depth 12.0
    variable mouth_overhang 2.0

    proc macros {master} {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master} {
                lappend found $inst
            }
        }
        return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
    }

    # Order the macros of one master by the slot patterns
    proc order {master patterns} {
        set left [macros $master]
        if {[llength $left] != [llength $patterns]} {
            utl::error FLW 911 "expected [llength $patterns] instances of $master, found [llength $left]"
        }
        set ordered {}
        foreach pattern $patterns {
            set index [lsearch -glob [lmap inst $left {$inst getName}] $pattern]
            if {$index < 0} {
                set index 0
                utl::warn FLW 912 "no unused $master matches $pattern; taking [[lindex $left 0] getName]"
            }
            lappend ordered [lindex $left $index]
            set left [lreplace $left $index $index]
        }
        return $ordered
    }
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set site [expr {$site / double($micron)}]

# Find the eight macros
set row [concat [::vrob_floorplan::order fakeregfile_128x64 $::vrob_floorplan::west_slots] \
               [::vrob_floorplan::order fakeregfile_64x64 $::vrob_floorplan::east_slots]]
set widths [lmap inst $row {expr {[[$inst getMaster] getWidth] / double($micron)}}]
set row_width [tcl::mathop::+ {*}$widths]

# Share the width left over: two edge channels and three between the pairs
set edge $::vrob_floorplan::edge_channel
set inner [expr {($core_right - $core_left - $row_width - 2 * $edge) / 3.0}]
puts "Macro row: [format %.2f $row_width] um of macros, channels [format %.2f $edge] um at the ends and [format %.2f $inner] um between pairs"
if {$inner < 2 * $::vrob_floorplan::halo + 14.0} {
    utl::error FLW 913 "channels of [format %.2f $inner] um leave rows under 14 um"
}

# Place pairs back to back, pins facing the channels, flush with the south core edge; the west macro of each pair sits on the site grid
set x [expr {$core_left + $edge}]
set index 0
foreach inst $row width $widths {
    set orient [expr {$index % 2 == 0 ? "R0" : "MY"}]
    if {$index % 2 == 0} {
        set x_site [expr {$core_left + round(($x - $core_left) / $site) * $site}]
    } else {
        set x_site $x
    }
    place_macro -macro_name [$inst getName] -location [list $x_site $core_bottom] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "  [format %-40s [$inst getName]] [[$inst getMaster] getName] $orient at ([format %.3f $x_site], [format %.3f $core_bottom])"
    set x [expr {$x_site + $width}]
    if {$index % 2 == 1} {
        set x [expr {$x + $inner}]
    }
    incr index
}

# Keep the channel mouths clear: a soft blockage across each channel, down from the top of the macros beside it
set edges [list $core_left]
set tops [list 0.0]
foreach inst $row {
    set box [$inst getBBox]
    lappend edges [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}]
    lappend tops [expr {[$box yMax] / double($micron)}]
}
lappend edges $core_right
lappend tops 0.0
set count 0
for {set pair 0} {$pair <= 4} {incr pair} {
    set channel_left [lindex $edges [expr {4 * $pair}]]
    set channel_right [lindex $edges [expr {4 * $pair + 1}]]
    set top [expr {max([lindex $tops [expr {2 * $pair}]], [lindex $tops [expr {2 * $pair + 1}]])}]
    set low [expr {$top - $::vrob_floorplan::mouth_depth}]
    set high [expr {$top + $::vrob_floorplan::mouth_overhang}]
    create_blockage -region [list $channel_left $low $channel_right $high] -soft
    incr count
    puts "  soft blockage over the channel from [format %.2f $channel_left] to [format %.2f $channel_right] um, [format %.2f $low] to [format %.2f $high] um"
}
puts "Placed [llength $row] macros and $count channel blockages"
