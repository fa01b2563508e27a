// Lowest group miter

module lowest_miter (
    input wire         clk,
    input wire         reset,
    input wire         flush,
    input wire         scan_enable,
    input wire         dispatch_valid,
    input wire [47:0]  dispatch_pc,
    input wire [12:0]  dispatch_vl,
    input wire [7:0]   dispatch_vtype,
    input wire [6:0]   dispatch_groups,
    input wire [7:0]   dispatch_dest,
    input wire [2:0]   dispatch_class,
    input wire [3:0]   dispatch_tag_count,
    input wire [63:0]  dispatch_old_tags,
    input wire         control_hold,
    input wire         dispatch_block,
    input wire [7:0]   head,
    input wire [7:0]   drain,
    input wire [1:0]   fresh_clear_valid,
    input wire [13:0]  fresh_clear_entry,
    input wire         lowest_candidate,
    input wire [6:0]   lowest_write_entry,
    input wire [5:0]   lowest_write_group,
    input wire [3:0]   sent_valid,
    input wire [27:0]  sent_entry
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
                assume ($stable({reset, flush, dispatch_valid, dispatch_pc, dispatch_vl, dispatch_vtype,
                                 dispatch_groups, dispatch_dest, dispatch_class, dispatch_tag_count,
                                 dispatch_old_tags, control_hold, dispatch_block, head, drain,
                                 fresh_clear_valid, fresh_clear_entry, lowest_candidate,
                                 lowest_write_entry, lowest_write_group, sent_valid, sent_entry}));
            end
        end
    end

    always @* begin
        assume (!scan_enable);
    end

    // Take the coalescer's compare on the reference's own lowest groups
    wire [895:0] reference_lowest;
    wire         record_write_enable;

    assign record_write_enable = lowest_candidate
                               & ({1'b0, lowest_write_group} < reference_lowest[7*lowest_write_entry +: 7]);

    // Allocator with the central compare
    wire          reference_ready;
    wire [6:0]    reference_entry;
    wire [7:0]    reference_alloc_tail;
    wire [7:0]    reference_occupancy;
    wire [127:0]  reference_fresh;
    wire [895:0]  reference_groups;
    wire [383:0]  reference_class;
    wire [1023:0] reference_dest;
    wire [1023:0] reference_tag_zero;
    wire [511:0]  reference_tag_count;
    wire [127:0]  reference_tag_zero_sent;
    wire          reference_payload_enable;
    wire [6:0]    reference_payload_addr;
    wire [63:0]   reference_payload_low;
    wire [63:0]   reference_payload_high;
    wire          reference_old_tag_enable;
    wire [6:0]    reference_old_tag_addr;
    wire [63:0]   reference_old_tag_data;
    wire [3:0]    reference_tag_count_data;
    wire [7:0]    reference_tail;
    wire          reference_stage_seen;
    wire          reference_stage_shown;
    wire [6:0]    reference_stage_groups;
    wire [2:0]    reference_stage_class;
    wire [7:0]    reference_stage_dest;

    vrob_alloc_central_compare reference (
        .clk                     (clk),
        .reset                   (reset),
        .flush                   (flush),
        .scan_enable             (scan_enable),
        .dispatch_valid          (dispatch_valid),
        .dispatch_ready          (reference_ready),
        .dispatch_entry          (reference_entry),
        .dispatch_pc             (dispatch_pc),
        .dispatch_vl             (dispatch_vl),
        .dispatch_vtype          (dispatch_vtype),
        .dispatch_groups         (dispatch_groups),
        .dispatch_dest           (dispatch_dest),
        .dispatch_class          (dispatch_class),
        .dispatch_tag_count      (dispatch_tag_count),
        .dispatch_old_tags       (dispatch_old_tags),
        .control_hold            (control_hold),
        .dispatch_block          (dispatch_block),
        .head                    (head),
        .drain                   (drain),
        .fresh_clear_valid       (fresh_clear_valid),
        .fresh_clear_entry       (fresh_clear_entry),
        .lowest_write_enable     (record_write_enable),
        .lowest_candidate        (lowest_candidate),
        .lowest_write_entry      (lowest_write_entry),
        .lowest_write_group      (lowest_write_group),
        .sent_valid              (sent_valid),
        .sent_entry              (sent_entry),
        .alloc_tail              (reference_alloc_tail),
        .occupancy               (reference_occupancy),
        .entry_fresh             (reference_fresh),
        .entry_lowest            (reference_lowest),
        .entry_groups            (reference_groups),
        .entry_class             (reference_class),
        .entry_dest              (reference_dest),
        .entry_tag_zero          (reference_tag_zero),
        .entry_tag_count         (reference_tag_count),
        .entry_tag_zero_sent     (reference_tag_zero_sent),
        .payload_write_enable    (reference_payload_enable),
        .payload_write_addr      (reference_payload_addr),
        .payload_low_write_data  (reference_payload_low),
        .payload_high_write_data (reference_payload_high),
        .old_tag_write_enable    (reference_old_tag_enable),
        .old_tag_write_addr      (reference_old_tag_addr),
        .old_tag_write_data      (reference_old_tag_data),
        .tag_count_write_data    (reference_tag_count_data),
        .tail                    (reference_tail),
        .stage_seen              (reference_stage_seen),
        .stage_shown             (reference_stage_shown),
        .stage_groups            (reference_stage_groups),
        .stage_class             (reference_stage_class),
        .stage_dest              (reference_stage_dest)
    );

    // Allocator under proof
    wire          design_ready;
    wire [6:0]    design_entry;
    wire [7:0]    design_alloc_tail;
    wire [7:0]    design_occupancy;
    wire [127:0]  design_fresh;
    wire [895:0]  design_lowest;
    wire [895:0]  design_groups;
    wire [383:0]  design_class;
    wire [1023:0] design_dest;
    wire [1023:0] design_tag_zero;
    wire [511:0]  design_tag_count;
    wire [127:0]  design_tag_zero_sent;
    wire          design_payload_enable;
    wire [6:0]    design_payload_addr;
    wire [63:0]   design_payload_low;
    wire [63:0]   design_payload_high;
    wire          design_old_tag_enable;
    wire [6:0]    design_old_tag_addr;
    wire [63:0]   design_old_tag_data;
    wire [3:0]    design_tag_count_data;
    wire [7:0]    design_tail;
    wire          design_stage_seen;
    wire          design_stage_shown;
    wire [6:0]    design_stage_groups;
    wire [2:0]    design_stage_class;
    wire [7:0]    design_stage_dest;

    vrob_alloc design (
        .clk                     (clk),
        .reset                   (reset),
        .flush                   (flush),
        .scan_enable             (scan_enable),
        .dispatch_valid          (dispatch_valid),
        .dispatch_ready          (design_ready),
        .dispatch_entry          (design_entry),
        .dispatch_pc             (dispatch_pc),
        .dispatch_vl             (dispatch_vl),
        .dispatch_vtype          (dispatch_vtype),
        .dispatch_groups         (dispatch_groups),
        .dispatch_dest           (dispatch_dest),
        .dispatch_class          (dispatch_class),
        .dispatch_tag_count      (dispatch_tag_count),
        .dispatch_old_tags       (dispatch_old_tags),
        .control_hold            (control_hold),
        .dispatch_block          (dispatch_block),
        .head                    (head),
        .drain                   (drain),
        .fresh_clear_valid       (fresh_clear_valid),
        .fresh_clear_entry       (fresh_clear_entry),
        .lowest_candidate        (lowest_candidate),
        .lowest_write_entry      (lowest_write_entry),
        .lowest_write_group      (lowest_write_group),
        .sent_valid              (sent_valid),
        .sent_entry              (sent_entry),
        .alloc_tail              (design_alloc_tail),
        .occupancy               (design_occupancy),
        .entry_fresh             (design_fresh),
        .entry_lowest            (design_lowest),
        .entry_groups            (design_groups),
        .entry_class             (design_class),
        .entry_dest              (design_dest),
        .entry_tag_zero          (design_tag_zero),
        .entry_tag_count         (design_tag_count),
        .entry_tag_zero_sent     (design_tag_zero_sent),
        .payload_write_enable    (design_payload_enable),
        .payload_write_addr      (design_payload_addr),
        .payload_low_write_data  (design_payload_low),
        .payload_high_write_data (design_payload_high),
        .old_tag_write_enable    (design_old_tag_enable),
        .old_tag_write_addr      (design_old_tag_addr),
        .old_tag_write_data      (design_old_tag_data),
        .tag_count_write_data    (design_tag_count_data),
        .tail                    (design_tail),
        .stage_seen              (design_stage_seen),
        .stage_shown             (design_stage_shown),
        .stage_groups            (design_stage_groups),
        .stage_class             (design_stage_class),
        .stage_dest              (design_stage_dest)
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

    // Mark the entries whose dest and tag 0 came from the pins
    // Those two fields have no reset. An entry loads them from the dispatch
    // register at a reset edge or a write, and that register holds pin values
    // only after the first clock edge.
    reg [127:0] fields_known = 128'd0;

    always @(posedge clk) begin : known
        integer entry;

        for (entry = 0; entry < 128; entry = entry + 1) begin
            if (reset_seen & (reset | (design_payload_enable & (design_payload_addr == entry)))) begin
                fields_known[entry] <= 1'b1;
            end
        end
    end

    // Compare the lowest groups and every output
    // The write address is not compared in the cycle after a reset edge
    // without a write, because it still shows the tail from before the reset.
    always @* begin : compare
        integer entry;

        if (reset_seen) begin
            assert (design_lowest == reference_lowest);
            assert (design_ready == reference_ready);
            assert (design_entry == reference_entry);
            assert (design_alloc_tail == reference_alloc_tail);
            assert (design_occupancy == reference_occupancy);
            assert (design_fresh == reference_fresh);
            assert (design_groups == reference_groups);
            assert (design_class == reference_class);
            assert (design_tag_count == reference_tag_count);
            assert (design_tag_zero_sent == reference_tag_zero_sent);
            assert (design_payload_enable == reference_payload_enable);
            if (!reset_last | design_payload_enable) begin
                assert (design_payload_addr == reference_payload_addr);
                assert (design_old_tag_addr == reference_old_tag_addr);
            end
            assert (design_payload_low == reference_payload_low);
            assert (design_payload_high == reference_payload_high);
            assert (design_old_tag_enable == reference_old_tag_enable);
            assert (design_old_tag_data == reference_old_tag_data);
            assert (design_tag_count_data == reference_tag_count_data);
            assert (design_tail == reference_tail);
            assert (design_stage_seen == reference_stage_seen);
            assert (design_stage_shown == reference_stage_shown);
            assert (design_stage_groups == reference_stage_groups);
            assert (design_stage_class == reference_stage_class);
            assert (design_stage_dest == reference_stage_dest);
            for (entry = 0; entry < 128; entry = entry + 1) begin
                if (fields_known[entry]) begin
                    assert (design_dest[8*entry +: 8] == reference_dest[8*entry +: 8]);
                    assert (design_tag_zero[8*entry +: 8] == reference_tag_zero[8*entry +: 8]);
                end
            end
        end
    end

    // Reach a lower group after a higher one in the same entry
    reg [6:0] recorded_entry = 7'd0;
    reg       recorded = 1'b0;

    always @(posedge clk) begin
        if (reset_seen & ~reset & ~flush & lowest_candidate & (design_lowest[7*lowest_write_entry +: 7] == 7'd64)) begin
            recorded <= 1'b1;
            recorded_entry <= lowest_write_entry;
        end
    end

    always @* begin
        if (reset_seen) begin
            cover (recorded & (design_lowest[7*recorded_entry +: 7] < 7'd64)
                   & lowest_candidate & (lowest_write_entry == recorded_entry)
                   & ({1'b0, lowest_write_group} < design_lowest[7*recorded_entry +: 7]));
        end
    end

endmodule
