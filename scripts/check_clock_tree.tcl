# VROB clock tree check

source $::env(VROB_HOME)/flow/libraries.tcl
set mode $::env(CHECK_MODE)
set corners {typical slow fast}
set failures 0

# The specification's clock slew at register and macro clock pins, typical corner
set sink_limit 60.0
if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] && $::env(CLOCK_SLEW_LIMIT_PS) ne ""} {
    set sink_limit $::env(CLOCK_SLEW_LIMIT_PS)
}

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Read the design at three corners
vrob_read_libraries $corners
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Annotate parasitics
# A routed database is checked with its extracted SPEF; a placed one with the flow's estimate, clock wires on M5.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    puts "Parasitics from $::env(CHECK_SPEF)"
    foreach corner $corners {
        read_spef -corner $corner $::env(CHECK_SPEF)
    }
} else {
    puts "Parasitics estimated from placement"
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Record the SDC's clock-path slew limits
# OpenSTA's own slew check did not apply a set_max_transition -clock_path to this tree, so the check keeps those limits.
set clock_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
    global clock_limits
    set flags [lsearch -all -inline -glob $args -*]
    lassign [lsearch -all -inline -not -glob $args -*] limit objects
    if {"-clock_path" in $flags || "-data_path" ni $flags} {
        foreach object $objects {
            if {[catch {get_name $object} name] || ![llength [get_clocks -quiet $name]]} {
                if {"-clock_path" in $flags} {
                    error "set_max_transition -clock_path on $object, which is not a clock"
                }
                continue
            }
            if {![dict exists $clock_limits $name] || $limit < [dict get $clock_limits $name]} {
                dict set clock_limits $name $limit
            }
        }
    }
    uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
set sdc $::env(VROB_HOME)/flow/vrob_$mode.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    set sdc $::env(CHECK_SDC)
}
source $sdc
puts "Mode $mode from $sdc, corners $corners"
dict for {clock limit} $clock_limits {
    puts "SDC clock-path slew limit on $clock: $limit ps"
}

# Trace each clock tree from its port
# Buffers, inverters and clock gates pass the clock on; any other cell is a sink or a dummy load.
proc tree_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}
set tree {}
set sinks {}
set macro_pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set nets {}
    foreach source [get_property $clock sources] {
        lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [tree_pin $iterm]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|INV|ICG)} $master]} {
                # Keep the tree builder's dummy loads apart, since they drive nothing and have no clock check
                set driving 0
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set driving 1
                    }
                }
                if {![[$inst getMaster] isBlock] && !$driving} {
                    dict set tree [get_full_name $pin] [list $name load $pin]
                    continue
                }
                dict set tree [get_full_name $pin] [list $name sink $pin]
                dict lappend sinks $name [get_full_name $pin]
                if {[[$inst getMaster] isBlock]} {
                    dict set macro_pins [get_full_name $pin] 1
                }
                continue
            }
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
            dict set tree [get_full_name $pin] [list $name $kind $pin]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set pin [tree_pin $output]
                    dict set tree [get_full_name $pin] [list $name $kind $pin]
                    lappend nets [$output getNet]
                }
            }
        }
    }
    set macros 0
    foreach pin [dict get $sinks $name] {
        if {[dict exists $macro_pins $pin]} {
            incr macros
        }
    }
    puts [format "Clock %-9s %6d sinks, %d of them macro clock pins" $name [llength [dict get $sinks $name]] $macros]
}

# Report insertion delay and skew at each corner
# The latency of a sink is that of its rising edge, midway between early and late arrival, as at the port budgets.
sta::worst_slack_cmd max
foreach clock [dict keys $sinks] {
    set timed {}
    set untimed {}
    foreach pin [dict get $sinks $clock] {
        set arrivals [::clock_arrival::at_vertex [lindex [[lindex [dict get $tree $pin] 2] vertices] 0] rise 1]
        if {[dict exists $arrivals $clock]} {
            dict set timed $pin [dict get $arrivals $clock]
        } else {
            lappend untimed $pin
        }
    }
    if {[llength $untimed]} {
        puts "Clock $clock: [llength $untimed] sinks carry no rising edge in mode $mode, for example [lrange $untimed 0 4]"
        fail "$clock: [llength $untimed] sinks are not clocked in mode $mode"
    }
    foreach corner $corners {
        set values {}
        set macro_values {}
        dict for {pin times} $timed {
            if {![dict exists $times $corner]} continue
            set value [expr {1e12 * [dict get $times $corner]}]
            lappend values $value
            if {[dict exists $macro_pins $pin]} {
                lappend macro_values $value
            }
        }
        if {![llength $values]} {
            fail "$clock has no latency at $corner"
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set line [format "Clock %-9s %-8s insertion %6.1f to %6.1f ps, mean %6.1f ps, skew %6.1f ps" $clock $corner $low $high $mean [expr {$high - $low}]]
        if {[llength $macro_values]} {
            append line [format ", macros %6.1f to %6.1f ps" [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
        }
        puts $line
    }
}

# Measure the slew at every pin of the trees
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set worst {}
    dict for {pin entry} $tree {
        lassign $entry clock kind object
        set vertex [lindex [$object vertices] 0]
        set slew 0.0
        foreach edge {rise fall} {
            set text [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 2]
            if {![string is double -strict $text]} {
                fail "$pin: no slew at $corner ($text)"
                continue
            }
            set slew [expr {max($slew, $text)}]
        }
        if {$slew <= 0.0} {
            fail "$pin: no slew at $corner"
        }
        if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slew $pin]
        }
        if {$corner eq "typical" && $kind eq "sink" && $slew > $sink_limit} {
            fail [format "%s: clock slew %.1f ps at typical, over %.1f ps" $pin $slew $sink_limit]
        }
        if {[dict exists $clock_limits $clock] && $slew > [dict get $clock_limits $clock]} {
            fail [format "%s: clock slew %.1f ps at %s, over the SDC's %.1f ps" $pin $slew $corner [dict get $clock_limits $clock]]
        }
    }
    foreach kind {buffer gate sink load} {
        if {[dict exists $worst $kind]} {
            lassign [dict get $worst $kind] slew pin
            puts [format "Worst clock slew %-8s %-6s %6.1f ps at %s" $corner $kind $slew $pin]
        }
    }
}

# Hold the tree to the Liberty and SDC slew limits
# OpenSTA takes the lower of the two at each pin, including a set_max_transition -clock_path in the mode's constraints.
foreach corner $corners {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set text [sta::redirect_string_end]
    set over 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*$|^max slew$|^-+$|^Pin\s+Limit|^\s*max slew\s+[-0-9.]+$|^\s*slew\s+[-0-9.]+$|^\s*Slack\s+} $line]} continue
        if {[regexp {^Pin (\S+)} $line -> pin] || [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            if {[dict exists $tree $pin]} {
                fail "$pin: over its Liberty or SDC slew limit at $corner"
                incr over
            }
            continue
        }
        fail "unparsed line from the slew check: $line"
    }
    puts "Clock pins over the Liberty or SDC limit at $corner: $over"
}

# Count the scan flops with setup and hold checks at SI
source $::env(VROB_HOME)/flow/timed_flops.tcl
lassign [vrob_timed_scan_flops] flops timed untimed
puts "Timed scan flops in mode $mode: $timed of $flops"
if {$flops == 0 || $timed != $flops} {
    fail "[expr {$flops - $timed}] of $flops scan flops untimed in mode $mode, for example $untimed"
}

if {$failures} {
    puts "Clock tree check FAILED: $failures failures in mode $mode"
    exit 1
}
puts "Clock tree check passed in mode $mode: [dict size $tree] clock pins at $corners, sink limit $sink_limit ps at typical"
