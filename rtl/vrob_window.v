// Head window

module vrob_window #(
    parameter WINDOW_DEPTH = 8,
    parameter SLOT_BITS = 3
) (
    input  wire                      clk,
    input  wire                      reset,
    input  wire                      flush,
    input  wire                      scan_enable,

    input  wire [7:0]                head,
    input  wire [WINDOW_DEPTH-1:0]   slot_retire,
    input  wire [7:0]                alloc_tail,

    input  wire [1:0]                write_valid,
    input  wire [13:0]               write_entry,
    input  wire [1:0]                write_whole,
    input  wire [127:0]              write_done,
    input  wire [127:0]              write_fault,

    input  wire [127:0]              entry_fresh,
    input  wire [895:0]              entry_groups,
    input  wire [383:0]              entry_class,
    input  wire [1023:0]             entry_dest,

    output wire [1:0]                bank_read_enable,
    output wire [11:0]               bank_read_addr,
    input  wire [127:0]              done_read_data,
    input  wire [127:0]              fault_read_data,

    output wire [WINDOW_DEPTH-1:0]    slot_loaded,
    output wire [64*WINDOW_DEPTH-1:0] slot_done,
    output wire [64*WINDOW_DEPTH-1:0] slot_fault,
    output wire [7*WINDOW_DEPTH-1:0]  slot_groups,
    output wire [3*WINDOW_DEPTH-1:0]  slot_class,
    output wire [8*WINDOW_DEPTH-1:0]  slot_dest,

    output wire [WINDOW_DEPTH-1:0]    release_prefix,
    output wire [1:0]                 report_release,
    output wire [13:0]                report_release_entry
);

    genvar slot;
    genvar parity;

    // Rows entering the window
    wire [1:0]   load_valid;
    wire [13:0]  load_entry;
    wire [127:0] load_done;
    wire [127:0] load_fault;
    wire [13:0]  load_groups;
    wire [5:0]   load_class;
    wire [15:0]  load_dest;

    vrob_refill #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) refill (
        .clk              (clk),
        .reset            (reset),
        .flush            (flush),
        .scan_enable      (scan_enable),
        .head             (head),
        .alloc_tail       (alloc_tail),
        .write_valid      (write_valid),
        .write_entry      (write_entry),
        .write_whole      (write_whole),
        .write_done       (write_done),
        .write_fault      (write_fault),
        .entry_fresh      (entry_fresh),
        .entry_groups     (entry_groups),
        .entry_class      (entry_class),
        .entry_dest       (entry_dest),
        .bank_read_enable (bank_read_enable),
        .bank_read_addr   (bank_read_addr),
        .done_read_data   (done_read_data),
        .fault_read_data  (fault_read_data),
        .load_valid       (load_valid),
        .load_entry       (load_entry),
        .load_done        (load_done),
        .load_fault       (load_fault),
        .load_groups      (load_groups),
        .load_class       (load_class),
        .load_dest        (load_dest)
    );

    // Slot of the head
    wire [SLOT_BITS-1:0] head_slot;

    assign head_slot = head[SLOT_BITS-1:0];

    // Match reports to the window
    // The range is taken from the head flop alone. A report to an entry that
    // only enters the range at this edge is in its queue row or read in
    // flight, and reaches the slot with that row.
    localparam [6:0] DEPTH = WINDOW_DEPTH;

    wire [1:0] report_inside;

    generate
        for (parity = 0; parity < 2; parity = parity + 1) begin : report
            wire [6:0] offset;

            assign offset = write_entry[7*parity +: 7] - head[6:0];
            assign report_inside[parity] = write_valid[parity] & (offset < DEPTH);
        end
    endgenerate

    wire [WINDOW_DEPTH-1:0] safe;

    // Slot state
    generate
        for (slot = 0; slot < WINDOW_DEPTH; slot = slot + 1) begin : row
            localparam PARITY = slot % 2;

            reg        loaded;
            reg [63:0] done;
            reg [63:0] fault;
            reg [6:0]  groups;
            reg [2:0]  class_code;
            reg [7:0]  dest;

            wire fill;
            wire hit;

            assign fill = load_valid[PARITY] & (load_entry[7*PARITY +: SLOT_BITS] == slot);
            assign hit = report_inside[PARITY] & (write_entry[7*PARITY +: SLOT_BITS] == slot);

            always @(posedge clk) begin
                if (reset | flush) begin
                    loaded <= 1'b0;
                end else if (fill) begin
                    loaded <= 1'b1;
                end else if (slot_retire[slot]) begin
                    loaded <= 1'b0;
                end
            end

            // Gate the rows unless a row or a report arrives
            wire row_clk;

            vrob_clock_gate row_gate (
                .clk         (clk),
                .enable      (fill | hit),
                .test_enable (scan_enable),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                if (fill) begin
                    done <= load_done[64*PARITY +: 64];
                    fault <= load_fault[64*PARITY +: 64];
                    groups <= load_groups[7*PARITY +: 7];
                    class_code <= load_class[3*PARITY +: 3];
                    dest <= load_dest[8*PARITY +: 8];
                end else if (hit) begin
                    done <= done | write_done[64*PARITY +: 64];
                    fault <= fault | write_fault[64*PARITY +: 64];
                end
            end

            assign slot_loaded[slot] = loaded;
            assign slot_done[64*slot +: 64] = done;
            assign slot_fault[64*slot +: 64] = fault;
            assign slot_groups[7*slot +: 7] = groups;
            assign slot_class[3*slot +: 3] = class_code;
            assign slot_dest[8*slot +: 8] = dest;

            // Find whether it can still fault
            reg [63:0] expected;

            always @* begin : expected_bits
                integer index;

                for (index = 0; index < 64; index = index + 1) begin
                    expected[index] = (index < groups);
                end
            end

            assign safe[slot] = loaded & (&(done | ~expected)) & ~(|fault);
        end
    endgenerate

    // Extend the safe prefix from the head
    reg [WINDOW_DEPTH-1:0] prefix;
    reg [SLOT_BITS-1:0]    distance_slot;
    reg [SLOT_BITS-1:0]    distance_other;

    always @* begin : prefix_scan
        integer index;
        integer other;

        for (index = 0; index < WINDOW_DEPTH; index = index + 1) begin
            prefix[index] = 1'b1;
            distance_slot = index[SLOT_BITS-1:0] - head_slot;
            for (other = 0; other < WINDOW_DEPTH; other = other + 1) begin
                distance_other = other[SLOT_BITS-1:0] - head_slot;
                if (distance_other <= distance_slot) begin
                    prefix[index] = prefix[index] & safe[other];
                end
            end
        end
    end

    assign release_prefix = prefix;

    // Find entries made releasable by reports
    reg [1:0]  landed;
    reg [13:0] landed_entry;

    always @(posedge clk) begin
        if (reset | flush) begin
            landed <= 2'b00;
        end else begin
            landed <= report_inside;
        end
    end

    always @(posedge clk) begin
        landed_entry <= write_entry;
    end

    assign report_release[0] = landed[0] & prefix[landed_entry[SLOT_BITS-1:0]];
    assign report_release[1] = landed[1] & prefix[landed_entry[7 +: SLOT_BITS]];
    assign report_release_entry = landed_entry;

endmodule
