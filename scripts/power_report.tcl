# VROB power by group and unit

set groups {clock registers combinational macros}
set group_titles {clock {clock network} registers registers combinational {combinational logic} macros macros}

# Map the first level of each name to its unit
set unit_of {
    alloc allocator
    coalesce coalescer
    link {lane buffers}
    window {head window}
    commit commit
    release_unit release
    precise {precise merge}
    order ordering
    ring {ring port}
    ring_reset_sync {ring port}
    core_reset_sync {core reset}
    bank memories
    payload_low memories
    payload_high memories
    old_tags memories
    fault_records memories
}
set unit_rows {allocator coalescer {lane buffers} {head window} commit release {precise merge} ordering {ring port}
    {core reset} memories {top-level logic} {clock tree} {hold buffers} {repair and port buffers}}

proc fail {message} {
    puts "power-report: FAIL, $message"
    exit 1
}

proc need_file {path what} {
    if {$path eq "" || ![file isfile $path]} {
        fail "no $what [expr {$path eq {} ? {given} : $path}]"
    }
}

# Return the unit row of an instance name, or fail on a prefix that names no unit
# Clock tree cells take their names from the nets they drive, which may hold a slash.
proc unit_row {name group} {
    global unit_of
    set name [string map {\\ {}} $name]
    set slash [string first / $name]
    if {$slash > 0} {
        set prefix [regsub {\[\d+\]\..*$|\[\d+\]$} [string range $name 0 [expr {$slash - 1}]] {}]
        if {[dict exists $unit_of $prefix]} {
            return [dict get $unit_of $prefix]
        }
    }
    if {$group eq "clock" || [regexp {^(clk|delaybuf)} $name]} {
        return {clock tree}
    }
    if {$slash > 0} {
        fail "instance $name has a prefix that names no unit"
    }
    if {[regexp {^hold\d+$} $name]} {
        return {hold buffers}
    }
    if {[regexp {^_\d+_$} $name]} {
        return {top-level logic}
    }
    return {repair and port buffers}
}

# Check the inputs
set odb_file $::env(POWER_ODB)
set spef_file $::env(POWER_SPEF)
set activity_file $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
need_file $odb_file database
if {$spef_file ne "global"} {
    need_file $spef_file parasitics
}
need_file $activity_file activity
need_file $::env(POWER_LIMITS) "limits file"
foreach file $::env(POWER_MACRO_LIBS) {
    need_file $file "macro Liberty"
}

# Read the macro estimates from the limits
set macro_mw {}
set handle [open $::env(POWER_LIMITS)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> macro value]} {
        dict set macro_mw $macro $value
    }
}
close $handle
if {![dict size $macro_mw]} {
    fail "no macro_mw in $::env(POWER_LIMITS)"
}

# Read the typical corner
# The macros are read from their copies without power groups, so that each one draws only its estimate.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {L SL} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}VT_TT_nldm_2*.lib.gz]] {
        read_liberty $file
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib
}
foreach file $::env(POWER_MACRO_LIBS) {
    read_liberty $file
}
puts "power-report: reading [file tail [file dirname $odb_file]]/[file tail $odb_file]"
read_db $odb_file
set block [ord::get_db_block]

# Check that every cell with signal pins has Liberty
set no_liberty {}
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[llength [get_lib_cells -quiet */$master]]} continue
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals} {
        lappend no_liberty $master
    } else {
        dict set physical $master 1
    }
}
if {[llength $no_liberty]} {
    fail "no typical Liberty for [join $no_liberty {, }]"
}

# Read parasitics and constraints
# Without a SPEF (POWER_SPEF=global) the wires are estimated from the global routes that the database holds.
if {$spef_file eq "global"} {
    puts "power-report: estimating parasitics from the global routes"
    source $platform/setRC.tcl
    if {[catch {estimate_parasitics -global_routing} message]} {
        fail "no global routes to estimate from: $message"
    }
    set parasitics "parasitics estimated from global routes"
} else {
    puts "power-report: reading [file tail $spef_file]"
    read_spef $spef_file
    set parasitics "parasitics from [file tail $spef_file]"
}
read_sdc $::env(VROB_HOME)/flow/vrob_func.sdc
set_propagated_clock [all_clocks]

# Read the activity
# The sign-off writes it as a Tcl file of pin activities, named as in its simulated netlist.
puts "power-report: reading [file tail $activity_file]"
if {[string match *.tcl $activity_file]} {
    namespace eval ::so {}
    source $activity_file
} elseif {[string match *.saif* $activity_file]} {
    read_saif -scope $scope $activity_file
} else {
    read_vcd -scope $scope $activity_file
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set unannotated -1
foreach {line source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
    if {$source eq "unannotated"} {
        set unannotated $count
    } else {
        incr annotated $count
    }
}
if {$annotated == 0} {
    fail "the activity annotates no pin"
}
if {$unannotated < 0} {
    fail "no count of unannotated pins in the annotation report"
}
set annotated_share [expr {100.0 * $annotated / ($annotated + $unannotated)}]

# Sum each instance by group and unit
set scene [sta::cmd_scene]
set registers {}
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}
set sums {}
set row_counts {}
set group_counts {}
set physical_count 0
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock]} {
        set group macros
    } elseif {[dict exists $physical $cell]} {
        set group physical
    } else {
        set group combinational
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                set group clock
            }
        }
        if {$group ne "clock" && [dict exists $registers $name]} {
            set group registers
        }
    }
    if {$group eq "physical"} {
        incr physical_count
        continue
    }
    set row [unit_row $name $group]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set estimate 0.0
    if {$group eq "macros"} {
        set master [[$db_inst getMaster] getName]
        if {![dict exists $macro_mw $master]} {
            fail "no macro_mw for $master"
        }
        set estimate [expr {1e-3 * [dict get $macro_mw $master]}]
    }
    foreach key [list "$group,internal" "$group,switching" "$group,leakage" "$group,estimate" "$group,total" \
        "$row,$group" "$row,total" "all,internal" "all,switching" "all,leakage" "all,estimate" "all,total"] \
        value [list $internal $switching $leakage $estimate [expr {$total + $estimate}] \
        [expr {$total + $estimate}] [expr {$total + $estimate}] $internal $switching $leakage $estimate [expr {$total + $estimate}]] {
        dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $value}]
    }
    dict incr row_counts $row
    dict incr group_counts $group
}
puts "power-report: summed [tcl::mathop::+ {*}[dict values $group_counts]] instances, left out $physical_count without signal pins"

proc sum {key} {
    global sums
    return [expr {[dict exists $sums $key] ? [dict get $sums $key] : 0.0}]
}

# Compare the groups with the tool's own
# The tool's design power puts a cell in the clock network when an output pin is on a clock, as the loop does,
# so each group must come out the same before the macro estimates are added.
set design [sta::design_power $scene]
foreach group {registers combinational clock macros} index {1 2 3 4} {
    set tool [lindex $design [expr {4 * $index + 3}]]
    set own [expr {[sum "$group,total"] - [sum "$group,estimate"]}]
    if {abs($tool - $own) > 1e-3 * [lindex $design 3] + 1e-9} {
        fail [format "the %s group sums to %.4f mW, where the tool gives %.4f mW" $group [expr {1e3 * $own}] [expr {1e3 * $tool}]]
    }
}

# Write the group table
set total [sum all,total]
set lines {}
lappend lines "Power of [file tail [file dirname $odb_file]]/[file rootname [file tail $odb_file]] at the typical corner, $parasitics, activity from [file tail $activity_file]"
lappend lines "Written by scripts/power_report.tcl. Figures in mW. The macro estimate is each register file's macro_mw."
lappend lines [format "The activity gives %d of %d pins (%.1f%%)." $annotated [expr {$annotated + $unannotated}] $annotated_share]
lappend lines ""
lappend lines [format "%-22s %7s %10s %10s %10s %10s %10s %7s" group cells internal switching leakage estimate total share]
lappend lines [string repeat - 93]
foreach group $groups {
    lappend lines [format "%-22s %7d %10.3f %10.3f %10.3f %10.3f %10.3f %6.1f%%" [dict get $group_titles $group] \
        [expr {[dict exists $group_counts $group] ? [dict get $group_counts $group] : 0}] \
        [expr {1e3 * [sum "$group,internal"]}] [expr {1e3 * [sum "$group,switching"]}] [expr {1e3 * [sum "$group,leakage"]}] \
        [expr {1e3 * [sum "$group,estimate"]}] [expr {1e3 * [sum "$group,total"]}] [expr {100.0 * [sum "$group,total"] / $total}]]
}
lappend lines [string repeat - 93]
lappend lines [format "%-22s %7d %10.3f %10.3f %10.3f %10.3f %10.3f %6.1f%%" total \
    [tcl::mathop::+ {*}[dict values $group_counts]] \
    [expr {1e3 * [sum all,internal]}] [expr {1e3 * [sum all,switching]}] [expr {1e3 * [sum all,leakage]}] \
    [expr {1e3 * [sum all,estimate]}] [expr {1e3 * $total}] 100.0]

# Write the unit table
lappend lines "" "Power by unit, in mW" ""
lappend lines "Cells count in the unit that their name begins with, inserted buffers too. Cells without a unit prefix"
lappend lines "have rows of their own: clock tree (clkbuf, clkload, delaybuf and every other clock network cell), hold"
lappend lines "buffers (hold<number>), top-level logic (the top module's own cells) and repair and port buffers (the rest)."
lappend lines ""
lappend lines [format "%-24s %7s %9s %10s %14s %9s %9s %7s" unit cells clock registers combinational macros total share]
lappend lines [string repeat - 97]
foreach row $unit_rows {
    if {![dict exists $row_counts $row]} continue
    lappend lines [format "%-24s %7d %9.3f %10.3f %14.3f %9.3f %9.3f %6.1f%%" $row [dict get $row_counts $row] \
        {*}[lmap group $groups {expr {1e3 * [sum "$row,$group"]}}] [expr {1e3 * [sum "$row,total"]}] \
        [expr {100.0 * [sum "$row,total"] / $total}]]
}
lappend lines [string repeat - 97]
lappend lines [format "%-24s %7d %9.3f %10.3f %14.3f %9.3f %9.3f %6.1f%%" total [tcl::mathop::+ {*}[dict values $row_counts]] \
    {*}[lmap group $groups {expr {1e3 * [sum "$group,total"]}}] [expr {1e3 * $total}] 100.0]

set handle [open $::env(POWER_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "power-report: wrote [file tail $::env(POWER_REPORT)]"
