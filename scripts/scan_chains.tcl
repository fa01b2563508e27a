# Scan chain tracer

namespace eval ::scan_chains {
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
                if {[string match SDFH* $master]} {
                    if {[[$iterm getMTerm] getName] eq "SI"} {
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

    # Number of scan_in ports of the block
    proc count {block} {
        set chains 0
        while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
            incr chains
        }
        return $chains
    }

    # Follow one chain from scan_in to scan_out
    # The result holds the ports, the clock, the inversion at scan_out and the flops, each with the polarity of its
    # SI against scan_in. A break, a fork, a second clock or a flop named in taken (name to chain) raises an error.
    proc trace {block chain {taken {}}} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "chain $chain has no scan_in net"
        }
        set net [$bterm getNet]
        set flops {}
        set clocks {}
        set polarity 0
        while {1} {
            set found [reach $net]
            if {[llength $found] == 0} {
                error "chain $chain reaches no scan input and no scan_out port after [llength $flops] flops"
            }
            if {[llength $found] > 1} {
                error "chain $chain forks to [llength $found] places after [llength $flops] flops"
            }
            lassign [lindex $found 0] kind object inverted
            set polarity [expr {$polarity ^ $inverted}]
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$chain\]"} {
                    error "chain $chain ends at $object after [llength $flops] flops"
                }
                break
            }
            set name [$object getName]
            if {[dict exists $taken $name]} {
                error "chain $chain reaches $name, which is on a chain already"
            }
            dict set taken $name $chain
            lappend flops [list $name $polarity]
            set clock [clock_root [$object findITerm CLK]]
            if {$clock ni $clocks} {
                lappend clocks $clock
            }

            # Step over the flop, whose only output QN inverts
            set polarity [expr {$polarity ^ 1}]
            set net [[$object findITerm QN] getNet]
            if {$net eq "NULL"} {
                error "chain $chain stops at $name, which has no QN net"
            }
        }
        if {[llength $clocks] != 1 || [lindex $clocks 0] in {none unknown}} {
            error "chain $chain is clocked by [join $clocks {, }], not by one clock port"
        }
        return [dict create chain $chain scan_in "scan_in\[$chain\]" scan_out "scan_out\[$chain\]" \
            clock [lindex $clocks 0] inverting $polarity flops $flops]
    }
}
