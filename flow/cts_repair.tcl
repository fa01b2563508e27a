# VROB clock tree repair

source $::env(VROB_FLOW)/slack.tcl
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

namespace eval ::vrob_cts {
    # Whether a clock gate lies between the net and its clock port
    proc behind_gate {net} {
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return 0
            }
            set master [[$driver getInst] getMaster]
            if {[string match ICG* [$master getName]]} {
                return 1
            }
            set input NULL
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
            if {$input eq "NULL"} {
                return 0
            }
            set net [$input getNet]
        }
        return 0
    }
}

# Find the leaf nets of the register tree
set leaves {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[dict exists $leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[::vrob_cts::behind_gate $net]} continue
    dict set leaves [$net getName] [$driver getAvgXY]
}
puts "Found [dict size $leaves] ungated leaf nets of the register tree"
if {![dict size $leaves]} {
    error "no ungated leaf net of the register tree"
}

# Hang each macro on the register tree
# A macro clock pin loads 25 fF, as much as a whole leaf of flops, so each pin gets its own BUFx12. It is fed from the
# net that drives the nearest ungated leaf buffer's parent, one stage above the flops' leaf buffers, so the macro is
# clocked a stage early. Every macro input needs 50 ps of hold, which the early clock covers in part, while the
# inputs keep over 150 ps of setup at SS. VROB_MACRO_CLOCK_LEVELS=0 clocks the macros level with the flops. The
# buffers stand apart down the channel, the two macros that face each other across it at staggered heights, because
# side by side they made the worst drop of run r17 on both rails.
set macro_levels $::env(VROB_MACRO_CLOCK_LEVELS)
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set lines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [[$inst findITerm wclk] getAvgXY] found x y
    set best ""
    set best_distance 1e30
    dict for {name place} $leaves {
        lassign $place found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set leaf_buffer [[[$block findNet $best] getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    for {set level 0} {$level < $macro_levels} {incr level} {
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set parent [[[$driver getInst] findITerm A] getNet]
    }

    # Pick the channel side and the heights below the pins
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {[$box xMin] - [$buffer_master getWidth] - int(2 * $micron)}]
        set drops {wclk 2.0 rclk 10.0}
    } else {
        set buffer_x [expr {[$box xMax] + int(2 * $micron)}]
        set drops {wclk 6.0 rclk 14.0}
    }

    # Create one clock buffer and net for each pin
    set name [regsub -all {\W+} [file dirname [$inst getName]] _]
    dict for {pin drop} $drops {
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_${name}_$pin]
        set net [odb::dbNet_create $block clknet_macro_${name}_$pin]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        [$inst findITerm $pin] connect $net
        set buffer_y [expr {$y - int($drop * $micron)}]
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        lappend lines [format "%-32s %s buffer at %7.2f %6.2f um, fed from %s" [$inst getName] $pin \
            [expr {$buffer_x / $micron}] [expr {$buffer_y / $micron}] [$parent getName]]
    }
}
puts [join $lines "\n"]
set report $lines

# Legalize the macro clock buffers
detailed_placement
global_connect

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival at the registers, which the tree has just set.
set ::clock_tree_built 1
source $::env(VROB_FLOW)/vrob_func.sdc
estimate_parasitics -placement
lappend report {*}[vrob_slack_lines "after tree"]

# Delay the early capture branches
# The tree builder ignores set_clock_latency on pins, so the skew is built with buffers ahead of the port clocks,
# the restitch and repair. The SDC is read again because the mean clock arrival moves.
if {$::env(VROB_USEFUL_SKEW)} {
    source $::env(VROB_FLOW)/useful_skew.tcl
    lappend report {*}$useful_skew_report
    source $::env(VROB_FLOW)/vrob_func.sdc
    estimate_parasitics -placement
    lappend report {*}[vrob_slack_lines "useful skew"]
}

# Clock the port registers one level early
if {$::env(VROB_PORT_CLOCK)} {
    source $::env(VROB_FLOW)/port_clock.tcl
    lappend report $port_clock_line
    detailed_placement
    global_connect
    source $::env(VROB_FLOW)/vrob_func.sdc
    estimate_parasitics -placement
    lappend report {*}[vrob_slack_lines "port clocks"]
}

# Restitch the scan chains along the tree
source $::env(VROB_FLOW)/scan_restitch.tcl
lappend report {*}$restitch_report
estimate_parasitics -placement
lappend report {*}[vrob_slack_lines "restitched"]
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold at both corners
source $::env(VROB_FLOW)/macro_hold.tcl
vrob_macro_hold_margin 1
repair_timing_helper -setup_margin $::env(VROB_TREE_SETUP_MARGIN)
vrob_macro_hold_margin 0
lappend report {*}[vrob_slack_lines "after repair"]

# Time the scan enable for hold
# The functional constraints hold scan_en at 0, which leaves the shift paths of the gated registers and the scan_en
# tree itself out of hold repair. Free it for one hold repair, as an input at the mean clock arrival with no delay.
# Its setup is left out meanwhile: the tester drives scan_en at the 10 ns shift period, where the shift constraints
# time it, not at the functional period, where its tree read some -680 ps at 1,111 ps and hold repair would refuse to add
# delay on the paths that share it.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
lappend report {*}[vrob_slack_lines "scan_en free"]

# Repair hold on the scan paths
repair_timing_helper -hold
lappend report {*}[vrob_slack_lines "scan hold repaired"]
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
lappend report {*}[vrob_slack_lines "legalized"]
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clocks core_clk

# Put the trunk rule on the tree
if {$::env(VROB_CLOCK_NDR)} {
    source $::env(VROB_FLOW)/clock_ndr.tcl
}

# Count the tree
set buffers 0
set holds 0
# Repair names a hold buffer inside a unit with the unit's prefix (alloc/hold6366), so its leaf name is matched. A
# clock buffer's name can hold a slash copied from its net, so the whole name is matched there.
foreach inst [$block getInsts] {
    set leaf [lindex [split [$inst getName] /] end]
    if {[string match clkbuf* [$inst getName]]} {
        incr buffers
    }
    if {[regexp {^hold\d+$} $leaf]} {
        incr holds
    }
}
lappend report "clock buffers $buffers, hold buffers $holds"

puts [join $report "\n"]
set handle [open $::env(REPORTS_DIR)/cts_timing.txt w]
puts $handle [join $report "\n"]
close $handle
