// RGMII transmit pins
module rgmii_tx (
    input  wire       clk,
    input  wire       clk90,
    input  wire [7:0] tx_data,
    input  wire       tx_en,
    input  wire       tx_er,

    output wire       rgmii_txc,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl
);

    // Drive data on sys_clk, low nibble in the first half
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_ddr
            ODDRX1F u_oddr (.D0(tx_data[i]), .D1(tx_data[i+4]), .SCLK(clk), .RST(1'b0),
                            .Q(rgmii_txd[i]));
        end
    endgenerate

    ODDRX1F u_ctl_oddr (.D0(tx_en), .D1(tx_en ^ tx_er), .SCLK(clk), .RST(1'b0),
                        .Q(rgmii_tx_ctl));

    // Forward TXC from the lagging clock, so it changes 1.83 ns after the data
    ODDRX1F u_clk_oddr (.D0(1'b1), .D1(1'b0), .SCLK(clk90), .RST(1'b0),
                        .Q(rgmii_txc));

endmodule
