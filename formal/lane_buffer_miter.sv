// Lane buffer miter

module lane_buffer_miter (
    input wire        clk,
    input wire        reset,
    input wire        flush,
    input wire        scan_enable,
    input wire        pin_valid,
    input wire [33:0] pin,
    input wire        report_take
);

    // Run the clock at every second solver step
    // The inputs change only while the clock is low, as from flops on the
    // same clock, and scan_enable stays low because shift is not function.
    reg settled = 1'b0;

    always @($global_clock) begin
        settled <= 1'b1;
    end

    always @($global_clock) begin
        if (settled) begin
            assume (clk != $past(clk));
            if (clk) begin
                assume ($stable({reset, flush, pin_valid, pin, report_take}));
            end
        end
    end

    always @* begin
        assume (!scan_enable);
    end

    // Release 1.1 buffer
    wire        reference_ready;
    wire        reference_valid;
    wire [33:0] reference_report;
    wire [1:0]  skid_count;
    wire        input_valid;
    wire        input_shown;
    wire [33:0] input_report;
    wire [33:0] skid_second;

    vrob_lane_buffer_release_1_1 reference (
        .clk          (clk),
        .reset        (reset),
        .flush        (flush),
        .scan_enable  (scan_enable),
        .pin_valid    (pin_valid),
        .pin_ready    (reference_ready),
        .pin_entry    (pin[33:27]),
        .pin_group    (pin[26:21]),
        .pin_fault    (pin[20]),
        .pin_element  (pin[19:8]),
        .pin_cause    (pin[7:0]),
        .report_valid (reference_valid),
        .report       (reference_report),
        .report_take  (report_take),
        .skid_count   (skid_count),
        .input_valid  (input_valid),
        .input_shown  (input_shown),
        .input_report (input_report),
        .skid_second  (skid_second)
    );

    // Buffer under proof
    wire        design_ready;
    wire        design_valid;
    wire [33:0] design_report;
    wire        offer_valid;
    wire        behind_valid;
    wire [33:0] behind;

    vrob_lane_buffer design (
        .clk          (clk),
        .reset        (reset),
        .flush        (flush),
        .scan_enable  (scan_enable),
        .pin_valid    (pin_valid),
        .pin_ready    (design_ready),
        .pin_entry    (pin[33:27]),
        .pin_group    (pin[26:21]),
        .pin_fault    (pin[20]),
        .pin_element  (pin[19:8]),
        .pin_cause    (pin[7:0]),
        .report_valid (design_valid),
        .report       (design_report),
        .report_take  (report_take),
        .offer_valid  (offer_valid),
        .behind_valid (behind_valid),
        .behind       (behind)
    );

    // Start from a reset
    reg reset_seen = 1'b0;
    reg reset_last = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
        reset_last <= reset;
    end

    always @* begin
        if (!reset_seen) begin
            assume (reset);
        end
    end

    // Compare the outputs
    // The report is not compared in the cycle after a reset edge, where both
    // buffers show report_valid low. The new offer register then still holds
    // what the cycle before the reset left in it, while release 1.1 shows the
    // pins of the reset cycle.
    always @* begin
        if (reset_seen) begin
            assert (design_ready == reference_ready);
            assert (design_valid == reference_valid);
            if (!reset_last) begin
                assert (design_report == reference_report);
            end
        end
    end

    // Match the held reports
    // These make the equality inductive, because a stalled take can keep
    // every output steady for any number of cycles.
    wire [1:0]  reference_held;
    wire [1:0]  design_held;
    wire [33:0] reference_second;

    assign reference_held = skid_count + {1'b0, input_valid & input_shown};
    assign design_held = {1'b0, offer_valid} + {1'b0, behind_valid};
    assign reference_second = (skid_count == 2'd2) ? skid_second : input_report;

    always @* begin
        if (reset_seen) begin
            assert (skid_count != 2'd3);
            assert (reference_held == design_held);
            assert (offer_valid | ~behind_valid);
            if (behind_valid) begin
                assert (behind == reference_second);
            end
            if (reference_ready) begin
                assert (skid_count == 2'd0);
            end
        end
    end

    // Reach two held reports, a take from the second row and a flush of both
    // These show that the assumptions leave the gated rows in use.
    reg second_taken = 1'b0;

    always @(posedge clk) begin
        if (reset_seen & behind_valid & report_take & ~flush & ~reset) begin
            second_taken <= 1'b1;
        end
    end

    always @* begin
        if (reset_seen) begin
            cover (behind_valid & ~reset_last);
            cover (second_taken & design_valid & design_ready);
            cover (behind_valid & flush & ~reset);
        end
    end

endmodule
