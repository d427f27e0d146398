// Ingest rate testbench

`timescale 1ns/1ps

module tb_ingest_rate;

    reg sys_clk = 1'b0;
    reg core_clk = 1'b0;
    reg sys_rst = 1'b1;
    reg core_rst = 1'b1;
    real core_ns = 12.0;

    always #4 sys_clk = ~sys_clk;
    always #(core_ns / 2) core_clk = ~core_clk;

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
    wire [31:0] p0_wdata;
    reg         p0_wdone = 1'b0;
    wire        binned_valid;
    reg         binned_ready = 1'b0;
    wire        binned_region;
    wire [31:0] binned_seq;
    reg  [8:0]  dir_addr = 9'd0;
    wire [32:0] dir_data;
    wire [3:0]  shift_data;
    reg         region_free_valid = 1'b0;
    reg         region_free_region = 1'b0;
    wire [31:0] count_samples, count_flagged, count_records, count_bursts;
    wire [15:0] count_binned, count_dropped;

    ingest_top dut (
        .sys_clk(sys_clk), .sys_rst(sys_rst), .core_clk(core_clk), .core_rst(core_rst),
        .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_kind(smp_kind), .smp_data(smp_data),
        .cfg_valid(cfg_valid), .cfg_ready(cfg_ready), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
        .cfg_resp_valid(cfg_resp_valid), .cfg_resp_ready(1'b1), .cfg_resp_status(cfg_resp_status),
        .active_bank(active_bank), .applied_bank(applied_bank), .commit_busy(commit_busy),
        .drop_valid(drop_valid), .drop_ready(1'b1), .drop_seq(drop_seq), .drop_reason(drop_reason),
        .p0_req_valid(p0_req_valid), .p0_req_ready(p0_req_ready), .p0_req_write(p0_req_write),
        .p0_req_addr(p0_req_addr), .p0_wdata_valid(p0_wdata_valid), .p0_wdata_ready(1'b1),
        .p0_wdata(p0_wdata), .p0_wdone(p0_wdone), .p0_port_ready(1'b1),
        .binned_valid(binned_valid), .binned_ready(binned_ready), .binned_region(binned_region),
        .binned_seq(binned_seq), .dir_addr(dir_addr), .dir_data(dir_data),
        .shift_addr(6'd0), .shift_data(shift_data),
        .region_free_valid(region_free_valid), .region_free_region(region_free_region),
        .count_samples(count_samples), .count_flagged(count_flagged), .count_records(count_records),
        .count_bursts(count_bursts), .count_binned(count_binned), .count_dropped(count_dropped));

    integer errors = 0;
    integer dumps_checked = 0;
    integer dumps_sent = 0;

    task fail;
        input [8*120-1:0] text;
        begin
            if (errors < 12)
                $display("  MISMATCH %0s", text);
            errors = errors + 1;
        end
    endtask

    // SDRAM port 0 at its worst-case share
    // The arbiter gives port 0 at least 260 MB/s of the 700 MB/s that both devices carry at 70 %
    // efficiency: the urgent class gets 4 grants of 5 while an ordinary port waits, and port 2 takes at
    // most 300 MB/s of them. One 32-byte burst is therefore accepted every 123.08 ns and no sooner,
    // in request order, with no credit saved while the port is idle.
    real       burst_ns = 123.077;
    localparam REGION_BLOCKS = 10240;
    localparam WINDOW = 4096;
    reg [31:0] memory [0:2*WINDOW*512-1];
    reg        stored [0:2*WINDOW*64-1];
    reg [20:0] pending_addr [0:63];
    reg [31:0] pending_data [0:1023];
    integer    written [0:1][0:65535];
    integer    written_count [0:1];
    integer    pending_head = 0, pending_tail = 0, data_head = 0, data_tail = 0;
    integer    done_due [0:1023];
    reg        done_region [0:1023];
    integer    done_head = 0, done_tail = 0, cycle = 0;
    integer    outstanding [0:1];
    integer    index, offset, burst_region;
    real       next_accept = 0.0;

    function integer slot;
        input [20:0] burst;
        input integer offset;
        integer block, region;
        begin
            block = burst >> 6;
            region = block >= REGION_BLOCKS ? 1 : 0;
            block = block - region * REGION_BLOCKS;
            if (block >= WINDOW || block < 0)
                slot = -1;
            else
                slot = ((region * WINDOW + block) << 9) + ((burst & 63) << 3) + offset;
        end
    endfunction

    initial begin
        written_count[0] = 0;
        written_count[1] = 0;
        outstanding[0] = 0;
        outstanding[1] = 0;
        for (index = 0; index < 2 * WINDOW * 64; index = index + 1)
            stored[index] = 1'b0;
    end

    always @(posedge core_clk) begin
        p0_wdone <= 1'b0;
        if (p0_req_valid && p0_req_ready) begin
            if (!p0_req_write)
                fail("ingest issued a read on port 0");
            pending_addr[pending_tail % 64] = p0_req_addr;
            pending_tail = pending_tail + 1;
            burst_region = (p0_req_addr >> 6) >= REGION_BLOCKS;
            outstanding[burst_region] = outstanding[burst_region] + 1;
            next_accept = $realtime + burst_ns;
            p0_req_ready <= 1'b0;
        end else
            p0_req_ready <= $realtime + core_ns >= next_accept;
        if (p0_wdata_valid) begin
            pending_data[data_tail % 1024] = p0_wdata;
            data_tail = data_tail + 1;
        end

        // Store a burst once its request and its eight words are in
        if (pending_head != pending_tail && data_tail - data_head >= 8) begin
            index = slot(pending_addr[pending_head % 64], 0);
            if (index < 0)
                fail("burst address outside the staging regions");
            else begin
                if (stored[index >> 3])
                    fail("burst address written twice in one dump");
                stored[index >> 3] = 1'b1;
                for (offset = 0; offset < 8; offset = offset + 1)
                    memory[index + offset] = pending_data[(data_head + offset) % 1024];
                burst_region = index >= WINDOW * 512;
                written[burst_region][written_count[burst_region] % 65536] = index;
                written_count[burst_region] = written_count[burst_region] + 1;
            end
            data_head = data_head + 8;
            pending_head = pending_head + 1;
            done_due[done_tail % 1024] = cycle + 20;
            done_region[done_tail % 1024] = burst_region;
            done_tail = done_tail + 1;
        end

        // Return wdone in order, one pulse per burst
        cycle = cycle + 1;
        if (done_head != done_tail && done_due[done_head % 1024] <= cycle) begin
            p0_wdone <= 1'b1;
            outstanding[done_region[done_head % 1024]] = outstanding[done_region[done_head % 1024]] - 1;
            done_head = done_head + 1;
        end
    end

    // Frames and beats from the vector file
    localparam FIFO_BYTES = 4096;
    localparam GAP_BYTES = 20;
    integer    frame_length [0:1023];
    integer    frame_first [0:1023];
    integer    frame_beats [0:1023];
    integer    frame_dump [0:1023];
    integer    beat_offset [0:131071];
    reg [1:0]  beat_kind [0:131071];
    reg [87:0] beat_data [0:131071];
    integer    frames = 0;
    integer    beats = 0;
    reg        running = 1'b0;

    // Correlator link and receive FIFO at line rate
    // Frames arrive back to back with 20 byte times of preamble and gap and are never held. The engine
    // side reads one committed byte per cycle and stops on a beat that finds the sample register full.
    integer arrive_frame = 0, arrive_byte = 0, gap = 0, bytes_in = 0;
    integer read_frame = 0, read_byte = 0, read_beat = 0, bytes_out = 0;
    integer occupancy = 0, peak = 0, overflow_at = -1;
    integer held = 0, hold_run = 0, hold_longest = 0, hold_total = 0;
    integer dump_peak [0:7];
    integer dump_hold [0:7];
    integer line_cycle = 0;
    integer dump_gap = 0;
    integer arriving;
    reg     register_free;
    reg     want_beat;

    initial
        for (arriving = 0; arriving < 8; arriving = arriving + 1) begin
            dump_peak[arriving] = 0;
            dump_hold[arriving] = 0;
        end

    always @(posedge sys_clk)
        if (running) begin
            line_cycle = line_cycle + 1;

            // Write one byte of the arriving frame
            if (gap != 0)
                gap = gap - 1;
            else if (arrive_frame < frames) begin
                arrive_byte = arrive_byte + 1;
                bytes_in = bytes_in + 1;
                if (arrive_byte == frame_length[arrive_frame]) begin
                    arrive_frame = arrive_frame + 1;
                    arrive_byte = 0;
                    gap = GAP_BYTES;
                    if (arrive_frame < frames && frame_dump[arrive_frame] != frame_dump[arrive_frame - 1])
                        gap = gap + dump_gap;
                end
            end

            // Read one byte of a committed frame, loading a beat when it completes one
            register_free = !smp_valid || smp_ready;
            if (smp_valid && smp_ready)
                smp_valid <= 1'b0;
            held = 0;
            if (read_frame < arrive_frame) begin
                want_beat = read_beat < frame_beats[read_frame] &&
                            beat_offset[frame_first[read_frame] + read_beat] == read_byte;
                if (want_beat && !register_free)
                    held = 1;
                else begin
                    if (want_beat) begin
                        smp_valid <= 1'b1;
                        smp_kind <= beat_kind[frame_first[read_frame] + read_beat];
                        smp_data <= beat_data[frame_first[read_frame] + read_beat];
                        read_beat = read_beat + 1;
                    end
                    read_byte = read_byte + 1;
                    bytes_out = bytes_out + 1;
                    if (read_byte == frame_length[read_frame]) begin
                        read_frame = read_frame + 1;
                        read_byte = 0;
                        read_beat = 0;
                    end
                end
            end

            // Track the FIFO level and the hold-off against the dump that is arriving
            occupancy = bytes_in - bytes_out;
            if (occupancy > peak)
                peak = occupancy;
            arriving = frame_dump[arrive_frame < frames ? arrive_frame : frames - 1];
            if (occupancy > dump_peak[arriving])
                dump_peak[arriving] = occupancy;
            if (occupancy > FIFO_BYTES && overflow_at < 0) begin
                overflow_at = line_cycle;
                $display("ingest rate: receive FIFO overflow at cycle %0d, frame %0d of dump %0d, %0d bytes",
                         line_cycle, arrive_frame, arriving, occupancy);
                fail("receive FIFO overflow");
            end
            if (held) begin
                hold_run = hold_run + 1;
                hold_total = hold_total + 1;
                dump_hold[arriving] = dump_hold[arriving] + 1;
                if (hold_run > hold_longest)
                    hold_longest = hold_run;
            end else
                hold_run = 0;
        end

    // Load the tables, commit, then read in the frames and start the link
    integer fd_in, status, operation, a, b, c, n;
    reg [127:0] value;

    task table_write;
        input [23:0] address;
        input [31:0] data;
        integer cycles;
        begin
            cfg_valid <= 1'b1;
            cfg_addr <= address;
            cfg_data <= data;
            @(posedge sys_clk);
            while (!cfg_ready) @(posedge sys_clk);
            cfg_valid <= 1'b0;
            cycles = 0;
            while (!cfg_resp_valid && cycles < 10000) begin
                @(posedge sys_clk);
                cycles = cycles + 1;
            end
            if (!cfg_resp_valid)
                fail("no response to a table write");
            else if (cfg_resp_status != 2'd0)
                fail("table write not accepted");
            @(posedge sys_clk);
        end
    endtask

    initial begin
        fd_in = $fopen("rate_in.hex", "r");
        if (fd_in == 0) begin
            $display("FAIL cannot open rate_in.hex");
            $finish;
        end
        if ($value$plusargs("core_ns=%f", core_ns))
            $display("ingest rate: core_clk period %0.3f ns", core_ns);
        if ($value$plusargs("burst_ns=%f", burst_ns))
            $display("ingest rate: port 0 takes a burst every %0.2f ns", burst_ns);
        if ($value$plusargs("dump_gap=%d", dump_gap))
            $display("ingest rate: %0d more byte times of idle link before every dump but the first", dump_gap);
        repeat (10) @(posedge sys_clk);
        sys_rst <= 1'b0;
        core_rst <= 1'b0;
        repeat (40) @(posedge sys_clk);

        $display("ingest rate: loading the tables");
        n = 0;
        while (!$feof(fd_in)) begin
            status = $fscanf(fd_in, "%h", operation);
            if (status != 1)
                operation = -1;
            case (operation)
                1: begin
                    status = $fscanf(fd_in, "%h %h", a, b);
                    table_write(a[23:0], b[31:0]);
                    n = n + 1;
                end
                2: begin
                    @(posedge sys_clk);
                    active_bank <= ~active_bank;
                    @(posedge sys_clk);
                    if (!commit_busy)
                        fail("commit_busy not raised by a commit");
                end
                6: begin
                    status = $fscanf(fd_in, "%h %h", a, b);
                    frame_length[frames] = a;
                    frame_first[frames] = beats;
                    frame_beats[frames] = b;
                    frame_dump[frames] = dumps_sent + 1;
                    for (c = 0; c < b; c = c + 1) begin
                        status = $fscanf(fd_in, "%h %h %h", beat_offset[beats], a, value);
                        beat_kind[beats] = a[1:0];
                        beat_data[beats] = value[87:0];
                        beats = beats + 1;
                    end
                    frames = frames + 1;
                end
                7: begin
                    status = $fscanf(fd_in, "%h", a);
                    dumps_sent = dumps_sent + 1;
                end
                default: ;
            endcase
        end
        if (frames == 0 || dumps_sent == 0)
            fail("vector file not read to its end");
        $display("ingest rate: %0d table writes, %0d frames and %0d beats of %0d dumps at line rate",
                 n, frames, beats, dumps_sent);
        @(posedge sys_clk);
        running <= 1'b1;
    end

    // Report each dump's arrival as its last frame ends
    integer reported = 0;
    always @(posedge sys_clk)
        if (running && reported < dumps_sent &&
            (arrive_frame == frames || frame_dump[arrive_frame] > reported + 1)) begin
            reported = reported + 1;
            $display("ingest rate: dump %0d in by cycle %0d, FIFO peak %0d bytes, stream held %0d cycles",
                     reported, line_cycle, dump_peak[reported], dump_hold[reported]);
        end

    // Check each binned dump in core_clk
    integer fd_out, expected_dump, expected_bursts, bin, count, record;
    integer block, word_index, got0, got1, want0, want1, bin_errors, bins_used, region;
    integer location, word_offset;
    reg [32:0] entry;

    initial begin
        fd_out = $fopen("rate_out.hex", "r");
        if (fd_out == 0) begin
            $display("FAIL cannot open rate_out.hex");
            $finish;
        end
        wait (!core_rst);
        forever begin
            @(posedge core_clk);
            if (binned_valid) begin
                if (outstanding[binned_region] != 0)
                    fail("dump announced as binned before wdone of every burst");
                region = binned_region;
                status = $fscanf(fd_out, "%h %h", expected_dump, expected_bursts);
                if (status != 2)
                    fail("binned dump not in the model");
                if (binned_seq != expected_dump) begin
                    $display("  binned sequence %0d, expected %0d", binned_seq, expected_dump);
                    fail("binned sequence number");
                end
                if (written_count[region] != expected_bursts) begin
                    $display("  dump %0d wrote %0d bursts, expected %0d", expected_dump, written_count[region],
                             expected_bursts);
                    fail("burst count");
                end
                binned_ready <= 1'b1;
                @(posedge core_clk);
                binned_ready <= 1'b0;
                bin_errors = errors;
                bins_used = 0;
                for (bin = 0; bin < 256; bin = bin + 1) begin
                    dir_addr <= {region[0], bin[7:0]};
                    @(posedge core_clk);
                    @(posedge core_clk);
                    entry = dir_data;
                    status = $fscanf(fd_out, "%h", count);
                    if (entry[32:15] != count) begin
                        if (errors < 12) $display("  dump %0d channel %0d band %0d: %0d records in the directory, model %0d",
                                 expected_dump, bin >> 3, bin & 7, entry[32:15], count);
                        fail("bin record count");
                    end
                    bins_used = bins_used + (count != 0);
                    block = entry[14:0];
                    for (record = 0; record < count; record = record + 1) begin
                        status = $fscanf(fd_out, "%h %h", want0, want1);
                        if (record != 0 && record % 255 == 0) begin
                            location = slot(block << 6, 0) + 510;
                            block = memory[location];
                            if (memory[location + 1] !== 32'd0)
                                fail("link word 511 is not zero");
                        end
                        word_index = 2 * (record % 255);
                        location = slot((block << 6) + (word_index >> 3), word_index & 7);
                        got0 = location < 0 ? 32'hx : memory[location];
                        got1 = location < 0 ? 32'hx : memory[location + 1];
                        if (got0 !== want0 || got1 !== want1) begin
                            if (errors < 12) $display("  dump %0d channel %0d band %0d record %0d: got %08h %08h, model %08h %08h",
                                     expected_dump, bin >> 3, bin & 7, record, got0, got1, want0, want1);
                            fail("record");
                        end
                    end
                end
                if (errors == bin_errors)
                    $display("ingest rate: dump %0d in region %0d, %0d bins, %0d bursts, every record once and in order",
                             expected_dump, region, bins_used, written_count[region]);
                else
                    $display("ingest rate: dump %0d in region %0d, %0d bins, %0d bursts, %0d MISMATCHES",
                             expected_dump, region, bins_used, written_count[region], errors - bin_errors);
                dumps_checked = dumps_checked + 1;

                // Clear the region for reuse and hand it back
                for (location = 0; location < written_count[region] && location < 65536; location = location + 1) begin
                    stored[written[region][location] >> 3] = 1'b0;
                    for (word_offset = 0; word_offset < 8; word_offset = word_offset + 1)
                        memory[written[region][location] + word_offset] = 32'hxxxxxxxx;
                end
                written_count[region] = 0;
                region_free_valid <= 1'b1;
                region_free_region <= region[0];
                @(posedge core_clk);
                region_free_valid <= 1'b0;
            end
        end
    end

    always @(posedge sys_clk)
        if (drop_valid) begin
            if (errors < 12) $display("  dump %0d dropped, reason %0d", drop_seq, drop_reason);
            fail("the ingest dropped a dump");
        end

    // Judge once every frame is read and every dump checked
    initial begin
        wait (running);
        wait (read_frame == frames && frames != 0);
        a = 0;
        while (dumps_checked < dumps_sent && a < 200000) begin
            @(posedge core_clk);
            a = a + 1;
        end
        if (dumps_checked < dumps_sent)
            fail("not every dump was binned");
        $display("ingest rate: receive FIFO peak %0d of %0d bytes, sample stream held %0d cycles in all, %0d at most in a row",
                 peak, FIFO_BYTES, hold_total, hold_longest);
        $display("ingest rate: %0d dumps checked, %0d mismatches", dumps_checked, errors);
        if (errors == 0)
            $display("PASS ingest rate");
        else
            $display("FAIL ingest rate: %0d mismatches", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL ingest rate: timeout");
        $finish;
    end

endmodule
