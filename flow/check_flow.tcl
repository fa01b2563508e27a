# VROB flow checks on a placed database

source $::env(VROB_HOME)/flow/libraries.tcl
set odb $::env(CHECK_ODB)
set mode $::env(CHECK_MODE)
set sdc $::env(VROB_HOME)/flow/vrob_$mode.sdc
set failures {}
puts "Flow checks in $mode mode on $odb"

proc fail {message} {
    upvar #0 failures failures
    lappend failures $message
    puts "FAIL $message"
}

foreach file [list $odb $sdc] {
    if {![file exists $file]} {
        puts "FAIL no file $file"
        exit 1
    }
}
vrob_read_libraries slow
read_db $odb

# Read the constraints and time the design once; a name that matches nothing, or any other warning, fails
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
utl::teeStringBegin
read_sdc $sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
foreach warning $warnings {
    fail "constraints: $warning"
}
puts "check constraints: [llength $warnings] warnings reading and timing [file tail $sdc]"

# Look for unconstrained endpoints, unclocked registers, loops and missing port delays
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^Warning: .*$} $messages]
foreach warning $warnings {
    fail "check_setup: $warning"
}
puts "check setup: [llength $warnings] warnings"
sta::redirect_string_begin
report_checks -unconstrained -path_delay max -format end -group_path_count 100000
set messages [sta::redirect_string_end]
set count 0
set section ""
foreach line [split $messages "\n"] {
    if {[regexp {^\S+ group (\S+)} $line -> section]} continue
    if {$section eq "unconstrained" && [regexp {\sINF\s} $line]} {
        incr count
        if {$count <= 10} {
            puts "  unconstrained: [lindex $line 0]"
        }
    }
}
if {$count > 0} {
    fail "$count unconstrained endpoints"
}
puts "check unconstrained endpoints: $count"

# Count the scan flops that are clocked and timed in this mode
source $::env(VROB_HOME)/flow/timed_flops.tcl
lassign [vrob_timed_scan_flops] flops timed untimed
puts "check timed scan flops: $timed of $flops with setup and hold at SI"
foreach name $untimed {
    puts "  untimed: $name"
}
if {$flops == 0 || $timed != $flops} {
    fail "[expr {$flops - $timed}] of $flops scan flops untimed in $mode mode"
}

# Macros inside the core, on the manufacturing grid, placed and apart
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        fail "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name at ($x, $y) is off the manufacturing grid of $grid"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
puts "check macros: [llength $macros] macros"
if {[llength $macros] != 8} {
    fail "expected 8 macros, found [llength $macros]"
}

# Supply pins all on their nets
set missed 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr missed
            if {$missed <= 10} {
                puts "  supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$missed > 0} {
    fail "$missed supply pins left off the grid"
}
puts "check supply pins: $missed unconnected"

# Power grid connectivity; the platform gives M8 and M9 no resistance
# Cells are not yet legalized onto the rails after global placement, so the grid is checked alone and the supply pins above.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} result]} {
        fail "check_power_grid $net_name: $result"
    } else {
        puts "check power grid $net_name: connected"
    }
}

if {[llength $failures]} {
    puts "Flow checks in $mode mode: [llength $failures] failures"
    exit 1
}
puts "Flow checks in $mode mode: pass"
