// Ethernet subsystem
module eth_subsystem #(
    parameter PHY_RESET_CYCLES = 1250000
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        clk90,
    input  wire        corr_rx_async_reset,
    input  wire        host_rx_async_reset,

    // correlator PHY
    input  wire        corr_rgmii_rxc,
    input  wire [3:0]  corr_rgmii_rxd,
    input  wire        corr_rgmii_rx_ctl,
    output wire        corr_rgmii_txc,
    output wire [3:0]  corr_rgmii_txd,
    output wire        corr_rgmii_tx_ctl,
    output wire        corr_mdc,
    output wire        corr_mdio_o,
    output wire        corr_mdio_oe,
    input  wire        corr_mdio_i,
    output wire        corr_phy_reset_n,
    input  wire        corr_phy_int_n,

    // host PHY
    input  wire        host_rgmii_rxc,
    input  wire [3:0]  host_rgmii_rxd,
    input  wire        host_rgmii_rx_ctl,
    output wire        host_rgmii_txc,
    output wire [3:0]  host_rgmii_txd,
    output wire        host_rgmii_tx_ctl,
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

    wire       corr_rx_clk;
    wire [7:0] corr_rx_data;
    wire       corr_rx_dv;
    wire       corr_rx_er;
    wire       host_rx_clk;
    wire [7:0] host_rx_data;
    wire       host_rx_dv;
    wire       host_rx_er;
    wire [7:0] host_tx_data;
    wire       host_tx_en;
    wire       host_tx_er;

    // Receive pins
    rgmii_rx u_corr_rgmii_rx (
        .rgmii_rxc(corr_rgmii_rxc), .rgmii_rxd(corr_rgmii_rxd), .rgmii_rx_ctl(corr_rgmii_rx_ctl),
        .rx_clk(corr_rx_clk), .rx_data(corr_rx_data), .rx_dv(corr_rx_dv), .rx_er(corr_rx_er));

    rgmii_rx u_host_rgmii_rx (
        .rgmii_rxc(host_rgmii_rxc), .rgmii_rxd(host_rgmii_rxd), .rgmii_rx_ctl(host_rgmii_rx_ctl),
        .rx_clk(host_rx_clk), .rx_data(host_rx_data), .rx_dv(host_rx_dv), .rx_er(host_rx_er));

    eth_core #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_core (
        .clk(clk), .rst(rst), .corr_rx_async_reset(corr_rx_async_reset),
        .host_rx_async_reset(host_rx_async_reset), .corr_rx_clk(corr_rx_clk),
        .corr_rx_data(corr_rx_data), .corr_rx_dv(corr_rx_dv), .corr_rx_er(corr_rx_er),
        .corr_mdc(corr_mdc), .corr_mdio_o(corr_mdio_o), .corr_mdio_oe(corr_mdio_oe),
        .corr_mdio_i(corr_mdio_i), .corr_phy_reset_n(corr_phy_reset_n),
        .corr_phy_int_n(corr_phy_int_n), .host_rx_clk(host_rx_clk), .host_rx_data(host_rx_data),
        .host_rx_dv(host_rx_dv), .host_rx_er(host_rx_er), .host_tx_data(host_tx_data),
        .host_tx_en(host_tx_en), .host_tx_er(host_tx_er), .host_mdc(host_mdc),
        .host_mdio_o(host_mdio_o), .host_mdio_oe(host_mdio_oe), .host_mdio_i(host_mdio_i),
        .host_phy_reset_n(host_phy_reset_n), .host_phy_int_n(host_phy_int_n), .pps_in(pps_in),
        .programn_out(programn_out), .led(led), .domain_reset(domain_reset),
        .flash_clk(flash_clk), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso), .smp_valid(smp_valid), .smp_ready(smp_ready),
        .smp_kind(smp_kind), .smp_data(smp_data), .cfg_valid(cfg_valid), .cfg_ready(cfg_ready),
        .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_rvalid(cfg_rvalid),
        .cfg_rdata(cfg_rdata), .cfg_status(cfg_status), .img_req_valid(img_req_valid),
        .img_req_ready(img_req_ready), .img_req_write(img_req_write), .img_req_addr(img_req_addr), .img_req_first(img_req_first),
        .img_wdata_valid(img_wdata_valid), .img_wdata_ready(img_wdata_ready),
        .img_wdata(img_wdata), .img_rdata_valid(img_rdata_valid), .img_rdata(img_rdata),
        .img_wdone(img_wdone), .img_port_ready(img_port_ready), .core_clk(core_clk),
        .core_rst(core_rst), .table_valid(table_valid), .table_ready(table_ready),
        .table_data(table_data), .table_status_valid(table_status_valid),
        .table_status(table_status), .core_bank_copy_request(core_bank_copy_request),
        .core_bank_copy_done(core_bank_copy_done), .core_settings_valid(core_settings_valid),
        .core_settings(core_settings), .grid_limit_us(grid_limit_us),
        .core_image_valid(core_image_valid),
        .core_image_ready(core_image_ready), .core_image_seq(core_image_seq),
        .core_image_timestamp(core_image_timestamp), .core_image_channel(core_image_channel),
        .core_image_exponent(core_image_exponent), .core_image_flags(core_image_flags),
        .core_image_slot(core_image_slot), .core_image_done(core_image_done),
        .core_drop_valid(core_drop_valid), .core_drop_ready(core_drop_ready),
        .core_drop_seq(core_drop_seq), .core_drop_timestamp(core_drop_timestamp),
        .core_drop_reason(core_drop_reason), .image_sent(image_sent),
        .engine_drop_valid(engine_drop_valid), .engine_drop_seq(engine_drop_seq),
        .engine_drop_timestamp(engine_drop_timestamp), .engine_drop_reason(engine_drop_reason),
        .engine_drop_room(engine_drop_room),
        .status_drop_valid(status_drop_valid), .status_drop_seq(status_drop_seq),
        .status_drop_timestamp(status_drop_timestamp), .status_drop_reason(status_drop_reason),
        .status_drop_overflow(status_drop_overflow), .status_drop_room(status_drop_room));

    // Transmit pins
    rgmii_tx u_host_rgmii_tx (
        .clk(clk), .clk90(clk90), .tx_data(host_tx_data), .tx_en(host_tx_en), .tx_er(host_tx_er),
        .rgmii_txc(host_rgmii_txc), .rgmii_txd(host_rgmii_txd), .rgmii_tx_ctl(host_rgmii_tx_ctl));

    // The correlator link only receives, so its transmitter idles
    rgmii_tx u_corr_rgmii_tx (
        .clk(clk), .clk90(clk90), .tx_data(8'd0), .tx_en(1'b0), .tx_er(1'b0),
        .rgmii_txc(corr_rgmii_txc), .rgmii_txd(corr_rgmii_txd), .rgmii_tx_ctl(corr_rgmii_tx_ctl));

endmodule
