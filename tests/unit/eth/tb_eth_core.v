// Ethernet core unit testbench
`timescale 1ps/1ps

module tb_eth_core;

    // Clocks, the receive clocks drift against sys_clk
    reg clk = 0;
    reg core_clk = 0;
    reg corr_rx_clk = 0;
    reg host_rx_clk = 0;
    reg corr_rx_running = 1;
    integer corr_half = 4000;
    integer host_half = 4000;

    always #4000 clk = ~clk;
    always #6667 core_clk = ~core_clk;
    always begin
        #(corr_half);
        if (corr_rx_running) corr_rx_clk = ~corr_rx_clk;
    end
    always begin
        #(host_half);
        host_rx_clk = ~host_rx_clk;
    end

    // Resets
    reg rst = 1;
    reg core_rst = 1;
    reg corr_rx_async_reset = 1;
    reg host_rx_async_reset = 1;

    // PHY side
    reg  [7:0] corr_rx_data = 8'h0D;
    reg        corr_rx_dv = 0;
    reg        corr_rx_er = 0;
    reg  [7:0] host_rx_data = 8'h0D;
    reg        host_rx_dv = 0;
    reg        host_rx_er = 0;
    reg  [7:0] corr_idle = 8'h0D;
    wire [7:0] host_tx_data;
    wire       host_tx_en;
    wire       host_tx_er;

    // Sample stream
    wire        smp_valid;
    reg         smp_ready = 1;
    wire [1:0]  smp_kind;
    wire [87:0] smp_data;

    // Register bus
    wire        cfg_valid;
    wire        cfg_write;
    wire [23:0] cfg_addr;
    wire [31:0] cfg_wdata;
    reg         cfg_rvalid = 0;

    // SDRAM port 5
    wire        img_req_valid;
    reg         img_req_ready = 0;
    wire        img_req_write;
    wire [20:0] img_req_addr;
    wire        img_wdata_valid;
    wire [31:0] img_wdata;
    reg         img_rdata_valid = 0;
    reg  [31:0] img_rdata = 0;
    reg         img_port_ready = 1;

    // Core side
    wire        table_valid;
    reg         table_ready = 0;
    wire [56:0] table_data;
    reg         table_status_valid = 0;
    reg  [1:0]  table_status = 0;
    wire        core_bank_copy_request;
    reg         core_bank_copy_done = 0;
    wire        core_settings_valid;
    wire [17:0] core_settings;
    reg         core_image_valid = 0;
    wire        core_image_ready;
    reg  [31:0] core_image_seq = 0;
    reg  [47:0] core_image_timestamp = 0;
    reg  [4:0]  core_image_channel = 0;
    reg  [7:0]  core_image_exponent = 0;
    reg  [15:0] core_image_flags = 0;
    reg         core_image_slot = 0;
    wire        core_image_done;
    reg         core_drop_valid = 0;
    wire        core_drop_ready;
    reg  [31:0] core_drop_seq = 0;
    reg  [47:0] core_drop_timestamp = 0;
    reg  [7:0]  core_drop_reason = 0;

    wire unused_mdc0, unused_mdc1, unused_mdio0, unused_mdio1, unused_oe0, unused_oe1;
    wire corr_phy_reset_n, host_phy_reset_n, programn_out;
    wire [3:0] led;

    // The engine's drops reach the status queue through the dump record of the core,
    // which is not part of this bench, so they are looped straight back
    wire        engine_drop_valid;
    wire [31:0] engine_drop_seq;
    wire [63:0] engine_drop_timestamp;
    wire [7:0]  engine_drop_reason;
    wire        status_drop_room;

    eth_core #(.PHY_RESET_CYCLES(16)) dut (
        .clk(clk), .rst(rst),
        .corr_rx_async_reset(corr_rx_async_reset), .host_rx_async_reset(host_rx_async_reset),
        .corr_rx_clk(corr_rx_clk), .corr_rx_data(corr_rx_data), .corr_rx_dv(corr_rx_dv), .corr_rx_er(corr_rx_er),
        .corr_mdc(unused_mdc0), .corr_mdio_o(unused_mdio0), .corr_mdio_oe(unused_oe0), .corr_mdio_i(1'b1),
        .corr_phy_reset_n(corr_phy_reset_n), .corr_phy_int_n(1'b1),
        .host_rx_clk(host_rx_clk), .host_rx_data(host_rx_data), .host_rx_dv(host_rx_dv), .host_rx_er(host_rx_er),
        .host_tx_data(host_tx_data), .host_tx_en(host_tx_en), .host_tx_er(host_tx_er),
        .host_mdc(unused_mdc1), .host_mdio_o(unused_mdio1), .host_mdio_oe(unused_oe1), .host_mdio_i(1'b1),
        .host_phy_reset_n(host_phy_reset_n), .host_phy_int_n(1'b1),
        .pps_in(1'b0), .programn_out(programn_out), .led(led),
        .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_kind(smp_kind), .smp_data(smp_data),
        .cfg_valid(cfg_valid), .cfg_ready(1'b1), .cfg_write(cfg_write), .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata), .cfg_rvalid(cfg_rvalid), .cfg_rdata(32'h0BADF00D), .cfg_status(2'd0),
        .img_req_valid(img_req_valid), .img_req_ready(img_req_ready), .img_req_write(img_req_write),
        .img_req_addr(img_req_addr), .img_wdata_valid(img_wdata_valid), .img_wdata_ready(1'b0),
        .img_wdata(img_wdata), .img_rdata_valid(img_rdata_valid), .img_rdata(img_rdata),
        .img_wdone(1'b0), .img_port_ready(img_port_ready),
        .core_clk(core_clk), .core_rst(core_rst),
        .table_valid(table_valid), .table_ready(table_ready), .table_data(table_data),
        .table_status_valid(table_status_valid), .table_status(table_status),
        .core_bank_copy_request(core_bank_copy_request), .core_bank_copy_done(core_bank_copy_done),
        .core_settings_valid(core_settings_valid), .core_settings(core_settings),
        .core_image_valid(core_image_valid), .core_image_ready(core_image_ready),
        .core_image_seq(core_image_seq), .core_image_timestamp(core_image_timestamp),
        .core_image_channel(core_image_channel), .core_image_exponent(core_image_exponent),
        .core_image_flags(core_image_flags), .core_image_slot(core_image_slot),
        .core_image_done(core_image_done),
        .core_drop_valid(core_drop_valid), .core_drop_ready(core_drop_ready),
        .core_drop_seq(core_drop_seq), .core_drop_timestamp(core_drop_timestamp),
        .core_drop_reason(core_drop_reason),
        .engine_drop_valid(engine_drop_valid), .engine_drop_seq(engine_drop_seq),
        .engine_drop_timestamp(engine_drop_timestamp), .engine_drop_reason(engine_drop_reason),
        .engine_drop_room(status_drop_room),
        .status_drop_valid(engine_drop_valid), .status_drop_seq(engine_drop_seq),
        .status_drop_timestamp(engine_drop_timestamp), .status_drop_reason(engine_drop_reason),
        .status_drop_overflow(1'b0), .status_drop_room(status_drop_room));

    integer log;
    integer seed = 1;
    integer stall_percent = 0;

    // Frame store written by the test script
    reg [7:0] corr_bytes [0:1048575];
    reg [7:0] host_bytes [0:262143];
    integer   corr_start [0:16383];
    integer   corr_length [0:16383];
    integer   host_start [0:4095];
    integer   host_length [0:4095];

    // Log the sample stream
    always @(posedge clk)
        if (smp_valid & smp_ready)
            $fdisplay(log, "SMP %0d %022h %0d", smp_kind, smp_data, $time / 1000);

    always @(posedge clk)
        smp_ready <= ($urandom(seed) % 100) >= stall_percent;

    // Log the host transmit frames
    reg [7:0] tx_frame [0:2047];
    integer   tx_count = 0;
    integer   i;
    always @(posedge clk) begin
        if (host_tx_en) begin
            tx_frame[tx_count] <= host_tx_data;
            tx_count <= tx_count + 1;
        end else if (tx_count != 0) begin
            $fwrite(log, "TX %0d ", $time / 1000);
            for (i = 0; i < tx_count; i = i + 1)
                $fwrite(log, "%02h", tx_frame[i]);
            $fwrite(log, "\n");
            tx_count <= 0;
        end
    end

    // Answer the register bus one cycle late
    always @(posedge clk) begin
        cfg_rvalid <= cfg_valid;
        if (cfg_valid)
            $fdisplay(log, "CFG %0d %06h %08h", cfg_write, cfg_addr, cfg_wdata);
    end

    // Core table port: accept, then return status 0 a few cycles later
    integer table_delay = 0;
    always @(posedge core_clk) begin
        table_status_valid <= 1'b0;
        if (core_rst) begin
            table_ready <= 1'b0;
            table_delay <= 0;
        end else begin
            if (table_valid & table_ready) begin
                $fdisplay(log, "TBL %0d %06h %08h", table_data[56], table_data[55:32], table_data[31:0]);
                table_delay <= 3;
            end
            if (table_delay == 1) begin
                table_status_valid <= 1'b1;
                table_status       <= 2'd0;
            end
            if (table_delay != 0)
                table_delay <= table_delay - 1;
            table_ready <= (table_delay == 0) & ~(table_valid & table_ready);
        end
    end

    // Bank copy in the core, its length set by the script
    integer copy_timer = 0;
    integer copy_cycles = 64;
    always @(posedge core_clk) begin
        if (core_rst) begin
            core_bank_copy_done <= 1'b0;
            copy_timer <= 0;
        end else if (core_bank_copy_request & ~core_bank_copy_done) begin
            copy_timer <= copy_timer + 1;
            if (copy_timer == copy_cycles - 1) begin
                core_bank_copy_done <= 1'b1;
                $fdisplay(log, "COPY %0d", $time / 1000);
            end
        end else if (~core_bank_copy_request) begin
            core_bank_copy_done <= 1'b0;
            copy_timer <= 0;
        end
    end

    reg link_seen = 0;
    always @(posedge clk)
        if (dut.corr_link_up !== link_seen) begin
            link_seen <= dut.corr_link_up;
            $fdisplay(log, "LINK %0d %0d", dut.corr_link_up, $time / 1000);
        end

    always @(posedge clk)
        if (core_settings_valid)
            $fdisplay(log, "SET %05h", core_settings);

    always @(posedge core_clk)
        if (core_image_done)
            $fdisplay(log, "IMGDONE %0d", $time / 1000);

    // SDRAM port 5: eight words per request, pixel values derived from the address
    reg [20:0] read_queue [0:255];
    integer    queue_head = 0;
    integer    queue_tail = 0;
    integer    word_index = 0;
    integer    read_stall = 0;
    always @(posedge clk) begin
        img_rdata_valid <= 1'b0;
        if (img_req_valid & img_req_ready) begin
            read_queue[queue_tail % 256] <= img_req_addr;
            queue_tail <= queue_tail + 1;
            if (img_req_write)
                $fdisplay(log, "ERROR port 5 write request");
        end
        img_req_ready <= img_port_ready & (($urandom(seed) % 100) >= read_stall) & (queue_tail - queue_head < 64);
        if ((queue_head != queue_tail) & (($urandom(seed) % 100) >= read_stall)) begin
            img_rdata_valid <= 1'b1;
            img_rdata <= pixel_word(read_queue[queue_head % 256], word_index);
            if (word_index == 7) begin
                word_index <= 0;
                queue_head <= queue_head + 1;
            end else begin
                word_index <= word_index + 1;
            end
        end
    end

    function [31:0] pixel_word(input [20:0] address, input integer word);
        reg [31:0] mix;
        begin
            mix = {address, word[2:0], 8'h00} * 32'h9E3779B1;
            pixel_word = mix ^ (mix >> 15);
        end
    endfunction

    // Drive one frame on a GMII receive interface
    task send_corr(input integer index, input integer cut, input integer error_at);
        integer n;
        begin
            @(posedge corr_rx_clk);
            for (n = 0; n < 8; n = n + 1) begin
                corr_rx_dv   <= 1'b1;
                corr_rx_er   <= 1'b0;
                corr_rx_data <= (n == 7) ? 8'hD5 : 8'h55;
                @(posedge corr_rx_clk);
            end
            for (n = 0; n < corr_length[index] && n != cut; n = n + 1) begin
                corr_rx_data <= corr_bytes[corr_start[index] + n];
                corr_rx_er   <= (n == error_at);
                @(posedge corr_rx_clk);
            end
            corr_rx_dv   <= 1'b0;
            corr_rx_er   <= 1'b0;
            corr_rx_data <= corr_idle;
            for (n = 0; n < 12; n = n + 1)
                @(posedge corr_rx_clk);
        end
    endtask

    task send_host(input integer index, input integer cut);
        integer n;
        begin
            @(posedge host_rx_clk);
            for (n = 0; n < 8; n = n + 1) begin
                host_rx_dv   <= 1'b1;
                host_rx_data <= (n == 7) ? 8'hD5 : 8'h55;
                @(posedge host_rx_clk);
            end
            for (n = 0; n < host_length[index] && n != cut; n = n + 1) begin
                host_rx_data <= host_bytes[host_start[index] + n];
                @(posedge host_rx_clk);
            end
            host_rx_dv   <= 1'b0;
            host_rx_data <= 8'h0D;
            $fdisplay(log, "HOSTRX %0d", $time / 1000);
            for (n = 0; n < 12; n = n + 1)
                @(posedge host_rx_clk);
        end
    endtask

    // Post events from the core
    task post_image(input [31:0] seq, input [47:0] stamp, input [4:0] channel, input [7:0] exponent,
                    input [15:0] flags, input slot);
        begin
            @(posedge core_clk);
            core_image_valid     <= 1'b1;
            core_image_seq       <= seq;
            core_image_timestamp <= stamp;
            core_image_channel   <= channel;
            core_image_exponent  <= exponent;
            core_image_flags     <= flags;
            core_image_slot      <= slot;
            @(posedge core_clk);
            while (~core_image_ready)
                @(posedge core_clk);
            core_image_valid <= 1'b0;
        end
    endtask

    task post_drop(input [31:0] seq, input [47:0] stamp, input [7:0] reason);
        begin
            @(posedge clk);
            core_drop_valid     <= 1'b1;
            core_drop_seq       <= seq;
            core_drop_timestamp <= stamp;
            core_drop_reason    <= reason;
            @(posedge clk);
            while (~core_drop_ready)
                @(posedge clk);
            core_drop_valid <= 1'b0;
            $fdisplay(log, "DROPPED %0d", $time / 1000);
        end
    endtask

    // Post core drops one after another while the script goes on
    integer    burst_count = 0;
    integer    burst_seq = 0;
    reg [47:0] burst_stamp = 0;
    integer    burst_reason = 0;
    task post_drop_burst;
        integer n;
        begin
            for (n = 0; n < burst_count; n = n + 1)
                post_drop(burst_seq + n, burst_stamp, burst_reason);
        end
    endtask

    // Wait until the host transmitter has been quiet for a while
    task wait_quiet(input integer cycles);
        integer quiet;
        begin
            quiet = 0;
            while (quiet < cycles) begin
                @(posedge clk);
                if (host_tx_en | smp_valid | host_rx_dv | corr_rx_dv)
                    quiet = 0;
                else
                    quiet = quiet + 1;
            end
        end
    endtask

    // Script interpreter
    integer script;
    integer code;
    reg [8*16-1:0] command;
    reg [8*256-1:0] path;
    integer a, b, c, d, e, f;
    reg [63:0] wide;
    integer total;

    initial begin
        if (!$value$plusargs("dir=%s", path)) begin
            $display("FAIL: no +dir");
            $finish;
        end
        log = $fopen({path, "/sim.log"}, "w");
        $readmemh({path, "/corr.hex"}, corr_bytes);
        $readmemh({path, "/host.hex"}, host_bytes);
        script = $fopen({path, "/script.txt"}, "r");
        if (script == 0) begin
            $display("FAIL: no script");
            $finish;
        end

        // Release the resets in a staggered order
        #50000;
        @(posedge clk) rst <= 1'b0;
        @(posedge core_clk) core_rst <= 1'b0;
        @(posedge corr_rx_clk) corr_rx_async_reset <= 1'b0;
        @(posedge host_rx_clk) host_rx_async_reset <= 1'b0;
        repeat (200) @(posedge clk);

        while (!$feof(script)) begin
            code = $fscanf(script, "%s", command);
            if (code != 1) begin
                // end of file
            end else if (command == "frame") begin
                code = $fscanf(script, "%s %d %d %d\n", command, a, b, c);
                if (command == "corr") begin
                    corr_start[a] = b;
                    corr_length[a] = c;
                end else begin
                    host_start[a] = b;
                    host_length[a] = c;
                end
            end else if (command == "corr") begin
                code = $fscanf(script, "%d %d %d\n", a, b, c);
                send_corr(a, b, c);
            end else if (command == "host") begin
                code = $fscanf(script, "%d %d\n", a, b);
                send_host(a, b);
            end else if (command == "wait") begin
                code = $fscanf(script, "%d\n", a);
                repeat (a) @(posedge clk);
            end else if (command == "quiet") begin
                code = $fscanf(script, "%d\n", a);
                wait_quiet(a);
            end else if (command == "stall") begin
                code = $fscanf(script, "%d %d\n", a, b);
                stall_percent = a;
                read_stall = b;
            end else if (command == "link") begin
                code = $fscanf(script, "%d\n", a);
                corr_idle = a ? 8'h0D : 8'h00;
                corr_rx_data <= corr_idle;
            end else if (command == "rxclock") begin
                code = $fscanf(script, "%d %d\n", a, b);
                corr_rx_running = a;
                corr_half = b;
                host_half = b;
            end else if (command == "copytime") begin
                code = $fscanf(script, "%d\n", a);
                copy_cycles = a;
            end else if (command == "portready") begin
                code = $fscanf(script, "%d\n", a);
                img_port_ready = a;
            end else if (command == "image") begin
                code = $fscanf(script, "%d %d %d %d %d %d\n", a, wide, c, d, e, f);
                post_image(a, wide, c, d, e, f);
            end else if (command == "drop") begin
                code = $fscanf(script, "%d %d %d\n", a, wide, c);
                post_drop(a, wide, c);
            end else if (command == "dropburst") begin
                code = $fscanf(script, "%d %d %d %d\n", a, b, wide, c);
                burst_count = a;
                burst_seq = b;
                burst_stamp = wide;
                burst_reason = c;
                fork
                    post_drop_burst;
                join_none
            end else if (command == "reset") begin
                code = $fscanf(script, "%s %d\n", command, a);
                $fdisplay(log, "RESET %0s %0d", command, $time / 1000);
                if (command == "sys") begin
                    @(posedge clk) rst <= 1'b1;
                    repeat (a) @(posedge clk);
                    rst <= 1'b0;
                end else if (command == "core") begin
                    @(posedge core_clk) core_rst <= 1'b1;
                    repeat (a) @(posedge core_clk);
                    core_rst <= 1'b0;
                end else if (command == "corr_rx") begin
                    corr_rx_async_reset <= 1'b1;
                    repeat (a) @(posedge corr_rx_clk);
                    corr_rx_async_reset <= 1'b0;
                end else begin
                    host_rx_async_reset <= 1'b1;
                    repeat (a) @(posedge host_rx_clk);
                    host_rx_async_reset <= 1'b0;
                end
            end else if (command == "cutreset") begin
                // Reset one domain in the middle of a host frame, then go on at once
                code = $fscanf(script, "%s %d %d %d\n", command, a, b, c);
                fork
                    send_host(a, -1);
                    begin
                        repeat (b) @(posedge host_rx_clk);
                        $fdisplay(log, "RESET %0s %0d", command, $time / 1000);
                        if (command == "sys") begin
                            @(posedge clk) rst <= 1'b1;
                            repeat (c) @(posedge clk);
                            rst <= 1'b0;
                        end else begin
                            host_rx_async_reset <= 1'b1;
                            repeat (c) @(posedge host_rx_clk);
                            host_rx_async_reset <= 1'b0;
                        end
                    end
                join
            end else if (command == "hold") begin
                code = $fscanf(script, "%d\n", a);
                @(posedge core_clk) core_rst <= a;
                $fdisplay(log, "CORE_RESET %0d %0d", a, $time / 1000);
            end else if (command == "mark") begin
                code = $fscanf(script, "%d\n", a);
                $fdisplay(log, "MARK %0d %0d", a, $time / 1000);
            end else begin
                $display("FAIL: unknown script command %0s", command);
                $finish;
            end
        end
        wait_quiet(3000);
        $fdisplay(log, "END %0d", $time / 1000);
        $fclose(log);
        $finish;
    end

    // Stop a hung run
    initial begin
        #(64'd30000000000);
        $display("FAIL: simulation timeout");
        $fdisplay(log, "TIMEOUT");
        $fclose(log);
        $finish;
    end

endmodule
