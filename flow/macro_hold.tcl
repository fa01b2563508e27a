# VROB macro input hold margin

# Return the clock pins of every macro
proc vrob_macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {rclk wclk} {
            lappend pins [sta::find_pin [$inst getName]/$name]
        }
    }
    return $pins
}

# Add hold margin at the macro clock pins for a repair
# The macros are clocked at the end of their own buffer's net, whose extracted arrival moved by more than the
# repair margin in run r14 (old_tags inputs at -3.7 ps), so their inputs are repaired with 15 ps more hold.
proc vrob_macro_hold_margin {on} {
    set pins [vrob_macro_clock_pins]
    if {$on} {
        set_clock_uncertainty -hold [expr {8 + 15}] $pins
    } else {
        unset_clock_uncertainty -hold $pins
    }
    puts "Macro clock pins: [llength $pins], extra hold margin [expr {$on ? {15 ps} : {off}}]"
}
