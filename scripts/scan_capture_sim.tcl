# Scan capture tables and netlists

source [file join [file dirname [info script]] scan_chains.tcl]

set input $::env(SCAN_INPUT)
set work $::env(SCAN_WORK)
set fault $::env(SCAN_FAULT)
set generator "Written by scripts/scan_capture_sim.tcl"

proc fail {message} {
    puts "scan capture: FAIL, $message"
    exit 1
}

# Load the design
read_db $input
set block [ord::get_db_block]
puts "scan capture: loaded [llength [$block getInsts]] instances from [file tail $input]"

# Trace the chains
set chain_count [::scan_chains::count $block]
if {$chain_count != 8} {
    fail "the design has $chain_count scan_in ports, not 8"
}
set chains {}
set taken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[catch {::scan_chains::trace $block $chain $taken} traced]} {
        fail "tracing stopped: $traced"
    }
    foreach item [dict get $traced flops] {
        dict set taken [lindex $item 0] $chain
    }
    lappend chains $traced
    puts "scan capture: chain $chain: [llength [dict get $traced flops]] flops on [dict get $traced clock]"
}

# Check that every state element is a scan flop on a chain
# Any other flop or latch would start the capture from an unknown state.
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {![dict exists $taken [$inst getName]]} {
            fail "scan flop [$inst getName] is on no chain"
        }
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        fail "[$inst getName] ($master) holds state outside the chains"
    }
}
puts "scan capture: all $scan_flops scan flops are on the chains"

# Verilog name of an instance
proc verilog_name {name} {
    return "\\[string map {\\ {}} $name] "
}

# Write the chain tables
set handle [open $work/capture_tables.svh w]
puts $handle "// $generator"
puts $handle "task load_tables;"
puts $handle "    begin"
set start 0
set domain_flops {}
foreach traced $chains {
    set chain [dict get $traced chain]
    set flops [dict get $traced flops]
    set length [llength $flops]

    # Polarity of each flop's QN against scan_in, position 1 in the lowest bit
    set parity ""
    foreach item $flops {
        set parity "[expr {[lindex $item 1] ^ 1}]$parity"
    }

    # Trace each flop's own clock pin to its port, 1 for ring_clk
    set domain ""
    foreach item $flops {
        set root [::scan_chains::clock_root [[$block findInst [lindex $item 0]] findITerm CLK]]
        if {$root ni {core_clk ring_clk}} {
            fail "the clock pin of [lindex $item 0] traces to $root, not to core_clk or ring_clk"
        }
        set domain "[expr {$root eq "ring_clk"}]$domain"
        dict incr domain_flops $root
    }
    puts $handle "        chain_start\[$chain\] = $start;"
    puts $handle "        chain_length\[$chain\] = $length;"
    puts $handle "        chain_invert\[$chain\] = 1'b[dict get $traced inverting];"
    puts $handle "        chain_clock\[$chain\] = \"[dict get $traced clock]\";"
    puts $handle "        flop_parity\[$start +: $length\] = ${length}'b$parity;"
    puts $handle "        flop_on_ring\[$start +: $length\] = ${length}'b$domain;"
    incr start $length
}
puts $handle "    end"
puts $handle "endtask"
close $handle
foreach clock {core_clk ring_clk} {
    if {![dict exists $domain_flops $clock]} {
        fail "no scan flop is clocked from $clock"
    }
    puts "scan capture: [dict get $domain_flops $clock] flops clocked from $clock"
}

# Write both instances with every port on a vector
# The clocks, scan_en and scan_in are driven apart, all other inputs share one random vector.
set port_bits {}
set port_directions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set index 0
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict lappend port_bits $name $index
    dict set port_directions $name [$bterm getIoType]
}
set input_bits 0
set output_bits 0
set dut_connections {}
set reference_connections {}
foreach name [lsort [dict keys $port_bits]] {
    set bits [lsort -integer [dict get $port_bits $name]]
    set width [llength $bits]
    if {[lindex $bits 0] != 0 || [lindex $bits end] != $width - 1} {
        fail "port $name has bits [lindex $bits 0] to [lindex $bits end], not 0 to [expr {$width - 1}]"
    }
    set direction [dict get $port_directions $name]
    if {$name in {core_clk ring_clk}} {
        lappend dut_connections [list $name $name]
        lappend reference_connections [list $name reference_$name]
    } elseif {$name eq "scan_en"} {
        lappend dut_connections [list $name scan_en]
        lappend reference_connections [list $name scan_en]
    } elseif {$name eq "scan_in"} {
        lappend dut_connections [list $name scan_in]
        lappend reference_connections [list $name "{$width{1'b0}}"]
    } elseif {$direction eq "INPUT"} {
        set slice "functional_inputs\[$input_bits +: $width\]"
        lappend dut_connections [list $name $slice]
        lappend reference_connections [list $name $slice]
        incr input_bits $width
    } elseif {$direction eq "OUTPUT"} {
        if {$name eq "scan_out"} {
            set scan_out_offset $output_bits
        }
        lappend dut_connections [list $name "dut_outputs\[$output_bits +: $width\]"]
        lappend reference_connections [list $name "reference_outputs\[$output_bits +: $width\]"]
        incr output_bits $width
    } else {
        fail "port $name is $direction"
    }
}
if {![info exists scan_out_offset]} {
    fail "the design has no scan_out port"
}

set handle [open $work/capture_instances.svh w]
puts $handle "// $generator"
foreach {module instance connections} [list vrob dut $dut_connections vrob_reference reference $reference_connections] {
    puts $handle "$module $instance ("
    set lines [lmap item $connections {format "    .%s (%s)" {*}$item}]
    puts $handle [join $lines ",\n"]
    puts $handle ");"
    puts $handle ""
}
close $handle
puts "scan capture: $input_bits input bits and $output_bits output bits"

# Collect the register files
set macros {}
foreach inst [$block getInsts] {
    if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
        lappend macros [$inst getName]
    }
}
set macros [lsort $macros]
puts "scan capture: [llength $macros] register files"

# Write the sizes
set handle [open $work/capture_sizes.svh w]
puts $handle "// $generator"
puts $handle "localparam integer CHAINS = $chain_count;"
puts $handle "localparam integer FLOP_COUNT = $scan_flops;"
puts $handle "localparam integer MACRO_COUNT = [llength $macros];"
puts $handle "localparam integer INPUT_BITS = $input_bits;"
puts $handle "localparam integer OUTPUT_BITS = $output_bits;"
puts $handle "localparam integer SCAN_OUT_OFFSET = $scan_out_offset;"
close $handle

# Write the tasks that reach into the flops and register files
# A reference flop is loaded by forcing the data and clock inside the kit
# model, because its state sits in a primitive that cannot be deposited.
set flop_names {}
foreach traced $chains {
    foreach item [dict get $traced flops] {
        lappend flop_names [verilog_name [lindex $item 0]]
    }
}
set handle [open $work/capture_access.svh w]
puts $handle "// $generator"
foreach {task_name templates} {
    hold_reference {
        {        force reference.%1$s.int_fwire_d = load_state[%2$d];}
        {        force reference.%1$s.delayed_CLK = 1'b0;}
    }
    clock_reference {
        {        force reference.%1$s.delayed_CLK = 1'b1;}
    }
    release_reference {
        {        release reference.%1$s.int_fwire_d;}
        {        release reference.%1$s.delayed_CLK;}
    }
    read_reference {
        {        reference_state[%2$d] = reference.%1$s.QN;}
    }
    read_dut {
        {        dut_state[%2$d] = dut.%1$s.QN;}
    }
} {
    puts $handle ""
    puts $handle "task $task_name;"
    puts $handle "    begin"
    set index 0
    foreach name $flop_names {
        foreach template $templates {
            puts $handle [format $template $name $index]
        }
        incr index
    }
    puts $handle "    end"
    puts $handle "endtask"
}
puts $handle ""
puts $handle "task fill_macros;"
puts $handle "    begin"
set index 0
foreach name $macros {
    set name [verilog_name $name]
    puts $handle "        dut.${name}.rdata_out = macro_word\[$index\];"
    puts $handle "        reference.${name}.rdata_out = macro_word\[$index\];"
    incr index
}
puts $handle "    end"
puts $handle "endtask"
close $handle

# List the masters, so that cells without signal pins get empty models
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

# Write the netlist
write_verilog $work/vrob_scan.v
puts "scan capture: wrote the netlist"

# Clock root through buffers and inverters only, or none behind a clock gate
proc ungated_root {iterm} {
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
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            return none
        }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                return [ungated_root $term]
            }
        }
    }
    return none
}

# Break one hop of chain 2, so that its middle flop takes SI from the flop before the previous one
if {$fault eq "chain"} {
    set flops [dict get [lindex $chains 2] flops]
    set position [expr {[llength $flops] / 2}]
    set skipped [$block findInst [lindex $flops [expr {$position - 1}] 0]]
    set victim [$block findInst [lindex $flops $position 0]]
    set net [[$skipped findITerm SI] getNet]
    set term [$victim findITerm SI]
    $term disconnect
    $term connect $net
    puts "scan capture: fault, SI of chain 2 position [expr {$position + 1}] ([$victim getName]) moved to the SI net of position $position"
}

# Bypass the inverter before one ungated flop's D, so that it always captures the complement
if {$fault eq "capture"} {
    set victim ""
    foreach traced [concat [lrange $chains 3 end] [lrange $chains 0 2]] {
        foreach item [dict get $traced flops] {
            set inst [$block findInst [lindex $item 0]]
            if {[ungated_root [$inst findITerm CLK]] ne [dict get $traced clock]} continue
            set net [[$inst findITerm D] getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set gate [$driver getInst]
                if {![regexp {^INV} [[$gate getMaster] getName]]} continue
                set source [[$gate findITerm A] getNet]
                if {$source ne "NULL"} {
                    set victim $inst
                    set victim_chain [dict get $traced chain]
                    set victim_position [expr {[lsearch -exact -index 0 [dict get $traced flops] [lindex $item 0]] + 1}]
                }
            }
            if {$victim ne ""} break
        }
        if {$victim ne ""} break
    }
    if {$victim eq ""} {
        fail "no ungated flop has an inverter at D"
    }
    set term [$victim findITerm D]
    $term disconnect
    $term connect $source
    puts "scan capture: fault, D of chain $victim_chain position $victim_position ([$victim getName]) moved before its inverter"
}

# First flop on a clock whose D reads a flop on another clock within two gates
proc crossing_receiver {block chains taken clock} {
    foreach traced $chains {
        if {[dict get $traced clock] ne $clock} continue
        set position 0
        foreach item [dict get $traced flops] {
            incr position
            set inst [$block findInst [lindex $item 0]]
            set queue [list [[$inst findITerm D] getNet] 0]
            set seen {}
            while {[llength $queue] > 0} {
                set queue [lassign $queue net depth]
                if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
                dict set seen [$net getId] 1
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set gate [$driver getInst]
                    if {[dict exists $taken [$gate getName]]} {
                        set source [lindex $chains [dict get $taken [$gate getName]]]
                        if {[dict get $source clock] ne $clock} {
                            return [list $inst [dict get $traced chain] $position]
                        }
                        continue
                    }
                    if {$depth >= 2} continue
                    foreach term [$gate getITerms] {
                        if {[$term isInputSignal]} {
                            lappend queue [$term getNet] [expr {$depth + 1}]
                        }
                    }
                }
            }
        }
    }
    return ""
}

# Move the clock pin of the first crossing receiver on each clock onto the other clock port
# The flop still shifts, because the shift pulses both clocks, so only a
# capture on one clock can show it.
if {$fault eq "clock"} {
    foreach {clock other} {ring_clk core_clk core_clk ring_clk} {
        set found [crossing_receiver $block $chains $taken $clock]
        if {$found eq ""} {
            fail "no flop on $clock reads a flop on $other"
        }
        lassign $found victim chain position
        set term [$victim findITerm CLK]
        $term disconnect
        $term connect [[$block findBTerm $other] getNet]
        puts "scan capture: fault, CLK of chain $chain position $position ([$victim getName]) moved from $clock to $other"
    }
}

# Write the netlist under test
if {$fault ne ""} {
    write_verilog $work/vrob_fault.v
    puts "scan capture: wrote the netlist with the $fault fault"
}
