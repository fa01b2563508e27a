# VROB clock trunk rule

# Give the trunk nets double spacing on M4 to M7
# The rule goes on once every repair of the tree step is done, because repair_timing stopped on nets that the tree
# builder had given a rule (ODB-0445). Leaf nets and the macro clock nets keep the default rule.
# Name every other layer at its default spacing. A bare factor of two also doubled the Pad layer's spacing to 4 um,
# which about doubled the detailed router's memory and stalled its first pass (run r18).
set block [ord::get_db_block]
create_ndr -name vrob_clock_trunk -width {*1} -spacing {M1:M3 *1 M4:M7 *2 M8:Pad *1}

# Find the trunk nets
set trunks 0
set leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
            set trunk 0
            break
        }
    }
    if {$trunk} {
        assign_ndr -ndr vrob_clock_trunk -net [$net getName]
        incr trunks
    } else {
        incr leaves
    }
}
puts "Clock trunk rule: $trunks trunk nets at double spacing on M4 to M7, $leaves leaf nets at the default"

# Check the rule layer by layer
set tech [ord::get_db_tech]
set rule [$block findNonDefaultRule vrob_clock_trunk]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set factor [expr {[$layer getName] in {M4 M5 M6 M7} ? 2 : 1}]
    set spacing [[$rule getLayerRule $layer] getSpacing]
    if {$spacing != $factor * [$layer getSpacing]} {
        error "trunk rule gives [$layer getName] a spacing of $spacing, not $factor times [$layer getSpacing]"
    }
}
