// VROB top level

module vrob #(
    parameter WINDOW_DEPTH = 8
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire         dispatch_valid,
    output wire         dispatch_ready,
    output wire [6:0]   dispatch_entry,
    input  wire [47:0]  dispatch_pc,
    input  wire [12:0]  dispatch_vl,
    input  wire [7:0]   dispatch_vtype,
    input  wire [6:0]   dispatch_groups,
    input  wire [7:0]   dispatch_dest,
    input  wire [2:0]   dispatch_class,
    input  wire [3:0]   dispatch_tag_count,
    input  wire [63:0]  dispatch_old_tags,

    input  wire [7:0]   lane_valid,
    output wire [7:0]   lane_ready,
    input  wire [55:0]  lane_entry,
    input  wire [47:0]  lane_group,
    input  wire [7:0]   lane_fault,
    input  wire [95:0]  lane_element,
    input  wire [63:0]  lane_cause,

    output wire [1:0]   commit_valid,
    output wire [13:0]  commit_entry,
    output wire [15:0]  commit_dest,
    output wire [5:0]   commit_class,

    output wire [1:0]   release_valid,
    output wire [15:0]  release_tag,

    input  wire         store_ack_valid,

    output wire         scalar_valid,
    output wire [6:0]   scalar_entry,
    output wire [47:0]  scalar_pc,
    output wire [12:0]  scalar_vl,
    output wire [7:0]   scalar_vtype,
    output wire [11:0]  scalar_vstart,
    output wire [7:0]   scalar_cause,
    input  wire         scalar_flush,

    input  wire         ring_req_valid,
    output wire         ring_req_ready,
    input  wire         ring_req_write,
    input  wire [5:0]   ring_req_addr,
    input  wire [31:0]  ring_req_wdata,
    output wire         ring_rsp_valid,
    output wire         ring_rsp_error,
    output wire [31:0]  ring_rsp_rdata
);

endmodule
