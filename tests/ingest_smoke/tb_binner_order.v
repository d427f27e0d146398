// Binner dump order testbench
`timescale 1ns / 1ps

module tb_binner_order;

    parameter REGION_BLOCKS = 512;

    localparam WDONE_LATENCY = 20;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task check(input condition, input [8*72-1:0] name);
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
    reg         p0_req_ready = 1'b1;
    wire        p0_req_write;
    wire [20:0] p0_req_addr;
    wire        p0_wdata_valid;
    wire [31:0] p0_wdata;
    reg         p0_wdone = 1'b0;

    wire        binned_valid;
    reg         binned_ready = 1'b0;
    wire        binned_region;
    wire [31:0] binned_seq;
    wire [1:0]  binned_regions;
    wire [1:0]  held_regions;
    wire [63:0] held_seqs;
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

    ingest_binner #(.REGION_BLOCKS(REGION_BLOCKS)) dut (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_ready(in_ready), .in_kind(in_kind), .in_record(in_record),
        .in_channel(in_channel), .in_band_low(in_band_low), .in_band_high(in_band_high),
        .snapshot_present(1'b1), .snapshot_data(128'd0), .snapshot_pop(snapshot_pop),
        .p0_req_valid(p0_req_valid), .p0_req_ready(p0_req_ready), .p0_req_write(p0_req_write),
        .p0_req_addr(p0_req_addr), .p0_wdata_valid(p0_wdata_valid), .p0_wdata_ready(1'b1),
        .p0_wdata(p0_wdata), .p0_wdone(p0_wdone), .p0_port_ready(1'b1),
        .binned_valid(binned_valid), .binned_ready(binned_ready), .binned_region(binned_region),
        .binned_seq(binned_seq), .binned_regions(binned_regions), .held_regions(held_regions),
        .held_seqs(held_seqs), .dir_addr(9'd0), .dir_data(dir_data),
        .shift_addr(6'd0), .shift_data(shift_data),
        .region_free_valid(region_free_valid), .region_free_region(region_free_region),
        .drop_valid(drop_valid), .drop_ready(1'b1), .drop_seq(drop_seq), .drop_reason(drop_reason),
        .count_records(count_records), .count_bursts(count_bursts),
        .count_binned(count_binned), .count_dropped(count_dropped));

    // Port 0 model
    // Every request is taken at once. A burst is written when its request and eight words have
    // arrived, and its wdone follows in order after WDONE_LATENCY cycles. No wdone is returned
    // once the count of completions has reached wdone_limit.
    integer wdone_limit = 32'h7fffffff;
    reg     request_region [0:1023];
    integer request_head = 0, request_tail = 0;
    integer words_waiting = 0;
    integer wdone_due [0:1023];
    reg     wdone_region [0:1023];
    integer wdone_head = 0, wdone_tail = 0;
    integer unfinished [0:1];
    integer completions = 0;
    integer last_request = 0;

    // Offers seen since each region was last taken or freed
    reg [1:0] region_offered = 2'b00;
    integer   early_offers = 0;
    integer   late_bursts = 0;

    reg     region;

    initial begin
        unfinished[0] = 0;
        unfinished[1] = 0;
    end

    always @(posedge clk) begin
        p0_wdone <= 1'b0;
        if (p0_req_valid) begin
            region = p0_req_addr[20:6] >= REGION_BLOCKS;
            request_region[request_tail % 1024] = region;
            request_tail = request_tail + 1;
            unfinished[region] = unfinished[region] + 1;
            last_request = cycle;
            if (region_offered[region]) begin
                late_bursts = late_bursts + 1;
                if (late_bursts <= 4)
                    $display("FAIL burst reaches region %0d after its offer at %0t", region, $time);
            end
        end
        if (p0_wdata_valid)
            words_waiting = words_waiting + 1;

        // Write a burst once it is whole
        if (request_head != request_tail && words_waiting >= 8) begin
            wdone_region[wdone_tail % 1024] = request_region[request_head % 1024];
            wdone_due[wdone_tail % 1024] = cycle + WDONE_LATENCY;
            wdone_tail = wdone_tail + 1;
            request_head = request_head + 1;
            words_waiting = words_waiting - 8;
        end

        // Return wdone in order
        if (completions < wdone_limit && wdone_head != wdone_tail && cycle >= wdone_due[wdone_head % 1024]) begin
            p0_wdone <= 1'b1;
            region = wdone_region[wdone_head % 1024];
            unfinished[region] = unfinished[region] - 1;
            wdone_head = wdone_head + 1;
            completions = completions + 1;
        end
    end

    // Check every offer against the bursts still out at the port
    always @(posedge clk) begin
        if (!rst && binned_valid) begin
            if (unfinished[binned_region] != 0) begin
                early_offers = early_offers + 1;
                if (early_offers <= 4)
                    $display("FAIL region %0d offered with %0d bursts unfinished at %0t",
                             binned_region, unfinished[binned_region], $time);
            end
            region_offered[binned_region] = 1'b1;
        end
    end

    // Drop events
    integer drops = 0;
    reg [7:0] last_drop_reason = 8'd0;

    always @(posedge clk)
        if (!rst && drop_valid) begin
            drops = drops + 1;
            last_drop_reason = drop_reason;
        end

    // Present one beat at a negative edge and hold it until the binner takes it
    task put(input [1:0] kind, input [63:0] record, input [4:0] channel, input [2:0] band);
        begin
            in_valid = 1'b1;
            in_kind = kind;
            in_record = record;
            in_channel = channel;
            in_band_low = band;
            in_band_high = band;
            #1;
            while (!in_ready) begin
                @(negedge clk);
                #1;
            end
            @(negedge clk);
            in_valid = 1'b0;
        end
    endtask

    // Send one dump with its records spread over the 256 bins in turn, so that
    // no record waits on the bin of the record before it
    task send_dump(input [31:0] seq, input integer records, input [1:0] end_kind);
        integer n;
        begin
            put(2'd1, {32'd0, seq}, 5'd0, 3'd0);
            for (n = 0; n < records; n = n + 1)
                put(2'd0, {seq[7:0], n[23:0], 32'h5a5a0000 | n[15:0]}, n[7:3], n[2:0]);
            put(end_kind, {24'd0, 8'd2, seq}, 5'd0, 3'd0);
        end
    endtask

    // Wait until no request has reached the port for 200 cycles and every wdone is back
    task wait_port_idle;
        begin
            @(negedge clk);
            while (cycle - last_request < 200 || (completions < wdone_limit && wdone_head != wdone_tail))
                @(negedge clk);
        end
    endtask

    task wait_offer(input integer timeout);
        integer waited;
        begin
            waited = 0;
            while (!binned_valid && waited < timeout) begin
                @(negedge clk);
                waited = waited + 1;
            end
        end
    endtask

    task take;
        reg taken;
        begin
            taken = binned_region;
            binned_ready = 1'b1;
            @(negedge clk);
            binned_ready = 1'b0;
            region_offered[taken] = 1'b0;
        end
    endtask

    task free_region(input which);
        begin
            region_free_valid = 1'b1;
            region_free_region = which;
            @(negedge clk);
            region_free_valid = 1'b0;
            region_offered[which] = 1'b0;
            repeat (4) @(negedge clk);
        end
    endtask

    task reset_binner;
        begin
            rst = 1'b1;
            repeat (8) @(negedge clk);
            rst = 1'b0;
            region_offered = 2'b00;
            @(negedge clk);
        end
    endtask

    // Older dump after a drop
    // Dump A waits in region 0 and dump B is binned in region 1 behind it. Region 0 is then
    // returned as a grid limit drop of A would, and dump C is binned there. B must still be
    // offered first, because it has waited longer.
    task case_older;
        begin
            $display("binner order: older dump after a drop");
            reset_binner;
            send_dump(32'd101, 1024, 2'd2);
            wait_offer(20000);
            check(binned_valid && binned_region == 1'b0 && binned_seq == 32'd101, "dump A offered from region 0");

            send_dump(32'd102, 1024, 2'd2);
            wait_port_idle;
            check(binned_regions == 2'b11, "dumps A and B both binned");
            check(binned_valid && binned_region == 1'b0 && binned_seq == 32'd101,
                  "dump A still offered ahead of dump B");

            $display("binner order: region 0 returned without a take, dump C binned there");
            free_region(1'b0);
            check(binned_valid && binned_region == 1'b1 && binned_seq == 32'd102, "dump B offered once A is dropped");
            send_dump(32'd103, 1024, 2'd2);
            wait_port_idle;
            check(binned_regions == 2'b11 && held_seqs[31:0] == 32'd103, "dump C binned in region 0");
            $display("binner order: offer names region %0d, dump %0d", binned_region, binned_seq);
            check(binned_valid && binned_region == 1'b1 && binned_seq == 32'd102,
                  "dump B offered ahead of dump C");

            take;
            wait_offer(100);
            check(binned_valid && binned_region == 1'b0 && binned_seq == 32'd103, "dump C offered after dump B");
            take;
            free_region(1'b1);
            free_region(1'b0);
        end
    endtask

    // Region reused after a drop
    // Dump D is offered from region 0, which is then returned without a take. Dump E fills the
    // same region while every wdone is held. The wdone pulses are then let through one short of
    // the last, and E must not be offered until that last one returns.
    integer offers_held;
    integer bursts_held;

    task watch_hold(input integer cycles);
        integer waited;
        begin
            for (waited = 0; waited < cycles; waited = waited + 1) begin
                @(negedge clk);
                if (binned_valid)
                    offers_held = offers_held + 1;
            end
        end
    endtask

    task case_reuse;
        begin
            $display("binner order: region reused after a drop");
            reset_binner;
            send_dump(32'd201, 1024, 2'd2);
            wait_offer(20000);
            check(binned_valid && binned_region == 1'b0 && binned_seq == 32'd201, "dump D offered from region 0");
            free_region(1'b0);

            wdone_limit = completions;
            send_dump(32'd202, 1024, 2'd2);
            offers_held = 0;
            while (cycle - last_request < 2000)
                watch_hold(1);
            bursts_held = unfinished[0];
            check(binned_regions == 2'b01 && held_seqs[31:0] == 32'd202, "dump E binned in region 0");
            check(bursts_held > 1, "bursts of dump E held at the port");

            $display("binner order: dump E binned with %0d bursts held, all but the last now complete", bursts_held);
            wdone_limit = completions + bursts_held - 1;
            watch_hold(bursts_held + WDONE_LATENCY + 2000);
            check(unfinished[0] == 1, "every burst of dump E but the last completed");
            $display("binner order: offer seen in %0d cycles of the hold", offers_held);
            check(offers_held == 0, "no offer while the last burst waits for wdone");

            wdone_limit = 32'h7fffffff;
            wait_offer(20000);
            check(binned_valid && binned_region == 1'b0 && binned_seq == 32'd202 && unfinished[0] == 0,
                  "dump E offered after its last wdone");
            take;
            free_region(1'b0);
        end
    endtask

    // Completions wrap while a dump waits
    // Dump F waits in region 0 while aborted dumps in region 1 complete more than 2^15 bursts.
    // F must stay offered throughout.
    localparam WRAP_DUMPS   = 9;
    localparam WRAP_RECORDS = 16384;

    integer wrap_start;
    integer withdrawn_at = -1;
    reg     watch_offer = 1'b0;
    integer dump;

    always @(posedge clk)
        if (watch_offer && withdrawn_at < 0 &&
            !(binned_valid && binned_region == 1'b0 && binned_seq == 32'd301)) begin
            withdrawn_at = completions - wrap_start;
            $display("FAIL offer of dump F withdrawn after %0d completions at %0t", withdrawn_at, $time);
        end

    task case_wrap;
        begin
            $display("binner order: completions wrap while a dump waits");
            reset_binner;
            send_dump(32'd301, 1024, 2'd2);
            wait_offer(20000);
            check(binned_valid && binned_region == 1'b0 && binned_seq == 32'd301, "dump F offered from region 0");
            @(negedge clk);
            wrap_start = completions;
            watch_offer = 1'b1;

            for (dump = 0; dump < WRAP_DUMPS; dump = dump + 1) begin
                send_dump(32'd302 + dump, WRAP_RECORDS, 2'd3);
                $display("binner order: dump %0d aborted in region 1, %0d completions while F waits",
                         302 + dump, completions - wrap_start);
            end
            wait_port_idle;
            watch_offer = 1'b0;
            $display("binner order: %0d completions while dump F waited", completions - wrap_start);
            check(completions - wrap_start > 32768 + 1024, "more than 2^15 completions while dump F waits");
            check(drops == WRAP_DUMPS && last_drop_reason == 8'd2, "every aborted dump dropped");
            check(withdrawn_at < 0, "dump F offered throughout the completions");
            check(binned_valid && binned_region == 1'b0 && binned_seq == 32'd301,
                  "dump F still offered after 2^15 completions");
            take;
            free_region(1'b0);
        end
    endtask

    reg [8*16-1:0] selected;

    initial begin
        if (!$value$plusargs("case=%s", selected))
            selected = "all";
        if (selected == "all" || selected == "older")
            case_older;
        if (selected == "all" || selected == "reuse")
            case_reuse;
        if (selected == "all" || selected == "wrap") begin
            drops = 0;
            case_wrap;
        end
        check(early_offers == 0, "no region offered before its bursts completed");
        check(late_bursts == 0, "no burst written to a region after its offer");

        $display("ingest smoke: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a hung run
    initial begin
        #50_000_000;
        $display("FAIL time-out");
        $display("ingest smoke: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
