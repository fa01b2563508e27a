// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

    localparam real CORE_PERIOD = 1.111;
    localparam real RING_PERIOD = 5.0;
    localparam real RING_OFFSET = 0.37;
    localparam real RESET_START = 2.0;
    localparam integer IDLE_CYCLES = 500;
    localparam integer TRAFFIC_TIMEOUT = 400;
    localparam integer TAIL_CYCLES = 200;

    // Every input starts unknown
    reg          core_clk = 1'b0;
    reg          core_rst_n;
    reg          ring_clk = 1'b0;
    reg          ring_rst_n;
    reg          scan_en;
    reg  [7:0]   scan_in;
    wire [7:0]   scan_out;

    reg          dispatch_valid;
    wire         dispatch_ready;
    wire [6:0]   dispatch_entry;
    reg  [47:0]  dispatch_pc;
    reg  [12:0]  dispatch_vl;
    reg  [7:0]   dispatch_vtype;
    reg  [6:0]   dispatch_groups;
    reg  [7:0]   dispatch_dest;
    reg  [2:0]   dispatch_class;
    reg  [3:0]   dispatch_tag_count;
    reg  [63:0]  dispatch_old_tags;

    reg  [7:0]   lane_valid;
    wire [7:0]   lane_ready;
    reg  [55:0]  lane_entry;
    reg  [47:0]  lane_group;
    reg  [7:0]   lane_fault;
    reg  [95:0]  lane_element;
    reg  [63:0]  lane_cause;

    wire [1:0]   commit_valid;
    wire [13:0]  commit_entry;
    wire [15:0]  commit_dest;
    wire [5:0]   commit_class;
    wire [1:0]   release_valid;
    wire [15:0]  release_tag;

    reg          store_ack_valid;

    wire         scalar_valid;
    wire [6:0]   scalar_entry;
    wire [47:0]  scalar_pc;
    wire [12:0]  scalar_vl;
    wire [7:0]   scalar_vtype;
    wire [11:0]  scalar_vstart;
    wire [7:0]   scalar_cause;
    reg          scalar_flush;

    reg          ring_req_valid;
    wire         ring_req_ready;
    reg          ring_req_write;
    reg  [5:0]   ring_req_addr;
    reg  [31:0]  ring_req_wdata;
    wire         ring_rsp_valid;
    wire         ring_rsp_error;
    wire [31:0]  ring_rsp_rdata;

    vrob dut (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_rst_n),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .dispatch_valid     (dispatch_valid),
        .dispatch_ready     (dispatch_ready),
        .dispatch_entry     (dispatch_entry),
        .dispatch_pc        (dispatch_pc),
        .dispatch_vl        (dispatch_vl),
        .dispatch_vtype     (dispatch_vtype),
        .dispatch_groups    (dispatch_groups),
        .dispatch_dest      (dispatch_dest),
        .dispatch_class     (dispatch_class),
        .dispatch_tag_count (dispatch_tag_count),
        .dispatch_old_tags  (dispatch_old_tags),
        .lane_valid         (lane_valid),
        .lane_ready         (lane_ready),
        .lane_entry         (lane_entry),
        .lane_group         (lane_group),
        .lane_fault         (lane_fault),
        .lane_element       (lane_element),
        .lane_cause         (lane_cause),
        .commit_valid       (commit_valid),
        .commit_entry       (commit_entry),
        .commit_dest        (commit_dest),
        .commit_class       (commit_class),
        .release_valid      (release_valid),
        .release_tag        (release_tag),
        .store_ack_valid    (store_ack_valid),
        .scalar_valid       (scalar_valid),
        .scalar_entry       (scalar_entry),
        .scalar_pc          (scalar_pc),
        .scalar_vl          (scalar_vl),
        .scalar_vtype       (scalar_vtype),
        .scalar_vstart      (scalar_vstart),
        .scalar_cause       (scalar_cause),
        .scalar_flush       (scalar_flush),
        .ring_req_valid     (ring_req_valid),
        .ring_req_ready     (ring_req_ready),
        .ring_req_write     (ring_req_write),
        .ring_req_addr      (ring_req_addr),
        .ring_req_wdata     (ring_req_wdata),
        .ring_rsp_valid     (ring_rsp_valid),
        .ring_rsp_error     (ring_rsp_error),
        .ring_rsp_rdata     (ring_rsp_rdata)
    );

    // Clocks
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(RING_OFFSET);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Unknown checks
    integer errors = 0;
    integer checks = 0;
    integer core_edges = 0;
    integer ring_edges = 0;
    reg     core_counting = 1'b0;
    reg     ring_counting = 1'b0;

    task automatic check;
        input [8*24:1] name;
        input value;
        input [8*8:1] clock_name;
        begin
            checks = checks + 1;
            if (value === 1'bx) begin
                errors = errors + 1;
                if (errors <= 20) begin
                    $display("fourstate: ERROR %0s is unknown at %0.3f ns, %0s cycle %0d after its reset fell",
                             name, $realtime, clock_name, clock_name == "core_clk" ? core_edges : ring_edges);
                end
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (core_counting) begin
            core_edges = core_edges + 1;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_counting) begin
            ring_edges = ring_edges + 1;
        end
    end

    // Check the core outputs from the third core cycle after core_rst_n falls
    always @(negedge core_clk) begin
        if (core_edges >= 3) begin
            check("dispatch_ready", ^dispatch_ready, "core_clk");
            check("lane_ready", ^lane_ready, "core_clk");
            check("commit_valid", ^commit_valid, "core_clk");
            check("release_valid", ^release_valid, "core_clk");
            check("scalar_valid", ^scalar_valid, "core_clk");
            check("scan_out", ^scan_out, "core_clk");
            if (dispatch_ready === 1'b1) begin
                check("dispatch_entry", ^dispatch_entry, "core_clk");
            end
            if (commit_valid[0] === 1'b1) begin
                check("commit slot 0 fields", ^{commit_entry[6:0], commit_dest[7:0], commit_class[2:0]}, "core_clk");
            end
            if (commit_valid[1] === 1'b1) begin
                check("commit slot 1 fields", ^{commit_entry[13:7], commit_dest[15:8], commit_class[5:3]}, "core_clk");
            end
            if (release_valid[0] === 1'b1) begin
                check("release_tag slot 0", ^release_tag[7:0], "core_clk");
            end
            if (release_valid[1] === 1'b1) begin
                check("release_tag slot 1", ^release_tag[15:8], "core_clk");
            end
            if (scalar_valid === 1'b1) begin
                check("scalar fields", ^{scalar_entry, scalar_pc, scalar_vl, scalar_vtype, scalar_vstart, scalar_cause}, "core_clk");
            end
        end
    end

    // Check the ring outputs from the fourth ring cycle after ring_rst_n falls
    always @(negedge ring_clk) begin
        if (ring_edges >= 4) begin
            check("ring_req_ready", ^ring_req_ready, "ring_clk");
            check("ring_rsp_valid", ^ring_rsp_valid, "ring_clk");
            check("ring_rsp_error", ^ring_rsp_error, "ring_clk");
            if (ring_rsp_valid === 1'b1) begin
                check("ring_rsp_rdata", ^ring_rsp_rdata, "ring_clk");
            end
        end
    end

    // Traffic counts
    integer retired = 0;
    integer released = 0;
    integer faults = 0;
    integer responses = 0;
    reg [31:0] response_data;
    reg        response_error;

    always @(posedge core_clk) begin
        if (core_edges >= 3) begin
            retired = retired + (commit_valid[0] === 1'b1) + (commit_valid[1] === 1'b1);
            released = released + (release_valid[0] === 1'b1) + (release_valid[1] === 1'b1);
        end
    end

    always @(posedge ring_clk) begin
        if (ring_edges >= 4 && ring_rsp_valid === 1'b1) begin
            responses = responses + 1;
            response_data = ring_rsp_rdata;
            response_error = ring_rsp_error;
        end
    end

    // Drive the idle values: every field unknown while its valid is low
    task automatic idle_dispatch;
        begin
            dispatch_valid = 1'b0;
            dispatch_pc = 48'bx;
            dispatch_vl = 13'bx;
            dispatch_vtype = 8'bx;
            dispatch_groups = 7'bx;
            dispatch_dest = 8'bx;
            dispatch_class = 3'bx;
            dispatch_tag_count = 4'bx;
            dispatch_old_tags = 64'bx;
        end
    endtask

    task automatic idle_lane;
        input integer lane;
        begin
            lane_valid[lane] = 1'b0;
            lane_entry[7*lane +: 7] = 7'bx;
            lane_group[6*lane +: 6] = 6'bx;
            lane_fault[lane] = 1'bx;
            lane_element[12*lane +: 12] = 12'bx;
            lane_cause[8*lane +: 8] = 8'bx;
        end
    endtask

    task automatic idle_ring;
        begin
            ring_req_valid = 1'b0;
            ring_req_write = 1'bx;
            ring_req_addr = 6'bx;
            ring_req_wdata = 32'bx;
        end
    endtask

    // Dispatch one instruction and return its entry
    task automatic dispatch;
        input [2:0] class_code;
        input [6:0] groups;
        input [3:0] tag_count;
        input [7:0] first_tag;
        output [6:0] entry;
        integer cycles;
        integer tag;
        begin
            @(negedge core_clk);
            dispatch_valid = 1'b1;
            dispatch_pc = {40'h0000_1000_00, first_tag};
            dispatch_vl = {groups, 3'd0};
            dispatch_vtype = 8'h03;
            dispatch_groups = groups;
            dispatch_dest = first_tag + 8'h40;
            dispatch_class = class_code;
            dispatch_tag_count = tag_count;
            dispatch_old_tags = 64'bx;
            for (tag = 0; tag < tag_count; tag = tag + 1) begin
                dispatch_old_tags[8*tag +: 8] = first_tag + tag;
            end
            cycles = 0;
            @(posedge core_clk);
            while (dispatch_ready !== 1'b1 && cycles < TRAFFIC_TIMEOUT) begin
                cycles = cycles + 1;
                @(posedge core_clk);
            end
            entry = dispatch_entry;
            @(negedge core_clk);
            idle_dispatch;
            if (cycles >= TRAFFIC_TIMEOUT) begin
                $display("fourstate: ERROR dispatch not accepted in %0d cycles", TRAFFIC_TIMEOUT);
                errors = errors + 1;
            end
        end
    endtask

    // Offer one lane report and hold it until it is taken
    task automatic report;
        input integer lane;
        input [6:0] entry;
        input [5:0] group;
        input fault;
        integer cycles;
        begin
            @(negedge core_clk);
            lane_valid[lane] = 1'b1;
            lane_entry[7*lane +: 7] = entry;
            lane_group[6*lane +: 6] = group;
            lane_fault[lane] = fault;
            lane_element[12*lane +: 12] = fault ? 12'd5 : 12'bx;
            lane_cause[8*lane +: 8] = fault ? 8'h0d : 8'bx;
            cycles = 0;
            @(posedge core_clk);
            while (lane_ready[lane] !== 1'b1 && cycles < TRAFFIC_TIMEOUT) begin
                cycles = cycles + 1;
                @(posedge core_clk);
            end
            @(negedge core_clk);
            idle_lane(lane);
            if (cycles >= TRAFFIC_TIMEOUT) begin
                $display("fourstate: ERROR lane %0d report not taken in %0d cycles", lane, TRAFFIC_TIMEOUT);
                errors = errors + 1;
            end
        end
    endtask

    // Make one ring request and wait for its response
    task automatic ring_request;
        input write;
        input [5:0] address;
        input [31:0] data;
        integer cycles;
        integer earlier;
        begin
            earlier = responses;
            @(negedge ring_clk);
            ring_req_valid = 1'b1;
            ring_req_write = write;
            ring_req_addr = address;
            ring_req_wdata = write ? data : 32'bx;
            cycles = 0;
            @(posedge ring_clk);
            while (ring_req_ready !== 1'b1 && cycles < TRAFFIC_TIMEOUT) begin
                cycles = cycles + 1;
                @(posedge ring_clk);
            end
            @(negedge ring_clk);
            idle_ring;
            while (responses == earlier && cycles < TRAFFIC_TIMEOUT) begin
                cycles = cycles + 1;
                @(negedge ring_clk);
            end
            if (cycles >= TRAFFIC_TIMEOUT) begin
                $display("fourstate: ERROR no response to the ring request for register %0d", address);
                errors = errors + 1;
            end else begin
                $display("fourstate: ring %0s of register %0d answered, data %h, error %b",
                         write ? "write" : "read", address, response_data, response_error);
            end
        end
    endtask

    // Wait for a count to reach a value
    task automatic wait_count;
        input [8*24:1] name;
        input integer target;
        integer cycles;
        integer value;
        begin
            cycles = 0;
            value = name == "retired" ? retired : name == "released" ? released : faults;
            while (value < target && cycles < TRAFFIC_TIMEOUT) begin
                @(posedge core_clk);
                cycles = cycles + 1;
                value = name == "retired" ? retired : name == "released" ? released : faults;
            end
            if (value < target) begin
                $display("fourstate: ERROR only %0d of %0d %0s after %0d cycles", value, target, name, TRAFFIC_TIMEOUT);
                errors = errors + 1;
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (core_edges >= 3 && scalar_valid === 1'b1 && scalar_flush !== 1'b1) begin
            faults = faults + 1;
        end
    end

    // Sequence
    integer core_reset_ns;
    integer ring_reset_ns;
    integer lane;
    reg [6:0] entry_alu;
    reg [6:0] entry_store;
    reg [6:0] entry_empty;
    reg [6:0] entry_fault;

    initial begin
        if (!$value$plusargs("core_reset_ns=%d", core_reset_ns)) begin
            core_reset_ns = 30;
        end
        if (!$value$plusargs("ring_reset_ns=%d", ring_reset_ns)) begin
            ring_reset_ns = 20;
        end

        // Assert both resets, each for its minimum length
        #(RESET_START);
        $display("fourstate: before reset dispatch_ready %b, lane_ready %b, commit_valid %b, ring_req_ready %b, ring_rsp_valid %b",
                 dispatch_ready, lane_ready, commit_valid, ring_req_ready, ring_rsp_valid);
        scan_en = 1'b0;
        store_ack_valid = 1'b0;
        scalar_flush = 1'b0;
        idle_dispatch;
        idle_ring;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            idle_lane(lane);
        end
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        core_counting = 1'b1;
        ring_counting = 1'b1;
        $display("fourstate: core_rst_n low for %0d ns, ring_rst_n low for %0d ns, from %0.3f ns",
                 core_reset_ns, ring_reset_ns, $realtime);
        fork
            begin
                #(core_reset_ns);
                core_rst_n = 1'b1;
            end
            begin
                #(ring_reset_ns);
                ring_rst_n = 1'b1;
            end
        join
        $display("fourstate: both resets released at %0.3f ns", $realtime);

        // Idle
        repeat (IDLE_CYCLES) @(posedge core_clk);
        $display("fourstate: %0d idle core cycles done, %0d checks, %0d errors", IDLE_CYCLES, checks, errors);

        // Traffic on the ring port and the core ports at once
        fork
            begin
                ring_request(1'b0, 6'd0, 32'd0);
                ring_request(1'b1, 6'd1, 32'd0);
                ring_request(1'b0, 6'd2, 32'd0);
            end
            begin
                dispatch(3'd0, 7'd2, 4'd2, 8'h21, entry_alu);
                dispatch(3'd2, 7'd1, 4'd1, 8'h23, entry_store);
                dispatch(3'd0, 7'd0, 4'd0, 8'h00, entry_empty);
                dispatch(3'd1, 7'd1, 4'd1, 8'h24, entry_fault);
                $display("fourstate: dispatched entries %0d %0d %0d %0d", entry_alu, entry_store, entry_empty, entry_fault);
                fork
                    report(0, entry_alu, 6'd0, 1'b0);
                    report(1, entry_alu, 6'd1, 1'b0);
                    report(2, entry_store, 6'd0, 1'b0);
                    report(3, entry_fault, 6'd0, 1'b1);
                join
                wait_count("retired", 3);
                wait_count("released", 3);
                wait_count("faults", 1);
                $display("fourstate: %0d retired, %0d tags released, %0s", retired, released,
                         faults > 0 ? "precise fault reported" : "no precise fault");
                @(negedge core_clk);
                scalar_flush = 1'b1;
                @(negedge core_clk);
                scalar_flush = 1'b0;
                store_ack_valid = 1'b1;
                @(negedge core_clk);
                store_ack_valid = 1'b0;
            end
        join
        $display("fourstate: traffic done at %0.3f ns", $realtime);

        // Idle again
        repeat (TAIL_CYCLES) @(posedge core_clk);

        if (responses != 3) begin
            $display("fourstate: ERROR %0d ring responses, expected 3", responses);
            errors = errors + 1;
        end
        if (retired != 3 || released != 3) begin
            $display("fourstate: ERROR %0d retirements and %0d releases, expected 3 and 3", retired, released);
            errors = errors + 1;
        end
        if (errors == 0 && checks > 0) begin
            $display("fourstate: PASS, %0d checks, no unknown output", checks);
        end else begin
            $display("fourstate: FAIL, %0d errors in %0d checks", errors, checks);
        end
        $finish;
    end

endmodule
