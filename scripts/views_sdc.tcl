# VROB hand-off constraints

source $::env(VROB_HOME)/flow/libraries.tcl
set mode $::env(VIEW_MODE)
set odb $::env(VIEW_ODB)
set spef $::env(VIEW_SPEF)
set folder $::env(VIEW_DIR)
set source_file $::env(VROB_HOME)/flow/vrob_$mode.sdc
set generator "make views (scripts/views_sdc.tcl)"
puts "views: $mode constraints from $odb"

proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

foreach file [list $odb $spef $source_file] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}
file mkdir $folder

# Load the layout at the corners that the flow times
set corners {slow fast}
vrob_read_libraries $corners
read_db $odb
foreach corner $corners {
    read_spef -corner $corner $spef
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $source_file
set channel [open $source_file r]
set text [read $channel]
close $channel

# Resolve each clock's reference register on this layout
# The constraints measure the clock tree with a procedure of the sign-off tool, which an integrator does not have.
# Each call is replaced by the clock pin that it chooses here, and the line that sources the procedure is dropped.
set words {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
    if {[dict exists $words $call]} continue
    lassign [at_mean_arrival $clock] clock_flag name reference_flag pin
    if {$reference_flag ne "-reference_pin"} {
        fail "$clock has no propagated tree to measure"
    }
    set pin_name [get_full_name $pin]
    set found [get_pins -quiet $pin_name]
    if {[llength $found] != 1 || [get_full_name $found] ne $pin_name} {
        fail "the reference pin $pin_name of $clock does not find itself"
    }
    dict set words $call "\[list -clock $name -reference_pin \[get_pins {$pin_name}\]\]"
    puts "views: $mode port budgets of $name refer to $pin_name"
}
if {![dict size $words]} {
    fail "$source_file measures no clock"
}
set lines {}
foreach line [split [string map $words $text] "\n"] {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} continue
    lappend lines $line
}
set text [join $lines "\n"]
if {[regexp {(at_mean_arrival|mean_clock_arrival|clock_arrival::)} $text]} {
    fail "the $mode constraints still call the clock measurement"
}
if {[regexp -line {^.*[\s\{"]/\w.*$} $text line]} {
    fail "the $mode constraints name an absolute path: $line"
}

# Write the constraints under a header
set title [dict get {func "functional mode" shift "scan shift mode"} $mode]
set channel [open $folder/vrob_$mode.sdc w]
puts $channel "# VROB $title constraints of the final layout, written by $generator"
puts $channel "# from flow/vrob_$mode.sdc. Each port budget refers to the clock pin of the register whose insertion delay lies"
puts $channel "# nearest the clock's mean at the slow and fast corners of this layout."
puts $channel ""
puts -nonewline $channel $text
close $channel
puts "views: wrote vrob_$mode.sdc"
