# VROB power grid

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Find the macro pairs, west to east, for the M7 columns
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($micron)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [expr {[[$inst getBBox] xMin] / double($micron)}] [[$inst getMaster] getName]]
    }
}
set macros [lsort -real -index 0 $macros]
set names [lsort -unique [lmap macro $macros {lindex $macro 1}]]
if {[llength $macros] != 8} {
    utl::error FLW 931 "the grid expects 8 placed macros, found [llength $macros]"
}
set first_pair [expr {[lindex $macros 0 0] - $core_left}]
set pair_pitch [expr {[lindex $macros 2 0] - [lindex $macros 0 0]}]
foreach index {4 6} {
    set step [expr {[lindex $macros $index 0] - [lindex $macros [expr {$index - 2}] 0]}]
    if {abs($step - $pair_pitch) > 0.06} {
        utl::error FLW 932 "macro pairs are not evenly spaced ([format %.3f $step] against [format %.3f $pair_pitch] um)"
    }
}

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 only in the columns over the macro pairs, since the buses come down the channels between them
foreach offset {2.0 9.0} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch $pair_pitch -offset [expr {$first_pair + $offset}]
}

# Power-only mesh on M8 and M9
# Each net takes 30% of both layers, since the cells farthest from a bump of their net sit 50 um from it. The straps
# stay under the 1.805 um at which the kit asks for two cuts a via, and 1.0 um apart as wide M8 and M9 must be.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 78 nm apart; the stock array puts them 34 nm apart and breaks the deck's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts 114 nm apart; the stock array breaks the GDS wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M5 straps under 2 um apart over the macros' M4 supply rails
define_pdn_grid -name macros -macro -cells $names -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
    -orient {R0 MY R180 MX}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.84 -pitch 1.92 -offset 0.4
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
