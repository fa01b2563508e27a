// Old tag release

module vrob_release #(
    parameter WINDOW_DEPTH = 8,
    parameter SLOT_BITS = 3
) (
    input  wire                    clk,
    input  wire                    reset,

    input  wire [7:0]              head,
    input  wire [WINDOW_DEPTH-1:0] release_prefix,
    input  wire [1:0]              report_release,
    input  wire [13:0]             report_release_entry,

    input  wire [1023:0]           entry_tag_zero,
    input  wire [511:0]            entry_tag_count,
    input  wire [127:0]            entry_tag_zero_sent,
    input  wire                    entry_write_valid,
    input  wire [6:0]              entry_write_entry,
    input  wire [7:0]              entry_write_tag,
    input  wire [3:0]              entry_write_count,
    output wire [3:0]              sent_valid,
    output wire [27:0]             sent_entry,

    output wire                    old_tag_read_enable,
    output wire [6:0]              old_tag_read_addr,
    input  wire [63:0]             old_tag_read_data,

    output reg  [7:0]              drain,
    output reg  [1:0]              release_valid,
    output reg  [15:0]             release_tag,
    output reg  [1:0]              released_count
);

    localparam [7:0] DEPTH = WINDOW_DEPTH;

    genvar pair;

    // Split the per-entry state by parity, since every read knows its parity
    wire [511:0] even_tag_zero;
    wire [511:0] odd_tag_zero;
    wire [255:0] even_tag_count;
    wire [255:0] odd_tag_count;
    wire [63:0]  even_sent;
    wire [63:0]  odd_sent;

    generate
        for (pair = 0; pair < 64; pair = pair + 1) begin : split
            assign even_tag_zero[8*pair +: 8] = entry_tag_zero[16*pair +: 8];
            assign odd_tag_zero[8*pair +: 8] = entry_tag_zero[16*pair+8 +: 8];
            assign even_tag_count[4*pair +: 4] = entry_tag_count[8*pair +: 4];
            assign odd_tag_count[4*pair +: 4] = entry_tag_count[8*pair+4 +: 4];
            assign even_sent[pair] = entry_tag_zero_sent[2*pair];
            assign odd_sent[pair] = entry_tag_zero_sent[2*pair+1];
        end
    endgenerate

    // Register the releasable prefix and the report-made entries
    reg [WINDOW_DEPTH-1:0] prefix;
    reg [7:0]              drain_offset;
    reg [7:0]              drain_offset_next;
    reg [1:0]              fast_valid;
    reg [13:0]             fast_entry;
    reg [15:0]             fast_tag;

    wire [6:0] report_even;
    wire [6:0] report_odd;

    assign report_even = report_release_entry[6:0];
    assign report_odd = report_release_entry[13:7];

    always @(posedge clk) begin
        if (reset) begin
            prefix <= {WINDOW_DEPTH{1'b0}};
            fast_valid <= 2'b00;
        end else begin
            prefix <= release_prefix;
            fast_valid[0] <= report_release[0] & (even_tag_count[4*report_even[6:1] +: 4] != 4'd0);
            fast_valid[1] <= report_release[1] & (odd_tag_count[4*report_odd[6:1] +: 4] != 4'd0);
        end
    end

    always @(posedge clk) begin
        fast_entry <= report_release_entry;
        fast_tag <= {odd_tag_zero[8*report_odd[6:1] +: 8], even_tag_zero[8*report_even[6:1] +: 8]};
    end

    // Entries at the drain pointer
    wire [6:0] first_entry;
    wire [6:0] second_entry;
    wire [6:0] third_entry;
    wire [6:0] fourth_entry;
    wire [7:0] first_offset;
    wire [7:0] second_offset;
    wire       first_releasable;
    wire       second_releasable;

    assign first_entry = drain[6:0];
    assign second_entry = drain[6:0] + 7'd1;
    assign third_entry = drain[6:0] + 7'd2;
    assign fourth_entry = drain[6:0] + 7'd3;
    assign first_offset = drain_offset;
    assign second_offset = drain_offset_next;
    assign first_releasable = first_offset[7] | ((first_offset < DEPTH) & prefix[first_entry[SLOT_BITS-1:0]]);
    assign second_releasable = second_offset[7] | ((second_offset < DEPTH) & prefix[second_entry[SLOT_BITS-1:0]]);

    // Tag fields of the two entries at the pointer, held in flops
    // The drain decision starts from these copies and not from the per-entry
    // multiplexers, whose select would need a deep buffer tree. The copies
    // follow every write of the per-entry fields, so they always equal them.
    reg  [3:0] first_count;
    reg  [7:0] first_tag;
    reg        first_was_sent;
    reg  [3:0] second_count;
    reg  [7:0] second_tag;
    reg        second_was_sent;
    wire       first_sent;
    wire       second_sent;

    assign first_sent = first_was_sent | (fast_valid[0] & (fast_entry[6:0] == first_entry)) | (fast_valid[1] & (fast_entry[13:7] == first_entry));
    assign second_sent = second_was_sent | (fast_valid[0] & (fast_entry[6:0] == second_entry)) | (fast_valid[1] & (fast_entry[13:7] == second_entry));

    // Read the two entries after them, one from each parity
    reg  [5:0] even_row;
    reg  [5:0] odd_row;
    wire [3:0] even_count;
    wire [7:0] even_tag;
    wire       even_was_sent;
    wire [3:0] odd_count;
    wire [7:0] odd_tag;
    wire       odd_was_sent;

    assign even_count = even_tag_count[4*even_row +: 4];
    assign even_tag = even_tag_zero[8*even_row +: 8];
    assign even_was_sent = even_sent[even_row];
    assign odd_count = odd_tag_count[4*odd_row +: 4];
    assign odd_tag = odd_tag_zero[8*odd_row +: 8];
    assign odd_was_sent = odd_sent[odd_row];

    wire [3:0] third_count;
    wire [7:0] third_tag;
    wire       third_was_sent;
    wire [3:0] fourth_count;
    wire [7:0] fourth_tag;
    wire       fourth_was_sent;

    assign third_count = drain[0] ? odd_count : even_count;
    assign third_tag = drain[0] ? odd_tag : even_tag;
    assign third_was_sent = drain[0] ? odd_was_sent : even_was_sent;
    assign fourth_count = drain[0] ? even_count : odd_count;
    assign fourth_tag = drain[0] ? even_tag : odd_tag;
    assign fourth_was_sent = drain[0] ? even_was_sent : odd_was_sent;

    // Slots left after the report-made entries
    wire [1:0] free_slots;

    assign free_slots = 2'd2 - {1'b0, fast_valid[0]} - {1'b0, fast_valid[1]};

    // Drain the first entry: tag 0, then tags from the old-tag row
    reg  [2:0] next_tag;
    wire       first_zero;
    wire [3:0] first_rest;
    wire [1:0] after_zero;
    wire [1:0] first_row_tags;
    wire       first_done;
    wire [1:0] after_first;

    assign first_zero = first_releasable & (first_count != 4'd0) & ~first_sent & (free_slots != 2'd0);
    assign first_rest = (first_count > {1'b0, next_tag}) ? (first_count - {1'b0, next_tag}) : 4'd0;
    assign after_zero = free_slots - {1'b0, first_zero};
    assign first_row_tags = ~first_releasable ? 2'd0 : (first_rest < {2'b00, after_zero}) ? first_rest[1:0] : after_zero;
    assign first_done = first_releasable & ((first_count == 4'd0) | first_sent | first_zero) & (first_rest <= {2'b00, after_zero});
    assign after_first = after_zero - first_row_tags;

    // Step to the second entry when the first is done
    wire second_zero;
    wire second_done;

    assign second_zero = first_done & second_releasable & (second_count != 4'd0) & ~second_sent & (after_first != 2'd0);
    assign second_done = first_done & second_releasable & (second_count <= 4'd1) & ((second_count == 4'd0) | second_sent | second_zero);

    // Step the drain pointer and its distance from the head
    // The distance is kept in flops, so that the releasable check at the
    // start of the next cycle needs no subtraction.
    wire [7:0] drain_one;
    wire [7:0] drain_two;
    wire [7:0] drain_next;
    wire [7:0] behind;
    wire [7:0] behind_one;
    wire [7:0] behind_two;
    wire [7:0] behind_three;

    assign drain_one = drain + 8'd1;
    assign drain_two = drain + 8'd2;
    assign drain_next = second_done ? drain_two : (first_done ? drain_one : drain);
    assign behind = drain - head;
    assign behind_one = behind + 8'd1;
    assign behind_two = behind + 8'd2;
    assign behind_three = behind + 8'd3;

    always @(posedge clk) begin
        if (reset) begin
            drain_offset <= 8'd0;
            drain_offset_next <= 8'd1;
        end else begin
            drain_offset <= second_done ? behind_two : (first_done ? behind_one : behind);
            drain_offset_next <= second_done ? behind_three : (first_done ? behind_two : behind_one);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            drain <= 8'd0;
            next_tag <= 3'd1;
        end else begin
            drain <= drain_next;
            if (first_done) begin
                next_tag <= 3'd1;
            end else begin
                next_tag <= next_tag + {1'b0, first_row_tags};
            end
        end
    end

    // Step the rows read for the two entries after the pointer
    wire [6:0] drain_four;
    wire [6:0] drain_five;

    assign drain_four = drain[6:0] + 7'd4;
    assign drain_five = drain[6:0] + 7'd5;

    always @(posedge clk) begin
        if (reset) begin
            even_row <= 6'd1;
            odd_row <= 6'd1;
        end else if (second_done) begin
            even_row <= drain_five[6:1];
            odd_row <= drain_four[6:1];
        end else if (first_done) begin
            even_row <= drain_four[6:1];
            odd_row <= fourth_entry[6:1];
        end else begin
            even_row <= fourth_entry[6:1];
            odd_row <= third_entry[6:1];
        end
    end

    // Bring each entry's fields up to date with this edge's writes
    // A dispatch write wins over a sent mark, as in the per-entry flops.
    wire       first_written;
    wire       second_written;
    wire       third_written;
    wire       fourth_written;
    wire [3:0] first_count_new;
    wire [7:0] first_tag_new;
    wire       first_sent_new;
    wire [3:0] second_count_new;
    wire [7:0] second_tag_new;
    wire       second_sent_new;
    wire [3:0] third_count_new;
    wire [7:0] third_tag_new;
    wire       third_sent_new;
    wire [3:0] fourth_count_new;
    wire [7:0] fourth_tag_new;
    wire       fourth_sent_new;

    assign first_written = entry_write_valid & (entry_write_entry == first_entry);
    assign second_written = entry_write_valid & (entry_write_entry == second_entry);
    assign third_written = entry_write_valid & (entry_write_entry == third_entry);
    assign fourth_written = entry_write_valid & (entry_write_entry == fourth_entry);

    assign first_count_new = first_written ? entry_write_count : first_count;
    assign first_tag_new = first_written ? entry_write_tag : first_tag;
    assign first_sent_new = ~first_written & (first_sent | first_zero);
    assign second_count_new = second_written ? entry_write_count : second_count;
    assign second_tag_new = second_written ? entry_write_tag : second_tag;
    assign second_sent_new = ~second_written & (second_sent | second_zero);
    assign third_count_new = third_written ? entry_write_count : third_count;
    assign third_tag_new = third_written ? entry_write_tag : third_tag;
    assign third_sent_new = ~third_written & (third_was_sent | (fast_valid[0] & (fast_entry[6:0] == third_entry)) | (fast_valid[1] & (fast_entry[13:7] == third_entry)));
    assign fourth_count_new = fourth_written ? entry_write_count : fourth_count;
    assign fourth_tag_new = fourth_written ? entry_write_tag : fourth_tag;
    assign fourth_sent_new = ~fourth_written & (fourth_was_sent | (fast_valid[0] & (fast_entry[6:0] == fourth_entry)) | (fast_valid[1] & (fast_entry[13:7] == fourth_entry)));

    // Shift the copies with the pointer
    always @(posedge clk) begin
        if (reset) begin
            first_count <= 4'd0;
            first_was_sent <= 1'b0;
            second_count <= 4'd0;
            second_was_sent <= 1'b0;
        end else if (second_done) begin
            first_count <= third_count_new;
            first_was_sent <= third_sent_new;
            second_count <= fourth_count_new;
            second_was_sent <= fourth_sent_new;
        end else if (first_done) begin
            first_count <= second_count_new;
            first_was_sent <= second_sent_new;
            second_count <= third_count_new;
            second_was_sent <= third_sent_new;
        end else begin
            first_count <= first_count_new;
            first_was_sent <= first_sent_new;
            second_count <= second_count_new;
            second_was_sent <= second_sent_new;
        end
    end

    always @(posedge clk) begin
        if (second_done) begin
            first_tag <= third_tag_new;
            second_tag <= fourth_tag_new;
        end else if (first_done) begin
            first_tag <= second_tag_new;
            second_tag <= third_tag_new;
        end else begin
            first_tag <= first_tag_new;
            second_tag <= second_tag_new;
        end
    end

    // Prefetch the old-tag row of the next drain entry
    assign old_tag_read_enable = 1'b1;
    assign old_tag_read_addr = drain_next[6:0];

    // Fill the two release slots in order
    wire [5:0]  offer_valid;
    wire [47:0] offer_tag;
    wire [2:0]  following_tag;

    assign following_tag = next_tag + 3'd1;
    assign offer_valid = {second_zero, first_row_tags == 2'd2, first_row_tags != 2'd0, first_zero, fast_valid};
    assign offer_tag = {second_tag, old_tag_read_data[8*following_tag +: 8], old_tag_read_data[8*next_tag +: 8], first_tag, fast_tag};

    reg [1:0]  slot_valid;
    reg [15:0] slot_tag;

    always @* begin : fill
        integer index;

        slot_valid = 2'b00;
        slot_tag = 16'd0;
        for (index = 0; index < 6; index = index + 1) begin
            if (offer_valid[index] & ~slot_valid[0]) begin
                slot_valid[0] = 1'b1;
                slot_tag[7:0] = offer_tag[8*index +: 8];
            end else if (offer_valid[index] & ~slot_valid[1]) begin
                slot_valid[1] = 1'b1;
                slot_tag[15:8] = offer_tag[8*index +: 8];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            release_valid <= 2'b00;
            released_count <= 2'd0;
        end else begin
            release_valid <= slot_valid;
            released_count <= {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
        end
    end

    always @(posedge clk) begin
        release_tag <= slot_tag;
    end

    // Mark tag 0 as sent
    assign sent_valid = {second_zero, first_zero, fast_valid};
    assign sent_entry = {second_entry, first_entry, fast_entry};

endmodule
