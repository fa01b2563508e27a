# VROB routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(VROB_FLOW)/slack.tcl
set block [ord::get_db_block]

# Time the routed design on its extracted parasitics
foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}
set ::clock_tree_built 1
source $::env(VROB_FLOW)/vrob_func.sdc
set_propagated_clock [all_clocks]
set report [vrob_slack_lines "routed"]

# Take out the filler cells
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(VROB_FLOW)/macro_hold.tcl

# Repair, reroute and extract in up to two rounds
# The setup margin holds after the reroute only if the repair sees the wires that the router will build. A net
# that the repair creates or splits has no parasitics here and is timed with no wire at all, so in run r27 a
# margin of 15 ps read +15.1 ps before the reroute and -29.3 ps after it. Setup is therefore repaired by sizing
# and Vt swaps only, which keep every net and its extracted RC. Slew and capacitance are repaired with buffers,
# whose new nets have no wire either: in run r34 a BUFx24 that the first repair put on a net of 94 loads in the
# release unit drove them at up to 325 ps of slew at the fast corner once routed and extracted, over the
# Liberty's 320 ps. The second round runs when the extracted slack after the first reroute is under zero or a
# slew or capacitance limit is broken. repair_design judges a net's slew with no wire here (it has no estimated
# parasitics), so on the extracted r34 database it found that net and changed nothing. The second round
# therefore first moves the farther half of the loads of each net over its slew limit onto a new buffer
# (flow/eco_limits.tcl), then repairs the limits, hold and setup as the first does.
source $::env(VROB_FLOW)/eco_limits.tcl
set setup_margin $::env(VROB_ECO_SETUP_MARGIN)
set repair_limits 1
set slew_nets {}
for {set round 1} {$round <= 2} {incr round} {
    set existing {}
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental

    # Repair slew, capacitance and hold in the first round, and the limits again in the second if they broke
    # In the first clean build a BUFx10 in the refill queue drove 98 loads at 342 ps of slew at the fast corner,
    # over the Liberty's 320 ps, where the global-route estimate had kept it under. The parasitics are final
    # here, so 4 ps of hold covers the difference from the sign-off's extraction. The macro inputs keep their
    # extra 15 ps, since on r14 rerouting beside them moved their slack by up to 6 ps.
    if {$repair_limits} {
        set index 0
        foreach net $slew_nets {
            lappend report [vrob_split_slew_net $net [incr index]]
        }
        repair_design -slew_margin 5 -cap_margin 5 -verbose
        lappend report {*}[vrob_slack_lines "design repaired $round"]
        vrob_macro_hold_margin 1
        repair_timing -hold -hold_margin 4 -verbose
        vrob_macro_hold_margin 0
    }

    # Repair setup by sizing only
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal -verbose
    lappend report {*}[vrob_slack_lines "repaired $round"]

    # Repair hold on the scan enable
    # The functional constraints hold scan_en at 0, so the repairs above leave out its paths to the SE pins, which
    # shift mode times as an input at the mean clock arrival with no delay. Run r23 missed that hold by up to
    # 3.5 ps at the fast corner on four SE pins of one refill row, so scan_en is freed for one more hold repair,
    # as in the tree step.
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    repair_timing -hold -hold_margin 4 -verbose
    unset_path_exceptions -setup -from [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
    lappend report {*}[vrob_slack_lines "scan enable repaired $round"]

    # Sort the changed cells
    # A Vt twin has the same LEF apart from its implant layer, so it is neither moved nor has its wires destroyed.
    set changed {}
    set locked {}
    set added 0
    set resized 0
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $existing $name]} {
            lappend changed $inst
            incr added
            continue
        }
        set before [dict get $existing $name]
        if {$before ne $master && [regsub {_ASAP7_75t_S?L$} $before {}] ne [regsub {_ASAP7_75t_S?L$} $master {}]} {
            lappend changed $inst
            incr resized
            continue
        }
        if {$before ne $master} {
            incr swapped
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # Legalize the new and resized cells around the locked ones
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    lappend report "round $round: added $added cells, resized $resized, $swapped Vt swaps in place"

    # Reroute every net that touches a new or resized cell
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
            dict set touched [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    lappend report "round $round: rerouted [dict size $touched] nets"
    global_route -end_incremental

    # Route, freeing the nets of pins that the router finds no access to
    # On the first clean build the router stopped with DRT-1231 on a scan-enable pin far from every change, a pin
    # that the existing wires had left without an access point. Its net's wire is destroyed and the route run again.
    set freed 0
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {$attempt >= 5 || ![llength $pins]} {
            error "detailed route failed on attempt $attempt: $message"
        }
        foreach {line name} $pins {
            set inst [$block findInst [file dirname $name]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "detailed route: no pin $name in the database"
            }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr freed
            puts "Freed net [$net getName] of pin $name"
        }
    }
    lappend report "round $round: detailed route in $attempt attempts, $freed nets freed for pin access"

    # Extract the new routes in a session of their own and time them
    # OpenRCX orders every net's wire before it extracts, and that drops the router's patch rectangles (93,468 on
    # the routed database of run r33), so the written database lost them and its GDS failed the sign-off's wire
    # check. The extraction therefore reads a copy of the database, and this session's wires stay as routed.
    write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
    set ::env(VROB_EXTRACT_ODB) $::env(RESULTS_DIR)/6_0_eco_route.odb
    set ::env(VROB_EXTRACT_SPEF) $::env(RESULTS_DIR)/6_0_eco.spef
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(VROB_FLOW)/eco_extract.tcl \
        > $::env(LOG_DIR)/6_0_eco_extract_$round.log 2>@1
    foreach corner [sta::scenes] {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
    }
    set lines [vrob_slack_lines "rerouted $round"]
    lappend report {*}$lines
    set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    set slew_violations [sta::max_slew_violation_count]
    set cap_violations [sta::max_capacitance_violation_count]
    set slew_nets [vrob_slew_violating_nets]
    lappend report "rerouted $round: $slew_violations slew violations on [llength $slew_nets] nets, $cap_violations capacitance violations"
    set repair_limits [expr {$slew_violations + $cap_violations > 0}]
    if {$wns >= 0 && !$repair_limits} break
    if {$round < 2} {
        puts [format "Setup WNS %.1f ps at slow, %d slew and %d capacitance violations after the reroute, so the repair runs again" \
            $wns $slew_violations $cap_violations]
    }
}
if {$wns < $setup_margin} {
    lappend report [format "rerouted setup WNS %.1f ps at slow, under the repair margin of %s ps" $wns $setup_margin]
}

# Recover power on the paths with setup slack
# Only Vt twins are swapped, after the route and outside the incremental global route. An LVT cell and its SLVT
# twin differ only in the implant layer of their LEF, so the wires stay valid. Ending an incremental global route
# after the swaps lost the wires of the swapped cells' nets, and the extracted SPEF came out at half its size.
# The swaps keep 30 ps of setup on every path that they touch, clear of the 20 ps that the release holds at the
# slow corner, and leave alone every pin under 10 ps of hold, with the macro inputs at their extra margin.
source $::env(VROB_FLOW)/eco_power.tcl
vrob_macro_hold_margin 1
lappend report {*}[vrob_recover_power 30 10 0]
vrob_macro_hold_margin 0
lappend report {*}[vrob_slack_lines "power recovered"]
lappend report "power recovered: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts [join $report "\n"]
set handle [open $::env(REPORTS_DIR)/eco_timing.txt w]
puts $handle [join $report "\n"]
close $handle
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
