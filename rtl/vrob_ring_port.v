// Ring port, ring_clk half

module vrob_ring_port (
    input  wire        ring_clk,
    input  wire        ring_reset,

    // Requester
    input  wire        ring_req_valid,
    output reg         ring_req_ready,
    input  wire        ring_req_write,
    input  wire [5:0]  ring_req_addr,
    input  wire [31:0] ring_req_wdata,
    output reg         ring_rsp_valid,
    output reg         ring_rsp_error,
    output reg  [31:0] ring_rsp_rdata,

    // Crossing to the core_clk half
    output reg         request,
    output reg         request_write,
    output reg  [5:0]  request_addr,
    output reg  [31:0] request_wdata,
    output reg         ring_in_reset,
    input  wire        acknowledge,
    input  wire        core_in_reset,
    input  wire        response_error,
    input  wire [31:0] response_rdata
);

    wire acknowledge_seen;
    wire core_reset_seen;
    reg  core_reset_seen_last;
    reg  pending;

    // Synchronize the core levels
    // The synchronizers have no reset, so that they still follow the core
    // half while this half is in reset and show its true levels on release.
    vrob_sync acknowledge_sync (
        .clk   (ring_clk),
        .reset (1'b0),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    vrob_sync core_reset_sync (
        .clk   (ring_clk),
        .reset (1'b0),
        .d     (core_in_reset),
        .q     (core_reset_seen)
    );

    // Decode the handshake
    wire core_down = core_reset_seen | core_reset_seen_last;
    wire accept = ring_req_valid & ring_req_ready;
    wire answer = request & acknowledge_seen & ~core_down;
    wire abort = pending & core_down;
    wire pending_next = accept | (pending & ~answer & ~abort);

    // Hold the accepted request
    // The fields have no reset because the core half may still be reading
    // them when this half is reset, and they are read only under the request.
    always @(posedge ring_clk) begin
        if (accept) begin
            request_write <= ring_req_write;
            request_addr <= ring_req_addr;
            request_wdata <= ring_req_wdata;
        end
    end

    // Run the handshake
    // A new request is raised only once the previous acknowledge has been
    // seen low, so that a late acknowledge never answers it.
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            pending <= 1'b0;
            request <= 1'b0;
            ring_req_ready <= 1'b0;
            ring_in_reset <= 1'b1;
            core_reset_seen_last <= 1'b1;
        end else begin
            pending <= pending_next;
            request <= pending_next & ~core_down & (request | ~acknowledge_seen);
            ring_req_ready <= ~pending_next & ~answer & ~abort & ~core_down & ~ring_in_reset;
            ring_in_reset <= ring_in_reset & acknowledge_seen;
            core_reset_seen_last <= core_reset_seen;
        end
    end

    // Send the response
    // A request still held while the core is in reset gets an error.
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_rsp_valid <= 1'b0;
            ring_rsp_error <= 1'b0;
            ring_rsp_rdata <= 32'd0;
        end else begin
            ring_rsp_valid <= answer | abort;
            ring_rsp_error <= abort | (answer & response_error);
            ring_rsp_rdata <= answer ? response_rdata : 32'd0;
        end
    end

endmodule
