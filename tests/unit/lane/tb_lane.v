// Gridder unit testbench

`timescale 1ns/1ps

module tb_lane;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #6.667 clk = ~clk;

    reg         binned_valid = 1'b0;
    wire        binned_ready;
    reg         binned_region = 1'b0;
    reg  [31:0] binned_seq = 32'd0;
    wire [8:0]  dir_addr;
    reg  [32:0] dir_data = 33'd0;
    wire        region_free_valid;
    wire        region_free_region;
    wire        req_valid;
    reg         req_ready = 1'b0;
    wire        req_write;
    wire [20:0] req_addr;
    wire        wdata_valid;
    wire [31:0] wdata;
    reg         rdata_valid = 1'b0;
    reg  [31:0] rdata = 32'd0;
    wire        bs_valid;
    reg         bs_ready = 1'b0;
    wire        bs_hdr;
    wire [35:0] bs_data;
    wire [7:0]  bs_row, bs_col;
    wire        bs_last_col;
    wire [4:0]  bs_channel;
    wire [2:0]  bs_band, bs_exp;
    wire        grid_sat;
    wire [31:0] bs_seq;
    reg         cfg_we = 1'b0;
    reg  [10:0] cfg_addr = 11'd0;
    reg  [17:0] cfg_data = 18'd0;
    wire        cfg_refused;
    wire        grid_busy, grid_aborted;

    grid_top dut (
        .core_clk(clk), .core_rst(rst),
        .binned_valid(binned_valid), .binned_ready(binned_ready), .binned_region(binned_region),
        .binned_seq(binned_seq), .dir_addr(dir_addr), .dir_data(dir_data),
        .region_free_valid(region_free_valid), .region_free_region(region_free_region), .grid_abort(1'b0),
        .sdram_req_valid(req_valid), .sdram_req_ready(req_ready), .sdram_req_write(req_write),
        .sdram_req_addr(req_addr), .sdram_wdata_valid(wdata_valid), .sdram_wdata_ready(1'b0),
        .sdram_wdata(wdata), .sdram_rdata_valid(rdata_valid), .sdram_rdata(rdata), .sdram_wdone(1'b0),
        .sdram_port_ready(1'b1),
        .bs_valid(bs_valid), .bs_ready(bs_ready), .bs_hdr(bs_hdr), .bs_data(bs_data), .bs_row(bs_row),
        .bs_col(bs_col), .bs_last_col(bs_last_col), .bs_channel(bs_channel), .bs_band(bs_band),
        .bs_exp(bs_exp), .grid_sat(grid_sat), .bs_seq(bs_seq),
        .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_data(cfg_data), .cfg_refused(cfg_refused),
        .grid_busy(grid_busy), .grid_aborted(grid_aborted));

    integer errors = 0;
    integer seed = 5;

    task fail;
        input [8*100-1:0] text;
        begin
            if (errors < 12)
                $display("  MISMATCH %0s", text);
            errors = errors + 1;
        end
    endtask

    // Staging memory and directory
    localparam WINDOW = 1024;
    reg [31:0] memory [0:2*WINDOW*512-1];
    reg [32:0] directory [0:511];
    reg [17:0] kernel [0:1023];
    reg [3:0]  shifts [0:31];
    integer    fd, status, count, index, address, first_push, push_count;
    reg [63:0] value, other;

    function integer slot;
        input integer block;
        input integer word_index;
        integer region;
        begin
            region = block >= 10240 ? 1 : 0;
            block = block - 10240 * region;
            if (block < 0 || block >= WINDOW)
                slot = -1;
            else
                slot = ((region * WINDOW + block) << 9) + word_index;
        end
    endfunction

    initial begin
        fd = $fopen("lane_setup.hex", "r");
        if (fd == 0) begin
            $display("FAIL cannot open lane_setup.hex");
            $finish;
        end
        status = $fscanf(fd, "%h", count);
        for (index = 0; index < count; index = index + 1) begin
            status = $fscanf(fd, "%h", value);
            kernel[index] = value[17:0];
        end
        for (index = 0; index < 32; index = index + 1) begin
            status = $fscanf(fd, "%h", value);
            shifts[index] = value[3:0];
        end
        for (index = 0; index < 512; index = index + 1) begin
            status = $fscanf(fd, "%h", value);
            directory[index] = value[32:0];
        end
        status = $fscanf(fd, "%h", count);
        for (index = 0; index < count; index = index + 1) begin
            status = $fscanf(fd, "%h %h", value, other);
            address = slot(value >> 9, value & 511);
            if (address < 0) begin
                $display("FAIL memory image outside the window");
                $finish;
            end
            memory[address] = other[31:0];
        end
        status = $fscanf(fd, "%h %h", first_push, push_count);
        if (status != 2) begin
            $display("FAIL lane_setup.hex is short");
            $finish;
        end
        $fclose(fd);
        $display("lane: %0d memory words, forwarding band at pushes %0d to %0d", count, first_push,
                 first_push + push_count - 1);
    end

    // directory with one cycle of latency
    always @(posedge clk)
        dir_data <= directory[dir_addr];

    // SDRAM read port: requests in order, eight words each after a random latency
    reg [20:0] read_queue [0:63];
    integer    read_head = 0, read_tail = 0, read_word = 0, read_wait = 0, read_slot;
    always @(posedge clk) begin
        req_ready <= ($random(seed) & 3) != 0;
        rdata_valid <= 1'b0;
        if (req_valid && req_ready) begin
            if (req_write)
                fail("scheduler wrote on its read port");
            read_queue[read_tail % 64] = req_addr;
            read_tail = read_tail + 1;
        end
        if (read_head != read_tail) begin
            if (read_wait < 6)
                read_wait = read_wait + 1;
            else if (($random(seed) & 7) != 0) begin
                read_slot = slot(read_queue[read_head % 64] >> 6, ((read_queue[read_head % 64] & 63) << 3) + read_word);
                rdata <= read_slot < 0 ? 32'hxxxxxxxx : memory[read_slot];
                if (read_slot < 0)
                    fail("read outside the staging window");
                rdata_valid <= 1'b1;
                read_word = read_word + 1;
                if (read_word == 8) begin
                    read_word = 0;
                    read_wait = 0;
                    read_head = read_head + 1;
                end
            end
        end
    end

    // forwarding band timing: every lane must finish its updates without stalls
    integer cycle = 0, pushes = 0, push_start = -1, scan_start = -1;
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (dut.bc_push) begin
            if (pushes == first_push)
                push_start = cycle;
            pushes = pushes + 1;
        end
        if (dut.cmd_start && push_start >= 0 && scan_start < 0 && pushes >= first_push + push_count)
            scan_start = cycle;
    end

    integer reset_cycle = 0;
    always @(posedge clk)
        if (rst)
            reset_cycle = cycle;

    // Band stream check
    integer fd_out, kind, want_channel, want_band, want_exp, want_mask, want_sat, want_row;
    integer column, beats, headers, rows, dump, dump_errors;
    reg     stream_done = 1'b0;
    reg [35:0] want;

    // Decide each transfer at the falling edge, where the outputs are stable
    reg [35:0] beat_data;
    reg [7:0]  beat_row, beat_col;
    reg        beat_hdr, beat_last, beat_sat;
    reg [4:0]  beat_channel;
    reg [2:0]  beat_band, beat_exp;
    reg [31:0] beat_seq;

    task next_beat;
        reg taken;
        begin
            taken = 1'b0;
            while (!taken) begin
                @(negedge clk);
                bs_ready = ($random(seed) & 3) != 0;
                if (bs_valid && bs_ready) begin
                    taken = 1'b1;
                    beat_data = bs_data;
                    beat_row = bs_row;
                    beat_col = bs_col;
                    beat_hdr = bs_hdr;
                    beat_last = bs_last_col;
                    beat_sat = grid_sat;
                    beat_channel = bs_channel;
                    beat_band = bs_band;
                    beat_exp = bs_exp;
                    beat_seq = bs_seq;
                end
            end
        end
    endtask

    task check_dump;
        begin
            fd_out = $fopen("lane_out.hex", "r");
            beats = 0;
            headers = 0;
            rows = 0;
            dump_errors = errors;
            status = $fscanf(fd_out, "%h", kind);
            while (kind != 2) begin
                if (kind == 0) begin
                    status = $fscanf(fd_out, "%h %h %h %h %h", want_channel, want_band, want_exp, want_mask, want_sat);
                    next_beat;
                    if (!beat_hdr || beat_channel != want_channel || beat_band != want_band || beat_exp != want_exp
                        || beat_data[31:0] != want_mask || (want_band == 7 && beat_sat != want_sat)) begin
                        if (errors < 12)
                            $display("  header: got hdr %0d channel %0d band %0d exp %0d mask %08h sat %0d, model channel %0d band %0d exp %0d mask %08h sat %0d",
                                     beat_hdr, beat_channel, beat_band, beat_exp, beat_data[31:0], beat_sat,
                                     want_channel, want_band, want_exp, want_mask, want_sat);
                        fail("band header");
                    end
                    if (beat_seq != binned_seq)
                        fail("band header sequence number");
                    headers = headers + 1;
                    if (want_band == 7 && want_channel % 8 == 7)
                        $display("lane: dump %0d through channel %0d, %0d cells, %0d mismatches", dump, want_channel,
                                 beats, errors - dump_errors);
                end else begin
                    status = $fscanf(fd_out, "%h", want_row);
                    for (column = 0; column < 256; column = column + 1) begin
                        status = $fscanf(fd_out, "%h", want);
                        next_beat;
                        if (beat_hdr || beat_row != want_row || beat_col != column || beat_last != (column == 255)
                            || beat_data !== want) begin
                            if (errors < 12)
                                $display("  channel %0d band %0d row %0d col %0d: got hdr %0d row %0d col %0d re %0d im %0d, model re %0d im %0d",
                                         want_channel, want_band, want_row, column, beat_hdr, beat_row, beat_col,
                                         $signed(beat_data[17:0]), $signed(beat_data[35:18]),
                                         $signed(want[17:0]), $signed(want[35:18]));
                            fail("band cell");
                        end
                        beats = beats + 1;
                    end
                    rows = rows + 1;
                end
                status = $fscanf(fd_out, "%h", kind);
            end
            $fclose(fd_out);
            $display("lane: dump %0d band stream, %0d headers, %0d rows, %0d cells: %0s", dump, headers, rows, beats,
                     errors == dump_errors ? "match   " : "MISMATCH");
        end
    endtask

    integer regions_freed = 0;
    always @(posedge clk)
        if (region_free_valid)
            regions_freed = regions_freed + 1;

    integer wait_cycles, refused;

    always @(posedge clk)
        if (cfg_refused)
            refused = refused + 1;

    task load_tables;
        begin
            for (index = 0; index < 1024; index = index + 1) begin
                cfg_we <= 1'b1;
                cfg_addr <= index;
                cfg_data <= kernel[index];
                @(posedge clk);
            end
            for (index = 0; index < 32; index = index + 1) begin
                cfg_we <= 1'b1;
                cfg_addr <= 11'h400 + index;
                cfg_data <= {14'd0, shifts[index]};
                @(posedge clk);
            end
            cfg_we <= 1'b0;
            repeat (2) @(posedge clk);
        end
    endtask
    initial begin
        repeat (10) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);

        // load the kernel table and the channel shifts from the first cycle after reset
        refused = 0;
        load_tables;
        if (refused != 0) begin
            $display("  %0d of 1056 table writes refused after reset, grid_busy %0d", refused, grid_busy);
            fail("table write in the first cycles after reset refused");
            while (grid_busy) @(posedge clk);
            $display("lane: grid_busy fell %0d cycles after reset", cycle - reset_cycle);
            refused = 0;
            load_tables;
            $display("lane: tables loaded again once grid_busy fell, %0d refused", refused);
        end

        // grid the same bins twice, from each region; the second run must start from a clean grid
        for (dump = 1; dump <= 2; dump = dump + 1) begin
            binned_valid <= 1'b1;
            binned_region <= dump - 1;
            binned_seq <= dump;
            @(negedge clk);
            while (!binned_ready) @(negedge clk);
            @(posedge clk);
            binned_valid <= 1'b0;
            $display("lane: dump %0d handed over in region %0d", dump, dump - 1);
            check_dump;
            @(negedge clk);
            bs_ready = 1'b0;
            if (dump == 1) begin
                if (scan_start < 0)
                    fail("forwarding band was not seen");
                else begin
                    $display("lane: forwarding band, %0d records over %0d cycles from the first push to the scan (%0d with no stall)",
                             push_count, scan_start - push_start, 4 * push_count);
                    if (scan_start - push_start > 4 * push_count + 40)
                        fail("updates of one cell on consecutive cycles stalled the lane");
                end
            end
        end

        // both regions must come back free
        wait_cycles = 0;
        while (grid_busy && wait_cycles < 20000) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        if (grid_aborted)
            fail("gridding aborted");
        $display("lane: %0d regions freed", regions_freed);
        if (regions_freed != 2)
            fail("region not freed");
        if (errors == 0)
            $display("PASS lane");
        else
            $display("FAIL lane: %0d mismatches", errors);
        $finish;
    end

    initial begin
        #200_000_000;
        $display("FAIL lane: timeout");
        $finish;
    end

endmodule
