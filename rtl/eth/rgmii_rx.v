// RGMII receive pins
module rgmii_rx (
    input  wire       rgmii_rxc,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,

    output wire       rx_clk,
    output reg  [7:0] rx_data,
    output reg        rx_dv,
    output reg        rx_er
);

    wire [3:0] rise_data;
    wire [3:0] fall_data;
    wire       rise_ctl;
    wire       fall_ctl;
    wire [3:0] delayed_data;
    wire       delayed_ctl;

    assign rx_clk = rgmii_rxc;

    // Delay the data by the characterized value for a clock centred in the data eye,
    // because RXC reaches the I/O registers late through the primary clock network
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_ddr
            DELAYG #(.DEL_MODE("SCLK_CENTERED")) u_delay (.A(rgmii_rxd[i]), .Z(delayed_data[i]));
            IDDRX1F u_iddr (.D(delayed_data[i]), .SCLK(rx_clk), .RST(1'b0),
                            .Q0(rise_data[i]), .Q1(fall_data[i]));
        end
    endgenerate

    DELAYG #(.DEL_MODE("SCLK_CENTERED")) u_ctl_delay (.A(rgmii_rx_ctl), .Z(delayed_ctl));
    IDDRX1F u_ctl_iddr (.D(delayed_ctl), .SCLK(rx_clk), .RST(1'b0),
                        .Q0(rise_ctl), .Q1(fall_ctl));

    // Register the byte, RX_ER arrives as RX_DV xor RX_ER
    always @(posedge rx_clk) begin
        rx_data <= {fall_data, rise_data};
        rx_dv   <= rise_ctl;
        rx_er   <= rise_ctl ^ fall_ctl;
    end

endmodule
