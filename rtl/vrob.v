// VROB top level

module vrob #(
    parameter WINDOW_DEPTH = 4
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire         dispatch_valid,
    output wire         dispatch_ready,
    output wire [6:0]   dispatch_entry,
    input  wire [47:0]  dispatch_pc,
    input  wire [12:0]  dispatch_vl,
    input  wire [7:0]   dispatch_vtype,
    input  wire [6:0]   dispatch_groups,
    input  wire [7:0]   dispatch_dest,
    input  wire [2:0]   dispatch_class,
    input  wire [3:0]   dispatch_tag_count,
    input  wire [63:0]  dispatch_old_tags,

    input  wire [7:0]   lane_valid,
    output wire [7:0]   lane_ready,
    input  wire [55:0]  lane_entry,
    input  wire [47:0]  lane_group,
    input  wire [7:0]   lane_fault,
    input  wire [95:0]  lane_element,
    input  wire [63:0]  lane_cause,

    output wire [1:0]   commit_valid,
    output wire [13:0]  commit_entry,
    output wire [15:0]  commit_dest,
    output wire [5:0]   commit_class,

    output wire [1:0]   release_valid,
    output wire [15:0]  release_tag,

    input  wire         store_ack_valid,

    output wire         scalar_valid,
    output wire [6:0]   scalar_entry,
    output wire [47:0]  scalar_pc,
    output wire [12:0]  scalar_vl,
    output wire [7:0]   scalar_vtype,
    output wire [11:0]  scalar_vstart,
    output wire [7:0]   scalar_cause,
    input  wire         scalar_flush,

    input  wire         ring_req_valid,
    output wire         ring_req_ready,
    input  wire         ring_req_write,
    input  wire [5:0]   ring_req_addr,
    input  wire [31:0]  ring_req_wdata,
    output wire         ring_rsp_valid,
    output wire         ring_rsp_error,
    output wire [31:0]  ring_rsp_rdata
);

    localparam SLOT_BITS = (WINDOW_DEPTH == 16) ? 4 : (WINDOW_DEPTH == 8) ? 3 : 2;

    genvar lane;
    genvar parity;

    // Resets
    wire core_reset;
    wire ring_reset;

    vrob_reset_sync core_reset_sync (
        .clk      (core_clk),
        .rst_n_in (core_rst_n),
        .reset    (core_reset)
    );

    vrob_reset_sync ring_reset_sync (
        .clk      (ring_clk),
        .rst_n_in (ring_rst_n),
        .reset    (ring_reset)
    );

    assign scan_out = 8'd0;

    // Signals between the units
    wire          flush;
    wire          control_hold;
    wire          dispatch_block;
    wire [7:0]    head;
    wire [7:0]    drain;
    wire [7:0]    alloc_tail;
    wire [7:0]    occupancy;

    wire [127:0]  entry_fresh;
    wire [895:0]  entry_lowest;
    wire [895:0]  entry_groups;
    wire [383:0]  entry_class;
    wire [1023:0] entry_dest;
    wire [1023:0] entry_tag_zero;
    wire [511:0]  entry_tag_count;
    wire [127:0]  entry_tag_zero_sent;

    wire [7:0]    report_valid;
    wire [271:0]  report;
    wire [7:0]    report_take;

    wire [1:0]    fresh_clear_valid;
    wire [13:0]   fresh_clear_entry;
    wire [1:0]    write_valid;
    wire [13:0]   write_entry;
    wire [1:0]    write_whole;
    wire [127:0]  write_done;
    wire [127:0]  write_fault;
    wire          record_write_enable;
    wire          record_candidate;
    wire [6:0]    record_write_entry;
    wire [63:0]   record_write_data;
    wire [5:0]    lowest_write_group;

    wire [1:0]    bank_read_enable;
    wire [11:0]   bank_read_addr;
    wire [127:0]  done_read_data;
    wire [127:0]  fault_read_data;

    wire [WINDOW_DEPTH-1:0]    slot_loaded;
    wire [64*WINDOW_DEPTH-1:0] slot_done;
    wire [64*WINDOW_DEPTH-1:0] slot_fault;
    wire [7*WINDOW_DEPTH-1:0]  slot_groups;
    wire [3*WINDOW_DEPTH-1:0]  slot_class;
    wire [8*WINDOW_DEPTH-1:0]  slot_dest;
    wire [WINDOW_DEPTH-1:0]    slot_retire;
    wire [WINDOW_DEPTH-1:0]    release_prefix;
    wire [1:0]                 report_release;
    wire [13:0]                report_release_entry;

    wire [1:0]    store_count_increment;
    wire          stop;
    wire          stop_group_zero;
    wire [2:0]    stop_class;
    wire [1:0]    retired_count;
    wire [3:0]    committed_groups;

    wire [5:0]    store_count;
    wire          count_zero;
    wire          room_one;
    wire          room_two;
    wire          fault_increment;
    wire          fault_capture;

    wire [3:0]    sent_valid;
    wire [27:0]   sent_entry;
    wire          old_tag_read_enable;
    wire [6:0]    old_tag_read_addr;
    wire [63:0]   old_tag_read_data;
    wire [1:0]    released_count;

    wire          precise_read_enable;
    wire [6:0]    precise_read_addr;
    wire [63:0]   record_read_data;
    wire [63:0]   payload_low_read_data;
    wire [63:0]   payload_high_read_data;

    wire          payload_write_enable;
    wire [6:0]    payload_write_addr;
    wire [63:0]   payload_low_write_data;
    wire [63:0]   payload_high_write_data;
    wire          old_tag_write_enable;
    wire [6:0]    old_tag_write_addr;
    wire [63:0]   old_tag_write_data;
    wire [3:0]    tag_count_write_data;

    // Lane links
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : link
            vrob_lane_buffer buffer (
                .clk          (core_clk),
                .reset        (core_reset),
                .flush        (flush),
                .scan_enable  (scan_en),
                .pin_valid    (lane_valid[lane]),
                .pin_ready    (lane_ready[lane]),
                .pin_entry    (lane_entry[7*lane +: 7]),
                .pin_group    (lane_group[6*lane +: 6]),
                .pin_fault    (lane_fault[lane]),
                .pin_element  (lane_element[12*lane +: 12]),
                .pin_cause    (lane_cause[8*lane +: 8]),
                .report_valid (report_valid[lane]),
                .report       (report[34*lane +: 34]),
                .report_take  (report_take[lane])
            );
        end
    endgenerate

    // Coalescer
    vrob_coalesce coalesce (
        .clk                 (core_clk),
        .reset               (core_reset),
        .flush               (flush),
        .scan_enable         (scan_en),
        .report_valid        (report_valid),
        .report              (report),
        .report_take         (report_take),
        .entry_fresh         (entry_fresh),
        .entry_lowest        (entry_lowest),
        .fresh_clear_valid   (fresh_clear_valid),
        .fresh_clear_entry   (fresh_clear_entry),
        .write_valid         (write_valid),
        .write_entry         (write_entry),
        .write_whole         (write_whole),
        .write_done          (write_done),
        .write_fault         (write_fault),
        .record_write_enable (record_write_enable),
        .record_candidate    (record_candidate),
        .record_write_entry  (record_write_entry),
        .record_write_data   (record_write_data),
        .lowest_write_group  (lowest_write_group)
    );

    // Done and fault banks, split by entry parity
    generate
        for (parity = 0; parity < 2; parity = parity + 1) begin : bank
            wire [63:0] done_bits;
            wire [63:0] fault_bits;

            assign done_bits = write_done[64*parity +: 64];
            assign fault_bits = write_fault[64*parity +: 64];

            // A first write to a fresh row writes the whole row
            vrob_sram_64x64 done_bank (
                .clk          (core_clk),
                .read_enable  (bank_read_enable[parity]),
                .read_addr    (bank_read_addr[6*parity +: 6]),
                .read_data    (done_read_data[64*parity +: 64]),
                .write_enable (write_valid[parity]),
                .write_addr   (write_entry[7*parity+1 +: 6]),
                .write_data   (done_bits),
                .write_mask   (write_whole[parity] ? 64'hFFFF_FFFF_FFFF_FFFF : done_bits)
            );

            vrob_sram_64x64 fault_bank (
                .clk          (core_clk),
                .read_enable  (bank_read_enable[parity]),
                .read_addr    (bank_read_addr[6*parity +: 6]),
                .read_data    (fault_read_data[64*parity +: 64]),
                .write_enable (write_valid[parity]),
                .write_addr   (write_entry[7*parity+1 +: 6]),
                .write_data   (fault_bits),
                .write_mask   (write_whole[parity] ? 64'hFFFF_FFFF_FFFF_FFFF : fault_bits)
            );
        end
    endgenerate

    // Allocator
    vrob_alloc alloc (
        .clk                     (core_clk),
        .reset                   (core_reset),
        .flush                   (flush),
        .scan_enable             (scan_en),
        .dispatch_valid          (dispatch_valid),
        .dispatch_ready          (dispatch_ready),
        .dispatch_entry          (dispatch_entry),
        .dispatch_pc             (dispatch_pc),
        .dispatch_vl             (dispatch_vl),
        .dispatch_vtype          (dispatch_vtype),
        .dispatch_groups         (dispatch_groups),
        .dispatch_dest           (dispatch_dest),
        .dispatch_class          (dispatch_class),
        .dispatch_tag_count      (dispatch_tag_count),
        .dispatch_old_tags       (dispatch_old_tags),
        .control_hold            (control_hold),
        .dispatch_block          (dispatch_block),
        .head                    (head),
        .drain                   (drain),
        .fresh_clear_valid       (fresh_clear_valid),
        .fresh_clear_entry       (fresh_clear_entry),
        .lowest_candidate        (record_candidate),
        .lowest_write_entry      (record_write_entry),
        .lowest_write_group      (lowest_write_group),
        .sent_valid              (sent_valid),
        .sent_entry              (sent_entry),
        .alloc_tail              (alloc_tail),
        .occupancy               (occupancy),
        .entry_fresh             (entry_fresh),
        .entry_lowest            (entry_lowest),
        .entry_groups            (entry_groups),
        .entry_class             (entry_class),
        .entry_dest              (entry_dest),
        .entry_tag_zero          (entry_tag_zero),
        .entry_tag_count         (entry_tag_count),
        .entry_tag_zero_sent     (entry_tag_zero_sent),
        .payload_write_enable    (payload_write_enable),
        .payload_write_addr      (payload_write_addr),
        .payload_low_write_data  (payload_low_write_data),
        .payload_high_write_data (payload_high_write_data),
        .old_tag_write_enable    (old_tag_write_enable),
        .old_tag_write_addr      (old_tag_write_addr),
        .old_tag_write_data      (old_tag_write_data),
        .tag_count_write_data    (tag_count_write_data)
    );

    // Head window
    vrob_window #(
        .WINDOW_DEPTH (WINDOW_DEPTH),
        .SLOT_BITS    (SLOT_BITS)
    ) window (
        .clk                  (core_clk),
        .reset                (core_reset),
        .flush                (flush),
        .scan_enable          (scan_en),
        .head                 (head),
        .slot_retire          (slot_retire),
        .alloc_tail           (alloc_tail),
        .write_valid          (write_valid),
        .write_entry          (write_entry),
        .write_whole          (write_whole),
        .write_done           (write_done),
        .write_fault          (write_fault),
        .entry_fresh          (entry_fresh),
        .entry_groups         (entry_groups),
        .entry_class          (entry_class),
        .entry_dest           (entry_dest),
        .bank_read_enable     (bank_read_enable),
        .bank_read_addr       (bank_read_addr),
        .done_read_data       (done_read_data),
        .fault_read_data      (fault_read_data),
        .slot_loaded          (slot_loaded),
        .slot_done            (slot_done),
        .slot_fault           (slot_fault),
        .slot_groups          (slot_groups),
        .slot_class           (slot_class),
        .slot_dest            (slot_dest),
        .release_prefix       (release_prefix),
        .report_release       (report_release),
        .report_release_entry (report_release_entry)
    );

    // Commit
    vrob_commit #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) commit (
        .clk                   (core_clk),
        .reset                 (core_reset),
        .flush                 (flush),
        .slot_loaded           (slot_loaded),
        .slot_done             (slot_done),
        .slot_fault            (slot_fault),
        .slot_groups           (slot_groups),
        .slot_class            (slot_class),
        .slot_dest             (slot_dest),
        .count_zero            (count_zero),
        .room_one              (room_one),
        .room_two              (room_two),
        .head                  (head),
        .slot_retire           (slot_retire),
        .store_count_increment (store_count_increment),
        .stop                  (stop),
        .stop_group_zero       (stop_group_zero),
        .stop_class            (stop_class),
        .commit_valid          (commit_valid),
        .commit_entry          (commit_entry),
        .commit_dest           (commit_dest),
        .commit_class          (commit_class),
        .retired_count         (retired_count),
        .committed_groups      (committed_groups)
    );

    // Store ordering
    vrob_order order (
        .clk              (core_clk),
        .reset            (core_reset),
        .store_ack_valid  (store_ack_valid),
        .commit_increment (store_count_increment),
        .fault_increment  (fault_increment),
        .store_count      (store_count),
        .count_zero       (count_zero),
        .room_one         (room_one),
        .room_two         (room_two)
    );

    // Release
    vrob_release #(
        .WINDOW_DEPTH (WINDOW_DEPTH),
        .SLOT_BITS    (SLOT_BITS)
    ) release_unit (
        .clk                  (core_clk),
        .reset                (core_reset),
        .head                 (head),
        .release_prefix       (release_prefix),
        .report_release       (report_release),
        .report_release_entry (report_release_entry),
        .entry_tag_zero       (entry_tag_zero),
        .entry_tag_count      (entry_tag_count),
        .entry_tag_zero_sent  (entry_tag_zero_sent),
        .entry_write_valid    (old_tag_write_enable),
        .entry_write_entry    (old_tag_write_addr),
        .entry_write_tag      (old_tag_write_data[7:0]),
        .entry_write_count    (tag_count_write_data),
        .sent_valid           (sent_valid),
        .sent_entry           (sent_entry),
        .old_tag_read_enable  (old_tag_read_enable),
        .old_tag_read_addr    (old_tag_read_addr),
        .old_tag_read_data    (old_tag_read_data),
        .drain                (drain),
        .release_valid        (release_valid),
        .release_tag          (release_tag),
        .released_count       (released_count)
    );

    // Precise merge
    vrob_precise precise (
        .clk                    (core_clk),
        .reset                  (core_reset),
        .scan_enable            (scan_en),
        .head                   (head),
        .stop                   (stop),
        .stop_group_zero        (stop_group_zero),
        .stop_class             (stop_class),
        .count_zero             (count_zero),
        .room_one               (room_one),
        .read_enable            (precise_read_enable),
        .read_addr              (precise_read_addr),
        .record_read_data       (record_read_data),
        .payload_low_read_data  (payload_low_read_data),
        .payload_high_read_data (payload_high_read_data),
        .scalar_flush           (scalar_flush),
        .scalar_valid           (scalar_valid),
        .scalar_entry           (scalar_entry),
        .scalar_pc              (scalar_pc),
        .scalar_vl              (scalar_vl),
        .scalar_vtype           (scalar_vtype),
        .scalar_vstart          (scalar_vstart),
        .scalar_cause           (scalar_cause),
        .flush                  (flush),
        .fault_increment        (fault_increment),
        .fault_capture          (fault_capture),
        .dispatch_block         (dispatch_block)
    );

    // Payload, old tags and fault records
    vrob_sram_128x64 payload_low (
        .clk          (core_clk),
        .read_enable  (precise_read_enable),
        .read_addr    (precise_read_addr),
        .read_data    (payload_low_read_data),
        .write_enable (payload_write_enable),
        .write_addr   (payload_write_addr),
        .write_data   (payload_low_write_data),
        .write_mask   (64'hFFFF_FFFF_FFFF_FFFF)
    );

    vrob_sram_128x64 payload_high (
        .clk          (core_clk),
        .read_enable  (precise_read_enable),
        .read_addr    (precise_read_addr),
        .read_data    (payload_high_read_data),
        .write_enable (payload_write_enable),
        .write_addr   (payload_write_addr),
        .write_data   (payload_high_write_data),
        .write_mask   (64'hFFFF_FFFF_FFFF_FFFF)
    );

    vrob_sram_128x64 old_tags (
        .clk          (core_clk),
        .read_enable  (old_tag_read_enable),
        .read_addr    (old_tag_read_addr),
        .read_data    (old_tag_read_data),
        .write_enable (old_tag_write_enable),
        .write_addr   (old_tag_write_addr),
        .write_data   (old_tag_write_data),
        .write_mask   (64'hFFFF_FFFF_FFFF_FFFF)
    );

    vrob_sram_128x64 fault_records (
        .clk          (core_clk),
        .read_enable  (precise_read_enable),
        .read_addr    (precise_read_addr),
        .read_data    (record_read_data),
        .write_enable (record_write_enable),
        .write_addr   (record_write_entry),
        .write_data   (record_write_data),
        .write_mask   (64'hFFFF_FFFF_FFFF_FFFF)
    );

    // Ring control port
    vrob_ring ring (
        .ring_clk           (ring_clk),
        .ring_reset         (ring_reset),
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .ring_req_valid     (ring_req_valid),
        .ring_req_ready     (ring_req_ready),
        .ring_req_write     (ring_req_write),
        .ring_req_addr      (ring_req_addr),
        .ring_req_wdata     (ring_req_wdata),
        .ring_rsp_valid     (ring_rsp_valid),
        .ring_rsp_error     (ring_rsp_error),
        .ring_rsp_rdata     (ring_rsp_rdata),
        .status_entries     (occupancy),
        .status_store_count (store_count),
        .status_fault       (scalar_valid),
        .retire_count       (retired_count),
        .commit_group_count (committed_groups),
        .release_count      (released_count),
        .fault_capture      (fault_capture),
        .fault_vstart       (scalar_vstart),
        .fault_cause        (scalar_cause),
        .fault_entry        (scalar_entry),
        .control_hold       (control_hold)
    );

endmodule
