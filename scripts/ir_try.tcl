# Grid variant on a routed database

# Rebuilds the supply grid of a routed database from flow/pdn.tcl with the changes below, for the sign-off's ir
# check alone. Signal wires are left as they are, so the result is not a layout to sign off.
#   IR_TRY_MESH        "width spacing pitch offset" of the M8 and M9 straps
#   IR_TRY_M7_OFFSETS  offsets of the M7 straps from each macro pair's west edge
foreach name {IR_TRY_ODB IR_TRY_OUT VROB_FLOW} {
    if {![info exists ::env($name)]} {
        puts "ir_try: FAIL, $name is not set"
        exit 1
    }
}
set handle [open $::env(VROB_FLOW)/pdn.tcl]
set grid [read $handle]
close $handle

# Change the M8 and M9 straps
if {[info exists ::env(IR_TRY_MESH)] && $::env(IR_TRY_MESH) ne ""} {
    lassign $::env(IR_TRY_MESH) width spacing pitch offset
    foreach layer {M8 M9} {
        set count [regsub "(-layer $layer) -width \\S+ -spacing \\S+ -pitch \\S+ -offset \\S+" $grid \
            "\\1 -width $width -spacing $spacing -pitch $pitch -offset $offset" grid]
        if {$count != 1} {
            puts "ir_try: FAIL, flow/pdn.tcl has $count $layer stripes, expected 1"
            exit 1
        }
    }
    puts "ir_try: M8 and M9 straps $width um wide, $spacing um apart, at a $pitch um pitch"
}

# Change the M7 columns
if {[info exists ::env(IR_TRY_M7_OFFSETS)] && $::env(IR_TRY_M7_OFFSETS) ne ""} {
    set count [regsub {foreach offset \{[^\}]*\}} $grid "foreach offset {$::env(IR_TRY_M7_OFFSETS)}" grid]
    if {$count != 1} {
        puts "ir_try: FAIL, flow/pdn.tcl has $count M7 offset lists, expected 1"
        exit 1
    }
    puts "ir_try: M7 straps at $::env(IR_TRY_M7_OFFSETS) um from each macro pair"
}

# Remove the old grid and its pins
read_db $::env(IR_TRY_ODB)
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach terminal [$net getBTerms] {
        foreach pin [$terminal getBPins] { odb::dbBPin_destroy $pin }
    }
}

# Build the variant and its bump feed points
eval $grid
pdngen
file mkdir $::env(IR_TRY_OUT)
set ::env(REPORTS_DIR) $::env(IR_TRY_OUT)
source $::env(VROB_FLOW)/bumps.tcl
write_db $::env(IR_TRY_OUT)/6_final.odb
puts "ir_try: wrote $::env(IR_TRY_OUT)/6_final.odb and bump_sources.toml"
