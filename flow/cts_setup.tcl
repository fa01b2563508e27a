# VROB clock tree setup

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is twice what the tree sees on M5 (19 ohm/um), and the tree builder sizes its buffers from it.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the tree
# The tree builder would give the register files a macro tree of their own, clocked apart from the flops. The pins join the register tree after it is built.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$name is not connected"
        }
        $iterm disconnect
        incr count
    }
}
puts "Took $count macro clock pins off the tree"
