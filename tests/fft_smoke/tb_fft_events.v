// fft_top abort and port-down testbench

`timescale 1ns/1ps

module tb_fft_events;

    parameter CHANNELS = 3;
    parameter HEADROOM = 1;
    parameter TIMEOUT = 2000000;
    parameter ABORT_BOUND = 300000;

    localparam [20:0] ROW_BASE   = 21'd20480 << 6;
    localparam [20:0] IMAGE_BASE = 21'd24576 << 6;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg         bs_valid = 1'b0;
    wire        bs_ready;
    reg         bs_hdr = 1'b0;
    reg  [35:0] bs_data = 36'd0;
    reg  [7:0]  bs_row = 8'd0, bs_col = 8'd0;
    reg  [4:0]  bs_channel = 5'd0;
    reg  [2:0]  bs_band = 3'd0, bs_exp = 3'd0;
    reg         bs_grid_sat = 1'b0;
    reg  [31:0] bs_seq = 32'd0;
    reg         corr_write = 1'b0;
    reg  [7:0]  corr_address = 8'd0;
    reg  [17:0] corr_data = 18'd0;
    reg         abort = 1'b0;
    reg  [31:0] abort_seq = 32'd0;
    wire        abort_busy;
    reg         port_up = 1'b1;

    wire        p2_req_valid, p2_req_write, p2_wdata_valid;
    wire [20:0] p2_req_addr;
    wire [31:0] p2_wdata;
    reg         p2_req_chance = 1'b0, p2_wdata_chance = 1'b0, p2_wdone = 1'b0;
    wire        p2_req_ready = p2_req_chance & port_up, p2_wdata_ready = p2_wdata_chance & port_up;
    wire        p3_req_valid, p3_req_write;
    wire [20:0] p3_req_addr;
    reg         p3_req_chance = 1'b0, p3_rdata_valid = 1'b0;
    wire        p3_req_ready = p3_req_chance & port_up;
    reg  [31:0] p3_rdata = 32'd0;
    wire        p4_req_valid, p4_req_write, p4_wdata_valid;
    wire [20:0] p4_req_addr;
    wire [31:0] p4_wdata;
    reg         p4_req_chance = 1'b0, p4_wdata_chance = 1'b0, p4_wdone = 1'b0;
    wire        p4_req_ready = p4_req_chance & port_up, p4_wdata_ready = p4_wdata_chance & port_up;
    wire        image_valid;
    reg         image_ready = 1'b0;
    wire [4:0]  image_channel;
    wire        image_slot;
    wire [31:0] image_seq;
    wire [8:0]  image_exponent;
    wire        image_grid_sat, image_fft_sat;

    fft_top dut (
        .clk(clk), .rst(rst),
        .bs_valid(bs_valid), .bs_ready(bs_ready), .bs_hdr(bs_hdr), .bs_data(bs_data), .bs_row(bs_row),
        .bs_col(bs_col), .bs_last_col(bs_col == 8'd255), .bs_channel(bs_channel), .bs_band(bs_band),
        .bs_exp(bs_exp), .bs_grid_sat(bs_grid_sat),
        .dump_slot(1'b0), .dump_seq(bs_seq), .corr_headroom(HEADROOM[7:0]),
        .corr_write(corr_write), .corr_address(corr_address), .corr_data(corr_data),
        .abort(abort), .abort_seq(abort_seq), .abort_busy(abort_busy),
        .p2_req_valid(p2_req_valid), .p2_req_ready(p2_req_ready), .p2_req_write(p2_req_write), .p2_req_addr(p2_req_addr),
        .p2_wdata_valid(p2_wdata_valid), .p2_wdata_ready(p2_wdata_ready), .p2_wdata(p2_wdata), .p2_wdone(p2_wdone),
        .p2_port_ready(port_up),
        .p3_req_valid(p3_req_valid), .p3_req_ready(p3_req_ready), .p3_req_write(p3_req_write), .p3_req_addr(p3_req_addr),
        .p3_rdata_valid(p3_rdata_valid), .p3_rdata(p3_rdata), .p3_port_ready(port_up),
        .p4_req_valid(p4_req_valid), .p4_req_ready(p4_req_ready), .p4_req_write(p4_req_write), .p4_req_addr(p4_req_addr),
        .p4_wdata_valid(p4_wdata_valid), .p4_wdata_ready(p4_wdata_ready), .p4_wdata(p4_wdata), .p4_wdone(p4_wdone),
        .p4_port_ready(port_up),
        .image_valid(image_valid), .image_ready(image_ready), .image_channel(image_channel), .image_slot(image_slot),
        .image_seq(image_seq), .image_exponent(image_exponent), .image_grid_sat(image_grid_sat),
        .image_fft_sat(image_fft_sat)
    );

    // SDRAM regions, slot ignored
    reg [31:0] row_memory [0:CHANNELS*65536-1];
    reg [31:0] image_memory [0:CHANNELS*32768-1];
    reg [17:0] correction [0:255];
    integer errors = 0;
    integer index;

    // The model drops every accepted request when the ports go down, as a sys_clk reset does, so a
    // late data word or a wait for wdone shows up as an error or a time-out.
    reg port_was_up = 1'b1;
    wire port_drop = port_was_up & ~port_up;

    always @(posedge clk)
        port_was_up <= port_up;

    // write the row region
    reg [20:0] write_queue [0:63];
    integer write_head = 0, write_tail = 0, write_word = 0, write_pending = 0;
    always @(posedge clk) begin
        p2_req_chance <= ($random & 3) != 0;
        p2_wdata_chance <= ($random & 3) != 0;
        p2_wdone <= 1'b0;
        if (port_drop) begin
            write_head = write_tail;
            write_word = 0;
            write_pending = 0;
        end
        if (p2_req_valid && p2_req_ready) begin
            if (!p2_req_write || p2_req_addr < ROW_BASE || p2_req_addr >= ROW_BASE + CHANNELS*8192) begin
                $display("FAIL port 2 request %h", p2_req_addr);
                errors = errors + 1;
            end
            write_queue[write_tail % 64] = p2_req_addr;
            write_tail = write_tail + 1;
        end
        if (p2_wdata_valid && p2_wdata_ready) begin
            if (write_head == write_tail) begin
                $display("FAIL port 2 data without a request at %0t", $time);
                errors = errors + 1;
            end else begin
                row_memory[(write_queue[write_head % 64] - ROW_BASE) * 8 + write_word] = p2_wdata;
                write_word = write_word + 1;
                if (write_word == 8) begin
                    write_word = 0;
                    write_head = write_head + 1;
                    write_pending = write_pending + 1;
                end
            end
        end
        if (port_up && write_pending != 0 && ($random & 7) == 0) begin
            p2_wdone <= 1'b1;
            write_pending = write_pending - 1;
        end
    end

    // read the row region back
    reg [20:0] read_queue [0:255];
    integer read_head = 0, read_tail = 0, read_word = 0;
    always @(posedge clk) begin
        p3_req_chance <= ($random & 3) != 0;
        p3_rdata_valid <= 1'b0;
        if (port_drop) begin
            read_head = read_tail;
            read_word = 0;
        end
        if (p3_req_valid && p3_req_ready) begin
            if (p3_req_write || p3_req_addr < ROW_BASE || p3_req_addr >= ROW_BASE + CHANNELS*8192) begin
                $display("FAIL port 3 request %h", p3_req_addr);
                errors = errors + 1;
            end
            read_queue[read_tail % 256] = p3_req_addr;
            read_tail = read_tail + 1;
        end
        if (port_up && read_head != read_tail && ($random & 3) != 0) begin
            p3_rdata_valid <= 1'b1;
            p3_rdata <= row_memory[(read_queue[read_head % 256] - ROW_BASE) * 8 + read_word];
            read_word = read_word + 1;
            if (read_word == 8) begin
                read_word = 0;
                read_head = read_head + 1;
            end
        end
    end

    // write the image region
    reg [20:0] image_queue [0:63];
    reg [20:0] image_offset;
    integer image_head = 0, image_tail = 0, image_word = 0, image_pending = 0;
    always @(posedge clk) begin
        p4_req_chance <= ($random & 3) != 0;
        p4_wdata_chance <= ($random & 3) != 0;
        p4_wdone <= 1'b0;
        if (port_drop) begin
            image_head = image_tail;
            image_word = 0;
            image_pending = 0;
        end
        if (p4_req_valid && p4_req_ready) begin
            image_offset = p4_req_addr - IMAGE_BASE;
            if (!p4_req_write || p4_req_addr < IMAGE_BASE || image_offset[16:12] >= CHANNELS) begin
                $display("FAIL port 4 request %h", p4_req_addr);
                errors = errors + 1;
            end
            image_queue[image_tail % 64] = p4_req_addr;
            image_tail = image_tail + 1;
        end
        if (p4_wdata_valid && p4_wdata_ready) begin
            if (image_head == image_tail) begin
                $display("FAIL port 4 data without a request at %0t", $time);
                errors = errors + 1;
            end else begin
                image_offset = image_queue[image_head % 64] - IMAGE_BASE;
                image_memory[(image_offset[16:12] * 4096 + image_offset[11:0]) * 8 + image_word] = p4_wdata;
                image_word = image_word + 1;
                if (image_word == 8) begin
                    image_word = 0;
                    image_head = image_head + 1;
                    image_pending = image_pending + 1;
                end
            end
        end
        if (port_up && image_pending != 0 && ($random & 7) == 0) begin
            p4_wdone <= 1'b1;
            image_pending = image_pending - 1;
        end
    end

    // count cycles for the wait items
    integer now = 0;
    integer p2_requests = 0, p4_requests = 0;
    always @(posedge clk) begin
        now = now + 1;
        if (p2_req_valid && p2_req_ready)
            p2_requests = p2_requests + 1;
        if (p4_req_valid && p4_req_ready)
            p4_requests = p4_requests + 1;
    end

    // hold the ports down for a while, as a sys_clk reset alone does
    integer down_left = 0, down_cycles = 0;
    always @(posedge clk) begin
        if (down_left > 0) begin
            down_left = down_left - 1;
            port_up <= down_left == 0;
        end
        down_cycles = port_up ? 0 : down_cycles + 1;
        if (down_cycles > 3 && image_valid) begin
            $display("FAIL image of channel %0d offered while the ports are down at %0t", image_channel, $time);
            errors = errors + 1;
        end
    end

    // check that an abort ends within its bound and that no image of the dump follows it
    reg         abort_late = 1'b0, watching = 1'b0;
    reg  [31:0] aborted_seq = 32'd0;
    integer     busy_cycles = 0;
    always @(posedge clk) begin
        abort_late <= abort;
        if (abort && abort_busy) begin
            $display("FAIL abort pulsed while abort_busy is high");
            errors = errors + 1;
        end
        if (abort_late && !abort_busy) begin
            $display("FAIL abort_busy did not rise after abort");
            errors = errors + 1;
        end
        if (abort) begin
            watching <= 1'b0;
            aborted_seq <= abort_seq;
        end else if (abort_late) begin
            watching <= 1'b1;
        end
        busy_cycles = abort_busy ? busy_cycles + 1 : 0;
        if (busy_cycles == ABORT_BOUND) begin
            $display("FAIL abort_busy high for %0d cycles", ABORT_BOUND);
            errors = errors + 1;
        end
        if (watching && !abort_busy && image_valid && image_seq == aborted_seq) begin
            $display("FAIL image of channel %0d of aborted dump %0d after abort_busy fell", image_channel, image_seq);
            errors = errors + 1;
        end
    end

    // count the abort paths taken, so that the runner can tell that a case reached them
    integer padded = 0, skipped = 0, closed = 0, filtered = 0;
    always @(posedge clk) begin
        if (dut.rows.in_row && dut.rows.band_cancel && dut.rows.row_take)
            padded = padded + 1;
        if (dut.columns.state == 3'd7 && dut.columns.set_release != 2'b00)
            skipped = skipped + 1;
        if (dut.rows.cancel_close)
            closed = closed + 1;
        if (bs_valid && bs_ready && !dut.slice_keep)
            filtered = filtered + 1;
    end

    // log announced images with their region
    integer image_file, images = 0;
    reg [8*32-1:0] image_name;
    always @(posedge clk) begin
        image_ready <= ($random & 1) != 0;
        if (image_valid && image_ready) begin
            if (image_head != image_tail || image_pending != 0) begin
                $display("FAIL image %0d announced before its last write completed", image_channel);
                errors = errors + 1;
            end
            $fwrite(image_file, "%0d %0d %0d %0d %0d %0d\n", image_channel, image_slot, image_seq,
                    image_exponent, image_grid_sat, image_fft_sat);
            $fflush(image_file);
            $sformat(image_name, "image%0d.hex", images);
            $writememh(image_name, image_memory, image_channel * 32768, image_channel * 32768 + 32767);
            $display("image %0d: channel %0d of dump %0d announced at cycle %0d", images, image_channel, image_seq, now);
            images = images + 1;
        end
    end

    // Drive the items on the falling edge. Verilator can let a process that waits on the rising edge
    // change the inputs before the design samples them.
    integer item_file, fields, baseline, expected;
    reg [3:0]  kind;
    reg [35:0] f_data;
    reg [31:0] f_seq;
    reg [7:0]  f_row;
    reg [4:0]  f_channel;
    reg [2:0]  f_band, f_exp;
    reg        f_hdr, f_sat;

    initial begin
        for (index = 0; index < CHANNELS*65536; index = index + 1)
            row_memory[index] = 32'hDEADBEEF;
        for (index = 0; index < CHANNELS*32768; index = index + 1)
            image_memory[index] = 32'hDEADBEEF;
        if (!$value$plusargs("images=%d", expected))
            expected = 0;
        $readmemh("correction.hex", correction);
        image_file = $fopen("images.txt", "w");
        item_file = $fopen("items.txt", "r");
        repeat (4) @(negedge clk);
        rst <= 1'b0;

        // load the correction table
        for (index = 0; index < 256; index = index + 1) begin
            corr_write <= 1'b1;
            corr_address <= index[7:0];
            corr_data <= correction[index];
            @(negedge clk);
        end
        corr_write <= 1'b0;

        while (!$feof(item_file)) begin
            fields = $fscanf(item_file, "%h %h %h %h %h %h %h %h %h\n", kind, f_hdr, f_data, f_row, f_channel,
                             f_band, f_exp, f_sat, f_seq);
            if (fields != 9) begin
                $display("FAIL unreadable item line");
                errors = errors + 1;
            end else if (kind == 4'd0) begin
                while (($random & 15) == 0) begin
                    bs_valid <= 1'b0;
                    @(negedge clk);
                end
                bs_valid <= 1'b1;
                bs_hdr <= f_hdr;
                bs_data <= f_data;
                bs_col <= f_hdr ? 8'd0 : (bs_hdr ? 8'd0 : bs_col + 8'd1);
                bs_row <= f_row;
                bs_channel <= f_channel;
                bs_band <= f_band;
                bs_exp <= f_exp;
                bs_grid_sat <= f_sat;
                bs_seq <= f_seq;
                while (!bs_ready && now < TIMEOUT) @(negedge clk);
                @(negedge clk);
                bs_valid <= 1'b0;
                if (f_hdr && f_band == 3'd0)
                    $display("channel %0d of dump %0d started at cycle %0d", f_channel, f_seq, now);
            end else if (kind == 4'd1) begin
                while (abort_busy && now < TIMEOUT) @(negedge clk);
                $display("abort of dump %0d at cycle %0d", f_seq, now);
                abort <= 1'b1;
                abort_seq <= f_seq;
                @(negedge clk);
                abort <= 1'b0;
            end else if (kind == 4'd2) begin
                $display("ports down for %0d cycles at cycle %0d", f_seq, now);
                port_up <= 1'b0;
                down_left = f_seq;
            end else if (kind == 4'd3) begin
                baseline = p2_requests;
                while (p2_requests < baseline + f_seq && now < TIMEOUT) @(negedge clk);
            end else if (kind == 4'd4) begin
                baseline = p4_requests;
                while (p4_requests < baseline + f_seq && now < TIMEOUT) @(negedge clk);
            end else if (kind == 4'd5) begin
                while (images < f_seq && now < TIMEOUT) @(negedge clk);
            end else begin
                repeat (f_seq) @(negedge clk);
            end
            if (now >= TIMEOUT) begin
                $display("FAIL time-out at item %0d", kind);
                errors = errors + 1;
                $display("abort paths: %0d padded samples, %0d sets skipped, %0d halves closed, %0d words filtered",
                         padded, skipped, closed, filtered);
                $fclose(image_file);
                $display("testbench errors %0d", errors);
                $finish;
            end
        end
        bs_valid <= 1'b0;

        // wait for the expected images, then for any that should not come
        while ((images < expected || abort_busy || !port_up) && now < TIMEOUT)
            @(negedge clk);
        if (images < expected || abort_busy) begin
            $display("FAIL %0d of %0d images and abort_busy %0d at the time-out", images, expected, abort_busy);
            errors = errors + 1;
        end
        repeat (100000) @(negedge clk);
        $display("abort paths: %0d padded samples, %0d sets skipped, %0d halves closed, %0d words filtered",
                 padded, skipped, closed, filtered);
        $fclose(image_file);
        $display("testbench errors %0d", errors);
        $finish;
    end

endmodule
