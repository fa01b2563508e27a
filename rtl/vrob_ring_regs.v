// Ring port, core_clk half and control registers

module vrob_ring_regs (
    input  wire        core_clk,
    input  wire        core_reset,

    // Crossing from the ring_clk half
    input  wire        request,
    input  wire        request_write,
    input  wire [5:0]  request_addr,
    input  wire [31:0] request_wdata,
    input  wire        ring_in_reset,
    output reg         acknowledge,
    output reg         core_in_reset,
    output reg         response_error,
    output reg  [31:0] response_rdata,

    // Core status and events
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

    localparam [5:0]  REG_ID = 6'd0;
    localparam [5:0]  REG_CONTROL = 6'd1;
    localparam [5:0]  REG_STATUS = 6'd2;
    localparam [5:0]  REG_RETIRED = 6'd3;
    localparam [5:0]  REG_GROUPS = 6'd4;
    localparam [5:0]  REG_RELEASED = 6'd5;
    localparam [5:0]  REG_FAULT = 6'd6;
    localparam [31:0] ID_VALUE = 32'h56524F42;

    wire request_seen;
    wire ring_reset_seen;
    reg  ring_reset_seen_last;
    reg  hold;
    reg  [31:0] retired;
    reg  [31:0] groups;
    reg  [31:0] released;
    reg  [26:0] fault_record;
    reg  [31:0] read_value;
    reg  known;
    reg  writable;

    // Synchronize the ring levels
    // The synchronizers have no reset, so that they still follow the ring
    // half while this half is in reset and show its true levels on release.
    vrob_sync request_sync (
        .clk   (core_clk),
        .reset (1'b0),
        .d     (request),
        .q     (request_seen)
    );

    vrob_sync ring_reset_sync (
        .clk   (core_clk),
        .reset (1'b0),
        .d     (ring_in_reset),
        .q     (ring_reset_seen)
    );

    // Decode the handshake
    wire ring_down = ring_reset_seen | ring_reset_seen_last;
    wire access = request_seen & ~acknowledge & ~core_in_reset & ~ring_down;

    // Run the handshake
    // After a reset this half stays in reset until it has seen the request
    // low, so that a request from before the reset is never run again.
    always @(posedge core_clk) begin
        if (core_reset) begin
            acknowledge <= 1'b0;
            core_in_reset <= 1'b1;
            ring_reset_seen_last <= 1'b1;
        end else begin
            acknowledge <= request_seen & ~core_in_reset & ~ring_down;
            core_in_reset <= core_in_reset & request_seen;
            ring_reset_seen_last <= ring_reset_seen;
        end
    end

    // Select the register
    always @(*) begin
        read_value = 32'd0;
        known = 1'b1;
        writable = 1'b0;
        case (request_addr)
            REG_ID: begin
                read_value = ID_VALUE;
            end
            REG_CONTROL: begin
                read_value = {31'd0, hold};
                writable = 1'b1;
            end
            REG_STATUS: begin
                read_value = {15'd0, status_fault, 2'd0, status_store_count, status_entries};
            end
            REG_RETIRED: begin
                read_value = retired;
                writable = 1'b1;
            end
            REG_GROUPS: begin
                read_value = groups;
                writable = 1'b1;
            end
            REG_RELEASED: begin
                read_value = released;
                writable = 1'b1;
            end
            REG_FAULT: begin
                read_value = {5'd0, fault_record};
            end
            default: begin
                known = 1'b0;
            end
        endcase
    end

    wire refused = ~known | (request_write & ~writable);
    wire write_accepted = access & request_write & ~refused;

    // Hold the response
    // The response has no reset, because the ring half may still take it
    // under an acknowledge that it saw before a core reset.
    always @(posedge core_clk) begin
        if (access) begin
            response_error <= refused;
            response_rdata <= (refused | request_write) ? 32'd0 : read_value;
        end
    end

    // Write the control bit
    always @(posedge core_clk) begin
        if (core_reset) begin
            hold <= 1'b0;
        end else if (write_accepted & (request_addr == REG_CONTROL)) begin
            hold <= request_wdata[0];
        end
    end

    assign control_hold = hold;

    // Count events
    // A write replaces the count of its cycle.
    always @(posedge core_clk) begin
        if (core_reset) begin
            retired <= 32'd0;
        end else if (write_accepted & (request_addr == REG_RETIRED)) begin
            retired <= request_wdata;
        end else begin
            retired <= retired + {30'd0, retire_count};
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            groups <= 32'd0;
        end else if (write_accepted & (request_addr == REG_GROUPS)) begin
            groups <= request_wdata;
        end else begin
            groups <= groups + {28'd0, commit_group_count};
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            released <= 32'd0;
        end else if (write_accepted & (request_addr == REG_RELEASED)) begin
            released <= request_wdata;
        end else begin
            released <= released + {30'd0, release_count};
        end
    end

    // Capture the last precise fault
    always @(posedge core_clk) begin
        if (core_reset) begin
            fault_record <= 27'd0;
        end else if (fault_capture) begin
            fault_record <= {fault_entry, fault_cause, fault_vstart};
        end
    end

endmodule
