// Ring control port

module vrob_ring (
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        ring_req_valid,
    output wire        ring_req_ready,
    input  wire        ring_req_write,
    input  wire [5:0]  ring_req_addr,
    input  wire [31:0] ring_req_wdata,
    output wire        ring_rsp_valid,
    output wire        ring_rsp_error,
    output wire [31:0] ring_rsp_rdata,
    input  wire [7:0]  status_entries,
    input  wire [5:0]  status_store_count,
    input  wire        status_fault,
    input  wire [1:0]  retire_count,
    input  wire [3:0]  commit_group_count,
    input  wire [1:0]  release_count,
    input  wire        fault_capture,
    input  wire [11:0] fault_vstart,
    input  wire [7:0]  fault_cause,
    input  wire [6:0]  fault_entry,
    output wire        control_hold
);

    // Crossing between the halves
    wire        request;
    wire        request_write;
    wire [5:0]  request_addr;
    wire [31:0] request_wdata;
    wire        ring_in_reset;
    wire        acknowledge;
    wire        core_in_reset;
    wire        response_error;
    wire [31:0] response_rdata;

    vrob_ring_port port (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .ring_req_valid (ring_req_valid),
        .ring_req_ready (ring_req_ready),
        .ring_req_write (ring_req_write),
        .ring_req_addr  (ring_req_addr),
        .ring_req_wdata (ring_req_wdata),
        .ring_rsp_valid (ring_rsp_valid),
        .ring_rsp_error (ring_rsp_error),
        .ring_rsp_rdata (ring_rsp_rdata),
        .request        (request),
        .request_write  (request_write),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .ring_in_reset  (ring_in_reset),
        .acknowledge    (acknowledge),
        .core_in_reset  (core_in_reset),
        .response_error (response_error),
        .response_rdata (response_rdata)
    );

    vrob_ring_regs regs (
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .request            (request),
        .request_write      (request_write),
        .request_addr       (request_addr),
        .request_wdata      (request_wdata),
        .ring_in_reset      (ring_in_reset),
        .acknowledge        (acknowledge),
        .core_in_reset      (core_in_reset),
        .response_error     (response_error),
        .response_rdata     (response_rdata),
        .status_entries     (status_entries),
        .status_store_count (status_store_count),
        .status_fault       (status_fault),
        .retire_count       (retire_count),
        .commit_group_count (commit_group_count),
        .release_count      (release_count),
        .fault_capture      (fault_capture),
        .fault_vstart       (fault_vstart),
        .fault_cause        (fault_cause),
        .fault_entry        (fault_entry),
        .control_hold       (control_hold)
    );

endmodule
