# IR estimate with the sign-off's instance power

# The placed database has no routed signal nets, so nothing can be extracted from it and its power is not known.
# This charges each placed instance the power that the sign-off gave it in the routed design's workload run, and
# solves the grid for both rails. Cells that the clock tree, hold repair and filling add later draw nothing. On a
# routed database every instance is charged, so IR_MACRO_SCALE can try other macro estimates on a signed-off layout.
foreach name {IR_PLACED_ODB IR_POWER IR_LIMITS IR_CONFIG IR_PLACED_OUT FLOW_HOME} {
    if {![info exists ::env($name)]} {
        puts "ir_placed: FAIL, $name is not set"
        exit 1
    }
}
foreach name {IR_PLACED_ODB IR_POWER IR_LIMITS IR_CONFIG} {
    if {![file isfile $::env($name)]} {
        puts "ir_placed: FAIL, no file $::env($name) for $name"
        exit 1
    }
}

# Check the macro power scale
set scale 1
if {[info exists ::env(IR_MACRO_SCALE)] && $::env(IR_MACRO_SCALE) ne ""} { set scale $::env(IR_MACRO_SCALE) }
if {![string is double -strict $scale] || $scale <= 0} {
    puts "ir_placed: FAIL, the macro power scale '$scale' is not a positive number"
    exit 1
}
set out $::env(IR_PLACED_OUT)
file mkdir $out
read_db $::env(IR_PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# Set sheet and via resistance from the platform's RC table
# The table gives ohms per um of a minimum-width wire, so a square is that times the minimum width. M8 and M9 are
# missing from it and take M7's figure.
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set handle [open $rc_file]
set ohms {}
foreach line [split [read $handle] \n] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> layer kohm_per_um]} {
        set width [expr {[[$tech findLayer $layer] getWidth] / double($micron)}]
        dict set ohms $layer [expr {$kohm_per_um * 1000.0 * $width}]
    } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> via kohm]} {
        dict set ohms $via [expr {$kohm * 1000.0}]
    }
}
close $handle
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $ohms $layer]} {
        puts "ir_placed: FAIL, $rc_file gives no resistance for $layer"
        exit 1
    }
}
dict set ohms M8 [dict get $ohms M7]
dict set ohms M9 [dict get $ohms M7]
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
    puts [format "ir_placed: %s %.3f ohm" $layer $value]
}

# Read the sign-off's instance power
set handle [open $::env(IR_POWER)]
gets $handle header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    puts "ir_placed: FAIL, $::env(IR_POWER) does not start with the instance power header"
    exit 1
}
set watts [dict create]
set rows 0
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        puts "ir_placed: FAIL, unparsed line in $::env(IR_POWER): $line"
        exit 1
    }
    dict set watts [lindex $fields 0] [lindex $fields 5]
    incr rows
}
close $handle
if {$rows == 0} {
    puts "ir_placed: FAIL, $::env(IR_POWER) lists no instance"
    exit 1
}

# Read the macro power estimate of the specification
# The sign-off charges each macro this estimate, since the macro Liberty carries no power. A scale other than 1
# multiplies the estimate alone, and the cells keep the power of the workload run.
set handle [open $::env(IR_LIMITS)]
set macro_w [dict create]
foreach line [split [read $handle] \n] {
    if {[regexp {^macro_mw\.(\S+)\s*=\s*(\S+)} $line -> master milliwatts]} {
        if {![string is double -strict $milliwatts]} {
            puts "ir_placed: FAIL, unparsed line in $::env(IR_LIMITS): $line"
            exit 1
        }
        dict set macro_w $master [expr {$milliwatts * 1e-3 * $scale}]
        puts [format "ir_placed: %s estimate %.4f mW at scale %s" $master [expr {$milliwatts * $scale}] $scale]
    }
}
close $handle
if {![dict size $macro_w]} {
    puts "ir_placed: FAIL, $::env(IR_LIMITS) gives no macro_mw"
    exit 1
}

# Charge the placed instances
set charged 0
set charged_w 0.0
set macro_total 0.0
set missing 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {![dict exists $macro_w $master]} {
            puts "ir_placed: FAIL, no macro_mw for $master"
            exit 1
        }
        set power [dict get $macro_w $master]
        if {[dict exists $watts $name]} { set power [expr {$power + [dict get $watts $name]}] }
        psm::set_inst_power $inst [sta::cmd_scene] $power
        set charged_w [expr {$charged_w + $power}]
        set macro_total [expr {$macro_total + [dict get $macro_w $master]}]
        incr charged
    } elseif {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        set charged_w [expr {$charged_w + [dict get $watts $name]}]
        incr charged
    } else {
        psm::set_inst_power $inst [sta::cmd_scene] 0.0
        incr missing
    }
}
set total_w 0.0
dict for {name value} $watts { set total_w [expr {$total_w + $value}] }
set total_w [expr {$total_w + $macro_total}]
puts [format "ir_placed: %d placed instances charged %.2f mW of the routed design's %.2f mW (%d listed), %d placed instances not in the list" \
    $charged [expr {$charged_w * 1e3}] [expr {$total_w * 1e3}] $rows $missing]

# Read the sign-off's feed points
set handle [open $::env(IR_CONFIG)]
set sources [dict create]
foreach line [split [read $handle] \n] {
    if {![regexp {^sources\.(\S+)\s*=\s*\[(.*)\]\s*$} $line -> net_name body]} continue
    set points {}
    foreach {match layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
        lappend points [list $layer $x $y]
    }
    if {![llength $points]} {
        puts "ir_placed: FAIL, unparsed sources line in $::env(IR_CONFIG): [string range $line 0 60]"
        exit 1
    }
    dict set sources $net_name $points
}
close $handle
foreach net_name {VDD VSS} {
    if {![dict exists $sources $net_name]} {
        puts "ir_placed: FAIL, $::env(IR_CONFIG) gives no sources.$net_name"
        exit 1
    }
    puts "ir_placed: $net_name fed at [llength [dict get $sources $net_name]] points of $::env(IR_CONFIG)"
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Solve each rail with the feed points as its only pins
# The solver feeds a net over all of its pins, so the grid's M9 pins become plain straps first. Each point is a
# 1.5 um square, as in the sign-off's own ir script. IR_EM=1 also writes the currents and the solver's network.
set em [expr {[info exists ::env(IR_EM)] && $::env(IR_EM) eq "1"}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set port ""
    foreach terminal [$net getBTerms] {
        if {$port eq ""} { set port $terminal }
        foreach pin [$terminal getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    if {$port eq ""} {
        puts "ir_placed: FAIL, $net_name has no port"
        exit 1
    }
    set pin [odb::dbBPin_create $port]
    set half [expr {int(0.75 * $micron)}]
    foreach point [dict get $sources $net_name] {
        lassign $point layer x y
        set x [expr {int(round($x * $micron))}]
        set y [expr {int(round($y * $micron))}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
    if {$em} {
        analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em -em_outfile $out/$net_name.current.csv
        write_pg_spice -net $net_name $out/$net_name.sp
    } else {
        analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
    }
}
puts "ir_placed: wrote $out/VDD.voltage.csv and $out/VSS.voltage.csv"
if {!$em} { exit 0 }

# Find the macro boxes with the macro grid's halo of 2 um
set halo 2.0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
proc macro_at {boxes halo x y} {
    set found ""
    set outside 1e9
    foreach entry $boxes {
        lassign $entry name master left bottom right top
        set distance [expr {max($left - $x, $x - $right, $bottom - $y, $y - $top, 0.0)}]
        if {$distance <= $halo && $distance < $outside} {
            set found $name
            set outside $distance
        }
    }
    return $found
}

# Index the macro grid vias by position
# The solver puts a via's two nodes on the nearest nodes of its two layers, up to 0.32 um from the via's origin
# in run r24, so each current is matched to the nearest via of its cut layer within 0.5 um.
set vias [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            set count 0
            set cut_layer ""
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getType] eq "CUT"} {
                    incr count
                    set cut_layer [[$shape getTechLayer] getName]
                }
            }
            if {$cut_layer ni {V4 V5}} continue
            lassign [$box getViaXY] x y
            set x [expr {$x / double($micron)}]
            set y [expr {$y / double($micron)}]
            dict lappend vias [list $net_name $cut_layer [expr {round($x)}] [expr {round($y)}]] [list $x $y $count]
        }
    }
}

# Find the smallest sum of I x R from the pin node to every node of a macro grid
# The current file gives no direction, so the voltage difference between two nodes is taken as the cheapest path
# in I x R. Along the path that the current takes it equals the difference, and elsewhere it bounds it.
proc grid_distances {edges start} {
    set links [dict create]
    foreach edge $edges {
        lassign $edge first second weight
        dict lappend links $first [list $second $weight]
        dict lappend links $second [list $first $weight]
    }
    set distances [dict create $start 0.0]
    set open [dict create $start 0.0]
    while {[dict size $open]} {
        set node ""
        dict for {candidate distance} $open {
            if {$node eq "" || $distance < $best} {
                set node $candidate
                set best $distance
            }
        }
        dict unset open $node
        if {![dict exists $links $node]} continue
        foreach link [dict get $links $node] {
            lassign $link next weight
            set distance [expr {$best + $weight}]
            if {![dict exists $distances $next] || $distance < [dict get $distances $next]} {
                dict set distances $next $distance
                dict set open $next $distance
            }
        }
    }
    return $distances
}

# Sum the via currents over each macro and follow its grid from the pin up to M6
# The solver makes one resistor of a via, so its cuts share the via's current. Its macro model is one pin node tied
# by 1 mohm to the middle of every M4 rail of the net.
set report [open $out/macro_vias.txt w]
puts $report "# Written by scripts/ir_placed.tcl at macro power scale $scale"
puts $report [format "%-4s %-26s %-19s %-3s %5s %5s %9s %12s %12s %11s" \
    rail macro master cut vias cuts total_mA worst_via_uA worst_cut_uA via_drop_mV]
set grid_lines {}
foreach net_name {VDD VSS} {
    set supply [expr {$net_name eq "VDD" ? 0.7 : 0.0}]

    # Read the solver's resistances of the grid above M3
    set ohms [dict create]
    set ties [dict create]
    set handle [open $out/$net_name.sp]
    while {[gets $handle line] >= 0} {
        if {[regexp {^R\S+ Node_(M[456]_\d+_\d+) Node_(M[456]_\d+_\d+) R=(\S+)$} $line -> first second value]} {
            dict set ohms $first,$second $value
            dict set ohms $second,$first $value
        } elseif {[regexp {^R\S+ ITermNode_M\d_(\d+_\d+) Node_(M4_\d+_\d+) R=} $line -> pin node]} {
            dict lappend ties $pin $node
        }
    }
    close $handle
    if {![dict size $ohms]} {
        puts "ir_placed: FAIL, $out/$net_name.sp has no resistor above M3"
        exit 1
    }

    # Read the macro pin voltages
    set pin_volts [dict create]
    set handle [open $out/$net_name.voltage.csv]
    gets $handle header
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        set instance [string map {\\ {}} $instance]
        if {$terminal eq $net_name && [lsearch -exact -index 0 $macro_boxes $instance] >= 0} {
            dict set pin_volts $instance [list $volts [expr {round($x * $micron)}]_[expr {round($y * $micron)}]]
        }
    }
    close $handle

    # Sort the currents over the macros
    set handle [open $out/$net_name.current.csv]
    gets $handle header
    if {![string match "Node0 Layer,*,Current" $header]} {
        puts "ir_placed: FAIL, $out/$net_name.current.csv does not start with the current header"
        exit 1
    }
    set tally [dict create]
    set matched [dict create]
    set grid [dict create]
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
            puts "ir_placed: FAIL, unparsed line in $out/$net_name.current.csv: $line"
            exit 1
        }
        lassign $fields lower x y upper x1 y1 current
        if {"$lower$upper" ni {M4M4 M5M5 M4M5 M5M6}} continue
        set name [macro_at $macro_boxes $halo $x $y]
        if {$name eq ""} continue
        set first [format %s_%d_%d $lower [expr {round($x * $micron)}] [expr {round($y * $micron)}]]
        set second [format %s_%d_%d $upper [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]]
        if {![dict exists $ohms $first,$second]} {
            puts "ir_placed: FAIL, no resistor of $net_name from $first to $second in $out/$net_name.sp"
            exit 1
        }
        set value [dict get $ohms $first,$second]
        if {$lower eq $upper} {
            dict lappend grid [list $name segments] [list $first $second $current $value]
            continue
        }
        set cut_layer [expr {$lower eq "M4" ? "V4" : "V5"}]
        dict lappend grid [list $name $cut_layer] [list $first $second $current $value]

        # Match the current to its via
        set nearest ""
        set distance 0.5
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list $net_name $cut_layer [expr {round($x) + $dx}] [expr {round($y) + $dy}]]
                if {![dict exists $vias $key]} continue
                foreach candidate [dict get $vias $key] {
                    lassign $candidate via_x via_y
                    set gap [expr {max(abs($via_x - $x), abs($via_y - $y), abs($via_x - $x1), abs($via_y - $y1))}]
                    if {$gap <= $distance} {
                        set nearest $candidate
                        set distance $gap
                    }
                }
            }
        }
        if {$nearest eq ""} {
            puts "ir_placed: FAIL, no $cut_layer via of $net_name within 0.5 um of the current at ($x, $y)"
            exit 1
        }
        if {[dict exists $matched $nearest]} {
            puts "ir_placed: FAIL, two currents of $net_name fall on the $cut_layer via at ([lrange $nearest 0 1])"
            exit 1
        }
        dict set matched $nearest 1
        set count [lindex $nearest 2]
        dict update tally [list $name $cut_layer] entry {
            if {![info exists entry]} { set entry {0 0 0.0 0.0 1 0.0} }
            lassign $entry via_total cut_total sum worst worst_count worst_drop
            incr via_total
            incr cut_total $count
            set sum [expr {$sum + $current}]
            if {$current > $worst} {
                set worst $current
                set worst_count $count
            }
            set worst_drop [expr {max($worst_drop, $current * $value)}]
            set entry [list $via_total $cut_total $sum $worst $worst_count $worst_drop]
        }
    }
    close $handle

    # Write each macro's via lines
    foreach entry $macro_boxes {
        lassign $entry name master
        foreach cut_layer {V4 V5} {
            if {![dict exists $tally [list $name $cut_layer]]} {
                puts "ir_placed: FAIL, no $cut_layer current over $name on $net_name"
                exit 1
            }
            lassign [dict get $tally [list $name $cut_layer]] via_total cut_total sum worst worst_count worst_drop
            set line [format "%-4s %-26s %-19s %-3s %5d %5d %9.4f %12.2f %12.2f %11.4f" $net_name $name $master \
                $cut_layer $via_total $cut_total [expr {$sum * 1e3}] [expr {$worst * 1e6}] \
                [expr {$worst / $worst_count * 1e6}] [expr {$worst_drop * 1e3}]]
            puts $report $line
            puts "ir_placed: $line"
        }
    }

    # Follow each macro's grid from its pin node
    foreach entry $macro_boxes {
        lassign $entry name master
        if {![dict exists $pin_volts $name]} {
            puts "ir_placed: FAIL, $out/$net_name.voltage.csv has no $net_name pin of $name"
            exit 1
        }
        lassign [dict get $pin_volts $name] pin pin_node
        if {![dict exists $ties $pin_node]} {
            puts "ir_placed: FAIL, $out/$net_name.sp ties no M4 node to the $net_name pin of $name"
            exit 1
        }
        set edges [lmap node [dict get $ties $pin_node] { list pin $node 0.0 }]
        foreach kind {segments V4 V5} {
            if {![dict exists $grid [list $name $kind]]} {
                puts "ir_placed: FAIL, no $kind current over $name on $net_name"
                exit 1
            }
            foreach edge [dict get $grid [list $name $kind]] {
                lassign $edge first second current value
                lappend edges [list $first $second [expr {$current * $value}]]
            }
        }
        set distances [grid_distances $edges pin]
        set worst_m5 0.0
        set worst_m6 0.0
        foreach edge [dict get $grid [list $name V5]] {
            lassign $edge first second
            foreach node [list $first $second] {
                if {![dict exists $distances $node]} {
                    puts "ir_placed: FAIL, the $net_name node $node over $name has no path to its pin"
                    exit 1
                }
            }
            set worst_m5 [expr {max($worst_m5, [dict get $distances $first])}]
            set worst_m6 [expr {max($worst_m6, [dict get $distances $second])}]
        }

        # Check that the path sums are voltages
        # Every resistor must then carry exactly the difference of its two ends, so the largest misfit is printed.
        set misfit 0.0
        foreach edge [lrange $edges [llength [dict get $ties $pin_node]] end] {
            lassign $edge first second weight
            set misfit [expr {max($misfit, $weight - abs([dict get $distances $first] - [dict get $distances $second]))}]
        }
        lappend grid_lines [format "%-4s %-26s %-19s %11.4f %10.4f %10.4f %10.2f" $net_name $name $master \
            [expr {abs($supply - $pin) * 1e3}] [expr {$worst_m5 * 1e3}] [expr {$worst_m6 * 1e3}] [expr {$misfit * 1e6}]]
    }
}
puts $report ""
puts $report [format "%-4s %-26s %-19s %11s %10s %10s %10s" rail macro master pin_drop_mV m5_pin_mV m6_pin_mV misfit_uV]
foreach line $grid_lines {
    puts $report $line
    puts "ir_placed: $line"
}
close $report
puts "ir_placed: wrote $out/macro_vias.txt"
