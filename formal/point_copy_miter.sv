// Commit point copy miter

module point_copy_miter #(
    parameter WINDOW_DEPTH = 4
) (
    input wire                       clk,
    input wire                       reset,
    input wire                       flush,
    input wire [WINDOW_DEPTH-1:0]    slot_loaded,
    input wire [64*WINDOW_DEPTH-1:0] slot_done,
    input wire [64*WINDOW_DEPTH-1:0] slot_fault,
    input wire [7*WINDOW_DEPTH-1:0]  slot_groups,
    input wire [3*WINDOW_DEPTH-1:0]  slot_class,
    input wire [8*WINDOW_DEPTH-1:0]  slot_dest,
    input wire                       count_zero,
    input wire                       room_one,
    input wire                       room_two
);

    // Commit unit before the copies
    wire [7:0]              reference_head;
    wire [WINDOW_DEPTH-1:0] reference_retire;
    wire [1:0]              reference_increment;
    wire                    reference_stop;
    wire                    reference_group_zero;
    wire [2:0]              reference_stop_class;
    wire [1:0]              reference_commit_valid;
    wire [13:0]             reference_commit_entry;
    wire [15:0]             reference_commit_dest;
    wire [5:0]              reference_commit_class;
    wire [1:0]              reference_retired;
    wire [3:0]              reference_groups;
    wire [WINDOW_DEPTH-1:0] reference_select;
    wire [6:0]              reference_point;
    wire [7:0]              reference_head_taken;
    wire [7:0]              reference_next_taken;

    vrob_commit_before_copies reference (
        .clk                   (clk),
        .reset                 (reset),
        .flush                 (flush),
        .slot_loaded           (slot_loaded),
        .slot_done             (slot_done),
        .slot_fault            (slot_fault),
        .slot_groups           (slot_groups),
        .slot_class            (slot_class),
        .slot_dest             (slot_dest),
        .count_zero            (count_zero),
        .room_one              (room_one),
        .room_two              (room_two),
        .head                  (reference_head),
        .slot_retire           (reference_retire),
        .store_count_increment (reference_increment),
        .stop                  (reference_stop),
        .stop_group_zero       (reference_group_zero),
        .stop_class            (reference_stop_class),
        .commit_valid          (reference_commit_valid),
        .commit_entry          (reference_commit_entry),
        .commit_dest           (reference_commit_dest),
        .commit_class          (reference_commit_class),
        .retired_count         (reference_retired),
        .committed_groups      (reference_groups),
        .head_select           (reference_select),
        .head_point            (reference_point),
        .head_taken            (reference_head_taken),
        .next_taken            (reference_next_taken)
    );

    // Commit unit under proof
    wire [7:0]                design_head;
    wire [WINDOW_DEPTH-1:0]   design_retire;
    wire [1:0]                design_increment;
    wire                      design_stop;
    wire                      design_group_zero;
    wire [2:0]                design_stop_class;
    wire [1:0]                design_commit_valid;
    wire [13:0]               design_commit_entry;
    wire [15:0]               design_commit_dest;
    wire [5:0]                design_commit_class;
    wire [1:0]                design_retired;
    wire [3:0]                design_groups;
    wire [WINDOW_DEPTH-1:0]   design_select;
    wire [6:0]                design_point;
    wire [7:0]                design_head_taken;
    wire [7:0]                design_next_taken;
    wire [7*WINDOW_DEPTH-1:0] slot_point;

    vrob_commit design (
        .clk                   (clk),
        .reset                 (reset),
        .flush                 (flush),
        .slot_loaded           (slot_loaded),
        .slot_done             (slot_done),
        .slot_fault            (slot_fault),
        .slot_groups           (slot_groups),
        .slot_class            (slot_class),
        .slot_dest             (slot_dest),
        .count_zero            (count_zero),
        .room_one              (room_one),
        .room_two              (room_two),
        .head                  (design_head),
        .slot_retire           (design_retire),
        .store_count_increment (design_increment),
        .stop                  (design_stop),
        .stop_group_zero       (design_group_zero),
        .stop_class            (design_stop_class),
        .commit_valid          (design_commit_valid),
        .commit_entry          (design_commit_entry),
        .commit_dest           (design_commit_dest),
        .commit_class          (design_commit_class),
        .retired_count         (design_retired),
        .committed_groups      (design_groups),
        .head_select           (design_select),
        .head_point            (design_point),
        .head_taken            (design_head_taken),
        .next_taken            (design_next_taken),
        .slot_point            (slot_point)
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

    // Check every copy against head_point
    always @* begin : copies
        integer slot;

        if (reset_seen) begin
            for (slot = 0; slot < WINDOW_DEPTH; slot = slot + 1) begin
                assert (slot_point[7*slot +: 7] == design_point);
            end
        end
    end

    // Compare the outputs
    // The registers without a reset (commit_entry, commit_dest, commit_class,
    // stop_group_zero and stop_class) are not compared in the cycle after a
    // reset edge, because they still show the state before the reset.
    always @* begin
        if (reset_seen) begin
            assert (design_head == reference_head);
            assert (design_retire == reference_retire);
            assert (design_increment == reference_increment);
            assert (design_stop == reference_stop);
            assert (design_commit_valid == reference_commit_valid);
            assert (design_retired == reference_retired);
            assert (design_groups == reference_groups);
            assert (design_select == reference_select);
            assert (design_point == reference_point);
            assert (design_head_taken == reference_head_taken);
            assert (design_next_taken == reference_next_taken);
            if (!reset_last) begin
                assert (design_group_zero == reference_group_zero);
                assert (design_stop_class == reference_stop_class);
                assert (design_commit_entry == reference_commit_entry);
                assert (design_commit_dest == reference_commit_dest);
                assert (design_commit_class == reference_commit_class);
            end
        end
    end

    // Reach a partial commit, a retirement with a nonzero point and a stop
    reg partial_seen = 1'b0;

    always @(posedge clk) begin
        if (reset_seen & ~reset & (design_point != 7'd0)) begin
            partial_seen <= 1'b1;
        end
    end

    always @* begin
        if (reset_seen) begin
            cover (design_point > 7'd8);
            cover (partial_seen & (design_retired == 2'd2));
            cover (design_stop & (design_point != 7'd0));
        end
    end

endmodule
