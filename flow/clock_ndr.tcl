# VROB clock trunk rule

# Give the trunk nets double spacing
# The rule goes on once every repair of the tree step is done, because repair_timing stopped on nets that the tree
# builder had given a rule (ODB-0445). Leaf nets and the macro clock nets keep the default rule.
set block [ord::get_db_block]
create_ndr -name vrob_clock_trunk -spacing {*2}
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
puts "Clock trunk rule: $trunks trunk nets at double spacing, $leaves leaf nets at the default"
