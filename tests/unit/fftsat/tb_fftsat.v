// fft_sat condition testbench

`timescale 1ns/1ps

module tb_fftsat;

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
        .dump_slot(1'b0), .dump_seq(32'd5), .corr_headroom(corr_headroom),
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
    integer seed = 17;

    // Expected flags per channel
    localparam ROW_BASE = 20480 << 6;
    reg [8*32-1:0] case_name [0:31];
    reg            model_sat [0:31];
    reg            spec_sat [0:31];
    reg [17:0]     correction [0:255];
    integer        fd, status, channels, channel, index, headroom, model_value, spec_value;
    reg [63:0]     value;
    reg [8*32-1:0] name;
    reg            loaded = 1'b0;

    initial begin
        fd = $fopen("fftsat_setup.hex", "r");
        if (fd == 0) begin
            $display("FAIL fftsat_setup.hex is missing");
            $finish;
        end
        status = $fscanf(fd, "%h", headroom);
        for (index = 0; index < 256; index = index + 1) begin
            status = $fscanf(fd, "%h", value);
            correction[index] = value[17:0];
        end
        $fclose(fd);
        if (status != 1) begin
            $display("FAIL fftsat_setup.hex is short");
            $finish;
        end

        fd = $fopen("fftsat_expected.txt", "r");
        if (fd == 0) begin
            $display("FAIL fftsat_expected.txt is missing");
            $finish;
        end
        status = $fscanf(fd, "%d", channels);
        for (index = 0; index < channels; index = index + 1) begin
            status = $fscanf(fd, "%d %s %d %d", channel, name, model_value, spec_value);
            if (status != 4 || channel != index) begin
                $display("FAIL fftsat_expected.txt is out of step at channel %0d", index);
                $finish;
            end
            case_name[index] = name;
            model_sat[index] = model_value != 0;
            spec_sat[index] = spec_value != 0;
        end
        $fclose(fd);
        $display("fftsat: %0d channels, headroom %0d", channels, headroom);
        loaded = 1'b1;
    end

    // Row-pass area, so that the column pass reads what the row pass wrote
    reg [31:0] row_memory [0:32*8192*8-1];
    reg [20:0] p2_queue [0:63];
    reg [31:0] p2_data [0:1023];
    integer    p2_head = 0, p2_tail = 0, p2_data_head = 0, p2_data_tail = 0;
    integer    p2_due [0:255];
    integer    p2_done_head = 0, p2_done_tail = 0;
    reg [20:0] p3_queue [0:63];
    integer    p3_head = 0, p3_tail = 0, p3_word = 0, p3_wait = 0;
    integer    p4_requests = 0, p4_words = 0;
    integer    p4_due [0:255];
    integer    p4_done_head = 0, p4_done_tail = 0;
    integer    cycle = 0, offset, burst;

    initial
        for (index = 0; index < 32*8192*8; index = index + 1)
            row_memory[index] = 32'd0;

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

        // port 2, row-pass writes with wdone after a random latency
        if (p2_req_valid && p2_req_ready) begin
            p2_queue[p2_tail % 64] = p2_req_addr;
            p2_tail = p2_tail + 1;
        end
        if (p2_wdata_valid && p2_wdata_ready) begin
            p2_data[p2_data_tail % 1024] = p2_wdata;
            p2_data_tail = p2_data_tail + 1;
        end
        if (p2_head != p2_tail && p2_data_tail - p2_data_head >= 8) begin
            burst = p2_queue[p2_head % 64] - ROW_BASE;
            if (burst < 0 || burst >= 32 * 8192) begin
                $display("  row-pass write outside its area at %0d", p2_queue[p2_head % 64]);
                errors = errors + 1;
            end else
                for (offset = 0; offset < 8; offset = offset + 1)
                    row_memory[burst * 8 + offset] = p2_data[(p2_data_head + offset) % 1024];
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
            p3_queue[p3_tail % 64] = p3_req_addr;
            p3_tail = p3_tail + 1;
        end
        if (p3_head != p3_tail) begin
            if (p3_wait < 8)
                p3_wait = p3_wait + 1;
            else if (($random(seed) & 7) != 0) begin
                burst = p3_queue[p3_head % 64] - ROW_BASE;
                p3_rdata <= (burst >= 0 && burst < 32 * 8192) ? row_memory[burst * 8 + p3_word] : 32'd0;
                p3_rdata_valid <= 1'b1;
                p3_word = p3_word + 1;
                if (p3_word == 8) begin
                    p3_word = 0;
                    p3_wait = 0;
                    p3_head = p3_head + 1;
                end
            end
        end

        // port 4, image writes are taken and acknowledged, the pixels are not checked
        if (p4_req_valid && p4_req_ready)
            p4_requests = p4_requests + 1;
        if (p4_wdata_valid && p4_wdata_ready)
            p4_words = p4_words + 1;
        if (p4_requests != 0 && p4_words >= 8) begin
            p4_requests = p4_requests - 1;
            p4_words = p4_words - 8;
            p4_due[p4_done_tail % 256] = cycle + 10 + ($random(seed) & 31);
            p4_done_tail = p4_done_tail + 1;
        end
        if (p4_done_head != p4_done_tail && p4_due[p4_done_head % 256] <= cycle) begin
            p4_wdone <= 1'b1;
            p4_done_head = p4_done_head + 1;
        end
    end

    // Band stream driver, with gaps decided at the falling edge
    integer fd_stream, kind, f_channel, f_band, f_exp, f_sat, f_row, f_col, beats_sent = 0;
    reg     stream_done = 1'b0;
    reg     bs_ready_seen = 1'b0;
    reg [63:0] f_data;

    always @(posedge clk)
        bs_ready_seen <= bs_ready;

    initial begin
        wait (loaded);
        repeat (10) @(posedge clk);
        rst <= 1'b0;

        // load the correction table and the headroom
        @(negedge clk);
        for (index = 0; index < 256; index = index + 1) begin
            corr_write = 1'b1;
            corr_address = index;
            corr_data = correction[index];
            @(negedge clk);
        end
        corr_write = 1'b0;
        corr_headroom = headroom;

        fd_stream = $fopen("fftsat_stream.hex", "r");
        status = $fscanf(fd_stream, "%h %h %h %h %h %h %h %h", kind, f_channel, f_band, f_exp, f_sat, f_row, f_col, f_data);
        while (kind != 2) begin
            @(negedge clk);
            if (bs_valid && bs_ready_seen) begin
                status = $fscanf(fd_stream, "%h %h %h %h %h %h %h %h", kind, f_channel, f_band, f_exp, f_sat, f_row, f_col, f_data);
                if (status != 8) begin
                    $display("FAIL fftsat_stream.hex ends without its end marker");
                    $finish;
                end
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
        $display("fftsat: band stream sent, %0d beats", beats_sent);
        stream_done = 1'b1;
    end

    // Compare every image flag with both expectations
    integer images = 0;

    initial begin
        wait (!rst);
        forever begin
            @(negedge clk);
            image_ready = ($random(seed) & 1) != 0;
            if (image_valid && image_ready) begin
                channel = image_channel;
                if (channel != images) begin
                    $display("  image of channel %0d where channel %0d was due", channel, images);
                    errors = errors + 1;
                end else if (image_fft_sat !== model_sat[channel] || image_fft_sat !== spec_sat[channel]) begin
                    $display("  MISMATCH channel %0d (%0s): RTL fft_sat %0d, model %0d, specification %0d", channel,
                             case_name[channel], image_fft_sat, model_sat[channel], spec_sat[channel]);
                    errors = errors + 1;
                end else
                    $display("fftsat: channel %0d (%0s) fft_sat %0d, model and specification agree", channel,
                             case_name[channel], image_fft_sat);
                images = images + 1;
            end
        end
    end

    integer wait_cycles;

    initial begin
        wait (stream_done);
        wait_cycles = 0;
        while (images < channels && wait_cycles < 2_000_000) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        if (images < channels) begin
            $display("  only %0d of %0d images were finished", images, channels);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS fftsat");
        else
            $display("FAIL fftsat: %0d mismatches", errors);
        $finish;
    end

endmodule
