// FFT unit top

module fft_top (
    input  wire        clk,
    input  wire        rst,

    // band stream
    input  wire        bs_valid,
    output wire        bs_ready,
    input  wire        bs_hdr,
    input  wire [35:0] bs_data,
    input  wire [7:0]  bs_row,
    // Rows arrive whole and in column order, so the column fields are not decoded.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  bs_col,
    input  wire        bs_last_col,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [4:0]  bs_channel,
    input  wire [2:0]  bs_band,
    input  wire [2:0]  bs_exp,
    input  wire        bs_grid_sat,

    input  wire        dump_slot,
    input  wire [31:0] dump_seq,
    input  wire [7:0]  corr_headroom,
    input  wire        corr_write,
    input  wire [7:0]  corr_address,
    input  wire [17:0] corr_data,

    // abandon one dump
    /* verilator lint_off SYMRSVDWORD */
    input  wire        abort,
    /* verilator lint_on SYMRSVDWORD */
    input  wire [31:0] abort_seq,
    output reg         abort_busy,

    // port 2, row pass write
    output wire        p2_req_valid,
    input  wire        p2_req_ready,
    output wire        p2_req_write,
    output wire [20:0] p2_req_addr,
    output wire        p2_wdata_valid,
    input  wire        p2_wdata_ready,
    output wire [31:0] p2_wdata,
    input  wire        p2_wdone,
    input  wire        p2_port_ready,

    // port 3, column pass read
    output wire        p3_req_valid,
    input  wire        p3_req_ready,
    output wire        p3_req_write,
    output wire [20:0] p3_req_addr,
    input  wire        p3_rdata_valid,
    input  wire [31:0] p3_rdata,
    input  wire        p3_port_ready,

    // port 4, image write
    output wire        p4_req_valid,
    input  wire        p4_req_ready,
    output wire        p4_req_write,
    output wire [20:0] p4_req_addr,
    output wire        p4_wdata_valid,
    input  wire        p4_wdata_ready,
    output wire [31:0] p4_wdata,
    input  wire        p4_wdone,
    input  wire        p4_port_ready,

    // finished image
    output wire        image_valid,
    input  wire        image_ready,
    output wire [4:0]  image_channel,
    output wire        image_slot,
    output wire [31:0] image_seq,
    output wire [8:0]  image_exponent,
    output wire        image_grid_sat,
    output wire        image_fft_sat
);

    // Hold the unit in reset while any of its SDRAM ports is down. A sys_clk reset drops the requests
    // that a port had accepted, so the wdone pulses that the passes count would never come.
    reg  ports_down;
    wire local_reset = rst | ports_down;

    always @(posedge clk)
        ports_down <= ~(p2_port_ready & p3_port_ready & p4_port_ready);

    // filters on the band stream
    reg        drop_valid;
    reg [31:0] drop_seq;
    reg        resync;
    wire       dump_start = bs_hdr & (bs_band == 3'd0) & (bs_channel == 5'd0);
    wire       dropped = drop_valid & (dump_seq == drop_seq);
    wire       slice_keep = ~dropped & (~resync | dump_start);

    // After a port comes back, skip the rest of the dump that it cut, up to the next dump's first header.
    always @(posedge clk)
        if (rst)
            resync <= 1'b0;
        else if (ports_down)
            resync <= 1'b1;
        else if (bs_valid & bs_ready & slice_keep & dump_start)
            resync <= 1'b0;

    // Register the band stream on both sides, so that valid, data and ready cross from the readout
    // through flip-flops only. Every band field rides with its word because the readout changes them
    // as soon as its own queue is empty. A filtered word is taken and never stored.
    localparam SLICE = 90;
    wire [SLICE-1:0] slice_in = {bs_hdr, bs_data, bs_row, bs_channel, bs_band, bs_exp, bs_grid_sat, dump_slot, dump_seq};
    reg  [SLICE-1:0] slice_main, slice_spare;
    reg              slice_valid, spare_valid, slice_ready;
    wire             slice_take;
    wire             slice_load = bs_valid & slice_ready & slice_keep;
    wire             slice_move = ~slice_valid | slice_take;

    assign bs_ready = slice_ready;

    always @(posedge clk) begin
        if (slice_move)
            slice_main <= spare_valid ? slice_spare : slice_in;
        if (slice_ready)
            slice_spare <= slice_in;
    end

    always @(posedge clk)
        if (local_reset) begin
            slice_valid <= 1'b0;
            spare_valid <= 1'b0;
            slice_ready <= 1'b0;
        end else begin
            if (slice_move)
                slice_valid <= spare_valid | slice_load;
            spare_valid <= ~slice_move & (spare_valid | slice_load);
            slice_ready <= slice_move | ~(spare_valid | slice_load);
        end

    // Keep the sequence number of the abandoned dump until the next abort, so that its late band words
    // are dropped too. The passes read the cancel flags only after the settle count.
    reg [1:0] settle;
    reg       column_seen_idle;
    wire      column_idle;
    wire      cancel_open;

    always @(posedge clk)
        if (abort)
            drop_seq <= abort_seq;

    always @(posedge clk)
        if (rst) begin
            drop_valid <= 1'b0;
            abort_busy <= 1'b0;
            settle <= 2'd0;
            column_seen_idle <= 1'b0;
        end else if (abort) begin
            drop_valid <= 1'b1;
            abort_busy <= 1'b1;
            settle <= 2'd3;
            column_seen_idle <= 1'b0;
        end else begin
            if (settle != 2'd0)
                settle <= settle - 2'd1;
            if (column_idle)
                column_seen_idle <= 1'b1;
            if (settle == 2'd0 && column_seen_idle && !cancel_open)
                abort_busy <= 1'b0;
        end

    wire        row_hdr = slice_main[89];
    wire [35:0] row_word = slice_main[88:53];
    wire [7:0]  row_number = slice_main[52:45];
    wire [4:0]  row_channel = slice_main[44:40];
    wire [2:0]  row_band = slice_main[39:37];
    wire [2:0]  row_exp = slice_main[36:34];
    wire        row_grid_sat = slice_main[33];
    wire        row_slot = slice_main[32];
    wire [31:0] row_seq = slice_main[31:0];

    wire        row_valid, col_valid;
    wire [35:0] row_data, col_data;
    wire [7:0]  col_shift;
    wire        fft_valid, fft_ready, fft_first;
    wire [35:0] fft_data;
    wire [7:0]  fft_shift;
    wire        out_valid;
    wire [7:0]  out_index;
    wire [35:0] out_data;
    wire        out_sat;

    /* verilator lint_off UNUSEDSIGNAL */
    wire        busy;
    /* verilator lint_on UNUSEDSIGNAL */

    // share the transform, rows first at every frame start
    reg        owner;
    reg        owners [0:3];
    reg  [1:0] owner_write, owner_read;
    wire       pick_column = fft_first ? ~row_valid : owner;
    wire       accept = fft_valid & fft_ready;

    assign fft_valid = pick_column ? col_valid : row_valid;
    assign fft_data  = pick_column ? col_data : row_data;
    assign fft_shift = pick_column ? col_shift : 8'hFF;

    always @(posedge clk)
        if (local_reset) begin
            owner <= 1'b0;
            owner_write <= 2'd0;
            owner_read <= 2'd0;
        end else begin
            if (accept && fft_first) begin
                owner <= pick_column;
                owners[owner_write] <= pick_column;
                owner_write <= owner_write + 2'd1;
            end
            if (out_valid && out_index == 8'd255)
                owner_read <= owner_read + 2'd1;
        end

    wire out_column = owners[owner_read];

    fft256 transform (
        .clk(clk), .rst(local_reset),
        .in_valid(fft_valid), .in_ready(fft_ready), .in_data(fft_data), .in_shift(fft_shift), .in_first(fft_first),
        .out_valid(out_valid), .out_index(out_index), .out_data(out_data), .out_sat(out_sat), .busy(busy)
    );

    wire [1:0]  set_ready, set_release, set_slot, set_grid_sat, set_fft_sat;
    wire [9:0]  set_channel;
    wire [63:0] set_seq, set_groups;
    wire [1:0]  set_cancel;
    wire        set_next;
    wire [8:0]  info_address;
    wire [20:0] info_data;

    fft_row rows (
        .clk(clk), .rst(local_reset),
        .bs_valid(slice_valid), .bs_ready(slice_take), .bs_hdr(row_hdr), .bs_data(row_word), .bs_row(row_number),
        .bs_channel(row_channel), .bs_band(row_band), .bs_exp(row_exp), .bs_grid_sat(row_grid_sat),
        .dump_slot(row_slot), .dump_seq(row_seq), .drop_valid(drop_valid), .drop_seq(drop_seq),
        .row_valid(row_valid), .row_data(row_data), .row_take(accept & ~pick_column), .fft_first(fft_first),
        .out_valid(out_valid & ~out_column), .out_index(out_index), .out_data(out_data), .out_sat(out_sat),
        .req_valid(p2_req_valid), .req_ready(p2_req_ready), .req_write(p2_req_write), .req_addr(p2_req_addr),
        .wdata_valid(p2_wdata_valid), .wdata_ready(p2_wdata_ready), .wdata(p2_wdata), .wdone(p2_wdone),
        .port_ready(p2_port_ready),
        .set_ready(set_ready), .set_release(set_release), .set_channel(set_channel), .set_slot(set_slot),
        .set_seq(set_seq), .set_grid_sat(set_grid_sat), .set_fft_sat(set_fft_sat), .set_groups(set_groups),
        .set_cancel(set_cancel), .set_next(set_next), .cancel_open(cancel_open),
        .info_address(info_address), .info_data(info_data)
    );

    fft_col columns (
        .clk(clk), .rst(local_reset),
        .set_ready(set_ready), .set_release(set_release), .set_channel(set_channel), .set_slot(set_slot),
        .set_seq(set_seq), .set_grid_sat(set_grid_sat), .set_fft_sat(set_fft_sat), .set_groups(set_groups),
        .set_cancel(set_cancel), .set_next(set_next), .set_hold(settle != 2'd0), .idle(column_idle),
        .info_address(info_address), .info_data(info_data),
        .corr_headroom(corr_headroom), .corr_write(corr_write), .corr_address(corr_address), .corr_data(corr_data),
        .col_valid(col_valid), .col_data(col_data), .col_shift(col_shift), .col_take(accept & pick_column),
        .out_valid(out_valid & out_column), .out_index(out_index), .out_data(out_data), .out_sat(out_sat),
        .rd_req_valid(p3_req_valid), .rd_req_ready(p3_req_ready), .rd_req_write(p3_req_write), .rd_req_addr(p3_req_addr),
        .rd_rdata_valid(p3_rdata_valid), .rd_rdata(p3_rdata), .rd_port_ready(p3_port_ready),
        .wr_req_valid(p4_req_valid), .wr_req_ready(p4_req_ready), .wr_req_write(p4_req_write), .wr_req_addr(p4_req_addr),
        .wr_wdata_valid(p4_wdata_valid), .wr_wdata_ready(p4_wdata_ready), .wr_wdata(p4_wdata), .wr_wdone(p4_wdone),
        .wr_port_ready(p4_port_ready),
        .image_valid(image_valid), .image_ready(image_ready), .image_channel(image_channel), .image_slot(image_slot),
        .image_seq(image_seq), .image_exponent(image_exponent), .image_grid_sat(image_grid_sat),
        .image_fft_sat(image_fft_sat)
    );

endmodule
