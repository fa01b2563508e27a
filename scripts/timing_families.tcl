# VROB setup paths by endpoint

proc fail {message} {
    puts "timing-families: FAIL, $message"
    exit 1
}

proc need_file {path what} {
    if {$path eq "" || ![file isfile $path]} {
        fail "no $what [expr {$path eq {} ? {given} : $path}]"
    }
}

# Name an input file as given, or from its build folder on, so that the outputs hold no absolute path
proc label {path} {
    if {[file pathtype $path] eq "relative"} {
        return $path
    }
    if {[regexp {(?:^|/)(build/.*)$} $path -> tail]} {
        return $tail
    }
    return [file tail $path]
}

# Check the inputs
set odb_file $::env(FAMILY_ODB)
set spef_file $::env(FAMILY_SPEF)
set sdc_file $::env(FAMILY_SDC)
set corner $::env(FAMILY_CORNER)
set period $::env(FAMILY_PERIOD_PS)
set out_stem $::env(FAMILY_STEM)
set units_file $::env(FAMILY_UNITS)
need_file $odb_file database
need_file $spef_file parasitics
need_file $sdc_file constraints
need_file $units_file "unit table"
if {$corner ni {SS TT FF}} {
    fail "corner $corner is none of SS, TT and FF"
}
if {![string is integer -strict $period] || $period <= 0} {
    fail "period $period is no whole number of ps"
}

# List the corner's Liberty as the sign-off reads it
# Take the sequential cells from the sign-off's own copies, which drop the when condition of the clock gates' CLK to GCLK arcs.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {RVT LVT SLVT} {
    foreach kind {AO INVBUF OA SEQ SIMPLE} {
        if {$kind eq "SEQ"} {
            set file $::env(FAMILY_LIBERTY)$platform/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
            need_file $file "sequential Liberty"
            lappend libraries $file
            continue
        }
        # Take the earliest release where the kit holds two (SIMPLE RVT at FF), as the sign-off does
        set found [lsort [glob -nocomplain $platform/asap7sc7p5t_${kind}_${flavour}_${corner}_nldm_2*.lib.gz]]
        if {![llength $found]} {
            fail "no Liberty of $kind $flavour at $corner in $platform"
        }
        lappend libraries [lindex $found 0]
    }
}
if {![llength $::env(FAMILY_MACRO_LIBS)]} {
    fail "no macro Liberty given"
}
foreach file $::env(FAMILY_MACRO_LIBS) {
    need_file $file "macro Liberty"
    lappend libraries $file
}

# Write the constraints with the core clock's period replaced
set channel [open $sdc_file]
set text [read $channel]
close $channel
set count [regsub -line -all {^(create_clock -name core_clk -period )\d+(\s)} $text "\\1$period\\2" text]
if {$count != 1} {
    fail "[label $sdc_file] has $count create_clock lines for core_clk, expected one"
}
set timed_sdc $out_stem.sdc
set channel [open $timed_sdc w]
puts $channel "# written by make timing-families (scripts/timing_families.tcl) from [label $sdc_file] with core_clk at $period ps"
puts -nonewline $channel $text
close $channel
puts "timing-families: [label $sdc_file] with core_clk at $period ps in [file tail $timed_sdc]"

# Take the unit of each first-level name from the power report's table
set channel [open $units_file]
set text [read $channel]
close $channel
if {![regexp {\nset unit_of \{(.*?)\n\}} $text -> unit_of] || [catch {dict size $unit_of}] || ![dict size $unit_of]} {
    fail "no unit_of table in [label $units_file]"
}

# Read the layout at the corner
suppress_message STA 1212
foreach file $libraries {
    read_liberty $file
}
puts "timing-families: reading [label $odb_file] and [label $spef_file] at $corner"
read_db $odb_file

# Read the parasitics with the divider that the file declares
proc read_parasitics {file} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    if {$divider eq ""} {
        fail "[label $file] declares no divider"
    }
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
}
read_parasitics $spef_file

# Constrain the design as the sign-off does
set ::clock_tree_built 1
source $timed_sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, because the port budgets time the design while the SDC is read and the timer keeps
# the nets that it reduced then, which the later settings would not reach.
read_parasitics $spef_file

# Summarize setup
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set failing [sta::endpoint_violation_count max]
puts [format "timing-families: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" [expr {$worst * 1e12}] [expr {$total * 1e12}] $failing]

# Write every endpoint's worst setup slack with its startpoint and clocks
proc clock_name {clock} {
    if {$clock in {NULL {}}} {
        return none
    }
    return [get_name $clock]
}
set channel [open $out_stem.endpoints.tsv w]
puts $channel "# written by make timing-families (scripts/timing_families.tcl)"
puts $channel [join [list inputs [label $odb_file] [label $spef_file] [label $sdc_file] $corner $period] \t]
puts $channel [join [list summary [format %.4f [expr {$worst * 1e12}]] [format %.4f [expr {$total * 1e12}]] $failing] \t]
dict for {prefix unit} $unit_of {
    puts $channel [join [list unit $prefix $unit] \t]
}
set ends 0
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [expr {[$end is_path_delay] ? "path delay" : [clock_name [$end target_clk]]}]
    puts $channel [join [list endpoint [format %.4f [expr {[$end slack] * 1e12}]] [get_full_name [$end pin]] \
        [get_full_name $start] [$start is_top_level_port] $launch $capture] \t]
    incr ends
}
close $channel
puts "timing-families: $ends endpoints in [file tail $out_stem.endpoints.tsv]"
if {$ends == 0} {
    fail "the timer found no setup endpoint"
}

# Write the worst path of each failing endpoint
# The group count is per path group, so the failing count covers every group.
set count [expr {max($failing, 1)}]
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0 \
    -format full_clock_expanded -fields {input_pin slew cap net fanout} -digits 1 > $out_stem.paths.rpt
puts "timing-families: failing paths in [file tail $out_stem.paths.rpt]"
puts "timing-families: done"
