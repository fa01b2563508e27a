// Precise fault merge

module vrob_precise (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_enable,

    input  wire [7:0]  head,
    input  wire        stop,
    input  wire        stop_group_zero,
    input  wire [2:0]  stop_class,
    input  wire        count_zero,
    input  wire        room_one,

    output wire        read_enable,
    output wire [6:0]  read_addr,
    input  wire [63:0] record_read_data,
    input  wire [63:0] payload_low_read_data,
    input  wire [63:0] payload_high_read_data,

    input  wire        scalar_flush,
    output reg         scalar_valid,
    output reg  [6:0]  scalar_entry,
    output reg  [47:0] scalar_pc,
    output reg  [12:0] scalar_vl,
    output reg  [7:0]  scalar_vtype,
    output reg  [11:0] scalar_vstart,
    output reg  [7:0]  scalar_cause,

    output reg         flush,
    output wire        fault_increment,
    output reg         fault_capture,
    output wire        dispatch_block
);

    localparam [2:0] CLASS_STORE = 3'd2;
    localparam [2:0] CLASS_ORDERED = 3'd3;

    // Read the head's record and payload every cycle
    assign read_enable = 1'b1;
    assign read_addr = head[6:0];

    // Wait a cycle after the stop, so that the read follows the record write
    reg stop_seen;

    always @(posedge clk) begin
        if (reset | flush) begin
            stop_seen <= 1'b0;
        end else begin
            stop_seen <= stop;
        end
    end

    // A store faulting in group 0 above element 0 is counted now
    wire [11:0] vstart;
    wire        counted;
    wire        count_ready;
    wire        present;

    assign vstart = record_read_data[19:8];
    assign counted = ((stop_class == CLASS_STORE) | (stop_class == CLASS_ORDERED)) & stop_group_zero & (vstart != 12'd0);
    assign count_ready = ~counted | ((stop_class == CLASS_ORDERED) ? count_zero : room_one);
    assign present = stop & stop_seen & ~scalar_valid & ~flush & count_ready;
    assign fault_increment = present & counted;

    // Hold the report until the flush
    // The flush pin clears scalar_valid directly, because it must fall in
    // the cycle after the flush.
    always @(posedge clk) begin
        if (reset) begin
            scalar_valid <= 1'b0;
            fault_capture <= 1'b0;
        end else begin
            scalar_valid <= (scalar_valid & ~scalar_flush) | present;
            fault_capture <= present;
        end
    end

    // Gate the report fields on the capture
    wire report_clk;

    vrob_clock_gate report_gate (
        .clk         (clk),
        .enable      (present),
        .test_enable (scan_enable),
        .gated_clk   (report_clk)
    );

    always @(posedge report_clk) begin
        scalar_entry <= head[6:0];
        scalar_pc <= payload_low_read_data[47:0];
        scalar_vtype <= payload_low_read_data[55:48];
        scalar_vl <= payload_high_read_data[12:0];
        scalar_vstart <= vstart;
        scalar_cause <= record_read_data[7:0];
    end

    // Register the flush
    reg flush_last;

    always @(posedge clk) begin
        if (reset) begin
            flush <= 1'b0;
            flush_last <= 1'b0;
        end else begin
            flush <= scalar_flush & scalar_valid;
            flush_last <= flush;
        end
    end

    // Hold dispatch from the report until the flush has cleared the pipeline
    assign dispatch_block = present | scalar_valid | flush | flush_last;

endmodule
