// Commit unit before the point copies, from 6e43828, the reference of the point copy proof

module vrob_commit #(
    parameter WINDOW_DEPTH = 8
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       flush,

    input  wire [WINDOW_DEPTH-1:0]    slot_loaded,
    input  wire [64*WINDOW_DEPTH-1:0] slot_done,
    input  wire [64*WINDOW_DEPTH-1:0] slot_fault,
    input  wire [7*WINDOW_DEPTH-1:0]  slot_groups,
    input  wire [3*WINDOW_DEPTH-1:0]  slot_class,
    input  wire [8*WINDOW_DEPTH-1:0]  slot_dest,

    input  wire                       count_zero,
    input  wire                       room_one,
    input  wire                       room_two,

    output reg  [7:0]                 head,
    output wire [WINDOW_DEPTH-1:0]    slot_retire,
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

    // Head slot, also kept one-hot
    // The one-hot copy selects the rows of the head and the entry after it,
    // so the select needs no decoder and a shallow buffer tree.
    reg  [WINDOW_DEPTH-1:0] head_select;
    wire [WINDOW_DEPTH-1:0] next_select;

    assign next_select = {head_select[WINDOW_DEPTH-2:0], head_select[WINDOW_DEPTH-1]};

    // Select the head and the entry after it
    reg         head_loaded;
    reg  [6:0]  head_groups;
    reg  [2:0]  head_class;
    reg  [7:0]  head_dest;
    reg         next_loaded;
    reg  [7:0]  next_done;
    reg  [7:0]  next_fault;
    reg  [6:0]  next_groups;
    reg  [2:0]  next_class;
    reg  [7:0]  next_dest;

    always @* begin : select_rows
        integer slot;

        head_loaded = 1'b0;
        head_groups = 7'd0;
        head_class = 3'd0;
        head_dest = 8'd0;
        next_loaded = 1'b0;
        next_done = 8'd0;
        next_fault = 8'd0;
        next_groups = 7'd0;
        next_class = 3'd0;
        next_dest = 8'd0;
        for (slot = 0; slot < WINDOW_DEPTH; slot = slot + 1) begin
            head_loaded = head_loaded | (head_select[slot] & slot_loaded[slot]);
            head_groups = head_groups | ({7{head_select[slot]}} & slot_groups[7*slot +: 7]);
            head_class = head_class | ({3{head_select[slot]}} & slot_class[3*slot +: 3]);
            head_dest = head_dest | ({8{head_select[slot]}} & slot_dest[8*slot +: 8]);
            next_loaded = next_loaded | (next_select[slot] & slot_loaded[slot]);
            next_done = next_done | ({8{next_select[slot]}} & slot_done[64*slot +: 8]);
            next_fault = next_fault | ({8{next_select[slot]}} & slot_fault[64*slot +: 8]);
            next_groups = next_groups | ({7{next_select[slot]}} & slot_groups[7*slot +: 7]);
            next_class = next_class | ({3{next_select[slot]}} & slot_class[3*slot +: 3]);
            next_dest = next_dest | ({8{next_select[slot]}} & slot_dest[8*slot +: 8]);
        end
    end

    // Commit point of the head
    // Only the head can have committed part of its groups, because the entry
    // after it commits only with a retiring head and is the head next cycle.
    // One register therefore serves every slot, and it is ready at the start
    // of the cycle for the shift below.
    reg [6:0] head_point;

    // Shift every slot to the commit point, then select the head
    // The shift needs only flops, so it runs beside the head select, which
    // then picks eight bits and one fault bit per slot instead of whole rows.
    reg [7:0]  head_shifted;
    reg        head_fault_point;

    always @* begin : shift_slots
        integer slot;
        reg [63:0] shifted;

        head_shifted = 8'd0;
        head_fault_point = 1'b0;
        for (slot = 0; slot < WINDOW_DEPTH; slot = slot + 1) begin
            shifted = (slot_done[64*slot +: 64] & ~slot_fault[64*slot +: 64]) >> head_point;
            head_shifted = head_shifted | ({8{head_select[slot]}} & shifted[7:0]);
            head_fault_point = head_fault_point | (head_select[slot] & slot_fault[64*slot + head_point[5:0]]);
        end
    end

    // Leading committable groups from the head's commit point
    wire [6:0]  head_remaining;
    wire        head_stopped;
    reg  [7:0]  head_lead;
    reg  [7:0]  next_lead;

    assign head_remaining = head_groups - head_point;
    assign head_stopped = head_loaded & (head_point < 7'd64) & head_fault_point;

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

    assign slot_retire = ({WINDOW_DEPTH{head_retire}} & head_select) | ({WINDOW_DEPTH{next_retire}} & next_select);
    assign store_count_increment = {head_counted & next_counted, head_counted ^ next_counted};

    // Advance the head
    // Every sum comes from the flops, and the retirements only pick one.
    wire [7:0]              head_one;
    wire [7:0]              head_two;
    wire [WINDOW_DEPTH-1:0] select_two;

    assign head_one = head + 8'd1;
    assign head_two = head + 8'd2;
    assign select_two = {next_select[WINDOW_DEPTH-2:0], next_select[WINDOW_DEPTH-1]};

    always @(posedge clk) begin
        if (reset) begin
            head <= 8'd0;
            head_select <= {{(WINDOW_DEPTH-1){1'b0}}, 1'b1};
        end else if (next_retire) begin
            head <= head_two;
            head_select <= select_two;
        end else if (head_retire) begin
            head <= head_one;
            head_select <= next_select;
        end
    end

    // Advance the commit point
    // The taken groups (a thermometer code) pick one of the sums formed from
    // the flop, to keep an adder off the decision.
    reg [6:0] head_advanced;
    reg [6:0] next_advanced;

    always @* begin : advance
        integer index;

        head_advanced = {7{~head_take[0]}} & head_point;
        next_advanced = 7'd0;
        for (index = 1; index < 8; index = index + 1) begin
            head_advanced = head_advanced | ({7{head_take[index-1] & ~head_take[index]}} & (head_point + index[6:0]));
            next_advanced = next_advanced | ({7{next_take[index-1] & ~next_take[index]}} & index[6:0]);
        end
        head_advanced = head_advanced | ({7{head_take[7]}} & (head_point + 7'd8));
        next_advanced = next_advanced | ({7{next_take[7]}} & 7'd8);
    end

    always @(posedge clk) begin
        if (reset | flush | next_retire) begin
            head_point <= 7'd0;
        end else if (head_retire) begin
            head_point <= next_advanced;
        end else begin
            head_point <= head_advanced;
        end
    end

    // Show the retirements
    always @(posedge clk) begin
        if (reset) begin
            commit_valid <= 2'b00;
            retired_count <= 2'd0;
        end else begin
            commit_valid <= {next_retire, head_retire};
            retired_count <= {head_retire & next_retire, head_retire ^ next_retire};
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
