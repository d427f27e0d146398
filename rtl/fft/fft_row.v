// FFT row pass and transpose buffer

module fft_row (
    input  wire        clk,
    input  wire        rst,

    // band stream
    input  wire        bs_valid,
    output wire        bs_ready,
    input  wire        bs_hdr,
    input  wire [35:0] bs_data,
    input  wire [7:0]  bs_row,
    input  wire [4:0]  bs_channel,
    input  wire [2:0]  bs_band,
    input  wire [2:0]  bs_exp,
    input  wire        bs_grid_sat,
    input  wire        dump_slot,
    input  wire [31:0] dump_seq,
    input  wire        drop_valid,
    input  wire [31:0] drop_seq,

    // transform input, offered at a frame start only when admitted
    output wire        row_valid,
    output wire [35:0] row_data,
    input  wire        row_take,
    input  wire        fft_first,

    // transform output for row frames
    input  wire        out_valid,
    input  wire [7:0]  out_index,
    input  wire [35:0] out_data,
    input  wire        out_sat,

    // port 2
    output reg         req_valid,
    input  wire        req_ready,
    output wire        req_write,
    output reg  [20:0] req_addr,
    output wire        wdata_valid,
    input  wire        wdata_ready,
    output wire [31:0] wdata,
    input  wire        wdone,
    input  wire        port_ready,

    // channel sets handed to the column pass
    output reg  [1:0]  set_ready,
    input  wire [1:0]  set_release,
    output wire [9:0]  set_channel,
    output wire [1:0]  set_slot,
    output wire [63:0] set_seq,
    output wire [1:0]  set_grid_sat,
    output wire [1:0]  set_fft_sat,
    output wire [63:0] set_groups,
    output reg  [1:0]  set_cancel,
    output wire        set_next,
    output wire        cancel_open,
    input  wire [8:0]  info_address,
    output reg  [20:0] info_data
);

    localparam [20:0] ROW_BASE = 21'd20480 << 6;

    // per channel set
    reg [1:0]  set_busy;
    reg [1:0]  set_input_done;
    reg [1:0]  set_draining;
    reg [15:0] set_target [0:1];
    reg [4:0]  channel [0:1];
    reg        slot [0:1];
    reg [31:0] seq [0:1];
    reg [1:0]  grid_sat;
    reg [1:0]  fft_sat;
    reg [31:0] groups [0:1];
    reg [1:0]  set_match;
    reg        set_older;

    assign set_channel  = {channel[1], channel[0]};
    assign set_slot     = {slot[1], slot[0]};
    assign set_seq      = {seq[1], seq[0]};
    assign set_grid_sat = grid_sat;
    assign set_fft_sat  = fft_sat;
    assign set_groups   = {groups[1], groups[0]};

    // hand sets to the column pass oldest first
    assign set_next    = (set_busy[0] & set_busy[1]) ? set_older : set_busy[1];
    assign cancel_open = |(set_busy & set_cancel);

    // mark the sets of an abandoned dump
    always @(posedge clk) begin
        set_match[0] <= drop_valid & set_busy[0] & (seq[0] == drop_seq);
        set_match[1] <= drop_valid & set_busy[1] & (seq[1] == drop_seq);
    end

    // transpose halves
    localparam FREE = 2'd0, FILL = 2'd1;
    reg [1:0] half_state [0:1];
    reg       half_closed [0:1];
    reg [3:0] half_pending [0:1];
    reg       half_set [0:1];
    reg [4:0] half_group [0:1];
    reg [2:0] half_exp [0:1];
    reg [7:0] half_touched [0:1];
    reg [1:0] half_shift [0:1][0:7];
    reg       fill_open;
    reg       fill_half;

    // row metadata queue to the output side
    reg  [4:0]  meta [0:3];
    reg  [2:0]  meta_count;
    reg  [1:0]  meta_write, meta_read;
    wire meta_full = meta_count == 3'd4;

    // transpose readout state
    reg        read_active;
    reg        read_active_data;
    reg        read_half;
    reg        read_finish;
    reg        finished_half;
    reg        round_valid, round_touched;
    reg [1:0]  round_shift;
    reg [2:0]  round_row;
    reg [18:0] round_re, round_im;

    // band input
    reg [31:0] rows_left;
    reg        band_done;
    reg        in_row;
    reg [7:0]  in_count;
    reg        band_set;
    reg [2:0]  band_exp;
    reg        band_last;
    reg        band_cancel;

    wire [4:0] rho = bs_row[4:0] - 5'd16;
    wire [31:0] row_bit = 32'd1 << rho;
    wire [31:0] rows_after = rows_left & ~row_bit;
    wire [7:0] group_after = rows_after[{rho[4:3], 3'b000} +: 8];

    wire header_ok = bs_hdr & ~in_row & (band_done | band_cancel) &
                     ((bs_band != 3'd0) | ~set_busy[bs_channel[0]]);
    wire header_take = bs_valid & header_ok;
    // Register the admission of a new row to keep it off the transform enable. It can only be stale for
    // the cycle after a row start, and the next start is at least 256 cycles later.
    reg  admit;
    always @(posedge clk)
        admit <= ~rst & (fill_open | (half_state[fill_half] == FREE)) & ~meta_full & ~band_cancel;

    wire start_ok = bs_valid & ~bs_hdr & ~in_row & admit;

    // A cancelled band drops its words. Its open row is padded to full length with whatever is on the
    // stream, because the transform takes whole frames only.
    assign row_valid = in_row ? (band_cancel | (bs_valid & ~bs_hdr)) : (start_ok & fft_first);
    assign row_data  = bs_data;
    assign bs_ready  = bs_hdr ? header_ok : (row_take | band_cancel);

    wire row_start = row_take & ~in_row;

    // row metadata queue to the output side
    wire [4:0]  meta_head = meta[meta_read];
    wire        head_half = meta_head[0];
    wire [2:0]  head_row  = meta_head[3:1];
    wire        head_set  = meta_head[4];

    wire open_half = row_start & ~fill_open;
    wire cancel_close = band_cancel & fill_open;
    wire row_output_end = out_valid & (out_index == 8'd255);

    integer set_index, h, r;
    always @(posedge clk)
        if (rst) begin
            rows_left <= 32'd0;
            band_done <= 1'b1;
            in_row <= 1'b0;
            in_count <= 8'd0;
            band_set <= 1'b0;
            band_exp <= 3'd0;
            band_last <= 1'b0;
            band_cancel <= 1'b0;
            set_cancel <= 2'b00;
            set_older <= 1'b0;
            fill_open <= 1'b0;
            fill_half <= 1'b0;
            set_busy <= 2'b00;
            set_input_done <= 2'b00;
            grid_sat <= 2'b00;
            fft_sat <= 2'b00;
            meta_write <= 2'd0;
        end else begin
            // close a cancelled band and its half
            for (set_index = 0; set_index < 2; set_index = set_index + 1)
                if (set_match[set_index])
                    set_cancel[set_index] <= 1'b1;
            if (set_cancel[band_set])
                band_cancel <= 1'b1;
            if (band_cancel)
                set_input_done[band_set] <= 1'b1;
            if (cancel_close) begin
                fill_open <= 1'b0;
                fill_half <= ~fill_half;
            end

            // take a band header
            if (header_take) begin
                rows_left <= bs_data[31:0];
                band_done <= bs_data[31:0] == 32'd0;
                band_set <= bs_channel[0];
                band_exp <= bs_exp;
                band_last <= bs_band == 3'd7;
                band_cancel <= (bs_band != 3'd0) & set_cancel[bs_channel[0]];
                if (bs_band == 3'd0) begin
                    set_busy[bs_channel[0]] <= 1'b1;
                    set_cancel[bs_channel[0]] <= 1'b0;
                    set_older <= ~bs_channel[0];
                    set_input_done[bs_channel[0]] <= 1'b0;
                    channel[bs_channel[0]] <= bs_channel;
                    slot[bs_channel[0]] <= dump_slot;
                    seq[bs_channel[0]] <= dump_seq;
                    grid_sat[bs_channel[0]] <= 1'b0;
                    fft_sat[bs_channel[0]] <= 1'b0;
                end
                if (bs_band == 3'd7) begin
                    grid_sat[bs_channel[0]] <= bs_grid_sat;
                    if (bs_data[31:0] == 32'd0)
                        set_input_done[bs_channel[0]] <= 1'b1;
                end
            end

            // start a row and claim its half
            if (row_start) begin
                in_row <= 1'b1;
                in_count <= 8'd1;
                rows_left <= rows_after;
                band_done <= rows_after == 32'd0;
                meta[meta_write] <= {band_set, bs_row[2:0], fill_half};
                meta_write <= meta_write + 2'd1;
                if (band_last && rows_after == 32'd0)
                    set_input_done[band_set] <= 1'b1;
                if (group_after == 8'd0)
                    fill_open <= 1'b0;
                else
                    fill_open <= 1'b1;
                if (group_after == 8'd0)
                    fill_half <= ~fill_half;
            end else if (row_take) begin
                in_count <= in_count + 8'd1;
                if (in_count == 8'd255)
                    in_row <= 1'b0;
            end

            // collect transform saturation per set
            if (out_valid && out_sat)
                fft_sat[head_set] <= 1'b1;

            // free a set when the column pass is done with it
            for (set_index = 0; set_index < 2; set_index = set_index + 1)
                if (set_release[set_index])
                    set_busy[set_index] <= 1'b0;
        end

    // half bookkeeping

    always @(posedge clk)
        if (rst) begin
            for (h = 0; h < 2; h = h + 1) begin
                half_state[h] <= FREE;
                half_closed[h] <= 1'b0;
                half_pending[h] <= 4'd0;
            end
        end else begin
            for (h = 0; h < 2; h = h + 1) begin
                if (open_half && fill_half == h[0]) begin
                    half_state[h] <= FILL;
                    half_set[h] <= band_set;
                    half_group[h] <= bs_row[7:3];
                    half_exp[h] <= band_exp;
                    half_touched[h] <= rows_left[{rho[4:3], 3'b000} +: 8];
                end
                if (row_start && fill_half == h[0])
                    half_closed[h] <= group_after == 8'd0;
                if (cancel_close && fill_half == h[0])
                    half_closed[h] <= 1'b1;
                half_pending[h] <= half_pending[h]
                    + ((row_start && fill_half == h[0]) ? 4'd1 : 4'd0)
                    - ((row_output_end && head_half == h[0]) ? 4'd1 : 4'd0);
                if (read_finish && finished_half == h[0])
                    half_state[h] <= FREE;
            end
        end

    // row output into the transpose buffer
    reg [35:0] transpose [0:4095];
    reg [16:0] magnitude_or;
    wire [17:0] out_re = out_data[17:0];
    wire [17:0] out_im = out_data[35:18];
    wire [16:0] abs_re = out_re[17] ? -out_re[16:0] : out_re[16:0];
    wire [16:0] abs_im = out_im[17] ? -out_im[16:0] : out_im[16:0];
    wire [16:0] magnitude_all = magnitude_or | abs_re | abs_im;

    always @(posedge clk) begin
        if (out_valid)
            transpose[{head_half, head_row, out_index}] <= out_data;
        if (rst) begin
            magnitude_or <= 17'd0;
            meta_read <= 2'd0;
        end else if (out_valid) begin
            magnitude_or <= (out_index == 8'd255) ? 17'd0 : magnitude_all;
            if (out_index == 8'd255) begin
                half_shift[head_half][head_row] <= magnitude_all[16] ? 2'd2 : magnitude_all[15] ? 2'd1 : 2'd0;
                meta_read <= meta_read + 2'd1;
            end
        end
    end

    always @(posedge clk)
        if (rst)
            meta_count <= 3'd0;
        else
            meta_count <= meta_count + {2'b00, row_start} - {2'b00, row_output_end};

    // transpose readout, one burst per column of the group
    reg [8:0]  request_column;
    reg [8:0]  fetch_column;
    reg [2:0]  fetch_row;
    reg [8:0]  sent_bursts;
    reg [1:0]  bursts_ahead;
    reg [2:0]  sent_words;
    reg        fetch_valid, data_valid, word_valid, magnitude_valid;
    reg [35:0] fetch_data, data_word;
    reg [2:0]  fetch_slot, data_row, word_row, magnitude_row;
    reg [15:0] stored_re, stored_im;
    reg [16:0] magnitude, larger;
    reg        larger_valid;
    reg [2:0]  larger_row;
    reg [31:0] fifo [0:7];
    reg [3:0]  fifo_count;
    reg [2:0]  fifo_write, fifo_read;
    reg [16:0] row_max [0:7];
    reg [3:0]  writeback;
    reg [15:0] issued, completed;

    wire [7:0] fetch_bin = {fetch_column[0], fetch_column[1], fetch_column[2], fetch_column[3],
                            fetch_column[4], fetch_column[5], fetch_column[6], fetch_column[7]};
    wire fetch_go = read_active && fetch_column != 9'd256 &&
                    (fifo_count + {3'd0, fetch_valid} + {3'd0, data_valid} + {3'd0, round_valid} +
                     {3'd0, word_valid}) < 4'd8;
    wire read_start = ~read_active & ~read_active_data & (half_state[read_half] == FILL) & half_closed[read_half] &
                      (half_pending[read_half] == 4'd0);

    // round first, then shift and saturate by bit tests in the next cycle
    function [18:0] rounded;
        input [17:0] value;
        input [1:0]  shift;
        begin
            case (shift)
                2'd0: rounded = {value[17], value};
                2'd1: rounded = {value[17], value} + 19'd1;
                2'd2: rounded = {value[17], value} + 19'd2;
                default: rounded = {value[17], value} + 19'd4;
            endcase
        end
    endfunction

    // The row shift keeps the rounded value within 2^15 of zero, so a clamp here moves a word by one
    // at most and is left out of fft_sat.
    function [15:0] normalized;
        input [18:0] value;
        input [1:0]  shift;
        reg   [18:0] shifted;
        reg          high, low;
        begin
            shifted = $signed(value) >>> shift;
            high = ~shifted[18] & (shifted[17:15] != 3'b000);
            low  = shifted[18] & ((shifted[17:15] != 3'b111) | (shifted[14:0] == 15'd0));
            if (high)
                normalized = 16'h7FFF;
            else if (low)
                normalized = 16'h8001;
            else
                normalized = shifted[15:0];
        end
    endfunction

    wire [1:0]  data_shift = half_shift[read_half][data_row];
    wire [15:0] word_re = normalized(round_re, round_shift);
    wire [15:0] word_im = normalized(round_im, round_shift);
    wire [15:0] mag_re = stored_re[15] ? -stored_re : stored_re;
    wire [15:0] mag_im = stored_im[15] ? -stored_im : stored_im;

    assign req_write   = 1'b1;
    assign wdata_valid = (fifo_count != 4'd0) & (bursts_ahead != 2'd0) & read_active_data;
    assign wdata       = fifo[fifo_read];
    wire   fifo_pop    = wdata_valid & wdata_ready;

    always @(posedge clk)
        if (rst) begin
            read_active <= 1'b0;
            read_active_data <= 1'b0;
            read_half <= 1'b0;
            read_finish <= 1'b0;
            req_valid <= 1'b0;
            request_column <= 9'd0;
            fetch_column <= 9'd0;
            fetch_row <= 3'd0;
            sent_bursts <= 9'd0;
            sent_words <= 3'd0;
            fetch_valid <= 1'b0;
            data_valid <= 1'b0;
            round_valid <= 1'b0;
            word_valid <= 1'b0;
            magnitude_valid <= 1'b0;
            larger_valid <= 1'b0;
            fifo_count <= 4'd0;
            fifo_write <= 3'd0;
            fifo_read <= 3'd0;
            writeback <= 4'd0;
            issued <= 16'd0;
            completed <= 16'd0;
            bursts_ahead <= 2'd0;
        end else begin
            read_finish <= 1'b0;

            // start reading a closed and drained half
            if (read_start) begin
                read_active <= 1'b1;
                read_active_data <= 1'b1;
                request_column <= 9'd0;
                fetch_column <= 9'd0;
                fetch_row <= 3'd0;
                sent_bursts <= 9'd0;
                sent_words <= 3'd0;
                for (r = 0; r < 8; r = r + 1)
                    row_max[r] <= 17'd0;
            end

            // issue write requests ahead of the data
            if (req_valid && req_ready) begin
                req_valid <= 1'b0;
                request_column <= request_column + 9'd1;
                issued <= issued + 16'd1;
            end else if (read_active && !req_valid && port_ready && request_column != 9'd256 &&
                         bursts_ahead != 2'd2 && writeback == 4'd0) begin
                req_valid <= 1'b1;
                req_addr <= ROW_BASE + {3'd0, channel[half_set[read_half]], 13'd0} +
                            {8'd0, request_column[7:0], 5'd0} + {16'd0, half_group[read_half]};
            end

            // fetch, normalize and queue the words
            fetch_valid <= fetch_go;
            if (fetch_go) begin
                fetch_data <= transpose[{read_half, fetch_row, fetch_bin}];
                fetch_slot <= fetch_row;
                fetch_row <= fetch_row + 3'd1;
                if (fetch_row == 3'd7)
                    fetch_column <= fetch_column + 9'd1;
            end
            // register the memory output, normalize, then track the row maxima
            data_valid <= fetch_valid;
            data_word <= fetch_data;
            data_row <= fetch_slot;
            round_valid <= data_valid;
            round_row <= data_row;
            round_shift <= data_shift;
            round_touched <= half_touched[read_half][data_row];
            round_re <= rounded(data_word[17:0], data_shift);
            round_im <= rounded(data_word[35:18], data_shift);
            word_valid <= round_valid;
            word_row <= round_row;
            stored_re <= round_touched ? word_re : 16'd0;
            stored_im <= round_touched ? word_im : 16'd0;
            if (word_valid) begin
                fifo[fifo_write] <= {stored_im, stored_re};
                fifo_write <= fifo_write + 3'd1;
            end
            magnitude_valid <= word_valid;
            magnitude_row <= word_row;
            magnitude <= {1'b0, mag_re} + {1'b0, mag_im};

            // Compare and update in separate cycles. A row comes back only every eighth word, so the
            // maximum read for the compare is never one that is still being written.
            larger_valid <= magnitude_valid && magnitude > row_max[magnitude_row];
            larger_row <= magnitude_row;
            larger <= magnitude;
            if (larger_valid)
                row_max[larger_row] <= larger;
            fifo_count <= fifo_count + {3'd0, word_valid} - {3'd0, fifo_pop};
            if (fifo_pop) begin
                fifo_read <= fifo_read + 3'd1;
                sent_words <= sent_words + 3'd1;
                if (sent_words == 3'd7)
                    sent_bursts <= sent_bursts + 9'd1;
            end

            // write the row exponents and maxima back once every word is queued
            if (read_active && fetch_column == 9'd256 && !fetch_valid && !data_valid && !round_valid && !word_valid &&
                !magnitude_valid && !larger_valid && writeback == 4'd0 &&
                request_column == 9'd256 && !req_valid)
                writeback <= 4'd1;
            if (writeback != 4'd0) begin
                writeback <= writeback == 4'd8 ? 4'd0 : writeback + 4'd1;
                if (writeback == 4'd8) begin
                    read_active <= 1'b0;
                    read_finish <= 1'b1;
                    finished_half <= read_half;
                    read_half <= ~read_half;
                end
            end
            if (read_active_data && !read_active && fifo_count == 4'd0)
                read_active_data <= 1'b0;

            // count requests that are ahead of their data
            if (read_start)
                bursts_ahead <= 2'd0;
            else
                bursts_ahead <= bursts_ahead + {1'b0, req_valid & req_ready} -
                                {1'b0, fifo_pop & (sent_words == 3'd7)};

            if (wdone)
                completed <= completed + 16'd1;
        end

    // row information and written groups
    reg  [20:0] info [0:511];
    wire [2:0]  writeback_row = writeback[2:0] - 3'd1;
    wire [3:0]  writeback_exp = half_touched[read_half][writeback_row] ?
                                {1'b0, half_exp[read_half]} + {2'b00, half_shift[read_half][writeback_row]} : 4'd0;

    always @(posedge clk) begin
        if (writeback != 4'd0)
            info[{half_set[read_half], half_group[read_half], writeback_row}] <= {writeback_exp, row_max[writeback_row]};
        info_data <= info[info_address];
    end

    // Clear the written groups of a new set one cycle after its header, to keep the header acceptance
    // off the reset of 64 flip-flops. Nothing writes back to a set that is not yet busy.
    reg  [1:0] groups_clear;
    wire       set_opening = header_take & (bs_band == 3'd0);

    always @(posedge clk)
        groups_clear <= {set_opening & bs_channel[0], set_opening & ~bs_channel[0]};

    always @(posedge clk)
        if (rst) begin
            groups[0] <= 32'd0;
            groups[1] <= 32'd0;
        end else begin
            if (groups_clear[0])
                groups[0] <= 32'd0;
            if (groups_clear[1])
                groups[1] <= 32'd0;
            if (writeback == 4'd8)
                groups[half_set[read_half]][half_group[read_half]] <= 1'b1;
        end

    // hand a set over once its last burst is written
    wire [15:0] completed_gap [0:1];
    assign completed_gap[0] = completed - set_target[0];
    assign completed_gap[1] = completed - set_target[1];

    integer handed;
    always @(posedge clk)
        if (rst) begin
            set_ready <= 2'b00;
            set_draining <= 2'b00;
        end else begin
            for (handed = 0; handed < 2; handed = handed + 1) begin
                if (set_input_done[handed] && !set_draining[handed] && !set_ready[handed] &&
                    set_busy[handed] &&
                    !(half_state[0] != FREE && half_set[0] == handed[0]) &&
                    !(half_state[1] != FREE && half_set[1] == handed[0]) &&
                    !(fill_open && band_set == handed[0]) && !read_active_data) begin
                    set_draining[handed] <= 1'b1;
                    set_target[handed] <= issued;
                end
                if (set_draining[handed] && !completed_gap[handed][15]) begin
                    set_draining[handed] <= 1'b0;
                    set_ready[handed] <= 1'b1;
                end
                if (set_release[handed])
                    set_ready[handed] <= 1'b0;
            end
        end

endmodule
