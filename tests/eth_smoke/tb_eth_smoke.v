// Ethernet smoke testbench
`timescale 1ns / 1ps

module tb_eth_smoke;

    integer antennas = 4;
    integer version = 1;
    reg [8:0] antenna_register = 9'd4;

    reg clk = 1'b0;
    reg clk90 = 1'b0;
    reg rst = 1'b1;
    reg rx_rst = 1'b1;

    always #4 clk = ~clk;
    initial begin
        #2;
        forever #4 clk90 = ~clk90;
    end

    integer failures = 0;
    integer checks = 0;

    // Transmit side
    reg        source_valid = 1'b0;
    wire       source_ready;
    reg  [7:0] source_data = 8'd0;
    reg        source_last = 1'b0;
    wire [7:0] tx_data;
    wire       tx_en;
    wire       tx_er;
    wire       txc;
    wire [3:0] txd;
    wire       tx_ctl;

    mac_tx u_mac_tx (
        .clk(clk), .rst(rst),
        .frame_valid(source_valid), .frame_ready(source_ready),
        .frame_data(source_data), .frame_last(source_last),
        .tx_data(tx_data), .tx_en(tx_en), .tx_er(tx_er));

    rgmii_tx u_rgmii_tx (
        .clk(clk), .clk90(clk90), .tx_data(tx_data), .tx_en(tx_en), .tx_er(tx_er),
        .rgmii_txc(txc), .rgmii_txd(txd), .rgmii_tx_ctl(tx_ctl));

    // Loop back with an optional bit error
    reg        corrupt = 1'b0;
    reg  [1:0] status_nibble = 2'b01;
    wire [3:0] line_rxd = tx_ctl ? (txd ^ {3'b000, corrupt}) : {2'b00, status_nibble};

    wire       rx_clk;
    wire [7:0] rx_data;
    wire       rx_dv;
    wire       rx_er;
    wire       rx_link_status;

    rgmii_rx u_rgmii_rx (
        .rgmii_rxc(txc), .rgmii_rxd(line_rxd), .rgmii_rx_ctl(tx_ctl),
        .rx_clk(rx_clk), .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er));

    wire        frame_valid;
    wire        frame_ready;
    wire [7:0]  frame_data;
    wire        frame_last;
    wire [10:0] frame_length;
    wire        frame_up;
    wire        fcs_error;
    wire        frame_dropped;

    mac_rx u_mac_rx (
        .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
        .rx_link_status(rx_link_status),
        .clk(clk), .rst(rst),
        .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_data(frame_data),
        .frame_last(frame_last), .frame_length(frame_length), .frame_up(frame_up),
        .fcs_error(fcs_error), .frame_dropped(frame_dropped));

    wire        smp_valid;
    reg         smp_ready = 1'b1;
    wire [1:0]  smp_kind;
    wire [87:0] smp_data;
    wire        configured;
    wire        count_packet;
    wire        count_duplicate;
    wire        count_dropped;
    wire        dump_complete;
    wire        dump_dropped;
    wire [7:0]  dump_drop_reason;
    wire [31:0] dump_seq;
    wire [47:0] dump_timestamp;

    // Withhold status queue room a quarter of the time
    reg [4:0] room_count = 5'd0;
    always @(posedge clk)
        room_count <= room_count + 1'b1;

    corr_packet_engine u_engine (
        .clk(clk), .rst(rst),
        .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_data(frame_data),
        .frame_last(frame_last), .frame_length(frame_length), .frame_up(frame_up),
        .run(1'b1), .link_up(1'b1), .antenna_count(antenna_register), .calibration_bank(1'b0),
        .configured(configured), .drop_room(~&room_count[4:3]),
        .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_kind(smp_kind), .smp_data(smp_data),
        .count_packet(count_packet), .count_duplicate(count_duplicate),
        .count_dropped(count_dropped), .dump_start(), .dump_complete(dump_complete),
        .dump_dropped(dump_dropped), .dump_drop_reason(dump_drop_reason),
        .dump_seq(dump_seq), .dump_timestamp(dump_timestamp));

    // Frame builder
    reg [7:0] frame [0:2047];
    integer   frame_size;

    function [15:0] sample_part;
        input integer seq;
        input integer baseline;
        input integer chan;
        input integer part;
        begin
            case (part)
                0: sample_part = {baseline[7:0], chan[4:0], 3'd0};
                1: sample_part = seq[15:0];
                2: sample_part = ~{baseline[7:0], chan[4:0], 3'd0};
                default: sample_part = baseline[15:0] + 16'h1000;
            endcase
        end
    endfunction

    task build_packet;
        input integer seq;
        input integer index;
        integer baselines;
        integer first;
        integer count;
        integer i;
        integer b;
        integer c;
        integer part;
        integer position;
        reg [15:0] value;
        begin
            baselines = antennas * (antennas - 1) / 2;
            first = index * 5;
            count = (baselines - first > 5) ? 5 : baselines - first;
            for (i = 0; i < 6; i = i + 1) frame[i] = 8'hFF;
            for (i = 6; i < 12; i = i + 1) frame[i] = 8'h02 + i;
            frame[12] = 8'h88; frame[13] = 8'hB5;
            for (i = 14; i < 46; i = i + 1) frame[i] = 8'h00;
            frame[14] = 8'hCA; frame[15] = 8'h57; frame[16] = version[7:0];
            frame[18] = seq[31:24]; frame[19] = seq[23:16]; frame[20] = seq[15:8]; frame[21] = seq[7:0];
            frame[28] = 8'h12; frame[29] = seq[7:0];
            frame[30] = index[15:8]; frame[31] = index[7:0];
            frame[32] = ((baselines + 4) / 5) >> 8; frame[33] = (baselines + 4) / 5;
            frame[34] = first[15:8]; frame[35] = first[7:0];
            frame[36] = count;
            if (version == 2) begin
                frame[38] = antennas[15:8]; frame[39] = antennas[7:0];
            end else begin
                frame[37] = antennas[7:0];
            end
            position = 46;
            for (b = first; b < first + count; b = b + 1)
                for (c = 0; c < 32; c = c + 1)
                    for (part = 0; part < 4; part = part + 1) begin
                        value = sample_part(seq, b, c, part);
                        frame[position] = value[15:8];
                        frame[position + 1] = value[7:0];
                        position = position + 2;
                    end
            frame_size = position;
        end
    endtask

    task send_frame;
        integer i;
        begin
            @(posedge clk);
            source_valid <= 1'b1;
            source_data  <= frame[0];
            source_last  <= (frame_size == 1);
            i = 0;
            while (i < frame_size) begin
                @(posedge clk);
                if (source_ready) begin
                    i = i + 1;
                    source_data <= frame[i];
                    source_last <= (i == frame_size - 1);
                    if (i == frame_size)
                        source_valid <= 1'b0;
                end
            end
            source_valid <= 1'b0;
            source_last  <= 1'b0;
        end
    endtask

    // Check samples against the builder
    integer samples = 0;
    integer packets = 0;
    integer duplicates = 0;
    integer dropped_packets = 0;
    integer fcs_errors = 0;
    reg [255:0] events = 0;
    integer event_count = 0;

    function integer baseline_of;
        input integer p;
        input integer q;
        begin
            baseline_of = p * antennas - p * (p + 1) / 2 + q - p - 1;
        end
    endfunction

    integer expected_seq = 0;
    integer last_p = 0;
    integer last_q = 0;
    integer last_reason = 0;
    always @(posedge clk) begin
        if (smp_valid & smp_ready) begin
            if (smp_kind == 2'd0) begin
                if (smp_data[87:79] == antennas - 2) begin
                    last_p = smp_data[87:79];
                    last_q = smp_data[78:70];
                end
                samples = samples + 1;
                checks = checks + 1;
                if (smp_data[63:48] !== sample_part(expected_seq, baseline_of(smp_data[87:79], smp_data[78:70]), smp_data[69:65], 0) ||
                    smp_data[47:32] !== expected_seq[15:0] ||
                    smp_data[15:0] !== sample_part(expected_seq, baseline_of(smp_data[87:79], smp_data[78:70]), smp_data[69:65], 3) ||
                    smp_data[64] !== 1'b0) begin
                    failures = failures + 1;
                    $display("FAIL sample p=%0d q=%0d chan=%0d data=%h", smp_data[87:79], smp_data[78:70], smp_data[69:65], smp_data[64:0]);
                end
            end else begin
                if (smp_kind == 2'd1)
                    expected_seq = smp_data[31:0];
                if (smp_kind == 2'd3)
                    last_reason = smp_data[39:32];
                $display("  event kind %0d seq %0d reason %0d at %0t", smp_kind, smp_data[31:0], smp_data[39:32], $time);
                events = {events[247:0], 6'd0, smp_kind};
                event_count = event_count + 1;
            end
        end
        if (count_packet) packets = packets + 1;
        if (count_duplicate) duplicates = duplicates + 1;
        if (count_dropped) dropped_packets = dropped_packets + 1;
        if (fcs_error) fcs_errors = fcs_errors + 1;
    end

    task expect_value;
        input [255:0] name;
        input integer got;
        input integer want;
        begin
            checks = checks + 1;
            if (got !== want) begin
                failures = failures + 1;
                $display("FAIL %0s: got %0d, expected %0d", name, got, want);
            end else begin
                $display("  ok %0s = %0d", name, got);
            end
        end
    endtask

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk);
        end
    endtask

    // Set ANTENNA_COUNT and wait for the engine to rebuild its tables
    task change_antennas;
        input integer count;
        input integer header_version;
        begin
            antenna_register <= count;
            antennas = count;
            version = header_version;
            idle(4);
            wait (configured);
        end
    endtask

    // Stall the sample stream now and then
    always @(posedge clk) smp_ready <= ($random & 3) != 0;

    initial begin
        $display("eth smoke: loopback and packet engine");
        idle(4);
        rst <= 1'b0;
        rx_rst <= 1'b0;
        wait (configured);
        idle(20000);

        $display("dump 7: packet 0, duplicate, packet 1");
        build_packet(7, 0); send_frame;
        build_packet(7, 0); send_frame;
        build_packet(7, 1); send_frame;
        idle(3000);
        expect_value("samples of dump 7", samples, 6 * 32);
        expect_value("duplicates", duplicates, 1);

        $display("dump 7 after it completed: a copy of packet 1, then a packet with 5 antennas");
        build_packet(7, 1); send_frame;
        antennas = 5;
        build_packet(7, 0); send_frame;
        antennas = 4;
        idle(3000);
        expect_value("duplicates", duplicates, 2);
        expect_value("dropped packets", dropped_packets, 1);
        expect_value("events of dump 7", event_count, 2);

        $display("dump 8 packet 1 alone, then dump 9 aborts it");
        build_packet(8, 1); send_frame;
        build_packet(9, 1); send_frame;
        $display("dump 9 packet 0 with a bit error, then again");
        build_packet(9, 0);
        fork
            send_frame;
            begin
                idle(400);
                @(negedge clk90) corrupt = 1'b1;
                @(negedge clk90) corrupt = 1'b0;
            end
        join
        send_frame;
        idle(3000);
        expect_value("samples", samples, 6 * 32 + 32 + 6 * 32);
        expect_value("packets", packets, 2 + 1 + 2);
        expect_value("fcs errors", fcs_errors, 1);
        expect_value("events", event_count, 6);
        expect_value("event order", events[47:0], 48'h01_02_01_03_01_02);

        $display("256 antennas: packets out of order locate their baselines");
        change_antennas(256, 1);
        build_packet(20, 6527); send_frame;
        build_packet(20, 3000); send_frame;
        build_packet(20, 1); send_frame;
        build_packet(20, 2); send_frame;
        build_packet(20, 6000); send_frame;
        idle(3000);
        expect_value("samples", samples, 6 * 32 + 32 + 6 * 32 + 5 * 5 * 32);
        expect_value("last sample p", last_p, 254);
        expect_value("last sample q", last_q, 255);

        $display("receive reset while a packet is read out keeps it, then a frame at once");
        build_packet(20, 7); send_frame;
        idle(500);
        @(posedge rx_clk) rx_rst <= 1'b1;
        repeat (3) @(posedge rx_clk);
        rx_rst <= 1'b0;
        build_packet(21, 0); send_frame;
        idle(3000);
        expect_value("events after the reset", events[23:0], 24'h01_03_01);
        expect_value("abort reason", last_reason, 1);
        expect_value("dump after the reset", expected_seq, 21);

        $display("dump 30 from a correlator of 9 antennas, whose layout differs");
        antennas = 9;
        build_packet(30, 7); send_frame;
        antennas = 256;
        idle(3000);
        expect_value("events after dump 30", events[15:0], 16'h03_03);
        expect_value("drop reason of dump 30", last_reason, 3);
        expect_value("dropped packets", dropped_packets, 2);

        $display("264 antennas, header version 2: packets out of order, baselines past 32,767");
        change_antennas(264, 2);
        build_packet(40, 6943); send_frame;
        build_packet(40, 6553); send_frame;
        build_packet(40, 1); send_frame;
        build_packet(40, 6000); send_frame;
        idle(3000);
        expect_value("samples", samples, 6 * 32 + 32 + 6 * 32 + 5 * 5 * 32 + 10 * 32 + 16 * 32);
        expect_value("last sample p", last_p, 262);
        expect_value("last sample q", last_q, 263);

        $display("a version 1 packet while ANTENNA_COUNT is 264 drops the dump with reason 3");
        version = 1;
        build_packet(40, 2); send_frame;
        idle(3000);
        expect_value("drop reason of dump 40", last_reason, 3);
        expect_value("dropped packets", dropped_packets, 3);

        $display("a version 2 packet while ANTENNA_COUNT is 256 is taken");
        change_antennas(256, 2);
        build_packet(41, 6527); send_frame;
        idle(3000);
        expect_value("dump after the change", expected_seq, 41);
        expect_value("samples", samples, 6 * 32 + 32 + 6 * 32 + 5 * 5 * 32 + 10 * 32 + 16 * 32 + 5 * 32);

        $display("ANTENNA_COUNT changed to 264 while a packet for 264 is on its way");
        antennas = 264;
        build_packet(42, 6943);
        last_p = 0;
        fork
            send_frame;
            begin
                idle(250);
                antenna_register <= 9'd264;
            end
        join
        idle(3000);
        expect_value("dump of the held packet", expected_seq, 42);
        expect_value("samples", samples, 6 * 32 + 32 + 6 * 32 + 5 * 5 * 32 + 10 * 32 + 16 * 32 + 6 * 32);
        expect_value("last sample p", last_p, 262);

        $display("%0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", checks - failures, failures + 1);
        $finish;
    end

endmodule
