# VROB north band survey

foreach name {NORTH_BAND_ODB NORTH_BAND_PART NORTH_BAND_WORK NORTH_BAND_HALO} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "north_band: FAIL, $name is not set"
        exit 1
    }
}
set part $::env(NORTH_BAND_PART)
if {$part ni {route final}} {
    puts "north_band: FAIL, NORTH_BAND_PART must be route or final, not $part"
    exit 1
}
set shown [file tail [file dirname $::env(NORTH_BAND_ODB)]]/[file tail $::env(NORTH_BAND_ODB)]
if {![file exists $::env(NORTH_BAND_ODB)]} {
    puts "north_band: FAIL, no database $shown"
    exit 1
}
set work $::env(NORTH_BAND_WORK)
file mkdir $work

puts "north_band: reading $shown"
read_db $::env(NORTH_BAND_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    return [expr {$value / $::micron}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Overlap of two ranges, zero when they are apart
proc overlap {low high band_low band_high} {
    return [expr {max(0.0, min($high, $band_high) - max($low, $band_low))}]
}

# Number of sorted track positions strictly between low and high
proc tracks_between {positions low high} {
    set below [lsearch -sorted -real -bisect $positions $low]
    set last [lsearch -sorted -real -bisect $positions $high]
    if {$last >= 0 && [lindex $positions $last] == $high} {
        incr last -1
    }
    return [expr {max(0, $last - $below)}]
}

lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top

# Find the top of the macro row
set macro_top ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
        set top [um [[$inst getBBox] yMax]]
        if {$macro_top eq "" || $top > $macro_top} {
            set macro_top $top
        }
    }
}

# Take the band from the floorplan unless a box is given
if {[info exists ::env(NORTH_BAND_BOX)] && [string trim $::env(NORTH_BAND_BOX)] ne ""} {
    set band [string trim $::env(NORTH_BAND_BOX)]
    if {[llength $band] != 4 || [catch {foreach value $band { expr {double($value)} }}]} {
        puts "north_band: FAIL, NORTH_BAND_BOX must be four numbers in um, not '$band'"
        exit 1
    }
    lassign $band band_left band_bottom band_right band_top
    set origin "the given box"
} else {
    if {$macro_top eq ""} {
        puts "north_band: FAIL, the database has no placed macro, so the macro row gives no band"
        exit 1
    }

    # The band is the north half of the logic above the macro row and its halo, snapped to a row edge
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set halo $::env(NORTH_BAND_HALO)
    set middle [expr {($macro_top + $halo + $core_top) / 2.0}]
    set band_bottom [expr {$core_bottom + round(($middle - $core_bottom) / $row_height) * $row_height}]
    set band_left $core_left
    set band_right $core_right
    set band_top $core_top
    set origin "the floorplan (macro row top [format %.3f $macro_top] um, halo $halo um, core top [format %.3f $core_top] um)"
}
if {!($band_right > $band_left && $band_top > $band_bottom)} {
    puts "north_band: FAIL, the band ($band_left $band_bottom $band_right $band_top) has no area"
    exit 1
}
if {$band_left < $die_left || $band_right > $die_right || $band_bottom < $die_bottom || $band_top > $die_top} {
    puts "north_band: FAIL, the band ($band_left $band_bottom $band_right $band_top) is not inside the die"
    exit 1
}
puts "north_band: band [format {%.3f %.3f %.3f %.3f} $band_left $band_bottom $band_right $band_top] um, from $origin"

# Write the outline
set handle [open $work/${part}_outline.tsv w]
puts $handle "item\tleft\tbottom\tright\ttop"
puts $handle [join [list band $band_left $band_bottom $band_right $band_top] "\t"]
puts $handle [join [list die $die_left $die_bottom $die_right $die_top] "\t"]
puts $handle [join [list core $core_left $core_bottom $core_right $core_top] "\t"]
puts $handle "origin\t$origin\t\t\t"
close $handle

# Collect the tracks of every routing layer, along its preferred direction
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        puts "north_band: FAIL, $name has no track grid"
        exit 1
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set positions [lsort -real [lmap value [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {um $value}]]
    if {![llength $positions]} {
        puts "north_band: FAIL, $name has no tracks along its direction"
        exit 1
    }
    set tracks($name) $positions
    set is_vertical($name) $vertical
    set wire_width($name) [um [$layer getWidth]]
    set spacing($name) [um [$layer getSpacing]]
    lappend layers $name
}

# Track length of each layer inside the band and over the whole die
proc capacity {name} {
    upvar #0 band_left band_left band_right band_right band_bottom band_bottom band_top band_top
    upvar #0 die_left die_left die_right die_right die_bottom die_bottom die_top die_top
    if {$::is_vertical($name)} {
        set band_tracks [tracks_between $::tracks($name) [expr {$band_left - 1e-6}] [expr {$band_right + 1e-6}]]
        set band_length [expr {$band_top - $band_bottom}]
        set die_length [expr {$die_top - $die_bottom}]
    } else {
        set band_tracks [tracks_between $::tracks($name) [expr {$band_bottom - 1e-6}] [expr {$band_top + 1e-6}]]
        set band_length [expr {$band_right - $band_left}]
        set die_length [expr {$die_right - $die_left}]
    }
    set die_tracks [llength $::tracks($name)]
    return [list $band_tracks $band_length $die_tracks $die_length]
}

# Length of one segment inside the band, the segment running along x or along y at a fixed cross position
proc clipped {along_x low high cross} {
    upvar #0 band_left band_left band_right band_right band_bottom band_bottom band_top band_top
    if {$along_x} {
        if {$cross < $band_bottom || $cross > $band_top} {
            return 0.0
        }
        return [overlap $low $high $band_left $band_right]
    }
    if {$cross < $band_left || $cross > $band_right} {
        return 0.0
    }
    return [overlap $low $high $band_bottom $band_top]
}

# Write every instance with its master and centre
set handle [open $work/${part}_cells.tsv w]
puts $handle "instance\tmaster\tkind\tx_um\ty_um\tarea_um2"
set count 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        puts "north_band: FAIL, [$inst getName] is not placed"
        exit 1
    }
    set master [$inst getMaster]
    lassign [box_um [$inst getBBox]] left bottom right top
    set kind [expr {[$master isBlock] ? "macro" : [string tolower [$master getType]]}]
    puts $handle [join [list [string map {\\ {}} [$inst getName]] [$master getName] $kind \
        [format %.3f [expr {($left + $right) / 2.0}]] [format %.3f [expr {($bottom + $top) / 2.0}]] \
        [format %.5f [expr {($right - $left) * ($top - $bottom)}]]] "\t"]
    incr count
}
close $handle
puts "north_band: wrote ${part}_cells.tsv ($count instances)"

# Write the tracks of each layer in the band and over the die
set handle [open $work/${part}_tracks.tsv w]
puts $handle "layer\tdirection\tpitch_um\twidth_um\tspacing_um\tband_tracks\tband_length_um\tdie_tracks\tdie_length_um"
foreach name $layers {
    lassign [capacity $name] band_tracks band_length die_tracks die_length
    set positions $tracks($name)
    set pitch [expr {([lindex $positions end] - [lindex $positions 0]) / max(1, [llength $positions] - 1)}]
    puts $handle [join [list $name [expr {$is_vertical($name) ? "V" : "H"}] [format %.4f $pitch] $wire_width($name) $spacing($name) \
        $band_tracks $band_length $die_tracks $die_length] "\t"]
}
close $handle
puts "north_band: wrote ${part}_tracks.tsv"

if {$part eq "route"} {
    # Write each supply strap with the track length that it takes inside the band and over the die
    set handle [open $work/route_straps.tsv w]
    puts $handle "net\tlayer\talong\tleft\tbottom\tright\ttop\tband_length_um\tband_track_um\tdie_track_um"
    set straps 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            puts "north_band: FAIL, no supply net $net_name"
            exit 1
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set name [[$box getTechLayer] getName]
                if {![info exists tracks($name)]} continue
                lassign [box_um $box] left bottom right top
                set vertical $is_vertical($name)
                set along [expr {$vertical ? ($top - $bottom) >= ($right - $left) : ($right - $left) >= ($top - $bottom)}]
                if {$vertical} {
                    set cross_low $left
                    set cross_high $right
                    set length_low $bottom
                    set length_high $top
                    set band_cross_low $band_left
                    set band_cross_high $band_right
                    set band_length_low $band_bottom
                    set band_length_high $band_top
                } else {
                    set cross_low $bottom
                    set cross_high $top
                    set length_low $left
                    set length_high $right
                    set band_cross_low $band_bottom
                    set band_cross_high $band_top
                    set band_length_low $band_left
                    set band_length_high $band_right
                }

                # A track is taken where a wire of minimum width on it would come closer than the minimum spacing
                set reach [expr {$wire_width($name) / 2.0 + $spacing($name)}]
                set blocked_low [expr {$cross_low - $reach}]
                set blocked_high [expr {$cross_high + $reach}]
                set taken [tracks_between $tracks($name) $blocked_low $blocked_high]
                set length [expr {$length_high - $length_low + 2 * $reach}]
                set die_track [expr {$taken * $length}]
                set band_taken [tracks_between $tracks($name) [expr {max($blocked_low, $band_cross_low)}] [expr {min($blocked_high, $band_cross_high)}]]
                set band_length [overlap $length_low $length_high $band_length_low $band_length_high]
                set band_track [expr {$band_taken * [overlap [expr {$length_low - $reach}] [expr {$length_high + $reach}] $band_length_low $band_length_high]}]
                if {$band_length <= 0 || [overlap $cross_low $cross_high $band_cross_low $band_cross_high] <= 0} {
                    set band_length 0.0
                    set band_track 0.0
                }
                puts $handle [join [list $net_name $name $along [format %.4f $left] [format %.4f $bottom] [format %.4f $right] [format %.4f $top] \
                    [format %.4f $band_length] [format %.4f $band_track] [format %.4f $die_track]] "\t"]
                incr straps
            }
        }
    }
    close $handle
    if {!$straps} {
        puts "north_band: FAIL, the supply nets have no straps"
        exit 1
    }
    puts "north_band: wrote route_straps.tsv ($straps strap shapes)"

    # Sum the guides of every signal net from gcell centre to gcell centre along the layer's direction
    foreach name $layers {
        set demand_band($name) 0.0
        set demand_all($name) 0.0
        set guide_count($name) 0
    }
    set guides 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set net_guides [$net getGuides]
        if {[llength $net_guides]} {
            incr nets
        }
        foreach guide $net_guides {
            set name [[$guide getLayer] getName]
            if {![info exists tracks($name)]} continue
            lassign [box_um [$guide getBox]] left bottom right top
            incr guides
            incr guide_count($name)
            if {$is_vertical($name)} {
                set gcell [expr {$right - $left}]
                set low [expr {$bottom + $gcell / 2.0}]
                set high [expr {$top - $gcell / 2.0}]
                set cross [expr {($left + $right) / 2.0}]
            } else {
                set gcell [expr {$top - $bottom}]
                set low [expr {$left + $gcell / 2.0}]
                set high [expr {$right - $gcell / 2.0}]
                set cross [expr {($bottom + $top) / 2.0}]
            }
            if {$high <= $low} continue
            set demand_all($name) [expr {$demand_all($name) + $high - $low}]
            set demand_band($name) [expr {$demand_band($name) + [clipped [expr {!$is_vertical($name)}] $low $high $cross]}]
        }
    }
    if {!$guides} {
        puts "north_band: FAIL, the database holds no global route guides"
        exit 1
    }
    puts "north_band: $guides guides of $nets nets"

    # Take the gcell size from the router's grid
    set gcell_grid [$block getGCellGrid]
    if {$gcell_grid eq "NULL" || [llength [$gcell_grid getGridX]] < 2} {
        puts "north_band: FAIL, the database has no gcell grid"
        exit 1
    }
    set gcell_x [$gcell_grid getGridX]
    set gcell_size [um [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]]
    puts "north_band: gcells of $gcell_size um"

    set handle [open $work/route_guides.tsv w]
    puts $handle "layer\tguides\tband_demand_um\tdie_demand_um\tgcell_um"
    foreach name $layers {
        puts $handle [join [list $name $guide_count($name) [format %.3f $demand_band($name)] [format %.3f $demand_all($name)] $gcell_size] "\t"]
    }
    close $handle
    puts "north_band: wrote route_guides.tsv"
    exit 0
}

# Decode the routed wires of every signal net and sum their length per layer
foreach name $layers {
    set wire_band($name) 0.0
    set wire_all($name) 0.0
}
set decoder [odb::dbWireDecoder]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT
            || $opcode == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set x [um $x]
            set y [um $y]
            if {$last ne "" && [info exists wire_all($layer)]} {
                lassign $last last_x last_y
                if {$x != $last_x} {
                    set length [expr {abs($x - $last_x)}]
                    set inside [clipped 1 [expr {min($x, $last_x)}] [expr {max($x, $last_x)}] $y]
                } else {
                    set length [expr {abs($y - $last_y)}]
                    set inside [clipped 0 [expr {min($y, $last_y)}] [expr {max($y, $last_y)}] $x]
                }
                set wire_all($layer) [expr {$wire_all($layer) + $length}]
                set wire_band($layer) [expr {$wire_band($layer) + $inside}]
            }
            set last [list $x $y]
        }
    }
}
if {!$routed} {
    puts "north_band: FAIL, the database has no routed signal net"
    exit 1
}
puts "north_band: decoded the wires of $routed nets"

set handle [open $work/final_wires.tsv w]
puts $handle "layer\tband_wire_um\tdie_wire_um"
foreach name $layers {
    puts $handle [join [list $name [format %.3f $wire_band($name)] [format %.3f $wire_all($name)]] "\t"]
}
close $handle
puts "north_band: wrote final_wires.tsv"
