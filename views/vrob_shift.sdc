# VROB scan shift mode constraints of the final layout, written by make views (scripts/views_sdc.tcl)
# from flow/vrob_shift.sdc. Each port budget refers to the clock pin of the register whose insertion delay lies
# nearest the clock's mean at the slow and fast corners of this layout.

# VROB scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Typical-only macros
# Derate the register files by 10%, since their Liberty has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]


# Tester budget on the core clock
set outside [list -clock core_clk -reference_pin [get_pins {alloc/status[101].tag_zero[4]$_DFF_P_/CLK}]]
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] dispatch_valid dispatch_pc* dispatch_vl* dispatch_vtype* dispatch_groups* dispatch_dest* dispatch_class* dispatch_tag_count* dispatch_old_tags*
                            lane_valid* lane_entry* lane_group* lane_fault* lane_element* lane_cause* store_ack_valid scalar_flush}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] dispatch_ready dispatch_entry* lane_ready* commit_* release_*
                             scalar_valid scalar_entry* scalar_pc* scalar_vl* scalar_vtype* scalar_vstart* scalar_cause*}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Scan enable from the tester
# scan_en is timed as a tester input, not held at 1: a constant 1 on a clock gate's SE stops its clock in the timer and
# would leave the gated flops untimed. Its paths then cover the capture cycle at the shift period as well.
# Its budget counts from core_clk alone, which also times the 84 ring-domain SE pins, because both clocks are related
# in this mode. A second budget on ring_clk, whose tree is about 185 ps shorter, read -165 ps of hold at core flops.
set_input_delay {*}$outside -max 3000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Tester budget on the ring clock, which also shifts chain 7
set outside [list -clock ring_clk -reference_pin [get_pins {ring/port/ring_rsp_rdata[15]$_SDFF_PP0_/CLK}]]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[7] ring_req_valid ring_req_write ring_req_addr* ring_req_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7] ring_req_valid ring_req_write ring_req_addr* ring_req_wdata*}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[7] ring_req_ready ring_rsp_*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7] ring_req_ready ring_rsp_*}]

# Reset pins
set_input_delay {*}[list -clock core_clk -reference_pin [get_pins {alloc/status[101].tag_zero[4]$_DFF_P_/CLK}]] -max 3000 [get_ports core_rst_n]
set_input_delay {*}[list -clock core_clk -reference_pin [get_pins {alloc/status[101].tag_zero[4]$_DFF_P_/CLK}]] -min 0 [get_ports core_rst_n]
set_input_delay {*}[list -clock ring_clk -reference_pin [get_pins {ring/port/ring_rsp_rdata[15]$_SDFF_PP0_/CLK}]] -max 3000 [get_ports ring_rst_n]
set_input_delay {*}[list -clock ring_clk -reference_pin [get_pins {ring/port/ring_rsp_rdata[15]$_SDFF_PP0_/CLK}]] -min 0 [get_ports ring_rst_n]
# Bound each reset pin to one shift period, without clock latency, and drop its hold check: the pin is asynchronous and enters only its own reset synchronizer, and the bound counts the 3000 ps tester delay as well.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Drop the hold check of the same paths, which are asynchronous to the capturing clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring to core crossing
# Bound the request and ring-reset levels into their core synchronizers to one core period, without clock latency, and drop the hold checks: the levels are asynchronous to core_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {ring/regs/request_sync/first*/D ring/regs/ring_reset_sync/first*/D}]
# Drop the hold check of the same paths, which are asynchronous to the capturing clock.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {ring/regs/request_sync/first*/D ring/regs/ring_reset_sync/first*/D}]
# Bound the held request fields to one core period and drop their hold checks: they stay stable from before the request level rises until the acknowledge returns, and the core half reads them only under the synchronized request.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {ring/port/request_write* ring/port/request_addr* ring/port/request_wdata*}] -to [get_clocks core_clk]
# Drop the hold check of the same paths, which are asynchronous to the capturing clock.
set_false_path -hold -from [get_cells {ring/port/request_write* ring/port/request_addr* ring/port/request_wdata*}] -to [get_clocks core_clk]

# Core to ring crossing
# Bound the acknowledge and core-reset levels into their ring synchronizers to one core period, without clock latency, and drop the hold checks: the levels are asynchronous to ring_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {ring/port/acknowledge_sync/first*/D ring/port/core_reset_sync/first*/D}]
# Drop the hold check of the same paths, which are asynchronous to the capturing clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {ring/port/acknowledge_sync/first*/D ring/port/core_reset_sync/first*/D}]
# Bound the held response fields to one core period and drop their hold checks: they stay stable from before the acknowledge rises until the next request, and the ring half reads them only under the synchronized acknowledge.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {ring/regs/response_error* ring/regs/response_rdata*}] -to [get_clocks ring_clk]
# Drop the hold check of the same paths, which are asynchronous to the capturing clock.
set_false_path -hold -from [get_cells {ring/regs/response_error* ring/regs/response_rdata*}] -to [get_clocks ring_clk]
