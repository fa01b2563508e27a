# VROB layout picture

source $::env(VROB_HOME)/flow/libraries.tcl
set odb $::env(CHECK_ODB)
set picture $::env(IMAGE_FILE)
vrob_read_libraries slow
read_db $odb

# Colour the units, placement only, with the macros and pins
proc vrob_image {picture} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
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
gui::show "vrob_image $picture" false
puts "Wrote $picture"
