// Allocator with the coalescer's compare, from 6e43828, the reference of the lowest group proof
// The older pointer is taken as in the RTL since 7e0a05e, so that the two differ only in the compare.

module vrob_alloc (
    input  wire          clk,
    input  wire          reset,
    input  wire          flush,
    input  wire          scan_enable,

    input  wire          dispatch_valid,
    output reg           dispatch_ready,
    output wire [6:0]    dispatch_entry,
    input  wire [47:0]   dispatch_pc,
    input  wire [12:0]   dispatch_vl,
    input  wire [7:0]    dispatch_vtype,
    input  wire [6:0]    dispatch_groups,
    input  wire [7:0]    dispatch_dest,
    input  wire [2:0]    dispatch_class,
    input  wire [3:0]    dispatch_tag_count,
    input  wire [63:0]   dispatch_old_tags,

    input  wire          control_hold,
    input  wire          dispatch_block,
    input  wire [7:0]    head,
    input  wire [7:0]    drain,

    input  wire [1:0]    fresh_clear_valid,
    input  wire [13:0]   fresh_clear_entry,
    input  wire          lowest_write_enable,
    input  wire          lowest_candidate,
    input  wire [6:0]    lowest_write_entry,
    input  wire [5:0]    lowest_write_group,
    input  wire [3:0]    sent_valid,
    input  wire [27:0]   sent_entry,

    output reg  [7:0]    alloc_tail,
    output reg  [7:0]    occupancy,
    output wire [127:0]  entry_fresh,
    output wire [895:0]  entry_lowest,
    output wire [895:0]  entry_groups,
    output wire [383:0]  entry_class,
    output wire [1023:0] entry_dest,
    output wire [1023:0] entry_tag_zero,
    output wire [511:0]  entry_tag_count,
    output wire [127:0]  entry_tag_zero_sent,

    output wire          payload_write_enable,
    output wire [6:0]    payload_write_addr,
    output wire [63:0]   payload_low_write_data,
    output wire [63:0]   payload_high_write_data,
    output wire          old_tag_write_enable,
    output wire [6:0]    old_tag_write_addr,
    output wire [63:0]   old_tag_write_data,
    output wire [3:0]    tag_count_write_data
);

    localparam [6:0] NO_FAULT = 7'd64;

    genvar entry;

    // Move the tail at the transfer, so that dispatch_entry is ready next cycle
    reg  [7:0] tail;
    wire       accept;

    assign accept = dispatch_valid & dispatch_ready;
    assign dispatch_entry = tail[6:0];

    always @(posedge clk) begin
        if (reset) begin
            tail <= 8'd0;
        end else if (flush) begin
            tail <= head;
        end else if (accept) begin
            tail <= tail + 8'd1;
        end
    end

    // Take the older of the drain pointer and the head
    wire [7:0] head_lead;
    wire [7:0] free_pointer;
    wire [7:0] used;

    assign head_lead = head - drain;
    assign free_pointer = (head_lead[7] & (head_lead[6:0] != 7'd0)) ? head : drain;
    assign used = tail - free_pointer;

    // Offer only with an entry free after this transfer
    wire full_after;

    assign full_after = accept ? (used >= 8'd127) : (used >= 8'd128);

    always @(posedge clk) begin
        if (reset) begin
            dispatch_ready <= 1'b0;
        end else begin
            dispatch_ready <= ~control_hold & ~dispatch_block & ~flush & ~full_after;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            occupancy <= 8'd0;
        end else begin
            occupancy <= used;
        end
    end

    // Dispatch register
    reg         stage_seen;
    reg         stage_shown;
    reg  [6:0]  stage_entry;
    reg  [47:0] stage_pc;
    reg  [12:0] stage_vl;
    reg  [7:0]  stage_vtype;
    reg  [6:0]  stage_groups;
    reg  [7:0]  stage_dest;
    reg  [2:0]  stage_class;
    reg  [3:0]  stage_tag_count;
    reg  [63:0] stage_old_tags;
    wire        stage_valid;

    always @(posedge clk) begin
        if (reset) begin
            stage_seen <= 1'b0;
            stage_shown <= 1'b0;
        end else begin
            stage_seen <= dispatch_valid;
            stage_shown <= dispatch_ready;
        end
    end

    always @(posedge clk) begin
        stage_entry <= tail[6:0];
        stage_pc <= dispatch_pc;
        stage_vl <= dispatch_vl;
        stage_vtype <= dispatch_vtype;
        stage_groups <= dispatch_groups;
        stage_dest <= dispatch_dest;
        stage_class <= dispatch_class;
        stage_tag_count <= dispatch_tag_count;
        stage_old_tags <= dispatch_old_tags;
    end

    assign stage_valid = stage_seen & stage_shown & ~flush;

    // Count the written entries
    always @(posedge clk) begin
        if (reset) begin
            alloc_tail <= 8'd0;
        end else if (flush) begin
            alloc_tail <= head;
        end else if (stage_valid) begin
            alloc_tail <= alloc_tail + 8'd1;
        end
    end

    // Write the payload and old tags
    assign payload_write_enable = stage_valid;
    assign payload_write_addr = stage_entry;
    assign payload_low_write_data = {8'd0, stage_vtype, stage_pc};
    assign payload_high_write_data = {51'd0, stage_vl};
    assign old_tag_write_enable = stage_valid;
    assign old_tag_write_addr = stage_entry;
    assign old_tag_write_data = stage_old_tags;
    assign tag_count_write_data = stage_tag_count;

    // Gate the fault and release flags of eight entries unless one of their events can reach them
    // The enable takes the fault record before its compare with the lowest
    // group, because that compare is on the slowest path. The fresh flags
    // stay on the ungated clock, because their clear comes from the lane
    // pick late in the cycle.
    wire [15:0] status_clk;

    genvar block;

    generate
        for (block = 0; block < 16; block = block + 1) begin : status_block
            wire dispatched;
            wire recorded;
            wire released;

            assign dispatched = stage_valid & (stage_entry[6:3] == block);
            assign recorded = lowest_candidate & (lowest_write_entry[6:3] == block);
            assign released = (sent_valid[0] & (sent_entry[6:3] == block))
                            | (sent_valid[1] & (sent_entry[13:10] == block))
                            | (sent_valid[2] & (sent_entry[20:17] == block))
                            | (sent_valid[3] & (sent_entry[27:24] == block));

            vrob_clock_gate status_gate (
                .clk         (clk),
                .enable      (dispatched | reset | recorded | released),
                .test_enable (scan_enable),
                .gated_clk   (status_clk[block])
            );
        end
    endgenerate

    // Per-entry status
    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : status
            reg [6:0] groups;
            reg [2:0] class_code;
            reg [7:0] dest;
            reg [7:0] tag_zero;
            reg [3:0] tag_count;
            reg       fresh;
            reg [6:0] lowest;
            reg       tag_zero_sent;

            wire write;
            wire clear_fresh;
            wire lower;
            wire sent;

            assign write = stage_valid & (stage_entry == entry);
            assign clear_fresh = (fresh_clear_valid[0] & (fresh_clear_entry[6:0] == entry)) | (fresh_clear_valid[1] & (fresh_clear_entry[13:7] == entry));
            assign lower = lowest_write_enable & (lowest_write_entry == entry);
            assign sent = (sent_valid[0] & (sent_entry[6:0] == entry))
                        | (sent_valid[1] & (sent_entry[13:7] == entry))
                        | (sent_valid[2] & (sent_entry[20:14] == entry))
                        | (sent_valid[3] & (sent_entry[27:21] == entry));

            // Gate the dispatch fields of the entry
            wire entry_clk;

            vrob_clock_gate entry_gate (
                .clk         (clk),
                .enable      (write | reset),
                .test_enable (scan_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (reset) begin
                    groups <= 7'd0;
                    class_code <= 3'd0;
                    tag_count <= 4'd0;
                end else begin
                    groups <= stage_groups;
                    class_code <= stage_class;
                    tag_count <= stage_tag_count;
                end
            end

            always @(posedge entry_clk) begin
                dest <= stage_dest;
                tag_zero <= stage_old_tags[7:0];
            end

            always @(posedge clk) begin
                if (reset) begin
                    fresh <= 1'b0;
                end else if (write) begin
                    fresh <= 1'b1;
                end else if (clear_fresh) begin
                    fresh <= 1'b0;
                end
            end

            always @(posedge status_clk[entry / 8]) begin
                if (reset) begin
                    lowest <= NO_FAULT;
                    tag_zero_sent <= 1'b0;
                end else if (write) begin
                    lowest <= NO_FAULT;
                    tag_zero_sent <= 1'b0;
                end else begin
                    if (lower) begin
                        lowest <= {1'b0, lowest_write_group};
                    end
                    if (sent) begin
                        tag_zero_sent <= 1'b1;
                    end
                end
            end

            assign entry_fresh[entry] = fresh;
            assign entry_lowest[7*entry +: 7] = lowest;
            assign entry_groups[7*entry +: 7] = groups;
            assign entry_class[3*entry +: 3] = class_code;
            assign entry_dest[8*entry +: 8] = dest;
            assign entry_tag_zero[8*entry +: 8] = tag_zero;
            assign entry_tag_count[4*entry +: 4] = tag_count;
            assign entry_tag_zero_sent[entry] = tag_zero_sent;
        end
    endgenerate

endmodule
