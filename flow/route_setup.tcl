# VROB global route setup

# Give each tie load a tie cell of its own
# The placed design has one TIELO in the coalescer driving 128 gate inputs across alloc. Once routed, that net
# slewed at 677 ps, over the Liberty's 320 ps, and repair_design does not touch tie nets.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}
detailed_placement
global_connect

# Set the routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve routing capacity
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Widen the hold margin for the repair on the global routes
# Extraction left the fast corner's hold slack about 5 ps below the global-route estimate on input-port paths
# (dispatch_pc into alloc/stage_pc), so this repair keeps 10 ps where the one after the tree keeps 5.
set ::env(HOLD_SLACK_MARGIN) 10

# Repair setup on the global routes with margin for detailed route
set ::env(SETUP_SLACK_MARGIN) $::env(VROB_ROUTE_SETUP_MARGIN)

# Repair the macro inputs with more hold margin
source $::env(VROB_FLOW)/macro_hold.tcl
vrob_macro_hold_margin 1
