# VROB scan chain stitching

namespace eval ::vrob_scan {
    variable core_chains 7
    variable ring_chain 7
    variable band 2.0
    variable buffer BUFx2_ASAP7_75t_L

    # Clock port behind a clock pin, through clock gates, buffers and inverters
    proc root {iterm} {
        variable roots
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 951 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
        }
        if {[info exists roots($net)]} {
            return $roots($net)
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set roots($net) [$bterm getName]
                return $roots($net)
            }
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set roots($net) [root [$inst findITerm CLK]]
                return $roots($net)
            }
            set inputs {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    lappend inputs $term
                }
            }
            if {[llength $inputs] == 1} {
                set roots($net) [root [lindex $inputs 0]]
                return $roots($net)
            }
            utl::error FLW 952 "clock net [$net getName] is driven by $master [$inst getName], which the tracer can't pass"
        }
        utl::error FLW 953 "clock net [$net getName] has no driver"
    }

    # The first stage of a synchronizer is the register 'first' of vrob_sync or vrob_reset_sync
    proc first_stage {inst} {
        return [regexp {(^|/)first(\\?\[\d+\\?\])?\$} [$inst getName]]
    }

    proc location {inst} {
        set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    }

    # Serpentine in bands of rows, upwards or downwards
    proc serpentine {flops upward} {
        variable band
        set keyed {}
        foreach inst $flops {
            lassign [location $inst] x y
            set row [expr {int(floor($y / $band))}]
            set along [expr {$row % 2 == 0 ? $x : -$x}]
            lappend keyed [list [expr {$upward ? $row : -$row}] $along $inst]
        }
        return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
    }

    # Up the west half of a group and down its east half, so both ends lie at the south
    proc u_order {flops} {
        set by_x [lsort -real -index 0 [lmap inst $flops {list [lindex [location $inst] 0] $inst}]]
        set half [expr {[llength $by_x] / 2}]
        set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
        set east [lmap item [lrange $by_x $half end] {lindex $item 1}]
        return [concat [serpentine $west 1] [serpentine $east 0]]
    }

    # End the chain on a flop that is no synchronizer's first stage
    proc safe_end {chain} {
        for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
            if {![first_stage [lindex $chain $index]]} {
                set last [lindex $chain $index]
                return [concat [lreplace $chain $index $index] [list $last]]
            }
        }
        utl::error FLW 954 "a chain holds only synchronizer first stages"
    }

    proc port_net {name} {
        set block [ord::get_db_block]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 955 "no port $name"
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $bterm connect $net
        }
        return $net
    }

    proc output_net {inst} {
        set iterm [$inst findITerm QN]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
            $iterm connect $net
        }
        return $net
    }

    proc drivers {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend found $iterm
            }
        }
        return $found
    }

    proc loads {net} {
        set found [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr found
            }
        }
        return $found
    }

    # Remove the constant driver of a net that no longer has loads, and whatever fed only that driver
    proc remove_drivers {net} {
        foreach iterm [drivers $net] {
            set inst [$iterm getInst]
            $iterm disconnect
            set inputs {}
            set outputs 0
            foreach term [$inst getITerms] {
                if {[$term getNet] eq "NULL"} continue
                if {[$term isInputSignal]} {
                    lappend inputs [$term getNet]
                } elseif {[$term isOutputSignal]} {
                    incr outputs
                }
            }
            if {$outputs > 0} continue
            odb::dbInst_destroy $inst
            foreach input $inputs {
                if {[loads $input] == 0} {
                    remove_drivers $input
                    odb::dbNet_destroy $input
                }
            }
        }
    }

    # A net of its own for a scan output port, free of the constant that the RTL put there
    proc output_port_net {name} {
        set block [ord::get_db_block]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 958 "no port $name"
        }
        set net [$bterm getNet]
        if {$net ne "NULL" && [loads $net] == 1} {
            remove_drivers $net
            return $net
        }
        if {$net ne "NULL"} {
            $bterm disconnect
            if {[loads $net] == 0} {
                remove_drivers $net
                odb::dbNet_destroy $net
            }
        }
        set net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_scan"]
        $bterm connect $net
        return $net
    }
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Sort the scan flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [::vrob_scan::root [$inst findITerm CLK]] $inst
}
dict for {clock flops} $domains {
    puts "Scan: [llength $flops] flops on $clock"
}
if {[lsort [dict keys $domains]] ne {core_clk ring_clk}} {
    utl::error FLW 956 "scan flops on clocks [dict keys $domains], expected core_clk and ring_clk"
}

# Cut the core flops into vertical stripes of equal count, west to east
set core_flops [lsort -real -index 0 [lmap inst [dict get $domains core_clk] {list [lindex [::vrob_scan::location $inst] 0] $inst}]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $::vrob_scan::core_chains} {incr chain} {
    set first [expr {$chain * $count / $::vrob_scan::core_chains}]
    set last [expr {($chain + 1) * $count / $::vrob_scan::core_chains - 1}]
    set flops [lmap item [lrange $core_flops $first $last] {lindex $item 1}]
    dict set chains $chain [::vrob_scan::safe_end [::vrob_scan::u_order $flops]]
}
dict set chains $::vrob_scan::ring_chain [::vrob_scan::safe_end [::vrob_scan::u_order [dict get $domains ring_clk]]]

# Stitch: scan_in through a buffer to the first SI, each QN to the next SI, the last QN through a buffer to scan_out
# The sign-off wants a buffer between every switching port and its logic. Hold repair gave scan_in[7] one by chance
# in release 1.1, and none in a 1.0 GHz trial (run r27), so each chain gets its own.
set buffer_master [[ord::get_db] findMaster $::vrob_scan::buffer]
set report {}
dict for {chain flops} $chains {
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm A] connect [::vrob_scan::port_net "scan_in\[$chain\]"]
    [$in_buffer findITerm Y] connect $previous
    lassign [::vrob_scan::location [lindex $flops 0]] x y
    $in_buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $in_buffer setPlacementStatus PLACED
    set length 0.0
    set last_place [::vrob_scan::location [lindex $flops 0]]
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            utl::error FLW 957 "[$inst getName] is stitched already"
        }
        $si connect $previous
        set previous [::vrob_scan::output_net $inst]
        set place [::vrob_scan::location $inst]
        set length [expr {$length + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
        set last_place $place
    }
    set out_net [::vrob_scan::output_port_net "scan_out\[$chain\]"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign $last_place x y
    $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $buffer setPlacementStatus PLACED
    set clock [expr {$chain == $::vrob_scan::ring_chain ? "ring_clk" : "core_clk"}]
    set line "chain $chain: [llength $flops] flops on $clock, about [format %.0f $length] um of stitching, last [[lindex $flops end] getName]"
    puts "Scan $line"
    lappend report $line
}
global_connect

if {[info exists ::env(REPORTS_DIR)]} {
    set handle [open $::env(REPORTS_DIR)/scan_chains.txt w]
    puts $handle [join $report "\n"]
    close $handle
}
