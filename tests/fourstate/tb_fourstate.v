// Four-state run of the top level
`timescale 1ps / 1ps

module tb_fourstate;

    parameter CASE_DIR    = "build/top/case_short";
    parameter CORR_FRAMES = 3;
    parameter HOST_FRAMES = 2;
    parameter CORR_WAIT   = 0;
    parameter MIN_WRITES  = 0;
    parameter RUN_US      = 100;
    parameter TRAFFIC_US  = 8;
    parameter SETTLE      = 16;

    // Board clock and reset
    reg clk25_in = 1'b0;
    reg board_reset_n = 1'b0;
    reg pps_in = 1'b0;

    always #20000 clk25_in = ~clk25_in;

    initial begin
        #1000000 board_reset_n = 1'b1;
        #9000000 pps_in = 1'b1;
        #1000000 pps_in = 1'b0;
    end

    // PHY pins
    reg       corr_rxc = 1'b0;
    reg       corr_rx_ctl = 1'b0;
    reg [3:0] corr_rxd = 4'h0;
    reg       host_rxc = 1'b0;
    reg       host_rx_ctl = 1'b0;
    reg [3:0] host_rxd = 4'h0;

    wire corr_rgmii_txc, corr_rgmii_tx_ctl, host_rgmii_txc, host_rgmii_tx_ctl;
    wire [3:0] corr_rgmii_txd, host_rgmii_txd;
    wire corr_mdc, host_mdc, corr_phy_reset_n, host_phy_reset_n;
    wire corr_mdio, host_mdio;

    // Pull MDIO up as the board does
    pullup (corr_mdio);
    pullup (host_mdio);

    // SDRAM pins
    wire        sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
    wire        sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
    wire [1:0]  sdram_a_ba, sdram_b_ba;
    wire [11:0] sdram_a_addr, sdram_b_addr;
    wire [3:0]  sdram_a_dqm, sdram_b_dqm;
    wire [31:0] sdram_a_dq, sdram_b_dq;

    // Hold an undriven DQ bus at a fixed pattern with weak drivers. No device is modelled, so
    // read data is this pattern and never X.
    assign (weak0, weak1) sdram_a_dq = 32'h5a5a_a5a5;
    assign (weak0, weak1) sdram_b_dq = 32'ha5a5_5a5a;

    // Flash and the rest
    wire flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, programn_out;
    wire [3:0] led;

    castle_img_top #(
        .PHY_RESET_CYCLES(500),
        .SDRAM_INIT_WAIT(200)
    ) dut (
        .clk25_in(clk25_in), .pps_in(pps_in), .board_reset_n(board_reset_n),
        .corr_rgmii_rxc(corr_rxc), .corr_rgmii_rx_ctl(corr_rx_ctl), .corr_rgmii_rxd(corr_rxd),
        .corr_rgmii_txc(corr_rgmii_txc), .corr_rgmii_tx_ctl(corr_rgmii_tx_ctl), .corr_rgmii_txd(corr_rgmii_txd),
        .corr_mdc(corr_mdc), .corr_mdio(corr_mdio), .corr_phy_reset_n(corr_phy_reset_n), .corr_phy_int_n(1'b1),
        .host_rgmii_rxc(host_rxc), .host_rgmii_rx_ctl(host_rx_ctl), .host_rgmii_rxd(host_rxd),
        .host_rgmii_txc(host_rgmii_txc), .host_rgmii_tx_ctl(host_rgmii_tx_ctl), .host_rgmii_txd(host_rgmii_txd),
        .host_mdc(host_mdc), .host_mdio(host_mdio), .host_phy_reset_n(host_phy_reset_n), .host_phy_int_n(1'b1),
        .sdram_a_clk(sdram_a_clk), .sdram_a_cke(sdram_a_cke), .sdram_a_cs_n(sdram_a_cs_n),
        .sdram_a_ras_n(sdram_a_ras_n), .sdram_a_cas_n(sdram_a_cas_n), .sdram_a_we_n(sdram_a_we_n),
        .sdram_a_ba(sdram_a_ba), .sdram_a_addr(sdram_a_addr), .sdram_a_dqm(sdram_a_dqm), .sdram_a_dq(sdram_a_dq),
        .sdram_b_clk(sdram_b_clk), .sdram_b_cke(sdram_b_cke), .sdram_b_cs_n(sdram_b_cs_n),
        .sdram_b_ras_n(sdram_b_ras_n), .sdram_b_cas_n(sdram_b_cas_n), .sdram_b_we_n(sdram_b_we_n),
        .sdram_b_ba(sdram_b_ba), .sdram_b_addr(sdram_b_addr), .sdram_b_dqm(sdram_b_dqm), .sdram_b_dq(sdram_b_dq),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(1'b1),
        .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n),
        .programn_out(programn_out), .led(led));

    // Frames from a case of the fixed-point model, each a 32-bit little-endian length and the
    // frame with its FCS. The byte after each frame is marked as its end.
    reg [7:0] corr_bytes [0:65535];
    reg [7:0] host_bytes [0:65535];
    reg       corr_end [0:65535];
    reg       host_end [0:65535];
    integer   corr_length, host_length;

    task load_frames(input [8*256-1:0] path, input integer count, output integer length, input integer port);
        integer file, frame, size, index, value;
        begin
            file = $fopen(path, "rb");
            if (file == 0) begin
                $display("fourstate: FAIL, cannot open %0s", path);
                $finish_and_return(2);
            end
            length = 0;
            for (frame = 0; frame < count; frame = frame + 1) begin
                size = $fgetc(file) | ($fgetc(file) << 8) | ($fgetc(file) << 16) | ($fgetc(file) << 24);
                if (size <= 0 || length + size + 16 > 65536) begin
                    $display("fourstate: FAIL, frame %0d of %0s is missing or too long", frame, path);
                    $finish_and_return(2);
                end

                // Store the preamble, start of frame and frame, then the end mark
                for (index = 0; index < 7; index = index + 1) begin
                    if (port == 0) corr_bytes[length] = 8'h55; else host_bytes[length] = 8'h55;
                    length = length + 1;
                end
                if (port == 0) corr_bytes[length] = 8'hd5; else host_bytes[length] = 8'hd5;
                length = length + 1;
                for (index = 0; index < size; index = index + 1) begin
                    value = $fgetc(file);
                    if (value < 0) begin
                        $display("fourstate: FAIL, %0s ends inside frame %0d", path, frame);
                        $finish_and_return(2);
                    end
                    if (port == 0) corr_bytes[length] = value; else host_bytes[length] = value;
                    length = length + 1;
                end
                if (port == 0) corr_end[length] = 1'b1; else host_end[length] = 1'b1;
                length = length + 1;
            end
            $fclose(file);
        end
    endtask

    integer byte_index;

    initial begin
        for (byte_index = 0; byte_index < 65536; byte_index = byte_index + 1) begin
            corr_end[byte_index] = 1'b0;
            host_end[byte_index] = 1'b0;
        end
        load_frames({CASE_DIR, "/corr_frames.bin"}, CORR_FRAMES, corr_length, 0);
        load_frames({CASE_DIR, "/host_frames.bin"}, HOST_FRAMES, host_length, 1);
        $display("fourstate: %0d correlator and %0d host frames loaded from %0s (%0d and %0d bytes on the wire)",
                 CORR_FRAMES, HOST_FRAMES, CASE_DIR, corr_length, host_length);
    end

    // Count the frames that leave the host port, each a response to one request
    integer host_responses = 0;
    reg     host_sending = 1'b0;

    always @(posedge dut.sys_clk) begin
        #100;
        if (host_sending && host_rgmii_tx_ctl === 1'b0)
            host_responses = host_responses + 1;
        host_sending = host_rgmii_tx_ctl === 1'b1;
    end

    // Drive each receive port as a PHY does, data centred between the clock edges. Idle bytes carry
    // the in-band status of a link up at 1000 Mb/s, and twelve of them follow every frame.
    // A host request waits for the response to the one before, because the bridge drops a request
    // that arrives while its receive FIFO is full. With CORR_WAIT set, correlator frames wait for
    // every response, so the set-up is complete and the dump is taken.
    task automatic send_port(input integer port, input integer half_period_ps, input integer start_ps);
        integer position, gap, started;
        reg [7:0] data;
        reg valid, at_start, may_start;
        begin
            position = 0;
            gap = 0;
            started = 0;
            at_start = 1'b1;
            #(start_ps);
            forever begin
                valid = 1'b0;
                data = 8'h0d;
                may_start = (port == 0) ? !CORR_WAIT || host_responses >= HOST_FRAMES : started == host_responses;
                if ($time > TRAFFIC_US * 1000000 && position < ((port == 0) ? corr_length : host_length)
                    && gap == 0 && (may_start || !at_start)) begin
                    data = (port == 0) ? corr_bytes[position] : host_bytes[position];
                    valid = 1'b1;
                    if (at_start) started = started + 1;
                    at_start = 1'b0;
                    if ((port == 0) ? corr_end[position] : host_end[position]) begin
                        valid = 1'b0;
                        data = 8'h0d;
                        gap = 12;
                        at_start = 1'b1;
                    end
                    position = position + 1;
                end else if (gap > 0) begin
                    gap = gap - 1;
                end

                if (port == 0) begin corr_rxd = data[3:0]; corr_rx_ctl = valid; end
                else begin host_rxd = data[3:0]; host_rx_ctl = valid; end
                #(half_period_ps / 2);
                if (port == 0) corr_rxc = 1'b1; else host_rxc = 1'b1;
                #(half_period_ps / 2);
                if (port == 0) corr_rxd = data[7:4]; else host_rxd = data[7:4];
                #(half_period_ps / 2);
                if (port == 0) corr_rxc = 1'b0; else host_rxc = 1'b0;
                #(half_period_ps / 2);
            end
        end
    endtask

    initial send_port(0, 4000, 1300);
    initial send_port(1, 3998, 2700);

    // Watch the control outputs once every reset of sys_clk has ended
    wire sys_clk = dut.sys_clk;
    wire in_reset = dut.sys_rst | dut.core_rst;
    integer settled = 0;
    integer failures = 0;
    integer checks = 0;

    always @(posedge sys_clk)
        if (in_reset === 1'b0) begin
            if (settled < SETTLE) begin
                settled = settled + 1;
                if (settled == SETTLE) $display("fourstate: resets ended, checking from %0.3f us", $time / 1.0e6);
            end
        end else if (settled != 0 && settled < SETTLE) begin
            settled = 0;
        end

    task check(input [8*24-1:0] name, input [31:0] value);
        begin
            checks = checks + 1;
            if (^value === 1'bx) begin
                failures = failures + 1;
                if (failures <= 20)
                    $display("fourstate: FAIL, %0s is unknown at %0.3f us", name, $time / 1.0e6);
            end
        end
    endtask

    // Check the SDRAM address only with a command, because it is free during NOP
    task check_command(input [8*24-1:0] name, input cs_n, input ras_n, input cas_n, input we_n,
                       input [13:0] address);
        begin
            if (cs_n === 1'b0 && {ras_n, cas_n, we_n} !== 3'b111)
                check(name, address);
        end
    endtask

    // Sample both edges, away from them
    integer commands = 0;
    integer writes = 0;

    always @(sys_clk) begin
        #100;
        if (settled == SETTLE && in_reset === 1'b0) begin
            check("sdram_a_cke", sdram_a_cke);
            check("sdram_a command", {sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n});
            check("sdram_a_dqm", sdram_a_dqm);
            check("sdram_a DQ enables", dut.sdram_a_dq_oe);
            check("sdram_a_clk", sdram_a_clk);
            check_command("sdram_a_ba, sdram_a_addr", sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n,
                          {sdram_a_ba, sdram_a_addr});
            check("sdram_b_cke", sdram_b_cke);
            check("sdram_b command", {sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n});
            check("sdram_b_dqm", sdram_b_dqm);
            check("sdram_b DQ enables", dut.sdram_b_dq_oe);
            check("sdram_b_clk", sdram_b_clk);
            check_command("sdram_b_ba, sdram_b_addr", sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n,
                          {sdram_b_ba, sdram_b_addr});
            check("corr_rgmii_tx_ctl", corr_rgmii_tx_ctl);
            check("corr_rgmii_txc", corr_rgmii_txc);
            check("host_rgmii_tx_ctl", host_rgmii_tx_ctl);
            check("host_rgmii_txc", host_rgmii_txc);
            check("corr_mdc", corr_mdc);
            check("corr_mdio enable", dut.corr_mdio_oe);
            check("host_mdc", host_mdc);
            check("host_mdio enable", dut.host_mdio_oe);
            check("corr_phy_reset_n", corr_phy_reset_n);
            check("host_phy_reset_n", host_phy_reset_n);
            check("flash_cs_n", flash_cs_n);
            check("flash clock", dut.flash_clk);
            check("programn_out", programn_out);

            // Count activity, so a quiet run cannot pass
            if (sys_clk && sdram_a_cs_n === 1'b0 && {sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n} !== 3'b111)
                commands = commands + 1;
            if (sys_clk && sdram_b_cs_n === 1'b0 && {sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n} !== 3'b111)
                commands = commands + 1;
            if (sys_clk && sdram_a_cs_n === 1'b0 && {sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n} === 3'b100)
                writes = writes + 1;
            if (sys_clk && sdram_b_cs_n === 1'b0 && {sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n} === 3'b100)
                writes = writes + 1;
        end
    end

    // Count the good frames that each receive MAC closes
    integer corr_received = 0;
    integer host_received = 0;

    always @(posedge corr_rxc)
        if (dut.u_core.u_eth.u_core.u_corr_mac_rx.end_pulse === 1'b1
            && dut.u_core.u_eth.u_core.u_corr_mac_rx.end_good === 1'b1)
            corr_received = corr_received + 1;

    always @(posedge host_rxc)
        if (dut.u_core.u_eth.u_core.u_host_mac_rx.end_pulse === 1'b1
            && dut.u_core.u_eth.u_core.u_host_mac_rx.end_good === 1'b1)
            host_received = host_received + 1;

    // Report progress, then the result
    integer microsecond;
    initial begin
        for (microsecond = 20; microsecond <= RUN_US; microsecond = microsecond + 20) begin
            #20000000;
            $display("fourstate: %0d us, %0d checks, %0d failures, frames received %0d correlator %0d host, %0d SDRAM commands (%0d writes), %0d host responses",
                     microsecond, checks, failures, corr_received, host_received, commands, writes, host_responses);
        end

        if (settled != SETTLE) begin
            $display("fourstate: FAIL, the resets never ended");
            $finish_and_return(1);
        end
        if (corr_received < CORR_FRAMES || host_received < HOST_FRAMES || commands == 0 || writes < MIN_WRITES
            || host_responses < HOST_FRAMES) begin
            $display("fourstate: FAIL, too little traffic (%0d of %0d correlator and %0d of %0d host frames received, %0d SDRAM commands with %0d writes, %0d host responses)",
                     corr_received, CORR_FRAMES, host_received, HOST_FRAMES, commands, writes, host_responses);
            $finish_and_return(1);
        end
        if (failures != 0) begin
            $display("fourstate: FAIL, %0d unknown control outputs in %0d checks", failures, checks);
            $finish_and_return(1);
        end
        $display("fourstate: pass, %0d checks over %0d us, no unknown control output", checks, RUN_US);
        $finish;
    end

endmodule
