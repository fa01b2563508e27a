# Placed-design IR estimate

# The placed database has no routed signal nets, so nothing can be extracted from it and its power is not known.
# This charges each placed instance the power that the sign-off gave it in the routed design's workload run, and
# solves the placed grid for both rails. Cells that the clock tree, hold repair and filling add later draw nothing.
foreach name {IR_PLACED_ODB IR_POWER IR_LIMITS IR_PLACED_OUT FLOW_HOME VROB_FLOW} {
    if {![info exists ::env($name)]} {
        puts "ir_placed: FAIL, $name is not set"
        exit 1
    }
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
# The sign-off charges each macro this estimate, since the macro Liberty carries no power.
set handle [open $::env(IR_LIMITS)]
set macro_w [dict create]
foreach line [split [read $handle] \n] {
    if {[regexp {^macro_mw\.(\S+)\s*=\s*(\S+)} $line -> master milliwatts]} {
        dict set macro_w $master [expr {$milliwatts * 1e-3}]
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

# Feed each rail at its bump points
source $::env(VROB_FLOW)/bumps.tcl
set sources [vrob_bump_sources]
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Solve each rail with the feed points as its only pins
# The solver feeds a net over all of its pins, so the grid's M9 pins become plain straps first.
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
    set half [expr {int(0.8 * $micron)}]
    foreach point [dict get $sources $net_name] {
        lassign $point x y
        set x [expr {int(round($x * $micron))}]
        set y [expr {int(round($y * $micron))}]
        odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
    analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
}
puts "ir_placed: wrote $out/VDD.voltage.csv and $out/VSS.voltage.csv"
