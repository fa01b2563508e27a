# VROB hold buffers by endpoint class

set classes {{scan hop} {scan enable} {macro input} {functional D} {clock-gate enable} {output port} {input port} other mixed}

proc fail {message} {
    puts "hold-classes: FAIL, $message"
    exit 1
}

# Name a database by its variant folder and stem, without the path
proc label {path} {
    return [file tail [file dirname $path]]/[file rootname [file tail $path]]
}

proc open_block {path} {
    if {![file isfile $path]} {
        fail "no database $path"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "cannot read $path: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "$path holds no design"
    }
    return [$chip getBlock]
}

# Find the buffers of the hold repair
# repair_timing -hold names them hold1, hold2 and so on, at the top level or under the unit of the pin that it buffers.
proc hold_names {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
            dict set names [$inst getName] $inst
        }
    }
    return $names
}

# Check for a buffer or hold cell
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [$master findMTerm CLK] eq "NULL"} {
        return 0
    }
    return [expr {[$master findMTerm D] ne "NULL" || [$master findMTerm SI] ne "NULL"}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Return the pins and ports that a net reaches through buffers, as {class name iterm}
proc endpoints {net {depth 0}} {
    if {$net eq "NULL" || $depth > 64} {
        return {}
    }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list {output port} [$bterm getName] NULL]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[endpoints [output_net $inst] [expr {$depth + 1}]]
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        set name [$inst getName]/$pin
        if {[[$inst getMaster] isBlock]} {
            set class {macro input}
        } elseif {[string match ICG* $master] && $pin eq "SE"} {
            set class {scan enable}
        } elseif {[string match ICG* $master] && $pin eq "ENA"} {
            set class {clock-gate enable}
        } elseif {[is_flop $inst] && $pin eq "SI" && [string match SDFH* $master]} {
            set class {scan hop}
        } elseif {[is_flop $inst] && $pin eq "SE"} {
            set class {scan enable}
        } elseif {[is_flop $inst] && $pin eq "D"} {
            set class {functional D}
        } else {
            set class other
        }
        lappend found [list $class $name $iterm]
    }
    return $found
}

# Return the classes of the endpoints that lie behind the gates of some pins, within a few cells
proc behind_logic {iterms} {
    set classes {}
    set seen {}
    set front $iterms
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
        set next {}
        foreach iterm $front {
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            foreach end [endpoints [output_net $inst]] {
                lassign $end class name end_iterm
                if {$class eq "other" && $end_iterm ne "NULL"} {
                    lappend next $end_iterm
                } else {
                    dict set classes $class 1
                }
            }
        }
        set front $next
    }
    if {[llength $front]} {
        dict set classes {more than 8 cells deep} 1
    }
    return [lsort [dict keys $classes]]
}

# Return the pin or port that drives a net, looking back through buffers, as {kind name iterm}
proc source_of {net} {
    for {set depth 0} {$net ne "NULL" && $depth <= 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port [$bterm getName] NULL]
                }
            }
            return [list none [$net getName] NULL]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [list pin [$inst getName]/[[$driver getMTerm] getName] $driver]
        }
        set net [input_net $inst]
    }
    return [list none "" NULL]
}

# Return the cell or port that drives a clock pin's net
proc clock_leaf {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return "net [[$iterm getNet] getName]"
    }
    return [[$driver getInst] getName]
}

# Return same or cross for the hop into a scan flop's SI pin, or port when a scan_in port feeds it
proc hop_kind {iterm} {
    lassign [source_of [$iterm getNet]] kind name driver
    if {$kind ne "pin" || ![is_flop [$driver getInst]]} {
        return port
    }
    set here [clock_leaf [$iterm getInst]]
    set there [clock_leaf [$driver getInst]]
    if {$here eq "" || $there eq ""} {
        fail "scan hop into [$iterm getInst] has a flop without a clock net"
    }
    return [expr {$here eq $there ? "same" : "cross"}]
}

# Read the database
set target $::env(HOLD_ODB)
set report_file $::env(HOLD_REPORT)
set list_file $::env(HOLD_LIST)
set earlier [expr {[info exists ::env(HOLD_EARLIER)] ? $::env(HOLD_EARLIER) : ""}]
puts "hold-classes: reading [label $target]"
set block [open_block $target]
set holds [hold_names $block]
puts "hold-classes: [dict size $holds] hold buffers among [llength [$block getInsts]] instances"
if {![dict size $holds]} {
    fail "[label $target] holds no cell named hold<number>, so it has no hold repair or another naming"
}

# Find the stage that added each buffer
# A buffer belongs to the first earlier database that holds its name. A name that the repair freed and used again
# for a new buffer would be counted at the earlier stage.
set stages {}
set stage_of {}
set removed {}
foreach path $earlier {
    puts "hold-classes: reading [label $path] for the stage that added each buffer"
    set other [open_block $path]
    set names [hold_names $other]
    set stage [label $path]
    lappend stages $stage
    set gone 0
    foreach name [dict keys $names] {
        if {![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
        }
        if {![dict exists $holds $name]} {
            incr gone
        }
    }
    dict set removed $stage $gone
    odb::dbDatabase_destroy [$other getDb]
}
set own_stage [label $target]
lappend stages $own_stage

# Class each buffer by the pins it drives
set count {}
set rows {}
set origins {}
set others {}
set mixes {}
set hop_buffers {same 0 cross 0 port 0}
set hops {}
dict for {name inst} $holds {
    set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $own_stage}]
    set ends [endpoints [output_net $inst]]
    set end_classes [lsort -unique [lmap end $ends {lindex $end 0}]]
    lassign [source_of [input_net $inst]] kind source driver
    if {![llength $ends]} {
        set class other
    } elseif {$end_classes eq {{scan enable}}} {
        # Every scan enable path starts at the scan_en port, so these keep their own class
        set class {scan enable}
    } elseif {$kind eq "port"} {
        set class {input port}
        dict lappend origins [join $end_classes ", "] $name
    } elseif {[llength $end_classes] == 1} {
        set class [lindex $end_classes 0]
    } else {
        set class mixed
    }
    dict incr count "$class,$stage"
    dict incr count "$class,all"
    dict incr count "all,$stage"
    dict incr count "all,all"

    if {$class eq {scan hop}} {
        foreach end $ends {
            set pin [lindex $end 1]
            if {![dict exists $hops $pin]} {
                dict set hops $pin [hop_kind [lindex $end 2]]
            }
            dict incr hop_buffers [dict get $hops $pin]
        }
    }
    if {$class eq "other" && [llength $ends]} {
        set behind [behind_logic [lmap end $ends {lindex $end 2}]]
        dict lappend others [expr {[llength $behind] ? [join $behind ", "] : "nothing"}] $name
    }
    if {$class eq "mixed"} {
        dict lappend mixes [join $end_classes ", "] $name
    }
    lappend rows [list $name [[$inst getMaster] getName] $stage $class $source [join [lmap end $ends {lindex $end 1}] " "]]
}
puts "hold-classes: classed [dict size $holds] buffers"

# Count every scan hop of the design by clock leaf
set all_hops {same 0 cross 0 port 0}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} continue
    dict incr all_hops [hop_kind $si]
}
set hop_count {same 0 cross 0 port 0}
dict for {pin kind} $hops {
    dict incr hop_count $kind
}
puts "hold-classes: [tcl::mathop::+ {*}[dict values $all_hops]] scan hops traced"

# Write the class table
set lines {}
lappend lines "Hold buffers of $own_stage by endpoint class"
lappend lines "Written by scripts/hold_classes.tcl. Stage columns count the buffers that first appear in that database."
lappend lines ""
set header [format "%-18s %7s" class total]
set rule [string repeat - 26]
foreach stage $stages {
    append header [format " %14s" $stage]
    append rule " [string repeat - 14]"
}
lappend lines $header $rule
foreach class [concat $classes all] {
    set line [format "%-18s %7d" $class [expr {[dict exists $count "$class,all"] ? [dict get $count "$class,all"] : 0}]]
    foreach stage $stages {
        append line [format " %14d" [expr {[dict exists $count "$class,$stage"] ? [dict get $count "$class,$stage"] : 0}]]
    }
    if {$class eq "all"} {
        lappend lines $rule
    }
    lappend lines $line
}
if {[llength $stages] > 1} {
    set line [format "%-18s %7s" "gone since" ""]
    foreach stage [lrange $stages 0 end-1] {
        append line [format " %14d" [dict get $removed $stage]]
    }
    lappend lines $line
}

# Write the input port chains, the mixed and the other buffers by what they drive
foreach {title table} [list "Input port chains by the pins they drive" $origins \
    "Mixed buffers by the pins they drive" $mixes \
    "Other buffers by the endpoints behind the gates they drive, within 8 cells" $others] {
    if {![dict size $table]} continue
    lappend lines "" $title "" [format "%-64s %7s" endpoints buffers] [string repeat - 72]
    foreach ends [lsort [dict keys $table]] {
        lappend lines [format "%-64s %7d" $ends [llength [dict get $table $ends]]]
    }
}

# Write the scan hops by clock leaf
lappend lines "" "Scan hops by the clock leaf of the SI flop and of the flop that drives it" ""
lappend lines [format "%-34s %9s %12s %12s" hops "same leaf" "cross leaves" "from scan_in"] [string repeat - 70]
lappend lines [format "%-34s %9d %12d %12d" "with hold buffers" [dict get $hop_count same] [dict get $hop_count cross] [dict get $hop_count port]]
lappend lines [format "%-34s %9d %12d %12d" "hold buffers on them" [dict get $hop_buffers same] [dict get $hop_buffers cross] [dict get $hop_buffers port]]
lappend lines [format "%-34s %9d %12d %12d" "every scan hop of the design" [dict get $all_hops same] [dict get $all_hops cross] [dict get $all_hops port]]

set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

# Write one line for each buffer
set handle [open $list_file w]
puts $handle "# Written by scripts/hold_classes.tcl from $own_stage"
puts $handle [join {buffer cell stage class source endpoints} "\t"]
foreach row [lsort -dictionary -index 0 $rows] {
    puts $handle [join $row "\t"]
}
close $handle
puts "hold-classes: wrote [file tail $report_file] and [file tail $list_file]"
