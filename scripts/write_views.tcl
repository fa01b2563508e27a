# VROB hand-off views

source $::env(VROB_HOME)/flow/libraries.tcl
source $::env(VROB_HOME)/scripts/scan_chains.tcl
set corner $::env(VIEW_CORNER)
set odb $::env(VIEW_ODB)
set spef $::env(VIEW_SPEF)
set folder $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
set generator "make views (scripts/write_views.tcl)"
puts "views: $corner corner from $odb"

proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

# Put a title line that names the generator above a written file
proc stamp {file title} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {$text eq ""} {
        fail "$file is empty"
    }
    set channel [open $file w]
    puts $channel $title
    puts -nonewline $channel $text
    close $channel
}

foreach file [list $odb $spef] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}
file mkdir $folder $work

# Load one corner only, because a second loaded corner leaks its delays into the model
vrob_read_libraries $corner
read_db $odb
read_spef $spef
set block [ord::get_db_block]

# Read the functional constraints without the port drivers, which the model would add to every arc
set ::vrob_write_views 1
set ::clock_tree_built 1
read_sdc $::env(VROB_HOME)/flow/vrob_func.sdc
set_propagated_clock [all_clocks]

# Write the timing model
set tag [dict get {slow SS typical TT fast FF} $corner]
write_timing_model -library_name vrob_$corner -cell_name vrob $folder/vrob_$corner.lib
stamp $folder/vrob_$corner.lib "/* VROB timing model at the $corner corner ($tag), written by $generator */"
puts "views: wrote vrob_$corner.lib"

# Restore the port drivers of the functional constraints
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}

# Trace each clock from its port to the register and macro clock pins
# Buffers, inverters and clock gates pass the clock on, and the tree builder's dummy loads are inverters. Every other
# load must be a register or macro clock pin.
set register_sinks {}
set macro_sinks {}
foreach name $clocks {
    set nets {}
    foreach source [get_property [get_clocks $name] sources] {
        lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name_in_db "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $name_in_db]
            if {[llength $pin] != 1} {
                fail "no timing pin for $name_in_db"
            }
            if {[$master isBlock]} {
                dict lappend macro_sinks $name $pin
                continue
            }
            if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
                if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
                continue
            }
            if {![dict exists $register_pins [get_full_name $pin]]} {
                fail "$name reaches $name_in_db, which is neither a register nor a macro clock pin"
            }
            dict lappend register_sinks $name $pin
        }
    }
}
set sinks [dict create registers $register_sinks macros $macro_sinks]

# Report insertion delay and skew
# A sink's latency is that of its rising edge, midway between the early and late arrival of the derated analysis.
sta::worst_slack_cmd max
set channel [open $work/clocks_$corner.txt w]
puts $channel ""
puts $channel "corner $corner ($tag)"
puts $channel [format "%-9s  %-9s  %5s  %7s  %7s  %7s  %7s" clock sinks count min_ps mean_ps max_ps skew_ps]
foreach name $clocks {
    set all {}
    foreach kind {registers macros} {
        set values {}
        set pins {}
        if {[dict exists $sinks $kind $name]} {
            set pins [dict get $sinks $kind $name]
        }
        foreach pin $pins {
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $arrivals $name] || [dict size [dict get $arrivals $name]] != 1} {
                fail "[get_full_name $pin] carries no rising edge of $name"
            }
            lappend values [expr {1e12 * [lindex [dict get $arrivals $name] 1]}]
        }
        if {$kind eq "registers" && ![llength $values]} {
            fail "$name reaches no register"
        }
        lappend all {*}$values
        dict set figures $kind $values
    }
    dict set figures all $all
    foreach kind {registers macros all} {
        set values [dict get $figures $kind]
        if {![llength $values]} {
            puts $channel [format "%-9s  %-9s  %5d  %7s  %7s  %7s  %7s" $name $kind 0 - - - -]
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $channel [format "%-9s  %-9s  %5d  %7.1f  %7.1f  %7.1f  %7.1f" $name $kind [llength $values] $low $mean $high [expr {$high - $low}]]
        puts [format "views: %s %s %s %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $name $corner $kind [llength $values] $low $high $mean [expr {$high - $low}]]
    }
}
close $channel

# Write the abstract, netlist, pin list and scan chains once
if {$corner ne "slow"} {
    exit 0
}

# Add the M8 and M9 supply straps to the supply pins
# The abstract writer takes a supply pin's shapes from its pin boxes alone, and the grid puts only the M9 straps there.
# The boxes are added in memory, and the database file is left as it is.
set strap_counts {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins]} {
        set bpin [lindex $bpins 0]
    } else {
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
    }
    set shapes {}
    foreach pin $bpins {
        foreach box [$pin getBoxes] {
            dict set shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
    }
    foreach swire [[$bterm getNet] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            set key [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[lindex $key 0] ni {M8 M9}} continue
            dict incr strap_counts "$name [lindex $key 0]"
            if {[dict exists $shapes $key]} continue
            dict set shapes $key 1
            odb::dbBox_create $bpin $layer {*}[lrange $key 1 end]
        }
    }
}

# Write the abstract and check its pins
write_abstract_lef -bloat_occupied_layers $folder/vrob.lef
stamp $folder/vrob.lef "# VROB abstract, written by $generator"
set channel [open $folder/vrob.lef r]
set pin ""
set layer ""
set pin_use {}
set pin_rects {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
        dict set pin_use $pin ""
        dict set pin_rects $pin {}
    } elseif {$pin ne "" && [regexp {^\s*USE (\S+) ;} $line -> use]} {
        dict set pin_use $pin $use
    } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        continue
    } elseif {$pin ne "" && [regexp {^\s*RECT } $line]} {
        dict lappend pin_rects $pin $layer
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
close $channel
set signals 0
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    if {![dict exists $pin_rects $name] || ![llength [dict get $pin_rects $name]]} {
        fail "the abstract has no shape for pin $name"
    }
    if {$type ni {POWER GROUND}} {
        incr signals
        continue
    }
    if {[dict get $pin_use $name] ne $type} {
        fail "supply pin $name is a [dict get $pin_use $name] pin in the abstract, not a $type pin"
    }
    set rects [dict get $pin_rects $name]
    set shapes {}
    foreach layer {M8 M9} {
        set count [llength [lsearch -all -exact $rects $layer]]
        set straps [expr {[dict exists $strap_counts "$name $layer"] ? [dict get $strap_counts "$name $layer"] : 0}]
        if {$count == 0 || $count != $straps} {
            fail "supply pin $name has $count $layer shapes in the abstract and $straps $layer straps in the grid"
        }
        lappend shapes "$count on $layer"
    }
    lappend supplies "$name $type ([join $shapes {, }])"
}
if {![llength [lsearch -all $supplies *POWER*]] || ![llength [lsearch -all $supplies *GROUND*]]} {
    fail "the abstract lacks a power or a ground pin: $supplies"
}
if {[dict size $pin_rects] != [llength [$block getBTerms]]} {
    fail "the abstract has [dict size $pin_rects] pins, the block [llength [$block getBTerms]]"
}
puts "views: wrote vrob.lef with $signals signal pins and supply pins [join $supplies {, }]"

# Write the netlist without tap, filler and decap cells, which have no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $folder/vrob.v
stamp $folder/vrob.v "// VROB gate netlist with scan, written by $generator"
set channel [open $folder/vrob.v r]
if {[regexp -line {^\s*(TAPCELL|FILLER|DECAP)\S*\s.*$} [read $channel] line]} {
    fail "the netlist keeps a physical cell: $line"
}
close $channel
puts "views: wrote vrob.v"

# List the signal pins clockwise from the north-west corner
set die [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        fail "pin $name has [llength $boxes] shapes, not one"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    if {[$box yMax] == [$die yMax]} {
        lappend rows [list 0 $x $name north $x $y $box]
    } elseif {[$box xMax] == [$die xMax]} {
        lappend rows [list 1 [expr {-$y}] $name east $x $y $box]
    } elseif {[$box yMin] == [$die yMin]} {
        lappend rows [list 2 [expr {-$x}] $name south $x $y $box]
    } elseif {[$box xMin] == [$die xMin]} {
        lappend rows [list 3 $y $name west $x $y $box]
    } else {
        fail "pin $name is on no edge of the die"
    }
}
set channel [open $folder/vrob_pins.txt w]
puts $channel "# VROB pin list, written by $generator"
puts $channel "# The signal pins run clockwise from the north-west corner: the north edge west to east, the east edge north"
puts $channel "# to south, the south edge east to west and the west edge south to north. Coordinates are pin centres in um."
puts $channel "# The supply pins VDD and VSS are straps over the whole block and are given in the abstract."
puts $channel [format "%-22s %-9s %-5s %10s %10s  %s" "# pin" direction layer x_um y_um edge]
foreach row [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $rows]]] {
    lassign $row rank along name edge x y box
    set bterm [$block findBTerm $name]
    set layer [[$box getTechLayer] getName]
    set direction [string tolower [$bterm getIoType]]
    puts $channel [format "%-22s %-9s %-5s %10.4f %10.4f  %s" $name $direction $layer $x $y $edge]
}
close $channel
foreach edge {north east south west} {
    dict set counts $edge [llength [lsearch -all -index 3 $rows $edge]]
}
puts "views: wrote vrob_pins.txt with [llength $rows] pins ([join [lmap {edge count} $counts {string cat $edge " " $count}] {, }])"

# Trace the scan chains
set chains [::scan_chains::count $block]
if {$chains == 0} {
    fail "the block has no scan_in port"
}
set taken {}
set traced {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {[catch {::scan_chains::trace $block $chain $taken} result]} {
        fail $result
    }
    foreach flop [dict get $result flops] {
        dict set taken [lindex $flop 0] $chain
    }
    lappend traced $result
    puts "views: chain $chain has [llength [dict get $result flops]] flops on [dict get $result clock]"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != [dict size $taken]} {
    fail "[expr {$scan_flops - [dict size $taken]}] of $scan_flops scan flops are on no chain"
}

# Write the scan chains, one after another
set channel [open $folder/vrob_scan_chains.txt w]
puts $channel "# VROB scan chains, written by $generator"
puts $channel "# Each chain lists its flops from scan_in to scan_out, one a line: position, polarity of the flop's SI"
puts $channel "# against the scan_in port (+ true, - inverted) and instance name as in the netlist. The scan flops (SDFH)"
puts $channel "# have only QN, so every flop inverts."
foreach item $traced {
    dict with item {
        puts $channel ""
        puts $channel "chain $chain scan_in $scan_in scan_out $scan_out clock $clock length [llength $flops] inverting [expr {$inverting ? "yes" : "no"}]"
        set position 0
        foreach flop $flops {
            incr position
            puts $channel "$position [expr {[lindex $flop 1] ? "-" : "+"}] [regsub -all {\\(.)} [lindex $flop 0] {\1}]"
        }
    }
}
close $channel
puts "views: wrote vrob_scan_chains.txt with $chains chains and $scan_flops flops"
