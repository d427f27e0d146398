// Ingest smoke testbench
`timescale 1ns / 1ps

module tb_ingest;

    localparam REGION_BLOCKS = 6;

    reg sys_clk  = 1'b0;
    reg core_clk = 1'b0;
    reg sys_rst  = 1'b1;
    reg core_rst = 1'b1;

    localparam real CORE_PERIOD = 12.0;

    always #4.000 sys_clk  = ~sys_clk;
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*48-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // Device under test
    reg         smp_valid = 1'b0;
    wire        smp_ready;
    reg  [1:0]  smp_kind = 2'd0;
    reg  [87:0] smp_data = 88'd0;
    reg         cfg_valid = 1'b0;
    wire        cfg_ready;
    reg  [23:0] cfg_addr = 24'd0;
    reg  [31:0] cfg_data = 32'd0;
    wire        cfg_resp_valid;
    wire [1:0]  cfg_resp_status;
    reg         active_bank = 1'b0;
    wire        applied_bank;
    wire        commit_busy;
    wire        drop_valid;
    wire [31:0] drop_seq;
    wire [7:0]  drop_reason;

    wire        p0_req_valid;
    reg         p0_req_ready = 1'b0;
    wire        p0_req_write;
    wire [20:0] p0_req_addr;
    wire        p0_wdata_valid;
    reg         p0_wdata_ready = 1'b0;
    wire [31:0] p0_wdata;
    reg         p0_wdone = 1'b0;
    reg         p0_port_ready = 1'b1;

    wire        binned_valid;
    reg         binned_ready = 1'b0;
    wire        binned_region;
    wire [31:0] binned_seq;
    reg  [8:0]  dir_addr = 9'd0;
    wire [32:0] dir_data;
    reg  [5:0]  shift_addr = 6'd0;
    wire [3:0]  shift_data;
    reg         region_free_valid = 1'b0;
    reg         region_free_region = 1'b0;

    wire [31:0] count_samples, count_flagged, count_records, count_bursts;
    wire [15:0] count_binned, count_dropped;

    ingest_top #(.REGION_BLOCKS(REGION_BLOCKS)) dut (
        .sys_clk(sys_clk), .sys_rst(sys_rst), .core_clk(core_clk), .core_rst(core_rst),
        .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_kind(smp_kind), .smp_data(smp_data),
        .cfg_valid(cfg_valid), .cfg_ready(cfg_ready), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
        .cfg_resp_valid(cfg_resp_valid), .cfg_resp_ready(1'b1), .cfg_resp_status(cfg_resp_status),
        .active_bank(active_bank), .applied_bank(applied_bank), .commit_busy(commit_busy),
        .drop_valid(drop_valid), .drop_ready(1'b1), .drop_seq(drop_seq), .drop_reason(drop_reason),
        .p0_req_valid(p0_req_valid), .p0_req_ready(p0_req_ready), .p0_req_write(p0_req_write),
        .p0_req_addr(p0_req_addr), .p0_wdata_valid(p0_wdata_valid), .p0_wdata_ready(p0_wdata_ready),
        .p0_wdata(p0_wdata), .p0_wdone(p0_wdone), .p0_port_ready(p0_port_ready),
        .binned_valid(binned_valid), .binned_ready(binned_ready), .binned_region(binned_region),
        .binned_seq(binned_seq), .dir_addr(dir_addr), .dir_data(dir_data),
        .shift_addr(shift_addr), .shift_data(shift_data),
        .region_free_valid(region_free_valid), .region_free_region(region_free_region),
        .count_samples(count_samples), .count_flagged(count_flagged), .count_records(count_records),
        .count_bursts(count_bursts), .count_binned(count_binned), .count_dropped(count_dropped));

    // Port 0 model with random stalls and late completions
    reg  [31:0] sdram [0:16*64*8-1];
    reg  [20:0] burst_address [0:1023];
    reg  [31:0] burst_data [0:8191];
    integer     requests = 0;
    integer     words = 0;
    integer     stored = 0;
    integer     completions = 0;
    integer     k;
    integer     port_down = 0;
    reg         port_kill = 1'b0;
    reg  [31:0] random_state = 32'h1234_5678;
    reg         hold_completions = 1'b0;
    integer     i;

    initial begin
        for (i = 0; i < 16*64*8; i = i + 1)
            sdram[i] = 32'hDEAD_BEEF;
    end

    always @(posedge core_clk) begin
        random_state <= {random_state[30:0], random_state[31] ^ random_state[21] ^ random_state[1] ^ random_state[0]};
        p0_req_ready   <= random_state[3] | random_state[7];
        p0_wdata_ready <= random_state[5] | random_state[11];
        p0_wdone       <= 1'b0;

        // Request and data channels are independent, so store a burst once both have arrived
        if (p0_req_valid & p0_req_ready) begin
            if (~p0_req_write)
                check(0, "port read request");
            burst_address[requests] <= p0_req_addr;
            requests <= requests + 1;
        end
        if (p0_wdata_valid & p0_wdata_ready) begin
            burst_data[words] <= p0_wdata;
            words <= words + 1;
        end
        if ((stored < requests) & (stored * 8 + 8 <= words)) begin
            for (k = 0; k < 8; k = k + 1)
                sdram[{burst_address[stored][11:0], 3'd0} + k] <= burst_data[stored * 8 + k];
            stored <= stored + 1;
        end
        if (~hold_completions & (completions < stored) & random_state[9]) begin
            p0_wdone    <= 1'b1;
            completions <= completions + 1;
        end

        // A core reset flushes the port: it reports not ready and drops what it holds
        if (core_rst | port_kill) begin
            port_down     <= 12;
            p0_port_ready <= 1'b0;
            requests      <= stored;
            words         <= stored * 8;
            completions   <= stored;
            p0_wdone      <= 1'b0;
        end else if (port_down != 0) begin
            port_down <= port_down - 1;
        end else begin
            p0_port_ready <= 1'b1;
        end
    end

    // Collect drop events on the sys side
    reg [39:0] drops [0:15];
    integer    drop_count = 0;

    always @(posedge sys_clk) begin
        if (drop_valid) begin
            $display("  drop event: dump %0d reason %0d", drop_seq, drop_reason);
            if (drop_count < 16)
                drops[drop_count] <= {drop_reason, drop_seq};
            drop_count <= drop_count + 1;
        end
    end

    // Sys-side stimulus
    task cfg_write(input [23:0] address, input [31:0] data, input [1:0] status);
        begin
            @(posedge sys_clk);
            cfg_valid <= 1'b1;
            cfg_addr  <= address;
            cfg_data  <= data;
            @(posedge sys_clk);
            while (~cfg_ready) @(posedge sys_clk);
            cfg_valid <= 1'b0;
            while (~cfg_resp_valid) @(posedge sys_clk);
            if (cfg_resp_status != status)
                $display("  write %06x: status %0d, expected %0d", address, cfg_resp_status, status);
            check(cfg_resp_status == status, "table write status");
        end
    endtask

    task gain(input integer antenna, input integer xx_re, input integer xx_im, input integer yy_re, input integer yy_im);
        begin
            cfg_write(24'h010000 + 4 * (antenna * 4 + 0), xx_re, 2'd0);
            cfg_write(24'h010000 + 4 * (antenna * 4 + 1), xx_im, 2'd0);
            cfg_write(24'h010000 + 4 * (antenna * 4 + 2), yy_re, 2'd0);
            cfg_write(24'h010000 + 4 * (antenna * 4 + 3), yy_im, 2'd0);
        end
    endtask

    task position(input integer antenna, input integer x, input integer y);
        begin
            cfg_write(24'h014000 + 4 * (antenna * 2 + 0), x, 2'd0);
            cfg_write(24'h014000 + 4 * (antenna * 2 + 1), y, 2'd0);
        end
    endtask

    // Count every answer of the write port
    integer answers = 0;

    always @(posedge sys_clk)
        if (cfg_resp_valid)
            answers <= answers + 1;

    // Hand a write to the port and leave its answer
    task cfg_push(input [23:0] address, input [31:0] data);
        begin
            @(posedge sys_clk);
            cfg_valid <= 1'b1;
            cfg_addr  <= address;
            cfg_data  <= data;
            @(posedge sys_clk);
            while (~cfg_ready) @(posedge sys_clk);
            cfg_valid <= 1'b0;
        end
    endtask

    // Write one gain word into bank 1, whose row must hold it by the time of the answer.
    // A stale report of an earlier write would answer before the core has taken this one.
    reg [71:0] gain_row;

    task gain_bank1(input [8:0] antenna, input [1:0] field, input [17:0] value);
        begin
            cfg_write(24'h010000 + 4 * (antenna * 4 + field), {14'd0, value}, 2'd0);
            gain_row = dut.u_tables.u_gain_p.memory[{1'b1, antenna}];
            if (gain_row[18 * field +: 18] !== value)
                $display("  gain %0d.%0d: row holds %05x at the answer, expected %05x",
                         antenna, field, gain_row[18 * field +: 18], value);
            check(gain_row[18 * field +: 18] === value, "row written before the answer");
        end
    endtask

    // Hold sys_rst for 18 sys_clk cycles, as the RESET register does, and return the
    // bridge's active bank to 0 with it
    task sys_reset_pulse;
        begin
            @(posedge sys_clk);
            sys_rst     <= 1'b1;
            active_bank <= 1'b0;
            repeat (18) @(posedge sys_clk);
            sys_rst <= 1'b0;
        end
    endtask

    task send(input [1:0] kind, input [87:0] data);
        begin
            @(posedge sys_clk);
            smp_valid <= 1'b1;
            smp_kind  <= kind;
            smp_data  <= data;
            @(posedge sys_clk);
            while (~smp_ready) @(posedge sys_clk);
            smp_valid <= 1'b0;
        end
    endtask

    task sample(input [8:0] p, input [8:0] q, input [4:0] channel,
                input [15:0] xx_re, input [15:0] xx_im, input [15:0] yy_re, input [15:0] yy_im);
        send(2'd0, {p, q, channel, 1'b0, xx_re, xx_im, yy_re, yy_im});
    endtask

    // Start beat: bank in bit 80, timestamp in 79:32, sequence number in 31:0
    task dump_start_on(input [31:0] seq, input bank);
        send(2'd1, {7'd0, bank, 16'hCA57, seq, seq});
    endtask

    task dump_start(input [31:0] seq);
        dump_start_on(seq, active_bank);
    endtask

    task dump_complete(input [31:0] seq);
        send(2'd2, {56'd0, seq});
    endtask

    task dump_abort(input [31:0] seq, input [7:0] reason);
        send(2'd3, {48'd0, reason, seq});
    endtask

    // Core-side checks
    task directory(input [8:0] address, input [17:0] count, input [14:0] head);
        begin
            @(posedge core_clk);
            dir_addr <= address;
            @(posedge core_clk);
            @(negedge core_clk);
            if (dir_data !== {count, head})
                $display("  directory %0d: count %0d head %0d, expected %0d %0d",
                         address, dir_data[32:15], dir_data[14:0], count, head);
            check(dir_data === {count, head}, "directory entry");
        end
    endtask

    function [31:0] word(input integer block, input integer index);
        word = sdram[block * 512 + index];
    endfunction

    task record(input integer block, input integer index, input [31:0] word0, input [31:0] word1);
        begin
            if (word(block, 2 * index) !== word0 || word(block, 2 * index + 1) !== word1)
                $display("  block %0d record %0d: %08x %08x, expected %08x %08x", block, index,
                         word(block, 2 * index), word(block, 2 * index + 1), word0, word1);
            check(word(block, 2 * index) === word0 && word(block, 2 * index + 1) === word1, "record");
        end
    endtask

    task wait_binned(input [31:0] seq, input region);
        integer timeout;
        begin
            timeout = 0;
            while (~binned_valid && timeout < 20000) begin
                @(posedge core_clk);
                timeout = timeout + 1;
            end
            check(binned_valid && binned_seq == seq && binned_region == region, "hand-off");
        end
    endtask

    task accept_binned;
        begin
            @(posedge core_clk);
            binned_ready <= 1'b1;
            @(posedge core_clk);
            binned_ready <= 1'b0;
        end
    endtask

    task free_region(input region);
        begin
            @(posedge core_clk);
            region_free_valid  <= 1'b1;
            region_free_region <= region;
            @(posedge core_clk);
            region_free_valid <= 1'b0;
        end
    endtask

    task settle(input integer cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    localparam [31:0] S1_WORD0 = 32'h0160fd80, S1_WORD1 = 32'hff8304a4;
    localparam [31:0] S2_WORD0 = 32'hfc900640, S2_WORD1 = 32'h4fff9001;
    localparam [31:0] S7_WORD0 = 32'h08800000, S7_WORD1 = 32'h00020009;
    localparam [31:0] S8_WORD0 = 32'h00000000, S8_WORD1 = 32'h7fff7fff;
    localparam [31:0] S9_WORD0 = 32'hf7800000, S9_WORD1 = 32'h00020009;

    localparam STORM_DUMPS = 300;

    integer n;
    integer flagged_before;
    integer drops_before;
    integer storm_cycles;
    real    storm_start;
    integer mismatches;
    integer drops_checked;
    integer records_before;
    integer offset;
    integer answers_after;

    initial begin
        $display("ingest smoke: reset");
        repeat (4) @(posedge core_clk);
        sys_rst <= 1'b0;
        core_rst <= 1'b0;
        settle(20);

        $display("ingest smoke: table writes to bank 1");
        gain(0, 32768, 0, 32768, 0);
        gain(1, 16384, 16384, 32768, -8192);
        gain(2, 32768, 0, 32768, 0);
        gain(4, 32768, 0, 32768, 0);
        gain(5, 131071, 131071, 131071, 131071);
        position(1, 2560, -1408);
        position(2, -25600, 768);
        position(4, 0, 34 * 256);
        cfg_write(24'h015000, 16384, 2'd0);
        cfg_write(24'h015004, 40960, 2'd0);
        cfg_write(24'h01500C, 98304, 2'd0);
        cfg_write(24'h015100, 2, 2'd0);
        cfg_write(24'h015114, 13, 2'd0);
        cfg_write(24'h01517C, 15, 2'd0);
        cfg_write(24'h015280, 32'h0000_0004, 2'd0);
        cfg_write(24'h015200, 32'h0000_0008, 2'd0);
        cfg_write(24'h015300, 0, 2'd3);
        cfg_write(24'h010002, 0, 2'd3);

        // Antennas 256 to 263 take the rows above 255 of every table
        $display("ingest smoke: table writes above antenna 255");
        gain(258, 16384, 16384, 32768, -8192);
        position(258, 2560, -1408);
        gain(259, 32768, 0, 32768, 0);
        gain(263, 32768, 0, 32768, 0);
        position(263, -256, 256);
        cfg_write(24'h015220, 32'hFFFF_FF80, 2'd0);
        cfg_write(24'h011080, 0, 2'd3);
        cfg_write(24'h013FFC, 0, 2'd3);
        cfg_write(24'h014840, 0, 2'd3);
        cfg_write(24'h014FFC, 0, 2'd3);
        cfg_write(24'h015224, 0, 2'd3);
        cfg_write(24'h01527C, 0, 2'd3);
        check(applied_bank == 1'b0 && commit_busy == 1'b0, "bank before commit");

        $display("ingest smoke: commit, writes refused until the swap");
        @(posedge sys_clk);
        active_bank <= 1'b1;
        @(posedge sys_clk);
        check(commit_busy == 1'b1, "busy after commit");
        cfg_write(24'h010000, 0, 2'd1);

        $display("ingest smoke: dump 5");
        dump_start(5);
        n = 0;
        while (commit_busy && n < 4000) begin
            @(posedge sys_clk);
            n = n + 1;
        end
        check(commit_busy == 1'b0 && applied_bank == 1'b1, "swap and copy finished");

        sample(0, 1, 0, 1000, -2000, 3000, 500);
        sample(1, 0, 1, -32767, 32767, -32767, 32767);
        sample(0, 1, 2, 1000, -2000, 3000, 500);
        sample(0, 3, 0, 1000, -2000, 3000, 500);
        sample(0, 1, 0, -32768, -2000, 3000, 500);
        sample(0, 2, 3, 100, 100, 100, 100);
        sample(5, 5, 1, 32767, 32767, 32767, 32767);
        sample(4, 0, 0, 7, -9, 11, 13);
        for (n = 0; n < 301; n = n + 1)
            sample(0, 1, 0, 1000, -2000, 3000, 500);
        sample(0, 4, 0, 7, -9, 11, 13);

        // The directory must not be handed over while a burst is still uncompleted
        hold_completions <= 1'b1;
        dump_complete(5);
        settle(3000);
        check(binned_valid == 1'b0, "hand-off waits for completions");
        check(count_flagged == 4 && count_samples == 310, "sample and flag counts");
        hold_completions <= 1'b0;
        wait_binned(5, 1'b0);

        $display("ingest smoke: directory and chains of dump 5");
        directory(9'd3, 18'd304, 15'd0);
        directory(9'd11, 18'd2, 15'd1);
        directory(9'd4, 18'd1, 15'd2);
        directory(9'd2, 18'd1, 15'd4);
        directory(9'd0, 18'd0, 15'd0);
        directory(9'd27, 18'd0, 15'd0);
        directory(9'd19, 18'd0, 15'd0);

        record(0, 0, S1_WORD0, S1_WORD1);
        record(0, 1, S7_WORD0, S7_WORD1);
        mismatches = 0;
        for (n = 2; n < 255; n = n + 1)
            if (word(0, 2 * n) !== S1_WORD0 || word(0, 2 * n + 1) !== S1_WORD1)
                mismatches = mismatches + 1;
        for (n = 0; n < 48; n = n + 1)
            if (word(3, 2 * n) !== S1_WORD0 || word(3, 2 * n + 1) !== S1_WORD1)
                mismatches = mismatches + 1;
        check(mismatches == 0, "repeated records");
        check(word(0, 510) == 32'd3 && word(0, 511) == 32'd0, "link words");
        record(3, 48, S9_WORD0, S9_WORD1);
        check(word(3, 98) == 0 && word(3, 99) == 0 && word(3, 102) == 0 && word(3, 103) == 0, "padding");
        record(1, 0, S2_WORD0, S2_WORD1);
        record(1, 1, S8_WORD0, S8_WORD1);
        check(word(1, 4) == 0 && word(1, 7) == 0, "padding of a two-record burst");
        record(2, 0, S7_WORD0, S7_WORD1);
        record(4, 0, S9_WORD0, S9_WORD1);
        check(word(3, 104) === 32'hDEAD_BEEF, "nothing written past the flush");
        check(requests == completions && requests == 64 + 13 + 1 + 1 + 1, "burst count");

        accept_binned;
        @(posedge core_clk);
        shift_addr <= 6'd0;
        @(posedge core_clk);
        @(negedge core_clk);
        check(shift_data == 4'd2, "shift of channel 0");
        @(posedge core_clk);
        shift_addr <= 6'd5;
        @(posedge core_clk);
        @(negedge core_clk);
        check(shift_data == 4'd13, "shift of channel 5");
        @(posedge core_clk);
        shift_addr <= 6'd31;
        @(posedge core_clk);
        @(negedge core_clk);
        check(shift_data == 4'd15, "shift of channel 31");

        $display("ingest smoke: aborts, incomplete dumps and overrun");
        dump_start(6);
        sample(0, 1, 0, 1000, -2000, 3000, 500);
        dump_abort(6, 8'd2);
        dump_start(7);
        dump_start(8);
        dump_complete(8);
        wait_binned(8, 1'b1);
        dump_start(9);
        sample(0, 1, 0, 1000, -2000, 3000, 500);
        dump_complete(9);
        settle(200);
        free_region(1'b0);
        accept_binned;
        directory(9'd259, 18'd0, 15'd0);
        free_region(1'b1);

        $display("ingest smoke: staging space exhausted");
        dump_start(10);
        for (n = 4; n < 12; n = n + 1)
            sample(0, 1, n[4:0], 50, 60, 70, 80);
        dump_complete(10);
        settle(200);
        check(binned_valid == 1'b0, "no hand-off of a dropped dump");

        $display("ingest smoke: core reset keeps the active bank");
        @(posedge core_clk);
        core_rst <= 1'b1;
        settle(4);
        core_rst <= 1'b0;
        settle(20);
        check(applied_bank == 1'b1 && commit_busy == 1'b0, "bank after core reset");
        dump_start(11);
        sample(0, 1, 0, 1000, -2000, 3000, 500);
        dump_complete(11);
        wait_binned(11, 1'b0);
        directory(9'd3, 18'd1, 15'd0);
        record(0, 0, S1_WORD0, S1_WORD1);

        // A second commit must keep every row that the first one made active
        $display("ingest smoke: second commit after a mask change");
        accept_binned;
        free_region(1'b0);
        cfg_write(24'h015200, 32'h0000_0000, 2'd0);
        @(posedge sys_clk);
        active_bank <= 1'b0;
        dump_start_on(12, 1'b0);
        sample(0, 1, 0, 1000, -2000, 3000, 500);
        sample(0, 3, 0, 1000, -2000, 3000, 500);
        dump_complete(12);
        wait_binned(12, 1'b0);
        check(applied_bank == 1'b0 && commit_busy == 1'b0, "second swap finished");
        directory(9'd3, 18'd2, 15'd0);
        record(0, 0, S1_WORD0, S1_WORD1);
        record(0, 1, 32'h0000_0000, 32'h0000_0000);

        // Reset the core in the middle of a dump while the stream keeps sending
        $display("ingest smoke: core reset in mid-dump");
        dump_start(13);
        fork
            begin
                for (n = 0; n < 40; n = n + 1)
                    sample(0, 1, 0, 1000, -2000, 3000, 500);
                dump_complete(13);
            end
            begin
                settle(30);
                core_rst <= 1'b1;
                settle(3);
                core_rst <= 1'b0;
            end
        join
        dump_start(14);
        sample(0, 1, 0, 1000, -2000, 3000, 500);
        dump_complete(14);
        wait_binned(14, 1'b0);
        directory(9'd3, 18'd1, 15'd0);
        record(0, 0, S1_WORD0, S1_WORD1);

        // Lose the port while a dump is filling, as a sys reset of the controller does
        $display("ingest smoke: port reset in mid-dump");
        accept_binned;
        free_region(1'b0);
        records_before = count_records;
        dump_start(15);
        for (n = 0; n < 10; n = n + 1)
            sample(0, 1, 0, 1000, -2000, 3000, 500);
        n = 0;
        while (count_records != records_before + 10 && n < 2000) begin
            @(posedge core_clk);
            n = n + 1;
        end
        port_kill <= 1'b1;
        settle(40);
        port_kill <= 1'b0;
        dump_complete(15);
        dump_start(16);
        sample(0, 1, 0, 1000, -2000, 3000, 500);
        dump_complete(16);
        wait_binned(16, 1'b0);
        directory(9'd3, 18'd1, 15'd0);
        record(0, 0, S1_WORD0, S1_WORD1);

        // Take the bank from the start beat, not from the bank input, which
        // here follows the beat one cycle after it is accepted
        $display("ingest smoke: start beat names bank 1 ahead of the bank input");
        accept_binned;
        free_region(1'b0);
        cfg_write(24'h015200, 32'h0000_0008, 2'd0);
        check(applied_bank == 1'b0 && commit_busy == 1'b0, "bank before dump 17");
        dump_start_on(17, 1'b1);
        active_bank <= 1'b1;
        n = 0;
        while (applied_bank != 1'b1 && n < 4000) begin
            @(posedge sys_clk);
            n = n + 1;
        end
        check(applied_bank == 1'b1, "bank of the start beat applied");
        sample(0, 1, 0, 1000, -2000, 3000, 500);
        sample(0, 3, 0, 1000, -2000, 3000, 500);
        dump_complete(17);
        wait_binned(17, 1'b0);
        check(commit_busy == 1'b0, "no commit left pending");
        directory(9'd3, 18'd1, 15'd0);
        record(0, 0, S1_WORD0, S1_WORD1);

        settle(50);
        drops_checked = (drop_count == 6) && drops[5] == {8'd4, 32'd15} &&
            drops[0] == {8'd2, 32'd6} && drops[1] == {8'd1, 32'd7} &&
            drops[2] == {8'd5, 32'd9} && drops[3] == {8'd6, 32'd10} &&
            drops[4] == {8'd8, 32'd13};
        check(drops_checked, "drop events");

        // Antenna 259 has the calibration of antenna 0 and 258 that of antenna 1, while
        // antennas 3 and 2 differ, so a lost index bit changes the record
        $display("ingest smoke: antennas above 255");
        accept_binned;
        free_region(1'b0);
        flagged_before = count_flagged;
        dump_start(18);
        sample(259, 258, 0, 1000, -2000, 3000, 500);
        sample(0, 263, 0, 1000, -2000, 3000, 500);
        sample(263, 259, 0, 1000, -2000, 3000, 500);
        sample(0, 7, 0, 1000, -2000, 3000, 500);
        dump_complete(18);
        wait_binned(18, 1'b0);
        check(count_flagged == flagged_before + 2, "antenna 263 flagged by mask word 8");
        directory(9'd3, 18'd2, 15'd0);
        record(0, 0, S1_WORD0, S1_WORD1);
        record(0, 1, 32'h0000_0000, 32'h0000_0000);

        // Abort dumps after a few samples each. Every one must leave its bins behind
        // without a sweep, and every sixteenth start runs the clearing sweep.
        $display("ingest smoke: %0d aborted dumps in a row", STORM_DUMPS);
        accept_binned;
        free_region(1'b0);
        drops_before = drop_count;
        records_before = count_records;
        storm_start = $realtime;
        for (n = 0; n < STORM_DUMPS; n = n + 1) begin
            dump_start(1000 + n);
            sample(0, 1, 0, 1000, -2000, 3000, 500);
            sample(0, 1, 0, 1000, -2000, 3000, 500);
            sample(0, 1, 1, -32767, 32767, -32767, 32767);
            dump_abort(1000 + n, 8'd1);
        end
        n = 0;
        while (drop_count != drops_before + STORM_DUMPS && n < 100000) begin
            @(posedge core_clk);
            n = n + 1;
        end
        storm_cycles = ($realtime - storm_start) / CORE_PERIOD;
        $display("ingest smoke: %0d aborted dumps in %0d core cycles, %0d cycles each",
                 STORM_DUMPS, storm_cycles, storm_cycles / STORM_DUMPS);
        check(drop_count == drops_before + STORM_DUMPS, "every aborted dump reported");
        check(count_records == records_before + 3 * STORM_DUMPS, "records of the aborted dumps binned");
        check(storm_cycles / STORM_DUMPS <= 40, "aborted dump cost");
        dump_start(2000);
        sample(0, 1, 0, 1000, -2000, 3000, 500);
        dump_complete(2000);
        wait_binned(2000, 1'b0);
        directory(9'd3, 18'd1, 15'd0);
        directory(9'd27, 18'd0, 15'd0);
        directory(9'd11, 18'd0, 15'd0);
        record(0, 0, S1_WORD0, S1_WORD1);

        // Swap to bank 0, then commit bank 1 and start a copy of it into bank 0
        $display("ingest smoke: sys_clk reset inside a bank copy");
        accept_binned;
        free_region(1'b0);
        @(posedge sys_clk);
        active_bank <= 1'b0;
        dump_start_on(2001, 1'b0);
        dump_abort(2001, 8'd1);
        n = 0;
        while ((applied_bank != 1'b0 || dut.u_tables.state != 3'd0) && n < 4000) begin
            @(posedge sys_clk);
            n = n + 1;
        end
        check(applied_bank == 1'b0 && commit_busy == 1'b0, "swap to bank 0 before the copy");
        @(posedge sys_clk);
        active_bank <= 1'b1;
        dump_start_on(2002, 1'b1);

        // Reset 40 rows into the copy of 264, so that the reset ends long before the copy does
        @(negedge core_clk);
        while (~(dut.u_tables.loop_copy && dut.u_tables.state == 3'd1 && dut.u_tables.loop_index == 9'd40))
            @(negedge core_clk);
        sys_reset_pulse;
        check(dut.u_tables.loop_copy && dut.u_tables.state == 3'd1, "copy still running after the reset");
        n = 0;
        while (dut.u_tables.state != 3'd0 && n < 1000) begin
            @(posedge core_clk);
            n = n + 1;
        end
        settle(40);
        if (applied_bank != 1'b0 || commit_busy != 1'b0)
            $display("  applied bank %0d and commit busy %0d after the copy", applied_bank, commit_busy);
        check(applied_bank == 1'b0 && commit_busy == 1'b0, "no swap report of a copy that a reset met");
        dump_abort(2002, 8'd4);

        // Write every double-banked table of bank 1, then start a dump on bank 0
        gain_bank1(9'd6, 2'd0, 18'h0_1234);
        gain_bank1(9'd6, 2'd3, 18'h3_4321);
        cfg_write(24'h014000 + 4 * (6 * 2 + 1), 32'h0000_0500, 2'd0);
        cfg_write(24'h015000 + 4 * 7, 32'h0000_6000, 2'd0);
        cfg_write(24'h015100 + 4 * 7, 32'h0000_0003, 2'd0);
        cfg_write(24'h015200, 32'h0000_0040, 2'd0);
        cfg_write(24'h015280, 32'h0000_0080, 2'd0);
        check(applied_bank == 1'b0 && commit_busy == 1'b0, "bank 0 active after the writes");
        dump_start_on(2003, 1'b0);
        dump_abort(2003, 8'd1);
        settle(400);
        gain_row = dut.u_tables.u_gain_p.memory[{1'b1, 9'd6}];
        check(gain_row[17:0] === 18'h0_1234 && gain_row[71:54] === 18'h3_4321, "bank 1 kept until its commit");
        check(dut.u_tables.scale[{1'b1, 5'd7}] === 18'h0_6000 && dut.u_tables.shift[{1'b1, 5'd7}] === 4'd3
              && dut.u_tables.channel_mask[1] === 32'h0000_0080, "bank 1 channel tables kept");

        // Reset from the cycle that the core takes a gain write until its report has crossed
        $display("ingest smoke: sys_clk reset after the core takes a table write");
        for (offset = 0; offset < 12; offset = offset + 1) begin
            cfg_push(24'h010000 + 4 * (8 * 4 + 1), 32'h100 + offset);
            @(negedge core_clk);
            while (~(dut.core_op_valid & dut.core_op_ready))
                @(negedge core_clk);
            @(posedge core_clk);
            repeat (offset) @(posedge core_clk);
            $strobe("  reset %0d core cycles after the take, tables in state %0d", offset, dut.u_tables.state);
            sys_reset_pulse;
            answers_after = answers;
            settle(20);
            gain_bank1(9'd9, 2'd0, 18'h1000 + 16 * offset);
            gain_bank1(9'd10, 2'd1, 18'h2000 + 16 * offset);
            gain_bank1(9'd9, 2'd2, 18'h3000 + 16 * offset);
            settle(200);
            if (answers != answers_after + 3)
                $display("  reset %0d core cycles after the take: %0d answers to 3 writes", offset,
                         answers - answers_after);
            check(answers == answers_after + 3, "one answer for every write");
        end

        $display("ingest smoke: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("ingest smoke: timeout");
        $display("ingest smoke: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
