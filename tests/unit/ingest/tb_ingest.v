// Ingest unit testbench

`timescale 1ns/1ps

module tb_ingest;

    reg sys_clk = 1'b0;
    reg core_clk = 1'b0;
    reg sys_rst = 1'b1;
    reg core_rst = 1'b1;
    always #4 sys_clk = ~sys_clk;
    always #6.000 core_clk = ~core_clk;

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
        .p0_req_addr(p0_req_addr), .p0_wdata_valid(p0_wdata_valid), .p0_wdata_ready(p0_wdata_ready),
        .p0_wdata(p0_wdata), .p0_wdone(p0_wdone), .p0_port_ready(1'b1),
        .binned_valid(binned_valid), .binned_ready(binned_ready), .binned_region(binned_region),
        .binned_seq(binned_seq), .dir_addr(dir_addr), .dir_data(dir_data),
        .shift_addr(6'd0), .shift_data(shift_data),
        .region_free_valid(region_free_valid), .region_free_region(region_free_region),
        .count_samples(count_samples), .count_flagged(count_flagged), .count_records(count_records),
        .count_bursts(count_bursts), .count_binned(count_binned), .count_dropped(count_dropped));

    integer errors = 0;
    integer dumps_checked = 0;
    reg     stimulus_done = 1'b0;
    integer seed = 3;

    task fail;
        input [8*120-1:0] text;
        begin
            if (errors < 12)
                $display("  MISMATCH %0s", text);
            errors = errors + 1;
        end
    endtask

    // SDRAM port 0 with random back pressure and late completions
    localparam REGION_BLOCKS = 10240;
    localparam WINDOW = 4096;
    reg [31:0] memory [0:2*WINDOW*512-1];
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
    end

    always @(posedge core_clk) begin
        p0_req_ready <= ($random(seed) & 3) != 0;
        p0_wdata_ready <= ($random(seed) & 7) != 0;
        p0_wdone <= 1'b0;
        if (p0_req_valid && p0_req_ready) begin
            if (!p0_req_write)
                fail("ingest issued a read on port 0");
            pending_addr[pending_tail % 64] = p0_req_addr;
            pending_tail = pending_tail + 1;
            burst_region = (p0_req_addr >> 6) >= REGION_BLOCKS;
            outstanding[burst_region] = outstanding[burst_region] + 1;
        end
        if (p0_wdata_valid && p0_wdata_ready) begin
            pending_data[data_tail % 1024] = p0_wdata;
            data_tail = data_tail + 1;
        end

        // store a burst once its request and its eight words are in
        if (pending_head != pending_tail && data_tail - data_head >= 8) begin
            index = slot(pending_addr[pending_head % 64], 0);
            if (index < 0)
                fail("burst address outside the staging regions");
            else begin
                for (offset = 0; offset < 8; offset = offset + 1)
                    memory[index + offset] = pending_data[(data_head + offset) % 1024];
                burst_region = index >= WINDOW * 512;
                written[burst_region][written_count[burst_region] % 65536] = index;
                written_count[burst_region] = written_count[burst_region] + 1;
            end
            data_head = data_head + 8;
            pending_head = pending_head + 1;
            done_due[done_tail % 1024] = cycle + 12 + ($random(seed) & 31);
            done_region[done_tail % 1024] = burst_region;
            done_tail = done_tail + 1;
        end

        // return wdone after a random latency, one pulse per burst
        cycle = cycle + 1;
        if (done_head != done_tail && done_due[done_head % 1024] <= cycle) begin
            p0_wdone <= 1'b1;
            outstanding[done_region[done_head % 1024]] = outstanding[done_region[done_head % 1024]] - 1;
            done_head = done_head + 1;
        end
    end

    // Stimulus in sys_clk
    integer fd_in, status, operation, a, b, c, items, writes_refused, writes_ok;
    reg [127:0] value;

    task send_item;
        input [1:0] kind;
        input [87:0] data;
        begin
            smp_valid <= 1'b1;
            smp_kind <= kind;
            smp_data <= data;
            @(posedge sys_clk);
            while (!smp_ready) @(posedge sys_clk);
            smp_valid <= 1'b0;
        end
    endtask

    task table_write;
        input [23:0] address;
        input [31:0] data;
        input integer wanted;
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
            else if (cfg_resp_status != wanted[1:0]) begin
                if (errors < 12) $display("  write %06h answered status %0d, expected %0d (commit_busy %0d)",
                         address, cfg_resp_status, wanted, commit_busy);
                fail("table write status");
            end
            if (wanted == 1)
                writes_refused = writes_refused + 1;
            else
                writes_ok = writes_ok + 1;
            @(posedge sys_clk);
        end
    endtask

    initial begin
        writes_refused = 0;
        writes_ok = 0;
        items = 0;
        fd_in = $fopen("ingest_in.hex", "r");
        if (fd_in == 0) begin
            $display("FAIL cannot open ingest_in.hex");
            $finish;
        end
        repeat (10) @(posedge sys_clk);
        sys_rst <= 1'b0;
        core_rst <= 1'b0;
        repeat (40) @(posedge sys_clk);

        while (!$feof(fd_in)) begin
            status = $fscanf(fd_in, "%h", operation);
            if (status != 1)
                operation = -1;
            case (operation)
                0: begin
                    status = $fscanf(fd_in, "%h %h", a, value);
                    send_item(a[1:0], value[87:0]);
                    items = items + 1;
                    if (a == 1)
                        $display("ingest: dump %0d start on bank %0d, active bank input %0d", value[79:48], value[80], active_bank);
                end
                1: begin
                    status = $fscanf(fd_in, "%h %h %h", a, b, c);
                    table_write(a[23:0], b[31:0], c);
                end
                2: begin
                    @(posedge sys_clk);
                    active_bank <= ~active_bank;
                    @(posedge sys_clk);
                    $display("ingest: commit to bank %0d (commit_busy %0d)", active_bank, commit_busy);
                    if (!commit_busy)
                        fail("commit_busy not raised by a commit");
                end
                3: begin
                    repeat (2) @(posedge sys_clk);
                    a = 0;
                    while (commit_busy && a < 20000) begin
                        @(posedge sys_clk);
                        a = a + 1;
                    end
                    if (commit_busy)
                        fail("swap and copy did not finish");
                    else
                        $display("ingest: swap and copy done after %0d cycles, applied bank %0d", a, applied_bank);
                end
                4: begin
                    status = $fscanf(fd_in, "%h", a);
                    repeat (a) @(posedge sys_clk);
                end
                5: begin
                    status = $fscanf(fd_in, "%h", value);
                    send_item(2'd1, value[87:0]);
                    active_bank <= value[80];
                    items = items + 1;
                    $display("ingest: dump %0d start on bank %0d, active bank input follows one cycle later", value[79:48], value[80]);
                end
                default: ;
            endcase
        end
        $display("ingest: stimulus done, %0d stream items, %0d writes accepted, %0d refused",
                 items, writes_ok, writes_refused);
        stimulus_done = 1'b1;
    end

    // Check each binned dump against the model in core_clk
    integer fd_out, expected_dump, expected_flagged, flagged_total, bin, count, head, record;
    integer block, word_index, got0, got1, want0, want1, bin_errors, bins_used, region, base;
    integer pad, location, word_offset;
    reg [32:0] entry;
    reg [8*120-1:0] text;

    initial begin
        fd_out = $fopen("ingest_out.hex", "r");
        if (fd_out == 0) begin
            $display("FAIL cannot open ingest_out.hex");
            $finish;
        end
        flagged_total = 0;
        wait (!core_rst);
        forever begin
            @(posedge core_clk);
            if (binned_valid) begin
                if (outstanding[binned_region] != 0)
                    fail("dump announced as binned before wdone of every burst");
                region = binned_region;
                status = $fscanf(fd_out, "%h %h", expected_dump, expected_flagged);
                if (status != 2)
                    fail("binned dump not in the model");
                if (binned_seq != expected_dump) begin
                    $display("  binned sequence %0d, expected %0d", binned_seq, expected_dump);
                    fail("binned sequence number");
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

                    // the rest of the last burst is zero padding
                    if (count % 4 != 0) begin
                        word_index = 2 * (count % 255);
                        for (pad = word_index; pad % 8 != 0; pad = pad + 1)
                            if (memory[slot((block << 6) + (pad >> 3), pad & 7)] !== 32'd0)
                                fail("padding after the last record is not zero");
                    end
                end
                flagged_total = flagged_total + expected_flagged;
                $display("ingest: dump %0d in region %0d, %0d bins used, records, order, directory and padding: %s", expected_dump, region, bins_used,
                         errors == bin_errors ? "match   " : "MISMATCH");
                dumps_checked = dumps_checked + 1;

                // clear the region for reuse and hand it back
                for (location = 0; location < written_count[region] && location < 65536; location = location + 1)
                    for (word_offset = 0; word_offset < 8; word_offset = word_offset + 1)
                        memory[written[region][location] + word_offset] = 32'hxxxxxxxx;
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
            fail("unexpected drop");
        end

    initial begin
        wait (stimulus_done);
        a = 0;
        while (dumps_checked < 6 && a < 200000) begin
            @(posedge core_clk);
            a = a + 1;
        end
        if (dumps_checked < 6)
            fail("not every dump was binned");
        if (count_flagged != flagged_total) begin
            $display("  %0d samples flagged, model %0d", count_flagged, flagged_total);
            fail("flag count");
        end else
            $display("ingest: %0d samples flagged, as in the model", count_flagged);
        $display("ingest: %0d dumps checked, %0d mismatches", dumps_checked, errors);
        if (errors == 0)
            $display("PASS ingest");
        else
            $display("FAIL ingest: %0d mismatches", errors);
        $finish;
    end

    initial begin
        #100_000_000;
        $display("FAIL ingest: timeout");
        $finish;
    end

endmodule
