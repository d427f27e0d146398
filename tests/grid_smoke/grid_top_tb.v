// Gridder dump smoke test
`timescale 1ns / 1ps

module grid_top_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg         rst = 1'b1;
    reg         grid_abort = 1'b0;
    reg         binned_valid = 1'b0;
    wire        binned_ready;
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
    wire [7:0]  bs_row;
    wire [7:0]  bs_col;
    wire        bs_last_col;
    wire [4:0]  bs_channel;
    wire [2:0]  bs_band;
    wire [2:0]  bs_exp;
    wire        grid_sat;
    wire [31:0] bs_seq;
    reg         cfg_we = 1'b0;
    reg  [10:0] cfg_addr = 11'd0;
    reg  [17:0] cfg_data = 18'd0;
    wire        cfg_refused;
    wire        grid_busy;
    wire        grid_aborted;

    grid_top dut (
        .core_clk(clk), .core_rst(rst),
        .binned_valid(binned_valid), .binned_ready(binned_ready), .binned_region(1'b1),
        .binned_seq(binned_seq), .dir_addr(dir_addr), .dir_data(dir_data),
        .region_free_valid(region_free_valid), .region_free_region(region_free_region),
        .grid_abort(grid_abort),
        .sdram_req_valid(req_valid), .sdram_req_ready(req_ready), .sdram_req_write(req_write),
        .sdram_req_addr(req_addr), .sdram_wdata_valid(wdata_valid), .sdram_wdata_ready(1'b0),
        .sdram_wdata(wdata), .sdram_rdata_valid(rdata_valid), .sdram_rdata(rdata),
        .sdram_wdone(1'b0), .sdram_port_ready(1'b1),
        .bs_valid(bs_valid), .bs_ready(bs_ready), .bs_hdr(bs_hdr), .bs_data(bs_data),
        .bs_row(bs_row), .bs_col(bs_col), .bs_last_col(bs_last_col), .bs_channel(bs_channel),
        .bs_band(bs_band), .bs_exp(bs_exp), .grid_sat(grid_sat), .bs_seq(bs_seq),
        .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_data(cfg_data), .cfg_refused(cfg_refused),
        .grid_busy(grid_busy), .grid_aborted(grid_aborted));

    integer passed = 0;
    integer failed = 0;
    integer band_failed = 0;
    integer flag_errors = 0;
    integer handoffs = 0;

    task check;
        input condition;
        input [8*48-1:0] what;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                band_failed = band_failed + 1;
                if (failed < 20)
                    $display("FAIL: %0s (channel %0d band %0d row %0d col %0d)", what,
                             bs_channel, bs_band, bs_row, bs_col);
            end
        end
    endtask

    function integer sat;
        input integer value;
        input integer bits;
        integer limit;
        begin
            limit = (1 << (bits - 1)) - 1;
            if (value > limit)
                sat = limit;
            else if (value < -limit)
                sat = -limit;
            else
                sat = value;
        end
    endfunction

    // Records, kernel and shifts
    localparam integer MAX_RECORDS = 1200;
    integer kernel [0:1023];
    integer shift [0:31];
    integer rec_channel [0:MAX_RECORDS-1];
    integer rec_u [0:MAX_RECORDS-1];
    integer rec_v [0:MAX_RECORDS-1];
    integer rec_re [0:MAX_RECORDS-1];
    integer rec_im [0:MAX_RECORDS-1];
    integer records = 0;

    // Bins as lists of record numbers
    localparam integer BIN_SLOTS = 1200;
    integer bin_count [0:255];
    integer bin_list [0:255][0:BIN_SLOTS-1];
    integer bin_head [0:255];

    // SDRAM contents by word address
    reg [31:0] sdram [0:262143];

    function integer band_of_row;
        input integer row;
        begin
            band_of_row = ((row - 16 + 256) % 256) / 32;
        end
    endfunction

    function integer centre;
        input integer coordinate;
        begin
            centre = (16384 + coordinate + 64) >>> 7;
        end
    endfunction

    task add_record;
        input integer channel;
        input integer u;
        input integer v;
        input integer re;
        input integer im;
        integer r0, low, high;
        begin
            rec_channel[records] = channel;
            rec_u[records] = u;
            rec_v[records] = v;
            rec_re[records] = re;
            rec_im[records] = im;
            r0 = centre(v);
            low = band_of_row(r0 - 5);
            high = band_of_row(r0 + 3);
            bin_list[channel * 8 + low][bin_count[channel * 8 + low]] = records;
            bin_count[channel * 8 + low] = bin_count[channel * 8 + low] + 1;
            if (high != low) begin
                bin_list[channel * 8 + high][bin_count[channel * 8 + high]] = records;
                bin_count[channel * 8 + high] = bin_count[channel * 8 + high] + 1;
            end
            records = records + 1;
        end
    endtask

    // Lay the bins out as block chains
    task write_bins;
        integer bin, block, n, k, next_block;
        begin
            next_block = 40;
            for (bin = 0; bin < 256; bin = bin + 1) begin
                bin_head[bin] = 0;
                if (bin_count[bin] != 0) begin
                    bin_head[bin] = next_block;
                    block = next_block;
                    next_block = next_block + 1;
                    for (n = 0; n < bin_count[bin]; n = n + 1) begin
                        if (n != 0 && n % 255 == 0) begin
                            sdram[block * 512 + 510] = next_block;
                            sdram[block * 512 + 511] = 0;
                            block = next_block;
                            next_block = next_block + 1;
                        end
                        k = bin_list[bin][n];
                        sdram[block * 512 + 2 * (n % 255)] = {rec_v[k][15:0], rec_u[k][15:0]};
                        sdram[block * 512 + 2 * (n % 255) + 1] = {rec_im[k][15:0], rec_re[k][15:0]};
                    end
                    for (n = bin_count[bin] % 255; n < 255 && n != 0; n = n + 1) begin
                        sdram[block * 512 + 2 * n] = 32'd0;
                        sdram[block * 512 + 2 * n + 1] = 32'd0;
                    end
                end
            end
            $display("grid_top_tb: %0d records in %0d blocks", records, next_block - 40);
        end
    endtask

    // Directory with one cycle of latency
    always @(posedge clk) begin
        if (dir_addr[8])
            dir_data <= {bin_count[dir_addr[7:0]][17:0], bin_head[dir_addr[7:0]][14:0]};
        else
            dir_data <= 33'd0;
    end

    // SDRAM read port with random acceptance and latency
    integer pending_addr [0:63];
    integer pending_time [0:63];
    integer pending_w = 0;
    integer pending_r = 0;
    integer word_index = 0;
    integer now = 0;

    always @(posedge clk) begin
        now = now + 1;
        if (req_valid && req_ready) begin
            pending_addr[pending_w % 64] = req_addr;
            pending_time[pending_w % 64] = now + 8 + ($unsigned($random) % 24);
            pending_w = pending_w + 1;
        end
        req_ready <= ($unsigned($random) % 4) != 0;
        rdata_valid <= 1'b0;
        if (pending_r != pending_w && pending_time[pending_r % 64] <= now) begin
            rdata_valid <= 1'b1;
            rdata <= sdram[pending_addr[pending_r % 64] * 8 + word_index];
            word_index = word_index + 1;
            if (word_index == 8) begin
                word_index = 0;
                pending_r = pending_r + 1;
            end
        end
    end

    // Reference band
    integer ref_re [0:8191];
    integer ref_im [0:8191];
    integer ref_mask;
    integer ref_exp;
    integer ref_sat [0:31];

    task grid_record;
        input integer k;
        input integer band;
        input integer conjugate;
        integer u, v, c0, r0, fu, fv, tu, tv, x, y, rho, weight, sum, re, im, kc, slot;
        reg signed [63:0] product;
        reg signed [63:0] term_re;
        reg signed [63:0] term_im;
        begin
            u = conjugate ? -rec_u[k] : rec_u[k];
            v = conjugate ? -rec_v[k] : rec_v[k];
            re = rec_re[k];
            im = conjugate ? -rec_im[k] : rec_im[k];
            c0 = centre(u);
            r0 = centre(v);
            fu = 16384 + u - c0 * 128 + 64;
            fv = 16384 + v - r0 * 128 + 64;
            kc = 10 + shift[rec_channel[k]];
            for (tv = 0; tv < 7; tv = tv + 1)
                for (tu = 0; tu < 7; tu = tu + 1) begin
                    x = c0 + tu - 3;
                    y = r0 + tv - 3;
                    rho = (y - 16 - 32 * band + 512) % 256;
                    if (rho < 32) begin
                        product = kernel[tu * 128 + fu] * kernel[tv * 128 + fv];
                        weight = sat((product + 32768) >>> 16, 18);
                        term_re = (re * weight + (64'sd1 <<< (kc - 1))) >>> kc;
                        term_im = (im * weight + (64'sd1 <<< (kc - 1))) >>> kc;
                        slot = rho * 256 + x;
                        sum = ref_re[slot] + term_re;
                        if (sum != sat(sum, 24))
                            ref_sat[rec_channel[k]] = 1;
                        ref_re[slot] = sat(sum, 24);
                        sum = ref_im[slot] + term_im;
                        if (sum != sat(sum, 24))
                            ref_sat[rec_channel[k]] = 1;
                        ref_im[slot] = sat(sum, 24);
                        ref_mask = ref_mask | (1 << rho);
                    end
                end
        end
    endtask

    task reference_band;
        input integer channel;
        input integer band;
        integer n, peak, value, e, mirror;
        begin
            for (n = 0; n < 8192; n = n + 1) begin
                ref_re[n] = 0;
                ref_im[n] = 0;
            end
            ref_mask = 0;
            mirror = (6 - band + 8) % 8;
            for (n = 0; n < bin_count[channel * 8 + band]; n = n + 1)
                grid_record(bin_list[channel * 8 + band][n], band, 0);
            for (n = 0; n < bin_count[channel * 8 + mirror]; n = n + 1)
                grid_record(bin_list[channel * 8 + mirror][n], band, 1);
            peak = 0;
            for (n = 0; n < 8192; n = n + 1) begin
                value = ref_re[n] < 0 ? -ref_re[n] : ref_re[n];
                if (value > peak) peak = value;
                value = ref_im[n] < 0 ? -ref_im[n] : ref_im[n];
                if (value > peak) peak = value;
            end
            ref_exp = 7;
            for (e = 7; e >= 0; e = e - 1)
                if (peak < (1 << (16 + e)))
                    ref_exp = e;
        end
    endtask

    function integer scaled;
        input integer value;
        input integer e;
        begin
            if (e == 0)
                scaled = sat(value, 18);
            else
                scaled = sat((value + (1 << (e - 1))) >>> e, 18);
        end
    endfunction

    // Check the band stream
    integer headers = 0;
    integer beats = 0;
    integer expect_channel = 0;
    integer expect_band = 0;
    integer expect_rho = 0;
    integer expect_col = 0;
    integer rows_left = 0;
    integer saturated_bands = 0;
    integer rho_now;
    integer current_seq = 77;
    integer aborted_beats = 0;

    // Dump 78 is aborted, so its beats are only counted
    always @(posedge clk) begin
        bs_ready <= ($unsigned($random) % 8) != 0;
        if (bs_valid && bs_ready && bs_hdr && bs_seq != current_seq) begin
            current_seq = bs_seq;
            expect_channel = 0;
            expect_band = 0;
            rows_left = 0;
        end
        if (bs_valid && bs_ready && bs_seq == 32'd78)
            aborted_beats = aborted_beats + 1;
        else if (bs_valid && bs_ready) begin
            if (bs_hdr) begin
                if (band_failed != 0)
                    $display("grid_top_tb: %0d failures in the band before channel %0d band %0d",
                             band_failed, bs_channel, bs_band);
                band_failed = 0;
                check(rows_left == 0, "band ended early");
                check(bs_channel == expect_channel && bs_band == expect_band, "band order");
                reference_band(bs_channel, bs_band);
                check(bs_data[31:0] == ref_mask[31:0], "touched rows");
                if (ref_mask != 0)
                    check(bs_exp == ref_exp, "band exponent");
                if (bs_band == 3'd7) begin
                    check(grid_sat == ref_sat[bs_channel], "channel saturation");
                    if (grid_sat)
                        saturated_bands = saturated_bands + 1;
                end
                check(bs_seq == 32'd77 || bs_seq == 32'd79, "dump number");
                rows_left = ref_mask;
                expect_col = 0;
                headers = headers + 1;
                if (expect_band == 7) begin
                    expect_band = 0;
                    expect_channel = expect_channel + 1;
                end else
                    expect_band = expect_band + 1;
            end else begin
                rho_now = (bs_row - 16 - 32 * bs_band + 512) % 256;
                check(rows_left[rho_now], "row was touched");
                check(bs_col == expect_col, "column order");
                check(bs_last_col == (bs_col == 8'd255), "last column flag");
                if (failed < 6 && ($signed(bs_data[17:0]) != scaled(ref_re[rho_now * 256 + bs_col], bs_exp)))
                    $display("  got %0d %0d, expected %0d %0d, unscaled %0d %0d, exponent %0d",
                             $signed(bs_data[17:0]), $signed(bs_data[35:18]),
                             scaled(ref_re[rho_now * 256 + bs_col], bs_exp),
                             scaled(ref_im[rho_now * 256 + bs_col], bs_exp),
                             ref_re[rho_now * 256 + bs_col], ref_im[rho_now * 256 + bs_col], bs_exp);
                check($signed(bs_data[17:0]) == scaled(ref_re[rho_now * 256 + bs_col], bs_exp) &&
                      $signed(bs_data[35:18]) == scaled(ref_im[rho_now * 256 + bs_col], bs_exp),
                      "cell value");
                if (bs_col == 8'd255) begin
                    check((rows_left & ((1 << rho_now) - 1)) == 0, "row order");
                    rows_left = rows_left & ~(1 << rho_now);
                    expect_col = 0;
                end else
                    expect_col = expect_col + 1;
                beats = beats + 1;
            end
        end
    end

    integer i;
    integer freed = 0;

    integer aborts = 0;

    always @(posedge clk) begin
        if (region_free_valid)
            freed = freed + 1;
        if (grid_aborted)
            aborts = aborts + 1;
    end

    initial begin
        for (i = 0; i < 256; i = i + 1)
            bin_count[i] = 0;
        for (i = 0; i < 32; i = i + 1) begin
            shift[i] = (i * 3) % 8;
            ref_sat[i] = 0;
        end
        shift[31] = 0;
        for (i = 0; i < 896; i = i + 1)
            kernel[i] = ((i * 7919) % 131071) - 40000;
        for (i = 896; i < 1024; i = i + 1)
            kernel[i] = 0;

        // Spread records over the plane in channel 0
        for (i = 0; i < 300; i = i + 1)
            add_record(0, ($random % 15800), ($random % 15800), $random % 32000, $random % 32000);

        // Half-slot v values near band edges in channel 5
        for (i = 0; i < 40; i = i + 1)
            add_record(5, ($random % 2000), 64 + 128 * (($random % 8) * 4 - 12) + ($random % 2), 9000, -7000);

        // One bright slot over a chained bin in channel 31
        for (i = 0; i < 600; i = i + 1)
            add_record(31, 2000, -1200, 32767, 32767);

        write_bins;

        repeat (4) @(posedge clk);
        rst <= 1'b0;

        // Wait for the clear, then load the tables
        $display("grid_top_tb: clearing");
        @(posedge clk);
        while (grid_busy)
            @(posedge clk);
        $display("grid_top_tb: loading kernel and shifts");
        for (i = 0; i < 1024; i = i + 1) begin
            cfg_we <= 1'b1;
            cfg_addr <= i;
            cfg_data <= kernel[i];
            @(posedge clk);
        end
        for (i = 0; i < 32; i = i + 1) begin
            cfg_we <= 1'b1;
            cfg_addr <= 11'h400 + i;
            cfg_data <= shift[i];
            @(posedge clk);
        end
        cfg_we <= 1'b0;
        @(posedge clk);

        // Hand over one dump
        $display("grid_top_tb: gridding dump 77");
        binned_seq <= 32'd77;
        binned_valid <= 1'b1;
        @(posedge clk);
        while (!binned_ready)
            @(posedge clk);
        binned_valid <= 1'b0;

        while (headers < 256) begin
            @(posedge clk);
            if (headers % 64 == 0 && bs_valid && bs_hdr && bs_ready)
                $display("grid_top_tb: channel %0d", bs_channel);
        end
        repeat (20) @(posedge clk);
        check(freed == 1, "region freed once");
        check(!grid_busy, "idle after the dump");
        check(saturated_bands == 1, "saturation seen on channel 31");

        // Abort the next dump in mid-band
        $display("grid_top_tb: aborting dump 78");
        binned_seq <= 32'd78;
        binned_valid <= 1'b1;
        @(posedge clk);
        while (!binned_ready)
            @(posedge clk);
        binned_valid <= 1'b0;
        repeat (3000) @(posedge clk);
        grid_abort <= 1'b1;
        @(posedge clk);
        grid_abort <= 1'b0;
        repeat (4) @(posedge clk);
        check(freed == 2, "aborted region freed");
        check(aborts == 1, "abort flagged");
        while (grid_busy)
            @(posedge clk);
        $display("grid_top_tb: %0d beats of dump 78 before the abort", aborted_beats);

        // Grid the same bins again
        $display("grid_top_tb: gridding dump 79");
        binned_seq <= 32'd79;
        binned_valid <= 1'b1;
        @(posedge clk);
        while (!binned_ready)
            @(posedge clk);
        binned_valid <= 1'b0;
        while (headers < 512) begin
            @(posedge clk);
            if (headers % 64 == 0 && bs_valid && bs_hdr && bs_ready)
                $display("grid_top_tb: channel %0d", bs_channel);
        end
        repeat (20) @(posedge clk);
        check(freed == 3, "region freed after the repeat");
        check(!grid_busy, "idle after the repeat");
        check(saturated_bands == 2, "saturation seen again");

        check(flag_errors == 0, "idle flags follow the sequencer");
        check(handoffs == 3, "one hand-off per dump");
        $display("grid_top_tb: %0d hand-offs, %0d idle flag errors", handoffs, flag_errors);
        $display("grid_top_tb: %0d headers, %0d cells", headers, beats);
        $display("grid_top_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "grid_top_tb failed");
        $finish;
    end

    // Check the decoded idle flags and the hand-off
    always @(posedge clk)
        if (!rst && !dut.scheduler_reset) begin
            if (dut.scheduler.idle !== (dut.scheduler.main_state == 4'd2) ||
                dut.scheduler.ready_idle !== dut.scheduler.idle) begin
                flag_errors = flag_errors + 1;
                if (flag_errors < 5)
                    $display("FAIL: idle flags %b %b in state %0d at %0t", dut.scheduler.idle,
                             dut.scheduler.ready_idle, dut.scheduler.main_state, $time);
            end
            if (binned_ready) begin
                handoffs = handoffs + 1;
                if (!binned_valid)
                    $display("FAIL: binned_ready without an offer at %0t", $time);
                check(binned_valid, "offer present at the hand-off");
            end
        end

    // Stop a hung run
    initial begin
        #20000000;
        $display("grid_top_tb: timeout with %0d headers", headers);
        $display("grid_top_tb: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "grid_top_tb timed out");
    end

endmodule
