# VROB power recovery

# Return the worst setup and hold slack at each pin, in ps, with 1e6 for an untimed pin
proc vrob_pin_slacks {pins} {
    set slacks {}
    foreach pin $pins {
        foreach property {slack_max slack_min} {
            set slack [get_property $pin $property]
            lappend slacks [expr {[string is double -strict $slack] ? min($slack, 1e6) : 1e6}]
        }
    }
    return $slacks
}

# Return the output pins of a cell and of the drivers of its inputs
# A swap changes the cell's own delay and the load on each driver, so these pins see every path that it moves.
proc vrob_recovery_pins {inst} {
    set pins [get_pins -of_objects $inst -filter "direction == output"]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    return [lsort -unique $pins]
}

# Accept a swap that keeps the setup margin, the hold floor and every slew, capacitance and fanout limit
# A pin that was already under the margin or floor must not get worse.
proc vrob_recovery_fits {inst pins before setup_margin hold_floor} {
    foreach pin $pins {setup hold} [vrob_pin_slacks $pins] {setup_before hold_before} $before {
        if {$setup < min($setup_margin, $setup_before) || $hold < min($hold_floor, $hold_before)} {
            return 0
        }
    }
    foreach net [lsort -unique [get_nets -quiet -of_objects [get_pins -of_objects $inst]]] {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -max_fanout -violators -net $net
        if {[string match *VIOLATED* [sta::redirect_string_end]]} {
            return 0
        }
    }
    return 1
}

# Return the worst setup path end at the slow corner
# Search the paths of every group, because the incremental worst slack (sta::worst_slack_cmd and worst_slack_scene)
# can keep a stale entry after replace_cell. On the input of run r24 it read -439.2 ps after the swaps, which was the
# bare arrival at a scan input whose paths had +931.4 ps.
proc vrob_worst_setup_end {} {
    if {[catch {sta::find_scene slow} scene] || $scene eq "NULL" || $scene eq ""} {
        error "power recovery: no slow corner to guard the setup slack"
    }
    set worst ""
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        error "power recovery: no constrained setup path at the slow corner"
    }
    return $worst
}

# Count the SLVT share of the standard cells
proc vrob_slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(S?L)$} $master -> flavour] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
        incr cells
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
    return [format "%d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

# Recover power on paths with setup slack
# Each logic cell with twice the margin on its output takes the smallest LVT cell of its function that keeps
# the checks, or only its own width's LVT twin when downsize is 0. Clock network cells, registers, clock
# gates and tie cells keep their masters, so the tree and the scan paths do not move.
proc vrob_recover_power {setup_margin hold_floor downsize} {
    set db [ord::get_db]
    set slvt_before [vrob_slvt_share]
    puts "Power recovery: $slvt_before, setup margin $setup_margin ps, hold floor $hold_floor ps, downsize $downsize"

    # Collect the candidates and their setup slack
    set candidates {}
    foreach inst [get_cells -hierarchical *] {
        set master [get_property $inst ref_name]
        if {![regexp {^(\w+?)x(\d+f?)_ASAP7_75t_(S?L)$} $master -> family drive flavour]} continue
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|CKINV)} $family]} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {[$db_inst isDoNotTouch]} continue
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        set clocked 0
        foreach pin [get_pins -of_objects $inst] {
            if {[sta::is_clock $pin]} {
                set clocked 1
            }
        }
        if {$clocked || [llength $outputs] != 1} continue

        # Skip a cell on a net from an input port, because the port's drive delay moves every path from the port
        # and no pin of the design shows it.
        set from_port 0
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [llength [get_ports -quiet -of_objects $net]]} {
                set from_port 1
            }
        }
        if {$from_port} continue
        set slack [get_property $outputs slack_max]
        if {![string is double -strict $slack] || $slack < 2 * $setup_margin || $slack > 1e6} continue
        set width [[$db_inst getMaster] getWidth]
        set targets {}
        # The pattern leaves out the fractional sizes (x1p5, xp33), which the flow does not use.
        foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_L] {
            set name [get_name $cell]
            if {![regexp "^${family}x\\d+f?_ASAP7_75t_L\$" $name]} continue
            set target_width [[$db findMaster $name] getWidth]
            if {$target_width < $width && $downsize} {
                lappend targets [list $target_width $name]
            } elseif {$target_width == $width && $flavour eq "SL" && $drive eq [regsub {^\w+?x(\d+f?)_.*$} $name {\1}]} {
                lappend targets [list $target_width $name]
            }
        }
        if {![llength $targets]} continue
        lappend candidates [list $slack $inst $master [lmap target [lsort -integer -index 0 $targets] {lindex $target 1}]]
    }
    puts "Power recovery: [llength $candidates] candidates with at least [expr {2 * $setup_margin}] ps of setup slack"

    # Swap the cells with the most slack first
    set wns_before [expr {1e12 * [[vrob_worst_setup_end] slack]}]
    set swapped {}
    set originals {}
    set tried 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack inst master targets
        set pins [vrob_recovery_pins $inst]
        set before [vrob_pin_slacks $pins]
        set kept 0
        foreach target $targets {
            replace_cell $inst [lindex [get_lib_cells */$target] 0]
            if {[vrob_recovery_fits $inst $pins $before $setup_margin $hold_floor]} {
                set kept 1
                break
            }
        }
        if {$kept} {
            regexp {^(\w+?)x(\d+f?)_ASAP7_75t_(S?L)$} $master -> family old_drive old_flavour
            regexp {^(\w+?)x(\d+f?)_ASAP7_75t_(S?L)$} $target -> family new_drive new_flavour
            set kind [expr {$old_drive eq $new_drive ? "SLVT to LVT" : "downsized, $old_flavour to $new_flavour"}]
            dict set swapped [get_full_name $inst] $kind
            dict set originals [get_full_name $inst] $master
        } else {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
        }
        incr tried
        if {$tried % 1000 == 0} {
            puts "Power recovery: $tried of [llength $candidates] tried, [dict size $swapped] swapped"
        }
    }

    # Undo the swaps on the nets of the worst path while the slack is under its level before the swaps
    set floor [expr {min($wns_before, $setup_margin)}]
    set undone 0
    for {set round 1} {$round <= 50} {incr round} {
        if {$round == 1} {
            set tracked [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
        }

        # Take the pins of the path end before any other timing query, which frees it and crashed the session.
        set path [vrob_worst_setup_end]
        set wns [expr {1e12 * [$path slack]}]
        set pins [lmap point [get_property $path points] {get_property $point pin}]
        if {$round == 1} {
            set wns_swapped $wns
            puts [format "Power recovery: setup WNS %.1f ps at slow after the swaps, at %s (incremental reading %.1f ps)" \
                $wns [get_full_name [lindex $pins end]] $tracked]
        }
        if {$wns >= $floor - 0.05} break
        set reverted 0
        foreach pin $pins {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach load [get_pins -quiet -of_objects $net] {
                set inst [get_cells -of_objects $load]
                set name [get_full_name $inst]
                if {![dict exists $originals $name]} continue
                replace_cell $inst [lindex [get_lib_cells */[dict get $originals $name]] 0]
                dict unset originals $name
                dict unset swapped $name
                incr reverted
            }
        }
        puts [format "Power recovery: setup WNS %.1f ps under %.1f ps, %d swaps undone on the worst path" $wns $floor $reverted]
        incr undone $reverted
        if {!$reverted} break
    }

    # Report the swaps by kind
    set lines {}
    set kinds {}
    dict for {name kind} $swapped {
        dict incr kinds $kind
    }
    dict for {kind count} $kinds {
        lappend lines [format "power recovery: %5d cells %s" $count $kind]
    }
    lappend lines [format "power recovery: setup WNS at slow %.1f ps before the swaps, %.1f ps after them" $wns_before $wns_swapped]
    lappend lines [format "power recovery: %d swaps undone to bring setup back to %.1f ps" $undone $floor]
    lappend lines "power recovery: SLVT before $slvt_before, after [vrob_slvt_share]"
    puts [join $lines "\n"]
    return $lines
}
