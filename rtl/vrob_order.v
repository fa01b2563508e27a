// Store count and ordering

module vrob_order (
    input  wire       clk,
    input  wire       reset,

    input  wire       store_ack_valid,
    input  wire [1:0] commit_increment,
    input  wire       fault_increment,

    output reg  [5:0] store_count,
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
    // An acknowledge at zero is dropped, and a flush leaves the count alone.
    wire       release_one;
    wire [6:0] raised;

    assign release_one = acknowledge & (store_count != 6'd0);
    assign raised = {1'b0, store_count} + {5'd0, commit_increment} + {6'd0, fault_increment};

    always @(posedge clk) begin
        if (reset) begin
            store_count <= 6'd0;
        end else begin
            store_count <= raised[5:0] - {5'd0, release_one};
        end
    end

    // Room ignores an acknowledge of this cycle, to keep the check short
    assign count_zero = (store_count == 6'd0);
    assign room_one = (store_count <= 6'd62);
    assign room_two = (store_count <= 6'd61);

endmodule
