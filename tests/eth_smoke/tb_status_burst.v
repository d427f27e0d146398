// Status frame burst after a sys reset
`timescale 1ns / 1ps
module tb_status_burst;

    localparam CORE_DROPS   = 8;
    localparam ENGINE_DROPS = 6;

    reg clk = 1'b0;
    reg core_clk = 1'b0;
    always #4 clk = ~clk;
    always #6.667 core_clk = ~core_clk;

    reg rst = 1'b1;
    reg core_rst = 1'b1;

    integer passed = 0;
    integer failed = 0;

    task check(input ok, input [8*48-1:0] name, input integer got, input integer expected);
        begin
            if (ok) begin
                $display("  ok %0s = %0d", name, got);
                passed = passed + 1;
            end else begin
                $display("FAIL %0s: got %0d, expected %0d", name, got, expected);
                failed = failed + 1;
            end
        end
    endtask

    // Core drops with reason 4, offered from the start
    reg         core_drop_valid = 1'b0;
    wire        core_drop_ready;
    reg  [31:0] core_drop_seq = 32'd100;
    integer     core_sent = 0;
    integer     taken_in_reset = 0;

    always @(posedge clk) begin
        if (core_drop_valid & core_drop_ready) begin
            if (rst)
                taken_in_reset = taken_in_reset + 1;
            core_sent     = core_sent + 1;
            core_drop_seq <= core_drop_seq + 1'b1;
            if (core_sent == CORE_DROPS)
                core_drop_valid <= 1'b0;
        end
    end

    // Engine drops, held off by the room flag as the packet engine does
    reg         engine_want = 1'b0;
    reg         engine_armed = 1'b0;
    reg         drop_valid = 1'b0;
    reg  [31:0] drop_seq = 32'd200;
    integer     engine_sent = 0;
    wire        drop_room;
    reg         ignore_room = 1'b0;

    always @(posedge clk) begin
        drop_valid   <= 1'b0;
        engine_armed <= engine_want & (drop_room | ignore_room);
        if (engine_armed & engine_want) begin
            drop_valid   <= 1'b1;
            engine_armed <= 1'b0;
        end
        if (drop_valid) begin
            engine_sent = engine_sent + 1;
            drop_seq    <= drop_seq + 1'b1;
            if (engine_sent == ENGINE_DROPS)
                engine_want <= 1'b0;
        end
    end

    // Transmit side with a stalling MAC
    wire       tx_valid;
    reg        tx_ready = 1'b0;
    wire [7:0] tx_data;
    wire       tx_last;
    wire       status_sent;
    reg [31:0] stall_state = 32'h1234_5678;

    always @(posedge clk) begin
        stall_state <= {stall_state[30:0], stall_state[31] ^ stall_state[21] ^ stall_state[1] ^ stall_state[0]};
        tx_ready    <= stall_state[3:0] != 4'd0;
    end

    // Report each frame sent four cycles after its last byte, as the MAC does after its FCS
    reg [3:0] fcs_delay = 4'd0;
    wire      tx_frame_sent = fcs_delay[3];

    always @(posedge clk)
        fcs_delay <= {fcs_delay[2:0], tx_valid & tx_ready & tx_last};

    image_output u_dut (
        .clk(clk), .rst(rst), .destination_mac(48'h02_00_00_00_00_20),
        .core_clk(core_clk), .core_rst(core_rst),
        .core_image_valid(1'b0), .core_image_ready(), .core_image_seq(32'd0), .core_image_timestamp(48'd0),
        .core_image_channel(5'd0), .core_image_exponent(8'd0), .core_image_flags(16'd0),
        .core_image_slot(1'b0), .core_image_done(),
        .core_drop_valid(core_drop_valid), .core_drop_ready(core_drop_ready),
        .core_drop_seq(core_drop_seq), .core_drop_timestamp(48'h0000_1111_2222),
        .core_drop_reason(8'd4),
        .start_valid(1'b0), .start_seq(32'd0), .start_timestamp_high(16'd0),
        .drop_valid(drop_valid), .drop_seq(drop_seq), .drop_timestamp(64'h0123_4567_89AB_CDEF),
        .drop_reason(8'd1), .drop_room(drop_room), .drop_overflow(2'd0),
        .req_valid(), .req_ready(1'b0), .req_write(), .req_addr(), .wdata_valid(), .wdata_ready(1'b0),
        .wdata(), .rdata_valid(1'b0), .rdata(32'd0), .wdone(1'b0), .port_ready(1'b0),
        .resp_valid(1'b0), .resp_ready(), .resp_data(8'd0), .resp_last(1'b0),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_last(tx_last),
        .tx_frame_sent(tx_frame_sent), .link_up(1'b1), .image_sent(), .dump_imaged(), .dump_dropped(status_sent),
        .status_overflow());

    // Collect the sequence number and reason of every status frame
    reg  [7:0] frame [0:2047];
    integer    position = 0;
    integer    frames = 0;
    integer    core_seen [0:CORE_DROPS-1];
    integer    engine_seen [0:ENGINE_DROPS-1];
    integer    strays = 0;
    integer    counted = 0;
    integer    index;
    reg [31:0] seq;

    always @(posedge clk) begin
        if (status_sent)
            counted = counted + 1;
        if (tx_valid & tx_ready) begin
            frame[position] = tx_data;
            position = position + 1;
            if (tx_last) begin
                seq = {frame[18], frame[19], frame[20], frame[21]};
                frames = frames + 1;
                if (frame[14] == 8'd4 && frame[30] == 8'd4 && seq >= 100 && seq < 100 + CORE_DROPS)
                    core_seen[seq - 100] = core_seen[seq - 100] + 1;
                else if (frame[14] == 8'd4 && frame[30] == 8'd1 && seq >= 200 && seq < 200 + ENGINE_DROPS)
                    engine_seen[seq - 200] = engine_seen[seq - 200] + 1;
                else
                    strays = strays + 1;
                position = 0;
            end
        end
    end

    integer once;
    initial begin
        if ($test$plusargs("ignore_room")) begin
            ignore_room = 1'b1;
            $display("status burst: engine ignores the room flag (must fail)");
        end
        for (index = 0; index < CORE_DROPS; index = index + 1)
            core_seen[index] = 0;
        for (index = 0; index < ENGINE_DROPS; index = index + 1)
            engine_seen[index] = 0;

        // Start both domains, then reset sys_clk alone with the core offering drops
        repeat (10) @(posedge core_clk);
        core_rst = 1'b0;
        repeat (20) @(posedge clk);
        rst = 1'b0;
        repeat (50) @(posedge clk);
        $display("status burst: sys reset with %0d core drops waiting", CORE_DROPS);
        rst = 1'b1;
        @(posedge clk);
        core_drop_valid <= 1'b1;
        repeat (40) @(posedge clk);
        check(core_sent == 0 && taken_in_reset == 0, "core drops taken during the reset", core_sent, 0);

        // Release the reset and raise the engine drops a few cycles later
        $display("status burst: reset ends, %0d engine drops join", ENGINE_DROPS);
        @(posedge clk);
        rst = 1'b0;
        repeat (30) @(posedge clk);
        engine_want <= 1'b1;

        repeat (40000) @(posedge clk);
        check(core_sent == CORE_DROPS, "core drops taken", core_sent, CORE_DROPS);
        check(engine_sent == ENGINE_DROPS, "engine drops raised", engine_sent, ENGINE_DROPS);
        once = 0;
        for (index = 0; index < CORE_DROPS; index = index + 1)
            once = once + (core_seen[index] == 1);
        check(once == CORE_DROPS, "core drops with exactly one status frame", once, CORE_DROPS);
        once = 0;
        for (index = 0; index < ENGINE_DROPS; index = index + 1)
            once = once + (engine_seen[index] == 1);
        check(once == ENGINE_DROPS, "engine drops with exactly one status frame", once, ENGINE_DROPS);
        check(strays == 0, "other frames", strays, 0);
        check(counted == CORE_DROPS + ENGINE_DROPS, "status frames counted", counted, CORE_DROPS + ENGINE_DROPS);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
