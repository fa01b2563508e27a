// Reset synchronizer

module vrob_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire reset
);

    reg first;
    reg second;

    // Sample the pin
    always @(posedge clk) begin
        first <= ~rst_n_in;
        second <= first;
    end

    assign reset = second;

endmodule
