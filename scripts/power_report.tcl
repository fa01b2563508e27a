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
# The sign-off writes it as a Tcl file of pin activities, named as in its simulated netlist. The project's own bench
# activity (scripts/power_saif.py) is a table of net activities, which every pin and port of the net takes.
puts "power-report: reading [file tail $activity_file]"
set activity_title "activity from [file tail $activity_file]"
set activity_mark ""
if {[string match *.tcl $activity_file]} {
    namespace eval ::so {}
    source $activity_file
} elseif {[string match *.tsv $activity_file]} {
    set net_activity {}
    set handle [open $activity_file]
    set number 0
    foreach line [split [read $handle] "\n"] {
        incr number
        if {[regexp {^#\s*title\s+(.+)$} $line -> title]} {
            set activity_title $title
            continue
        }
        if {[regexp {^#\s*mark\s+(.+)$} $line -> mark]} {
            set activity_mark ", $mark"
            continue
        }
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line "\t"]
        if {[llength $fields] != 4 || [lindex $fields 0] ne "net"
            || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
            close $handle
            fail "unparsed line $number of [file tail $activity_file]: [string range $line 0 79]"
        }
        dict set net_activity [lindex $fields 1] [lrange $fields 2 3]
    }
    close $handle
    if {![dict size $net_activity]} {
        fail "no net activity in [file tail $activity_file]"
    }
    set matched 0
    foreach net [get_nets *] {
        set name [string map {\\ {}} [get_full_name $net]]
        if {![dict exists $net_activity $name]} continue
        incr matched
        lassign [dict get $net_activity $name] density duty
        foreach pin [get_pins -quiet -of_objects $net] {
            sta::set_power_pin_activity $pin $density $duty
        }
        foreach port [get_ports -quiet -of_objects $net] {
            sta::set_power_input_port_activity $port $density $duty
        }
    }
    puts "power-report: [dict size $net_activity] nets in the activity, $matched found in the design"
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
foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
        if {$source eq "unannotated"} {
            set unannotated $count
        } else {
            incr annotated $count
        }
    } elseif {![regexp {^\s*$|^-+$|^Annotated|^\s*(Pin|Source|Power|Activity)\M} $line]} {
        fail "unparsed line in the annotation report: $line"
    }
}
if {$annotated == 0} {
    fail "the activity annotates no pin"
}
if {$unannotated < 0} {
    fail "no count of unannotated pins in the annotation report"
}
set annotated_share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
set minimum_share 95.0
if {$annotated_share < $minimum_share} {
    fail [format "the activity gives %d of %d pins (%.1f%%), below %.0f%%" $annotated \
        [expr {$annotated + $unannotated}] $annotated_share $minimum_share]
}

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
set power_of {}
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
    dict set power_of $name [list $group $row $internal $switching $leakage]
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
lappend lines "Power of [file tail [file dirname $odb_file]]/[file rootname [file tail $odb_file]] at the typical corner, $parasitics, $activity_title"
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
lappend lines "" "Power by unit, in mW$activity_mark" ""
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

# Trace a clock net back to its port
# Return the port's name and whether an ICG lies on the way, as the clock tree repair traces its leaves.
proc clock_source {net} {
    set gated 0
    set seen 0
    while {$net ne "NULL" && [incr seen] < 100} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                return [list [$bterm getName] $gated]
            }
            return [list {} $gated]
        }
        set inst [$driver getInst]
        set input NULL
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated 1
            set input [$inst findITerm CLK]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
        }
        if {$input eq "NULL"} {
            return [list {} $gated]
        }
        set net [$input getNet]
    }
    return [list {} $gated]
}

# Look for a flop's own output in the fan-in of its D pin
# Buffers and inverters do not count towards the depth, because hold repair puts chains of them on D pins.
proc holds_value {db_inst depth_limit} {
    set own {}
    foreach iterm [$db_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set own [[$iterm getNet] getName] 1
        }
    }
    set start [[$db_inst findITerm D] getNet]
    if {$start eq "NULL" || ![dict size $own]} {
        return 0
    }
    set front [list [list $start 0]]
    set seen {}
    while {[llength $front] && [dict size $seen] < 400} {
        set front [lassign $front item]
        lassign $item net depth
        set name [$net getName]
        if {[dict exists $own $name]} {
            return 1
        }
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match {SDF*} [$master getName]]} continue
        set step [expr {[regexp {^(BUF|INV|HB)} [$master getName]] ? 0 : 1}]
        if {$depth + $step > $depth_limit} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend front [list [$iterm getNet] [expr {$depth + $step}]]
            }
        }
    }
    return 0
}

# Name the register group of a flop
proc register_group {name} {
    set name [string map {\\ {}} $name]
    regsub {\$_[A-Za-z0-9_]+_$} $name {} name
    regsub {\[\d+\]$} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    return $name
}

proc add {key value} {
    global sums
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $value}]
}

proc pin_activity {pin} {
    set activity [get_property $pin activity]
    if {[llength $activity] < 2 || ![string is double -strict [lindex $activity 0]]
        || ![string is double -strict [lindex $activity 1]]} {
        fail "no activity for [get_full_name $pin]: $activity"
    }
    return [lrange $activity 0 1]
}

set own_total [expr {[sum all,total] - [sum macros,total]}]

# Trace every flop's clock and look for its hold path
puts "power-report: tracing the clock and the D cone of every flop"
set depth_limit 3
set flops {}
set flop_names {}
set periods {}
dict for {name record} $power_of {
    lassign $record group row internal switching leakage
    if {$group ne "registers"} continue
    set inst [get_cells $name]
    set db_inst [sta::sta_to_db_inst $inst]
    set clock_iterm [$db_inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        fail "flop $name has no clock net"
    }
    lassign [clock_source [$clock_iterm getNet]] port gated
    if {$port eq ""} {
        fail "the clock of flop $name leads to no port"
    }
    if {![dict exists $periods $port]} {
        set clock [get_clocks -quiet $port]
        if {![llength $clock]} {
            fail "flop $name is clocked from $port, which has no clock"
        }
        dict set periods $port [expr {[get_property $clock period] * 1e-12}]
    }
    set toggles 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set toggles [expr {$toggles + [lindex [pin_activity $pin] 0]}]
    }
    dict set flop_names [$db_inst getName] 1
    set enable [regexp {\$_[A-Z]*E_[A-Z0-9]*_$} $name]
    dict set flops $name [list $row [register_group $name] $gated [holds_value $db_inst $depth_limit] \
        [expr {$toggles * [dict get $periods $port]}] $enable]
}
puts "power-report: traced [dict size $flops] flops"

# Take each flop's clock-pin power
# OpenSTA does not split an instance's internal power by pin. Every pin of the flop but CLK is set to no toggles with
# its duty kept, so the CLK pin's own energy, weighted by the same states, is all the internal power that is left.
# Each setting invalidates the activities, so every duty is read before the first one is set.
set quiet_pins {}
foreach name [dict keys $flops] {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        lappend quiet_pins $pin [lindex [pin_activity $pin] 1]
    }
}
foreach {pin duty} $quiet_pins {
    sta::set_power_pin_activity $pin 0.0 $duty
}
set register_rows {}
foreach name [dict keys $flops] {
    lassign [dict get $flops $name] row register gated holds share enable
    lassign [lrange [dict get $power_of $name] 2 4] internal switching leakage
    set clock_pin [lindex [sta::instance_power [get_cells $name] $scene] 0]
    set side [expr {$gated ? "gated" : "ungated"}]
    foreach key [list "reg,$side" "unit,$row,$side" "group,$side,$register"] {
        add "$key,count" 1
        add "$key,clock" $clock_pin
        add "$key,data" [expr {$internal - $clock_pin}]
        add "$key,switching" $switching
        add "$key,leakage" $leakage
        add "$key,toggles" $share
        add "$key,holds" $holds
        add "$key,enable" $enable
    }
    dict set register_rows [list $side $register] $row
}
set gated_groups {}
set ungated_groups {}
dict for {key row} $register_rows {
    lassign $key side register
    lappend ${side}_groups [list $register $row [sum "group,$side,$register,clock"]]
}
foreach side {gated ungated} {
    set ${side}_groups [lsort -real -decreasing -index 2 [set ${side}_groups]]
}

proc register_line {title row key} {
    global sums
    if {abs([sum "$key,data"]) < 1e-10} {
        dict set sums "$key,data" 0.0
    }
    set count [sum "$key,count"]
    set total [expr {[sum "$key,clock"] + [sum "$key,data"] + [sum "$key,switching"] + [sum "$key,leakage"]}]
    set marks {}
    foreach part {holds enable} {
        set marked [expr {int([sum "$key,$part"])}]
        lappend marks [expr {$marked == 0 ? "no" : ($marked == $count ? "yes" : "$marked/[expr {int($count)}]")}]
    }
    return [format "%-40s %-14s %6d %9.4f %9.4f %9.4f %9.4f %9.4f %7.1f%% %9s %9s" $title $row [expr {int($count)}] \
        [expr {1e3 * [sum "$key,clock"]}] [expr {1e3 * [sum "$key,data"]}] [expr {1e3 * [sum "$key,switching"]}] \
        [expr {1e3 * [sum "$key,leakage"]}] [expr {1e3 * $total}] [expr {100.0 * [sum "$key,toggles"] / $count}] {*}$marks]
}

# Write the register tables
set table {}
lappend table "Register clock pins, in mW$activity_mark"
lappend table ""
lappend table "A flop is gated when the trace from its CLK pin back to the clock port passes an ICG. The clock-pin power is"
lappend table "the flop's internal power with every other pin held at no toggles and its duty kept, the data pins' power is"
lappend table "the rest of its internal power, and switching is that of its QN net. Q toggles is the mean share of its clock's"
lappend table "cycles in which a flop's QN toggles. A group holds its value when the flop's own QN net lies in the fan-in of"
lappend table "its D pin within $depth_limit logic cells, buffers and inverters not counted. The group is the RTL register, with the"
lappend table "bit index dropped and every generate index written as \[*\]. Enable marks the flops that synthesis mapped from"
lappend table "a register with an enable (a \$_DFFE_ or \$_SDFFE_ style name), a check on holds, which also marks counters."
lappend table ""
set header [format "%-40s %-14s %6s %9s %9s %9s %9s %9s %8s %9s %9s" group unit flops "clock pin" "data pins" \
    switching leakage total "Q toggles" holds enable]
lappend table [format "%-26s %9s %11s %9s %11s %11s" unit "ungated" "clock pin" "gated" "clock pin" "registers"]
lappend table [string repeat - 82]
foreach row $unit_rows {
    if {[sum "unit,$row,ungated,count"] + [sum "unit,$row,gated,count"] == 0} continue
    set unit_total 0.0
    foreach side {ungated gated} {
        foreach part {clock data switching leakage} {
            set unit_total [expr {$unit_total + [sum "unit,$row,$side,$part"]}]
        }
    }
    lappend table [format "%-26s %9d %11.4f %9d %11.4f %11.4f" $row [expr {int([sum "unit,$row,ungated,count"])}] \
        [expr {1e3 * [sum "unit,$row,ungated,clock"]}] [expr {int([sum "unit,$row,gated,count"])}] \
        [expr {1e3 * [sum "unit,$row,gated,clock"]}] [expr {1e3 * $unit_total}]]
}
lappend table [string repeat - 82]
set register_total 0.0
foreach side {ungated gated} {
    foreach part {clock data switching leakage} {
        set register_total [expr {$register_total + [sum "reg,$side,$part"]}]
    }
}
lappend table [format "%-26s %9d %11.4f %9d %11.4f %11.4f" total [expr {int([sum reg,ungated,count])}] \
    [expr {1e3 * [sum reg,ungated,clock]}] [expr {int([sum reg,gated,count])}] [expr {1e3 * [sum reg,gated,clock]}] \
    [expr {1e3 * $register_total}]]
if {abs($register_total - [sum registers,total]) > 1e-6 * $total} {
    fail [format "the flops sum to %.4f mW, where the registers group is %.4f mW" [expr {1e3 * $register_total}] \
        [expr {1e3 * [sum registers,total]}]]
}
lappend table "" "Ungated register groups, by clock-pin power$activity_mark" ""
lappend table $header
lappend table [string repeat - [string length $header]]
foreach item $ungated_groups {
    lassign $item register row
    lappend table [register_line $register $row "group,ungated,$register"]
}
lappend table [string repeat - [string length $header]]
lappend table [register_line "ungated flops, [llength $ungated_groups] groups" "" reg,ungated]
lappend table [register_line "gated flops, [llength $gated_groups] groups" "" reg,gated]
lappend table [string repeat - [string length $header]]
lappend table [format "%-40s %-14s %6d %9.4f %9.4f %9.4f %9.4f %9.4f" "registers group" "" [dict get $group_counts registers] \
    {*}[lmap part {clock data switching leakage} {expr {1e3 * ([sum "reg,ungated,$part"] + [sum "reg,gated,$part"])}}] \
    [expr {1e3 * [sum registers,total]}]]
if {[info exists ::env(POWER_UNGATED)] && $::env(POWER_UNGATED) ne ""} {
    set handle [open $::env(POWER_UNGATED) w]
    puts $handle [join [list [lindex $lines 0] [lindex $lines 2] "" {*}$table] "\n"]
    close $handle
    puts "power-report: wrote [file tail $::env(POWER_UNGATED)]"
}
lappend lines "" {*}$table

# Place each clock network cell on a level of the tree
set level_of {}
set leaf_inputs {}
dict for {name record} $power_of {
    if {[lindex $record 0] ne "clock"} continue
    set db_inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$db_inst getMaster] getName]
    set leaf [lindex [split [string map {\\ {}} $name] /] end]
    set output NULL
    set input NULL
    foreach iterm [$db_inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        } elseif {[$iterm isInputSignal] && $input eq "NULL"} {
            set input [$iterm getNet]
        }
    }
    if {[string match ICG* $master]} {
        set input [[$db_inst findITerm CLK] getNet]
    }
    set below [expr {$input ne "NULL" && [lindex [clock_source $input] 1]}]
    if {[string match ICG* $master]} {
        set level gates
    } elseif {[string match clkbuf_macro_* $leaf]} {
        set level macro
    } elseif {$output eq "NULL" || [llength [$output getITerms]] <= 1} {
        set level loads
    } else {
        set level trunk
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [dict exists $flop_names [[$iterm getInst] getName]]} {
                set level leaves
                break
            }
        }
    }
    dict set level_of $name [list $level $below $output]
    if {$level in {leaves gates}} {
        dict set leaf_inputs [$input getName] 1
    }
}
dict for {name place} $level_of {
    lassign $place level below output
    if {$level eq "trunk" && [dict exists $leaf_inputs [$output getName]]} {
        dict set level_of $name [list branches $below $output]
    }
}
set level_rows {trunk branches leaves}
dict for {name place} $level_of {
    lassign $place level below
    lassign [lrange [dict get $power_of $name] 2 4] internal switching leakage
    set key [expr {$level in $level_rows ? "level,$level,$below" : "level,$level"}]
    add "$key,count" 1
    add "$key,internal" $internal
    add "$key,switching" $switching
    add "$key,leakage" $leakage
    add "level,all,count" 1
    add "level,all,internal" $internal
    add "level,all,switching" $switching
    add "level,all,leakage" $leakage
}

proc level_line {title key} {
    global own_total
    set total [expr {[sum "$key,internal"] + [sum "$key,switching"] + [sum "$key,leakage"]}]
    return [format "%-40s %6d %10.4f %10.4f %10.4f %10.4f %7.1f%%" $title [expr {int([sum "$key,count"])}] \
        [expr {1e3 * [sum "$key,internal"]}] [expr {1e3 * [sum "$key,switching"]}] [expr {1e3 * [sum "$key,leakage"]}] \
        [expr {1e3 * $total}] [expr {100.0 * $total / $own_total}]]
}

# Write the clock level table
lappend lines "" "Clock network by level, in mW$activity_mark" ""
lappend lines "Each clock network cell is placed by the net that it drives. Leaves drive a flop's CLK pin, branches drive the"
lappend lines "clock input of a leaf cell or an ICG, and the trunk is every other buffer and inverter, from the clock port down"
lappend lines "to the branches. A cell is below the gates when the trace from its input back to the port passes an ICG. Macro"
lappend lines "drivers are the clkbuf_macro_* buffers that drive the macros' clock pins, clock gates the ICG cells, and dummy"
lappend lines "loads the clkload cells with no fanout that CTS adds to balance the tree. Switching is that of the net that a cell"
lappend lines "drives. The share is of the block's own power, the total less the macro estimates."
lappend lines ""
set header [format "%-40s %6s %10s %10s %10s %10s %8s" level cells internal switching leakage total share]
lappend lines $header [string repeat - [string length $header]]
foreach level $level_rows {
    foreach below {0 1} {
        if {[sum "level,$level,$below,count"] == 0} continue
        lappend lines [level_line "$level, [expr {$below ? {below the gates} : {above the gates}}]" "level,$level,$below"]
    }
}
foreach level {macro gates loads} title {{macro drivers} {clock gates} {dummy loads}} {
    if {[sum "level,$level,count"] == 0} continue
    lappend lines [level_line $title "level,$level"]
}
lappend lines [string repeat - [string length $header]]
lappend lines [level_line "clock network" level,all]
set level_total [expr {[sum level,all,internal] + [sum level,all,switching] + [sum level,all,leakage]}]
if {abs($level_total - [sum clock,total]) > 1e-6 * $total} {
    fail [format "the clock levels sum to %.4f mW, where the clock network is %.4f mW" [expr {1e3 * $level_total}] \
        [expr {1e3 * [sum clock,total]}]]
}

# Sort the inserted buffers by the step that added them
dict for {name record} $power_of {
    lassign $record group row internal switching leakage
    if {$group ne "combinational"} continue
    set leaf [lindex [split [string map {\\ {}} $name] /] end]
    if {[regexp {^hold\d+$} $leaf]} {
        set kind hold
    } elseif {[regexp {^(input|output)\d+$} $leaf]} {
        set kind port
    } elseif {[regexp {^(place|load_slew|rebuffer|wire|split|max_cap|max_length|fanout|gain|buffer)\d+$} $leaf]} {
        set kind repair
    } else {
        continue
    }
    set where [expr {[string first / [string map {\\ {}} $name]] > 0 ? "unit" : "top"}]
    foreach key [list "buffer,$kind" "buffer,$kind,$where"] {
        add "$key,count" 1
        add "$key,internal" $internal
        add "$key,switching" $switching
        add "$key,leakage" $leakage
    }
}
lappend lines "" "Inserted buffers, in mW$activity_mark" ""
lappend lines "Buffers count by their instance name, inside a unit or not: hold buffers are hold<number>, port buffers"
lappend lines "input<number> and output<number>, and repair buffers the place, load_slew, rebuffer, wire, split and other"
lappend lines "numbered buffers of the repair steps. The share is of the block's own power, [format %.3f [expr {1e3 * $own_total}]] mW."
lappend lines ""
lappend lines $header [string repeat - [string length $header]]
foreach kind {hold port repair} title {{hold buffers} {port buffers} {repair buffers}} {
    foreach where {top unit} place {{outside the units} {inside a unit}} {
        if {[sum "buffer,$kind,$where,count"] == 0} continue
        lappend lines [level_line "$title, $place" "buffer,$kind,$where"]
    }
    lappend lines [level_line "$title, all" "buffer,$kind"]
}

set handle [open $::env(POWER_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "power-report: wrote [file tail $::env(POWER_REPORT)]"
