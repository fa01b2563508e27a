// Clock gate

module vrob_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // Instantiate the kit cell rather than a latch, because a flop on the
    // opening edge must see the latch's old value and a behavioural latch
    // does not guarantee that in simulation.
    ICGx1_ASAP7_75t_L gate (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
