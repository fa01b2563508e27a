# VROB useful skew

namespace eval ::vrob_skew {
    variable nodes {}
    variable members {}
    variable enables {}
    variable registers {}

    # Walk the clock tree below a net
    # Each clock gate and each buffer that drives a register clock pin is a node. A node collects every register and
    # gate enable below it and knows the nodes above it.
    proc descend {net above} {
        variable nodes
        variable members
        variable enables
        variable registers
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                foreach owner $above {
                    dict set nodes $owner macro 1
                }
            } elseif {[string match ICG* [$master getName]]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                set node [add_node gate $iterm $above]
                foreach owner [concat $above $node] {
                    dict lappend enables $owner [sta::find_pin [$inst getName]/ENA]
                }
                descend [[$inst findITerm GCLK] getNet] [concat $above $node]
            } elseif {[clock_cell $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                set below $above
                if {[drives_register $output]} {
                    lappend below [add_node leaf $iterm $above]
                }
                descend $output $below
            } else {
                dict set registers [$inst getName] 1
                foreach owner $above {
                    dict lappend members $owner [$inst getName]
                }
            }
        }
    }

    proc clock_cell {master} {
        return [expr {[string match BUF* [$master getName]] || [string match INV* [$master getName]]}]
    }

    proc drives_register {net} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && ![string match ICG* [$master getName]] && ![clock_cell $master]} {
                return 1
            }
        }
        return 0
    }

    proc add_node {kind iterm above} {
        variable nodes
        variable members
        variable enables
        set node [dict size $nodes]
        set inst [$iterm getInst]
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        dict set nodes $node [dict create kind $kind pin $pin above $above macro 0 port 0]
        dict set members $node {}
        dict set enables $node {}
        return $node
    }

    # Return the worst of a pin property, or 1e30 where nothing is timed
    proc worst {pins property} {
        set worst 1e30
        foreach pin $pins {
            set slack [get_property $pin $property]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                set worst [expr {min($worst, $slack)}]
            }
        }
        return $worst
    }

    # Read the capture and launch slack of every node
    # Capture is the worst setup slack at the data pins of the node's registers and at its gate enables, launch the
    # worst at their outputs, since every path through an output starts at that register.
    proc read_slacks {} {
        variable nodes
        variable members
        variable enables
        variable pins
        set capture {}
        set launch {}
        dict for {name ends} $pins {
            dict set capture $name [worst [dict get $ends inputs] slack_max]
            dict set launch $name [worst [dict get $ends outputs] slack_max]
        }
        set slacks {}
        dict for {node data} $nodes {
            set worst_capture [worst [dict get $enables $node] slack_max]
            set worst_launch 1e30
            foreach name [dict get $members $node] {
                set worst_capture [expr {min($worst_capture, [dict get $capture $name])}]
                set worst_launch [expr {min($worst_launch, [dict get $launch $name])}]
            }
            dict set slacks $node [list $worst_capture $worst_launch [get_property [dict get $data pin] arrival_max_rise]]
        }
        return $slacks
    }

    # Return the mean late clock arrival of the registers, and the earliest and latest at the port registers
    proc spread {ports} {
        variable pins
        set sum 0.0
        set arrivals {}
        dict for {name ends} $pins {
            set time [get_property [dict get $ends clock] arrival_max_rise]
            set sum [expr {$sum + $time}]
            dict set arrivals $name $time
        }
        set mean [expr {$sum / [dict size $pins]}]
        set times [lmap name $ports {dict get $arrivals $name}]
        return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }

    # Return setup WNS and TNS at the slow corner, hold WNS and failing hold endpoints at the fast corner
    proc figures {} {
        set slow [sta::find_scene slow]
        set fast [sta::find_scene fast]
        set holds [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 1000000 \
            -endpoint_path_count 1]
        return [list [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}] \
            [expr {1e12 * [sta::worst_slack_scene $fast min]}] [llength $holds]]
    }
}

# Limits in ps
# A BUFx2 in front of one clock pin adds about 25 ps at SS. The margin against the launch side is two of them, so that
# the launch paths keep more slack than the delayed capture paths after each round. The launch paths must also keep
# the capture floor, because a branch such as the coalescer's stage launches hundreds of paths near it.
set skew_buffer BUFx2_ASAP7_75t_L
set skew_rounds 3
set capture_floor 30.0
set buffer_delay 25.0

# Limits on the mean clock arrival in ps, late at SS
# Delaying branches moves the mean arrival later while the port registers stay. The sign-off allows 50 ps between a
# port register and the mean, so picks stop at 40 ps, or at the spread before the round if that is wider, which
# leaves some of the limit to the routed tree. Every input budget counts from the mean as well, so the mean may move
# by at most 10 ps in all rounds.
set window_limit 40.0
set mean_limit 10.0

# Check the scenes
foreach scene {slow fast} {
    if {[sta::find_scene $scene] eq "NULL"} {
        error "useful skew needs the scenes slow and fast, found [sta::scenes]"
    }
}

# Find the nodes of the core tree
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach name {nodes members enables registers} {
    set ::vrob_skew::$name {}
}
set root [$block findBTerm core_clk]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
    error "no core_clk net"
}
::vrob_skew::descend [$root getNet] {}
set gates 0
set leaves 0
dict for {node data} $::vrob_skew::nodes {
    if {[dict get $data kind] eq "gate"} {
        incr gates
    } else {
        incr leaves
    }
}
puts "Useful skew: $gates clock gates and $leaves leaf buffers over [dict size $::vrob_skew::registers] registers"
if {!$gates || !$leaves} {
    error "the core tree has $gates clock gates and $leaves leaf buffers, so it is not built"
}

# Collect the data pins and outputs of each register
set ::vrob_skew::pins {}
dict for {name flag} $::vrob_skew::registers {
    set inputs {}
    set outputs {}
    set clock NULL
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            set clock [sta::find_pin $name/[[$iterm getMTerm] getName]]
        }
        if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            lappend inputs $pin
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $pin
        }
    }
    if {$clock eq "NULL"} {
        error "no clock pin found on $name"
    }
    dict set ::vrob_skew::pins $name [dict create inputs $inputs outputs $outputs clock $clock]
}

# Mark the nodes above port registers
# The sign-off holds every register on a port path within 5% of the period of the mean clock arrival, and a later
# port register also eats the input budget, so no branch above one is delayed. scan_en is held at 0 and reaches
# every flop, so it does not make port registers.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
        lappend inputs $port
    }
}
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
    dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1
}
set guarded 0
dict for {node names} $::vrob_skew::members {
    foreach name $names {
        if {[dict exists $port_registers $name]} {
            dict set ::vrob_skew::nodes $node port 1
            incr guarded
            break
        }
    }
}
set ports [lmap name [dict keys $port_registers] {
    if {![dict exists $::vrob_skew::registers $name]} continue
    set name
}]
puts "Useful skew: [llength $ports] port registers on the core tree, $guarded nodes above them left alone"
if {![llength $ports] || !$guarded} {
    error "no port register found on the core tree, so the port guard cannot work"
}

# Delay the early capture branches round by round
set useful_skew_report {}
set slacks [::vrob_skew::read_slacks]
if {[tcl::mathfunc::min {*}[lmap values [dict values $slacks] {lindex $values 0}]] >= 1e30} {
    error "no setup slack at any register or gate of the core tree"
}
set before [::vrob_skew::figures]
set window [::vrob_skew::spread $ports]
set start_mean [lindex $window 0]
set total [dict size $::vrob_skew::registers]
set inserted 0
for {set round 1} {$round <= $skew_rounds} {incr round} {

    # Rank the branches that may move, worst capture first
    set ranked {}
    dict for {node values} $slacks {
        lassign $values capture launch
        set data [dict get $::vrob_skew::nodes $node]
        if {[dict get $data port] || [dict get $data macro]} continue
        if {$capture >= $capture_floor || $launch - $capture <= 2 * $buffer_delay} continue
        if {$launch - $buffer_delay < $capture_floor} continue
        lappend ranked [list $node $capture]
    }
    set ranked [lsort -real -index 1 $ranked]

    # Pick branches while the mean stays within its limits
    # A node above or below one picked in this round waits for the next round, to avoid delaying its registers twice.
    # A pick is refused when the mean that it moves would put a port register outside the window or pass the limit
    # of the mean's own move.
    lassign $window mean earliest latest
    set allowed [expr {max($window_limit, $latest - $mean, $mean - $earliest)}]
    set picked {}
    set covered {}
    set refused 0
    foreach item $ranked {
        set node [lindex $item 0]
        set above [dict get $::vrob_skew::nodes $node above]
        set clash [dict exists $covered $node]
        foreach owner $above {
            if {[dict exists $picked $owner]} {
                set clash 1
            }
        }
        if {$clash} continue
        set shifted [expr {$mean + $buffer_delay * [llength [dict get $::vrob_skew::members $node]] / $total}]
        if {$shifted - $earliest > $allowed || $shifted - $start_mean > $mean_limit} {
            incr refused
            continue
        }
        set mean $shifted
        dict set picked $node 1
        foreach owner $above {
            dict set covered $owner 1
        }
    }
    if {![dict size $picked]} {
        lappend useful_skew_report "useful skew round $round: no branch to delay"
        puts [lindex $useful_skew_report end]
        break
    }

    # Put one buffer in front of each picked pin
    set kinds {gate 0 leaf 0}
    foreach node [dict keys $picked] {
        set data [dict get $::vrob_skew::nodes $node]
        lassign [[sta::sta_to_db_pin [dict get $data pin]] getAvgXY] found x y
        insert_buffer -buffer_cell $skew_buffer -load_pins [dict get $data pin] \
            -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name clkbuf_skew -net_name clknet_skew
        dict incr kinds [dict get $data kind]
        incr inserted
    }
    estimate_parasitics -placement

    # Measure what each branch gained
    set after [::vrob_skew::read_slacks]
    set gains {}
    set shifts {}
    foreach node [dict keys $picked] {
        lassign [dict get $slacks $node] old_capture old_launch old_arrival
        lassign [dict get $after $node] new_capture new_launch new_arrival
        set shift [expr {$new_arrival - $old_arrival}]
        if {$shift <= 0} {
            error "[get_full_name [dict get $::vrob_skew::nodes $node pin]] was not delayed ($shift ps) by its buffer"
        }
        lappend shifts $shift
        lappend gains [list [expr {$new_capture - $old_capture}] $node $old_capture $new_capture $old_launch \
            $new_launch $shift]
    }
    set figures [::vrob_skew::figures]
    lassign $before old_wns old_tns old_hold old_count
    lassign $figures new_wns new_tns new_hold new_count
    set moved [::vrob_skew::spread $ports]
    lassign $window old_mean old_earliest old_latest
    lassign $moved new_mean new_earliest new_latest
    set old_spread [expr {max($old_latest - $old_mean, $old_mean - $old_earliest)}]
    set new_spread [expr {max($new_latest - $new_mean, $new_mean - $new_earliest)}]
    lappend useful_skew_report [format "useful skew round %d: %d branches delayed (%d gates, %d leaves), %.1f to %.1f ps\
        each, SS setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps, FF hold WNS %.1f to %.1f ps, endpoints below 0 %d to %d" \
        $round [dict size $picked] [dict get $kinds gate] [dict get $kinds leaf] [tcl::mathfunc::min {*}$shifts] \
        [tcl::mathfunc::max {*}$shifts] $old_wns $new_wns $old_tns $new_tns $old_hold $new_hold $old_count $new_count]
    lappend useful_skew_report [format "  mean late arrival at SS %.1f to %.1f ps, port registers within %.1f to %.1f ps\
        of it, %d picks refused for the mean" $old_mean $new_mean $old_spread $new_spread $refused]
    puts [join [lrange $useful_skew_report end-1 end] "\n"]
    foreach item [lrange [lsort -real -decreasing -index 0 $gains] 0 9] {
        lassign $item gain node old_capture new_capture old_launch new_launch shift
        set data [dict get $::vrob_skew::nodes $node]
        lappend useful_skew_report [format "  %-4s %-56s capture %6.1f to %6.1f ps, launch %6.1f to %6.1f ps, +%.1f ps" \
            [dict get $data kind] [get_full_name [dict get $data pin]] $old_capture $new_capture $old_launch $new_launch \
            $shift]
        puts [lindex $useful_skew_report end]
    }
    set slacks $after
    set before $figures
    set window $moved
}
lappend useful_skew_report "useful skew: $inserted buffers ($skew_buffer)"

# Legalize the skew buffers
detailed_placement
global_connect
