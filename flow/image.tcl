# VROB layout picture

source $::env(VROB_HOME)/flow/libraries.tcl
set odb $::env(CHECK_ODB)
set picture $::env(IMAGE_FILE)
vrob_read_libraries slow
read_db $odb

# Colour the units, with the macros and pins, and with the signal layers once routed
proc vrob_image {picture routed} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    if {$routed} {
        # Show the signal wires in place of the unit colours
        gui::set_display_controls "Shape Types/*" visible true
        gui::set_display_controls "Shape Types/Pins" visible false
        foreach layer {M2 M3 M4 M5 M6 M7} {
            gui::set_display_controls "Layers/$layer" visible true
        }
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        gui::fit
        set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
        save_image -resolution [expr {$height / 260.0}] $picture
        return
    }
    set group 0
    foreach unit {coalesce window commit alloc release precise order ring link*} {
        select -type Inst -name "$unit/*" -highlight $group
        incr group
    }
    gui::clear_selections
    gui::fit
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 260.0}] $picture
}
set routed [expr {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED)}]
gui::show "vrob_image $picture $routed" false
puts "Wrote $picture"
