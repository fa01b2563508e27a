# VROB floorplan and scan check

set home [file normalize [file join [file dirname [info script]] ..]]
set ::env(VROB_HOME) $home
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
source $home/flow/libraries.tcl

set odb $home/build/flow/results/asap7/vrob/base/3_3_place_gp.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb $::env(CHECK_ODB)
}
set config $home/flow/config.mk
set failures 0
set checked 0

proc item {ok name detail} {
    upvar #0 failures failures checked checked
    incr checked
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Settings of the flow, as config.mk exports them
set settings {}
if {![file exists $config]} {
    puts "FAIL  no flow settings at $config"
    exit 1
}
set handle [open $config]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle

if {$odb eq "" || ![file exists $odb]} {
    puts "FAIL  no placed database at '$odb'"
    exit 1
}
puts "Checking $odb against the floorplan and scan targets"
vrob_read_libraries slow
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]

# Outline of about 2:1
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set ratio [expr {$die_width / $die_height}]
item [expr {$ratio >= 1.8 && $ratio <= 2.2}] outline [format "%.3f x %.3f um, %.2f:1" $die_width $die_height $ratio]

# Utilization: standard cells without fill, decap and taps, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops {}
set other_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* $name]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        lappend other_flops $inst
    }
}
# The outline is sized for the routed area, which the tree, hold repair and ties raise by about 15%, so the
# target is judged only on a final database (CHECK_FINAL=1) and printed for information before that.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_text [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target 54%% within 3 points" \
    $utilization $cell_area $macro_area $core_area]
if {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)} {
    item [expr {abs($utilization - 54.0) <= 3.0}] utilization $utilization_text
} else {
    puts "info  utilization: $utilization_text, judged only on the final database"
}

# Macro row along the south core edge, pairs back to back with the pins facing channels
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
item [expr {[llength $macros] == 8}] "macro count" "[llength $macros] macros"
set expected_masters {fakeregfile_128x64 fakeregfile_128x64 fakeregfile_128x64 fakeregfile_128x64
                      fakeregfile_64x64 fakeregfile_64x64 fakeregfile_64x64 fakeregfile_64x64}
set masters [lmap inst $macros {[$inst getMaster] getName}]
item [expr {[join $masters] eq [join $expected_masters]}] "macro order" "west to east: $masters"
set orients [lmap inst $macros {$inst getOrient}]
item [expr {$orients eq {R0 MY R0 MY R0 MY R0 MY}}] "macro orientation" "west to east: $orients"
set flush 1
foreach inst $macros {
    if {[[$inst getBBox] yMin] != [$core yMin]} {
        set flush 0
    }
}
item $flush "macro row" "every macro's south edge on the core's south edge at [format %.3f [um [$core yMin]]] um"
set abutting 1
set channels {}
for {set index 0} {$index < [llength $macros]} {incr index 2} {
    set west [[lindex $macros $index] getBBox]
    set east [[lindex $macros [expr {$index + 1}]] getBBox]
    if {[$west xMax] != [$east xMin]} {
        set abutting 0
    }
}
set edges [list [$core xMin]]
foreach inst $macros {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [$core xMax]
for {set pair 0} {$pair <= 4} {incr pair} {
    lappend channels [expr {[um [lindex $edges [expr {4 * $pair + 1}]]] - [um [lindex $edges [expr {4 * $pair}]]]}]
}
item $abutting "macro pairs" "each pair abuts back to back"
set halo 2.0
if {[dict exists $settings MACRO_ROWS_HALO_X]} {
    set halo [dict get $settings MACRO_ROWS_HALO_X]
}
set narrow 0
set index 0
foreach width $channels {
    set rows [expr {$index == 0 || $index == 4 ? $width - $halo : $width - 2 * $halo}]
    if {$rows < 14.0} {
        incr narrow
    }
    incr index
}
item [expr {$narrow == 0}] "pin channels" "[join [lmap width $channels {format %.2f $width}] {, }] um; rows beside them at least 14 um"

# Pins of each macro on the channel side
set facing 1
foreach inst $macros {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set side [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 < $centre ? "west" : "east"}]
        set want [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
        if {$side ne $want} {
            set facing 0
        }
        break
    }
}
item $facing "macro pins" "R0 macros face west and MY macros face east, into the channels"

# Keep-outs: no row within the halo of a macro, and a soft blockage in each channel
set intruding 0
foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {round($halo * [$block getDbUnitsPerMicron]) - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $margin && [$box xMin] - $margin < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $margin && [$box yMin] - $margin < [$row_box yMax]} {
            incr intruding
        }
    }
}
item [expr {$intruding == 0}] "macro keep-out" "$intruding rows within $halo um of a macro"
set soft 0
set covered 0
for {set pair 0} {$pair <= 4} {incr pair} {
    set left [lindex $edges [expr {4 * $pair}]]
    set right [lindex $edges [expr {4 * $pair + 1}]]
    set found 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {[$box xMin] <= $left + 1 && [$box xMax] >= $right - 1} {
            set found 1
        }
    }
    incr covered $found
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
item [expr {$covered == 5}] "channel blockages" "$soft soft blockages, $covered of 5 channels covered"

# Pin order, west to east, as the interface gives it
proc bus {name} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend found [list -1 $port]
        } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $port -> index]} {
            lappend found [list $index $port]
        }
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
proc slot {index fields} {
    set names {}
    foreach {name width} $fields {
        lappend names {*}[lrange [bus $name] [expr {$index * $width}] [expr {$index * $width + $width - 1}]]
    }
    return $names
}
set rename {}
foreach name {dispatch_valid dispatch_ready dispatch_entry dispatch_class dispatch_groups dispatch_vl dispatch_vtype
              dispatch_pc dispatch_dest dispatch_tag_count dispatch_old_tags} {
    lappend rename {*}[bus $name]
}
foreach index {0 1} {
    lappend rename {*}[slot $index {commit_valid 1 commit_entry 7 commit_dest 8 commit_class 3}]
}
foreach index {0 1} {
    lappend rename {*}[slot $index {release_valid 1 release_tag 8}]
}
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend lanes {*}[slot $lane {lane_valid 1 lane_ready 1 lane_entry 7 lane_group 6 lane_fault 1 lane_element 12 lane_cause 8}]
}
set west_south {}
foreach name {ring_req_valid ring_req_ready ring_req_write ring_req_addr ring_req_wdata ring_rsp_valid ring_rsp_error ring_rsp_rdata
              ring_clk ring_rst_n scalar_valid scalar_entry scalar_pc scalar_vl scalar_vtype scalar_vstart scalar_cause scalar_flush
              store_ack_valid core_rst_n core_clk scan_en scan_in scan_out} {
    lappend west_south {*}[bus $name]
}

# Read where each pin stands
set north {}
set south {}
set sides {}
set layers {}
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins]} continue
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
        lappend north [list $x [$bterm getName]]
    } elseif {[$box yMin] == [$die yMin]} {
        lappend south [list $x [$bterm getName]]
    } else {
        lappend sides [$bterm getName]
    }
    foreach box [[lindex $pins 0] getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
    }
}
set north_order [lmap pin [lsort -integer -index 0 $north] {lindex $pin 1}]
set south_order [lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}]
item [expr {[llength $sides] == 0}] "pin edges" "[llength $north] north, [llength $south] south, [llength $sides] elsewhere"
item [expr {$north_order eq [concat $rename $lanes]}] "north pin order" "[llength $north_order] pins, [llength $rename] rename then [llength $lanes] lane pins expected"
item [expr {$south_order eq $west_south}] "south pin order" "[llength $south_order] pins against [llength $west_south] expected"
set split [expr {[$core xMin] + 0.4 * ([$core xMax] - [$core xMin])}]
set rename_x {}
set lane_x {}
foreach pin $north {
    lassign $pin x name
    if {$name in $rename} {
        lappend rename_x $x
    } elseif {$name in $lanes} {
        lappend lane_x $x
    }
}
item [expr {[llength $rename_x] && [tcl::mathfunc::max {*}$rename_x] <= $split && [tcl::mathfunc::min {*}$lane_x] >= $split}] \
    "north split" "rename pins west of [format %.2f [um $split]] um, lane pins east of it"
set clock_x [lindex [lsearch -inline -index 1 $south core_clk] 0]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
item [expr {$clock_x ne "" && abs([um [expr {$clock_x - $centre}]]) <= 0.5}] "core_clk pin" "at [format %.3f [um $clock_x]] um, die centre [format %.3f [um $centre]] um"
item [expr {[lsort [dict keys $layers]] eq {M5}}] "pin layers" "[lsort [dict keys $layers]]"

# Routing layers: signals M1 to M7, M8 and M9 for power only
set low [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
item [expr {$low eq "M2" && $high eq "M7"}] "signal layers" "the flow routes signals on $low to $high over the cells' M1"
set top_wires 0
set top_power 0
foreach net [$block getNets] {
    set power [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] in {M8 M9}} {
                if {$power} {
                    incr top_power
                } else {
                    incr top_wires
                }
            }
        }
    }
}
item [expr {$top_wires == 0 && $top_power > 0}] "power-only layers" "$top_power supply shapes and $top_wires signal shapes on M8 and M9"

# Scan: every flop a scan flop, enables from scan_en, eight chains
item [expr {[llength $other_flops] == 0 && [llength $flops] > 0}] "scan flops" "[llength $flops] SDFH, [llength $other_flops] other flops"

# Follow a net through buffers and inverters to what it feeds, or back to what drives it
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc source_port {net} {
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set out [driver $net]
        if {$out eq ""} {
            return {}
        }
        set inst [$out getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return [list "$master [$inst getName]" $inverted]
        }
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
}
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$out getNet]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

set bad_enable 0
foreach inst $flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [source_port $net] ne {scan_en 0}} {
        incr bad_enable
    }
}
item [expr {$bad_enable == 0}] "scan enables" "$bad_enable scan flops without SE on scan_en"

set stitched {}
set lengths {}
set clocks {}
set chain_ok 1
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set members {}
    set domains {}
    set end ""
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        set next [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $next] == 1} {
            set inst [lindex $next 0 1]
            if {[dict exists $stitched [$inst getName]]} {
                puts "  chain $chain: [$inst getName] is reached twice"
                set chain_ok 0
                break
            }
            dict set stitched [$inst getName] $chain
            lappend members $inst
            dict set domains [lindex [source_port [[$inst findITerm CLK] getNet]] 0] 1
            set net [[$inst findITerm QN] getNet]
        } elseif {[llength $next] == 0 && [llength $ports] == 1} {
            set end [lindex $ports 0 1]
            break
        } else {
            puts "  chain $chain: [llength $next] scan inputs and [llength $ports] ports after [llength $members] flops"
            set chain_ok 0
            break
        }
    }
    set last [lindex $members end]
    set first_stage [expr {$last ne "" && [regexp {(^|/)first(\\?\[\d+\\?\])?\$} [$last getName]]}]
    set ok [expr {$end eq "scan_out\[$chain\]" && [dict size $domains] == 1 && !$first_stage}]
    if {!$ok} {
        set chain_ok 0
    }
    lappend lengths [llength $members]
    lappend clocks [dict keys $domains]
    puts "  chain $chain: [llength $members] flops on [dict keys $domains], scan_in\[$chain\] to [expr {$end eq {} ? {nothing} : $end}], last [expr {$last eq {} ? {none} : [$last getName]}]"
}
item $chain_ok "scan chains" "lengths $lengths, each from scan_in\[i\] to scan_out\[i\] on one clock, none ending on a synchronizer's first stage"
set core_chains [llength [lsearch -all $clocks core_clk]]
set ring_chains [llength [lsearch -all $clocks ring_clk]]
item [expr {$core_chains == 7 && $ring_chains == 1}] "chain clocks" "$core_chains on core_clk, $ring_chains on ring_clk"
item [expr {[dict size $stitched] == [llength $flops]}] "chain cover" "[dict size $stitched] of [llength $flops] scan flops in a chain"

# Share of SLVT cells, at most 32% of the standard cells
set slvt_limit [expr {[info exists ::env(CHECK_SLVT_MAX_PCT)] ? $::env(CHECK_SLVT_MAX_PCT) : 32.0}]
set slvt 0
set counted 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || [[$inst getMaster] isBlock]} continue
    incr counted
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / max($counted, 1)}]
item [expr {$counted > 0 && $slvt_share <= $slvt_limit}] "SLVT share" \
    [format "%d of %d cells, %.1f%%, at most %.0f%%" $slvt $counted $slvt_share $slvt_limit]

puts "Floorplan check: $checked items, $failures failed"
if {$failures} {
    exit 1
}
