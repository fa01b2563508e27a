# VROB hand-off views

source $::env(VROB_HOME)/flow/libraries.tcl
set corner $::env(VIEW_CORNER)
set odb $::env(VIEW_ODB)
set folder $::env(VIEW_DIR)
puts "Views at the $corner corner from $odb"

foreach file [list $odb $::env(VIEW_SPEF)] {
    if {![file exists $file]} {
        puts "FAIL no file $file"
        exit 1
    }
}
file mkdir $folder

# Load one corner only, because a second loaded corner leaks its delays into the model
vrob_read_libraries $corner
read_db $odb
read_spef $::env(VIEW_SPEF)

# Read the functional constraints without the port drivers, which the model would add to every arc
set ::vrob_write_views 1
set ::clock_tree_built 1
read_sdc $::env(VROB_HOME)/flow/vrob_func.sdc
set_propagated_clock [all_clocks]

# Write the timing model of this corner
write_timing_model -library_name vrob_$corner -cell_name vrob $folder/vrob_$corner.lib
puts "wrote $folder/vrob_$corner.lib"

# Write the abstract, netlist and constraints once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/vrob.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $folder/vrob.v
    file copy -force $::env(VROB_HOME)/flow/vrob_func.sdc $folder/vrob_func.sdc
    file copy -force $::env(VROB_HOME)/flow/vrob_shift.sdc $folder/vrob_shift.sdc
    file copy -force $::env(VIEW_SPEF) $folder/vrob.spef
    puts "wrote $folder/vrob.lef, vrob.v, vrob.spef and the two SDC files"

    # List every pin by edge, west to east and south to north
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set rows {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        if {[$box yMax] >= [$die yMax]} {
            set edge north
            set along $x
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
            set along $x
        } elseif {[$box xMin] <= [$die xMin]} {
            set edge west
            set along $y
        } else {
            set edge east
            set along $y
        }
        lappend rows [list $edge $along [$term getName] $x $y]
    }
    set channel [open $folder/vrob_pins.txt w]
    puts $channel "# edge order pin x_um y_um"
    foreach edge {north south west east} {
        set order 0
        foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
            puts $channel [format "%s %d %s %.3f %.3f" $edge $order [lindex $row 2] [lindex $row 3] [lindex $row 4]]
            incr order
        }
    }
    close $channel
    puts "wrote $folder/vrob_pins.txt with [llength $rows] pins"
}
