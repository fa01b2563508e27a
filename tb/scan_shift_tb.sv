// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer CHAINS = 8;
    localparam integer COMPARE_BITS = 256;
    localparam real PERIOD = 10.0;
    localparam real RING_OFFSET = 3.0;

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    // Chain table from the tracer
    integer length [0:CHAINS-1];
    reg invert [0:CHAINS-1];
    reg on_ring [0:CHAINS-1];
    reg loaded [0:CHAINS-1];
    integer longest = 0;
    integer table_errors = 0;

    // Results by chain
    integer cycle [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    reg running = 1'b0;
    integer core_cycles = 0;

    vrob dut (
        .core_clk           (core_clk),
        .core_rst_n         (1'b1),
        .ring_clk           (ring_clk),
        .ring_rst_n         (1'b1),
        .scan_en            (1'b1),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .dispatch_valid     (1'b0),
        .dispatch_ready     (),
        .dispatch_entry     (),
        .dispatch_pc        (48'd0),
        .dispatch_vl        (13'd0),
        .dispatch_vtype     (8'd0),
        .dispatch_groups    (7'd0),
        .dispatch_dest      (8'd0),
        .dispatch_class     (3'd0),
        .dispatch_tag_count (4'd0),
        .dispatch_old_tags  (64'd0),
        .lane_valid         (8'd0),
        .lane_ready         (),
        .lane_entry         (56'd0),
        .lane_group         (48'd0),
        .lane_fault         (8'd0),
        .lane_element       (96'd0),
        .lane_cause         (64'd0),
        .commit_valid       (),
        .commit_entry       (),
        .commit_dest        (),
        .commit_class       (),
        .release_valid      (),
        .release_tag        (),
        .store_ack_valid    (1'b0),
        .scalar_valid       (),
        .scalar_entry       (),
        .scalar_pc          (),
        .scalar_vl          (),
        .scalar_vtype       (),
        .scalar_vstart      (),
        .scalar_cause       (),
        .scalar_flush       (1'b0),
        .ring_req_valid     (1'b0),
        .ring_req_ready     (),
        .ring_req_write     (1'b0),
        .ring_req_addr      (6'd0),
        .ring_req_wdata     (32'd0),
        .ring_rsp_valid     (),
        .ring_rsp_error     (),
        .ring_rsp_rdata     ()
    );

    // Pattern bit of a chain at a shift cycle
    // The pattern can change only every fourth bit. A steady scan input holds
    // the flops of a chain steady, although their polarity alternates, and the
    // fewer toggles keep the logic quiet and the run short.
    function automatic pattern(input integer chain, input integer index);
        reg [31:0] mix;
        begin
            mix = (index >> 2) * 32'h9E3779B1 + chain * 32'h7F4A7C15 + 32'h1234567;
            mix = mix ^ (mix >> 15);
            mix = mix * 32'h2C1B3C6D;
            mix = mix ^ (mix >> 12);
            pattern = mix[9];
        end
    endfunction

    // Read the chain table
    initial begin : read_table
        integer file;
        integer count;
        integer index;
        integer chain_length;
        integer inverting;
        reg [8*64:1] clock_name;
        integer chain;

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            loaded[chain] = 1'b0;
            on_ring[chain] = 1'b0;
            cycle[chain] = 0;
            compared[chain] = 0;
            mismatches[chain] = 0;
        end

        if (!$value$plusargs("chains=%s", clock_name)) begin
            $display("scan shift: FAIL, no +chains= table given");
            $finish;
        end
        file = $fopen(clock_name, "r");
        if (file == 0) begin
            $display("scan shift: FAIL, cannot open the chain table %0s", clock_name);
            $finish;
        end

        count = $fscanf(file, "%d %d %d %s\n", index, chain_length, inverting, clock_name);
        while (count == 4) begin
            if (index < 0 || index >= CHAINS || loaded[index] || chain_length < 1) begin
                $display("scan shift: ERROR bad chain table line for chain %0d", index);
                table_errors = table_errors + 1;
            end else if (clock_name != "core_clk" && clock_name != "ring_clk") begin
                $display("scan shift: ERROR chain %0d is clocked by %0s, not by one clock port", index, clock_name);
                table_errors = table_errors + 1;
            end else begin
                loaded[index] = 1'b1;
                length[index] = chain_length;
                invert[index] = inverting[0];
                on_ring[index] = (clock_name == "ring_clk");
                if (chain_length > longest) begin
                    longest = chain_length;
                end
            end
            count = $fscanf(file, "%d %d %d %s\n", index, chain_length, inverting, clock_name);
        end
        if (!$feof(file)) begin
            $display("scan shift: ERROR unreadable line in the chain table");
            table_errors = table_errors + 1;
        end
        $fclose(file);

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!loaded[chain]) begin
                $display("scan shift: ERROR chain %0d is missing from the chain table", chain);
                table_errors = table_errors + 1;
            end
        end
        if (table_errors > 0) begin
            $display("scan shift: FAIL, %0d errors in the chain table", table_errors);
            $finish;
        end
        running = 1'b1;
    end

    // Run both clocks at the shift period, the ring clock a little later
    always #(PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(RING_OFFSET);
        forever #(PERIOD / 2) ring_clk = ~ring_clk;
    end

    always @(posedge core_clk) begin
        if (running) begin
            core_cycles = core_cycles + 1;
        end
    end

    // Shift each chain on its own clock: sample scan_out, then drive scan_in, at the falling edge
    genvar chain;
    generate
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin : shift
            wire clock = on_ring[chain] ? ring_clk : core_clk;

            always @(negedge clock) begin
                if (running) begin
                    if (cycle[chain] >= length[chain] && compared[chain] < COMPARE_BITS) begin
                        compared[chain] = compared[chain] + 1;
                        if (scan_out[chain] !== (pattern(chain, cycle[chain] - length[chain]) ^ invert[chain])) begin
                            mismatches[chain] = mismatches[chain] + 1;
                            if (mismatches[chain] <= 4) begin
                                $display("scan shift: chain %0d cycle %0d: scan_out is %b, expected %b",
                                         chain, cycle[chain], scan_out[chain],
                                         pattern(chain, cycle[chain] - length[chain]) ^ invert[chain]);
                            end
                        end
                    end
                    scan_in[chain] <= pattern(chain, cycle[chain]);
                    cycle[chain] = cycle[chain] + 1;
                end
            end
        end
    endgenerate

    // Report progress and the result of every chain
    initial begin : report
        integer chain;
        integer failed;
        integer done;

        wait (running);
        $display("scan shift: shifting %0d bits through the longest chain (%0d flops) at %0.1f ns",
                 longest + COMPARE_BITS, longest, PERIOD);
        done = 0;
        while (!done) begin
            #(PERIOD * 10);
            done = 1;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (compared[chain] < COMPARE_BITS) begin
                    done = 0;
                end
            end
            if (core_cycles % 250 == 0) begin
                $display("scan shift: %0d ns, core cycle %0d of %0d", $time, core_cycles, longest + COMPARE_BITS);
            end
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan shift: chain %0d: %0d flops on %0s, %0d bits compared, %0d mismatches: %0s",
                     chain, length[chain], on_ring[chain] ? "ring_clk" : "core_clk", compared[chain],
                     mismatches[chain], mismatches[chain] == 0 ? "pass" : "FAIL");
            if (mismatches[chain] != 0) begin
                failed = failed + 1;
            end
        end
        if (failed == 0) begin
            $display("scan shift: PASS, all %0d chains", CHAINS);
        end else begin
            $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
        end
        $finish;
    end

endmodule
