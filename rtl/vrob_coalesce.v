// Completion coalescer

module vrob_coalesce (
    input  wire          clk,
    input  wire          reset,
    input  wire          flush,
    input  wire          scan_enable,

    input  wire [7:0]    report_valid,
    input  wire [271:0]  report,
    output reg  [7:0]    report_take,

    input  wire [127:0]  entry_fresh,
    input  wire [895:0]  entry_lowest,
    output wire [1:0]    fresh_clear_valid,
    output wire [13:0]   fresh_clear_entry,

    output wire [1:0]    write_valid,
    output wire [13:0]   write_entry,
    output wire [1:0]    write_whole,
    output wire [127:0]  write_done,
    output wire [127:0]  write_fault,

    output wire          record_write_enable,
    output wire          record_candidate,
    output wire [6:0]    record_write_entry,
    output wire [63:0]   record_write_data,
    output wire [5:0]    lowest_write_group
);


    // Split the lane reports
    reg [6:0]  lane_entry   [0:7];
    reg [5:0]  lane_group   [0:7];
    reg        lane_fault   [0:7];
    reg [11:0] lane_element [0:7];
    reg [7:0]  lane_cause   [0:7];

    always @* begin : split
        integer lane;

        for (lane = 0; lane < 8; lane = lane + 1) begin
            lane_entry[lane] = report[34*lane+27 +: 7];
            lane_group[lane] = report[34*lane+21 +: 6];
            lane_fault[lane] = report[34*lane+20];
            lane_element[lane] = report[34*lane+8 +: 12];
            lane_cause[lane] = report[34*lane +: 8];
        end
    end

    // Rotate the lane priority every cycle
    reg [2:0] rotation;

    always @(posedge clk) begin
        if (reset) begin
            rotation <= 3'd0;
        end else begin
            rotation <= rotation + 3'd1;
        end
    end

    // Lane k goes before lane l when it is nearer the rotation
    reg [7:0] ahead [0:7];

    always @* begin : order
        integer lane;
        integer other;

        for (lane = 0; lane < 8; lane = lane + 1) begin
            for (other = 0; other < 8; other = other + 1) begin
                ahead[lane][other] = ((other[2:0] - rotation) < (lane[2:0] - rotation));
            end
        end
    end

    // Compare every pair of lane entries
    reg [7:0] same [0:7];

    always @* begin : compare
        integer lane;
        integer other;

        for (lane = 0; lane < 8; lane = lane + 1) begin
            for (other = 0; other < 8; other = other + 1) begin
                same[lane][other] = (lane_entry[lane] == lane_entry[other]);
            end
        end
    end

    // Pick one even and one odd entry
    reg [7:0] want_even;
    reg [7:0] want_odd;
    reg [7:0] pick_even;
    reg [7:0] pick_odd;
    reg [7:0] match_even;
    reg [7:0] match_odd;

    always @* begin : pick
        integer lane;

        for (lane = 0; lane < 8; lane = lane + 1) begin
            want_even[lane] = report_valid[lane] & ~lane_entry[lane][0];
            want_odd[lane] = report_valid[lane] & lane_entry[lane][0];
        end
        for (lane = 0; lane < 8; lane = lane + 1) begin
            pick_even[lane] = want_even[lane] & ~(|(want_even & ahead[lane]));
            pick_odd[lane] = want_odd[lane] & ~(|(want_odd & ahead[lane]));
        end
        for (lane = 0; lane < 8; lane = lane + 1) begin
            match_even[lane] = want_even[lane] & (|(pick_even & same[lane]));
            match_odd[lane] = want_odd[lane] & (|(pick_odd & same[lane]));
        end
    end

    // Take at most one faulting report
    reg [7:0] fault_want;
    reg [7:0] fault_pick;

    always @* begin : fault_choice
        integer lane;

        for (lane = 0; lane < 8; lane = lane + 1) begin
            fault_want[lane] = (match_even[lane] | match_odd[lane]) & lane_fault[lane];
        end
        for (lane = 0; lane < 8; lane = lane + 1) begin
            fault_pick[lane] = fault_want[lane] & ~(|(fault_want & ahead[lane]));
        end
        for (lane = 0; lane < 8; lane = lane + 1) begin
            report_take[lane] = (match_even[lane] | match_odd[lane]) & (~lane_fault[lane] | fault_pick[lane]);
        end
    end

    // Merge the done masks of the clean reports
    reg [6:0]  even_entry;
    reg [6:0]  odd_entry;
    reg [63:0] even_done;
    reg [63:0] odd_done;
    reg [6:0]  fault_entry;
    reg [5:0]  fault_group;
    reg [11:0] fault_element;
    reg [7:0]  fault_cause;

    always @* begin : merge
        integer lane;
        integer bit_index;

        even_entry = 7'd0;
        odd_entry = 7'd0;
        even_done = 64'd0;
        odd_done = 64'd0;
        fault_entry = 7'd0;
        fault_group = 6'd0;
        fault_element = 12'd0;
        fault_cause = 8'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            even_entry = even_entry | ({7{pick_even[lane]}} & lane_entry[lane]);
            odd_entry = odd_entry | ({7{pick_odd[lane]}} & lane_entry[lane]);
            fault_entry = fault_entry | ({7{fault_pick[lane]}} & lane_entry[lane]);
            fault_group = fault_group | ({6{fault_pick[lane]}} & lane_group[lane]);
            fault_element = fault_element | ({12{fault_pick[lane]}} & lane_element[lane]);
            fault_cause = fault_cause | ({8{fault_pick[lane]}} & lane_cause[lane]);
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                if (lane_group[lane] == bit_index[5:0]) begin
                    even_done[bit_index] = even_done[bit_index] | (match_even[lane] & ~lane_fault[lane]);
                    odd_done[bit_index] = odd_done[bit_index] | (match_odd[lane] & ~lane_fault[lane]);
                end
            end
        end
    end

    // Read the fresh flags of the two picks
    wire even_valid;
    wire odd_valid;
    wire even_fresh;
    wire odd_fresh;

    assign even_valid = |pick_even;
    assign odd_valid = |pick_odd;
    reg [63:0] even_fresh_bits;
    reg [63:0] odd_fresh_bits;

    always @* begin : fresh_split
        integer bit_index;

        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
            even_fresh_bits[bit_index] = entry_fresh[2*bit_index];
            odd_fresh_bits[bit_index] = entry_fresh[2*bit_index+1];
        end
    end

    assign even_fresh = even_fresh_bits[even_entry[6:1]];
    assign odd_fresh = odd_fresh_bits[odd_entry[6:1]];

    // Clear a fresh flag in the cycle that decides the whole-row write
    assign fresh_clear_valid = {odd_valid & ~flush, even_valid & ~flush};
    assign fresh_clear_entry = {odd_entry, even_entry};

    // Write stage registers
    reg [1:0]   stage_valid;
    reg         stage_fault;
    reg [1:0]   stage_whole;
    reg [13:0]  stage_entry;
    reg [127:0] stage_done;
    reg [6:0]   stage_fault_entry;
    reg [5:0]   stage_fault_group;
    reg [11:0]  stage_fault_element;
    reg [7:0]   stage_fault_cause;

    always @(posedge clk) begin
        if (reset | flush) begin
            stage_valid <= 2'b00;
            stage_fault <= 1'b0;
        end else begin
            stage_valid <= {odd_valid, even_valid};
            stage_fault <= |fault_pick;
        end
    end

    // Gate the wide stage when no lane reports
    wire stage_clk;

    vrob_clock_gate stage_gate (
        .clk         (clk),
        .enable      (even_valid | odd_valid),
        .test_enable (scan_enable),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_whole <= {odd_fresh, even_fresh};
        stage_entry <= {odd_entry, even_entry};
        stage_done <= {odd_done, even_done};
        stage_fault_entry <= fault_entry;
        stage_fault_group <= fault_group;
        stage_fault_element <= fault_element;
        stage_fault_cause <= fault_cause;
    end

    // Decode the faulting group
    reg [63:0] fault_bits;

    always @* begin : fault_decode
        integer bit_index;

        fault_bits = 64'd0;
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
            fault_bits[bit_index] = (stage_fault_group == bit_index[5:0]);
        end
    end

    wire fault_even;
    wire fault_odd;

    assign fault_even = stage_fault & ~stage_fault_entry[0];
    assign fault_odd = stage_fault & stage_fault_entry[0];

    // Bank writes of this cycle
    assign write_valid = stage_valid & {2{~flush}};
    assign write_entry = stage_entry;
    assign write_whole = stage_whole;
    assign write_done = stage_done | {{64{fault_odd}} & fault_bits, {64{fault_even}} & fault_bits};
    assign write_fault = {{64{fault_odd}} & fault_bits, {64{fault_even}} & fault_bits};

    // Keep the record of the lowest faulting group only
    wire [6:0] lowest_now;

    assign lowest_now = entry_lowest[7*stage_fault_entry +: 7];
    assign record_write_enable = stage_fault & ~flush & ({1'b0, stage_fault_group} < lowest_now);
    assign record_candidate = stage_fault & ~flush;
    assign record_write_entry = stage_fault_entry;
    assign record_write_data = {44'd0, stage_fault_element, stage_fault_cause};
    assign lowest_write_group = stage_fault_group;

endmodule
