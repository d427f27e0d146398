// PHY management, PPS and board control
module eth_control #(
    parameter PHY_RESET_CYCLES = 1250000
) (
    input  wire        clk,
    input  wire        rst,

    // PPS time
    input  wire        pps_in,
    output reg  [31:0] pps_seconds,
    output reg  [31:0] pps_cycles,
    output reg  [31:0] cycle_count,

    // MDIO requests from the bridge
    input  wire        mdio_start,
    input  wire        mdio_port,
    input  wire        mdio_write,
    input  wire [4:0]  mdio_phy,
    input  wire [4:0]  mdio_register,
    input  wire [15:0] mdio_wdata,
    output reg         mdio_busy,
    output reg  [15:0] mdio_rdata,

    output reg         corr_mdc,
    output wire        corr_mdio_o,
    output wire        corr_mdio_oe,
    input  wire        corr_mdio_i,
    output reg         host_mdc,
    output wire        host_mdio_o,
    output wire        host_mdio_oe,
    input  wire        host_mdio_i,

    // PHY resets and interrupts
    input  wire [1:0]  phy_reset_request,
    output wire        corr_phy_reset_n,
    output wire        host_phy_reset_n,
    input  wire        corr_phy_int_n,
    input  wire        host_phy_int_n,
    output wire [1:0]  phy_interrupt,

    // Link state from the receive clocks
    input  wire        corr_rx_clk,
    input  wire        corr_rx_rst,
    input  wire        corr_rx_link_status,
    input  wire        host_rx_clk,
    input  wire        host_rx_rst,
    input  wire        host_rx_link_status,
    output reg         corr_link_up,
    output reg         host_link_up,

    // Board
    input  wire        run,
    input  wire        reboot,
    output reg         programn_out,
    output wire [3:0]  led
);

    // Count PPS edges and the cycles since the last one
    // The synchronizer sits by the PPS pin, far from this logic, so its
    // output is registered once more and the edge is registered before it
    // reaches the counters. The sub-second count restarts at 4, the number
    // of whole cycles between the pin edge and the load, to count from the pin.
    wire pps_sync;
    reg  pps_stage;
    reg  pps_last;
    reg  pps_edge;
    reg  pps_toggle;

    sync_bit u_pps (.clk(clk), .rst(rst), .d(pps_in), .q(pps_sync));

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pps_stage   <= 1'b0;
            pps_last    <= 1'b0;
            pps_edge    <= 1'b0;
            pps_toggle  <= 1'b0;
            pps_seconds <= 32'd0;
            pps_cycles  <= 32'd0;
            cycle_count <= 32'd0;
        end else begin
            pps_stage   <= pps_sync;
            pps_last    <= pps_stage;
            pps_edge    <= pps_stage & ~pps_last;
            cycle_count <= cycle_count + 1'b1;
            pps_cycles  <= pps_cycles + 1'b1;
            if (pps_edge) begin
                pps_seconds <= pps_seconds + 1'b1;
                pps_cycles  <= 32'd4;
                pps_toggle  <= ~pps_toggle;
            end
        end
    end

    // Hold both PHYs in reset for 10 ms after configuration
    // The hold has no reset, so a sys or board reset leaves both links up and the
    // status frames that follow it reach the host.
    reg [20:0] reset_timer;
    reg        powerup_hold;

    initial begin
        reset_timer  = 21'd0;
        powerup_hold = 1'b1;
    end

    always @(posedge clk)
        if (powerup_hold) begin
            reset_timer <= reset_timer + 1'b1;
            if (reset_timer == PHY_RESET_CYCLES - 1)
                powerup_hold <= 1'b0;
        end

    assign corr_phy_reset_n = ~(powerup_hold | phy_reset_request[0]);
    assign host_phy_reset_n = ~(powerup_hold | phy_reset_request[1]);

    wire corr_interrupt_n;
    wire host_interrupt_n;
    sync_bit #(.RESET_VALUE(1'b1)) u_corr_int (.clk(clk), .rst(rst), .d(corr_phy_int_n), .q(corr_interrupt_n));
    sync_bit #(.RESET_VALUE(1'b1)) u_host_int (.clk(clk), .rst(rst), .d(host_phy_int_n), .q(host_interrupt_n));
    assign phy_interrupt = {~host_interrupt_n, ~corr_interrupt_n};

    // Receive clock heartbeats
    reg [2:0] corr_beat;
    reg [2:0] host_beat;

    always @(posedge corr_rx_clk or posedge corr_rx_rst)
        if (corr_rx_rst) corr_beat <= 3'd0; else corr_beat <= corr_beat + 1'b1;

    always @(posedge host_rx_clk or posedge host_rx_rst)
        if (host_rx_rst) host_beat <= 3'd0; else host_beat <= host_beat + 1'b1;

    wire corr_beat_sync;
    wire host_beat_sync;
    wire corr_status_sync;
    wire host_status_sync;

    sync_bit u_corr_beat   (.clk(clk), .rst(rst), .d(corr_beat[2]),        .q(corr_beat_sync));
    sync_bit u_host_beat   (.clk(clk), .rst(rst), .d(host_beat[2]),        .q(host_beat_sync));
    sync_bit u_corr_status (.clk(clk), .rst(rst), .d(corr_rx_link_status), .q(corr_status_sync));
    sync_bit u_host_status (.clk(clk), .rst(rst), .d(host_rx_link_status), .q(host_status_sync));

    reg       corr_beat_last;
    reg       host_beat_last;
    reg [6:0] corr_quiet;
    reg [6:0] host_quiet;

    // Call a clock dead after 127 cycles without a heartbeat edge
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            corr_beat_last <= 1'b0;
            host_beat_last <= 1'b0;
            corr_quiet     <= 7'h7F;
            host_quiet     <= 7'h7F;
        end else begin
            corr_beat_last <= corr_beat_sync;
            host_beat_last <= host_beat_sync;
            if (corr_beat_sync != corr_beat_last)
                corr_quiet <= 7'd0;
            else if (corr_quiet != 7'h7F)
                corr_quiet <= corr_quiet + 1'b1;
            if (host_beat_sync != host_beat_last)
                host_quiet <= 7'd0;
            else if (host_quiet != 7'h7F)
                host_quiet <= host_quiet + 1'b1;
        end
    end

    // Register the link state, which fans out into the packet engine
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            corr_link_up <= 1'b0;
            host_link_up <= 1'b0;
        end else begin
            corr_link_up <= corr_status_sync & (corr_quiet != 7'h7F) & corr_phy_reset_n;
            host_link_up <= host_status_sync & (host_quiet != 7'h7F) & host_phy_reset_n;
        end
    end

    // MDIO frames at clk / 64
    reg [5:0]  divider;
    reg        divider_half;
    reg        divider_end;
    reg [63:0] shift;
    reg [5:0]  bit_index;
    reg        selected;
    reg        reading;
    reg        mdc;
    wire       corr_mdio_sync;
    wire       host_mdio_sync;

    sync_bit #(.RESET_VALUE(1'b1)) u_corr_mdio (.clk(clk), .rst(rst), .d(corr_mdio_i), .q(corr_mdio_sync));
    sync_bit #(.RESET_VALUE(1'b1)) u_host_mdio (.clk(clk), .rst(rst), .d(host_mdio_i), .q(host_mdio_sync));

    wire mdio_in = selected ? host_mdio_sync : corr_mdio_sync;
    wire drive = mdio_busy & (~reading | (bit_index < 6'd46));

    assign corr_mdio_o  = shift[63];
    assign host_mdio_o  = shift[63];
    assign corr_mdio_oe = drive & ~selected;
    assign host_mdio_oe = drive & selected;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            divider    <= 6'd0;
            divider_half <= 1'b0;
            divider_end  <= 1'b0;
            shift      <= {64{1'b1}};
            bit_index  <= 6'd0;
            selected   <= 1'b0;
            reading    <= 1'b0;
            mdc        <= 1'b0;
            mdio_busy  <= 1'b0;
            mdio_rdata <= 16'd0;
            corr_mdc   <= 1'b0;
            host_mdc   <= 1'b0;
        end else begin
            corr_mdc <= mdc & ~selected;
            host_mdc <= mdc & selected;

            // Decode the divider a cycle ahead to keep the compare off the shift enables
            divider_half <= mdio_busy & (divider == 6'd30);
            divider_end  <= mdio_busy & (divider == 6'd62);

            if (~mdio_busy) begin
                mdc     <= 1'b0;
                divider <= 6'd0;
                if (mdio_start) begin
                    mdio_busy <= 1'b1;
                    selected  <= mdio_port;
                    reading   <= ~mdio_write;
                    bit_index <= 6'd0;
                    shift     <= {32'hFFFFFFFF, 2'b01, mdio_write ? 2'b01 : 2'b10,
                                  mdio_phy, mdio_register, 2'b10, mdio_write ? mdio_wdata : 16'hFFFF};
                end
            end else begin
                divider <= divider + 1'b1;
                if (divider_half) begin
                    mdc <= 1'b1;
                    if (reading & (bit_index >= 6'd48))
                        mdio_rdata <= {mdio_rdata[14:0], mdio_in};
                end else if (divider_end) begin
                    mdc       <= 1'b0;
                    shift     <= {shift[62:0], 1'b1};
                    bit_index <= bit_index + 1'b1;
                    if (bit_index == 6'd63)
                        mdio_busy <= 1'b0;
                end
            end
        end
    end

    // Pull PROGRAMN low for 1,025 cycles on a reboot request
    // The timer counts down from 1,024 to -1, so its sign bit is the idle
    // level of the pin. The pin register loads that bit alone, because it
    // is placed by the pin at the bottom edge, far from the counter.
    reg [11:0] reboot_timer;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reboot_timer <= 12'hFFF;
            programn_out <= 1'b1;
        end else begin
            if (reboot)
                reboot_timer <= 12'd1024;
            else if (~reboot_timer[11])
                reboot_timer <= reboot_timer - 1'b1;
            programn_out <= reboot_timer[11];
        end
    end

    assign led = {pps_toggle, run, host_link_up, corr_link_up};

endmodule
