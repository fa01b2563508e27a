// Window refill read and queue

module vrob_refill #(
    parameter WINDOW_DEPTH = 8
) (
    input  wire          clk,
    input  wire          reset,
    input  wire          flush,
    input  wire          scan_enable,

    input  wire [7:0]    head,
    input  wire [7:0]    alloc_tail,

    input  wire [1:0]    write_valid,
    input  wire [13:0]   write_entry,
    input  wire [1:0]    write_whole,
    input  wire [127:0]  write_done,
    input  wire [127:0]  write_fault,

    input  wire [127:0]  entry_fresh,
    input  wire [895:0]  entry_groups,
    input  wire [383:0]  entry_class,
    input  wire [1023:0] entry_dest,

    output wire [1:0]    bank_read_enable,
    output wire [11:0]   bank_read_addr,
    input  wire [127:0]  done_read_data,
    input  wire [127:0]  fault_read_data,

    output wire [1:0]    load_valid,
    output wire [13:0]   load_entry,
    output wire [127:0]  load_done,
    output wire [127:0]  load_fault,
    output wire [13:0]   load_groups,
    output wire [5:0]    load_class,
    output wire [15:0]   load_dest
);

    localparam QUEUE_ROWS = 3;

    genvar parity;
    genvar row;

    // Read ahead over written entries
    reg  [7:0] read_pointer;
    wire [7:0] read_second;
    wire [7:0] read_third;
    wire [7:0] read_fourth;
    wire [7:0] head_second;
    wire [1:0] room;
    wire       issue_first;
    wire       issue_second;

    assign read_second = read_pointer + 8'd1;
    assign read_third = read_pointer + 8'd2;
    assign read_fourth = read_pointer + 8'd3;
    assign head_second = head + 8'd1;
    assign issue_first = (read_pointer != alloc_tail) & room[read_pointer[0]];
    assign issue_second = issue_first & (read_second != alloc_tail) & room[read_second[0]];

    always @(posedge clk) begin
        if (reset) begin
            read_pointer <= 8'd0;
        end else if (flush) begin
            read_pointer <= head;
        end else if (issue_second) begin
            read_pointer <= read_third;
        end else if (issue_first) begin
            read_pointer <= read_second;
        end
    end

    // Window range from the head flop
    // Slots freed by this cycle's retirements are loaded one edge later, so
    // that the commit decision does not reach the row multiplexers.
    localparam [6:0] DEPTH = WINDOW_DEPTH;

    generate
        for (parity = 0; parity < 2; parity = parity + 1) begin : bank
            localparam [0:0] BANK_PARITY = parity;

            // Keep the row of this bank's next read in its own flops
            // The row is that of the pointer (odd bank) or of the pointer
            // plus one (even bank). Holding it in flops keeps the adder and
            // the parity select off the select of the per-entry multiplexers.
            reg  [5:0] issue_row;
            wire [7:0] row_stay;
            wire [7:0] row_first;
            wire [7:0] row_second;
            wire [7:0] row_flush;

            assign row_stay = (parity == 0) ? read_second : read_pointer;
            assign row_first = (parity == 0) ? read_third : read_second;
            assign row_second = (parity == 0) ? read_fourth : read_third;
            assign row_flush = (parity == 0) ? head_second : head;

            always @(posedge clk) begin
                if (reset) begin
                    issue_row <= 6'd0;
                end else if (flush) begin
                    issue_row <= row_flush[6:1];
                end else if (issue_second) begin
                    issue_row <= row_second[6:1];
                end else if (issue_first) begin
                    issue_row <= row_first[6:1];
                end else begin
                    issue_row <= row_stay[6:1];
                end
            end

            // Issue one read a bank
            wire       issue;
            wire [6:0] issue_entry;

            assign issue = (issue_first & (read_pointer[0] == parity)) | (issue_second & (read_second[0] == parity));
            assign issue_entry = {issue_row, BANK_PARITY};
            assign bank_read_enable[parity] = issue & ~flush;
            assign bank_read_addr[6*parity +: 6] = issue_row;

            // Pick this parity's write
            wire [6:0]  this_write_entry;
            wire [63:0] this_write_done;
            wire [63:0] this_write_fault;

            assign this_write_entry = write_entry[7*parity +: 7];
            assign this_write_done = write_done[64*parity +: 64];
            assign this_write_fault = write_fault[64*parity +: 64];

            // Hold the read in flight
            reg        flight_valid;
            reg [6:0]  flight_entry;
            reg        flight_zero;
            reg [63:0] flight_done;
            reg [63:0] flight_fault;
            reg [6:0]  flight_groups;
            reg [2:0]  flight_class;
            reg [7:0]  flight_dest;

            wire issue_hit;

            assign issue_hit = write_valid[parity] & (this_write_entry == issue_entry);

            always @(posedge clk) begin
                if (reset | flush) begin
                    flight_valid <= 1'b0;
                end else begin
                    flight_valid <= issue;
                end
            end

            // Split the per-entry fields of this parity
            wire [63:0]  bank_fresh;
            wire [447:0] bank_groups;
            wire [191:0] bank_class;
            wire [511:0] bank_dest;

            for (row = 0; row < 64; row = row + 1) begin : split
                assign bank_fresh[row] = entry_fresh[2*row+parity];
                assign bank_groups[7*row +: 7] = entry_groups[7*(2*row+parity) +: 7];
                assign bank_class[3*row +: 3] = entry_class[3*(2*row+parity) +: 3];
                assign bank_dest[8*row +: 8] = entry_dest[8*(2*row+parity) +: 8];
            end

            // Gate the read in flight on its issue
            wire flight_clk;

            vrob_clock_gate flight_gate (
                .clk         (clk),
                .enable      (issue),
                .test_enable (scan_enable),
                .gated_clk   (flight_clk)
            );

            // A read of a fresh row, or of a row whose whole-row write is at
            // the same edge, returns stale data and is replaced by zeros.
            always @(posedge flight_clk) begin
                flight_entry <= issue_entry;
                flight_zero <= bank_fresh[issue_row] | (issue_hit & write_whole[parity]);
                flight_done <= issue_hit ? this_write_done : 64'd0;
                flight_fault <= issue_hit ? this_write_fault : 64'd0;
                flight_groups <= bank_groups[7*issue_row +: 7];
                flight_class <= bank_class[3*issue_row +: 3];
                flight_dest <= bank_dest[8*issue_row +: 8];
            end

            // Arriving row with both bypasses
            wire        arrival_hit;
            wire [63:0] arrival_done;
            wire [63:0] arrival_fault;

            assign arrival_hit = write_valid[parity] & (this_write_entry == flight_entry);
            assign arrival_done = ({64{~flight_zero}} & done_read_data[64*parity +: 64]) | flight_done | ({64{arrival_hit}} & this_write_done);
            assign arrival_fault = ({64{~flight_zero}} & fault_read_data[64*parity +: 64]) | flight_fault | ({64{arrival_hit}} & this_write_fault);

            // Send an arrival inside the window straight to its slot
            wire [6:0] arrival_offset;
            wire       arrival_inside;

            assign arrival_offset = flight_entry - head[6:0];
            assign arrival_inside = flight_valid & (arrival_offset < DEPTH);

            // Track the queue
            reg  [1:0] queue_count;
            reg  [1:0] queue_read;
            reg  [1:0] queue_write;

            wire [7*QUEUE_ROWS-1:0]  row_entry;
            wire [64*QUEUE_ROWS-1:0] row_done;
            wire [64*QUEUE_ROWS-1:0] row_fault;
            wire [7*QUEUE_ROWS-1:0]  row_groups;
            wire [3*QUEUE_ROWS-1:0]  row_class;
            wire [8*QUEUE_ROWS-1:0]  row_dest;

            // Pop the front into the window
            wire [6:0]  front_entry;
            wire [6:0]  front_offset;
            wire        pop;
            wire        push;

            assign front_entry = row_entry[7*queue_read +: 7];
            assign front_offset = front_entry - head[6:0];
            assign pop = (queue_count != 2'd0) & (front_offset < DEPTH);
            assign push = flight_valid & ~arrival_inside;

            assign room[parity] = ({1'b0, queue_count} + {2'b00, flight_valid}) < 3'd3;

            always @(posedge clk) begin
                if (reset | flush) begin
                    queue_count <= 2'd0;
                    queue_read <= 2'd0;
                    queue_write <= 2'd0;
                end else begin
                    queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
                    if (pop) begin
                        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
                    end
                    if (push) begin
                        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
                    end
                end
            end

            for (row = 0; row < QUEUE_ROWS; row = row + 1) begin : slot

                reg        valid;
                reg [6:0]  entry;
                reg [63:0] done;
                reg [63:0] fault;
                reg [6:0]  groups;
                reg [2:0]  class_code;
                reg [7:0]  dest;

                wire fill;
                wire hit;
                wire leave;

                assign fill = push & (queue_write == row);
                assign hit = valid & write_valid[parity] & (this_write_entry == entry);
                assign leave = pop & (queue_read == row);

                always @(posedge clk) begin
                    if (reset | flush) begin
                        valid <= 1'b0;
                    end else if (fill) begin
                        valid <= 1'b1;
                    end else if (leave) begin
                        valid <= 1'b0;
                    end
                end

                // Gate the row unless it fills or takes a report
                wire row_clk;

                vrob_clock_gate row_gate (
                    .clk         (clk),
                    .enable      (fill | hit),
                    .test_enable (scan_enable),
                    .gated_clk   (row_clk)
                );

                always @(posedge row_clk) begin
                    if (fill) begin
                        entry <= flight_entry;
                        done <= arrival_done;
                        fault <= arrival_fault;
                        groups <= flight_groups;
                        class_code <= flight_class;
                        dest <= flight_dest;
                    end else begin
                        done <= done | this_write_done;
                        fault <= fault | this_write_fault;
                    end
                end

                assign row_entry[7*row +: 7] = entry;
                assign row_done[64*row +: 64] = done;
                assign row_fault[64*row +: 64] = fault;
                assign row_groups[7*row +: 7] = groups;
                assign row_class[3*row +: 3] = class_code;
                assign row_dest[8*row +: 8] = dest;
            end

            // Row entering the window, with the report written at this edge
            wire front_hit;

            assign front_hit = write_valid[parity] & (this_write_entry == front_entry);

            assign load_valid[parity] = (pop | arrival_inside) & ~flush;
            assign load_entry[7*parity +: 7] = pop ? front_entry : flight_entry;
            assign load_done[64*parity +: 64] = pop ? (row_done[64*queue_read +: 64] | ({64{front_hit}} & this_write_done)) : arrival_done;
            assign load_fault[64*parity +: 64] = pop ? (row_fault[64*queue_read +: 64] | ({64{front_hit}} & this_write_fault)) : arrival_fault;
            assign load_groups[7*parity +: 7] = pop ? row_groups[7*queue_read +: 7] : flight_groups;
            assign load_class[3*parity +: 3] = pop ? row_class[3*queue_read +: 3] : flight_class;
            assign load_dest[8*parity +: 8] = pop ? row_dest[8*queue_read +: 8] : flight_dest;
        end
    endgenerate

endmodule
