// Ingest timing wrapper
module ingest_ooc_top (
    input  wire         sys_clk,
    input  wire         sys_rst,
    input  wire         core_clk,
    input  wire         core_rst,

    input  wire         smp_valid,
    output reg          smp_ready,
    input  wire [1:0]   smp_kind,
    input  wire [87:0]  smp_data,
    input  wire         cfg_valid,
    output reg          cfg_ready,
    input  wire [23:0]  cfg_addr,
    input  wire [31:0]  cfg_data,
    output reg          cfg_resp_valid,
    input  wire         cfg_resp_ready,
    output reg  [1:0]   cfg_resp_status,
    input  wire         active_bank,
    output reg          applied_bank,
    output reg          commit_busy,
    output reg          drop_valid,
    input  wire         drop_ready,
    output reg  [31:0]  drop_seq,
    output reg  [7:0]   drop_reason,

    output reg          p0_req_valid,
    input  wire         p0_req_ready,
    output reg          p0_req_write,
    output reg  [20:0]  p0_req_addr,
    output reg          p0_wdata_valid,
    input  wire         p0_wdata_ready,
    output reg  [31:0]  p0_wdata,
    input  wire         p0_wdone,
    input  wire         p0_port_ready,
    output reg          binned_valid,
    input  wire         binned_ready,
    output reg          binned_region,
    output reg  [31:0]  binned_seq,
    input  wire [8:0]   dir_addr,
    output reg  [32:0]  dir_data,
    input  wire [5:0]   shift_addr,
    output reg  [3:0]   shift_data,
    input  wire         region_free_valid,
    input  wire         region_free_region,
    output reg  [31:0]  count_samples,
    output reg  [31:0]  count_flagged,
    output reg  [31:0]  count_records,
    output reg  [31:0]  count_bursts,
    output reg  [15:0]  count_binned,
    output reg  [15:0]  count_dropped
);

    // Register every port in its own clock, as the neighbouring units do in the
    // full image, so that paths into and out of the ingest are timed here too.
    reg         sys_rst_q, core_rst_q;
    reg         smp_valid_q, cfg_valid_q, cfg_resp_ready_q, active_bank_q, drop_ready_q;
    reg  [1:0]  smp_kind_q;
    reg  [87:0] smp_data_q;
    reg  [23:0] cfg_addr_q;
    reg  [31:0] cfg_data_q;
    reg         p0_req_ready_q, p0_wdata_ready_q, p0_wdone_q, p0_port_ready_q, binned_ready_q;
    reg         region_free_valid_q, region_free_region_q;
    reg  [8:0]  dir_addr_q;
    reg  [5:0]  shift_addr_q;

    wire        smp_ready_d, cfg_ready_d, cfg_resp_valid_d, applied_bank_d, commit_busy_d, drop_valid_d;
    wire [1:0]  cfg_resp_status_d;
    wire [31:0] drop_seq_d;
    wire [7:0]  drop_reason_d;
    wire        p0_req_valid_d, p0_req_write_d, p0_wdata_valid_d, binned_valid_d, binned_region_d;
    wire [20:0] p0_req_addr_d;
    wire [31:0] p0_wdata_d, binned_seq_d;
    wire [32:0] dir_data_d;
    wire [3:0]  shift_data_d;
    wire [31:0] count_samples_d, count_flagged_d, count_records_d, count_bursts_d;
    wire [15:0] count_binned_d, count_dropped_d;

    always @(posedge sys_clk) begin
        sys_rst_q        <= sys_rst;
        smp_valid_q      <= smp_valid;
        smp_kind_q       <= smp_kind;
        smp_data_q       <= smp_data;
        cfg_valid_q      <= cfg_valid;
        cfg_addr_q       <= cfg_addr;
        cfg_data_q       <= cfg_data;
        cfg_resp_ready_q <= cfg_resp_ready;
        active_bank_q    <= active_bank;
        drop_ready_q     <= drop_ready;

        smp_ready       <= smp_ready_d;
        cfg_ready       <= cfg_ready_d;
        cfg_resp_valid  <= cfg_resp_valid_d;
        cfg_resp_status <= cfg_resp_status_d;
        applied_bank    <= applied_bank_d;
        commit_busy     <= commit_busy_d;
        drop_valid      <= drop_valid_d;
        drop_seq        <= drop_seq_d;
        drop_reason     <= drop_reason_d;
    end

    always @(posedge core_clk) begin
        core_rst_q           <= core_rst;
        p0_req_ready_q       <= p0_req_ready;
        p0_wdata_ready_q     <= p0_wdata_ready;
        p0_wdone_q           <= p0_wdone;
        p0_port_ready_q      <= p0_port_ready;
        binned_ready_q       <= binned_ready;
        dir_addr_q           <= dir_addr;
        shift_addr_q         <= shift_addr;
        region_free_valid_q  <= region_free_valid;
        region_free_region_q <= region_free_region;

        p0_req_valid   <= p0_req_valid_d;
        p0_req_write   <= p0_req_write_d;
        p0_req_addr    <= p0_req_addr_d;
        p0_wdata_valid <= p0_wdata_valid_d;
        p0_wdata       <= p0_wdata_d;
        binned_valid   <= binned_valid_d;
        binned_region  <= binned_region_d;
        binned_seq     <= binned_seq_d;
        dir_data       <= dir_data_d;
        shift_data     <= shift_data_d;
        count_samples  <= count_samples_d;
        count_flagged  <= count_flagged_d;
        count_records  <= count_records_d;
        count_bursts   <= count_bursts_d;
        count_binned   <= count_binned_d;
        count_dropped  <= count_dropped_d;
    end

    ingest_top u_ingest (
        .sys_clk(sys_clk), .sys_rst(sys_rst_q), .core_clk(core_clk), .core_rst(core_rst_q),
        .smp_valid(smp_valid_q), .smp_ready(smp_ready_d), .smp_kind(smp_kind_q), .smp_data(smp_data_q),
        .cfg_valid(cfg_valid_q), .cfg_ready(cfg_ready_d), .cfg_addr(cfg_addr_q), .cfg_data(cfg_data_q),
        .cfg_resp_valid(cfg_resp_valid_d), .cfg_resp_ready(cfg_resp_ready_q),
        .cfg_resp_status(cfg_resp_status_d),
        .active_bank(active_bank_q), .applied_bank(applied_bank_d), .commit_busy(commit_busy_d),
        .drop_valid(drop_valid_d), .drop_ready(drop_ready_q), .drop_seq(drop_seq_d),
        .drop_reason(drop_reason_d),
        .p0_req_valid(p0_req_valid_d), .p0_req_ready(p0_req_ready_q), .p0_req_write(p0_req_write_d),
        .p0_req_addr(p0_req_addr_d), .p0_wdata_valid(p0_wdata_valid_d),
        .p0_wdata_ready(p0_wdata_ready_q), .p0_wdata(p0_wdata_d), .p0_wdone(p0_wdone_q),
        .p0_port_ready(p0_port_ready_q),
        .binned_valid(binned_valid_d), .binned_ready(binned_ready_q), .binned_region(binned_region_d),
        .binned_seq(binned_seq_d), .dir_addr(dir_addr_q), .dir_data(dir_data_d),
        .shift_addr(shift_addr_q), .shift_data(shift_data_d),
        .region_free_valid(region_free_valid_q), .region_free_region(region_free_region_q),
        .count_samples(count_samples_d), .count_flagged(count_flagged_d),
        .count_records(count_records_d), .count_bursts(count_bursts_d),
        .count_binned(count_binned_d), .count_dropped(count_dropped_d));

endmodule
