# Scan chain tracing for the shift simulation

set input $::env(SCAN_INPUT)
set work $::env(SCAN_WORK)

# Load the design
if {[string match *.odb $input]} {
    read_db $input
} else {
    foreach lef $::env(SCAN_LEFS) {
        read_lef $lef
    }
    read_verilog $input
    link_design vrob
}
set block [ord::get_db_block]
puts "scan shift: loaded [llength [$block getInsts]] instances from $input"

# Scan inputs and scan_out ports reached from a net through buffers and inverters
proc reach {start} {
    set found {}
    set queue [list [list $start 0]]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst $inverted]
                }
                continue
            }
            if {![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
            set flip [regexp {^(INV|CKINV)} $master]
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend queue [list [$term getNet] [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
    return $found
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return none
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [clock_root [$inst findITerm CLK]]
        }
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        if {[llength $inputs] == 1} {
            return [clock_root [lindex $inputs 0]]
        }
        return unknown
    }
    return none
}

# Follow each chain from scan_in to scan_out
set chains {}
set order [open $work/chain_flops.txt w]
set on_chain {}
set errors 0
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "scan shift: ERROR chain $chain has no scan_in net"
        incr errors
        continue
    }
    set net [$bterm getNet]
    set length 0
    set inversions 0
    set clocks {}
    set end ""
    while {$end eq ""} {
        set found [reach $net]
        if {[llength $found] == 0} {
            set end "after $length flops the chain reaches no scan input and no scan_out port"
            break
        }
        if {[llength $found] > 1} {
            set names [lmap item $found {expr {[lindex $item 0] eq "flop" ? [[lindex $item 1] getName] : [lindex $item 1]}}]
            set end "after $length flops the chain forks to [llength $found] places: [lrange $names 0 3]"
            break
        }
        lassign [lindex $found 0] kind object inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                set end "after $length flops the chain reaches $object"
            } else {
                set end ok
            }
            break
        }
        if {[dict exists $on_chain [$object getId]]} {
            set end "[$object getName] is on a chain already"
            break
        }
        dict set on_chain [$object getId] $chain
        incr length
        puts $order "$chain $length [$object getName]"
        incr inversions
        set clock [clock_root [$object findITerm CLK]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            set end "[$object getName] has no QN net"
        }
    }
    if {$end ne "ok"} {
        puts "scan shift: ERROR chain $chain: $end"
        incr errors
        continue
    }
    puts "scan shift: chain $chain: $length flops on [join $clocks ,], [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
    lappend chains [list $chain $length [expr {$inversions % 2}] [join $clocks ,]]
}

close $order

# Count the scan flops left off every chain
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set missing [expr {$flops - [dict size $on_chain]}]
puts "scan shift: [dict size $on_chain] of $flops scan flops are on the chains"
if {$missing != 0} {
    puts "scan shift: ERROR $missing scan flops are on no chain"
    incr errors
}

# Write the chain table, the masters in use and the netlist
set handle [open $work/chains.txt w]
foreach item $chains {
    puts $handle [join $item " "]
}
close $handle

set handle [open $work/masters.txt w]
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $masters [$master getName]]} continue
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr pins
        }
    }
    dict set masters [$master getName] $pins
    puts $handle "[$master getName] $pins"
}
close $handle

if {[string match *.odb $input]} {
    write_verilog $work/vrob_scan.v
    puts "scan shift: wrote $work/vrob_scan.v"
}

if {$errors > 0} {
    puts "scan shift: FAIL, $errors tracing errors"
    exit 1
}
