# VROB scan chain order along the clock tree

namespace eval ::vrob_restitch {
    # Cost of one picosecond of later clock at the next leaf, in micrometres of stitching
    variable latency_weight 2.0
    # Early and late derate of the constraints, charged on the clock path below the point that two leaves share
    variable derate 0.05
    variable paths {}

    # Nets from a clock leaf up to its port, each with the early arrival at its driver's output
    proc tree_path {net} {
        variable paths
        set leaf [$net getName]
        if {[dict exists $paths $leaf]} {
            return [dict get $paths $leaf]
        }
        set path {}
        while {$net ne "NULL" && [llength $path] < 32} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_min_rise]
            lappend path [list [$net getName] $arrival]
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                set input [$inst findITerm CLK]
            }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        dict set paths $leaf $path
        return $path
    }

    # Hold that a hop from one leaf to another needs beyond a hop within a leaf, in ps
    # The capture clock is late and the launch clock early on the part of the tree below the net they share.
    proc hold_need {from from_arrival to to_arrival} {
        variable paths
        variable derate
        set shared 0.0
        set names [lmap item [dict get $paths $from] {lindex $item 0}]
        foreach item [dict get $paths $to] {
            if {[lindex $item 0] in $names} {
                set shared [lindex $item 1]
                break
            }
        }
        return [expr {$to_arrival - $from_arrival + $derate * ($to_arrival + $from_arrival - 2.0 * $shared)}]
    }

    proc location {inst} {
        set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    }

    proc distance {a b} {
        return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }

    # Cells that pass the scan data on unchanged
    proc is_buffer {inst} {
        return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
    }

    # Scan flops and buffers fed by a net, following buffers
    proc scan_loads {net} {
        set flops {}
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
                lappend flops $inst
            } elseif {[is_buffer $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out eq "NULL"} continue
                lassign [scan_loads $out] more_flops more_buffers
                if {[llength $more_flops] || [llength $more_buffers]} {
                    lappend buffers $inst {*}$more_buffers
                    lappend flops {*}$more_flops
                }
            }
        }
        return [list $flops $buffers]
    }

    proc has_loads {net} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return 1
            }
        }
        return 0
    }

    # The first stage of a synchronizer, which must not end a chain
    proc first_stage {inst} {
        return [regexp {(^|/)first(\\?\[\d+\\?\])?\$} [$inst getName]]
    }
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set restitch_report {}

# Trace the chains as stitched after placement
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 961 "scan_in\[$chain\] has no net"
    }
    set net [$port getNet]
    set flops {}
    set seen {}
    while 1 {
        lassign [::vrob_restitch::scan_loads $net] next buffers
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            utl::error FLW 962 "chain $chain forks after [llength $flops] flops"
        }
        set flop [lindex $next 0]
        if {[dict exists $seen [$flop getName]]} {
            utl::error FLW 963 "chain $chain loops at [$flop getName]"
        }
        dict set seen [$flop getName] 1
        if {[llength $flops] == 0} {
            set head_net [[$flop findITerm SI] getNet]
        }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set out_buffer [$block findInst scan_out_buffer_$chain]
    if {$out_buffer eq "NULL" || [[$out_buffer findITerm A] getNet] ne [[[lindex $flops end] findITerm QN] getNet]} {
        utl::error FLW 964 "chain $chain does not end on scan_out_buffer_$chain"
    }
    dict set chains $chain [list $head_net $flops $out_buffer]
}

# Read each flop's clock arrival and leaf net
# The early arrival is that of the fast corner, where the scan hops need hold buffers.
set tree_cost $::env(VROB_RESTITCH_TREE)
set latency {}
foreach flops [lmap item [dict values $chains] {lindex $item 1}] {
    foreach flop $flops {
        set pin [get_pins [$flop getName]/CLK]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            utl::error FLW 965 "[$flop getName]/CLK has no clock arrival"
        }
        dict set latency [$flop getName] [expr {$tree_cost ? $early : ($early + $late) / 2.0}]
        ::vrob_restitch::tree_path [[$flop findITerm CLK] getNet]
    }
}

# Order each chain leaf by leaf
# Consecutive flops on one leaf see almost no skew. Between leaves the next is the nearest one, charged for any later
# clock, because a capture clock that arrives after the launch clock is what the hold buffers were paying for. The
# derates count too, so a leaf that branches off high in the tree costs more than a sibling of the same latency.
dict for {chain item} $chains {
    lassign $item head_net flops out_buffer
    set groups {}
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set centre {}
    set group_latency {}
    dict for {leaf members} $groups {
        set x 0.0
        set y 0.0
        set sum 0.0
        foreach flop $members {
            lassign [::vrob_restitch::location $flop] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
            set sum [expr {$sum + [dict get $latency [$flop getName]]}]
        }
        set count [llength $members]
        dict set centre $leaf [list [expr {$x / $count}] [expr {$y / $count}]]
        dict set group_latency $leaf [expr {$sum / $count}]
    }

    set here [::vrob_restitch::location [lindex $flops 0]]
    set here_latency [dict get $latency [[lindex $flops 0] getName]]
    set here_leaf [[[lindex $flops 0] findITerm CLK] getNet]
    set left [dict keys $groups]
    set order {}
    set crossings 0
    set later 0.0
    while {[llength $left]} {
        set best ""
        set best_cost 1e30
        foreach leaf $left {
            set need [expr {[dict get $group_latency $leaf] - $here_latency}]
            if {$tree_cost} {
                set need [::vrob_restitch::hold_need [$here_leaf getName] $here_latency $leaf [dict get $group_latency $leaf]]
            }
            set cost [expr {[::vrob_restitch::distance $here [dict get $centre $leaf]] + \
                $::vrob_restitch::latency_weight * max(0.0, $need)}]
            if {$cost < $best_cost} {
                set best $leaf
                set best_cost $cost
                set best_need $need
            }
        }
        set index [lsearch -exact $left $best]
        set left [lreplace $left $index $index]
        if {[llength $order]} {
            incr crossings
            set later [expr {$later + max(0.0, $best_need)}]
        }

        # Walk the leaf's flops nearest first
        set members [dict get $groups $best]
        while {[llength $members]} {
            set pick 0
            set pick_distance 1e30
            for {set index 0} {$index < [llength $members]} {incr index} {
                set d [::vrob_restitch::distance $here [::vrob_restitch::location [lindex $members $index]]]
                if {$d < $pick_distance} {
                    set pick $index
                    set pick_distance $d
                }
            }
            set flop [lindex $members $pick]
            set members [lreplace $members $pick $pick]
            lappend order $flop
            set here [::vrob_restitch::location $flop]
            set here_latency [dict get $latency [$flop getName]]
            set here_leaf [[$flop findITerm CLK] getNet]
        }
    }

    # End the chain on a flop that is no synchronizer's first stage
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![::vrob_restitch::first_stage [lindex $order $index]]} break
    }
    if {$index < 0} {
        utl::error FLW 966 "chain $chain holds only synchronizer first stages"
    }
    set last [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $last]]
    if {[llength $order] != [llength $flops]} {
        utl::error FLW 967 "chain $chain lost flops in the new order"
    }

    # Cut the old stitching
    set old_buffers {}
    foreach flop $flops {
        set si [$flop findITerm SI]
        set net [$si getNet]
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [::vrob_restitch::is_buffer [$driver getInst]]} {
                lappend old_buffers [[$driver getInst] getName]
            }
        }
        $si disconnect
    }

    # Stitch in the new order and move the scan_out buffer beside the last flop
    set previous $head_net
    set length 0.0
    set place [::vrob_restitch::location [lindex $order 0]]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        set next_place [::vrob_restitch::location $flop]
        set length [expr {$length + [::vrob_restitch::distance $place $next_place]}]
        set place $next_place
    }
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous
    lassign $place x y
    $out_buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $out_buffer setPlacementStatus PLACED

    # Drop buffers left without loads
    set removed 0
    while {[llength $old_buffers]} {
        set old_buffers [lassign $old_buffers name]
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} continue
        set out [[$buffer findITerm Y] getNet]
        if {$out ne "NULL" && [::vrob_restitch::has_loads $out]} continue
        set in [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        incr removed
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        if {$in eq "NULL"} continue
        foreach driver [$in getITerms] {
            if {[$driver isOutputSignal] && [::vrob_restitch::is_buffer [$driver getInst]]} {
                lappend old_buffers [[$driver getInst] getName]
            }
        }
    }

    set line [format "chain %d: %d flops on %d leaves, %d leaf changes, %.0f ps of later clock at them, %.0f um of stitching, %d scan buffers removed" \
        $chain [llength $order] [dict size $groups] $crossings $later $length $removed]
    puts "Restitch $line"
    lappend restitch_report $line
}
