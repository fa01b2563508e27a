// Store count and ordering

module vrob_order (
    input  wire       clk,
    input  wire       reset,

    input  wire       store_ack_valid,
    input  wire [1:0] commit_increment,
    input  wire       fault_increment,

    output wire [5:0] store_count,
    output wire       count_zero,
    output wire       room_one,
    output wire       room_two
);

    // Register the acknowledge pin
    reg acknowledge;

    always @(posedge clk) begin
        if (reset) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= store_ack_valid;
        end
    end

    // Count stores still to be acknowledged
    // Commit's increment is registered as pending and added one cycle later,
    // which keeps the adder off the commit decision. The count that every
    // check sees is the sum of both, formed from flops, so it is exact in
    // every cycle. An acknowledge at zero is dropped, and a flush leaves the
    // count alone.
    reg  [5:0] counted;
    reg  [1:0] pending;
    wire       release_one;

    assign store_count = counted + {4'd0, pending};
    assign release_one = acknowledge & (store_count != 6'd0);

    always @(posedge clk) begin
        if (reset) begin
            counted <= 6'd0;
            pending <= 2'd0;
        end else begin
            counted <= store_count + {5'd0, fault_increment} - {5'd0, release_one};
            pending <= commit_increment;
        end
    end

    // Room ignores an acknowledge of this cycle, to keep the check short
    assign count_zero = (store_count == 6'd0);
    assign room_one = (store_count <= 6'd62);
    assign room_two = (store_count <= 6'd61);

endmodule
