// Commit decision

module vrob_commit #(
    parameter WINDOW_DEPTH = 8,
    parameter SLOT_BITS = 3
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       flush,

    input  wire [WINDOW_DEPTH-1:0]    slot_loaded,
    input  wire [64*WINDOW_DEPTH-1:0] slot_done,
    input  wire [64*WINDOW_DEPTH-1:0] slot_fault,
    input  wire [7*WINDOW_DEPTH-1:0]  slot_point,
    input  wire [7*WINDOW_DEPTH-1:0]  slot_groups,
    input  wire [3*WINDOW_DEPTH-1:0]  slot_class,
    input  wire [8*WINDOW_DEPTH-1:0]  slot_dest,

    input  wire                       count_zero,
    input  wire                       room_one,
    input  wire                       room_two,

    output reg  [7:0]                 head,
    output wire [1:0]                 retire_count,
    output wire [7:0]                 head_commit_take,
    output wire [7:0]                 next_commit_take,
    output wire [1:0]                 store_count_increment,

    output reg                        stop,
    output reg                        stop_group_zero,
    output reg  [2:0]                 stop_class,

    output reg  [1:0]                 commit_valid,
    output reg  [13:0]                commit_entry,
    output reg  [15:0]                commit_dest,
    output reg  [5:0]                 commit_class,
    output reg  [1:0]                 retired_count,
    output reg  [3:0]                 committed_groups
);

    localparam [2:0] CLASS_STORE = 3'd2;
    localparam [2:0] CLASS_ORDERED = 3'd3;
    localparam [2:0] CLASS_FENCE = 3'd4;


    // Select the head and the entry after it
    wire [SLOT_BITS-1:0] head_slot;
    wire [SLOT_BITS-1:0] next_slot;

    assign head_slot = head[SLOT_BITS-1:0];
    assign next_slot = head_slot + 1'b1;

    wire        head_loaded;
    wire [63:0] head_done;
    wire [63:0] head_fault;
    wire [6:0]  head_point;
    wire [6:0]  head_groups;
    wire [2:0]  head_class;
    wire [7:0]  head_dest;
    wire        next_loaded;
    wire [7:0]  next_done;
    wire [7:0]  next_fault;
    wire [6:0]  next_groups;
    wire [2:0]  next_class;
    wire [7:0]  next_dest;

    assign head_loaded = slot_loaded[head_slot];
    assign head_done = slot_done[64*head_slot +: 64];
    assign head_fault = slot_fault[64*head_slot +: 64];
    assign head_point = slot_point[7*head_slot +: 7];
    assign head_groups = slot_groups[7*head_slot +: 7];
    assign head_class = slot_class[3*head_slot +: 3];
    assign head_dest = slot_dest[8*head_slot +: 8];
    assign next_loaded = slot_loaded[next_slot];
    assign next_done = slot_done[64*next_slot +: 8];
    assign next_fault = slot_fault[64*next_slot +: 8];
    assign next_groups = slot_groups[7*next_slot +: 7];
    assign next_class = slot_class[3*next_slot +: 3];
    assign next_dest = slot_dest[8*next_slot +: 8];

    // Leading committable groups from the head's commit point
    // The entry after the head commits only with a retiring head, so its
    // commit point is always 0 and it needs no shift.
    wire [63:0] head_clean;
    wire [63:0] head_shifted;
    wire [6:0]  head_remaining;
    wire        head_stopped;
    reg  [7:0]  head_lead;
    reg  [7:0]  next_lead;

    assign head_clean = head_done & ~head_fault;
    assign head_shifted = head_clean >> head_point;
    assign head_remaining = head_groups - head_point;
    assign head_stopped = head_loaded & (head_point < 7'd64) & head_fault[head_point[5:0]];

    always @* begin : lead_scan
        integer index;

        head_lead[0] = head_shifted[0];
        next_lead[0] = next_done[0] & ~next_fault[0];
        for (index = 1; index < 8; index = index + 1) begin
            head_lead[index] = head_lead[index-1] & head_shifted[index];
            next_lead[index] = next_lead[index-1] & next_done[index] & ~next_fault[index];
        end
    end

    // Ordering holds on the head
    wire head_store;
    wire head_first;
    wire head_block;

    assign head_store = (head_class == CLASS_STORE) | (head_class == CLASS_ORDERED);
    assign head_first = (head_point == 7'd0);
    assign head_block = ~head_loaded
                      | flush
                      | ((head_class == CLASS_FENCE) & ~count_zero)
                      | ((head_class == CLASS_ORDERED) & head_first & ~count_zero)
                      | (head_store & head_first & (head_groups != 7'd0) & ~room_one);

    // Groups of the head
    wire [7:0] head_take;
    wire       head_retire;
    wire       head_counted;

    assign head_take = head_lead & {8{~head_block}};
    assign head_retire = ~head_block & ((head_remaining == 7'd0) | ((head_remaining <= 7'd8) & head_take[head_remaining[2:0] - 3'd1]));
    assign head_counted = head_store & head_first & head_take[0];

    // The entry after the head goes only with a retiring head
    wire next_store;
    wire next_block;

    assign next_store = (next_class == CLASS_STORE) | (next_class == CLASS_ORDERED);
    assign next_block = ~head_retire
                      | ~next_loaded
                      | (next_class == CLASS_FENCE)
                      | (next_class == CLASS_ORDERED)
                      | (next_store & (next_groups != 7'd0) & ~(head_counted ? room_two : room_one));

    // Share the eight group slots, head first
    reg  [7:0] next_take;
    wire       next_retire;
    wire       next_counted;

    always @* begin : share
        integer index;

        for (index = 0; index < 8; index = index + 1) begin
            next_take[index] = next_lead[index] & ~head_take[7-index] & ~next_block;
        end
    end

    assign next_retire = ~next_block & ((next_groups == 7'd0) | ((next_groups <= 7'd8) & next_take[next_groups[2:0] - 3'd1]));
    assign next_counted = next_store & next_take[0];

    // Count the groups taken
    function [3:0] count_of;
        input [7:0] thermometer;
        integer position;
        begin
            count_of = 4'd0;
            for (position = 0; position < 8; position = position + 1) begin
                count_of = count_of + {3'd0, thermometer[position]};
            end
        end
    endfunction

    assign head_commit_take = head_take;
    assign next_commit_take = next_take;
    assign retire_count = {head_retire & next_retire, head_retire ^ next_retire};
    assign store_count_increment = {head_counted & next_counted, head_counted ^ next_counted};

    // Advance the head
    always @(posedge clk) begin
        if (reset) begin
            head <= 8'd0;
        end else begin
            head <= head + {6'd0, retire_count};
        end
    end

    // Show the retirements
    always @(posedge clk) begin
        if (reset) begin
            commit_valid <= 2'b00;
            retired_count <= 2'd0;
        end else begin
            commit_valid <= {next_retire, head_retire};
            retired_count <= retire_count;
        end
    end

    // Count the committed groups a cycle later, off the decision path
    reg [7:0] head_taken;
    reg [7:0] next_taken;

    always @(posedge clk) begin
        if (reset) begin
            head_taken <= 8'd0;
            next_taken <= 8'd0;
            committed_groups <= 4'd0;
        end else begin
            head_taken <= head_take;
            next_taken <= next_take;
            committed_groups <= count_of(head_taken) + count_of(next_taken);
        end
    end

    always @(posedge clk) begin
        commit_entry <= {head[6:0] + 7'd1, head[6:0]};
        commit_dest <= {next_dest, head_dest};
        commit_class <= {next_class, head_class};
    end

    // Tell the precise merge that the head stopped at a fault
    always @(posedge clk) begin
        if (reset | flush) begin
            stop <= 1'b0;
        end else begin
            stop <= head_stopped & ~head_retire;
        end
    end

    always @(posedge clk) begin
        stop_group_zero <= head_first;
        stop_class <= head_class;
    end

endmodule
