// Gridder lane
module grid_lane #(
    parameter integer LANE = 0,
    parameter integer AFULL_LEVEL = 29
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        flush,

    input  wire        bc_push,
    input  wire [7:0]  bc_col,
    input  wire [7:0]  bc_rho,
    input  wire [6:0]  bc_fu,
    input  wire [6:0]  bc_fv,
    input  wire [15:0] bc_re,
    input  wire [15:0] bc_im,
    output reg         fifo_afull,

    input  wire        band_start,
    input  wire        band_half,
    input  wire [3:0]  band_shift,

    input  wire        cmd_start,
    input  wire [1:0]  cmd_op,
    input  wire        cmd_half,
    input  wire [2:0]  cmd_exp,
    output reg         cmd_busy,
    output reg         busy,
    output reg  [23:0] scan_max,
    output wire [15:0] touched,
    output reg         sat_event,

    input  wire        kern_we,
    input  wire [9:0]  kern_addr,
    input  wire [17:0] kern_data,

    input  wire [8:0]  ob_addr,
    output reg  [35:0] ob_data
);

    localparam [1:0] OP_GRID  = 2'd0;
    localparam [1:0] OP_SCAN  = 2'd1;
    localparam [1:0] OP_MOVE  = 2'd2;
    localparam [1:0] OP_CLEAR = 2'd3;

    localparam [3:0] LANE_ID = LANE[3:0];
    localparam [1:0] LANE_X = LANE_ID[1:0];
    localparam [1:0] LANE_Y = LANE_ID[3:2];

    localparam signed [25:0] ACC_MAX = 26'sd8388607;
    localparam signed [25:0] ACC_MIN = -26'sd8388607;
    localparam signed [20:0] W_MAX = 21'sd131071;
    localparam signed [20:0] W_MIN = -21'sd131071;
    localparam signed [24:0] OB_MAX = 25'sd131071;
    localparam signed [24:0] OB_MIN = -25'sd131071;

    // Control inputs, one copy per lane
    // Keep the copies apart, because a merged register would drive every lane across the die.
    reg        flush_q;
    reg        band_start_q;
    reg        band_half_q;
    reg [3:0]  band_shift_q;
    reg        cmd_start_q;
    reg [1:0]  cmd_op_q;
    reg        cmd_half_q;
    reg [2:0]  cmd_exp_q;
    reg        kern_we_q;
    reg [9:0]  kern_addr_q;
    reg [17:0] kern_data_q;

    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            flush_q      <= 1'b0;
            band_start_q <= 1'b0;
            cmd_start_q  <= 1'b0;
            kern_we_q    <= 1'b0;
        end else begin
            flush_q      <= flush;
            band_start_q <= band_start;
            cmd_start_q  <= cmd_start;
            kern_we_q    <= kern_we;
        end
        band_half_q  <= band_half;
        band_shift_q <= band_shift;
        cmd_op_q     <= cmd_op;
        cmd_half_q   <= cmd_half;
        cmd_exp_q    <= cmd_exp;
        kern_addr_q  <= kern_addr;
        kern_data_q  <= kern_data;
    end

    // Input register, one copy per lane
    reg        in_valid;
    reg [7:0]  in_col;
    reg [7:0]  in_rho;
    reg [6:0]  in_fu;
    reg [6:0]  in_fv;
    reg [15:0] in_re;
    reg [15:0] in_im;

    (* keep *)
    always @(posedge clk) begin
        if (rst || flush_q)
            in_valid <= 1'b0;
        else
            in_valid <= bc_push;
        in_col <= bc_col;
        in_rho <= bc_rho;
        in_fu  <= bc_fu;
        in_fv  <= bc_fv;
        in_re  <= bc_re;
        in_im  <= bc_im;
    end

    // Find the lane's cells of the footprint
    // The low bits of col_a and rho_a equal the lane residues, so they are not stored.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] tap_u0 = LANE_X + 2'd3 - in_col[1:0];
    wire [1:0] tap_v0 = LANE_Y + 2'd3 - in_rho[1:0];
    wire [7:0] col_a = in_col + {6'd0, tap_u0} - 8'd3;
    wire [5:0] col_b = col_a[7:2] + 6'd1;
    wire [7:0] rho_a = in_rho + {6'd0, tap_v0} - 8'd3;
    wire [5:0] rho_b = rho_a[7:2] + 6'd1;
    wire       has_col_b = (tap_u0 != 2'd3);
    wire       has_row_a = (rho_a[7:5] == 3'd0);
    wire       has_row_b = (tap_v0 != 2'd3) && (rho_b[5:3] == 3'd0);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0] in_mask = {has_row_b & has_col_b, has_row_b, has_row_a & has_col_b, has_row_a};

    // Record queue in distributed RAM
    localparam integer ENTRY_BITS = 6 + 6 + 2 + 3 + 3 + 2 + 4 + 7 + 7 + 16 + 16;

    reg [ENTRY_BITS-1:0] fifo_mem [0:31];
    reg [4:0] wr_ptr;
    reg [4:0] rd_ptr;
    reg [5:0] fifo_count;

    reg                  fifo_push;
    reg [ENTRY_BITS-1:0] fifo_entry;
    wire                 fifo_load;

    // Register the lane's cells before the queue
    always @(posedge clk) begin
        if (rst || flush_q)
            fifo_push <= 1'b0;
        else
            fifo_push <= in_valid && (in_mask != 4'd0);
        fifo_entry <= {col_a[7:2], col_b, tap_u0, rho_a[4:2], rho_b[2:0], tap_v0,
                       in_mask, in_fu, in_fv, in_re, in_im};
    end

    always @(posedge clk) begin
        if (fifo_push)
            fifo_mem[wr_ptr] <= fifo_entry;
    end

    wire [5:0] fifo_count_next = fifo_count + {5'd0, fifo_push} - {5'd0, fifo_load};

    // Count the head register as always full, so the level below leaves room for it.
    always @(posedge clk) begin
        if (rst || flush_q) begin
            wr_ptr     <= 5'd0;
            rd_ptr     <= 5'd0;
            fifo_count <= 6'd0;
            fifo_afull <= 1'b0;
        end else begin
            if (fifo_push)
                wr_ptr <= wr_ptr + 5'd1;
            if (fifo_load)
                rd_ptr <= rd_ptr + 5'd1;
            fifo_count <= fifo_count_next;
            fifo_afull <= (fifo_count_next >= AFULL_LEVEL[5:0] - 6'd1);
        end
    end

`ifndef SYNTHESIS
    // Stop a simulation whose queue overflows, because the almost-full level rests on the
    // broadcast latency.
    always @(posedge clk) begin
        if (!rst && fifo_push && !fifo_load && fifo_count == 6'd32)
            $fatal(1, "grid_lane %0d: record queue overflow", LANE);
    end
`endif

    // Head register
    reg                  head_valid;
    reg [ENTRY_BITS-1:0] head;
    wire                 head_done;

    assign fifo_load = (fifo_count != 6'd0) && (!head_valid || head_done);

    always @(posedge clk) begin
        if (rst || flush_q)
            head_valid <= 1'b0;
        else if (fifo_load)
            head_valid <= 1'b1;
        else if (head_done)
            head_valid <= 1'b0;
        if (fifo_load)
            head <= fifo_mem[rd_ptr];
    end

    wire [5:0]  head_col_a = head[71:66];
    wire [5:0]  head_col_b = head[65:60];
    wire [1:0]  head_tap_u = head[59:58];
    wire [2:0]  head_row_a = head[57:55];
    wire [2:0]  head_row_b = head[54:52];
    wire [1:0]  head_tap_v = head[51:50];
    wire [3:0]  head_mask  = head[49:46];
    wire [6:0]  head_fu    = head[45:39];
    wire [6:0]  head_fv    = head[38:32];
    wire [15:0] head_re    = head[31:16];
    wire [15:0] head_im    = head[15:0];

    // Band settings
    reg       grid_half;
    reg [3:0] grid_shift;

    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            grid_half  <= 1'b0;
            grid_shift <= 4'd0;
        end else if (band_start_q) begin
            grid_half  <= band_half_q;
            grid_shift <= band_shift_q;
        end
    end

    // Command sequencer
    reg       cmd_active;
    reg [1:0] cmd_kind;
    reg       cmd_bank_half;
    reg [2:0] cmd_scale;
    reg [9:0] cmd_index;

    wire cmd_last = (cmd_kind == OP_CLEAR) ? (cmd_index == 10'd1023) : (cmd_index[8:0] == 9'd511);

    (* keep *)
    always @(posedge clk) begin
        if (rst || flush_q) begin
            cmd_active <= 1'b0;
            cmd_kind   <= OP_CLEAR;
            cmd_index  <= 10'd0;
        end else if (cmd_start_q) begin
            cmd_active <= 1'b1;
            cmd_kind   <= cmd_op_q;
            cmd_index  <= 10'd0;
        end else if (cmd_active) begin
            cmd_index <= cmd_index + 10'd1;
            if (cmd_last)
                cmd_active <= 1'b0;
        end
        if (cmd_start_q) begin
            cmd_bank_half <= cmd_half_q;
            cmd_scale     <= cmd_exp_q;
        end
    end

    // Cell enumeration
    reg  [3:0] remaining;
    reg        started;

    wire [3:0] cur_mask  = started ? remaining : head_mask;
    wire [3:0] pick      = cur_mask & (~cur_mask + 4'd1);
    wire [3:0] rest      = cur_mask & ~pick;
    wire       pick_col_b = pick[1] | pick[3];
    wire       pick_row_b = pick[2] | pick[3];
    wire       head_ready = head_valid && !cmd_active;

    assign head_done = head_ready && (rest == 4'd0);

    always @(posedge clk) begin
        if (rst || flush_q) begin
            started   <= 1'b0;
            remaining <= 4'd0;
        end else if (head_ready) begin
            started   <= (rest != 4'd0);
            remaining <= rest;
        end
    end

    // Touched rows per half
    reg [7:0] touched_0;
    reg [7:0] touched_1;
    wire [2:0] pick_row = pick_row_b ? head_row_b : head_row_a;

    wire       move_start = cmd_start_q && (cmd_op_q == OP_MOVE || cmd_op_q == OP_CLEAR);
    wire [7:0] row_bit = 8'd1 << pick_row;
    wire [7:0] set_0 = (head_ready && !grid_half) ? row_bit : 8'd0;
    wire [7:0] set_1 = (head_ready && grid_half) ? row_bit : 8'd0;

    always @(posedge clk) begin
        if (rst) begin
            touched_0 <= 8'd0;
            touched_1 <= 8'd0;
        end else begin
            touched_0 <= ((move_start && (!cmd_half_q || cmd_op_q == OP_CLEAR)) ? 8'd0 : touched_0) | set_0;
            touched_1 <= ((move_start && (cmd_half_q || cmd_op_q == OP_CLEAR)) ? 8'd0 : touched_1) | set_1;
        end
    end

    assign touched = {touched_1, touched_0};

    // Stage 0 issue
    reg        p0_valid;
    reg [1:0]  p0_kind;
    reg [9:0]  p0_addr;
    reg [2:0]  p0_tap_u;
    reg [2:0]  p0_tap_v;
    reg [6:0]  p0_fu;
    reg [6:0]  p0_fv;
    reg [15:0] p0_re;
    reg [15:0] p0_im;

    always @(posedge clk) begin
        if (rst || flush_q)
            p0_valid <= 1'b0;
        else
            p0_valid <= cmd_active || head_ready;
        if (cmd_active) begin
            p0_kind <= cmd_kind;
            p0_addr <= (cmd_kind == OP_CLEAR) ? cmd_index : {cmd_bank_half, cmd_index[8:0]};
        end else begin
            p0_kind <= OP_GRID;
            p0_addr <= {grid_half, pick_row, pick_col_b ? head_col_b : head_col_a};
        end
        p0_tap_u <= {pick_col_b, head_tap_u};
        p0_tap_v <= {pick_row_b, head_tap_v};
        p0_fu    <= head_fu;
        p0_fv    <= head_fv;
        p0_re    <= head_re;
        p0_im    <= head_im;
    end

    // Kernel table, one tap per port
    // Writes come only while the lane is idle, so no read ever meets a write.
    (* no_rw_check *)
    reg [17:0] kernel [0:1023];
    reg [17:0] kernel_u;
    reg [17:0] kernel_v;
    wire [9:0] kernel_addr_u = kern_we_q ? kern_addr_q : {p0_tap_u, p0_fu};

    always @(posedge clk) begin
        if (kern_we_q)
            kernel[kernel_addr_u] <= kern_data_q;
        kernel_u <= kernel[kernel_addr_u];
    end

    always @(posedge clk)
        kernel_v <= kernel[{p0_tap_v, p0_fv}];

    // Op pipeline control
    reg [10:1] pv;
    reg [1:0]  pk [1:10];
    reg [9:0]  pa [1:10];
    reg [15:0] p1_re, p2_re, p3_re, p4_re;
    reg [15:0] p1_im, p2_im, p3_im, p4_im;

    always @(posedge clk) begin
        if (rst)
            pv <= 10'd0;
        else
            pv <= {pv[9:1], p0_valid};
        pk[1] <= p0_kind;
        pa[1] <= p0_addr;
        p1_re <= p0_re;
        p1_im <= p0_im;
        p2_re <= p1_re;
        p2_im <= p1_im;
        p3_re <= p2_re;
        p3_im <= p2_im;
        p4_re <= p3_re;
        p4_im <= p3_im;
    end

    genvar stage;

    generate
        for (stage = 2; stage <= 10; stage = stage + 1) begin : op_stage
            always @(posedge clk) begin
                pk[stage] <= pk[stage-1];
                pa[stage] <= pa[stage-1];
            end
        end
    endgenerate

    // Register kernel taps
    reg signed [17:0] p2_ku;
    reg signed [17:0] p2_kv;

    always @(posedge clk) begin
        p2_ku <= kernel_u;
        p2_kv <= kernel_v;
    end

    // Multiply taps
    // Keep only bits 35..15 because the rounding drops the rest.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] tap_product = p2_ku * p2_kv;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  signed [20:0] p3_wprod;

    always @(posedge clk)
        p3_wprod <= tap_product[35:15];

    // Round and saturate weight
    // Test the bounds on the product itself, so that the compares run beside the rounding
    // add and not after it. The rounded weight passes W_MAX exactly when the product is at
    // least 262,143, and W_MIN when it is at most -262,144.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [20:0] weight_round = (p3_wprod + 21'sd1) >>> 1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire               weight_high  = (p3_wprod > 21'sd262142);
    wire               weight_low   = (p3_wprod < -21'sd262143);
    wire signed [17:0] weight_next  = weight_high ? W_MAX[17:0] : weight_low ? W_MIN[17:0] : weight_round[17:0];
    reg  signed [17:0] p4_weight_re;
    reg  signed [17:0] p4_weight_im;

    // Give each data multiplier its own copy of the weight, so that each copy can be placed
    // beside its multiplier. The keep stops yosys from merging the two.
    (* keep *) always @(posedge clk) p4_weight_re <= weight_next;
    (* keep *) always @(posedge clk) p4_weight_im <= weight_next;

    // Multiply data
    reg signed [33:0] p5_prod_re;
    reg signed [33:0] p5_prod_im;

    always @(posedge clk) begin
        p5_prod_re <= $signed(p4_re) * p4_weight_re;
        p5_prod_im <= $signed(p4_im) * p4_weight_im;
    end

    // Shift by k_c - 1
    reg signed [24:0] p6_half_re;
    reg signed [24:0] p6_half_im;

    // Drop the top bits, which only repeat the sign after a shift of at least 9.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [33:0] shifted_re = p5_prod_re >>> (5'd9 + {1'd0, grid_shift});
    wire signed [33:0] shifted_im = p5_prod_im >>> (5'd9 + {1'd0, grid_shift});
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        p6_half_re <= shifted_re[24:0];
        p6_half_im <= shifted_im[24:0];
    end

    // Bank of two halves
    // A read that meets a write to the same cell is replaced by the forwarded sum.
    (* no_rw_check *)
    reg [47:0] bank [0:1023];
    reg [47:0] bank_q;
    reg        bank_we;
    reg [9:0]  bank_waddr;
    reg [47:0] bank_wdata;

    always @(posedge clk)
        bank_q <= bank[pa[5]];

    always @(posedge clk) begin
        if (bank_we)
            bank[bank_waddr] <= bank_wdata;
    end

    // Write flags per stage
    wire p7_writes = pv[7] && (pk[7] != OP_SCAN);
    wire p8_writes = pv[8] && (pk[8] != OP_SCAN);

    // Forward older writes
    reg  [47:0] sum_q;
    reg  [47:0] sum_q2;
    reg  [47:0] p7_base;
    reg         p7_forward;
    reg signed [24:0] p7_term_re;
    reg signed [24:0] p7_term_im;
    reg signed [2:0]  p7_high_re;
    reg signed [2:0]  p7_high_im;
    reg signed [25:0] p7_low_re;
    reg signed [25:0] p7_low_im;

    // Compare the addresses a stage early. The op pipeline never stalls, so the flags equal
    // the compares of pa[6] with pa[7], pa[8] and pa[9] in the cycle that uses them.
    wire p6_writes = pv[6] && (pk[6] != OP_SCAN);
    reg  match_7;
    reg  match_8;
    reg  match_9;

    always @(posedge clk) begin
        if (rst) begin
            match_7 <= 1'b0;
            match_8 <= 1'b0;
            match_9 <= 1'b0;
        end else begin
            match_7 <= p6_writes && (pa[6] == pa[5]);
            match_8 <= p7_writes && (pa[7] == pa[5]);
            match_9 <= p8_writes && (pa[8] == pa[5]);
        end
    end

    wire signed [24:0] term_re = (p6_half_re + 25'sd1) >>> 1;
    wire signed [24:0] term_im = (p6_half_im + 25'sd1) >>> 1;

    // Prepare the saturation bounds a stage early, so that the loop tests sum >= 2^23 and
    // sum <= -2^23 in carry chains beside the sum rather than after it. The high term is the
    // term minus 2^23, and the low term is the term plus 2^23 - 1, formed as (half + 2^24 - 1) / 2.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [26:0] low_round_re = $signed({{2{p6_half_re[24]}}, p6_half_re}) + 27'sd16777215;
    wire signed [26:0] low_round_im = $signed({{2{p6_half_im[24]}}, p6_half_im}) + 27'sd16777215;
    /* verilator lint_on UNUSEDSIGNAL */

    reg p7_zero;

    always @(posedge clk) begin
        p7_zero    <= (pk[6] != OP_GRID);
        p7_forward <= match_7;
        if (match_8)
            p7_base <= sum_q;
        else if (match_9)
            p7_base <= sum_q2;
        else
            p7_base <= bank_q;
        p7_term_re <= term_re;
        p7_term_im <= term_im;
        p7_high_re <= $signed({term_re[24], term_re[24:23]}) - 3'sd1;
        p7_high_im <= $signed({term_im[24], term_im[24:23]}) - 3'sd1;
        p7_low_re  <= low_round_re[26:1];
        p7_low_im  <= low_round_im[26:1];
    end

    // Accumulate with saturation
    wire [47:0] operand = p7_forward ? sum_q : p7_base;
    wire signed [25:0] operand_re = $signed({{2{operand[23]}}, operand[23:0]});
    wire signed [25:0] operand_im = $signed({{2{operand[47]}}, operand[47:24]});
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] sum_re     = operand_re + p7_term_re;
    wire signed [25:0] sum_im     = operand_im + p7_term_im;
    wire signed [25:0] high_re    = operand_re + $signed({p7_high_re, p7_term_re[22:0]});
    wire signed [25:0] high_im    = operand_im + $signed({p7_high_im, p7_term_im[22:0]});
    wire signed [25:0] low_re     = operand_re + p7_low_re;
    wire signed [25:0] low_im     = operand_im + p7_low_im;
    /* verilator lint_on UNUSEDSIGNAL */
    wire sat_re_hi = ~high_re[25];
    wire sat_re_lo = low_re[25];
    wire sat_im_hi = ~high_im[25];
    wire sat_im_lo = low_im[25];
    wire [23:0] clip_re = sat_re_hi ? ACC_MAX[23:0] : sat_re_lo ? ACC_MIN[23:0] : sum_re[23:0];
    wire [23:0] clip_im = sat_im_hi ? ACC_MAX[23:0] : sat_im_lo ? ACC_MIN[23:0] : sum_im[23:0];
    wire [47:0] sum_next = p7_zero ? 48'd0 : {clip_im, clip_re};

    reg [47:0] p8_value;
    reg        p8_sat;

    always @(posedge clk) begin
        sum_q    <= sum_next;
        sum_q2   <= sum_q;
        p8_value <= operand;
        p8_sat   <= pv[7] && !p7_zero && (sat_re_hi | sat_re_lo | sat_im_hi | sat_im_lo);
    end

    always @(posedge clk) begin
        if (rst)
            sat_event <= 1'b0;
        else
            sat_event <= p8_sat;
    end

    // Write back from a separate copy of the sum
    // Keep the copy, because the bank input would otherwise pull the loop register toward the RAM.
    reg [47:0] write_copy;

    (* keep *)
    always @(posedge clk)
        write_copy <= sum_next;

    always @(*) begin
        bank_we    = p8_writes;
        bank_waddr = pa[8];
        bank_wdata = write_copy;
    end

    // Halve by 2^(e-1) for the outbox, or keep the value when e is 0
    reg signed [24:0] p9_half_re;
    reg signed [24:0] p9_half_im;
    reg        [23:0] p9_mag_re;
    reg        [23:0] p9_mag_im;
    wire       [2:0]  outbox_shift = cmd_scale;

    always @(posedge clk) begin
        p9_half_re <= $signed({p8_value[23:0], 1'b0}) >>> outbox_shift;
        p9_half_im <= $signed({p8_value[47:24], 1'b0}) >>> outbox_shift;
        p9_mag_re  <= p8_value[23] ? (24'd0 - p8_value[23:0]) : p8_value[23:0];
        p9_mag_im  <= p8_value[47] ? (24'd0 - p8_value[47:24]) : p8_value[47:24];
    end

    // Round and saturate to 18 bits
    wire signed [24:0] outbox_re = (p9_half_re + 25'sd1) >>> 1;
    wire signed [24:0] outbox_im = (p9_half_im + 25'sd1) >>> 1;
    reg         [35:0] p10_outbox;
    reg         [23:0] p10_mag;

    function [17:0] clip_18;
        input signed [24:0] part;
        begin
            if (part > OB_MAX)
                clip_18 = OB_MAX[17:0];
            else if (part < OB_MIN)
                clip_18 = OB_MIN[17:0];
            else
                clip_18 = part[17:0];
        end
    endfunction

    // Decode the last stage's enables into their own registers
    reg p10_outbox_we;
    reg p10_scan;

    always @(posedge clk) begin
        p10_outbox <= (pk[9] == OP_MOVE) ? {clip_18(outbox_im), clip_18(outbox_re)} : 36'd0;
        p10_mag    <= (p9_mag_im > p9_mag_re) ? p9_mag_im : p9_mag_re;
        if (rst) begin
            p10_outbox_we <= 1'b0;
            p10_scan      <= 1'b0;
        end else begin
            p10_outbox_we <= pv[9] && (pk[9] == OP_MOVE || pk[9] == OP_CLEAR);
            p10_scan      <= pv[9] && (pk[9] == OP_SCAN);
        end
    end

    // Outbox
    // The readout and the move never use the outbox at the same time.
    (* no_rw_check *)
    reg [35:0] outbox [0:511];
    always @(posedge clk) begin
        if (p10_outbox_we)
            outbox[pa[10][8:0]] <= p10_outbox;
    end

    // Register the outbox data, because the block RAM output is slow to reach the readout.
    reg [35:0] ob_raw;

    always @(posedge clk) begin
        ob_raw  <= outbox[ob_addr];
        ob_data <= ob_raw;
    end

    // Band maximum
    always @(posedge clk) begin
        if (rst || (cmd_start_q && cmd_op_q == OP_SCAN))
            scan_max <= 24'd0;
        else if (p10_scan && p10_mag > scan_max)
            scan_max <= p10_mag;
    end

    // Status
    reg     cmd_in_flight;
    integer flight;

    always @(*) begin
        cmd_in_flight = 1'b0;
        for (flight = 1; flight <= 10; flight = flight + 1)
            if (pv[flight] && pk[flight] != OP_GRID)
                cmd_in_flight = 1'b1;
    end

    always @(posedge clk) begin
        if (rst) begin
            cmd_busy <= 1'b0;
            busy     <= 1'b0;
        end else begin
            cmd_busy <= cmd_start || cmd_start_q || cmd_active || (p0_valid && p0_kind != OP_GRID) || cmd_in_flight;
            busy     <= cmd_start || cmd_start_q || cmd_active || in_valid || bc_push || fifo_push || (fifo_count != 6'd0) ||
                        head_valid ||
                        p0_valid || (pv != 10'd0);
        end
    end

endmodule
