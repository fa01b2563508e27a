// Lane input and skid buffer

module vrob_lane_buffer (
    input  wire        clk,
    input  wire        reset,
    input  wire        flush,
    input  wire        scan_enable,

    input  wire        pin_valid,
    output wire        pin_ready,
    input  wire [6:0]  pin_entry,
    input  wire [5:0]  pin_group,
    input  wire        pin_fault,
    input  wire [11:0] pin_element,
    input  wire [7:0]  pin_cause,

    output wire        report_valid,
    output wire [33:0] report,
    input  wire        report_take
);

    // Oldest report and the one behind it
    // Ready falls as soon as one report is held past its first cycle, so at
    // most two accepted reports are ever waiting, and the oldest always sits
    // in its own register with nothing between it and the coalescer.
    reg        offer_valid;
    reg [33:0] offer;
    reg        behind_valid;
    reg [33:0] behind;

    reg        ready;

    wire [33:0] pin_report;
    wire        arrival;

    assign pin_report = {pin_entry, pin_group, pin_fault, pin_element, pin_cause};
    assign arrival = pin_valid & ready;

    assign report_valid = offer_valid;
    assign report = offer;

    // Keep the offer unless it is taken or flushed
    // The late report_take is the last select, so the coalescer's pick
    // reaches only this multiplexer.
    wire        offer_held;
    wire [33:0] offer_refill;

    assign offer_held = offer_valid & ~flush;
    assign offer_refill = (behind_valid & ~flush) ? behind : pin_report;

    always @(posedge clk) begin
        offer <= (offer_held & ~report_take) ? offer : offer_refill;
    end

    // Load the second row from the pins while it is free
    // Its gate opens on flops alone, and a load that no valid bit follows is
    // never read.
    wire behind_load;
    wire behind_clk;

    assign behind_load = offer_valid & ~behind_valid;

    vrob_clock_gate behind_gate (
        .clk         (clk),
        .enable      (behind_load),
        .test_enable (scan_enable),
        .gated_clk   (behind_clk)
    );

    always @(posedge behind_clk) begin
        behind <= pin_report;
    end

    // Track the two valid bits
    // A report that arrives in the flush cycle is kept, because the lane
    // sent it after the flush.
    always @(posedge clk) begin
        if (reset) begin
            offer_valid <= 1'b0;
            behind_valid <= 1'b0;
        end else if (flush) begin
            offer_valid <= arrival;
            behind_valid <= 1'b0;
        end else begin
            offer_valid <= arrival | (report_take ? behind_valid : offer_valid);
            behind_valid <= ~report_take & (behind_valid | (offer_valid & arrival));
        end
    end

    // Accept only when nothing is held after this cycle, because the report
    // taken in the cycle that ready falls must still find a place.
    always @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
        end else begin
            ready <= flush | (~behind_valid & (~offer_valid | report_take));
        end
    end

    assign pin_ready = ready;

endmodule
