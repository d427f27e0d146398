// Binner burst queue testbench
`timescale 1ns / 1ps

module tb_binner_queue;

    parameter QUEUE_LOG2    = 2;
    parameter REGION_BLOCKS = 512;
    parameter SEED          = 7;

    localparam WDONE_LATENCY = 20;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    integer seed = SEED;
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task check(input condition, input [8*64-1:0] name);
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
    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [1:0]  in_kind = 2'd0;
    reg  [63:0] in_record = 64'd0;
    reg  [4:0]  in_channel = 5'd0;
    reg  [2:0]  in_band_low = 3'd0;
    reg  [2:0]  in_band_high = 3'd0;
    wire        snapshot_pop;

    wire        p0_req_valid;
    reg         p0_req_ready = 1'b0;
    wire        p0_req_write;
    wire [20:0] p0_req_addr;
    wire        p0_wdata_valid;
    reg         p0_wdata_ready = 1'b1;
    wire [31:0] p0_wdata;
    reg         p0_wdone = 1'b0;
    reg         p0_port_ready = 1'b1;

    wire        binned_valid;
    reg         binned_ready = 1'b0;
    wire        binned_region;
    wire [31:0] binned_seq;
    wire [1:0]  binned_regions;
    wire [1:0]  held_regions;
    wire [63:0] held_seqs;
    reg  [8:0]  dir_addr = 9'd0;
    wire [32:0] dir_data;
    wire [3:0]  shift_data;
    reg         region_free_valid = 1'b0;
    reg         region_free_region = 1'b0;

    wire        drop_valid;
    wire [31:0] drop_seq;
    wire [7:0]  drop_reason;
    wire [31:0] count_records;
    wire [31:0] count_bursts;
    wire [15:0] count_binned;
    wire [15:0] count_dropped;

    ingest_binner #(.REGION_BLOCKS(REGION_BLOCKS), .QUEUE_LOG2(QUEUE_LOG2)) dut (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_ready(in_ready), .in_kind(in_kind), .in_record(in_record),
        .in_channel(in_channel), .in_band_low(in_band_low), .in_band_high(in_band_high),
        .snapshot_present(1'b1), .snapshot_data(128'd0), .snapshot_pop(snapshot_pop),
        .p0_req_valid(p0_req_valid), .p0_req_ready(p0_req_ready), .p0_req_write(p0_req_write),
        .p0_req_addr(p0_req_addr), .p0_wdata_valid(p0_wdata_valid), .p0_wdata_ready(p0_wdata_ready),
        .p0_wdata(p0_wdata), .p0_wdone(p0_wdone), .p0_port_ready(p0_port_ready),
        .binned_valid(binned_valid), .binned_ready(binned_ready), .binned_region(binned_region),
        .binned_seq(binned_seq), .binned_regions(binned_regions), .held_regions(held_regions),
        .held_seqs(held_seqs), .dir_addr(dir_addr), .dir_data(dir_data),
        .shift_addr(6'd0), .shift_data(shift_data),
        .region_free_valid(region_free_valid), .region_free_region(region_free_region),
        .drop_valid(drop_valid), .drop_ready(1'b1), .drop_seq(drop_seq), .drop_reason(drop_reason),
        .count_records(count_records), .count_bursts(count_bursts),
        .count_binned(count_binned), .count_dropped(count_dropped));

    // Staging memory behind port 0, in 32-bit words
    reg [31:0] memory [0:(1 << 19) - 1];

    // Port 0 model
    // A request is taken at most once every accept_gap cycles, and never while blocked. The
    // burst is written once its request and eight words have arrived, and wdone follows in order.
    integer accept_gap = 1;
    reg     port_blocked = 1'b0;
    integer next_accept = 0;
    reg [20:0] request_address [0:63];
    integer request_head = 0, request_tail = 0;
    reg [31:0] word_fifo [0:511];
    integer word_head = 0, word_tail = 0;
    integer wdone_due [0:63];
    integer wdone_head = 0, wdone_tail = 0;
    integer bursts_written = 0;

    // Port reset bookkeeping and the records that must not reach SDRAM after it
    reg        watch_stale = 1'b0;
    reg [7:0]  stale_tag = 8'd0;
    integer    stale_writes = 0;

    integer word;
    reg [20:0] address;
    reg        stale;

    always @(posedge clk) begin
        p0_wdone <= 1'b0;
        if (!p0_port_ready) begin
            request_head = request_tail;
            word_head = word_tail;
            wdone_head = wdone_tail;
            p0_req_ready <= 1'b0;
        end else begin
            if (p0_req_valid && p0_req_ready) begin
                request_address[request_tail % 64] = p0_req_addr;
                request_tail = request_tail + 1;
                next_accept = cycle + accept_gap;
            end
            if (p0_wdata_valid && p0_wdata_ready) begin
                word_fifo[word_tail % 512] = p0_wdata;
                word_tail = word_tail + 1;
            end

            // Write a burst once it is whole
            if (request_head != request_tail && word_tail - word_head >= 8) begin
                address = request_address[request_head % 64];
                request_head = request_head + 1;
                stale = 1'b0;
                for (word = 0; word < 8; word = word + 1) begin
                    memory[{address[15:0], 3'd0} + word] = word_fifo[(word_head + word) % 512];
                    stale = stale | (word[0] && watch_stale && word_fifo[(word_head + word) % 512][31:24] == stale_tag);
                end
                if (stale) begin
                    stale_writes = stale_writes + 1;
                    $display("FAIL burst of a dump lost at the port reset written at %0t, address 0x%06x", $time, address);
                end
                word_head = word_head + 8;
                wdone_due[wdone_tail % 64] = cycle + WDONE_LATENCY;
                wdone_tail = wdone_tail + 1;
                bursts_written = bursts_written + 1;
            end

            // Return wdone in order
            if (wdone_head != wdone_tail && cycle >= wdone_due[wdone_head % 64]) begin
                p0_wdone <= 1'b1;
                wdone_head = wdone_head + 1;
            end

            p0_req_ready <= !port_blocked && cycle + 1 >= next_accept;
        end
    end

    // Sent records, each with its bin, in the order the binner must keep
    localparam MAX_RECORDS = 16384;
    reg [63:0] sent_record [0:MAX_RECORDS - 1];
    reg [7:0]  sent_bin    [0:MAX_RECORDS - 1];
    integer    sent_count = 0;

    // Pipeline stall on a full queue
    integer stall_cycles = 0;
    integer full_cycles = 0;

    always @(posedge clk) begin
        if (dut.queue_full)
            full_cycles <= full_cycles + 1;
        if (in_valid && !in_ready && in_kind == 2'd0 && dut.queue_full)
            stall_cycles <= stall_cycles + 1;
    end

    // Drop events
    reg [31:0] last_drop_seq = 32'd0;
    reg [7:0]  last_drop_reason = 8'd0;
    integer    drops = 0;

    always @(posedge clk)
        if (drop_valid) begin
            drops = drops + 1;
            last_drop_seq = drop_seq;
            last_drop_reason = drop_reason;
            $display("binner queue: drop of dump %0d, reason %0d", drop_seq, drop_reason);
        end

    // Present one beat at a negative edge and hold it until the binner takes it
    task put(input [1:0] kind, input [63:0] record, input [4:0] channel, input [2:0] low, input [2:0] high);
        begin
            in_valid = 1'b1;
            in_kind = kind;
            in_record = record;
            in_channel = channel;
            in_band_low = low;
            in_band_high = high;
            #1;
            while (!in_ready) begin
                @(negedge clk);
                #1;
            end
            @(negedge clk);
            in_valid = 1'b0;
        end
    endtask

    task start_dump(input [31:0] seq);
        put(2'd1, {32'd0, seq}, 5'd0, 3'd0, 3'd0);
    endtask

    task complete_dump(input [31:0] seq);
        put(2'd2, {32'd0, seq}, 5'd0, 3'd0, 3'd0);
    endtask

    // Send samples with records tagged by dump. With focus set, the channels and bands are
    // narrowed to eight bins, so the bins grow past one block.
    task send_samples(input [7:0] tag, input integer count, input integer focus, input integer log);
        integer n;
        reg [4:0] channel;
        reg [2:0] low, high;
        reg [63:0] record;
        begin
            for (n = 0; n < count; n = n + 1) begin
                channel = focus ? ($random(seed) & 3) : $random(seed);
                low = focus ? ($random(seed) & 1) : $random(seed);
                high = ($random(seed) & 1) ? low : low + 1'b1;
                record = {tag, n[23:0], $random(seed)};
                if (log) begin
                    sent_record[sent_count] = record;
                    sent_bin[sent_count] = {channel, low};
                    sent_count = sent_count + 1;
                    if (high != low) begin
                        sent_record[sent_count] = record;
                        sent_bin[sent_count] = {channel, high};
                        sent_count = sent_count + 1;
                    end
                end
                put(2'd0, record, channel, low, high);
            end
        end
    endtask

    // Take the binned dump as the scheduler would and compare every bin with the records sent
    integer bin, index, found, mismatches, bin_records;
    integer block;
    reg [32:0] entry;
    reg [63:0] stored;

    task take_and_check(input [31:0] seq, input integer timeout);
        integer waited;
        reg region;
        begin
            waited = 0;
            while (!binned_valid && waited < timeout) begin
                @(negedge clk);
                waited = waited + 1;
            end
            check(binned_valid, "dump offered to the scheduler");
            check(binned_seq == seq, "offered dump has the right sequence number");
            region = binned_region;
            check(wdone_head == wdone_tail, "every burst completed before the offer");
            binned_ready = 1'b1;
            @(negedge clk);
            binned_ready = 1'b0;

            mismatches = 0;
            bin_records = 0;
            for (bin = 0; bin < 256; bin = bin + 1) begin
                dir_addr = {region, bin[7:0]};
                @(negedge clk);
                @(negedge clk);
                entry = dir_data;
                found = 0;
                block = entry[14:0];
                for (index = 0; index < sent_count; index = index + 1)
                    if (sent_bin[index] == bin) begin
                        if (found > 0 && found % 255 == 0)
                            block = memory[{block[9:0], 9'd510}];
                        stored = {memory[{block[9:0], 9'd0} + 2 * (found % 255) + 1],
                                  memory[{block[9:0], 9'd0} + 2 * (found % 255)]};
                        if (stored !== sent_record[index]) begin
                            if (mismatches < 8)
                                $display("FAIL bin %0d record %0d reads %016x, sent %016x", bin, found, stored,
                                         sent_record[index]);
                            mismatches = mismatches + 1;
                        end
                        found = found + 1;
                    end
                if (entry[32:15] != found) begin
                    if (mismatches < 8)
                        $display("FAIL bin %0d directory count %0d, sent %0d", bin, entry[32:15], found);
                    mismatches = mismatches + 1;
                end
                bin_records = bin_records + found;
            end
            check(mismatches == 0, "every record in its bin, in order, none lost or repeated");
            $display("binner queue: dump %0d binned in region %0d, %0d records in 256 bins, %0d mismatches",
                     seq, region, bin_records, mismatches);

            region_free_valid = 1'b1;
            region_free_region = region;
            @(negedge clk);
            region_free_valid = 1'b0;
            sent_count = 0;
        end
    endtask

    integer records_before, drops_before;

    initial begin
        repeat (8) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        $display("binner queue: %0d entries", 1 << QUEUE_LOG2);

        // Full queue
        // Port 0 takes a burst every 40 cycles while samples arrive every cycle, so the
        // queue fills and the bin pipeline must stall without losing a record.
        $display("binner queue: full-queue stall, dump 1");
        accept_gap = 40;
        start_dump(32'd1);
        records_before = count_records;
        send_samples(8'hd1, 1500, 1, 1);
        send_samples(8'hd1, 1500, 0, 1);
        complete_dump(32'd1);
        check(count_records - records_before == sent_count, "record count matches the records sent");
        take_and_check(32'd1, 400000);
        $display("binner queue: queue full for %0d cycles, a sample held by the full queue for %0d cycles",
                 full_cycles, stall_cycles);
        check(stall_cycles > 100, "bin pipeline stalled on the full queue");

        // Port reset with bursts queued
        // Port 0 is blocked, so the queue fills and a burst is loaded at the head. The port
        // then resets, and no burst of dump 2 may reach SDRAM after it.
        $display("binner queue: port reset with the queue full, dumps 2 and 3");
        accept_gap = 1;
        port_blocked = 1'b1;
        drops_before = drops;
        start_dump(32'd2);
        fork
            send_samples(8'hd2, 200, 1, 0);
            begin
                while (!dut.queue_full) @(negedge clk);
                repeat (20) @(negedge clk);
                check(p0_req_valid, "head burst waits at the port");
                p0_port_ready = 1'b0;
                watch_stale = 1'b1;
                stale_tag = 8'hd2;
                $display("binner queue: port reset at %0t with the queue full", $time);
                repeat (16) @(negedge clk);
                port_blocked = 1'b0;
                p0_port_ready = 1'b1;
            end
        join
        complete_dump(32'd2);
        repeat (50) @(negedge clk);
        check(drops == drops_before + 1 && last_drop_seq == 32'd2 && last_drop_reason == 8'd4,
              "dump 2 dropped with reason 4 at the port reset");

        start_dump(32'd3);
        send_samples(8'hd3, 2000, 0, 1);
        complete_dump(32'd3);
        take_and_check(32'd3, 200000);
        check(stale_writes == 0, "no burst of dump 2 written after the port reset");
        $display("binner queue: %0d bursts written, %0d stale", bursts_written, stale_writes);

        $display("ingest smoke: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a hung run
    initial begin
        #20_000_000;
        $display("FAIL time-out");
        $display("ingest smoke: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
