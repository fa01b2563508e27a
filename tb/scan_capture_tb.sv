// Scan capture testbench

`timescale 1ns/1ps

module scan_capture_tb;

    `include "capture_sizes.svh"

    localparam integer REPORT_LIMIT = 4;
    // Two patterns on each clock, as the captures alternate
    localparam integer MIN_PATTERNS = 4;

    // Clocks of the netlist under test and of the reference copy
    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg reference_core_clk = 1'b0;
    reg reference_ring_clk = 1'b0;

    reg scan_en = 1'b1;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};

    reg [INPUT_BITS-1:0] functional_inputs = {INPUT_BITS{1'b0}};
    wire [OUTPUT_BITS-1:0] dut_outputs;
    wire [OUTPUT_BITS-1:0] reference_outputs;
    wire [CHAINS-1:0] scan_out = dut_outputs[SCAN_OUT_OFFSET +: CHAINS];

    `include "capture_instances.svh"

    // Chain tables
    integer chain_start [0:CHAINS-1];
    integer chain_length [0:CHAINS-1];
    reg chain_invert [0:CHAINS-1];
    reg [8*16:1] chain_clock [0:CHAINS-1];
    reg [FLOP_COUNT-1:0] flop_parity;
    reg [FLOP_COUNT-1:0] flop_on_ring;
    integer ring_flops;
    integer longest;

    // Flop states: loaded, read back from both netlists, captured by the reference
    reg [FLOP_COUNT-1:0] load_state;
    reg [FLOP_COUNT-1:0] dut_state;
    reg [FLOP_COUNT-1:0] reference_state;
    reg [FLOP_COUNT-1:0] expected_state;
    reg [FLOP_COUNT-1:0] captured_load;
    reg capture_on_ring;

    reg [63:0] macro_word [0:MACRO_COUNT-1];

    `include "capture_tables.svh"
    `include "capture_access.svh"

    // Results by chain and by pattern
    integer load_mismatches [0:CHAINS-1];
    integer unload_bits [0:CHAINS-1];
    integer unload_mismatches [0:CHAINS-1];
    integer pattern_load_mismatches;
    integer pattern_unload_bits;
    integer pattern_unload_mismatches;
    integer deposit_mismatches;
    integer output_mismatches;
    integer unknown_captures;
    integer pulsed_flops;
    integer pulsed_changes;
    integer held_flops;
    integer held_changes;
    integer pattern_pulsed_unloaded_changes;
    integer pattern_held_bits;
    integer pattern_held_unloaded_changes;
    reg capture_failed;
    integer errors = 0;

    integer seed;
    integer patterns;

    // Draw the flop states, inputs and register file words of a pattern
    // The bit shifted in changes at one flop in eight on average, because the
    // run time grows with the toggles in the chains and a fully random load
    // takes about twice as long.
    task draw_pattern;
        integer chain;
        integer index;
        reg [31:0] word;
        reg value;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                word = $random(seed);
                value = word[16];
                for (index = chain_start[chain]; index < chain_start[chain] + chain_length[chain]; index = index + 1) begin
                    word = $random(seed);
                    if (word[18:16] == 3'd0) begin
                        value = ~value;
                    end
                    load_state[index] = value ^ flop_parity[index];
                end
            end
            for (index = 0; index < INPUT_BITS; index = index + 1) begin
                word = $random(seed);
                functional_inputs[index] = word[16];
            end
            for (index = 0; index < MACRO_COUNT; index = index + 1) begin
                macro_word[index][31:0] = $random(seed);
                macro_word[index][63:32] = $random(seed);
            end
        end
    endtask

    // Name of a clock domain
    function [8*8:1] clock_name(input reg on_ring);
        clock_name = on_ring ? "ring_clk" : "core_clk";
    endfunction

    // Shift every chain by one bit
    // Every chain takes as many bits as the longest, so the shorter chains
    // take fill bits first. scan_out is checked before the edge.
    task shift_step(input reg loading, input reg unloading, input integer step);
        integer chain;
        integer position;
        integer flop;
        reg expected;
        reg loaded;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                position = chain_length[chain] - step;
                if (unloading && position >= 1) begin
                    flop = chain_start[chain] + position - 1;

                    // Compare with the loaded value by domain
                    loaded = captured_load[flop] ^ flop_parity[flop] ^ chain_invert[chain];
                    if (flop_on_ring[flop] === capture_on_ring) begin
                        if (scan_out[chain] !== loaded) begin
                            pattern_pulsed_unloaded_changes = pattern_pulsed_unloaded_changes + 1;
                        end
                    end else begin
                        pattern_held_bits = pattern_held_bits + 1;
                        if (scan_out[chain] !== loaded) begin
                            pattern_held_unloaded_changes = pattern_held_unloaded_changes + 1;
                            if (pattern_held_unloaded_changes <= REPORT_LIMIT) begin
                                $display("scan capture: chain %0d position %0d on %0s unloaded %b, loaded %b, but only %0s was pulsed",
                                         chain, position, clock_name(flop_on_ring[flop]), scan_out[chain], loaded,
                                         clock_name(capture_on_ring));
                            end
                        end
                    end

                    // Compare with the reference
                    expected = expected_state[flop] ^ flop_parity[flop] ^ chain_invert[chain];
                    unload_bits[chain] = unload_bits[chain] + 1;
                    pattern_unload_bits = pattern_unload_bits + 1;
                    if (scan_out[chain] !== expected) begin
                        unload_mismatches[chain] = unload_mismatches[chain] + 1;
                        pattern_unload_mismatches = pattern_unload_mismatches + 1;
                        if (pattern_unload_mismatches <= REPORT_LIMIT) begin
                            $display("scan capture: chain %0d position %0d unloaded %b, expected %b",
                                     chain, position, scan_out[chain], expected);
                        end
                    end
                end

                position = longest - step;
                scan_in[chain] = 1'b0;
                if (loading && position <= chain_length[chain]) begin
                    flop = chain_start[chain] + position - 1;
                    scan_in[chain] = load_state[flop] ^ flop_parity[flop];
                end
            end

            #2;
            core_clk = 1'b1;
            ring_clk = 1'b1;
            #5;
            core_clk = 1'b0;
            ring_clk = 1'b0;
            #3;
        end
    endtask

    // Compare the loaded flops with the pattern
    task check_load;
        integer chain;
        integer flop;
        begin
            read_dut;
            pattern_load_mismatches = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                for (flop = chain_start[chain]; flop < chain_start[chain] + chain_length[chain]; flop = flop + 1) begin
                    if (dut_state[flop] !== load_state[flop]) begin
                        load_mismatches[chain] = load_mismatches[chain] + 1;
                        pattern_load_mismatches = pattern_load_mismatches + 1;
                        if (pattern_load_mismatches <= REPORT_LIMIT) begin
                            $display("scan capture: chain %0d position %0d loaded %b, expected %b",
                                     chain, flop - chain_start[chain] + 1, dut_state[flop], load_state[flop]);
                        end
                    end
                end
            end
        end
    endtask

    // Deposit the pattern in the reference copy
    task deposit;
        integer flop;
        begin
            hold_reference;
            #1;
            clock_reference;
            #1;
            release_reference;
            #1;
            read_reference;
            deposit_mismatches = 0;
            for (flop = 0; flop < FLOP_COUNT; flop = flop + 1) begin
                if (reference_state[flop] !== load_state[flop]) begin
                    deposit_mismatches = deposit_mismatches + 1;
                end
            end
        end
    endtask

    // Capture on one edge of one clock with scan_en low, in both netlists
    // Only one clock is pulsed, as on a tester, because the two domains are
    // asynchronous and a shared edge in zero-delay simulation can hide or
    // make up effects across the synchronizers.
    task capture(input reg on_ring);
        integer bit_index;
        integer flop;
        begin
            scan_en = 1'b0;
            fill_macros;
            #2;

            output_mismatches = 0;
            for (bit_index = 0; bit_index < OUTPUT_BITS; bit_index = bit_index + 1) begin
                if (dut_outputs[bit_index] !== reference_outputs[bit_index] || (dut_outputs[bit_index] !== 1'b0 && dut_outputs[bit_index] !== 1'b1)) begin
                    output_mismatches = output_mismatches + 1;
                end
            end

            capture_on_ring = on_ring;
            captured_load = load_state;
            if (on_ring) begin
                ring_clk = 1'b1;
                reference_ring_clk = 1'b1;
            end else begin
                core_clk = 1'b1;
                reference_core_clk = 1'b1;
            end
            #1;
            read_reference;
            expected_state = reference_state;
            #4;
            ring_clk = 1'b0;
            reference_ring_clk = 1'b0;
            core_clk = 1'b0;
            reference_core_clk = 1'b0;
            #2;
            scan_en = 1'b1;
            #1;

            // Count the reference changes by domain
            unknown_captures = 0;
            pulsed_flops = 0;
            pulsed_changes = 0;
            held_flops = 0;
            held_changes = 0;
            for (flop = 0; flop < FLOP_COUNT; flop = flop + 1) begin
                if (flop_on_ring[flop] === on_ring) begin
                    pulsed_flops = pulsed_flops + 1;
                end else begin
                    held_flops = held_flops + 1;
                end
                if (expected_state[flop] !== 1'b0 && expected_state[flop] !== 1'b1) begin
                    unknown_captures = unknown_captures + 1;
                end else if (expected_state[flop] !== load_state[flop]) begin
                    if (flop_on_ring[flop] === on_ring) begin
                        pulsed_changes = pulsed_changes + 1;
                    end else begin
                        held_changes = held_changes + 1;
                    end
                end
            end
        end
    endtask

    initial begin : run
        integer chain;
        integer pass;
        integer step;
        integer flop;
        integer failed_chains;
        integer total_bits;
        integer total_mismatches;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("patterns=%d", patterns)) begin
            patterns = MIN_PATTERNS;
        end
        if (patterns < MIN_PATTERNS) begin
            $display("scan capture: FAIL, %0d patterns asked for, at least %0d needed", patterns, MIN_PATTERNS);
            $finish;
        end

        flop_on_ring = {FLOP_COUNT{1'bx}};
        load_tables;
        ring_flops = 0;
        for (flop = 0; flop < FLOP_COUNT; flop = flop + 1) begin
            if (flop_on_ring[flop] === 1'b1) begin
                ring_flops = ring_flops + 1;
            end else if (flop_on_ring[flop] !== 1'b0) begin
                $display("scan capture: FAIL, flop %0d has no clock domain in the tables", flop);
                $finish;
            end
        end
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            load_mismatches[chain] = 0;
            unload_bits[chain] = 0;
            unload_mismatches[chain] = 0;
            if (chain_length[chain] > longest) begin
                longest = chain_length[chain];
            end
        end
        $display("scan capture: %0d flops on %0d chains, longest %0d, %0d patterns from seed %0d",
                 FLOP_COUNT, CHAINS, longest, patterns, seed);
        $display("scan capture: %0d flops on core_clk, %0d on ring_clk, captures alternate from core_clk",
                 FLOP_COUNT - ring_flops, ring_flops);

        // Load each pattern while the previous one unloads
        for (pass = 0; pass <= patterns; pass = pass + 1) begin
            if (pass < patterns) begin
                draw_pattern;
                $display("scan capture: %0d ns, loading pattern %0d", $time, pass);
            end else begin
                $display("scan capture: %0d ns, unloading pattern %0d", $time, pass - 1);
            end
            $fflush;
            pattern_unload_bits = 0;
            pattern_unload_mismatches = 0;
            pattern_pulsed_unloaded_changes = 0;
            pattern_held_bits = 0;
            pattern_held_unloaded_changes = 0;
            for (step = 0; step < longest; step = step + 1) begin
                shift_step(pass < patterns, pass > 0, step);
            end

            // Report the unload by domain
            if (pass > 0) begin
                $display("scan capture: pattern %0d: %0d of %0d unloaded bits wrong, %0d of %0d %0s flops and %0d of %0d %0s flops unloaded changed",
                         pass - 1, pattern_unload_mismatches, pattern_unload_bits,
                         pattern_pulsed_unloaded_changes, pulsed_flops, clock_name(capture_on_ring),
                         pattern_held_unloaded_changes, pattern_held_bits, clock_name(!capture_on_ring));
                $fflush;
                if (capture_failed || pattern_unload_mismatches != 0 || pattern_held_unloaded_changes != 0
                        || pattern_held_bits != held_flops || pattern_pulsed_unloaded_changes == 0) begin
                    errors = errors + 1;
                end
            end

            // Capture on core_clk and ring_clk in turn
            if (pass < patterns) begin
                check_load;
                deposit;
                capture(pass % 2 == 1);
                $display("scan capture: pattern %0d: captured on %0s, %0d of %0d %0s flops and %0d of %0d %0s flops change, %0d flops loaded wrong, %0d deposited wrong, %0d output bits differ, %0d unknown",
                         pass, clock_name(capture_on_ring), pulsed_changes, pulsed_flops, clock_name(capture_on_ring),
                         held_changes, held_flops, clock_name(!capture_on_ring), pattern_load_mismatches,
                         deposit_mismatches, output_mismatches, unknown_captures);
                if (pulsed_changes == 0) begin
                    $display("scan capture: pattern %0d: no %0s flop changed, so the capture did nothing", pass,
                             clock_name(capture_on_ring));
                end
                capture_failed = deposit_mismatches != 0 || output_mismatches != 0 || unknown_captures != 0
                    || pulsed_changes == 0 || held_changes != 0;
            end
        end

        // Report by chain
        failed_chains = 0;
        total_bits = 0;
        total_mismatches = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan capture: chain %0d: %0d flops on %0s, %0d bits compared, %0d mismatches, %0d flops loaded wrong: %0s",
                     chain, chain_length[chain], chain_clock[chain], unload_bits[chain], unload_mismatches[chain],
                     load_mismatches[chain],
                     unload_mismatches[chain] == 0 && load_mismatches[chain] == 0 ? "pass" : "FAIL");
            total_bits = total_bits + unload_bits[chain];
            total_mismatches = total_mismatches + unload_mismatches[chain];
            if (unload_mismatches[chain] != 0 || load_mismatches[chain] != 0
                    || unload_bits[chain] != patterns * chain_length[chain]) begin
                failed_chains = failed_chains + 1;
            end
        end
        if (failed_chains == 0 && errors == 0) begin
            $display("scan capture: PASS, %0d patterns (%0d on core_clk, %0d on ring_clk), %0d bits compared, 0 mismatches",
                     patterns, (patterns + 1) / 2, patterns / 2, total_bits);
        end else begin
            $display("scan capture: FAIL, %0d of %0d chains and %0d of %0d patterns failed, %0d of %0d bits mismatched",
                     failed_chains, CHAINS, errors, patterns, total_mismatches, total_bits);
        end
        $finish;
    end

endmodule
