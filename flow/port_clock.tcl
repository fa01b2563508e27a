# VROB early clock for port registers

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Cluster limits in um, slack floors in ps
# A moved register captures about 40 ps earlier at SS, one stage of the tree.
set cluster_span 20.0
set cluster_size 16
set moved_setup_floor 90.0
set stay_setup_floor 45.0
set launch_hold_floor 30.0

# Find the port registers short of hold
# The input ports count from the mean clock arrival with a minimum delay of 0, so a register clocked later than the
# mean needs delay on its path. Only functional D pins on ungated leaves of the core tree are moved. The path ends
# are read into names first, because the next timing query frees them.
set ends [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)]
set names [lmap end $ends {get_full_name [$end pin]}]
set candidates {}
set short 0
foreach name $names {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[[$iterm getMTerm] getName] ne "D"} continue
    set flop [$iterm getInst]
    set clock [$flop findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set leaf [$clock getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[::vrob_cts::behind_gate $leaf]} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    set above [$parent getFirstOutput]
    if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} continue
    if {[get_property [get_pins $name] slack_max] < $moved_setup_floor} continue

    # Leave a register whose own paths are short of hold
    # An earlier launch takes the same time from every path that the register starts, so one that feeds a macro
    # input would only move its hold buffers there. Its scan hop is left out, since the chains are restitched later.
    set launched [find_timing_paths -path_delay min -from [get_pins [$flop getName]/CLK] -group_path_count 8 \
        -endpoint_path_count 1]
    set slacks [lmap end $launched {list [get_full_name [$end pin]] [expr {1e12 * [$end slack]}]}]
    set worst 1e30
    foreach item $slacks {
        if {[string match */SI [lindex $item 0]]} continue
        set worst [expr {min($worst, [lindex $item 1])}]
    }
    if {$worst < $launch_hold_floor} {
        incr short
        continue
    }
    dict lappend candidates [$leaf getName] $flop
}

# Keep the leaves whose other flops are near setup
# A leaf that loses most of its flops gets faster, so the flops left on it capture earlier. A leaf with a flop within
# 45 ps of setup keeps its port registers, because the design has only about 20 ps of setup margin at SS.
set groups {}
set moved 0
set kept 0
dict for {leaf_name flops} $candidates {
    set leaf [$block findNet $leaf_name]
    set moving [lmap flop $flops {$flop getName}]
    set worst 1e30
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getName] in $moving || [$inst findITerm D] eq "NULL"} continue
        set worst [expr {min($worst, [get_property [get_pins [$inst getName]/D] slack_max])}]
    }
    if {$worst < $stay_setup_floor} {
        incr kept [llength $flops]
        continue
    }
    set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    dict lappend groups [$parent getName] {*}$flops
}

# Give each cluster of them a leaf buffer one level up
# The new buffer hangs on the input net of the old leaf buffer's driver, so it skips one stage of the tree. Flops of
# one parent net are taken west to east in clusters of at most 16 within 20 um, like the tree builder's own leaves.
set count 0
set old_leaves {}
dict for {parent_name flops} $groups {
    set parent [$block findNet $parent_name]
    set tap [[[[$parent getFirstOutput] getInst] findITerm A] getNet]
    set sorted [lsort -real -index 0 [lmap flop $flops {
        lassign [[$flop findITerm CLK] getAvgXY] found x y
        list [expr {$x / $micron}] [expr {$y / $micron}] $flop
    }]]
    set clusters {}
    set current {}
    foreach item $sorted {
        lassign $item x y
        if {[llength $current]} {
            set xs [concat [lmap entry $current {lindex $entry 0}] $x]
            set ys [concat [lmap entry $current {lindex $entry 1}] $y]
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$span > $cluster_span || [llength $current] >= $cluster_size} {
                lappend clusters $current
                set current {}
            }
        }
        lappend current $item
    }
    lappend clusters $current

    foreach cluster $clusters {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 0}]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / [llength $cluster]}]
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_port_$count]
        set net [odb::dbNet_create $block clknet_port_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $tap
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
        $buffer setPlacementStatus PLACED
        foreach entry $cluster {
            set clock [[lindex $entry 2] findITerm CLK]
            dict set old_leaves [[$clock getNet] getName] 1
            $clock disconnect
            $clock connect $net
            incr moved
        }
        incr count
    }
}

# Remove leaf buffers left without sinks
set removed 0
foreach name [dict keys $old_leaves] {
    set net [$block findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} continue
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    incr removed
}
set port_clock_line "port clocks: $moved registers from [dict size $old_leaves] leaves on $count new leaf buffers one level up, $removed leaf buffers removed, $kept kept for setup, $short kept for hold"
puts $port_clock_line
