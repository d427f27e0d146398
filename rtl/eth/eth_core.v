// Ethernet logic behind the pins
module eth_core #(
    parameter PHY_RESET_CYCLES = 1250000,
    parameter CORR_FIFO_DEPTH_LOG2 = 14,
    parameter HOST_FIFO_DEPTH_LOG2 = 12
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        corr_rx_async_reset,
    input  wire        host_rx_async_reset,

    // correlator PHY
    input  wire        corr_rx_clk,
    input  wire [7:0]  corr_rx_data,
    input  wire        corr_rx_dv,
    input  wire        corr_rx_er,
    output wire        corr_mdc,
    output wire        corr_mdio_o,
    output wire        corr_mdio_oe,
    input  wire        corr_mdio_i,
    output wire        corr_phy_reset_n,
    input  wire        corr_phy_int_n,

    // host PHY
    input  wire        host_rx_clk,
    input  wire [7:0]  host_rx_data,
    input  wire        host_rx_dv,
    input  wire        host_rx_er,
    output wire [7:0]  host_tx_data,
    output wire        host_tx_en,
    output wire        host_tx_er,
    output wire        host_mdc,
    output wire        host_mdio_o,
    output wire        host_mdio_oe,
    input  wire        host_mdio_i,
    output wire        host_phy_reset_n,
    input  wire        host_phy_int_n,

    // board
    input  wire        pps_in,
    output wire        programn_out,
    output wire [3:0]  led,
    output wire [3:0]  domain_reset,
    output wire        flash_clk,
    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,

    // sample stream to the ingest
    output wire        smp_valid,
    input  wire        smp_ready,
    output wire [1:0]  smp_kind,
    output wire [87:0] smp_data,

    // register bus
    output wire        cfg_valid,
    input  wire        cfg_ready,
    output wire        cfg_write,
    output wire [23:0] cfg_addr,
    output wire [31:0] cfg_wdata,
    input  wire        cfg_rvalid,
    input  wire [31:0] cfg_rdata,
    input  wire [1:0]  cfg_status,

    // SDRAM client port 5
    output wire        img_req_valid,
    input  wire        img_req_ready,
    output wire        img_req_write,
    output wire [20:0] img_req_addr,
    output wire        img_req_first,
    output wire        img_wdata_valid,
    input  wire        img_wdata_ready,
    output wire [31:0] img_wdata,
    input  wire        img_rdata_valid,
    input  wire [31:0] img_rdata,
    input  wire        img_wdone,
    input  wire        img_port_ready,

    // core side
    input  wire        core_clk,
    input  wire        core_rst,
    output wire        table_valid,
    input  wire        table_ready,
    output wire [56:0] table_data,
    input  wire        table_status_valid,
    input  wire [1:0]  table_status,
    output wire        core_bank_copy_request,
    input  wire        core_bank_copy_done,
    output wire        core_settings_valid,
    output wire [17:0] core_settings,
    output wire [19:0] grid_limit_us,
    input  wire        core_image_valid,
    output wire        core_image_ready,
    input  wire [31:0] core_image_seq,
    input  wire [47:0] core_image_timestamp,
    input  wire [4:0]  core_image_channel,
    input  wire [7:0]  core_image_exponent,
    input  wire [15:0] core_image_flags,
    input  wire        core_image_slot,
    output wire        core_image_done,
    input  wire        core_drop_valid,
    output wire        core_drop_ready,
    input  wire [31:0] core_drop_seq,
    input  wire [47:0] core_drop_timestamp,
    input  wire [7:0]  core_drop_reason,
    output wire        image_sent,

    // engine drops out to the dump record, and the record's words of them back
    output wire        engine_drop_valid,
    output wire [31:0] engine_drop_seq,
    output wire [63:0] engine_drop_timestamp,
    output wire [7:0]  engine_drop_reason,
    input  wire        engine_drop_room,
    input  wire        status_drop_valid,
    input  wire [31:0] status_drop_seq,
    input  wire [63:0] status_drop_timestamp,
    input  wire [7:0]  status_drop_reason,
    input  wire        status_drop_overflow,
    output wire        status_drop_room
);

    // Receive domain resets
    // The receive resets also roll back the frame FIFO write pointer as a
    // plain input, which is safe because they stay asserted for two cycles.
    /* verilator lint_off SYNCASYNCNET */
    wire corr_rx_rst;
    wire host_rx_rst;
    /* verilator lint_on SYNCASYNCNET */
    wire corr_rx_link_status;
    wire host_rx_link_status;

    reset_sync u_corr_rx_reset (.clk(corr_rx_clk), .async_reset(corr_rx_async_reset), .reset(corr_rx_rst));
    reset_sync u_host_rx_reset (.clk(host_rx_clk), .async_reset(host_rx_async_reset), .reset(host_rx_rst));

    // Receive MACs
    wire        corr_frame_valid;
    wire        corr_frame_ready;
    wire [7:0]  corr_frame_data;
    wire        corr_frame_last;
    wire [10:0] corr_frame_length;
    wire        corr_frame_up;
    wire        corr_fcs_error;
    wire        corr_frame_dropped;

    // The correlator FIFO holds 16 KiB, so that it absorbs the ingest's hold
    // at the end of a dump while the next dump arrives at line rate
    mac_rx #(.FIFO_DEPTH_LOG2(CORR_FIFO_DEPTH_LOG2)) u_corr_mac_rx (
        .rx_clk(corr_rx_clk), .rx_rst(corr_rx_rst), .rx_data(corr_rx_data), .rx_dv(corr_rx_dv),
        .rx_er(corr_rx_er), .rx_link_status(corr_rx_link_status),
        .clk(clk), .rst(rst),
        .frame_valid(corr_frame_valid), .frame_ready(corr_frame_ready), .frame_data(corr_frame_data),
        .frame_last(corr_frame_last), .frame_length(corr_frame_length), .frame_up(corr_frame_up),
        .fcs_error(corr_fcs_error), .frame_dropped(corr_frame_dropped), .frame_discarded());

    wire        host_frame_valid;
    wire        host_frame_ready;
    wire [7:0]  host_frame_data;
    wire        host_frame_last;
    wire [10:0] host_frame_length;
    wire        host_frame_up;
    wire        host_frame_discarded;

    mac_rx #(.FIFO_DEPTH_LOG2(HOST_FIFO_DEPTH_LOG2)) u_host_mac_rx (
        .rx_clk(host_rx_clk), .rx_rst(host_rx_rst), .rx_data(host_rx_data), .rx_dv(host_rx_dv),
        .rx_er(host_rx_er), .rx_link_status(host_rx_link_status),
        .clk(clk), .rst(rst),
        .frame_valid(host_frame_valid), .frame_ready(host_frame_ready), .frame_data(host_frame_data),
        .frame_last(host_frame_last), .frame_length(host_frame_length), .frame_up(host_frame_up),
        .fcs_error(), .frame_dropped(), .frame_discarded(host_frame_discarded));

    // Control and registers
    wire        run;
    wire [8:0]  antenna_count;
    wire        reboot;
    wire [1:0]  phy_reset;
    wire        calibration_bank;
    wire        corr_link_up;
    wire        host_link_up;
    wire [31:0] pps_seconds;
    wire [31:0] pps_cycles;
    wire [31:0] cycle_count;
    wire        mdio_start;
    wire        mdio_port;
    wire        mdio_write;
    wire [4:0]  mdio_phy;
    wire [4:0]  mdio_register;
    wire [15:0] mdio_wdata;
    wire        mdio_busy;
    wire [15:0] mdio_rdata;
    wire [1:0]  phy_interrupt;

    wire        count_packet;
    wire        count_duplicate;
    wire        count_dropped;
    wire        dump_start;
    wire        dump_counted;
    wire        dump_dropped;
    wire        status_overflow;
    wire        overflow_counted;
    wire [7:0]  dump_drop_reason;
    wire [31:0] dump_seq;
    wire [63:0] dump_timestamp;
    wire        dump_imaged;
    wire        status_sent;

    wire        flash_request_valid;
    wire [1:0]  flash_request_op;
    wire [31:0] flash_request_address;
    wire [31:0] flash_request_data;
    wire        flash_reply_valid;
    wire [1:0]  flash_reply_status;
    wire [31:0] flash_reply_data;
    wire        flash_busy;
    wire        resp_valid;
    wire        resp_ready;
    wire [7:0]  resp_data;
    wire        resp_last;

    host_bridge u_bridge (
        .clk(clk), .rst(rst),
        .frame_valid(host_frame_valid), .frame_ready(host_frame_ready), .frame_data(host_frame_data),
        .frame_last(host_frame_last), .frame_length(host_frame_length), .frame_up(host_frame_up),
        .resp_valid(resp_valid), .resp_ready(resp_ready), .resp_data(resp_data), .resp_last(resp_last),
        .cfg_valid(cfg_valid), .cfg_ready(cfg_ready), .cfg_write(cfg_write), .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata), .cfg_rvalid(cfg_rvalid), .cfg_rdata(cfg_rdata), .cfg_status(cfg_status),
        .run(run), .antenna_count(antenna_count), .corr_headroom(), .grid_limit_us(grid_limit_us),
        .reboot(reboot),
        .domain_reset(domain_reset),
        .phy_reset(phy_reset), .calibration_bank(calibration_bank), .peer_mac(),
        .dump_start(dump_start),
        .corr_link_up(corr_link_up), .host_link_up(host_link_up), .phy_interrupt(phy_interrupt),
        .count_dump_received(dump_counted), .count_dump_imaged(dump_imaged),
        .count_dump_dropped(status_sent), .count_duplicate(count_duplicate),
        .count_fcs_error(corr_fcs_error), .count_packet_dropped(count_dropped),
        .count_frame_dropped(corr_frame_dropped),
        .count_packet(count_packet), .count_image_sent(image_sent),
        .count_status_overflow(overflow_counted), .count_request_dropped(host_frame_discarded),
        .pps_seconds(pps_seconds), .pps_cycles(pps_cycles), .cycle_count(cycle_count),
        .flash_request_valid(flash_request_valid), .flash_request_op(flash_request_op),
        .flash_request_address(flash_request_address), .flash_request_data(flash_request_data),
        .flash_reply_valid(flash_reply_valid), .flash_reply_status(flash_reply_status),
        .flash_reply_data(flash_reply_data), .flash_busy(flash_busy),
        .mdio_start(mdio_start), .mdio_port(mdio_port), .mdio_write(mdio_write), .mdio_phy(mdio_phy),
        .mdio_register(mdio_register), .mdio_wdata(mdio_wdata), .mdio_busy(mdio_busy),
        .mdio_rdata(mdio_rdata),
        .core_clk(core_clk), .core_rst(core_rst),
        .table_valid(table_valid), .table_ready(table_ready), .table_data(table_data),
        .table_status_valid(table_status_valid), .table_status(table_status),
        .core_bank_copy_request(core_bank_copy_request), .core_bank_copy_done(core_bank_copy_done),
        .core_settings_valid(core_settings_valid), .core_settings(core_settings));

    eth_control #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_control (
        .clk(clk), .rst(rst),
        .pps_in(pps_in), .pps_seconds(pps_seconds), .pps_cycles(pps_cycles), .cycle_count(cycle_count),
        .mdio_start(mdio_start), .mdio_port(mdio_port), .mdio_write(mdio_write), .mdio_phy(mdio_phy),
        .mdio_register(mdio_register), .mdio_wdata(mdio_wdata), .mdio_busy(mdio_busy),
        .mdio_rdata(mdio_rdata),
        .corr_mdc(corr_mdc), .corr_mdio_o(corr_mdio_o), .corr_mdio_oe(corr_mdio_oe), .corr_mdio_i(corr_mdio_i),
        .host_mdc(host_mdc), .host_mdio_o(host_mdio_o), .host_mdio_oe(host_mdio_oe), .host_mdio_i(host_mdio_i),
        .phy_reset_request(phy_reset), .corr_phy_reset_n(corr_phy_reset_n), .host_phy_reset_n(host_phy_reset_n),
        .corr_phy_int_n(corr_phy_int_n), .host_phy_int_n(host_phy_int_n), .phy_interrupt(phy_interrupt),
        .corr_rx_clk(corr_rx_clk), .corr_rx_rst(corr_rx_rst), .corr_rx_link_status(corr_rx_link_status),
        .host_rx_clk(host_rx_clk), .host_rx_rst(host_rx_rst), .host_rx_link_status(host_rx_link_status),
        .corr_link_up(corr_link_up), .host_link_up(host_link_up),
        .run(run), .reboot(reboot), .programn_out(programn_out), .led(led));

    // Flash for field update
    flash_ctrl u_flash (
        .clk(clk), .rst(rst),
        .request_valid(flash_request_valid), .request_op(flash_request_op),
        .request_address(flash_request_address), .request_data(flash_request_data),
        .reply_valid(flash_reply_valid), .reply_status(flash_reply_status), .reply_data(flash_reply_data),
        .busy(flash_busy),
        .spi_clk(flash_clk), .spi_cs_n(flash_cs_n), .spi_mosi(flash_mosi), .spi_miso(flash_miso));

    // Correlator packets
    corr_packet_engine u_engine (
        .clk(clk), .rst(rst),
        .frame_valid(corr_frame_valid), .frame_ready(corr_frame_ready), .frame_data(corr_frame_data),
        .frame_last(corr_frame_last), .frame_length(corr_frame_length), .frame_up(corr_frame_up),
        .run(run), .link_up(corr_link_up), .antenna_count(antenna_count),
        .calibration_bank(calibration_bank), .configured(), .drop_room(engine_drop_room),
        .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_kind(smp_kind), .smp_data(smp_data),
        .count_packet(count_packet), .count_duplicate(count_duplicate), .count_dropped(count_dropped),
        .dump_start(dump_start), .dump_counted(dump_counted), .dump_complete(), .dump_dropped(dump_dropped),
        .status_overflow(status_overflow),
        .dump_drop_reason(dump_drop_reason), .dump_seq(dump_seq), .dump_timestamp(dump_timestamp));

    assign engine_drop_valid     = dump_dropped;
    assign engine_drop_seq       = dump_seq;
    assign engine_drop_timestamp = dump_timestamp;
    assign engine_drop_reason    = dump_drop_reason;

    // Host transmit
    wire       host_tx_valid;
    wire       host_tx_ready;
    wire [7:0] host_tx_frame_data;
    wire       host_tx_last;
    wire       host_tx_sent;

    image_output u_image_output (
        .clk(clk), .rst(rst), .destination_mac(48'h02_00_00_00_00_20),
        .core_clk(core_clk), .core_rst(core_rst),
        .core_image_valid(core_image_valid), .core_image_ready(core_image_ready),
        .core_image_seq(core_image_seq), .core_image_timestamp(core_image_timestamp),
        .core_image_channel(core_image_channel), .core_image_exponent(core_image_exponent),
        .core_image_flags(core_image_flags), .core_image_slot(core_image_slot),
        .core_image_done(core_image_done),
        .core_drop_valid(core_drop_valid), .core_drop_ready(core_drop_ready),
        .core_drop_seq(core_drop_seq), .core_drop_timestamp(core_drop_timestamp),
        .core_drop_reason(core_drop_reason),
        .start_valid(dump_start), .start_seq(dump_seq), .start_timestamp_high(dump_timestamp[63:48]),
        .drop_valid(status_drop_valid), .drop_seq(status_drop_seq), .drop_timestamp(status_drop_timestamp),
        .drop_reason(status_drop_reason), .drop_room(status_drop_room),
        .drop_overflow({1'b0, status_drop_overflow} + {1'b0, status_overflow}),
        .req_valid(img_req_valid), .req_ready(img_req_ready), .req_write(img_req_write),
        .req_addr(img_req_addr), .req_first(img_req_first), .wdata_valid(img_wdata_valid), .wdata_ready(img_wdata_ready),
        .wdata(img_wdata), .rdata_valid(img_rdata_valid), .rdata(img_rdata), .wdone(img_wdone),
        .port_ready(img_port_ready),
        .resp_valid(resp_valid), .resp_ready(resp_ready), .resp_data(resp_data), .resp_last(resp_last),
        .tx_valid(host_tx_valid), .tx_ready(host_tx_ready), .tx_data(host_tx_frame_data),
        .tx_last(host_tx_last), .tx_frame_sent(host_tx_sent), .link_up(host_link_up),
        .image_sent(image_sent), .dump_imaged(dump_imaged), .dump_dropped(status_sent),
        .status_overflow(overflow_counted));

    mac_tx u_host_mac_tx (
        .clk(clk), .rst(rst),
        .frame_valid(host_tx_valid), .frame_ready(host_tx_ready), .frame_data(host_tx_frame_data),
        .frame_last(host_tx_last),
        .tx_data(host_tx_data), .tx_en(host_tx_en), .tx_er(host_tx_er), .frame_sent(host_tx_sent));

endmodule
