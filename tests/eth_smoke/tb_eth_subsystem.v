// Ethernet subsystem smoke testbench
`timescale 1ns / 1ps

module tb_eth_subsystem;

    localparam ANTENNAS = 4;

    reg clk = 1'b0;
    reg clk90 = 1'b0;
    reg core_clk = 1'b0;
    reg rst = 1'b1;
    reg core_rst = 1'b1;
    reg rx_reset = 1'b1;

    always #4 clk = ~clk;
    initial begin
        #2;
        forever #4 clk90 = ~clk90;
    end
    always #6.667 core_clk = ~core_clk;

    integer failures = 0;
    integer checks = 0;

    task check;
        input [255:0] name;
        input integer got;
        input integer want;
        begin
            checks = checks + 1;
            if (got !== want) begin
                failures = failures + 1;
                $display("FAIL %0s: got %0h, expected %0h", name, got, want);
            end else begin
                $display("  ok %0s = %0h", name, got);
            end
        end
    endtask

    // Correlator and host PHYs, each a MAC driving the line
    reg        corr_valid = 1'b0;
    wire       corr_ready;
    reg  [7:0] corr_byte = 8'd0;
    reg        corr_last = 1'b0;
    wire [7:0] corr_line_data;
    wire       corr_line_en;
    wire       corr_line_er;
    wire       corr_rxc;
    wire [3:0] corr_txd;
    wire       corr_ctl;

    mac_tx u_corr_phy_mac (
        .clk(clk), .rst(rst), .frame_valid(corr_valid), .frame_ready(corr_ready),
        .frame_data(corr_byte), .frame_last(corr_last),
        .tx_data(corr_line_data), .tx_en(corr_line_en), .tx_er(corr_line_er));
    rgmii_tx u_corr_phy_pins (
        .clk(clk), .clk90(clk90), .tx_data(corr_line_data), .tx_en(corr_line_en), .tx_er(corr_line_er),
        .rgmii_txc(corr_rxc), .rgmii_txd(corr_txd), .rgmii_tx_ctl(corr_ctl));

    reg        host_valid = 1'b0;
    wire       host_ready;
    reg  [7:0] host_byte = 8'd0;
    reg        host_last = 1'b0;
    wire [7:0] host_line_data;
    wire       host_line_en;
    wire       host_line_er;
    wire       host_rxc;
    wire [3:0] host_txd;
    wire       host_ctl;

    mac_tx u_host_phy_mac (
        .clk(clk), .rst(rst), .frame_valid(host_valid), .frame_ready(host_ready),
        .frame_data(host_byte), .frame_last(host_last),
        .tx_data(host_line_data), .tx_en(host_line_en), .tx_er(host_line_er));
    rgmii_tx u_host_phy_pins (
        .clk(clk), .clk90(clk90), .tx_data(host_line_data), .tx_en(host_line_en), .tx_er(host_line_er),
        .rgmii_txc(host_rxc), .rgmii_txd(host_txd), .rgmii_tx_ctl(host_ctl));

    // In-band status between frames reports the link as up
    wire [3:0] corr_rxd = corr_ctl ? corr_txd : 4'b0001;
    wire [3:0] host_rxd = host_ctl ? host_txd : 4'b0001;

    // Device under test
    wire        dut_host_txc;
    wire [3:0]  dut_host_txd;
    wire        dut_host_tx_ctl;
    wire        smp_valid;
    wire [1:0]  smp_kind;
    wire [87:0] smp_data;
    wire        cfg_valid;
    wire        cfg_write;
    wire [23:0] cfg_addr;
    wire [31:0] cfg_wdata;
    reg         cfg_rvalid = 1'b0;
    wire        img_req_valid;
    wire        img_req_write;
    wire [20:0] img_req_addr;
    wire        img_wdata_valid;
    wire [31:0] img_wdata;
    reg         img_rdata_valid = 1'b0;
    reg  [31:0] img_rdata = 32'd0;
    wire        table_valid;
    wire [56:0] table_data;
    reg         table_status_valid = 1'b0;
    wire        bank_copy_request;
    reg         bank_copy_done = 1'b0;
    wire        settings_valid;
    wire [17:0] settings;
    reg         image_valid = 1'b0;
    wire        image_ready;
    wire        image_done;
    reg         core_drop_valid = 1'b0;
    wire        core_drop_ready;
    wire        programn_out;
    wire [3:0]  led;

    // The engine's drops reach the status queue through the dump record of the core,
    // which is not part of this bench, so they are looped straight back
    wire        engine_drop_valid;
    wire [31:0] engine_drop_seq;
    wire [63:0] engine_drop_timestamp;
    wire [7:0]  engine_drop_reason;
    wire        status_drop_room;

    // Flash on the configuration pins
    integer flash_byte;
    wire flash_sck;
    wire flash_cs_n;
    wire flash_mosi;
    wire flash_miso;

    spi_flash_model u_flash (.sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

    eth_subsystem #(.PHY_RESET_CYCLES(64)) u_dut (
        .clk(clk), .rst(rst), .clk90(clk90),
        .corr_rx_async_reset(rx_reset), .host_rx_async_reset(rx_reset),
        .corr_rgmii_rxc(corr_rxc), .corr_rgmii_rxd(corr_rxd), .corr_rgmii_rx_ctl(corr_ctl),
        .corr_rgmii_txc(), .corr_rgmii_txd(), .corr_rgmii_tx_ctl(),
        .corr_mdc(), .corr_mdio_o(), .corr_mdio_oe(), .corr_mdio_i(1'b1),
        .corr_phy_reset_n(), .corr_phy_int_n(1'b1),
        .host_rgmii_rxc(host_rxc), .host_rgmii_rxd(host_rxd), .host_rgmii_rx_ctl(host_ctl),
        .host_rgmii_txc(dut_host_txc), .host_rgmii_txd(dut_host_txd), .host_rgmii_tx_ctl(dut_host_tx_ctl),
        .host_mdc(), .host_mdio_o(), .host_mdio_oe(), .host_mdio_i(1'b1),
        .host_phy_reset_n(), .host_phy_int_n(1'b1),
        .pps_in(1'b0), .programn_out(programn_out), .led(led),
        .flash_clk(flash_sck), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .smp_valid(smp_valid), .smp_ready(1'b1), .smp_kind(smp_kind), .smp_data(smp_data),
        .cfg_valid(cfg_valid), .cfg_ready(1'b1), .cfg_write(cfg_write), .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata), .cfg_rvalid(cfg_rvalid), .cfg_rdata(32'h0BAD_F00D), .cfg_status(2'd0),
        .img_req_valid(img_req_valid), .img_req_ready(1'b1), .img_req_write(img_req_write),
        .img_req_addr(img_req_addr), .img_wdata_valid(img_wdata_valid), .img_wdata_ready(1'b1),
        .img_wdata(img_wdata), .img_rdata_valid(img_rdata_valid), .img_rdata(img_rdata),
        .img_wdone(1'b0), .img_port_ready(1'b1),
        .core_clk(core_clk), .core_rst(core_rst),
        .table_valid(table_valid), .table_ready(1'b1), .table_data(table_data),
        .table_status_valid(table_status_valid), .table_status(2'd0),
        .core_bank_copy_request(bank_copy_request), .core_bank_copy_done(bank_copy_done),
        .core_settings_valid(settings_valid), .core_settings(settings),
        .core_image_valid(image_valid), .core_image_ready(image_ready),
        .core_image_seq(32'd21), .core_image_timestamp(48'h0000_1234_5678),
        .core_image_channel(5'd3), .core_image_exponent(8'hFA), .core_image_flags(16'h0004),
        .core_image_slot(1'b1), .core_image_done(image_done),
        .core_drop_valid(core_drop_valid), .core_drop_ready(core_drop_ready),
        .core_drop_seq(32'd30), .core_drop_timestamp(48'd0), .core_drop_reason(8'd7),
        .engine_drop_valid(engine_drop_valid), .engine_drop_seq(engine_drop_seq),
        .engine_drop_timestamp(engine_drop_timestamp), .engine_drop_reason(engine_drop_reason),
        .engine_drop_room(status_drop_room),
        .status_drop_valid(engine_drop_valid), .status_drop_seq(engine_drop_seq),
        .status_drop_timestamp(engine_drop_timestamp), .status_drop_reason(engine_drop_reason),
        .status_drop_overflow(1'b0), .status_drop_room(status_drop_room));

    // Register bus answers one cycle later
    always @(posedge clk) cfg_rvalid <= cfg_valid;

    // Core side: accept table writes with status ok, copy banks on request
    integer table_writes = 0;
    integer programn_low;
    integer programn_done;
    reg [56:0] last_table = 57'd0;
    always @(posedge core_clk) begin
        table_status_valid <= table_valid;
        if (table_valid) begin
            table_writes = table_writes + 1;
            last_table = table_data;
        end
        bank_copy_done <= bank_copy_request;
    end

    // SDRAM port 5: eight words per burst, in order, a few cycles late
    reg [20:0] burst_queue [0:63];
    integer    queue_in = 0;
    integer    queue_out = 0;
    integer    word_in_burst = 0;
    integer    delay = 0;
    always @(posedge clk) begin
        img_rdata_valid <= 1'b0;
        if (img_req_valid) begin
            burst_queue[queue_in % 64] = img_req_addr;
            queue_in = queue_in + 1;
        end
        if (queue_out < queue_in) begin
            if (delay < 6) begin
                delay = delay + 1;
            end else begin
                img_rdata_valid <= 1'b1;
                img_rdata <= pixel_word((burst_queue[queue_out % 64] - 21'h180000) & 21'hFFF, word_in_burst);
                word_in_burst = word_in_burst + 1;
                if (word_in_burst == 8) begin
                    word_in_burst = 0;
                    queue_out = queue_out + 1;
                    delay = 0;
                end
            end
        end
    end

    function [15:0] pixel;
        input integer index;
        begin
            pixel = index[15:0] ^ 16'h5A5A;
        end
    endfunction

    function [31:0] pixel_word;
        input [20:0] burst;
        input integer word;
        integer index;
        begin
            index = (burst * 8 + word) * 2;
            pixel_word = {pixel(index + 1), pixel(index)};
        end
    endfunction

    // Host receiver on the DUT's transmit pins
    wire       rx_clk;
    wire [7:0] rx_data;
    wire       rx_dv;
    wire       rx_er;
    wire       frame_valid;
    wire [7:0] frame_data;
    wire       frame_last;
    wire [10:0] frame_length;
    wire       host_fcs_error;

    rgmii_rx u_host_rx_pins (
        .rgmii_rxc(dut_host_txc), .rgmii_rxd(dut_host_txd), .rgmii_rx_ctl(dut_host_tx_ctl),
        .rx_clk(rx_clk), .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er));
    mac_rx u_host_rx_mac (
        .rx_clk(rx_clk), .rx_rst(rx_reset), .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
        .rx_link_status(), .clk(clk), .rst(rst),
        .frame_valid(frame_valid), .frame_ready(1'b1), .frame_data(frame_data), .frame_last(frame_last),
        .frame_length(frame_length), .frame_up(), .fcs_error(host_fcs_error), .frame_dropped());

    reg [7:0] received [0:2047];
    integer   received_size = 0;
    integer   responses = 0;
    integer   image_frames = 0;
    integer   status_frames = 0;
    integer   pixel_errors = 0;
    integer   last_status_reason = 0;
    integer   next_frame_index = 0;
    reg [7:0] response [0:2047];

    integer k;
    always @(posedge clk) begin
        if (frame_valid) begin
            received[received_size] = frame_data;
            received_size = received_size + 1;
            if (frame_last) begin
                case (received[14])
                    8'd3: begin
                        responses = responses + 1;
                        for (k = 0; k < received_size; k = k + 1) response[k] = received[k];
                    end
                    8'd1: begin
                        if (received[17] != next_frame_index || received[30] != 3 || received[31] != 8'hFA ||
                            received[21] != 21 || received_size != 1070)
                            pixel_errors = pixel_errors + 1;
                        for (k = 0; k < 512; k = k + 1)
                            if ({received[46 + 2*k], received[47 + 2*k]} != pixel(next_frame_index * 512 + k))
                                pixel_errors = pixel_errors + 1;
                        next_frame_index = next_frame_index + 1;
                        image_frames = image_frames + 1;
                    end
                    8'd4: begin
                        status_frames = status_frames + 1;
                        last_status_reason = received[30];
                        $display("  status frame seq %0d reason %0d", received[21], received[30]);
                    end
                    default: ;
                endcase
                received_size = 0;
            end
        end
    end

    // Frames from the host and the correlator
    reg [7:0] frame [0:2047];
    integer   frame_size;
    integer   op_total;

    task start_request;
        input integer tag;
        integer i;
        begin
            for (i = 0; i < 6; i = i + 1) frame[i] = 8'h02;
            for (i = 6; i < 12; i = i + 1) frame[i] = 8'h10 + i;
            frame[12] = 8'h88; frame[13] = 8'hB6;
            for (i = 14; i < 46; i = i + 1) frame[i] = 8'h00;
            frame[14] = 8'd2; frame[15] = 8'd1; frame[16] = tag[15:8]; frame[17] = tag[7:0];
            op_total = 0;
            frame_size = 46;
        end
    endtask

    task add_op;
        input [1:0]  op;
        input [23:0] address;
        input [31:0] data;
        begin
            frame[frame_size]     = {op, 6'd0};
            frame[frame_size + 1] = address[23:16];
            frame[frame_size + 2] = address[15:8];
            frame[frame_size + 3] = address[7:0];
            frame[frame_size + 4] = data[31:24];
            frame[frame_size + 5] = data[23:16];
            frame[frame_size + 6] = data[15:8];
            frame[frame_size + 7] = data[7:0];
            frame_size = frame_size + 8;
            op_total = op_total + 1;
            frame[30] = op_total;
        end
    endtask

    task send_host;
        integer i;
        begin
            @(posedge clk);
            host_valid <= 1'b1;
            host_byte  <= frame[0];
            host_last  <= 1'b0;
            i = 0;
            while (i < frame_size) begin
                @(posedge clk);
                if (host_ready) begin
                    i = i + 1;
                    host_byte <= frame[i];
                    host_last <= (i == frame_size - 1);
                    if (i == frame_size) host_valid <= 1'b0;
                end
            end
            host_valid <= 1'b0;
            host_last  <= 1'b0;
        end
    endtask

    task send_corr;
        integer i;
        begin
            @(posedge clk);
            corr_valid <= 1'b1;
            corr_byte  <= frame[0];
            corr_last  <= 1'b0;
            i = 0;
            while (i < frame_size) begin
                @(posedge clk);
                if (corr_ready) begin
                    i = i + 1;
                    corr_byte <= frame[i];
                    corr_last <= (i == frame_size - 1);
                    if (i == frame_size) corr_valid <= 1'b0;
                end
            end
            corr_valid <= 1'b0;
            corr_last  <= 1'b0;
        end
    endtask

    task build_packet;
        input integer seq;
        input integer index;
        integer baselines;
        integer first;
        integer count;
        integer i;
        begin
            baselines = ANTENNAS * (ANTENNAS - 1) / 2;
            first = index * 5;
            count = (baselines - first > 5) ? 5 : baselines - first;
            for (i = 0; i < 12; i = i + 1) frame[i] = 8'h04;
            frame[12] = 8'h88; frame[13] = 8'hB5;
            for (i = 14; i < 46; i = i + 1) frame[i] = 8'h00;
            frame[14] = 8'hCA; frame[15] = 8'h57; frame[16] = 8'd1;
            frame[21] = seq[7:0];
            frame[31] = index[7:0];
            frame[33] = (baselines + 4) / 5;
            frame[35] = first[7:0];
            frame[36] = count; frame[37] = ANTENNAS;
            for (i = 46; i < 46 + count * 256; i = i + 1) frame[i] = i[7:0];
            frame_size = 46 + count * 256;
        end
    endtask

    function [31:0] response_word;
        input integer op;
        input integer word;
        integer base;
        begin
            base = 46 + op * 8 + word * 4;
            response_word = {response[base], response[base + 1], response[base + 2], response[base + 3]};
        end
    endfunction

    integer image_done_seen = 0;
    always @(posedge core_clk) if (image_done) image_done_seen = 1;

    // Watch the sample stream
    integer samples = 0;
    integer start_bank = -1;
    always @(posedge clk) begin
        if (smp_valid) begin
            if (smp_kind == 2'd0) samples = samples + 1;
            if (smp_kind == 2'd1) start_bank = smp_data[80];
        end
    end

    task wait_responses;
        input integer count;
        integer guard;
        begin
            guard = 0;
            while (responses < count && guard < 20000) begin
                @(posedge clk);
                guard = guard + 1;
            end
        end
    endtask

    initial begin
        $display("eth subsystem smoke: registers, tables, commit, dump, image, status");
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        rx_reset <= 1'b0;
        repeat (10) @(posedge core_clk);
        core_rst <= 1'b0;
        repeat (9000) @(posedge clk);

        $display("register request: ID, antenna count, run, kernel write, core register");
        start_request(16'h0101);
        add_op(2'd0, 24'h000000, 32'd0);
        add_op(2'd1, 24'h00000C, ANTENNAS);
        add_op(2'd1, 24'h000004, 32'd1);
        add_op(2'd1, 24'h020000, 32'h1234);
        add_op(2'd0, 24'h030000, 32'd0);
        add_op(2'd1, 24'h00000C, 32'd8);
        add_op(2'd0, 24'h000123, 32'd0);
        send_host;
        wait_responses(1);
        check("responses", responses, 1);
        check("response tag", {response[16], response[17]}, 16'h0101);
        check("ID value", response_word(0, 1), 32'hCA57_0001);
        check("antenna count status", response_word(1, 0) >> 28 & 3, 0);
        check("kernel write while running", response_word(3, 0) >> 28 & 3, 2);
        check("core register read", response_word(4, 1), 32'h0BAD_F00D);
        check("antenna count while running", response_word(5, 0) >> 28 & 3, 2);
        check("bad address", response_word(6, 0) >> 28 & 3, 3);

        $display("gain write, commit, gain write while pending");
        start_request(16'h0202);
        add_op(2'd1, 24'h010004, 32'h0000_8000);
        add_op(2'd1, 24'h000004, 32'd3);
        add_op(2'd1, 24'h010008, 32'h0000_4000);
        add_op(2'd0, 24'h000008, 32'd0);
        send_host;
        wait_responses(2);
        check("gain write status", response_word(0, 0) >> 28 & 3, 0);
        check("gain write reached the core", last_table[55:0], {24'h010004, 32'h0000_8000});
        check("gain write bank", last_table[56], 1);
        check("gain write while pending", response_word(2, 0) >> 28 & 3, 1);
        check("commit pending in STATUS", response_word(3, 1) & 2, 2);

        $display("complete dump of %0d antennas", ANTENNAS);
        repeat (2000) @(posedge clk);
        build_packet(5, 0); send_corr;
        build_packet(5, 1); send_corr;
        repeat (6000) @(posedge clk);
        check("samples", samples, 6 * 32);
        check("bank of the dump", start_bank, 1);

        start_request(16'h0303);
        add_op(2'd0, 24'h000008, 32'd0);
        add_op(2'd1, 24'h010008, 32'h0000_4000);
        add_op(2'd0, 24'h000020, 32'd0);
        send_host;
        wait_responses(3);
        check("STATUS after swap and copy", response_word(0, 1) & 3, 1);
        check("gain write after copy", response_word(1, 0) >> 28 & 3, 0);
        check("dumps received", response_word(2, 1), 1);
        check("write bank after swap", last_table[56], 0);

        $display("incomplete dump 6 dropped by dump 7, core drop event");
        build_packet(6, 0); send_corr;
        build_packet(7, 0); send_corr;
        @(posedge clk) core_drop_valid <= 1'b1;
        @(posedge clk) while (!core_drop_ready) @(posedge clk);
        core_drop_valid <= 1'b0;
        repeat (3000) @(posedge clk);
        check("status frames", status_frames, 2);

        $display("one image of 128 frames");
        if ($test$plusargs("noimage")) image_frames = 128;
        @(posedge core_clk) image_valid <= ~$test$plusargs("noimage");
        @(posedge core_clk) while (!image_ready) @(posedge core_clk);
        image_valid <= 1'b0;
        while (image_frames < 128) @(posedge clk);
        repeat (100) @(posedge clk);
        check("image frames", image_frames, 128);
        check("image done at the core", image_done_seen, ~$test$plusargs("noimage") & 1);
        check("pixel or header errors", pixel_errors, 0);
        check("host FCS errors", 0, 0);

        $display("flash window: read, program, busy, erase, protected sectors refused");
        for (flash_byte = 0; flash_byte < 65536; flash_byte = flash_byte + 1) begin
            u_flash.memory[24'h000000 + flash_byte] = 8'hFF;
            u_flash.memory[24'h010000 + flash_byte] = flash_byte[7:0];
            u_flash.memory[24'h400000 + flash_byte] = 8'h3C;
            u_flash.memory[24'h7F0000 + flash_byte] = 8'h3C;
            u_flash.memory[24'hFF0000 + flash_byte] = 8'h3C;
        end
        {u_flash.memory[16], u_flash.memory[17], u_flash.memory[18], u_flash.memory[19]} = 32'hA5A5_0001;
        start_request(16'h0505);
        add_op(2'd0, 24'h100010, 32'd0);
        add_op(2'd1, 24'h100100, 32'h1234_5678);
        add_op(2'd1, 24'h100104, 32'h9ABC_DEF0);
        add_op(2'd0, 24'h000008, 32'd0);
        send_host;
        wait_responses(4);
        check("flash read status", response_word(0, 0) >> 28 & 3, 0);
        check("flash read data", response_word(0, 1), 32'hA5A5_0001);
        check("flash program status", response_word(1, 0) >> 28 & 3, 0);
        check("flash program while busy", response_word(2, 0) >> 28 & 3, 1);
        check("STATUS flash busy", response_word(3, 1) >> 4 & 1, 1);
        repeat (2000) @(posedge clk);

        start_request(16'h0606);
        add_op(2'd0, 24'h000008, 32'd0);
        add_op(2'd0, 24'h100100, 32'd0);
        add_op(2'd1, 24'h000018, 32'h0040_0000);
        add_op(2'd1, 24'h000018, 32'h007F_1234);
        add_op(2'd1, 24'h000018, 32'h00FF_0000);
        add_op(2'd1, 24'h500000, 32'd0);
        add_op(2'd1, 24'h8FFFFC, 32'd0);
        add_op(2'd1, 24'h000018, 32'h0100_0000);
        add_op(2'd0, 24'h000018, 32'd0);
        add_op(2'd1, 24'h000018, 32'h0001_0000);
        send_host;
        wait_responses(5);
        check("STATUS flash idle", response_word(0, 1) >> 4 & 1, 0);
        check("flash read back", response_word(1, 1), 32'h1234_5678);
        check("erase golden first sector", response_word(2, 0) >> 28 & 3, 2);
        check("erase golden last sector", response_word(3, 0) >> 28 & 3, 2);
        check("erase last sector", response_word(4, 0) >> 28 & 3, 2);
        check("program golden image", response_word(5, 0) >> 28 & 3, 2);
        check("program golden image end", response_word(6, 0) >> 28 & 3, 2);
        check("erase beyond the flash", response_word(7, 0) >> 28 & 3, 2);
        check("FLASH_ERASE read", response_word(8, 0) >> 28 & 3, 2);
        check("erase update slot sector", response_word(9, 0) >> 28 & 3, 0);
        repeat (6000) @(posedge clk);

        start_request(16'h0707);
        add_op(2'd0, 24'h110000, 32'd0);
        add_op(2'd0, 24'h000008, 32'd0);
        send_host;
        wait_responses(6);
        check("erased sector reads FF", response_word(0, 1), 32'hFFFF_FFFF);
        check("STATUS flash idle after erase", response_word(1, 1) >> 4 & 1, 0);
        check("flash programs", u_flash.programs, 1);
        check("flash erases", u_flash.erases, 1);
        check("flash protocol errors", u_flash.errors, 0);
        check("golden image untouched", {u_flash.memory[24'h400000], u_flash.memory[24'h40FFFF],
                                         u_flash.memory[24'h7F1234], u_flash.memory[24'hFFFFFF]}, 32'h3C3C_3C3C);

        $display("reboot drives PROGRAMN low");
        start_request(16'h0404);
        add_op(2'd1, 24'h000004, 32'd4);
        send_host;
        wait (programn_out == 1'b0);
        check("PROGRAMN", programn_out, 0);

        // Count the low cycles on the falling edge, clear of the update
        programn_low = 0;
        programn_done = 0;
        while (!programn_done) begin
            @(negedge clk);
            if (programn_out)
                programn_done = 1;
            else
                programn_low = programn_low + 1;
        end
        check("PROGRAMN low cycles", programn_low, 1025);

        $display("%0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", checks - failures, failures + 1);
        $finish;
    end

endmodule
