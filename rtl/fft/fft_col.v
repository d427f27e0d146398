// FFT column pass, grid correction and image write

module fft_col (
    input  wire        clk,
    input  wire        rst,

    // channel sets from the row pass
    input  wire [1:0]  set_ready,
    output reg  [1:0]  set_release,
    input  wire [9:0]  set_channel,
    input  wire [1:0]  set_slot,
    input  wire [63:0] set_seq,
    input  wire [1:0]  set_grid_sat,
    input  wire [1:0]  set_fft_sat,
    input  wire [63:0] set_groups,
    input  wire [1:0]  set_cancel,
    input  wire        set_next,
    input  wire        set_hold,
    output wire        idle,
    output reg  [8:0]  info_address,
    input  wire [20:0] info_data,

    input  wire [7:0]  corr_headroom,
    input  wire        corr_write,
    input  wire [7:0]  corr_address,
    input  wire [17:0] corr_data,

    // transform input and output
    output wire        col_valid,
    output wire [35:0] col_data,
    output wire [7:0]  col_shift,
    input  wire        col_take,
    input  wire        out_valid,
    input  wire [7:0]  out_index,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [35:0] out_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        out_sat,

    // port 3
    output reg         rd_req_valid,
    input  wire        rd_req_ready,
    output wire        rd_req_write,
    output reg  [20:0] rd_req_addr,
    input  wire        rd_rdata_valid,
    input  wire [31:0] rd_rdata,
    input  wire        rd_port_ready,

    // port 4
    output reg         wr_req_valid,
    input  wire        wr_req_ready,
    output wire        wr_req_write,
    output reg  [20:0] wr_req_addr,
    output wire        wr_wdata_valid,
    input  wire        wr_wdata_ready,
    output wire [31:0] wr_wdata,
    input  wire        wr_wdone,
    input  wire        wr_port_ready,

    // finished image
    output reg         image_valid,
    input  wire        image_ready,
    output reg  [4:0]  image_channel,
    output reg         image_slot,
    output reg  [31:0] image_seq,
    output reg  [8:0]  image_exponent,
    output reg         image_grid_sat,
    output reg         image_fft_sat
);

    localparam [20:0] ROW_BASE   = 21'd20480 << 6;
    localparam [20:0] IMAGE_BASE = 21'd24576 << 6;

    localparam IDLE = 3'd0, SCAN = 3'd1, SUM = 3'd2, PLAN = 3'd3, COLUMNS = 3'd4, FINISH = 3'd5, ANNOUNCE = 3'd6,
               SKIP = 3'd7;
    reg [2:0]  state;

    assign idle = state == IDLE;
    reg        set;
    reg [8:0]  scan_index;
    reg        scan_valid, scan_valid_2;
    reg        fetch_active;
    wire       fetch_go;
    reg [7:0]  scan_row;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [7:0]  scan_row_2;
    /* verilator lint_on UNUSEDSIGNAL */
    reg        released;
    reg [31:0] groups;
    reg [3:0]  exponent_max;
    reg [25:0] bound;
    reg [3:0]  stages;
    reg [8:0]  k_img;
    reg [4:0]  image_shift;
    reg [22:0] image_half;
    reg [4:0]  touched_list [0:31];
    reg [5:0]  touched_count;
    reg [5:0]  list_index;

    assign rd_req_write = 1'b0;
    assign wr_req_write = 1'b1;

    function [4:0] bit_length;
        input [25:0] value;
        integer b;
        begin
            bit_length = 5'd0;
            for (b = 0; b < 26; b = b + 1)
                if (value[b])
                    bit_length = b[4:0] + 5'd1;
        end
    endfunction

    reg         scan_valid_3, scan_touched_3;
    reg  [3:0]  scan_exp_3;
    reg  [16:0] scan_max_3;
    wire [3:0]  scan_gap = exponent_max - scan_exp_3;
    wire [25:0] scan_term = {8'd0, scan_max_3, 1'b0} >> scan_gap;

    // Derive the column schedule through seven registers while the group list is built. PLAN lasts 33
    // cycles and latches the result in each of them, so the last copy is settled.
    reg  [4:0]  bound_length;
    reg  [3:0]  plan_stages;
    reg  [25:0] reduced;
    reg  [4:0]  reduced_length;
    reg  [8:0]  plan_k_img;
    reg  [4:0]  plan_shift;
    reg  [22:0] plan_half;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  stage_excess = bound_length - 5'd17;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0]  headroom_sum = {4'd0, reduced_length} + {1'b0, corr_headroom};

    // Hold the pixel shift at 22 at most, while the exponent takes the whole k_img. z stays
    // within 2^20, so every pixel is already 0 from a shift of 21, and z plus half still fits
    // the 23-bit rounding sum at 22.
    always @(posedge clk) begin
        bound_length <= bit_length(bound);
        plan_stages <= bound_length > 5'd17 ? stage_excess[3:0] : 4'd0;
        reduced <= bound >> plan_stages;
        reduced_length <= bit_length(reduced);
        plan_k_img <= headroom_sum > 9'd15 ? headroom_sum - 9'd15 : 9'd0;
        plan_shift <= plan_k_img > 9'd22 ? 5'd22 : plan_k_img[4:0];
        plan_half <= plan_shift == 5'd0 ? 23'd0 : 23'd1 << (plan_shift - 5'd1);
    end

    // column counters
    reg [8:0]  request_column;
    reg [5:0]  request_group;
    reg [8:0]  arrive_column;
    reg [5:0]  arrive_group;
    reg [2:0]  arrive_word;
    reg [8:0]  fetch_column;
    reg [8:0]  fetch_row;
    reg [8:0]  result_column;
    reg [8:0]  written_column;
    reg [2:0]  credits;
    reg [15:0] issued, completed, target;
    reg        fft_sat;
    reg        column_sat;

    wire [8:0] fed_column;
    wire       write_idle;
    wire       columns_done = written_column == 9'd256 && write_idle;

    // plan the channel from the row maxima
    always @(posedge clk)
        if (rst) begin
            state <= IDLE;
            set <= 1'b0;
            set_release <= 2'b00;
            image_valid <= 1'b0;
            scan_valid <= 1'b0;
            scan_valid_2 <= 1'b0;
            scan_valid_3 <= 1'b0;
            released <= 1'b0;
            target <= 16'd0;
        end else begin
            set_release <= 2'b00;
            scan_valid <= 1'b0;
            scan_valid_2 <= scan_valid;
            scan_row_2 <= scan_row;
            scan_valid_3 <= scan_valid_2;
            scan_exp_3 <= info_data[20:17];
            scan_max_3 <= info_data[16:0];
            scan_touched_3 <= groups[scan_row_2[7:3]];
            case (state)
                // take the oldest set, or hand a cancelled one straight back
                IDLE:
                    if (set_ready[set_next] && !set_hold) begin
                        set <= set_next;
                        if (set_cancel[set_next]) begin
                            state <= SKIP;
                            set_release[set_next] <= 1'b1;
                        end else begin
                            state <= SCAN;
                        end
                        scan_index <= 9'd0;
                        exponent_max <= 4'd0;
                        bound <= 26'd0;
                        groups <= set_groups[set_next*32 +: 32];
                        image_channel <= set_channel[set_next*5 +: 5];
                        image_slot <= set_slot[set_next];
                        image_seq <= set_seq[set_next*32 +: 32];
                        image_grid_sat <= set_grid_sat[set_next];
                        fft_sat <= set_fft_sat[set_next];
                    end
                SKIP:
                    if (!set_ready[set])
                        state <= IDLE;
                SCAN, SUM: begin
                    if (scan_index != 9'd256) begin
                        info_address <= {set, scan_index[7:0]};
                        scan_row <= scan_index[7:0];
                        scan_valid <= 1'b1;
                        scan_index <= scan_index + 9'd1;
                    end
                    if (scan_valid_3 && scan_touched_3) begin
                        if (state == SCAN && scan_exp_3 > exponent_max)
                            exponent_max <= scan_exp_3;
                        if (state == SUM)
                            bound <= bound + scan_term;
                    end
                    if (scan_index == 9'd256 && !scan_valid && !scan_valid_2 && !scan_valid_3) begin
                        state <= state == SCAN ? SUM : PLAN;
                        scan_index <= 9'd0;
                        list_index <= 6'd0;
                        touched_count <= 6'd0;
                    end
                end
                PLAN: begin
                    stages <= plan_stages;
                    k_img <= plan_k_img;
                    image_shift <= plan_shift;
                    image_half <= plan_half;
                    if (list_index != 6'd32) begin
                        if (groups[list_index[4:0]]) begin
                            touched_list[touched_count[4:0]] <= list_index[4:0];
                            touched_count <= touched_count + 6'd1;
                        end
                        list_index <= list_index + 6'd1;
                    end else begin
                        state <= COLUMNS;
                    end
                end
                COLUMNS: begin
                    if (fetch_go)
                        info_address <= {set, fetch_row[7:0]};
                    if (columns_done) begin
                        state <= FINISH;
                        target <= issued;
                    end
                end
                FINISH:
                    if (completed == target) begin
                        state <= ANNOUNCE;
                        image_valid <= 1'b1;
                        image_exponent <= {5'd0, exponent_max} + 9'd7 + {5'd0, stages} + k_img;
                        image_fft_sat <= fft_sat | column_sat;
                    end
                ANNOUNCE:
                    if (image_ready) begin
                        image_valid <= 1'b0;
                        state <= IDLE;
                    end
            endcase

            // release the set once every column has been fetched
            if (state == IDLE)
                released <= 1'b0;
            if (state == COLUMNS && fetch_column == 9'd256 && !released) begin
                set_release[set] <= 1'b1;
                released <= 1'b1;
            end
        end

    // read the touched groups of each column
    reg [31:0] column_buffer [0:511];
    wire running = state == COLUMNS;
    wire request_more = running && request_column != 9'd256 && request_column < fed_column + 9'd2;

    always @(posedge clk)
        if (rst || state == PLAN) begin
            rd_req_valid <= 1'b0;
            request_column <= 9'd0;
            request_group <= 6'd0;
            arrive_column <= 9'd0;
            arrive_group <= 6'd0;
            arrive_word <= 3'd0;
        end else begin
            if (rd_req_valid && rd_req_ready) begin
                rd_req_valid <= 1'b0;
                if (request_group + 6'd1 == touched_count) begin
                    request_group <= 6'd0;
                    request_column <= request_column + 9'd1;
                end else begin
                    request_group <= request_group + 6'd1;
                end
            end else if (request_more && !rd_req_valid) begin
                if (touched_count == 6'd0) begin
                    request_column <= request_column + 9'd1;
                end else if (rd_port_ready) begin
                    rd_req_valid <= 1'b1;
                    rd_req_addr <= ROW_BASE + {3'd0, image_channel, 13'd0} + {8'd0, request_column[7:0], 5'd0} +
                                   {16'd0, touched_list[request_group[4:0]]};
                end
            end

            // place arriving words by group and row
            if (running && arrive_column != 9'd256 && arrive_column < request_column && touched_count == 6'd0)
                arrive_column <= arrive_column + 9'd1;
            if (rd_rdata_valid) begin
                column_buffer[{arrive_column[0], touched_list[arrive_group[4:0]], arrive_word}] <= rd_rdata;
                arrive_word <= arrive_word + 3'd1;
                if (arrive_word == 3'd7) begin
                    if (arrive_group + 6'd1 == touched_count) begin
                        arrive_group <= 6'd0;
                        arrive_column <= arrive_column + 9'd1;
                    end else begin
                        arrive_group <= arrive_group + 6'd1;
                    end
                end
            end
        end

    // fetch, align and queue the column samples
    reg        fetch_valid, valid_2, valid_3, valid_4, valid_5;
    reg [7:0]  row_1, row_2;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [7:0]  row_3;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [31:0] fetch_word, word_2, word_3, word_4;
    reg [3:0]  exp_3;
    reg [3:0]  gap_4, gap_5;
    reg [10:0] half_4;
    reg        touched_4, touched_5;
    reg [27:0] sum_re_5, sum_im_5;
    reg [35:0] queue [0:15];
    reg [4:0]  queue_count;
    reg [3:0]  queue_write, queue_read;
    reg [8:0]  fed;
    reg [7:0]  feed_count;

    assign fed_column = fed;

    wire [3:0]  gap_3 = exponent_max - exp_3;
    wire [10:0] half_3 = gap_3 == 4'd0 ? 11'd0 : 11'd1 << (gap_3 - 4'd1);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] shifted_re = $signed(sum_re_5) >>> gap_5;
    wire [27:0] shifted_im = $signed(sum_im_5) >>> gap_5;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0]  in_flight = {4'd0, fetch_valid} + {4'd0, valid_2} + {4'd0, valid_3} + {4'd0, valid_4} + {4'd0, valid_5};
    assign      fetch_go = fetch_active && fetch_row != 9'd256 && (queue_count + in_flight) < 5'd14;
    wire        column_start = running && !fetch_active && fetch_column != 9'd256 &&
                               fetch_column < arrive_column && credits != 3'd0;

    assign col_valid = queue_count != 5'd0;
    assign col_data  = queue[queue_read];
    assign col_shift = (8'd1 << stages) - 8'd1;

    always @(posedge clk)
        if (rst || state == PLAN) begin
            fetch_active <= 1'b0;
            fetch_column <= 9'd0;
            fetch_row <= 9'd0;
            fetch_valid <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            queue_count <= 5'd0;
            queue_write <= 4'd0;
            queue_read <= 4'd0;
            fed <= 9'd0;
            feed_count <= 8'd0;
        end else begin
            if (column_start) begin
                fetch_active <= 1'b1;
                fetch_row <= 9'd0;
            end
            fetch_valid <= fetch_go;
            if (fetch_go) begin
                fetch_word <= column_buffer[{fetch_column[0], fetch_row[7:0]}];
                row_1 <= fetch_row[7:0];
                fetch_row <= fetch_row + 9'd1;
            end
            if (fetch_active && fetch_row == 9'd256 && !fetch_valid) begin
                fetch_active <= 1'b0;
                fetch_column <= fetch_column + 9'd1;
            end

            // wait for the row exponent, then round and shift into place
            valid_2 <= fetch_valid;
            word_2 <= fetch_word;
            row_2 <= row_1;
            valid_3 <= valid_2;
            word_3 <= word_2;
            row_3 <= row_2;
            exp_3 <= info_data[20:17];
            valid_4 <= valid_3;
            word_4 <= word_3;
            gap_4 <= gap_3;
            half_4 <= half_3;
            touched_4 <= groups[row_3[7:3]];
            valid_5 <= valid_4;
            sum_re_5 <= {{11{word_4[15]}}, word_4[15:0], 1'b0} + {17'd0, half_4};
            sum_im_5 <= {{11{word_4[31]}}, word_4[31:16], 1'b0} + {17'd0, half_4};
            gap_5 <= gap_4;
            touched_5 <= touched_4;
            if (valid_5) begin
                queue[queue_write] <= touched_5 ? {shifted_im[17:0], shifted_re[17:0]} : 36'd0;
                queue_write <= queue_write + 4'd1;
            end
            queue_count <= queue_count + {4'd0, valid_5} - {4'd0, col_take};
            if (col_take) begin
                queue_read <= queue_read + 4'd1;
                feed_count <= feed_count + 8'd1;
                if (feed_count == 8'd255)
                    fed <= fed + 9'd1;
            end
        end

    // correction table, one copy per multiplier
    reg [17:0] table_column [0:255];
    reg [17:0] table_row [0:255];
    reg [17:0] factor_column, factor_row;

    always @(posedge clk)
        if (corr_write) begin
            table_column[corr_address] <= corr_data;
            table_row[corr_address] <= corr_data;
        end

    // correct and round each result
    wire [7:0] out_bin = {out_index[0], out_index[1], out_index[2], out_index[3],
                          out_index[4], out_index[5], out_index[6], out_index[7]};
    reg [7:0]  image_row_1, image_row_2, image_row_3, image_row_4, image_row_5, image_row_6, image_row_7;
    reg [7:0]  valid_pipe;
    reg [7:0]  last_pipe;
    reg signed [17:0] real_1, real_b, factor_column_b, factor_row_b, factor_row_2, factor_row_3;
    reg [7:0]  image_row_b;
    reg signed [35:0] product_2, product_4;
    reg signed [17:0] corrected_3;
    reg [15:0] pixel_7;
    reg        sat_3, sat_7, sat_1;
    wire [7:0] image_column = result_column[7:0] ^ 8'h80;

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] rounded_2 = (product_2 + 36'sd8192) >>> 14;
    wire signed [35:0] rounded_4 = (product_4 + 36'sd8192) >>> 14;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [21:0] scaled_2 = rounded_2[21:0];
    wire signed [21:0] scaled_4 = rounded_4[21:0];
    reg  [22:0] rounded_5;
    wire [22:0] scaled_round = $signed(rounded_5) >>> image_shift;
    reg  [22:0] shifted_6;
    wire        pixel_high = ~shifted_6[22] & (shifted_6[21:15] != 7'd0);
    wire        pixel_low  = shifted_6[22] & ((shifted_6[21:15] != 7'h7F) | (shifted_6[14:0] == 15'd0));
    // flag only a pixel beyond 2^15, which the image shift leaves for rounding
    wire        pixel_over = shifted_6[22] ? (shifted_6[21:15] != 7'h7F) :
                             ((shifted_6[21:16] != 6'd0) | (shifted_6[15] & (shifted_6[14:0] != 15'd0)));
    wire        corrected_high = ~scaled_2[21] & (scaled_2[20:17] != 4'd0);
    wire        corrected_low  = scaled_2[21] & ((scaled_2[20:17] != 4'hF) | (scaled_2[16:0] == 17'd0));

    always @(posedge clk)
        if (rst || state == PLAN) begin
            valid_pipe <= 8'd0;
            last_pipe <= 8'd0;
            result_column <= 9'd0;
            column_sat <= 1'b0;
        end else begin
            valid_pipe <= {valid_pipe[6:0], out_valid};
            last_pipe <= {last_pipe[6:0], out_valid && out_index == 8'd255};
            if (out_valid && out_index == 8'd255)
                result_column <= result_column + 9'd1;

            image_row_1 <= out_bin ^ 8'h80;
            real_1 <= out_data[17:0];
            sat_1 <= out_valid & out_sat;
            factor_column <= table_column[image_column];
            factor_row <= table_row[out_bin ^ 8'h80];

            // keep the table outputs off the multiplier inputs
            real_b <= real_1;
            factor_column_b <= factor_column;
            factor_row_b <= factor_row;
            image_row_b <= image_row_1;

            product_2 <= real_b * factor_column_b;
            image_row_2 <= image_row_b;
            factor_row_2 <= factor_row_b;
            factor_row_3 <= factor_row_2;

            corrected_3 <= corrected_high ? 18'sd131071 : corrected_low ? -18'sd131071 : scaled_2[17:0];
            sat_3 <= valid_pipe[2] && (corrected_high || corrected_low);
            image_row_3 <= image_row_2;

            product_4 <= corrected_3 * factor_row_3;
            image_row_4 <= image_row_3;

            rounded_5 <= {scaled_4[21], scaled_4} + image_half;
            image_row_5 <= image_row_4;

            shifted_6 <= scaled_round;
            image_row_6 <= image_row_5;

            pixel_7 <= pixel_high ? 16'h7FFF : pixel_low ? 16'h8001 : shifted_6[15:0];
            sat_7 <= valid_pipe[6] && pixel_over;
            image_row_7 <= image_row_6;

            if (sat_1 || sat_3 || sat_7)
                column_sat <= 1'b1;
        end

    // reorder buffer, even and odd rows
    reg [15:0] reorder_even [0:511];
    reg [15:0] reorder_odd [0:511];
    reg [8:0]  reorder_column;

    always @(posedge clk) begin
        if (valid_pipe[7] && !image_row_7[0])
            reorder_even[{reorder_column[1:0], image_row_7[7:1]}] <= pixel_7;
        if (valid_pipe[7] && image_row_7[0])
            reorder_odd[{reorder_column[1:0], image_row_7[7:1]}] <= pixel_7;
    end

    // image write, sixteen bursts per column
    reg [4:0]  burst_request;
    reg [7:0]  write_fetch;
    reg        write_active;
    reg        write_fetch_valid;
    reg [31:0] write_queue [0:7];
    reg [3:0]  write_count;
    reg [2:0]  write_in, write_out;
    reg [4:0]  burst_sent;
    reg [1:0]  write_ahead;
    reg [2:0]  word_sent;
    reg [15:0] pixel_even, pixel_odd;
    wire [7:0] write_column = written_column[7:0] ^ 8'h80;
    wire write_go = write_active && write_fetch != 8'd128 &&
                    (write_count + {3'd0, write_fetch_valid}) < 4'd6;
    wire column_ready = reorder_column > written_column;

    assign wr_wdata_valid = write_count != 4'd0 && write_ahead != 2'd0;
    assign wr_wdata = write_queue[write_out];
    assign write_idle = !write_active && write_count == 4'd0;
    wire wr_pop = wr_wdata_valid & wr_wdata_ready;

    always @(posedge clk)
        if (rst || state == PLAN) begin
            reorder_column <= 9'd0;
            written_column <= 9'd0;
            write_active <= 1'b0;
            write_fetch_valid <= 1'b0;
            write_count <= 4'd0;
            write_in <= 3'd0;
            write_out <= 3'd0;
            wr_req_valid <= 1'b0;
            burst_request <= 5'd0;
            burst_sent <= 5'd0;
            word_sent <= 3'd0;
            credits <= 3'd4;
            write_ahead <= 2'd0;
        end else begin
            if (last_pipe[7])
                reorder_column <= reorder_column + 9'd1;

            if (!write_active && column_ready && write_count == 4'd0) begin
                write_active <= 1'b1;
                write_fetch <= 8'd0;
                burst_request <= 5'd0;
                burst_sent <= 5'd0;
                word_sent <= 3'd0;
            end

            if (wr_req_valid && wr_req_ready) begin
                wr_req_valid <= 1'b0;
                burst_request <= burst_request + 5'd1;
            end else if (write_active && !wr_req_valid && wr_port_ready && burst_request != 5'd16 &&
                         write_ahead != 2'd2) begin
                wr_req_valid <= 1'b1;
                wr_req_addr <= IMAGE_BASE + {3'd0, image_slot, image_channel, 12'd0} +
                               {9'd0, write_column, 4'd0} + {16'd0, burst_request};
            end

            write_fetch_valid <= write_go;
            if (write_go) begin
                pixel_even <= reorder_even[{written_column[1:0], write_fetch[6:0]}];
                pixel_odd <= reorder_odd[{written_column[1:0], write_fetch[6:0]}];
                write_fetch <= write_fetch + 8'd1;
            end
            if (write_fetch_valid) begin
                write_queue[write_in] <= {pixel_odd, pixel_even};
                write_in <= write_in + 3'd1;
            end
            write_count <= write_count + {3'd0, write_fetch_valid} - {3'd0, wr_pop};
            if (wr_pop) begin
                write_out <= write_out + 3'd1;
                word_sent <= word_sent + 3'd1;
                if (word_sent == 3'd7)
                    burst_sent <= burst_sent + 5'd1;
            end

            // finish a column once its last burst has left
            if (write_active && burst_sent == 5'd16) begin
                write_active <= 1'b0;
                written_column <= written_column + 9'd1;
            end

            write_ahead <= write_ahead + {1'b0, wr_req_valid & wr_req_ready} -
                           {1'b0, wr_pop & (word_sent == 3'd7)};

            credits <= credits - {2'b00, column_start} + {2'b00, write_active && burst_sent == 5'd16};
        end

    always @(posedge clk)
        if (rst) begin
            issued <= 16'd0;
            completed <= 16'd0;
        end else begin
            if (wr_req_valid && wr_req_ready)
                issued <= issued + 16'd1;
            if (wr_wdone)
                completed <= completed + 16'd1;
        end

endmodule
