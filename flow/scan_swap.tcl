# VROB scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
    utl::error FLW 921 "the design has no scan_en port with a net"
}
set scan_en_net [$scan_en getNet]

# Swap every DFFHQN for the SDFH of the same drive and Vt
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        if {[regexp {^SDFH} $master]} continue
        utl::error FLW 922 "[$inst getName] is a $master, which has no scan twin in the flow"
    }
    set target [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$target eq "NULL"} {
        utl::error FLW 923 "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }

    # Keep the name and the signal connections, then rebuild the instance on the scan master
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $target $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en_net
    dict incr counts [$target getName]
}

# Read the constraints again: destroying the old flops took their instances and pins out of the exceptions that named them
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

set total 0
dict for {master count} $counts {
    puts "Scan swap: $count x $master"
    incr total $count
}
puts "Scan swap: $total flops now scan flops, SE on [$scan_en_net getName]"
if {$total == 0} {
    utl::error FLW 924 "no flop was swapped"
}
