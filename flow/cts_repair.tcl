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
# A macro clock pin loads 25 fF, as much as a whole leaf of flops, so each macro gets its own BUFx12 beside the
# nearest ungated leaf buffer, driven from that buffer's input net. It is then clocked level with the flops.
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

    # Create the macro's clock buffer and net
    set name [regsub -all {\W+} [file dirname [$inst getName]] _]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin {rclk wclk} {
        [$inst findITerm $pin] connect $net
    }

    # Place the buffer in the channel beside the clock pins
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {[$box xMin] - [$buffer_master getWidth] - int(2 * $micron)}]
    } else {
        set buffer_x [expr {[$box xMax] + int(2 * $micron)}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    lappend lines [format "%-32s buffer at %7.2f %6.2f um, fed from %s" [$inst getName] \
        [expr {$buffer_x / $micron}] [expr {$y / $micron}] [$parent getName]]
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
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold at both corners
source $::env(VROB_FLOW)/macro_hold.tcl
vrob_macro_hold_margin 1
repair_timing_helper
vrob_macro_hold_margin 0
lappend report {*}[vrob_slack_lines "after repair"]

# Free the scan enable
# In the functional constraints scan_en is held at 0, so its net is a constant and the gated registers in shift are
# not timed for hold. Free it for one design and hold repair; its own paths are dropped meanwhile, because scan_en is a
# constant in every mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Buffer the scan enable
# Under case analysis neither the port buffering nor repair_design has touched its 8,780 loads, which slewed at 24 to 54 ns.
repair_design_helper
estimate_parasitics -placement
lappend report {*}[vrob_slack_lines "scan_en free"]

# Repair hold on the scan paths
repair_timing_helper -hold
lappend report {*}[vrob_slack_lines "scan hold repaired"]
unset_path_exceptions -from [get_ports scan_en]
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

# Count the tree
set buffers 0
set holds 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr buffers
    }
    if {[string match hold* [$inst getName]]} {
        incr holds
    }
}
lappend report "clock buffers $buffers, hold buffers $holds"

puts [join $report "\n"]
set handle [open $::env(REPORTS_DIR)/cts_timing.txt w]
puts $handle [join $report "\n"]
close $handle
