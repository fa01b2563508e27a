// Two-flop level synchronizer

module vrob_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] first;
    reg [WIDTH-1:0] second;

    // Sample twice
    always @(posedge clk) begin
        if (reset) begin
            first <= {WIDTH{1'b0}};
            second <= {WIDTH{1'b0}};
        end else begin
            first <= d;
            second <= first;
        end
    end

    assign q = second;

endmodule
