// fft_top smoke testbench

`timescale 1ns/1ps

module tb_fft_top;

    parameter CHANNELS = 3;
    parameter HEADROOM = 1;
    parameter TIMEOUT = 400000;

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
    reg         corr_write = 1'b0;
    reg  [7:0]  corr_address = 8'd0;
    reg  [17:0] corr_data = 18'd0;

    wire        p2_req_valid, p2_req_write, p2_wdata_valid;
    wire [20:0] p2_req_addr;
    wire [31:0] p2_wdata;
    reg         p2_req_ready = 1'b0, p2_wdata_ready = 1'b0, p2_wdone = 1'b0;
    wire        p3_req_valid, p3_req_write;
    wire [20:0] p3_req_addr;
    reg         p3_req_ready = 1'b0, p3_rdata_valid = 1'b0;
    reg  [31:0] p3_rdata = 32'd0;
    wire        p4_req_valid, p4_req_write, p4_wdata_valid;
    wire [20:0] p4_req_addr;
    wire [31:0] p4_wdata;
    reg         p4_req_ready = 1'b0, p4_wdata_ready = 1'b0, p4_wdone = 1'b0;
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
        .dump_slot(1'b0), .dump_seq(32'h00000105), .corr_headroom(HEADROOM[7:0]),
        .corr_write(corr_write), .corr_address(corr_address), .corr_data(corr_data),
        .p2_req_valid(p2_req_valid), .p2_req_ready(p2_req_ready), .p2_req_write(p2_req_write), .p2_req_addr(p2_req_addr),
        .p2_wdata_valid(p2_wdata_valid), .p2_wdata_ready(p2_wdata_ready), .p2_wdata(p2_wdata), .p2_wdone(p2_wdone),
        .p2_port_ready(1'b1),
        .p3_req_valid(p3_req_valid), .p3_req_ready(p3_req_ready), .p3_req_write(p3_req_write), .p3_req_addr(p3_req_addr),
        .p3_rdata_valid(p3_rdata_valid), .p3_rdata(p3_rdata), .p3_port_ready(1'b1),
        .p4_req_valid(p4_req_valid), .p4_req_ready(p4_req_ready), .p4_req_write(p4_req_write), .p4_req_addr(p4_req_addr),
        .p4_wdata_valid(p4_wdata_valid), .p4_wdata_ready(p4_wdata_ready), .p4_wdata(p4_wdata), .p4_wdone(p4_wdone),
        .p4_port_ready(1'b1),
        .image_valid(image_valid), .image_ready(image_ready), .image_channel(image_channel), .image_slot(image_slot),
        .image_seq(image_seq), .image_exponent(image_exponent), .image_grid_sat(image_grid_sat),
        .image_fft_sat(image_fft_sat)
    );

    // SDRAM regions of the first channels
    reg [31:0] row_memory [0:CHANNELS*65536-1];
    reg [31:0] image_memory [0:CHANNELS*32768-1];
    reg [17:0] correction [0:255];
    integer errors = 0;
    integer index;

    // write the row region
    reg [20:0] write_queue [0:63];
    integer write_head = 0, write_tail = 0, write_word = 0, write_pending = 0;
    always @(posedge clk) begin
        p2_req_ready <= ($random & 3) != 0;
        p2_wdata_ready <= ($random & 3) != 0;
        p2_wdone <= 1'b0;
        if (p2_req_valid && p2_req_ready) begin
            if (!p2_req_write || p2_req_addr < ROW_BASE || p2_req_addr >= ROW_BASE + CHANNELS*8192) begin
                $display("FAIL port 2 request %h", p2_req_addr);
                errors = errors + 1;
            end
            write_queue[write_tail % 64] = p2_req_addr;
`ifdef TRACE
            if (write_tail < 6) $display("p2 request %h at %0t", p2_req_addr, $time);
`endif
            write_tail = write_tail + 1;
        end
        if (p2_wdata_valid && p2_wdata_ready) begin
            if (write_head == write_tail) begin
                $display("FAIL port 2 data before its request");
                errors = errors + 1;
            end
            row_memory[(write_queue[write_head % 64] - ROW_BASE) * 8 + write_word] = p2_wdata;
`ifdef TRACE
            if (write_head < 3) $display("p2 word %0d %h at %0t", write_word, p2_wdata, $time);
`endif
            write_word = write_word + 1;
            if (write_word == 8) begin
                write_word = 0;
                write_head = write_head + 1;
                write_pending = write_pending + 1;
            end
        end
        if (write_pending != 0 && ($random & 7) == 0) begin
            p2_wdone <= 1'b1;
            write_pending = write_pending - 1;
        end
    end

    // read the row region back
    reg [20:0] read_queue [0:255];
    integer read_head = 0, read_tail = 0, read_word = 0;
    always @(posedge clk) begin
        p3_req_ready <= ($random & 3) != 0;
        p3_rdata_valid <= 1'b0;
        if (p3_req_valid && p3_req_ready) begin
            if (p3_req_write || p3_req_addr < ROW_BASE || p3_req_addr >= ROW_BASE + CHANNELS*8192) begin
                $display("FAIL port 3 request %h", p3_req_addr);
                errors = errors + 1;
            end
            read_queue[read_tail % 256] = p3_req_addr;
            read_tail = read_tail + 1;
        end
        if (read_head != read_tail && ($random & 3) != 0) begin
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
    integer image_head = 0, image_tail = 0, image_word = 0, image_pending = 0;
    always @(posedge clk) begin
        p4_req_ready <= ($random & 3) != 0;
        p4_wdata_ready <= ($random & 3) != 0;
        p4_wdone <= 1'b0;
        if (p4_req_valid && p4_req_ready) begin
            if (!p4_req_write || p4_req_addr < IMAGE_BASE || p4_req_addr >= IMAGE_BASE + CHANNELS*4096) begin
                $display("FAIL port 4 request %h", p4_req_addr);
                errors = errors + 1;
            end
            image_queue[image_tail % 64] = p4_req_addr;
            image_tail = image_tail + 1;
        end
        if (p4_wdata_valid && p4_wdata_ready) begin
            if (image_head == image_tail) begin
                $display("FAIL port 4 data before its request");
                errors = errors + 1;
            end
            image_memory[(image_queue[image_head % 64] - IMAGE_BASE) * 8 + image_word] = p4_wdata;
            image_word = image_word + 1;
            if (image_word == 8) begin
                image_word = 0;
                image_head = image_head + 1;
                image_pending = image_pending + 1;
            end
        end
        if (image_pending != 0 && ($random & 7) == 0) begin
            p4_wdone <= 1'b1;
            image_pending = image_pending - 1;
        end
    end

    // check that the registered row admission never lets a row in without a free half
    always @(posedge clk)
        if (dut.rows.row_start &&
            (!(dut.rows.fill_open || dut.rows.half_state[dut.rows.fill_half] == 2'd0) || dut.rows.meta_full)) begin
            $display("FAIL row started without a free transpose half at %0t", $time);
            errors = errors + 1;
        end

    // log announced images
    integer image_file, images = 0;
    always @(posedge clk) begin
        image_ready <= ($random & 1) != 0;
        if (image_valid && image_ready) begin
            if (image_head != image_tail || image_pending != 0) begin
                $display("FAIL image %0d announced before its last write completed", image_channel);
                errors = errors + 1;
            end
            $fwrite(image_file, "%0d %0d %0d %0d %0d %0d\n", image_channel, image_slot, image_seq,
                    image_exponent, image_grid_sat, image_fft_sat);
            $display("image of channel %0d announced at %0t", image_channel, $time);
            images = images + 1;
        end
    end

    // drive the band stream
    integer beat_file, fields, cycles;
    reg [35:0] f_data;
    reg [7:0]  f_row;
    reg [4:0]  f_channel;
    reg [2:0]  f_band, f_exp;
    reg        f_hdr, f_sat;

    initial begin
        for (index = 0; index < CHANNELS*65536; index = index + 1)
            row_memory[index] = 32'hDEADBEEF;
        for (index = 0; index < CHANNELS*32768; index = index + 1)
            image_memory[index] = 32'hDEADBEEF;
        $readmemh("correction.hex", correction);
        image_file = $fopen("images.txt", "w");
        beat_file = $fopen("beats.txt", "r");
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        // load the correction table
        for (index = 0; index < 256; index = index + 1) begin
            corr_write <= 1'b1;
            corr_address <= index[7:0];
            corr_data <= correction[index];
            @(posedge clk);
        end
        corr_write <= 1'b0;

        while (!$feof(beat_file)) begin
            fields = $fscanf(beat_file, "%h %h %h %h %h %h %h\n", f_hdr, f_data, f_row, f_channel, f_band, f_exp, f_sat);
            if (fields == 7) begin
                while (($random & 15) == 0) begin
                    bs_valid <= 1'b0;
                    @(posedge clk);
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
                @(posedge clk);
                while (!bs_ready) @(posedge clk);
                if (f_hdr && f_band == 3'd0)
                    $display("channel %0d started at %0t", f_channel, $time);
            end
        end
        bs_valid <= 1'b0;

        cycles = 0;
        while (images < CHANNELS && cycles < TIMEOUT) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        if (images < CHANNELS) begin
            $display("FAIL only %0d of %0d images after the timeout", images, CHANNELS);
            errors = errors + 1;
        end
        $fclose(image_file);
        $writememh("image_memory.hex", image_memory);
        $writememh("row_memory.hex", row_memory);
        $display("testbench errors %0d", errors);
        $finish;
    end

endmodule
