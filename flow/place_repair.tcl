# VROB setup repair at placement

# Repair setup on the placed netlist ahead of detailed placement, which legalizes the new and resized cells
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing_helper -setup
report_worst_slack -max
report_tns

# Connect the supplies of the buffers that repair added
global_connect
