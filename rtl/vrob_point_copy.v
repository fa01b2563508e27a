// Commit point copy

// Keep the module, because synthesis merges equal registers within one
(* keep_hierarchy *)
module vrob_point_copy (
    input  wire       clk,
    input  wire       clear,
    input  wire [6:0] next_point,
    output reg  [6:0] point
);

    always @(posedge clk) begin
        if (clear) begin
            point <= 7'd0;
        end else begin
            point <= next_point;
        end
    end

endmodule
