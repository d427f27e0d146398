// castle-img top level
module castle_img_top #(
    parameter PHY_RESET_CYCLES = 1250000,
    parameter SDRAM_INIT_WAIT  = 25000
) (
    input  wire        clk25_in,
    input  wire        pps_in,
    input  wire        board_reset_n,

    input  wire        corr_rgmii_rxc,
    input  wire        corr_rgmii_rx_ctl,
    input  wire [3:0]  corr_rgmii_rxd,
    output wire        corr_rgmii_txc,
    output wire        corr_rgmii_tx_ctl,
    output wire [3:0]  corr_rgmii_txd,
    output wire        corr_mdc,
    inout  wire        corr_mdio,
    output wire        corr_phy_reset_n,
    input  wire        corr_phy_int_n,

    input  wire        host_rgmii_rxc,
    input  wire        host_rgmii_rx_ctl,
    input  wire [3:0]  host_rgmii_rxd,
    output wire        host_rgmii_txc,
    output wire        host_rgmii_tx_ctl,
    output wire [3:0]  host_rgmii_txd,
    output wire        host_mdc,
    inout  wire        host_mdio,
    output wire        host_phy_reset_n,
    input  wire        host_phy_int_n,

    output wire        sdram_a_clk,
    output wire        sdram_a_cke,
    output wire        sdram_a_cs_n,
    output wire        sdram_a_ras_n,
    output wire        sdram_a_cas_n,
    output wire        sdram_a_we_n,
    output wire [1:0]  sdram_a_ba,
    output wire [11:0] sdram_a_addr,
    output wire [3:0]  sdram_a_dqm,
    inout  wire [31:0] sdram_a_dq,

    output wire        sdram_b_clk,
    output wire        sdram_b_cke,
    output wire        sdram_b_cs_n,
    output wire        sdram_b_ras_n,
    output wire        sdram_b_cas_n,
    output wire        sdram_b_we_n,
    output wire [1:0]  sdram_b_ba,
    output wire [11:0] sdram_b_addr,
    output wire [3:0]  sdram_b_dqm,
    inout  wire [31:0] sdram_b_dq,

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire        flash_wp_n,
    output wire        flash_hold_n,

    output wire        programn_out,
    output wire [3:0]  led
);

    // Clocks
    wire sys_clk;
    wire sdram_forward_clk;
    wire core_clk;
    wire tx_clk90;
    wire pll_locked;

    castle_pll u_pll (
        .clk25(clk25_in), .sys_clk(sys_clk), .sdram_forward_clk(sdram_forward_clk),
        .core_clk(core_clk), .tx_clk90(tx_clk90), .locked(pll_locked));

`ifndef SYNTHESIS
    // Show the testbench the clock that captures SDRAM read data. It is left out of
    // synthesis, because yosys would otherwise name the sys_clk network after it.
    /* verilator lint_off UNUSEDSIGNAL */
    wire sdram_capture_clk = sys_clk;
    /* verilator lint_on UNUSEDSIGNAL */
`endif

    // Resets, asserted at once and released in each domain
    wire async_reset = ~board_reset_n | ~pll_locked;
    wire sys_rst;
    wire core_rst;

    // Hold a reset of one domain alone for 16 sys_clk cycles. The timers are cleared
    // only by the board and lock reset, so a sys_clk reset does not cut its own request.
    wire [3:0] domain_reset;
    reg  [4:0] reset_timer [0:3];
    wire [3:0] domain_hold;

    genvar domain;
    generate
        for (domain = 0; domain < 4; domain = domain + 1) begin : hold
            always @(posedge sys_clk or posedge async_reset)
                if (async_reset)
                    reset_timer[domain] <= 5'd0;
                else if (domain_reset[domain])
                    reset_timer[domain] <= 5'd16;
                else if (reset_timer[domain] != 5'd0)
                    reset_timer[domain] <= reset_timer[domain] - 1'b1;

            assign domain_hold[domain] = (reset_timer[domain] != 5'd0);
        end
    endgenerate

    reset_sync u_sys_reset (.clk(sys_clk), .async_reset(async_reset | domain_hold[3]), .reset(sys_rst));
    reset_sync u_core_reset (.clk(core_clk), .async_reset(async_reset | domain_hold[0]), .reset(core_rst));

    // PHY management data
    wire corr_mdio_o;
    wire corr_mdio_oe;
    wire corr_mdio_i;
    wire host_mdio_o;
    wire host_mdio_oe;
    wire host_mdio_i;

    BB u_corr_mdio (.I(corr_mdio_o), .T(~corr_mdio_oe), .O(corr_mdio_i), .B(corr_mdio));
    BB u_host_mdio (.I(host_mdio_o), .T(~host_mdio_oe), .O(host_mdio_i), .B(host_mdio));

    // SDRAM data pins
    wire [31:0] sdram_a_dq_out;
    wire [31:0] sdram_a_dq_oe;
    wire [31:0] sdram_a_dq_in;
    wire [31:0] sdram_b_dq_out;
    wire [31:0] sdram_b_dq_oe;
    wire [31:0] sdram_b_dq_in;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : dq
            BB u_a (.I(sdram_a_dq_out[bit_index]), .T(~sdram_a_dq_oe[bit_index]),
                    .O(sdram_a_dq_in[bit_index]), .B(sdram_a_dq[bit_index]));
            BB u_b (.I(sdram_b_dq_out[bit_index]), .T(~sdram_b_dq_oe[bit_index]),
                    .O(sdram_b_dq_in[bit_index]), .B(sdram_b_dq[bit_index]));
        end
    endgenerate

    // Forward the SDRAM clock inverted, so it rises about half a period after the commands leave
    ODDRX1F u_sdram_a_clk (.D0(1'b0), .D1(1'b1), .SCLK(sdram_forward_clk), .RST(1'b0), .Q(sdram_a_clk));
    ODDRX1F u_sdram_b_clk (.D0(1'b0), .D1(1'b1), .SCLK(sdram_forward_clk), .RST(1'b0), .Q(sdram_b_clk));

    // Drive the flash clock through the configuration clock pin
    wire flash_clk;

    USRMCLK u_flash_clock (.USRMCLKI(flash_clk), .USRMCLKTS(1'b0));

    assign flash_wp_n   = 1'b1;
    assign flash_hold_n = 1'b1;

    // Logic
    castle_img_core #(
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
        .SDRAM_INIT_WAIT(SDRAM_INIT_WAIT)
    ) u_core (
        .sys_clk(sys_clk), .sys_rst(sys_rst), .core_clk(core_clk), .core_rst(core_rst),
        .tx_clk90(tx_clk90), .sdram_capture_clk(sys_clk),
        .corr_rx_async_reset(async_reset | domain_hold[1]),
        .host_rx_async_reset(async_reset | domain_hold[2]),
        .corr_rgmii_rxc(corr_rgmii_rxc), .corr_rgmii_rx_ctl(corr_rgmii_rx_ctl),
        .corr_rgmii_rxd(corr_rgmii_rxd), .corr_rgmii_txc(corr_rgmii_txc),
        .corr_rgmii_tx_ctl(corr_rgmii_tx_ctl), .corr_rgmii_txd(corr_rgmii_txd),
        .corr_mdc(corr_mdc), .corr_mdio_o(corr_mdio_o), .corr_mdio_oe(corr_mdio_oe),
        .corr_mdio_i(corr_mdio_i), .corr_phy_reset_n(corr_phy_reset_n),
        .corr_phy_int_n(corr_phy_int_n),
        .host_rgmii_rxc(host_rgmii_rxc), .host_rgmii_rx_ctl(host_rgmii_rx_ctl),
        .host_rgmii_rxd(host_rgmii_rxd), .host_rgmii_txc(host_rgmii_txc),
        .host_rgmii_tx_ctl(host_rgmii_tx_ctl), .host_rgmii_txd(host_rgmii_txd),
        .host_mdc(host_mdc), .host_mdio_o(host_mdio_o), .host_mdio_oe(host_mdio_oe),
        .host_mdio_i(host_mdio_i), .host_phy_reset_n(host_phy_reset_n),
        .host_phy_int_n(host_phy_int_n),
        .sdram_a_cke(sdram_a_cke), .sdram_a_cs_n(sdram_a_cs_n), .sdram_a_ras_n(sdram_a_ras_n),
        .sdram_a_cas_n(sdram_a_cas_n), .sdram_a_we_n(sdram_a_we_n), .sdram_a_ba(sdram_a_ba),
        .sdram_a_addr(sdram_a_addr), .sdram_a_dqm(sdram_a_dqm), .sdram_a_dq_out(sdram_a_dq_out),
        .sdram_a_dq_oe(sdram_a_dq_oe), .sdram_a_dq_in(sdram_a_dq_in),
        .sdram_b_cke(sdram_b_cke), .sdram_b_cs_n(sdram_b_cs_n), .sdram_b_ras_n(sdram_b_ras_n),
        .sdram_b_cas_n(sdram_b_cas_n), .sdram_b_we_n(sdram_b_we_n), .sdram_b_ba(sdram_b_ba),
        .sdram_b_addr(sdram_b_addr), .sdram_b_dqm(sdram_b_dqm), .sdram_b_dq_out(sdram_b_dq_out),
        .sdram_b_dq_oe(sdram_b_dq_oe), .sdram_b_dq_in(sdram_b_dq_in),
        .flash_clk(flash_clk), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .pps_in(pps_in), .programn_out(programn_out), .led(led), .domain_reset(domain_reset));

endmodule
