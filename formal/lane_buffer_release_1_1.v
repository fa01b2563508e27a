// Release 1.1 lane buffer from d8d6cfd, the reference of the lane buffer proof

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

    // Input register
    reg        input_valid;
    reg        input_shown;
    reg [33:0] input_report;

    // Skid buffer, first is older
    reg [1:0]  skid_count;
    reg [33:0] skid_first;
    reg [33:0] skid_second;

    reg        ready;

    wire input_live;
    wire push;
    wire pop;
    wire [1:0] count_next;

    // Capture the pins
    always @(posedge clk) begin
        input_report <= {pin_entry, pin_group, pin_fault, pin_element, pin_cause};
    end

    always @(posedge clk) begin
        if (reset) begin
            input_valid <= 1'b0;
            input_shown <= 1'b0;
        end else begin
            input_valid <= pin_valid;
            input_shown <= ready;
        end
    end

    // Offer the oldest report
    // The flush is left out here because the coalescer drops every report
    // that it takes in the flush cycle, and the skid empties at that edge.
    assign input_live = input_valid & input_shown;
    assign report_valid = (skid_count != 2'd0) | input_live;
    assign report = (skid_count != 2'd0) ? skid_first : input_report;

    // Park what was not taken
    assign push = input_live & ((skid_count != 2'd0) | ~report_take);
    assign pop = (skid_count != 2'd0) & report_take;
    assign count_next = skid_count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (reset | flush) begin
            skid_count <= 2'd0;
        end else begin
            skid_count <= count_next;
        end
    end

    // Gate each skid row on its load
    // The first row loads on a pop, or on a push into the empty buffer, with
    // the late report_take as the last select. The second row loads on every
    // report that arrives behind one held report, taken or not, because it is
    // read only once a second report is held.
    wire first_load;
    wire second_load;
    wire first_clk;
    wire second_clk;

    assign first_load = report_take ? (skid_count != 2'd0) : (input_live & (skid_count == 2'd0));
    assign second_load = input_live & (skid_count == 2'd1);

    vrob_clock_gate first_gate (
        .clk         (clk),
        .enable      (first_load),
        .test_enable (scan_enable),
        .gated_clk   (first_clk)
    );

    vrob_clock_gate second_gate (
        .clk         (clk),
        .enable      (second_load),
        .test_enable (scan_enable),
        .gated_clk   (second_clk)
    );

    always @(posedge first_clk) begin
        skid_first <= (skid_count == 2'd2) ? skid_second : input_report;
    end

    always @(posedge second_clk) begin
        skid_second <= input_report;
    end

    // Accept only into an empty buffer, because the report taken in the
    // cycle that ready falls must still find a place.
    always @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
        end else begin
            ready <= (count_next == 2'd0) | flush;
        end
    end

    assign pin_ready = ready;

endmodule
