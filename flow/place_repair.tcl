# VROB repairs at placement

# Buffer the scan enable
# The functional constraints hold scan_en at 0, so neither the port buffering nor repair_design has touched its
# loads, which slewed at 24 to 54 ns. Free it for one design repair, so that its tree is built with the placed design.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# Count the scan enable tree
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set buffers 0
set loads 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            incr buffers
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            incr loads
        }
    }
}
puts "Scan enable tree: $buffers buffers, $loads loads"

# Repair setup on the placed netlist ahead of detailed placement, which legalizes the new and resized cells
# Repair to a setup margin with ideal clocks, because the tree and the global routes take 65 to 90 ps from the worst
# paths at 1.000 ns (run r26), and a repair that stops at zero leaves the staged fault entry's 128-entry read short.
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing_helper -setup -setup_margin $::env(VROB_PLACE_SETUP_MARGIN)
report_worst_slack -max
report_tns

# Connect the supplies of the buffers that repair added
global_connect
