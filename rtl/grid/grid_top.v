// Gridder with scheduler, sixteen lanes and readout
module grid_top (
    input  wire         core_clk,
    input  wire         core_rst,

    input  wire         binned_valid,
    output wire         binned_ready,
    input  wire         binned_region,
    input  wire [31:0]  binned_seq,
    output wire [8:0]   dir_addr,
    input  wire [32:0]  dir_data,
    output wire         region_free_valid,
    output wire         region_free_region,
    input  wire         grid_abort,

    output wire         sdram_req_valid,
    input  wire         sdram_req_ready,
    output wire         sdram_req_write,
    output wire [20:0]  sdram_req_addr,
    output wire         sdram_wdata_valid,
    // The write handshake inputs are not used, because the scheduler only reads.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         sdram_wdata_ready,
    output wire [31:0]  sdram_wdata,
    input  wire         sdram_rdata_valid,
    input  wire [31:0]  sdram_rdata,
    input  wire         sdram_wdone,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         sdram_port_ready,

    output wire         bs_valid,
    input  wire         bs_ready,
    output wire         bs_hdr,
    output wire [35:0]  bs_data,
    output wire [7:0]   bs_row,
    output wire [7:0]   bs_col,
    output wire         bs_last_col,
    output wire [4:0]   bs_channel,
    output wire [2:0]   bs_band,
    output wire [2:0]   bs_exp,
    output wire         grid_sat,
    output wire [31:0]  bs_seq,

    input  wire         cfg_we,
    input  wire [10:0]  cfg_addr,
    input  wire [17:0]  cfg_data,
    output reg          cfg_refused,

    output wire         grid_busy,
    output wire         grid_aborted
);

    // Read-only port
    assign sdram_wdata_valid = 1'b0;
    assign sdram_wdata       = 32'd0;

    // Reset copies

    // Give the scheduler, the readout and every lane a registered copy of the core reset,
    // so that no reset net spans the sixteen lanes. The keep stops yosys from merging them.
    reg scheduler_reset;
    reg readout_reset;

    (* keep *) always @(posedge core_clk) scheduler_reset <= core_rst;
    (* keep *) always @(posedge core_clk) readout_reset   <= core_rst;

    // Configuration writes
    reg        kern_we;
    reg [9:0]  kern_addr;
    reg [17:0] kern_data;
    reg        shift_we;
    reg [4:0]  shift_channel;
    reg [3:0]  shift_value;

    always @(posedge core_clk) begin
        if (scheduler_reset) begin
            kern_we     <= 1'b0;
            shift_we    <= 1'b0;
            cfg_refused <= 1'b0;
        end else begin
            kern_we     <= cfg_we && !cfg_addr[10] && !grid_busy;
            shift_we    <= cfg_we && cfg_addr[10] && (cfg_addr[9:5] == 5'd0);
            cfg_refused <= cfg_we && ((!cfg_addr[10] && grid_busy) || (cfg_addr[10] && cfg_addr[9:5] != 5'd0));
        end
        kern_addr     <= cfg_addr[9:0];
        kern_data     <= cfg_data;
        shift_channel <= cfg_addr[4:0];
        shift_value   <= cfg_data[3:0];
    end

    // Scheduler to lanes
    wire         bc_push;
    wire [7:0]   bc_col;
    wire [7:0]   bc_rho;
    wire [6:0]   bc_fu;
    wire [6:0]   bc_fv;
    wire [15:0]  bc_re;
    wire [15:0]  bc_im;
    wire [15:0]  lane_afull;
    wire         band_start;
    wire         band_half;
    wire [3:0]   band_shift;
    wire         cmd_start;
    wire [1:0]   cmd_op;
    wire         cmd_half;
    wire [2:0]   cmd_exp;
    wire [15:0]  lane_cmd_busy;
    wire [15:0]  lane_busy;
    wire [383:0] lane_max;
    wire [255:0] lane_touched;
    wire [15:0]  lane_sat;
    wire         lane_flush;

    // Scheduler to readout
    wire         desc_valid;
    wire         desc_ready;
    wire [4:0]   desc_channel;
    wire [2:0]   desc_band;
    wire [2:0]   desc_exp;
    wire [31:0]  desc_mask;
    wire         desc_sat;
    wire [31:0]  desc_seq;
    wire         readout_idle;
    wire         readout_flush;
    wire [8:0]   ob_addr;
    wire [575:0] ob_data;

    grid_scheduler scheduler (
        .clk(core_clk), .rst(scheduler_reset),
        .binned_valid(binned_valid), .binned_ready(binned_ready), .binned_region(binned_region),
        .binned_seq(binned_seq), .dir_addr(dir_addr), .dir_data(dir_data),
        .region_free_valid(region_free_valid), .region_free_region(region_free_region),
        .grid_abort(grid_abort),
        .req_valid(sdram_req_valid), .req_ready(sdram_req_ready), .req_write(sdram_req_write),
        .req_addr(sdram_req_addr), .rdata_valid(sdram_rdata_valid), .rdata(sdram_rdata),
        .port_ready(sdram_port_ready),
        .shift_we(shift_we), .shift_channel(shift_channel), .shift_value(shift_value),
        .bc_push(bc_push), .bc_col(bc_col), .bc_rho(bc_rho), .bc_fu(bc_fu), .bc_fv(bc_fv),
        .bc_re(bc_re), .bc_im(bc_im), .lane_afull(lane_afull),
        .band_start(band_start), .band_half(band_half), .band_shift(band_shift),
        .cmd_start(cmd_start), .cmd_op(cmd_op), .cmd_half(cmd_half), .cmd_exp(cmd_exp),
        .lane_cmd_busy(lane_cmd_busy), .lane_busy(lane_busy), .lane_max(lane_max),
        .lane_touched(lane_touched), .lane_sat(lane_sat), .lane_flush(lane_flush),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_channel(desc_channel),
        .desc_band(desc_band), .desc_exp(desc_exp), .desc_mask(desc_mask), .desc_sat(desc_sat),
        .desc_seq(desc_seq), .readout_idle(readout_idle), .readout_flush(readout_flush),
        .grid_busy(grid_busy), .grid_aborted(grid_aborted));

    // Sixteen lanes
    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : lane
            reg lane_reset;

            (* keep *) always @(posedge core_clk) lane_reset <= core_rst;

            grid_lane #(.LANE(index)) lane (
                .clk(core_clk), .rst(lane_reset), .flush(lane_flush),
                .bc_push(bc_push), .bc_col(bc_col), .bc_rho(bc_rho), .bc_fu(bc_fu), .bc_fv(bc_fv),
                .bc_re(bc_re), .bc_im(bc_im), .fifo_afull(lane_afull[index]),
                .band_start(band_start), .band_half(band_half), .band_shift(band_shift),
                .cmd_start(cmd_start), .cmd_op(cmd_op), .cmd_half(cmd_half), .cmd_exp(cmd_exp),
                .cmd_busy(lane_cmd_busy[index]), .busy(lane_busy[index]),
                .scan_max(lane_max[index*24 +: 24]), .touched(lane_touched[index*16 +: 16]),
                .sat_event(lane_sat[index]),
                .kern_we(kern_we), .kern_addr(kern_addr), .kern_data(kern_data),
                .ob_addr(ob_addr), .ob_data(ob_data[index*36 +: 36]));
        end
    endgenerate

    grid_readout readout (
        .clk(core_clk), .rst(readout_reset), .flush(readout_flush),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_channel(desc_channel),
        .desc_band(desc_band), .desc_exp(desc_exp), .desc_mask(desc_mask), .desc_sat(desc_sat),
        .desc_seq(desc_seq), .idle(readout_idle),
        .ob_addr(ob_addr), .ob_data(ob_data),
        .bs_valid(bs_valid), .bs_ready(bs_ready), .bs_hdr(bs_hdr), .bs_data(bs_data),
        .bs_row(bs_row), .bs_col(bs_col), .bs_last_col(bs_last_col), .bs_channel(bs_channel),
        .bs_band(bs_band), .bs_exp(bs_exp), .grid_sat(grid_sat), .bs_seq(bs_seq));

endmodule
