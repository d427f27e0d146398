// Imaging core and Ethernet side
module castle_img_core #(
    parameter PHY_RESET_CYCLES = 1250000,
    parameter SDRAM_INIT_WAIT  = 25000
) (
    input  wire        sys_clk,
    input  wire        sys_rst,
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        tx_clk90,
    input  wire        sdram_capture_clk,
    input  wire        corr_rx_async_reset,
    input  wire        host_rx_async_reset,

    // correlator PHY
    input  wire        corr_rgmii_rxc,
    input  wire        corr_rgmii_rx_ctl,
    input  wire [3:0]  corr_rgmii_rxd,
    output wire        corr_rgmii_txc,
    output wire        corr_rgmii_tx_ctl,
    output wire [3:0]  corr_rgmii_txd,
    output wire        corr_mdc,
    output wire        corr_mdio_o,
    output wire        corr_mdio_oe,
    input  wire        corr_mdio_i,
    output wire        corr_phy_reset_n,
    input  wire        corr_phy_int_n,

    // host PHY
    input  wire        host_rgmii_rxc,
    input  wire        host_rgmii_rx_ctl,
    input  wire [3:0]  host_rgmii_rxd,
    output wire        host_rgmii_txc,
    output wire        host_rgmii_tx_ctl,
    output wire [3:0]  host_rgmii_txd,
    output wire        host_mdc,
    output wire        host_mdio_o,
    output wire        host_mdio_oe,
    input  wire        host_mdio_i,
    output wire        host_phy_reset_n,
    input  wire        host_phy_int_n,

    // SDRAM A
    output wire        sdram_a_cke,
    output wire        sdram_a_cs_n,
    output wire        sdram_a_ras_n,
    output wire        sdram_a_cas_n,
    output wire        sdram_a_we_n,
    output wire [1:0]  sdram_a_ba,
    output wire [11:0] sdram_a_addr,
    output wire [3:0]  sdram_a_dqm,
    output wire [31:0] sdram_a_dq_out,
    output wire [31:0] sdram_a_dq_oe,
    input  wire [31:0] sdram_a_dq_in,

    // SDRAM B
    output wire        sdram_b_cke,
    output wire        sdram_b_cs_n,
    output wire        sdram_b_ras_n,
    output wire        sdram_b_cas_n,
    output wire        sdram_b_we_n,
    output wire [1:0]  sdram_b_ba,
    output wire [11:0] sdram_b_addr,
    output wire [3:0]  sdram_b_dqm,
    output wire [31:0] sdram_b_dq_out,
    output wire [31:0] sdram_b_dq_oe,
    input  wire [31:0] sdram_b_dq_in,

    // SPI flash
    output wire        flash_clk,
    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,

    // board
    input  wire        pps_in,
    output wire        programn_out,
    output wire [3:0]  led,
    output wire [3:0]  domain_reset
);

    localparam [1:0] STATUS_OK      = 2'd0;
    localparam [1:0] STATUS_BUSY    = 2'd1;
    localparam [1:0] STATUS_REFUSED = 2'd2;
    localparam [1:0] STATUS_ADDRESS = 2'd3;

    localparam [1:0] KIND_START = 2'd1;

    // Core reset copies

    // Give each unit its own registered copy of the core reset, so that no reset net has
    // to reach across the die. The keep on each process stops yosys from merging them.
    // The gridder makes its own copies per lane. Every copy is one cycle late, so the
    // whole core domain still enters and leaves reset in the same cycle.
    reg ingest_reset;
    reg fft_reset;
    reg sdram_core_reset;
    reg eth_core_reset;
    reg local_reset;

    (* keep *) always @(posedge core_clk) ingest_reset     <= core_rst;
    (* keep *) always @(posedge core_clk) fft_reset        <= core_rst;
    (* keep *) always @(posedge core_clk) sdram_core_reset <= core_rst;
    (* keep *) always @(posedge core_clk) eth_core_reset   <= core_rst;
    (* keep *) always @(posedge core_clk) local_reset      <= core_rst;

    // sys_clk reset copies

    // Copy the sys_clk reset in the same way for the Ethernet subsystem, the ingest,
    // the SDRAM ports and arbiter, and this module's own record and crossings. Each
    // copy is set at once and released one cycle later, so every port still drops in
    // the cycle the reset begins. The SDRAM subsystem copies it once more for each
    // controller and each I/O bank.
    reg eth_sys_reset;
    reg ingest_sys_reset;
    reg sdram_sys_reset;
    reg sys_local_reset;

    (* keep *) always @(posedge sys_clk or posedge sys_rst) if (sys_rst) eth_sys_reset <= 1'b1; else eth_sys_reset <= 1'b0;
    (* keep *) always @(posedge sys_clk or posedge sys_rst) if (sys_rst) ingest_sys_reset <= 1'b1; else ingest_sys_reset <= 1'b0;
    (* keep *) always @(posedge sys_clk or posedge sys_rst) if (sys_rst) sdram_sys_reset <= 1'b1; else sdram_sys_reset <= 1'b0;
    (* keep *) always @(posedge sys_clk or posedge sys_rst) if (sys_rst) sys_local_reset <= 1'b1; else sys_local_reset <= 1'b0;

    // Ethernet, packet engine, register bridge and image output

    wire        smp_valid;
    wire        smp_ready;
    wire [1:0]  smp_kind;
    wire [87:0] smp_data;

    // Register bus beyond the bridge, where no unit sits
    wire        cfg_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        cfg_write;
    wire [23:0] cfg_addr;
    wire [31:0] cfg_wdata;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         cfg_rvalid;

    wire        img_req_valid;
    wire        img_req_ready;
    wire        img_req_write;
    wire [20:0] img_req_addr;
    wire        img_req_first;
    wire        img_wdata_valid;
    wire        img_wdata_ready;
    wire [31:0] img_wdata;
    wire        img_rdata_valid;
    wire [31:0] img_rdata;
    wire        img_wdone;
    wire        img_port_ready;

    wire        table_valid;
    wire        table_ready;
    wire [56:0] table_data;
    reg         table_status_valid;
    reg  [1:0]  table_status;
    wire        bank_copy_request;
    wire        bank_copy_done;
    wire        settings_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] settings;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [19:0] grid_limit_us;

    wire        image_valid;
    wire        fft_image_ready;
    wire        core_image_valid;
    wire        core_image_ready;
    wire [31:0] image_seq;
    wire [47:0] image_timestamp;
    wire [4:0]  image_channel;
    wire [7:0]  image_exponent;
    wire [15:0] image_flags;
    wire        image_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        image_done;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        core_drop_valid;
    wire        core_drop_ready;
    wire [31:0] core_drop_seq;
    wire [47:0] core_drop_timestamp;
    wire [7:0]  core_drop_reason;
    wire        image_left;
    wire        engine_drop_valid;
    wire [31:0] engine_drop_seq;
    wire [63:0] engine_drop_timestamp;
    wire [7:0]  engine_drop_reason;
    reg         engine_drop_room;
    reg         status_drop_valid;
    reg  [31:0] status_drop_seq;
    reg  [63:0] status_drop_timestamp;
    reg  [7:0]  status_drop_reason;
    reg         status_drop_overflow;
    wire        status_drop_room;

    eth_subsystem #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_eth (
        .clk(sys_clk), .rst(eth_sys_reset), .clk90(tx_clk90),
        .corr_rx_async_reset(corr_rx_async_reset), .host_rx_async_reset(host_rx_async_reset),
        .corr_rgmii_rxc(corr_rgmii_rxc), .corr_rgmii_rxd(corr_rgmii_rxd),
        .corr_rgmii_rx_ctl(corr_rgmii_rx_ctl), .corr_rgmii_txc(corr_rgmii_txc),
        .corr_rgmii_txd(corr_rgmii_txd), .corr_rgmii_tx_ctl(corr_rgmii_tx_ctl),
        .corr_mdc(corr_mdc), .corr_mdio_o(corr_mdio_o), .corr_mdio_oe(corr_mdio_oe),
        .corr_mdio_i(corr_mdio_i), .corr_phy_reset_n(corr_phy_reset_n),
        .corr_phy_int_n(corr_phy_int_n),
        .host_rgmii_rxc(host_rgmii_rxc), .host_rgmii_rxd(host_rgmii_rxd),
        .host_rgmii_rx_ctl(host_rgmii_rx_ctl), .host_rgmii_txc(host_rgmii_txc),
        .host_rgmii_txd(host_rgmii_txd), .host_rgmii_tx_ctl(host_rgmii_tx_ctl),
        .host_mdc(host_mdc), .host_mdio_o(host_mdio_o), .host_mdio_oe(host_mdio_oe),
        .host_mdio_i(host_mdio_i), .host_phy_reset_n(host_phy_reset_n),
        .host_phy_int_n(host_phy_int_n),
        .pps_in(pps_in), .programn_out(programn_out), .led(led), .domain_reset(domain_reset),
        .flash_clk(flash_clk), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_kind(smp_kind), .smp_data(smp_data),
        .cfg_valid(cfg_valid), .cfg_ready(1'b1), .cfg_write(cfg_write), .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata), .cfg_rvalid(cfg_rvalid), .cfg_rdata(32'd0),
        .cfg_status(STATUS_ADDRESS),
        .img_req_valid(img_req_valid), .img_req_ready(img_req_ready),
        .img_req_write(img_req_write), .img_req_addr(img_req_addr), .img_req_first(img_req_first),
        .img_wdata_valid(img_wdata_valid), .img_wdata_ready(img_wdata_ready),
        .img_wdata(img_wdata), .img_rdata_valid(img_rdata_valid), .img_rdata(img_rdata),
        .img_wdone(img_wdone), .img_port_ready(img_port_ready),
        .core_clk(core_clk), .core_rst(eth_core_reset),
        .table_valid(table_valid), .table_ready(table_ready), .table_data(table_data),
        .table_status_valid(table_status_valid), .table_status(table_status),
        .core_bank_copy_request(bank_copy_request), .core_bank_copy_done(bank_copy_done),
        .core_settings_valid(settings_valid), .core_settings(settings), .grid_limit_us(grid_limit_us),
        .core_image_valid(core_image_valid), .core_image_ready(core_image_ready),
        .core_image_seq(image_seq), .core_image_timestamp(image_timestamp),
        .core_image_channel(image_channel), .core_image_exponent(image_exponent),
        .core_image_flags(image_flags), .core_image_slot(image_slot),
        .core_image_done(image_done),
        .core_drop_valid(core_drop_valid), .core_drop_ready(core_drop_ready),
        .core_drop_seq(core_drop_seq), .core_drop_timestamp(core_drop_timestamp),
        .core_drop_reason(core_drop_reason), .image_sent(image_left),
        .engine_drop_valid(engine_drop_valid), .engine_drop_seq(engine_drop_seq),
        .engine_drop_timestamp(engine_drop_timestamp), .engine_drop_reason(engine_drop_reason),
        .engine_drop_room(engine_drop_room),
        .status_drop_valid(status_drop_valid), .status_drop_seq(status_drop_seq),
        .status_drop_timestamp(status_drop_timestamp), .status_drop_reason(status_drop_reason),
        .status_drop_overflow(status_drop_overflow), .status_drop_room(status_drop_room));

    // Answer every access with status bad address
    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset)
            cfg_rvalid <= 1'b0;
        else
            cfg_rvalid <= cfg_valid;

    // Dump start beats

    // The packet engine sends a dump start as {bank, timestamp, seq}
    wire start_beat = smp_valid & (smp_kind == KIND_START);

    // Follow the calibration bank of the last dump start
    reg  active_bank;

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset)
            active_bank <= 1'b0;
        else if (start_beat)
            active_bank <= smp_data[80];

    // Register every beat that the ingest takes, so that its ready stays off the record
    localparam [1:0] KIND_COMPLETE = 2'd2;
    localparam [1:0] KIND_ABORT    = 2'd3;

    wire beat_taken = smp_valid & smp_ready;

    reg        beat_start;
    reg        beat_end;
    reg        beat_bank;
    reg [47:0] beat_timestamp;
    reg [31:0] beat_seq;

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset) begin
            beat_start <= 1'b0;
            beat_end   <= 1'b0;
        end else begin
            beat_start <= beat_taken & (smp_kind == KIND_START);
            beat_end   <= beat_taken & ((smp_kind == KIND_COMPLETE) | (smp_kind == KIND_ABORT));
        end

    always @(posedge sys_clk) begin
        beat_bank      <= smp_data[80];
        beat_timestamp <= smp_data[79:32];
    end

    // Keep the sequence number of the last start, complete or abort beat offered, and
    // note whether it was a complete beat that the ingest took. Neither has a reset,
    // so a dump whose complete beat was taken just before a sys or board reset is still
    // known as ended, even if the registered end check below was cleared.
    wire event_offered = smp_valid & (smp_kind != 2'd0);
    reg  end_kept;

    initial end_kept = 1'b0;

    always @(posedge sys_clk)
        if (event_offered) begin
            beat_seq <= smp_data[31:0];
            end_kept <= smp_ready & (smp_kind == KIND_COMPLETE);
        end

    // Send seq, timestamp and bank of every dump to the core for the image headers
    wire        start_info_valid;
    wire [80:0] start_info;

    async_fifo #(.WIDTH(81), .DEPTH_LOG2(2)) u_start_fifo (
        .wr_clk(sys_clk), .wr_rst(sys_local_reset),
        .wr_valid(beat_start), .wr_ready(), .wr_data({beat_bank, beat_timestamp, beat_seq}), .wr_up(),
        .rd_clk(core_clk), .rd_rst(local_reset),
        .rd_valid(start_info_valid), .rd_ready(1'b1), .rd_data(start_info), .rd_up());

    // Keep an entry while its dump can still send an image: a region of the ingest holds
    // it, its images are still expected, or it is one of the two newest starts, which the
    // ingest may not have taken yet. At most six entries are kept, so a new start always
    // finds one of the eight free, even when every packet starts a new dump.
    localparam ENTRIES = 8;

    wire [1:0]        held_regions;
    wire [63:0]       held_seqs;

    reg  [5:0] images_expected [0:1];
    reg [31:0] region_seq [0:1];

    reg [31:0]        dump_seq       [0:ENTRIES-1];
    reg [47:0]        dump_timestamp [0:ENTRIES-1];
    reg               dump_bank      [0:ENTRIES-1];
    reg [ENTRIES-1:0] dump_known;
    reg [ENTRIES-1:0] dump_kept;
    reg [ENTRIES-1:0] dump_newest;
    reg [ENTRIES-1:0] dump_newer;
    reg [1:0]         held_seen;
    reg [63:0]        held_seqs_seen;
    reg [1:0]         expected_seen;

    always @(posedge core_clk) begin : kept_compare
        integer kept;
        held_seen      <= held_regions;
        held_seqs_seen <= held_seqs;
        expected_seen  <= {images_expected[1] != 6'd0, images_expected[0] != 6'd0};
        for (kept = 0; kept < ENTRIES; kept = kept + 1)
            dump_kept[kept] <= dump_known[kept] &
                               ((held_seen[0] & (dump_seq[kept] == held_seqs_seen[31:0])) |
                                (held_seen[1] & (dump_seq[kept] == held_seqs_seen[63:32])) |
                                (expected_seen[0] & (dump_seq[kept] == region_seq[0])) |
                                (expected_seen[1] & (dump_seq[kept] == region_seq[1])));
    end

    // Write each start into the lowest entry that is neither kept nor among the newest
    wire [ENTRIES-1:0] dump_open   = ~(dump_kept | dump_newest | dump_newer);
    wire [ENTRIES-1:0] dump_target = dump_open & ~(dump_open - 1'b1);

    always @(posedge core_clk) begin : entry_write
        integer kept;
        if (local_reset) begin
            dump_known  <= {ENTRIES{1'b0}};
            dump_newest <= {ENTRIES{1'b0}};
            dump_newer  <= {ENTRIES{1'b0}};
        end else if (start_info_valid) begin
            dump_known  <= dump_known | dump_target;
            dump_newest <= dump_target;
            dump_newer  <= dump_newest;
        end
        for (kept = 0; kept < ENTRIES; kept = kept + 1)
            if (start_info_valid & dump_target[kept]) begin
                dump_seq[kept]       <= start_info[31:0];
                dump_timestamp[kept] <= start_info[79:32];
                dump_bank[kept]      <= start_info[80];
            end
    end

    // Look up the timestamp and bank of an image in three registered steps. The
    // FFT output is copied before any logic because it sits far from this table.
    reg [31:0] image_seq_copy;
    reg [ENTRIES-1:0] image_entry;
    reg [47:0] image_dump_timestamp;
    reg        image_dump_bank;
    integer entry;

    always @(posedge core_clk) begin
        image_seq_copy <= image_seq;

        for (entry = 0; entry < ENTRIES; entry = entry + 1)
            image_entry[entry] <= dump_known[entry] & (dump_seq[entry] == image_seq_copy);

        image_dump_timestamp <= 48'd0;
        image_dump_bank      <= 1'b0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1)
            if (image_entry[entry]) begin
                image_dump_timestamp <= dump_timestamp[entry];
                image_dump_bank      <= dump_bank[entry];
            end
    end

    // Ingest

    wire        ingest_cfg_valid;
    wire        ingest_cfg_ready;
    wire [55:0] ingest_cfg_op;
    wire        ingest_resp_valid;
    wire        ingest_resp_ready;
    wire [1:0]  ingest_resp_status;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        applied_bank;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        commit_busy;

    wire        ingest_drop_valid;
    wire        ingest_drop_ready;
    wire [31:0] ingest_drop_seq;
    wire [7:0]  ingest_drop_reason;

    wire        p0_req_valid;
    wire        p0_req_ready;
    wire        p0_req_write;
    wire [20:0] p0_req_addr;
    wire        p0_wdata_valid;
    wire        p0_wdata_ready;
    wire [31:0] p0_wdata;
    wire        p0_wdone;
    wire        p0_port_ready;

    wire        binned_valid;
    wire        binned_ready;
    wire        binned_region;
    wire [1:0]  binned_regions;
    wire [31:0] binned_seq;
    wire [8:0]  dir_addr;
    wire [32:0] dir_data;
    wire [5:0]  shift_addr;
    wire [3:0]  shift_data;
    wire        region_free_valid;
    wire        region_free_region;

    /* verilator lint_off PINCONNECTEMPTY */
    ingest_top u_ingest (
        .sys_clk(sys_clk), .sys_rst(ingest_sys_reset), .core_clk(core_clk), .core_rst(ingest_reset),
        .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_kind(smp_kind), .smp_data(smp_data),
        .cfg_valid(ingest_cfg_valid), .cfg_ready(ingest_cfg_ready),
        .cfg_addr(ingest_cfg_op[55:32]), .cfg_data(ingest_cfg_op[31:0]),
        .cfg_resp_valid(ingest_resp_valid), .cfg_resp_ready(ingest_resp_ready),
        .cfg_resp_status(ingest_resp_status),
        .active_bank(active_bank), .applied_bank(applied_bank), .commit_busy(commit_busy),
        .drop_valid(ingest_drop_valid), .drop_ready(ingest_drop_ready),
        .drop_seq(ingest_drop_seq), .drop_reason(ingest_drop_reason),
        .p0_req_valid(p0_req_valid), .p0_req_ready(p0_req_ready), .p0_req_write(p0_req_write),
        .p0_req_addr(p0_req_addr), .p0_wdata_valid(p0_wdata_valid), .p0_wdata_ready(p0_wdata_ready),
        .p0_wdata(p0_wdata), .p0_wdone(p0_wdone), .p0_port_ready(p0_port_ready),
        .binned_valid(binned_valid), .binned_ready(binned_ready), .binned_region(binned_region),
        .binned_regions(binned_regions), .binned_seq(binned_seq), .dir_addr(dir_addr), .dir_data(dir_data),
        .held_regions(held_regions), .held_seqs(held_seqs),
        .shift_addr(shift_addr), .shift_data(shift_data),
        .region_free_valid(region_free_valid), .region_free_region(region_free_region),
        .count_samples(), .count_flagged(), .count_records(), .count_bursts(),
        .count_binned(), .count_dropped());
    /* verilator lint_on PINCONNECTEMPTY */

    // Report the copy into the other bank as done once the ingest has applied the
    // bank of the swap. The request only rises after the swapping dump start beat
    // has been offered, so the ingest's bank input has already moved.
    wire copy_request_at_sys;
    reg  copy_done_at_sys;

    sync_bit u_copy_request (.clk(sys_clk), .rst(sys_local_reset), .d(bank_copy_request), .q(copy_request_at_sys));
    sync_bit u_copy_done (.clk(core_clk), .rst(local_reset), .d(copy_done_at_sys), .q(bank_copy_done));

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset)
            copy_done_at_sys <= 1'b0;
        else
            copy_done_at_sys <= copy_request_at_sys & ~commit_busy;

    // Table writes from the bridge

    // The ingest picks the bank itself, so the bank bit of the bridge is not used
    /* verilator lint_off UNUSEDSIGNAL */
    wire        table_bank = table_data[56];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [23:0] table_addr = table_data[55:32];
    wire [31:0] table_word = table_data[31:0];
    wire        table_kernel = (table_addr[23:12] == 12'h020);
    wire        table_correction = (table_addr[23:10] == 14'h0084);

    localparam [2:0] T_IDLE    = 3'd0;
    localparam [2:0] T_KERNEL  = 3'd1;
    localparam [2:0] T_REFUSAL = 3'd2;
    localparam [2:0] T_INGEST  = 3'd3;
    localparam [2:0] T_REPLY   = 3'd4;

    reg  [2:0]  table_state;
    reg  [23:0] held_addr;
    reg  [31:0] held_word;
    reg  [1:0]  table_wait;
    reg         ingest_push;
    wire        ingest_push_ready;
    wire        ingest_push_up;
    wire        ingest_reply_valid;
    wire [1:0]  ingest_reply;
    wire        ingest_reply_up;

    reg         kernel_we;
    reg         correction_write;
    wire        grid_refused;
    wire        shift_copy_active;

    assign table_ready = (table_state == T_IDLE);

    always @(posedge core_clk) begin
        table_status_valid <= 1'b0;
        kernel_we          <= 1'b0;
        correction_write   <= 1'b0;
        if (local_reset) begin
            table_state <= T_IDLE;
            ingest_push <= 1'b0;
            table_wait  <= 2'd0;
        end else begin
            case (table_state)
                T_IDLE:
                    if (table_valid) begin
                        held_addr <= table_addr;
                        held_word <= table_word;
                        if (table_kernel) begin
                            table_state <= T_KERNEL;
                        end else if (table_correction) begin
                            correction_write   <= 1'b1;
                            table_status       <= STATUS_OK;
                            table_status_valid <= 1'b1;
                        end else begin
                            ingest_push <= 1'b1;
                            table_state <= T_INGEST;
                        end
                    end
                T_KERNEL:
                    if (~shift_copy_active) begin
                        kernel_we   <= 1'b1;
                        table_wait  <= 2'd2;
                        table_state <= T_REFUSAL;
                    end
                T_REFUSAL: begin
                    table_wait <= table_wait - 1'b1;
                    if (table_wait == 2'd1) begin
                        table_status       <= grid_refused ? STATUS_REFUSED : STATUS_OK;
                        table_status_valid <= 1'b1;
                        table_state        <= T_IDLE;
                    end
                end
                T_INGEST:
                    if (~ingest_push_up) begin
                        ingest_push        <= 1'b0;
                        table_status       <= STATUS_BUSY;
                        table_status_valid <= 1'b1;
                        table_state        <= T_IDLE;
                    end else if (ingest_push_ready) begin
                        ingest_push <= 1'b0;
                        table_state <= T_REPLY;
                    end
                default:
                    if (ingest_reply_valid | ~ingest_reply_up) begin
                        table_status       <= ingest_reply_valid ? ingest_reply : STATUS_BUSY;
                        table_status_valid <= 1'b1;
                        table_state        <= T_IDLE;
                    end
            endcase
        end
    end

    // The ingest takes its calibration writes on sys_clk, so they cross back
    async_fifo #(.WIDTH(56), .DEPTH_LOG2(2)) u_ingest_cfg_fifo (
        .wr_clk(core_clk), .wr_rst(local_reset),
        .wr_valid(ingest_push), .wr_ready(ingest_push_ready), .wr_data({held_addr, held_word}),
        .wr_up(ingest_push_up),
        .rd_clk(sys_clk), .rd_rst(sys_local_reset),
        .rd_valid(ingest_cfg_valid), .rd_ready(ingest_cfg_ready), .rd_data(ingest_cfg_op), .rd_up());

    async_fifo #(.WIDTH(2), .DEPTH_LOG2(2)) u_ingest_resp_fifo (
        .wr_clk(sys_clk), .wr_rst(sys_local_reset),
        .wr_valid(ingest_resp_valid), .wr_ready(ingest_resp_ready), .wr_data(ingest_resp_status),
        .wr_up(),
        .rd_clk(core_clk), .rd_rst(local_reset),
        .rd_valid(ingest_reply_valid), .rd_ready(table_state == T_REPLY), .rd_data(ingest_reply),
        .rd_up(ingest_reply_up));

    // Correction headroom for the column pass. It is kept over a core reset, because
    // the bridge sends the settings only when they change.
    reg [7:0] corr_headroom;

    always @(posedge core_clk)
        if (settings_valid)
            corr_headroom <= settings[7:0];

    // Grid limit

    // Send GRID_LIMIT_US over again and again through a handshake, so the core copy
    // follows every change and recovers by itself after a reset of either side. The
    // copy has no reset and starts at the register's reset value.
    wire        limit_valid;
    wire [19:0] limit_word;
    reg  [19:0] grid_limit;

    initial grid_limit = 20'd125000;

    handshake #(.WIDTH(20)) u_grid_limit (
        .src_clk(sys_clk), .src_rst(sys_local_reset), .src_valid(1'b1), .src_ready(), .src_data(grid_limit_us),
        .dst_clk(core_clk), .dst_rst(local_reset), .dst_valid(limit_valid), .dst_ready(1'b1),
        .dst_data(limit_word));

    always @(posedge core_clk)
        if (limit_valid)
            grid_limit <= limit_word;

    // Microsecond tick. A count starts between two ticks, so its first tick can come at once.
    // Every limit compare is therefore on the count above the limit, which places each drop
    // after the limit and less than 1.2 us after it.
    wire us_tick;

    us_timer u_us_timer (
        .sys_clk(sys_clk), .sys_rst(sys_local_reset), .us_level(),
        .core_clk(core_clk), .core_rst(local_reset), .us_tick(us_tick));

    // Drops raised in the core (reasons 7 and 9), on their way to the dump record
    localparam [7:0] REASON_GRID_WAIT  = 8'd7;
    localparam [7:0] REASON_GRID_LIMIT = 8'd9;

    reg         core_event_valid;
    reg  [39:0] core_event;
    wire        core_event_ready;

    // Dump hand-off to the gridder

    // Band stream
    wire        bs_valid;
    wire        bs_ready;
    wire        bs_hdr;
    wire [35:0] bs_data;
    wire [7:0]  bs_row;
    wire [7:0]  bs_col;
    wire        bs_last_col;
    wire [4:0]  bs_channel;
    wire [2:0]  bs_band;
    wire [2:0]  bs_exp;
    wire        bs_grid_sat;
    wire [31:0] bs_seq;

    // Copy the dump's channel shifts from the ingest into the scheduler before it
    // takes the dump, and hold a dump whose image buffer still has images to send.
    localparam [1:0] H_IDLE  = 2'd0;
    localparam [1:0] H_COPY  = 2'd1;
    localparam [1:0] H_OFFER = 2'd2;

    reg  [1:0] hand_state;
    reg  [5:0] copy_index;
    reg        shift_we;
    reg  [4:0] shift_channel;
    wire       grid_binned_ready;
    wire       grid_aborted;
    wire       grid_free_valid;
    wire       grid_free_region;
    reg  [5:0] images_queued   [0:1];
    wire       buffer_free;
    reg        abandoning;
    wire       fft_abort_busy;
    wire       p4_port_ready;
    wire       output_down = ~p4_port_ready;

    assign shift_addr        = {binned_region, copy_index[4:0]};
    assign shift_copy_active = (hand_state == H_COPY) | shift_we;
    assign binned_ready      = grid_binned_ready;

    // Time the offered dump. The ingest offers the older binned region first and
    // keeps the offer until the region is taken, returned or lost, so the region
    // names the dump. The offer drops for a cycle whenever the scheduler returns
    // the other region, which must not restart the count.
    //
    // The timer follows registered copies of the offer, because the ingest is placed
    // far away. The copy still shows the offer in the cycle after a hand-off, which
    // must not start a new count. The limit compare is registered as well and cleared
    // on a restart, so that an old count never expires the next dump.
    reg        offered;
    reg        offered_region;
    reg        handed_recent;
    reg        waiting;
    reg        waiting_region;
    reg        wait_released;
    reg  [20:0] wait_us;
    reg        wait_reached;
    reg        wait_expired;
    wire       wait_restart = offered & ~handed_recent & ~wait_released &
                              (~waiting | (offered_region != waiting_region));
    wire       wait_drop;

    always @(posedge core_clk) begin
        offered        <= binned_valid;
        offered_region <= binned_region;
        handed_recent  <= grid_binned_ready;
    end

    // Age each region's binned dump from the moment its binning completed, offered or
    // not. A new offer starts its wait from this age, so a dump that waited behind the
    // other region is timed from when it was ready.
    reg  [1:0]  ready_seen;
    reg  [1:0]  ready_last;
    reg  [20:0] age_us     [0:1];
    wire [1:0]  ready_rise = ready_seen & ~ready_last;

    always @(posedge core_clk) begin
        ready_seen <= binned_regions;
        ready_last <= ready_seen;
    end

    genvar aged;
    generate
        for (aged = 0; aged < 2; aged = aged + 1) begin : region_age
            always @(posedge core_clk) begin
                if (ready_rise[aged])
                    age_us[aged] <= 21'd0;
                else if (us_tick & ~age_us[aged][20])
                    age_us[aged] <= age_us[aged] + 1'b1;
            end
        end
    endgenerate

    always @(posedge core_clk) begin
        if (local_reset | ~p0_port_ready | grid_binned_ready | wait_drop) begin
            waiting      <= 1'b0;
            wait_expired <= 1'b0;
        end else if (wait_restart) begin
            waiting      <= 1'b1;
            wait_expired <= 1'b0;
        end else
            wait_expired <= waiting & wait_reached;

        wait_reached <= ~wait_restart & (wait_us > {1'b0, grid_limit});

        if (wait_restart) begin
            waiting_region <= offered_region;
            wait_us        <= ready_rise[offered_region] ? 21'd0 :
                              age_us[offered_region] + {20'd0, us_tick & ~age_us[offered_region][20]};
        end else if (us_tick & ~wait_us[20])
            wait_us <= wait_us + 1'b1;
    end

    // Wait for the ingest to withdraw a dropped offer before timing a new one
    always @(posedge core_clk)
        if (local_reset)
            wait_released <= 1'b0;
        else if (wait_drop)
            wait_released <= 1'b1;
        else if (~binned_valid)
            wait_released <= 1'b0;

    // Drop the offered dump once it has waited GRID_LIMIT_US (reason 7). The offer to
    // the scheduler is withdrawn in the cycle the limit is seen, and a hand-off that the
    // scheduler started a cycle before still wins.
    //
    // The drop is decided in a register from the offer and the scheduler's ready, so it
    // acts one cycle after the limit is seen, on the sequence number and region of that
    // cycle. The offer stays closed in between, so the scheduler cannot take the dump
    // then, and an expired offer never starts a shift copy. An abort that fires in the
    // same cycle as the decision keeps the event port, and the drop waits.
    wire hand_blocked = abandoning | fft_abort_busy;
    reg  offer_open;
    reg  drop_due;
    reg  [31:0] drop_seq;
    reg  drop_region;
    wire abort_fire;

    always @(posedge core_clk) begin
        drop_due    <= ~local_reset & binned_valid & waiting & wait_expired & ~grid_binned_ready &
                       ~core_event_valid & ~abort_fire & ~wait_drop &
                       ((hand_state == H_IDLE) | (hand_state == H_OFFER));
        drop_seq    <= binned_seq;
        drop_region <= binned_region;
    end

    assign wait_drop = drop_due;

    always @(posedge core_clk) begin
        shift_we      <= 1'b0;
        shift_channel <= copy_index[4:0];
        if (local_reset) begin
            hand_state <= H_IDLE;
            copy_index <= 6'd0;
        end else begin
            case (hand_state)
                H_IDLE:
                    if (binned_valid & buffer_free & ~hand_blocked & ~wait_drop & ~wait_released &
                        ~wait_expired & (table_state != T_KERNEL)) begin
                        copy_index <= 6'd0;
                        hand_state <= H_COPY;
                    end
                H_COPY: begin
                    copy_index <= copy_index + 1'b1;
                    shift_we   <= ~copy_index[5];
                    if (copy_index == 6'd33)
                        hand_state <= H_OFFER;
                end
                default:
                    if (grid_binned_ready | wait_drop)
                        hand_state <= H_IDLE;
            endcase
        end
    end

    // Return a region to the ingest for the scheduler or for a reason 7 drop. Both
    // are registered, and a drop waits a cycle if the scheduler returns the other
    // region at the same time.
    reg free_pending;
    reg free_pending_region;
    reg ingest_free_valid;
    reg ingest_free_region;

    assign region_free_valid  = ingest_free_valid;
    assign region_free_region = ingest_free_region;

    always @(posedge core_clk) begin
        if (local_reset) begin
            free_pending      <= 1'b0;
            ingest_free_valid <= 1'b0;
        end else begin
            ingest_free_valid <= grid_free_valid | free_pending;
            if (wait_drop)
                free_pending <= 1'b1;
            else if (~grid_free_valid)
                free_pending <= 1'b0;
        end
        ingest_free_region <= grid_free_valid ? grid_free_region : free_pending_region;
        if (wait_drop)
            free_pending_region <= drop_region;
    end

    // Time the gridding of the dump that the scheduler holds (reason 9)
    reg        gridding_region;
    reg [31:0] gridding_seq;
    reg        holding;
    reg  [20:0] grid_us;
    reg        grid_expired;
    wire       abandon_start;

    // Copy the scheduler's returns and aborts before any logic, because the scheduler is
    // placed far away. The dump is then released a cycle late, and the released term
    // masks the limit in that cycle so that a finished dump is never abandoned.
    reg  free_seen;
    reg  free_seen_region;
    reg  aborted_seen;
    wire gridding_released = (free_seen & (free_seen_region == gridding_region)) | aborted_seen;

    always @(posedge core_clk) begin
        free_seen        <= grid_free_valid;
        free_seen_region <= grid_free_region;
        aborted_seen     <= grid_aborted;
    end

    always @(posedge core_clk) begin
        if (local_reset | output_down)
            holding <= 1'b0;
        else if (grid_binned_ready)
            holding <= 1'b1;
        else if (gridding_released | abandon_start)
            holding <= 1'b0;

        if (grid_binned_ready)
            grid_us <= 21'd0;
        else if (us_tick & ~grid_us[20])
            grid_us <= grid_us + 1'b1;

        grid_expired <= holding & ~grid_binned_ready & (grid_us > {1'b0, grid_limit});
    end

    // Abandon a dump that has been gridded for GRID_LIMIT_US, however far it has got.
    // Hold new hand-offs and every image from now on, and drop the images of this dump
    // that the FFT still presents. Fire the abort once no image is queued at the output
    // without having started, so an image that is queued always leaves whole and none
    // leaves later. The scheduler holds its flush until the bands of earlier dumps have
    // left its queue, and the FFT discards the bands of this dump that arrive after it.
    reg        abandon_known;
    reg        abandon_holding;
    reg        abandon_slot;
    reg [31:0] abandon_seq;
    reg        grid_abort;
    reg        fft_abort;
    reg  [1:0] images_unstarted;
    wire       abandon_released = (free_seen & (free_seen_region == abandon_slot)) | aborted_seen;
    assign abandon_start = ~abandoning & grid_expired & holding & ~gridding_released;

    assign abort_fire = abandoning & (images_unstarted == 2'd0) & ~fft_abort_busy &
                        ~core_event_valid & ~wait_drop;

    always @(posedge core_clk) begin
        grid_abort <= 1'b0;
        fft_abort  <= 1'b0;
        if (local_reset | output_down) begin
            abandoning      <= 1'b0;
            abandon_known   <= 1'b0;
            abandon_holding <= 1'b0;
        end else if (abandoning) begin
            if (aborted_seen & ~grid_abort)
                abandoning <= 1'b0;
            else if (abort_fire) begin
                abandoning <= 1'b0;
                grid_abort <= abandon_holding & ~abandon_released;
                fft_abort  <= 1'b1;
            end
            if (abandon_released)
                abandon_holding <= 1'b0;
        end else if (abandon_start) begin
            abandoning      <= 1'b1;
            abandon_known   <= 1'b1;
            abandon_holding <= 1'b1;
        end
        if (abandon_start) begin
            abandon_slot <= gridding_region;
            abandon_seq  <= gridding_seq;
        end
    end

    // Open the offer from a register, so that the scheduler sees the ingest's valid
    // through one gate only. The register is closed in every cycle in which the exact
    // condition can be false, and opens at most one cycle late. It may stay open in the
    // cycle after a hand-off, because the ingest withdraws its offer in that cycle.
    always @(posedge core_clk)
        offer_open <= ~local_reset & (hand_state == H_OFFER) & ~wait_expired & ~(waiting & wait_reached) &
                      ~abandoning & ~(grid_expired & holding) & ~fft_abort & ~fft_abort_busy;

    // Raise the drop events, one at a time
    always @(posedge core_clk)
        if (local_reset | output_down)
            core_event_valid <= 1'b0;
        else if (wait_drop | abort_fire)
            core_event_valid <= 1'b1;
        else if (core_event_ready)
            core_event_valid <= 1'b0;

    always @(posedge core_clk)
        if (wait_drop)
            core_event <= {REASON_GRID_WAIT, drop_seq};
        else if (abort_fire)
            core_event <= {REASON_GRID_LIMIT, abandon_seq};

    // Pass finished images to the image output one at a time. An image goes on only
    // when the image output has started every image given to it before, so that at
    // most one waits in its queue. Each image waits three cycles for the registered
    // lookups of its header and the registered compare with the abandoned dump.
    wire output_started;
    reg  [2:0] image_age;
    wire image_seen = image_age[2];
    reg  image_abandoned;
    wire image_pass    = image_seen & ~image_abandoned & ~abandoning & (images_unstarted == 2'd0);
    wire image_passed  = image_valid & image_pass & core_image_ready;
    wire image_dropped = image_valid & image_seen & image_abandoned;
    wire image_taken   = image_passed | image_dropped;

    // Release the image to the FFT from a register, a cycle after the output took it or
    // it was discarded. The age clears with the take, so the image is not offered twice.
    reg image_release;

    assign fft_image_ready  = image_release;
    assign core_image_valid = image_valid & image_pass;

    always @(posedge core_clk) begin
        image_release   <= ~local_reset & image_taken;
        image_age       <= (local_reset | ~image_valid | image_taken) ? 3'd0 : {image_age[1:0], 1'b1};
        image_abandoned <= abandon_known & (image_seq_copy == abandon_seq);
    end

    always @(posedge core_clk)
        if (local_reset | output_down)
            images_unstarted <= 2'd0;
        else if (image_passed)
            images_unstarted <= images_unstarted + 1'b1;
        else if (output_started & (images_unstarted != 2'd0))
            images_unstarted <= images_unstarted - 1'b1;

    // Track the images of each buffer: still to come from the FFT, and queued at the output.
    // A queued image is retired when the image output has read it back from SDRAM, which
    // the sys side reports per buffer. A buffer is also held while the output still reads
    // an image that it took before a core reset, because the counts start again at zero.
    // A sys reset empties the output queue, which the core sees as its SDRAM ports going down.
    wire [1:0] slot_read_done;
    wire [1:0] slot_reading;
    integer    slot;

    // Register the state of each buffer, so that the offered region only picks one
    reg [1:0] slot_free;

    always @(posedge core_clk) begin
        slot_free[0] <= (images_expected[0] == 6'd0) & (images_queued[0] == 6'd0) & ~slot_reading[0];
        slot_free[1] <= (images_expected[1] == 6'd0) & (images_queued[1] == 6'd0) & ~slot_reading[1];
    end

    assign buffer_free = slot_free[binned_region];

    always @(posedge core_clk) begin
        if (local_reset | output_down) begin
            images_expected[0] <= 6'd0;
            images_expected[1] <= 6'd0;
            images_queued[0]   <= 6'd0;
            images_queued[1]   <= 6'd0;
        end else begin
            for (slot = 0; slot < 2; slot = slot + 1) begin
                if (grid_binned_ready & (binned_region == slot[0]))
                    images_expected[slot] <= 6'd32;
                else if ((aborted_seen & (gridding_region == slot[0])) |
                         (fft_abort & (abandon_slot == slot[0])))
                    images_expected[slot] <= 6'd0;
                else if (image_taken & (image_slot == slot[0]) & (images_expected[slot] != 6'd0))
                    images_expected[slot] <= images_expected[slot] - 1'b1;

                images_queued[slot] <= images_queued[slot]
                    + {5'd0, image_passed & (image_slot == slot[0])}
                    - {5'd0, slot_read_done[slot] & (images_queued[slot] != 6'd0)};
            end
        end
        if (grid_binned_ready) begin
            gridding_region           <= binned_region;
            gridding_seq              <= binned_seq;
            region_seq[binned_region] <= binned_seq;
        end
    end

    // Gridder

    wire        p1_req_valid;
    wire        p1_req_ready;
    wire        p1_req_write;
    wire [20:0] p1_req_addr;
    wire        p1_wdata_valid;
    wire        p1_wdata_ready;
    wire [31:0] p1_wdata;
    wire        p1_rdata_valid;
    wire [31:0] p1_rdata;
    wire        p1_wdone;
    wire        p1_port_ready;

    wire        grid_cfg_we = kernel_we | shift_we;
    wire [10:0] grid_cfg_addr = shift_we ? {6'b100000, shift_channel} : {1'b0, held_addr[11:2]};
    wire [17:0] grid_cfg_data = shift_we ? {14'd0, shift_data} : held_word[17:0];

    /* verilator lint_off PINCONNECTEMPTY */
    grid_top u_grid (
        .core_clk(core_clk), .core_rst(core_rst),
        .binned_valid(binned_valid & offer_open), .binned_ready(grid_binned_ready),
        .binned_region(binned_region), .binned_seq(binned_seq),
        .dir_addr(dir_addr), .dir_data(dir_data),
        .region_free_valid(grid_free_valid), .region_free_region(grid_free_region),
        .grid_abort(grid_abort),
        .sdram_req_valid(p1_req_valid), .sdram_req_ready(p1_req_ready),
        .sdram_req_write(p1_req_write), .sdram_req_addr(p1_req_addr),
        .sdram_wdata_valid(p1_wdata_valid), .sdram_wdata_ready(p1_wdata_ready),
        .sdram_wdata(p1_wdata), .sdram_rdata_valid(p1_rdata_valid), .sdram_rdata(p1_rdata),
        .sdram_wdone(p1_wdone), .sdram_port_ready(p1_port_ready),
        .bs_valid(bs_valid), .bs_ready(bs_ready), .bs_hdr(bs_hdr), .bs_data(bs_data),
        .bs_row(bs_row), .bs_col(bs_col), .bs_last_col(bs_last_col), .bs_channel(bs_channel),
        .bs_band(bs_band), .bs_exp(bs_exp), .grid_sat(bs_grid_sat), .bs_seq(bs_seq),
        .cfg_we(grid_cfg_we), .cfg_addr(grid_cfg_addr), .cfg_data(grid_cfg_data),
        .cfg_refused(grid_refused),
        .grid_busy(), .grid_aborted(grid_aborted));
    /* verilator lint_on PINCONNECTEMPTY */

    // FFT, correction and image write

    wire        p2_req_valid;
    wire        p2_req_ready;
    wire        p2_req_write;
    wire [20:0] p2_req_addr;
    wire        p2_wdata_valid;
    wire        p2_wdata_ready;
    wire [31:0] p2_wdata;
    wire        p2_wdone;
    wire        p2_port_ready;

    wire        p3_req_valid;
    wire        p3_req_ready;
    wire        p3_req_write;
    wire [20:0] p3_req_addr;
    wire        p3_rdata_valid;
    wire [31:0] p3_rdata;
    wire        p3_port_ready;

    wire        p4_req_valid;
    wire        p4_req_ready;
    wire        p4_req_write;
    wire [20:0] p4_req_addr;
    wire        p4_wdata_valid;
    wire        p4_wdata_ready;
    wire [31:0] p4_wdata;
    wire        p4_wdone;

    wire        image_grid_sat;
    wire        image_fft_sat;
    wire [8:0]  fft_exponent;

    // Give the row pass the image buffer of the dump that the band stream belongs to.
    // Register the compare, because bs_seq settles two cycles before its band header is
    // offered and region_seq only changes at a hand-off, long before the dump's first band.
    reg dump_slot;

    always @(posedge core_clk)
        dump_slot <= (bs_seq == region_seq[1]);

    fft_top u_fft (
        .clk(core_clk), .rst(fft_reset),
        .bs_valid(bs_valid), .bs_ready(bs_ready), .bs_hdr(bs_hdr), .bs_data(bs_data),
        .bs_row(bs_row), .bs_col(bs_col), .bs_last_col(bs_last_col), .bs_channel(bs_channel),
        .bs_band(bs_band), .bs_exp(bs_exp), .bs_grid_sat(bs_grid_sat),
        .dump_slot(dump_slot), .dump_seq(bs_seq), .corr_headroom(corr_headroom),
        .abort(fft_abort), .abort_seq(abandon_seq), .abort_busy(fft_abort_busy),
        .corr_write(correction_write), .corr_address(held_addr[9:2]), .corr_data(held_word[17:0]),
        .p2_req_valid(p2_req_valid), .p2_req_ready(p2_req_ready), .p2_req_write(p2_req_write),
        .p2_req_addr(p2_req_addr), .p2_wdata_valid(p2_wdata_valid), .p2_wdata_ready(p2_wdata_ready),
        .p2_wdata(p2_wdata), .p2_wdone(p2_wdone), .p2_port_ready(p2_port_ready),
        .p3_req_valid(p3_req_valid), .p3_req_ready(p3_req_ready), .p3_req_write(p3_req_write),
        .p3_req_addr(p3_req_addr), .p3_rdata_valid(p3_rdata_valid), .p3_rdata(p3_rdata),
        .p3_port_ready(p3_port_ready),
        .p4_req_valid(p4_req_valid), .p4_req_ready(p4_req_ready), .p4_req_write(p4_req_write),
        .p4_req_addr(p4_req_addr), .p4_wdata_valid(p4_wdata_valid), .p4_wdata_ready(p4_wdata_ready),
        .p4_wdata(p4_wdata), .p4_wdone(p4_wdone), .p4_port_ready(p4_port_ready),
        .image_valid(image_valid), .image_ready(fft_image_ready), .image_channel(image_channel),
        .image_slot(image_slot), .image_seq(image_seq), .image_exponent(fft_exponent),
        .image_grid_sat(image_grid_sat), .image_fft_sat(image_fft_sat));

    // Add the product shift term k_c - 16 = s_c - 6 of the image exponent, which the
    // column pass leaves out because the FFT does not see the channel shifts
    reg  [3:0] dump_shift [0:63];

    always @(posedge core_clk)
        if (shift_we)
            dump_shift[{binned_region, shift_channel}] <= shift_data;

    reg  [3:0] image_shift;
    reg  [7:0] exponent_sum;
    wire [9:0] exponent_full = {1'b0, fft_exponent} + {6'd0, image_shift} - 10'd6;

    // Send 127 in place of a larger exponent, which the int8 header field cannot carry.
    // Only an image whose pixels are all 0 gets there.
    always @(posedge core_clk) begin
        image_shift  <= dump_shift[{image_slot, image_channel}];
        exponent_sum <= (exponent_full > 10'd127) ? 8'd127 : exponent_full[7:0];
    end

    assign image_exponent  = exponent_sum;
    assign image_timestamp = image_dump_timestamp;
    assign image_flags     = {13'd0, image_dump_bank, image_fft_sat, image_grid_sat};

    // Dumps held by the core, followed on sys_clk

    // A core reset loses every dump that the core holds, with its queued images. This
    // record is on sys_clk, which the core reset leaves alone, so it can still flag each
    // dump whose images will not all leave. Every drop towards the image output passes
    // through here, so that no dump gets a second status frame.
    localparam [1:0] RECORD_FREE   = 2'd0;
    localparam [1:0] RECORD_OPEN   = 2'd1;
    localparam [1:0] RECORD_CLOSED = 2'd2;
    localparam [1:0] RECORD_OWED   = 2'd3;

    localparam [7:0] REASON_SYS_RESET  = 8'd4;
    localparam [7:0] REASON_CORE_RESET = 8'd8;

    // Mark the sys reset and the first cycle after it. The record itself has no reset,
    // so it still knows every dump that a sys or board reset took.
    reg sys_reset_end;

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset)
            sys_reset_end <= 1'b1;
        else
            sys_reset_end <= 1'b0;

    // See the core reset from the sys side
    wire core_rst_at_sys;
    reg  core_rst_seen;

    sync_bit u_core_rst (.clk(sys_clk), .rst(sys_local_reset), .d(local_reset), .q(core_rst_at_sys));

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset)
            core_rst_seen <= 1'b0;
        else
            core_rst_seen <= core_rst_at_sys;

    wire core_reset_begins = core_rst_at_sys & ~core_rst_seen;
    wire core_reset_ends   = ~core_rst_at_sys & core_rst_seen;

    // Learn which dump each image buffer holds at the hand-off to the gridder
    wire        handoff_valid;
    wire [32:0] handoff_info;
    reg  [31:0] slot_seq [0:1];
    reg  [1:0]  slot_known;

    async_fifo #(.WIDTH(33), .DEPTH_LOG2(2)) u_handoff_fifo (
        .wr_clk(core_clk), .wr_rst(local_reset),
        .wr_valid(grid_binned_ready), .wr_ready(), .wr_data({binned_region, binned_seq}), .wr_up(),
        .rd_clk(sys_clk), .rd_rst(sys_local_reset),
        .rd_valid(handoff_valid), .rd_ready(1'b1), .rd_data(handoff_info), .rd_up());

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset)
            slot_known <= 2'b00;
        else if (handoff_valid)
            slot_known[handoff_info[32]] <= 1'b1;

    always @(posedge sys_clk)
        if (handoff_valid)
            slot_seq[handoff_info[32]] <= handoff_info[31:0];

    // Follow the image output through its SDRAM reads. An image starts with the read of
    // its first burst and ends when its last word has come back. The image output flags
    // that request (img_req_first, the low twelve address bits at zero) from a register,
    // and the port handshake goes straight into the start register, because the ready
    // comes from the arbiter and the image output lies far from both on the die.
    reg image_start;
    reg request_slot;
    reg word_returned;

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset) begin
            image_start   <= 1'b0;
            word_returned <= 1'b0;
        end else begin
            image_start   <= img_req_valid & img_req_ready & img_req_first;
            word_returned <= img_rdata_valid;
        end

    always @(posedge sys_clk)
        request_slot <= img_req_addr[17];

    wire start_slot = request_slot;

    // Report each image start to the core, which passes on the next image. A start
    // during a core reset belongs to an image that the reset has already forgotten.
    pulse_sync u_image_started (.src_clk(sys_clk), .src_rst(sys_local_reset),
                                .src_pulse(image_start & ~core_rst_at_sys & ~core_rst_seen),
                                .dst_clk(core_clk), .dst_rst(local_reset), .dst_pulse(output_started));

    // Match an image start to its dump in registered steps
    reg        image_started;
    reg        image_started_slot;
    reg        image_looked_up;
    reg        image_counted;
    reg        image_matched;
    reg [31:0] image_seq_at_sys;
    reg        image_seq_known;

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset) begin
            image_started      <= 1'b0;
            image_started_slot <= 1'b0;
            image_looked_up    <= 1'b0;
            image_counted      <= 1'b0;
            image_matched      <= 1'b0;
            image_seq_known    <= 1'b0;
        end else begin
            image_started      <= image_start;
            image_started_slot <= start_slot;
            image_looked_up    <= image_started;
            image_counted      <= image_looked_up & image_seq_known;
            image_matched      <= image_counted;
            image_seq_known    <= slot_known[image_started_slot];
        end

    always @(posedge sys_clk)
        image_seq_at_sys <= slot_seq[image_started_slot];

    // Hold drops and the end of a core reset for the five cycles in which an image start
    // is matched to its record. A status word decided then would miss the image and
    // overtake it at the output. The first of the five cycles is the start register
    // itself; a register covers the four after it.
    reg  image_matching_later;
    wire image_matching_later_next = image_start | image_started | (image_looked_up & image_seq_known) |
                                     image_counted;
    wire image_matching = image_start | image_matching_later;

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset)
            image_matching_later <= 1'b0;
        else
            image_matching_later <= image_matching_later_next;

`ifndef SYNTHESIS
    // The register above must follow the five match steps exactly
    always @(posedge sys_clk or posedge sys_local_reset)
        if (!sys_local_reset &&
            image_matching != (image_start | image_started | image_looked_up | image_counted | image_matched))
            $fatal(1, "castle_img_core: image_matching differs from the match steps");
`endif
    reg  core_reset_waiting;

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset)
            core_reset_waiting <= 1'b0;
        else
            core_reset_waiting <= (core_reset_ends | core_reset_waiting) & image_matching;

    wire core_reset_settled = (core_reset_ends | core_reset_waiting) & ~image_matching;

    reg        reading;
    reg        reading_slot;
    reg        reading_stale;
    reg [15:0] reading_words;
    reg [1:0]  read_done;

    // An image that the output took before a core reset is retired without a report,
    // because the core counts only images queued after the reset. Its frame-0 read can
    // come a few cycles after the reset has begun, which the 16-cycle reset covers.
    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset) begin
            reading       <= 1'b0;
            reading_slot  <= 1'b0;
            reading_stale <= 1'b0;
            reading_words <= 16'd0;
            read_done     <= 2'b00;
        end else begin
            read_done <= 2'b00;
            if (image_start) begin
                reading       <= 1'b1;
                reading_slot  <= start_slot;
                reading_stale <= core_rst_at_sys | core_rst_seen;
                reading_words <= 16'd0;
            end else begin
                if (core_reset_begins)
                    reading_stale <= 1'b1;
                if (reading & word_returned)
                    reading_words <= reading_words + 1'b1;

                // End the image a cycle after its 32,768th word
                if (reading & reading_words[15]) begin
                    reading <= 1'b0;
                    read_done[reading_slot] <= ~reading_stale & ~core_reset_begins;
                end
            end
        end

    // Decode the slot being read in a register before it crosses, because a change of
    // slot with the read still running could otherwise glitch into the synchronizer
    reg [1:0] reading_in_slot;

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset)
            reading_in_slot <= 2'b00;
        else
            reading_in_slot <= {reading & reading_slot, reading & ~reading_slot};

    genvar buffer;
    generate
        for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : output_buffer
            sync_bit u_reading (.clk(core_clk), .rst(local_reset),
                                .d(reading_in_slot[buffer]), .q(slot_reading[buffer]));
            pulse_sync u_done (.src_clk(sys_clk), .src_rst(sys_local_reset), .src_pulse(read_done[buffer]),
                               .dst_clk(core_clk), .dst_rst(local_reset), .dst_pulse(slot_read_done[buffer]));
        end
    endgenerate

    // Record of the last dumps started. A record is open from the dump start until all
    // 32 images have left, or until the first drop of the dump reaches it. A closed
    // record stays until it is reused, so that a later drop of the same dump is
    // discarded. Two image buffers and two staging regions let at most four dumps be
    // open at once, plus one whose last image leaves from a buffer that a new dump has
    // already taken and one until the ingest drops it for overrun, so eight records
    // leave room for closed ones. A drop never waits for room in the status queue, so
    // records are freed within a few cycles of the drop.
    //
    // Every decision below reads registered compares and one-hot picks, and a record
    // acts on a decided drop or owed word one cycle later, from a register of its own.
    // The guards explain why a decision made on one-cycle-old record state holds.
    localparam RECORDS = 8;

    wire [RECORDS-1:0] record_free;
    wire [RECORDS-1:0] record_closed;
    wire [RECORDS-1:0] record_owed;
    wire [RECORDS-1:0] record_drop_open;
    wire [RECORDS-1:0] record_drop_match;
    wire [RECORDS-1:0] record_drop_pick;
    wire [31:0]        record_seq       [0:RECORDS-1];
    wire [47:0]        record_timestamp [0:RECORDS-1];
    wire [7:0]         record_reason    [0:RECORDS-1];
    reg  [RECORDS-1:0] word_sending;

    // Pick a record for the next dump, a free one first, then a closed one, in three
    // registered steps: the state of each record, the first record of each kind, the
    // pick. A dump start therefore uses a pick that is three cycles old. Only a dump
    // start takes a record out of the free state, or out of the closed state once its
    // status word has been taken, and two dump starts are a whole packet header apart,
    // so the pick has always seen the last record taken. A closed record whose status
    // word is still in flight is skipped, because a sys reset in that time makes the
    // record owe the frame again.
    reg  [RECORDS-1:0] new_pick;
    wire               allocating = beat_start & (|new_pick);
    reg  [RECORDS-1:0] last_taken;
    reg  [RECORDS-1:0] free_flag;
    reg  [RECORDS-1:0] reusable_flag;
    reg  [RECORDS-1:0] free_first;
    reg  [RECORDS-1:0] reusable_first;
    reg                free_any;

    always @(posedge sys_clk) begin : record_pick
        integer index;
        free_flag     <= record_free;
        reusable_flag <= record_closed & ~word_sending & ~last_taken;
        free_any      <= |free_flag;
        for (index = 0; index < RECORDS; index = index + 1) begin
            free_first[index]     <= free_flag[index] & ~(|(free_flag & ({RECORDS{1'b1}} >> (RECORDS - index))));
            reusable_first[index] <= reusable_flag[index] &
                                     ~(|(reusable_flag & ({RECORDS{1'b1}} >> (RECORDS - index))));
        end
    end

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset)
            new_pick <= {RECORDS{1'b0}};
        else
            new_pick <= free_any ? free_first : reusable_first;

    // Keep the record of the latest dump out of the next pick. The packet engine drops
    // only its latest dump, and that drop can reach the record a few cycles after the
    // next dump start, which must not take the record away from it.
    initial last_taken = {RECORDS{1'b0}};

    always @(posedge sys_clk)
        if (allocating)
            last_taken <= new_pick;

`ifndef SYNTHESIS
    // Stop on a dump start whose pick is no longer free or closed, or that finds none
    always @(posedge sys_clk) begin
        if (beat_start & (|new_pick) & ~(|(new_pick & (record_free | record_closed))))
            $fatal(1, "castle_img_core: dump start picked record %b, which is no longer free or closed", new_pick);
        if (beat_start & ~(|new_pick))
            $fatal(1, "castle_img_core: dump start of %0d found no free or closed record", beat_seq);
    end
`endif

    // Check an end beat against the records once its compare has settled
    reg end_check;

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset)
            end_check <= 1'b0;
        else
            end_check <= beat_end;

    // Buffer the engine's drops. The buffer has no reset, and an entry leaves it only
    // when the record decides on it, so a drop raised before a sys or board reset is
    // decided after the reset. The engine sees room while at most one entry is taken,
    // because up to two more of its drops can follow a stale flag.
    reg  [103:0] engine_memory [0:3];
    reg  [1:0]   engine_write_pointer;
    reg  [1:0]   engine_read_pointer;
    reg  [2:0]   engine_count;
    reg          engine_waiting;
    wire         engine_pop;
    wire [103:0] engine_head = engine_memory[engine_read_pointer];

    initial begin
        engine_write_pointer = 2'd0;
        engine_read_pointer  = 2'd0;
        engine_count         = 3'd0;
        engine_waiting       = 1'b0;
        engine_drop_room     = 1'b1;
    end

    always @(posedge sys_clk)
        if (engine_drop_valid)
            engine_memory[engine_write_pointer] <= {engine_drop_reason, engine_drop_timestamp, engine_drop_seq};

    always @(posedge sys_clk) begin
        if (engine_drop_valid)
            engine_write_pointer <= engine_write_pointer + 1'b1;
        if (engine_pop)
            engine_read_pointer <= engine_read_pointer + 1'b1;

        if (engine_drop_valid & ~engine_pop) begin
            engine_count     <= engine_count + 1'b1;
            engine_waiting   <= 1'b1;
            engine_drop_room <= engine_count == 3'd0;
        end else if (~engine_drop_valid & engine_pop) begin
            engine_count     <= engine_count - 1'b1;
            engine_waiting   <= engine_count != 3'd1;
            engine_drop_room <= engine_count <= 3'd2;
        end
    end

`ifndef SYNTHESIS
    always @(posedge sys_clk)
        if (engine_drop_valid & (engine_count == 3'd4) & ~engine_pop)
            $fatal(1, "castle_img_core: engine drop buffer overrun");
`endif

    // Hold the next drop, from the engine first, then the ingest, then the core, and
    // compare it with the records over the next three cycles. A record that takes a
    // new dump meanwhile needs another compare.
    reg         drop_held;
    reg  [31:0] drop_held_seq;
    reg  [7:0]  drop_held_reason;
    reg         drop_held_engine;
    reg         drop_held_copy;
    reg         drop_waited;
    reg         drop_settled;
    reg         drop_compared;
    wire        drop_step;

    wire        core_drop_held_valid;
    wire [39:0] core_drop_word;
    wire        core_drop_take = ~drop_held & ~engine_waiting & ~ingest_drop_valid;

    assign ingest_drop_ready = ~drop_held & ~engine_waiting;

    async_fifo #(.WIDTH(40), .DEPTH_LOG2(2)) u_core_event_fifo (
        .wr_clk(core_clk), .wr_rst(local_reset),
        .wr_valid(core_event_valid), .wr_ready(core_event_ready), .wr_data(core_event), .wr_up(),
        .rd_clk(sys_clk), .rd_rst(sys_local_reset),
        .rd_valid(core_drop_held_valid), .rd_ready(core_drop_take), .rd_data(core_drop_word), .rd_up());

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset) begin
            drop_held     <= 1'b0;
            drop_waited   <= 1'b0;
            drop_settled  <= 1'b0;
            drop_compared <= 1'b0;
        end else if (~drop_held) begin
            drop_held     <= engine_waiting | ingest_drop_valid | core_drop_held_valid;
            drop_waited   <= 1'b0;
            drop_settled  <= 1'b0;
            drop_compared <= 1'b0;
        end else begin
            drop_held     <= ~drop_step;
            drop_waited   <= ~drop_step & ~allocating;
            drop_settled  <= ~drop_step & ~allocating & drop_waited;
            drop_compared <= ~drop_step & ~allocating & drop_settled;
        end

    // The ingest passes every engine abort (reasons 1 to 3) on as a drop of its own.
    // The engine's own drop decides, so these copies are discarded.
    always @(posedge sys_clk)
        if (~drop_held) begin
            drop_held_seq    <= engine_waiting ? engine_head[31:0] :
                                ingest_drop_valid ? ingest_drop_seq : core_drop_word[31:0];
            drop_held_reason <= engine_waiting ? engine_head[103:96] :
                                ingest_drop_valid ? ingest_drop_reason : core_drop_word[39:32];
            drop_held_engine <= engine_waiting;
            drop_held_copy   <= ~engine_waiting & ingest_drop_valid & (ingest_drop_reason >= 8'd1) &
                                (ingest_drop_reason <= 8'd3);
        end

    // Status word towards the image output. A step decides on one owed frame or one
    // held drop and notes the records that the word takes its fields from. The word is
    // formed in the next cycle and offered from a register in the cycle after. No step
    // is taken until the image output has taken the word, which also covers the owed
    // pick, two cycles old by the time the record leaves the owed state.
    reg  [RECORDS-1:0] owed_pick;
    reg                owed_any;
    reg  [RECORDS-1:0] word_pick;
    reg                word_owed;
    reg                word_forming;
    reg                word_forward;
    reg                word_valid;
    reg  [87:0]        word;
    reg                word_busy;

    // A drop is only compared while it is held, so drop_compared implies drop_held. No
    // step is taken in the cycle after the image output offered the first request of an
    // image, whether the port took it or not, so that an image start never meets a step
    // and no path runs from the arbiter's ready or the start register into the step.
    reg  drop_ready;
    wire owed_step = ~word_busy & ~core_reset_begins & (|owed_pick);
    assign drop_step = drop_ready & ~core_reset_begins;

    // Keep the record of a word in flight until the image output takes the word. Its
    // status queue is on sys_clk and has no reset, so the word is safe from then on.
    // A sys reset before then makes the record owe the frame again.
    wire word_taken = word_valid & core_drop_ready;

    wire word_busy_next = owed_step | drop_step |
                          (word_busy & ~((word_forming & ~word_forward) | word_taken));

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset)
            word_busy <= 1'b0;
        else
            word_busy <= word_busy_next;

    // Form the registered terms of the drop step from their next values. The step also
    // waits while an image start was matched in the cycle before, because the records
    // are judged from state one cycle old and the count of a start lands a cycle late.
    wire drop_compared_next = drop_held & ~drop_step & ~allocating & drop_settled;
    wire owed_any_next;

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset)
            drop_ready <= 1'b0;
        else
            drop_ready <= ~word_busy_next & ~image_matching_later_next & ~(img_req_valid & img_req_first) &
                          ~image_matching & drop_compared_next & ~owed_any_next;

`ifndef SYNTHESIS
    // drop_ready must follow its terms one cycle late, and a step must never meet an image
    // start or fall in the cycle after one
    reg image_matching_before;
    reg first_offered_before;

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset) begin
            image_matching_before <= 1'b0;
            first_offered_before  <= 1'b0;
        end else begin
            image_matching_before <= image_matching;
            first_offered_before  <= img_req_valid & img_req_first;
        end

    always @(posedge sys_clk or posedge sys_local_reset)
        if (!sys_local_reset && drop_ready != (~word_busy & ~image_matching_later & ~first_offered_before &
                                               ~image_matching_before & drop_compared & ~owed_any))
            $fatal(1, "castle_img_core: drop_ready differs from its terms");

    always @(posedge sys_clk or posedge sys_local_reset)
        if (!sys_local_reset && drop_step & (image_matching | image_matching_before))
            $fatal(1, "castle_img_core: a drop step meets an image start");
`endif

    // Summarize the compare one cycle ahead of the step, from the same record state as
    // the one-hot pick that each record registers
    reg drop_open_any;
    reg drop_match_any;

    always @(posedge sys_clk) begin
        drop_open_any  <= |record_drop_open;
        drop_match_any <= |record_drop_match;
    end

`ifndef SYNTHESIS
    always @(posedge sys_clk)
        if (drop_open_any != (|record_drop_pick))
            $fatal(1, "castle_img_core: drop summary differs from the record picks");
`endif

    // Decide on the held drop. A drop for an open record closes it and sends the only
    // frame of the dump. A drop for a record that is closed, owed or waiting for a
    // leaving image is discarded, because the dump has had or will have its frame. An
    // engine drop that finds no record belongs to a dump that the ingest never saw
    // start, and is sent as well. Any other drop that finds no record is discarded,
    // because the record that it had has been reused after its frame.
    wire engine_forward = drop_open_any | ~drop_match_any;
    wire drop_forward   = ~drop_held_engine & ~drop_held_copy & drop_open_any;

    assign engine_pop = drop_step & drop_held_engine;

    reg [7:0] drop_reason_decided;

    always @(posedge sys_clk)
        drop_reason_decided <= drop_held_reason;

    initial word_sending = {RECORDS{1'b0}};

    always @(posedge sys_clk)
        if (sys_reset_end | word_taken)
            word_sending <= {RECORDS{1'b0}};
        else if (owed_step)
            word_sending <= owed_pick;
        else if (drop_step & drop_forward)
            word_sending <= record_drop_pick;

    // Owed frames go first, lowest record first. The records become owed two cycles
    // after the end of a core reset has settled, which owed_any covers from the first.
    reg core_reset_ended;

    assign owed_any_next = (|record_owed) | core_reset_settled | core_reset_ended;

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset) begin
            owed_pick        <= {RECORDS{1'b0}};
            owed_any         <= 1'b0;
            core_reset_ended <= 1'b0;
        end else begin
            owed_pick        <= record_owed & ~(record_owed - 1'b1);
            owed_any         <= owed_any_next;
            core_reset_ended <= core_reset_settled;
        end

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset) begin
            word_forming <= 1'b0;
            word_forward <= 1'b0;
            word_owed    <= 1'b0;
            word_pick    <= {RECORDS{1'b0}};
        end else begin
            word_forming <= owed_step | drop_step;
            word_forward <= owed_any | drop_forward;
            word_owed    <= owed_any;
            word_pick    <= owed_any ? owed_pick : record_drop_pick;
        end

    // Form the word from the picked record
    reg [31:0] picked_seq;
    reg [47:0] picked_timestamp;
    reg [7:0]  picked_reason;

    always @(*) begin : picked_fields
        integer index;
        picked_seq       = 32'd0;
        picked_timestamp = 48'd0;
        picked_reason    = 8'd0;
        for (index = 0; index < RECORDS; index = index + 1) begin
            picked_seq       = picked_seq | (record_seq[index] & {32{word_pick[index]}});
            picked_timestamp = picked_timestamp | (record_timestamp[index] & {48{word_pick[index]}});
            picked_reason    = picked_reason | (record_reason[index] & {8{word_pick[index]}});
        end
    end

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset)
            word_valid <= 1'b0;
        else if (word_forming)
            word_valid <= word_forward;
        else if (core_drop_ready)
            word_valid <= 1'b0;

    always @(posedge sys_clk)
        if (word_forming)
            word <= word_owed ? {picked_reason, picked_timestamp, picked_seq}
                              : {drop_held_reason, picked_timestamp, drop_held_seq};

    // Send the word of an engine drop straight into the status queue, with the engine's
    // own 64-bit timestamp. Its registers have no reset, so a reset after the step can
    // neither lose it nor send it twice. The queue's room flag is registered here once
    // more, two cycles before the push, as the engine used it. A word that finds less
    // than three free entries is counted in STATUS_OVERFLOWS.
    reg status_room;
    wire engine_sends = drop_step & drop_held_engine & engine_forward;

    initial status_drop_valid = 1'b0;

    always @(posedge sys_clk) begin
        status_room       <= status_drop_room;
        status_drop_valid <= engine_sends & status_room;
        if (drop_step) begin
            status_drop_seq       <= drop_held_seq;
            status_drop_timestamp <= engine_head[95:32];
            status_drop_reason    <= drop_held_reason;
        end
    end

    always @(posedge sys_clk or posedge sys_local_reset)
        if (sys_local_reset)
            status_drop_overflow <= 1'b0;
        else
            status_drop_overflow <= engine_sends & ~status_room;

    // Give the reason of a reset to the records in a register, so that no record
    // loads a constant into its reason
    reg [7:0] reset_reason;

    always @(posedge sys_clk)
        reset_reason <= sys_reset_end ? REASON_SYS_RESET : REASON_CORE_RESET;

    genvar record;
    generate
        for (record = 0; record < RECORDS; record = record + 1) begin : dump_record
            reg [1:0]  state;
            reg [31:0] seq;
            reg [47:0] timestamp;
            reg        ended;
            reg [5:0]  images;
            reg        images_last;
            reg        leaving;
            reg        image_out;
            reg        closing;
            reg [7:0]  reason;
            reg        reset_due;
            reg        owing_sys;
            reg        sys_due;
            reg        fresh;
            reg [3:0]  beat_bytes;
            reg [3:0]  image_bytes;
            reg [3:0]  drop_bytes;
            reg        end_hit;
            reg        image_hit;
            reg        drop_equal;
            reg        drop_open;
            reg        drop_hold;
            reg        drop_close;
            reg        drop_keep;
            reg        owed_send;
            integer    part;

            wire open_now = (state == RECORD_OPEN);
            wire taken    = beat_start & new_pick[record] &
                            ((state == RECORD_FREE) | (state == RECORD_CLOSED));
            wire eligible = drop_equal & ~fresh & open_now & ~leaving & ~closing;

            assign record_free[record]       = (state == RECORD_FREE);
            assign record_closed[record]     = (state == RECORD_CLOSED);
            assign record_owed[record]       = (state == RECORD_OWED);
            assign record_drop_open[record]  = eligible & ~image_out;
            assign record_drop_match[record] = drop_equal & ~fresh & (state != RECORD_FREE);
            assign record_drop_pick[record]  = drop_open;
            assign record_seq[record]        = seq;
            assign record_timestamp[record]  = timestamp;
            assign record_reason[record]     = reason;

            // Compare the sequence numbers in two registered steps, bytes first, so that
            // the second step is one LUT deep. A record taken during the compare is marked
            // fresh for a cycle and its result is ignored. Image starts are far apart, so
            // the registered count of 31 is never a cycle old when it is used. Judge the
            // end of a reset a cycle ahead as well. The end of a core reset settles for
            // one cycle only and never beside an image match, so only a held drop and a
            // new dump can change the terms in between.
            always @(posedge sys_clk) begin
                for (part = 0; part < 4; part = part + 1) begin
                    beat_bytes[part]  <= seq[8*part +: 8] == beat_seq[8*part +: 8];
                    image_bytes[part] <= seq[8*part +: 8] == image_seq_at_sys[8*part +: 8];
                    drop_bytes[part]  <= seq[8*part +: 8] == drop_held_seq[8*part +: 8];
                end
                fresh       <= taken;
                images_last <= images == 6'd31;
                reset_due   <= core_reset_settled & ended & ~leaving & ~closing & ~drop_keep & ~taken;
                owing_sys   <= sys_reset_end;
                sys_due     <= sys_reset_end & (ended | (end_kept & (&beat_bytes)));
                end_hit     <= end_check & open_now & ~fresh & (&beat_bytes);
                image_hit   <= image_counted & open_now & ~fresh & (&image_bytes);
                drop_equal  <= ~fresh & (&drop_bytes);
                drop_open   <= eligible & ~image_out;
                drop_hold   <= eligible & image_out;
            end

            // Register the decided drop and owed word, and act on them a cycle later.
            // These registers have no reset, so a decision is always carried out.
            initial begin
                drop_close = 1'b0;
                drop_keep  = 1'b0;
                owed_send  = 1'b0;
            end

            always @(posedge sys_clk) begin
                drop_close <= drop_step & drop_open;
                drop_keep  <= drop_step & drop_hold;
                owed_send  <= owed_step & owed_pick[record];
            end

            // Events of this record
            wire counted   = image_hit & open_now & ~fresh;
            wire finished  = end_hit & open_now & ~fresh;
            wire left      = image_left & leaving & open_now;
            wire resend    = word_sending[record] & sys_reset_end;
            wire reset_hit = reset_due & open_now;
            wire released  = closing & ~image_out & open_now;
            wire sys_owed  = sys_due & open_now;

            // Once all 32 images have started, the record waits for the last one to
            // leave. A core reset cannot stop it then, and a drop is discarded.
            // Owe a reason 8 frame for a dump that the core reset took.
            // A drop or core reset that finds an image of the dump leaving keeps its reason
            // and holds the frame until that image has left, because status frames overtake
            // image frames at the output. Later drops of the dump are discarded meanwhile.
            // A dump whose last beat has not reached the ingest yet is left open, because
            // the ingest or the engine will report it when that beat arrives.
            // After a sys reset, owe a reason 4 frame for every open dump whose last beat
            // the ingest had taken, and leave the one still arriving open for the packet
            // engine, which reports it from its own registers. A word that the image
            // output had not taken when a sys reset began is owed again, also when its
            // drop is carried out in the first cycle of the reset.
            initial begin
                state     = RECORD_FREE;
                reason    = 8'd0;
                ended     = 1'b0;
                images    = 6'd0;
                leaving   = 1'b0;
                image_out = 1'b0;
                closing   = 1'b0;
            end

            always @(posedge sys_clk)
                if (taken)
                    state <= RECORD_OPEN;
                else if (resend)
                    state <= RECORD_OWED;
                else if (drop_close)
                    state <= RECORD_CLOSED;
                else if (left)
                    state <= RECORD_FREE;
                else if (owed_send)
                    state <= RECORD_CLOSED;
                else if (reset_hit & ~image_out)
                    state <= RECORD_OWED;
                else if (sys_owed)
                    state <= RECORD_OWED;
                else if (released)
                    state <= RECORD_OWED;

            always @(posedge sys_clk)
                if (drop_close | drop_keep)
                    reason <= drop_reason_decided;
                else if (reset_hit | sys_owed)
                    reason <= reset_reason;

            // Note an image of the dump between its start and its last frame, and a frame
            // held for it. A sys reset cuts the image, and the record owes reason 4 instead.
            always @(posedge sys_clk)
                if (taken | owing_sys) begin
                    image_out <= 1'b0;
                    closing   <= 1'b0;
                end else begin
                    if (counted)
                        image_out <= 1'b1;
                    else if (image_left)
                        image_out <= 1'b0;
                    if (drop_keep | (reset_hit & image_out))
                        closing <= 1'b1;
                end

            // Count images that have started to leave, and note the end of the packets
            always @(posedge sys_clk)
                if (taken) begin
                    ended   <= 1'b0;
                    images  <= 6'd0;
                    leaving <= 1'b0;
                end else begin
                    if (finished)
                        ended <= 1'b1;
                    if (counted)
                        images <= images + 1'b1;
                    if (counted & images_last)
                        leaving <= 1'b1;
                end

            always @(posedge sys_clk)
                if (taken) begin
                    seq       <= beat_seq;
                    timestamp <= beat_timestamp;
                end
        end
    endgenerate

    // Offer each word to the image output's status queue
    assign core_drop_valid     = word_valid;
    assign core_drop_seq       = word[31:0];
    assign core_drop_timestamp = word[79:32];
    assign core_drop_reason    = word[87:80];

    // SDRAM controllers and client ports

    // Ports built for one direction leave the other direction's outputs unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]   rdata_valid;
    wire [191:0] rdata;
    wire [5:0]   wdata_ready;
    wire [5:0]   wdone;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0]   req_ready;
    wire [5:0]   port_ready;

    /* verilator lint_off PINCONNECTEMPTY */
    // The first read word is captured 45 degrees after the sys_clk edge 4 cycles after
    // the READ leaves its output register, and reaches sys_clk one edge later.
    sdram_top #(.INIT_WAIT(SDRAM_INIT_WAIT), .READ_LATENCY(5)) u_sdram (
        .sys_clk(sys_clk), .sys_reset(sdram_sys_reset), .core_clk(core_clk), .core_reset(sdram_core_reset),
        .sdram_capture_clk(sdram_capture_clk),
        .req_valid({img_req_valid, p4_req_valid, p3_req_valid, p2_req_valid, p1_req_valid, p0_req_valid}),
        .req_ready(req_ready),
        .req_write({img_req_write, p4_req_write, p3_req_write, p2_req_write, p1_req_write, p0_req_write}),
        .req_addr({img_req_addr, p4_req_addr, p3_req_addr, p2_req_addr, p1_req_addr, p0_req_addr}),
        .wdata_valid({img_wdata_valid, p4_wdata_valid, 1'b0, p2_wdata_valid, p1_wdata_valid, p0_wdata_valid}),
        .wdata_ready(wdata_ready),
        .wdata({img_wdata, p4_wdata, 32'd0, p2_wdata, p1_wdata, p0_wdata}),
        .rdata_valid(rdata_valid), .rdata(rdata), .wdone(wdone), .port_ready(port_ready),
        .sdram_a_cke(sdram_a_cke), .sdram_a_cs_n(sdram_a_cs_n), .sdram_a_ras_n(sdram_a_ras_n),
        .sdram_a_cas_n(sdram_a_cas_n), .sdram_a_we_n(sdram_a_we_n), .sdram_a_ba(sdram_a_ba),
        .sdram_a_addr(sdram_a_addr), .sdram_a_dqm(sdram_a_dqm), .sdram_a_dq_out(sdram_a_dq_out),
        .sdram_a_dq_oe(sdram_a_dq_oe), .sdram_a_dq_in(sdram_a_dq_in),
        .sdram_b_cke(sdram_b_cke), .sdram_b_cs_n(sdram_b_cs_n), .sdram_b_ras_n(sdram_b_ras_n),
        .sdram_b_cas_n(sdram_b_cas_n), .sdram_b_we_n(sdram_b_we_n), .sdram_b_ba(sdram_b_ba),
        .sdram_b_addr(sdram_b_addr), .sdram_b_dqm(sdram_b_dqm), .sdram_b_dq_out(sdram_b_dq_out),
        .sdram_b_dq_oe(sdram_b_dq_oe), .sdram_b_dq_in(sdram_b_dq_in),
        .status_init_done(), .status_refresh(), .status_port_error(), .status_port_bursts(),
        .status_port_busy(), .status_data_cycles());
    /* verilator lint_on PINCONNECTEMPTY */

    assign {img_req_ready, p4_req_ready, p3_req_ready, p2_req_ready, p1_req_ready, p0_req_ready} = req_ready;
    assign {img_wdata_ready, p4_wdata_ready, p2_wdata_ready, p1_wdata_ready, p0_wdata_ready} =
        {wdata_ready[5:4], wdata_ready[2:0]};
    assign {img_wdone, p4_wdone, p2_wdone, p1_wdone, p0_wdone} = {wdone[5:4], wdone[2:0]};
    assign {img_port_ready, p4_port_ready, p3_port_ready, p2_port_ready, p1_port_ready, p0_port_ready} =
        port_ready;
    assign img_rdata_valid = rdata_valid[5];
    assign img_rdata       = rdata[191:160];
    assign p3_rdata_valid  = rdata_valid[3];
    assign p3_rdata        = rdata[127:96];
    assign p1_rdata_valid  = rdata_valid[1];
    assign p1_rdata        = rdata[63:32];

endmodule
