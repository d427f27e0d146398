// Row pass, column pass and correction testbench

`timescale 1ns/1ps

module tb_column;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #6.667 clk = ~clk;

    reg         bs_valid = 1'b0;
    wire        bs_ready;
    reg         bs_hdr = 1'b0;
    reg  [35:0] bs_data = 36'd0;
    reg  [7:0]  bs_row = 8'd0, bs_col = 8'd0;
    reg         bs_last_col = 1'b0;
    reg  [4:0]  bs_channel = 5'd0;
    reg  [2:0]  bs_band = 3'd0, bs_exp = 3'd0;
    reg         bs_grid_sat = 1'b0;
    reg  [7:0]  corr_headroom = 8'd0;
    reg         corr_write = 1'b0;
    reg  [7:0]  corr_address = 8'd0;
    reg  [17:0] corr_data = 18'd0;
    wire        p2_req_valid, p2_req_write, p2_wdata_valid;
    reg         p2_req_ready = 1'b0, p2_wdata_ready = 1'b0, p2_wdone = 1'b0;
    wire [20:0] p2_req_addr;
    wire [31:0] p2_wdata;
    wire        p3_req_valid, p3_req_write;
    reg         p3_req_ready = 1'b0, p3_rdata_valid = 1'b0;
    wire [20:0] p3_req_addr;
    reg  [31:0] p3_rdata = 32'd0;
    wire        p4_req_valid, p4_req_write, p4_wdata_valid;
    reg         p4_req_ready = 1'b0, p4_wdata_ready = 1'b0, p4_wdone = 1'b0;
    wire [20:0] p4_req_addr;
    wire [31:0] p4_wdata;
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
        .bs_col(bs_col), .bs_last_col(bs_last_col), .bs_channel(bs_channel), .bs_band(bs_band),
        .bs_exp(bs_exp), .bs_grid_sat(bs_grid_sat),
        .dump_slot(1'b1), .dump_seq(32'd77), .corr_headroom(corr_headroom),
        .corr_write(corr_write), .corr_address(corr_address), .corr_data(corr_data),
        .p2_req_valid(p2_req_valid), .p2_req_ready(p2_req_ready), .p2_req_write(p2_req_write),
        .p2_req_addr(p2_req_addr), .p2_wdata_valid(p2_wdata_valid), .p2_wdata_ready(p2_wdata_ready),
        .p2_wdata(p2_wdata), .p2_wdone(p2_wdone), .p2_port_ready(1'b1),
        .p3_req_valid(p3_req_valid), .p3_req_ready(p3_req_ready), .p3_req_write(p3_req_write),
        .p3_req_addr(p3_req_addr), .p3_rdata_valid(p3_rdata_valid), .p3_rdata(p3_rdata), .p3_port_ready(1'b1),
        .p4_req_valid(p4_req_valid), .p4_req_ready(p4_req_ready), .p4_req_write(p4_req_write),
        .p4_req_addr(p4_req_addr), .p4_wdata_valid(p4_wdata_valid), .p4_wdata_ready(p4_wdata_ready),
        .p4_wdata(p4_wdata), .p4_wdone(p4_wdone), .p4_port_ready(1'b1),
        .image_valid(image_valid), .image_ready(image_ready), .image_channel(image_channel),
        .image_slot(image_slot), .image_seq(image_seq), .image_exponent(image_exponent),
        .image_grid_sat(image_grid_sat), .image_fft_sat(image_fft_sat));

    integer errors = 0;
    integer seed = 9;

    task fail;
        input [8*100-1:0] text;
        begin
            if (errors < 12)
                $display("  MISMATCH %0s", text);
            errors = errors + 1;
        end
    endtask

    // Expected values per channel
    localparam ROW_BASE = 20480 << 6;
    localparam IMAGE_BASE = 24576 << 6;
    reg [31:0] want_rows [0:32*32*256*8-1];
    reg [31:0] want_image [0:32*32768-1];
    reg [31:0] want_groups [0:31];
    reg [7:0]  want_exponent [0:31];
    reg [7:0]  want_exponent_full [0:31];
    reg        want_grid_sat [0:31];
    reg        want_fft_sat [0:31];
    reg [17:0] correction [0:255];
    integer    fd, status, channel, g, k, index, headroom;
    reg [63:0] value, a, b, c, d, e;

    initial begin
        fd = $fopen("column_setup.hex", "r");
        status = $fscanf(fd, "%h", headroom);
        for (index = 0; index < 256; index = index + 1) begin
            status = $fscanf(fd, "%h", value);
            correction[index] = value[17:0];
        end
        $fclose(fd);
        fd = $fopen("column_out.hex", "r");
        for (channel = 0; channel < 32; channel = channel + 1) begin
            status = $fscanf(fd, "%h %h %h %h %h %h", a, b, c, d, e, value);
            if (status != 6 || a != channel) begin
                $display("FAIL column_out.hex is out of step at channel %0d", channel);
                $finish;
            end
            want_exponent_full[channel] = b[7:0];
            want_exponent[channel] = c[7:0];
            want_grid_sat[channel] = d[0];
            want_fft_sat[channel] = e[0];
            want_groups[channel] = value[31:0];
            for (g = 0; g < 32; g = g + 1)
                if (value[g])
                    for (index = 0; index < 256 * 8; index = index + 1) begin
                        status = $fscanf(fd, "%h", a);
                        want_rows[((channel * 32 + g) * 256 * 8) + index] = a[31:0];
                    end
            for (index = 0; index < 32768; index = index + 1) begin
                status = $fscanf(fd, "%h", a);
                want_image[channel * 32768 + index] = a[31:0];
            end
        end
        if (status != 1) begin
            $display("FAIL column_out.hex is short");
            $finish;
        end
        $fclose(fd);
        $display("column: expected row-pass words and images loaded");
    end

    // SDRAM: row-pass area filled with stale words, so unwritten groups must be skipped
    reg [31:0] row_memory [0:32*8192*8-1];
    reg [31:0] image_memory [0:2*32*4096*8-1];
    reg        group_written [0:32*8192-1];
    initial begin
        for (index = 0; index < 32*8192*8; index = index + 1)
            row_memory[index] = 32'hdeadbeef;
        for (index = 0; index < 32*8192; index = index + 1)
            group_written[index] = 1'b0;
    end

    // write ports: requests and data paired in order, wdone after a random latency
    reg [20:0] p2_queue [0:63];
    reg [31:0] p2_data [0:1023];
    integer    p2_head = 0, p2_tail = 0, p2_data_head = 0, p2_data_tail = 0;
    integer    p2_due [0:255];
    integer    p2_done_head = 0, p2_done_tail = 0;
    reg [20:0] p4_queue [0:63];
    reg [31:0] p4_data [0:1023];
    integer    p4_head = 0, p4_tail = 0, p4_data_head = 0, p4_data_tail = 0;
    integer    p4_due [0:255];
    integer    p4_done_head = 0, p4_done_tail = 0, p4_outstanding = 0;
    reg [20:0] p3_queue [0:63];
    integer    p3_head = 0, p3_tail = 0, p3_word = 0, p3_wait = 0, p3_reads = 0, p3_stale = 0;
    integer    cycle = 0, offset, burst, row_writes = 0, extra_writes = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        p2_req_ready <= ($random(seed) & 3) != 0;
        p2_wdata_ready <= ($random(seed) & 7) != 0;
        p3_req_ready <= ($random(seed) & 3) != 0;
        p4_req_ready <= ($random(seed) & 3) != 0;
        p4_wdata_ready <= ($random(seed) & 7) != 0;
        p2_wdone <= 1'b0;
        p4_wdone <= 1'b0;
        p3_rdata_valid <= 1'b0;

        // port 2, row-pass writes
        if (p2_req_valid && p2_req_ready) begin
            if (!p2_req_write)
                fail("read on the row-pass write port");
            p2_queue[p2_tail % 64] = p2_req_addr;
            p2_tail = p2_tail + 1;
        end
        if (p2_wdata_valid && p2_wdata_ready) begin
            p2_data[p2_data_tail % 1024] = p2_wdata;
            p2_data_tail = p2_data_tail + 1;
        end
        if (p2_head != p2_tail && p2_data_tail - p2_data_head >= 8) begin
            burst = p2_queue[p2_head % 64] - ROW_BASE;
            if (burst < 0 || burst >= 32 * 8192)
                fail("row-pass write outside its area");
            else begin
                for (offset = 0; offset < 8; offset = offset + 1)
                    row_memory[burst * 8 + offset] = p2_data[(p2_data_head + offset) % 1024];
                if (!want_groups[burst >> 13][burst & 31]) begin
                    extra_writes = extra_writes + 1;
                    if (extra_writes == 1)
                        $display("  row-pass write to group %0d of channel %0d, which has no touched row",
                                 burst & 31, burst >> 13);
                    fail("row-pass write of an untouched group");
                end
                group_written[burst] = 1'b1;
                row_writes = row_writes + 1;
            end
            p2_data_head = p2_data_head + 8;
            p2_head = p2_head + 1;
            p2_due[p2_done_tail % 256] = cycle + 10 + ($random(seed) & 31);
            p2_done_tail = p2_done_tail + 1;
        end
        if (p2_done_head != p2_done_tail && p2_due[p2_done_head % 256] <= cycle) begin
            p2_wdone <= 1'b1;
            p2_done_head = p2_done_head + 1;
        end

        // port 3, column-pass reads in order
        if (p3_req_valid && p3_req_ready) begin
            if (p3_req_write)
                fail("write on the column-pass read port");
            p3_queue[p3_tail % 64] = p3_req_addr;
            p3_tail = p3_tail + 1;
            burst = p3_req_addr - ROW_BASE;
            p3_reads = p3_reads + 1;
            if (burst < 0 || burst >= 32 * 8192)
                fail("column-pass read outside the row-pass area");
            else if (!group_written[burst])
                p3_stale = p3_stale + 1;
        end
        if (p3_head != p3_tail) begin
            if (p3_wait < 8)
                p3_wait = p3_wait + 1;
            else if (($random(seed) & 7) != 0) begin
                burst = p3_queue[p3_head % 64] - ROW_BASE;
                p3_rdata <= (burst >= 0 && burst < 32 * 8192) ? row_memory[burst * 8 + p3_word] : 32'hxxxxxxxx;
                p3_rdata_valid <= 1'b1;
                p3_word = p3_word + 1;
                if (p3_word == 8) begin
                    p3_word = 0;
                    p3_wait = 0;
                    p3_head = p3_head + 1;
                end
            end
        end

        // port 4, image writes
        if (p4_req_valid && p4_req_ready) begin
            if (!p4_req_write)
                fail("read on the image write port");
            p4_queue[p4_tail % 64] = p4_req_addr;
            p4_tail = p4_tail + 1;
            p4_outstanding = p4_outstanding + 1;
        end
        if (p4_wdata_valid && p4_wdata_ready) begin
            p4_data[p4_data_tail % 1024] = p4_wdata;
            p4_data_tail = p4_data_tail + 1;
        end
        if (p4_head != p4_tail && p4_data_tail - p4_data_head >= 8) begin
            burst = p4_queue[p4_head % 64] - IMAGE_BASE;
            if (burst < 0 || burst >= 2 * 32 * 4096)
                fail("image write outside the image area");
            else
                for (offset = 0; offset < 8; offset = offset + 1)
                    image_memory[burst * 8 + offset] = p4_data[(p4_data_head + offset) % 1024];
            p4_data_head = p4_data_head + 8;
            p4_head = p4_head + 1;
            p4_due[p4_done_tail % 256] = cycle + 10 + ($random(seed) & 31);
            p4_done_tail = p4_done_tail + 1;
        end
        if (p4_done_head != p4_done_tail && p4_due[p4_done_head % 256] <= cycle) begin
            p4_wdone <= 1'b1;
            p4_done_head = p4_done_head + 1;
            p4_outstanding = p4_outstanding - 1;
        end
    end

    // Band stream driver, with gaps decided at the falling edge
    integer fd_stream, kind, f_channel, f_band, f_exp, f_sat, f_row, f_col, beats_sent = 0;
    reg     stream_done = 1'b0;
    reg [63:0] f_data;

    initial begin
        wait (status == 1);
        repeat (10) @(posedge clk);
        rst <= 1'b0;

        // load the correction table and the headroom from the first cycle after reset
        @(negedge clk);
        for (index = 0; index < 256; index = index + 1) begin
            corr_write = 1'b1;
            corr_address = index;
            corr_data = correction[index];
            @(negedge clk);
        end
        corr_write = 1'b0;
        corr_headroom = headroom;

        fd_stream = $fopen("column_stream.hex", "r");
        status = $fscanf(fd_stream, "%h %h %h %h %h %h %h %h", kind, f_channel, f_band, f_exp, f_sat, f_row, f_col, f_data);
        while (kind != 2) begin
            @(negedge clk);
            if (bs_valid && bs_ready_seen) begin
                status = $fscanf(fd_stream, "%h %h %h %h %h %h %h %h", kind, f_channel, f_band, f_exp, f_sat, f_row, f_col, f_data);
                beats_sent = beats_sent + 1;
            end
            if (kind != 2 && (($random(seed) & 7) != 0 || !bs_valid)) begin
                bs_valid = 1'b1;
                bs_hdr = kind == 1;
                bs_channel = f_channel;
                bs_band = f_band;
                bs_exp = f_exp;
                bs_grid_sat = f_sat;
                bs_row = f_row;
                bs_col = f_col;
                bs_last_col = f_col == 255 && kind == 0;
                bs_data = f_data[35:0];
            end else if (kind == 2 || !(bs_valid && !bs_ready_seen)) begin
                bs_valid = 1'b0;
            end
        end
        bs_valid = 1'b0;
        $fclose(fd_stream);
        $display("column: band stream sent, %0d beats", beats_sent);
        stream_done = 1'b1;
    end

    // remember whether the beat on offer was taken at the last rising edge
    reg bs_ready_seen = 1'b0;
    always @(posedge clk)
        bs_ready_seen <= bs_ready;

    // Check every finished image and its row-pass output
    integer images = 0, image_errors, p, q, word_index, pixel_errors, row_errors, row_offset;
    reg [31:0] got, want;

    initial begin
        wait (!rst);
        forever begin
            @(negedge clk);
            image_ready = ($random(seed) & 1) != 0;
            if (image_valid && image_ready) begin
                channel = image_channel;
                image_errors = errors;
                if (p4_outstanding != 0)
                    fail("image announced before wdone of its last burst");
                if (image_slot != 1'b1 || image_seq != 77)
                    fail("image slot or sequence number");
                if (image_grid_sat != want_grid_sat[channel] || image_fft_sat != want_fft_sat[channel]) begin
                    if (errors < 12)
                        $display("  channel %0d flags grid_sat %0d fft_sat %0d, model %0d %0d", channel,
                                 image_grid_sat, image_fft_sat, want_grid_sat[channel], want_fft_sat[channel]);
                    fail("image flags");
                end
                if (image_exponent[7:0] != want_exponent[channel]) begin
                    if (errors < 12)
                        $display("  channel %0d image exponent %0d, model %0d without k_c - 16 (%0d with it)", channel,
                                 $signed(image_exponent), $signed(want_exponent[channel]),
                                 $signed(want_exponent_full[channel]));
                    fail("image exponent");
                end

                // row-pass output of every touched group
                row_errors = 0;
                for (g = 0; g < 32; g = g + 1)
                    if (want_groups[channel][g])
                        for (k = 0; k < 256; k = k + 1)
                            for (row_offset = 0; row_offset < 8; row_offset = row_offset + 1) begin
                                got = row_memory[(channel * 8192 + k * 32 + g) * 8 + row_offset];
                                want = want_rows[((channel * 32 + g) * 256 + k) * 8 + row_offset];
                                if (got !== want) begin
                                    if (row_errors < 3 && errors < 12)
                                        $display("  channel %0d row %0d bin %0d: row pass stored re %0d im %0d, model re %0d im %0d",
                                                 channel, 8 * g + row_offset, k, $signed(got[15:0]), $signed(got[31:16]),
                                                 $signed(want[15:0]), $signed(want[31:16]));
                                    row_errors = row_errors + 1;
                                end
                            end
                if (row_errors != 0)
                    fail("row-pass output");

                // image pixels, unless a saturation flag makes them unspecified
                pixel_errors = 0;
                if (!want_grid_sat[channel] && !want_fft_sat[channel])
                    for (p = 0; p < 256; p = p + 1)
                        for (word_index = 0; word_index < 128; word_index = word_index + 1) begin
                            got = image_memory[(32 * 4096 + channel * 4096 + p * 16) * 8 + word_index];
                            want = want_image[channel * 32768 + p * 128 + word_index];
                            if (got !== want) begin
                                if (pixel_errors < 3 && errors < 12)
                                    $display("  channel %0d pixel p %0d q %0d: got %0d %0d, model %0d %0d", channel, p,
                                             2 * word_index, $signed(got[15:0]), $signed(got[31:16]),
                                             $signed(want[15:0]), $signed(want[31:16]));
                                pixel_errors = pixel_errors + 1;
                            end
                        end
                if (pixel_errors != 0)
                    fail("image pixels");
                $display("column: channel %0d image, exponent %0d, %0d row-pass and %0d pixel-pair mismatches: %0s",
                         channel, $signed(image_exponent), row_errors, pixel_errors,
                         errors == image_errors ? "match   " : "MISMATCH");
                images = images + 1;
            end
        end
    end

    integer wait_cycles;
    initial begin
        wait (stream_done);
        wait_cycles = 0;
        while (images < 32 && wait_cycles < 3_000_000) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        if (images < 32)
            fail("not every image was finished");
        $display("column: %0d images, %0d row-pass bursts written, %0d column reads (%0d of groups never written)",
                 images, row_writes, p3_reads, p3_stale);
        if (errors == 0)
            $display("PASS column");
        else
            $display("FAIL column: %0d mismatches", errors);
        $finish;
    end

endmodule
