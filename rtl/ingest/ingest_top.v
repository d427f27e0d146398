// Ingest unit
module ingest_top #(
    parameter REGION_BLOCKS = 10240,
    parameter QUEUE_LOG2    = 8
) (
    input  wire         sys_clk,
    input  wire         sys_rst,
    input  wire         core_clk,
    input  wire         core_rst,

    // Sample stream from the packet engine (sys_clk)
    input  wire         smp_valid,
    output wire         smp_ready,
    input  wire [1:0]   smp_kind,
    input  wire [87:0]  smp_data,

    // Table writes from the register bridge (sys_clk)
    input  wire         cfg_valid,
    output wire         cfg_ready,
    input  wire [23:0]  cfg_addr,
    input  wire [31:0]  cfg_data,
    output wire         cfg_resp_valid,
    input  wire         cfg_resp_ready,
    output wire [1:0]   cfg_resp_status,
    input  wire         active_bank,
    output wire         applied_bank,
    output wire         commit_busy,

    // Dropped dumps (sys_clk)
    output wire         drop_valid,
    input  wire         drop_ready,
    output wire [31:0]  drop_seq,
    output wire [7:0]   drop_reason,

    // SDRAM client port 0 (core_clk)
    output wire         p0_req_valid,
    input  wire         p0_req_ready,
    output wire         p0_req_write,
    output wire [20:0]  p0_req_addr,
    output wire         p0_wdata_valid,
    input  wire         p0_wdata_ready,
    output wire [31:0]  p0_wdata,
    input  wire         p0_wdone,
    input  wire         p0_port_ready,

    // Hand-off to the scheduler (core_clk)
    output wire         binned_valid,
    input  wire         binned_ready,
    output wire         binned_region,
    output wire [1:0]   binned_regions,
    output wire [1:0]   held_regions,
    output wire [63:0]  held_seqs,
    output wire [31:0]  binned_seq,
    input  wire [8:0]   dir_addr,
    output wire [32:0]  dir_data,
    input  wire [5:0]   shift_addr,
    output wire [3:0]   shift_data,
    input  wire         region_free_valid,
    input  wire         region_free_region,

    // Counters (core_clk)
    output reg  [31:0]  count_samples,
    output reg  [31:0]  count_flagged,
    output wire [31:0]  count_records,
    output wire [31:0]  count_bursts,
    output wire [15:0]  count_binned,
    output wire [15:0]  count_dropped
);

    // Sample crossing. A dump start names its own calibration bank in bit 80.
    wire        sample_valid;
    wire        sample_ready;
    wire [89:0] sample_data;

    // Its ready comes from the fill level, which keeps the packet engine's valid off
    // every path into a flip-flop but the pointers and the memory write
    async_fifo #(.WIDTH(90), .DEPTH_LOG2(4), .LEVEL_READY(1)) u_sample_fifo (
        .wr_clk(sys_clk), .wr_rst(sys_rst),
        .wr_valid(smp_valid), .wr_ready(smp_ready), .wr_data({smp_kind, smp_data}), .wr_up(),
        .rd_clk(core_clk), .rd_rst(core_rst),
        .rd_valid(sample_valid), .rd_ready(sample_ready), .rd_data(sample_data), .rd_up());

    // Table write crossing and replies
    wire        op_valid;
    wire        op_ready;
    wire [46:0] op_data;
    wire        op_up;
    wire        core_op_valid;
    wire        core_op_ready;
    wire [46:0] core_op_data;
    wire        done_valid_core;
    wire        done_ready_core;
    wire        done_valid_sys;
    wire        done_ready_sys;
    wire        swap_valid_core;
    wire        swap_ready_core;
    wire        swap_bank_core;
    wire        swap_valid_sys;
    wire        swap_bank_sys;

    ingest_config u_config (
        .sys_clk(sys_clk), .sys_rst(sys_rst),
        .cfg_valid(cfg_valid), .cfg_ready(cfg_ready), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
        .cfg_resp_valid(cfg_resp_valid), .cfg_resp_ready(cfg_resp_ready), .cfg_resp_status(cfg_resp_status),
        .active_bank(active_bank), .applied_bank(applied_bank), .commit_busy(commit_busy),
        .op_valid(op_valid), .op_ready(op_ready), .op_data(op_data), .op_up(op_up),
        .done_valid(done_valid_sys), .done_ready(done_ready_sys),
        .swap_valid(swap_valid_sys), .swap_ready(), .swap_bank(swap_bank_sys));

    async_fifo #(.WIDTH(47), .DEPTH_LOG2(2), .LEVEL_READY(1)) u_config_fifo (
        .wr_clk(sys_clk), .wr_rst(sys_rst),
        .wr_valid(op_valid), .wr_ready(op_ready), .wr_data(op_data), .wr_up(op_up),
        .rd_clk(core_clk), .rd_rst(core_rst),
        .rd_valid(core_op_valid), .rd_ready(core_op_ready), .rd_data(core_op_data), .rd_up());

    handshake #(.WIDTH(1)) u_done (
        .src_clk(core_clk), .src_rst(core_rst),
        .src_valid(done_valid_core), .src_ready(done_ready_core), .src_data(1'b0),
        .dst_clk(sys_clk), .dst_rst(sys_rst),
        .dst_valid(done_valid_sys), .dst_ready(done_ready_sys), .dst_data());

    handshake #(.WIDTH(1)) u_swap (
        .src_clk(core_clk), .src_rst(core_rst),
        .src_valid(swap_valid_core), .src_ready(swap_ready_core), .src_data(swap_bank_core),
        .dst_clk(sys_clk), .dst_rst(sys_rst),
        .dst_valid(swap_valid_sys), .dst_ready(1'b1), .dst_data(swap_bank_sys));

    // The core reads the applied bank only once after its own reset
    wire applied_bank_core;

    sync_bit u_applied_sync (.clk(core_clk), .rst(1'b0), .d(applied_bank), .q(applied_bank_core));

    // The sys_clk reset as the tables see it, which ends the bank that they last copied from
    wire sys_reset_core;

    sync_bit u_sys_reset_sync (.clk(core_clk), .rst(1'b0), .d(sys_rst), .q(sys_reset_core));

    // Tables and sample issue
    wire        credit_available;
    wire        table_valid;
    wire [1:0]  table_kind;
    wire [87:0] table_data;
    wire [71:0] gain_p;
    wire [71:0] gain_q;
    wire [71:0] gain_p_cross;
    wire [71:0] gain_q_cross;
    wire [34:0] position_p;
    wire [34:0] position_q;
    wire [17:0] scale;
    wire        channel_masked;
    wire [127:0] shift_snapshot;
    wire        snapshot_valid;
    wire        bank;

    ingest_tables u_tables (
        .clk(core_clk), .rst(core_rst),
        .sample_valid(sample_valid), .sample_ready(sample_ready), .sample_data(sample_data),
        .credit_available(credit_available),
        .config_valid(core_op_valid), .config_ready(core_op_ready), .config_op(core_op_data),
        .config_done_valid(done_valid_core), .config_done_ready(done_ready_core),
        .applied_bank(applied_bank_core), .sys_reset(sys_reset_core),
        .swap_done_valid(swap_valid_core), .swap_done_ready(swap_ready_core), .bank(bank),
        .out_valid(table_valid), .out_kind(table_kind), .out_data(table_data),
        .out_gain_p(gain_p), .out_gain_q(gain_q),
        .out_gain_p_cross(gain_p_cross), .out_gain_q_cross(gain_q_cross),
        .out_position_p(position_p), .out_position_q(position_q),
        .out_scale(scale), .out_channel_masked(channel_masked),
        .snapshot_valid(snapshot_valid), .shift_snapshot(shift_snapshot));

    assign swap_bank_core = bank;

    // Arithmetic
    wire        record_valid;
    wire [1:0]  record_kind;
    wire        record_flagged;
    wire [63:0] record;
    wire [4:0]  record_channel;
    wire [2:0]  record_band_low;
    wire [2:0]  record_band_high;

    ingest_datapath u_datapath (
        .clk(core_clk), .rst(core_rst),
        .in_valid(table_valid), .in_kind(table_kind), .in_data(table_data),
        .in_gain_p(gain_p), .in_gain_q(gain_q),
        .in_gain_p_cross(gain_p_cross), .in_gain_q_cross(gain_q_cross),
        .in_position_p(position_p), .in_position_q(position_q),
        .in_scale(scale), .in_channel_masked(channel_masked),
        .out_valid(record_valid), .out_kind(record_kind), .out_flagged(record_flagged),
        .out_record(record), .out_channel(record_channel),
        .out_band_low(record_band_low), .out_band_high(record_band_high));

    // Records and tokens wait here for the binner. Samples are issued only
    // against a free entry, so the pipeline itself never stalls.
    localparam SKID_LOG2 = 4;

    wire        skid_valid;
    wire        skid_ready;
    wire [76:0] skid_data;
    reg  [SKID_LOG2:0] reserved;

    ingest_fifo #(.WIDTH(77), .DEPTH_LOG2(SKID_LOG2)) u_skid (
        .clk(core_clk), .rst(core_rst),
        .write_valid(record_valid & ~record_flagged), .write_ready(),
        .write_data({record_kind, record, record_channel, record_band_low, record_band_high}),
        .read_valid(skid_valid), .read_ready(skid_ready), .read_data(skid_data));

    // Return a credit one cycle late to keep the binner's decision off this counter
    wire release_entry = record_valid & record_flagged;
    wire reserve_entry = sample_valid & sample_ready;
    reg  free_entry;

    assign credit_available = ~reserved[SKID_LOG2];

    always @(posedge core_clk) begin
        free_entry <= skid_valid & skid_ready & ~core_rst;
        if (core_rst) begin
            reserved      <= 0;
            count_samples <= 32'd0;
            count_flagged <= 32'd0;
        end else begin
            reserved <= reserved + reserve_entry - release_entry - free_entry;
            if (reserve_entry & (sample_data[89:88] == 2'd0))
                count_samples <= count_samples + 1'b1;
            if (release_entry)
                count_flagged <= count_flagged + 1'b1;
        end
    end

    // Hold each dump's shifts until the binner takes its start. The table may
    // change again before that when dumps are short.
    wire        snapshot_present;
    wire        snapshot_pop;
    wire [127:0] snapshot_data;

    ingest_fifo #(.WIDTH(128), .DEPTH_LOG2(5), .BLOCK(1)) u_snapshot (
        .clk(core_clk), .rst(core_rst),
        .write_valid(snapshot_valid), .write_ready(), .write_data(shift_snapshot),
        .read_valid(snapshot_present), .read_ready(snapshot_pop), .read_data(snapshot_data));

    // Binning, bursts, directory and regions
    wire        drop_valid_core;
    wire        drop_ready_core;
    wire [31:0] drop_seq_core;
    wire [7:0]  drop_reason_core;

    ingest_binner #(.REGION_BLOCKS(REGION_BLOCKS), .QUEUE_LOG2(QUEUE_LOG2)) u_binner (
        .clk(core_clk), .rst(core_rst),
        .in_valid(skid_valid), .in_ready(skid_ready),
        .in_kind(skid_data[76:75]), .in_record(skid_data[74:11]), .in_channel(skid_data[10:6]),
        .in_band_low(skid_data[5:3]), .in_band_high(skid_data[2:0]),
        .snapshot_present(snapshot_present), .snapshot_data(snapshot_data), .snapshot_pop(snapshot_pop),
        .p0_req_valid(p0_req_valid), .p0_req_ready(p0_req_ready), .p0_req_write(p0_req_write),
        .p0_req_addr(p0_req_addr), .p0_wdata_valid(p0_wdata_valid), .p0_wdata_ready(p0_wdata_ready),
        .p0_wdata(p0_wdata), .p0_wdone(p0_wdone), .p0_port_ready(p0_port_ready),
        .binned_valid(binned_valid), .binned_ready(binned_ready), .binned_region(binned_region),
        .binned_regions(binned_regions), .binned_seq(binned_seq),
        .held_regions(held_regions), .held_seqs(held_seqs), .dir_addr(dir_addr), .dir_data(dir_data),
        .shift_addr(shift_addr), .shift_data(shift_data),
        .region_free_valid(region_free_valid), .region_free_region(region_free_region),
        .drop_valid(drop_valid_core), .drop_ready(drop_ready_core),
        .drop_seq(drop_seq_core), .drop_reason(drop_reason_core),
        .count_records(count_records), .count_bursts(count_bursts),
        .count_binned(count_binned), .count_dropped(count_dropped));

    // Reset the drop crossing from its own copy of the sys_clk reset. With the same
    // resets as the table-write crossing, synthesis merges the alive flip-flops of the
    // two, and the shared flip-flop then drives the read enable from across the unit.
    (* keep *) reg sys_rst_drop;

    always @(posedge sys_clk)
        sys_rst_drop <= sys_rst;

    async_fifo #(.WIDTH(40), .DEPTH_LOG2(3), .SPLIT_EMPTY(1)) u_drop_fifo (
        .wr_clk(core_clk), .wr_rst(core_rst),
        .wr_valid(drop_valid_core), .wr_ready(drop_ready_core), .wr_data({drop_reason_core, drop_seq_core}),
        .wr_up(),
        .rd_clk(sys_clk), .rd_rst(sys_rst_drop),
        .rd_valid(drop_valid), .rd_ready(drop_ready), .rd_data({drop_reason, drop_seq}), .rd_up());

endmodule
