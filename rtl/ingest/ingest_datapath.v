// Ingest arithmetic pipeline
module ingest_datapath (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    input  wire [1:0]  in_kind,
    input  wire [87:0] in_data,
    input  wire [71:0] in_gain_p,
    input  wire [71:0] in_gain_p_cross,
    input  wire [71:0] in_gain_q_cross,
    input  wire [71:0] in_gain_q,
    input  wire [34:0] in_position_p,
    input  wire [34:0] in_position_q,
    input  wire [17:0] in_scale,
    input  wire        in_channel_masked,

    output reg         out_valid,
    output reg  [1:0]  out_kind,
    output reg         out_flagged,
    output reg  [63:0] out_record,
    output reg  [4:0]  out_channel,
    output reg  [2:0]  out_band_low,
    output reg  [2:0]  out_band_high
);

    localparam KIND_SAMPLE = 2'd0;
    localparam STAGES      = 9;

    // Saturate to the symmetric signed range
    function [17:0] sat18(input signed [22:0] value);
        if (value > 23'sd131071)
            sat18 = 18'sd131071;
        else if (value < -23'sd131071)
            sat18 = -18'sd131071;
        else
            sat18 = value[17:0];
    endfunction

    function [15:0] sat16(input signed [20:0] value);
        if (value > 21'sd32767)
            sat16 = 16'sd32767;
        else if (value < -21'sd32767)
            sat16 = -16'sd32767;
        else
            sat16 = value[15:0];
    endfunction

    // Carry kind, channel, flag and token payload alongside the arithmetic
    reg [STAGES-1:0] valid_line;
    reg [1:0]        kind_line    [0:STAGES-1];
    reg [4:0]        channel_line [0:STAGES-1];
    reg [39:0]       token_line   [0:STAGES-1];
    reg              flag_line    [0:STAGES-1];

    // Every token kind carries its sequence number in the low word
    wire [31:0] token_seq    = in_data[31:0];
    wire [7:0]  token_reason = in_data[39:32];

    wire signed [15:0] xx_re = in_data[63:48];
    wire signed [15:0] xx_im = in_data[47:32];
    wire signed [15:0] yy_re = in_data[31:16];
    wire signed [15:0] yy_im = in_data[15:0];

    wire invalid_marker = (xx_re == 16'h8000) | (xx_im == 16'h8000) |
                          (yy_re == 16'h8000) | (yy_im == 16'h8000);
    wire input_flag = in_position_p[34] | in_position_q[34] | in_channel_masked | invalid_marker;

    integer stage;
    always @(posedge clk) begin
        if (rst)
            valid_line <= 0;
        else
            valid_line <= {valid_line[STAGES-2:0], in_valid};

        kind_line[0]    <= in_kind;
        channel_line[0] <= in_data[69:65];
        token_line[0]   <= {token_reason, token_seq};
        flag_line[0]    <= input_flag;
        for (stage = 1; stage < STAGES; stage = stage + 1) begin
            kind_line[stage]    <= kind_line[stage-1];
            channel_line[stage] <= channel_line[stage-1];
            token_line[stage]   <= token_line[stage-1];
            flag_line[stage]    <= flag_line[stage-1];
        end
    end

    // Stage 1: gain product terms and baseline
    wire signed [17:0] gain_p_xx_re = in_gain_p[17:0];
    wire signed [17:0] gain_p_xx_im = in_gain_p[35:18];
    wire signed [17:0] gain_p_yy_re = in_gain_p[53:36];
    wire signed [17:0] gain_p_yy_im = in_gain_p[71:54];
    wire signed [17:0] gain_q_xx_re = in_gain_q[17:0];
    wire signed [17:0] gain_q_xx_im = in_gain_q[35:18];
    wire signed [17:0] gain_q_yy_re = in_gain_q[53:36];
    wire signed [17:0] gain_q_yy_im = in_gain_q[71:54];
    wire signed [17:0] cross_p_xx_re = in_gain_p_cross[17:0];
    wire signed [17:0] cross_p_xx_im = in_gain_p_cross[35:18];
    wire signed [17:0] cross_p_yy_re = in_gain_p_cross[53:36];
    wire signed [17:0] cross_p_yy_im = in_gain_p_cross[71:54];
    wire signed [17:0] cross_q_xx_re = in_gain_q_cross[17:0];
    wire signed [17:0] cross_q_xx_im = in_gain_q_cross[35:18];
    wire signed [17:0] cross_q_yy_re = in_gain_q_cross[53:36];
    wire signed [17:0] cross_q_yy_im = in_gain_q_cross[71:54];

    reg signed [35:0] s1_xx_rr, s1_xx_ii, s1_xx_ir, s1_xx_ri;
    reg signed [35:0] s1_yy_rr, s1_yy_ii, s1_yy_ir, s1_yy_ri;
    reg signed [17:0] s1_dx, s1_dy, s1_scale;
    reg signed [17:0] s1_scale_v;

    (* keep *) always @(posedge clk)
        s1_scale <= in_scale;

    (* keep *) always @(posedge clk)
        s1_scale_v <= in_scale;
    reg signed [15:0] s1_vis [0:3];

    always @(posedge clk) begin
        s1_xx_rr <= gain_p_xx_re * gain_q_xx_re;
        s1_xx_ii <= gain_p_xx_im * gain_q_xx_im;
        s1_xx_ir <= cross_p_xx_im * cross_q_xx_re;
        s1_xx_ri <= cross_p_xx_re * cross_q_xx_im;
        s1_yy_rr <= gain_p_yy_re * gain_q_yy_re;
        s1_yy_ii <= gain_p_yy_im * gain_q_yy_im;
        s1_yy_ir <= cross_p_yy_im * cross_q_yy_re;
        s1_yy_ri <= cross_p_yy_re * cross_q_yy_im;
        s1_dx    <= {in_position_p[16], in_position_p[16:0]} - {in_position_q[16], in_position_q[16:0]};
        s1_dy    <= {in_position_p[33], in_position_p[33:17]} - {in_position_q[33], in_position_q[33:17]};
        s1_vis[0] <= xx_re;
        s1_vis[1] <= xx_im;
        s1_vis[2] <= yy_re;
        s1_vis[3] <= yy_im;
    end

    // Stage 2: G = g_p conj(g_q), u and v products
    reg signed [36:0] s2_gain [0:3];
    reg signed [35:0] s2_u_product, s2_v_product;
    reg signed [15:0] s2_vis [0:3];

    always @(posedge clk) begin
        s2_gain[0]   <= s1_xx_rr + s1_xx_ii;
        s2_gain[1]   <= s1_xx_ir - s1_xx_ri;
        s2_gain[2]   <= s1_yy_rr + s1_yy_ii;
        s2_gain[3]   <= s1_yy_ir - s1_yy_ri;
        s2_u_product <= s1_dx * s1_scale;
        s2_v_product <= s1_dy * s1_scale_v;
        s2_vis[0] <= s1_vis[0];
        s2_vis[1] <= s1_vis[1];
        s2_vis[2] <= s1_vis[2];
        s2_vis[3] <= s1_vis[3];
    end

    // Stage 3: round the gain product to Q2.15, round u and v to Q.7
    reg signed [22:0] s2r_gain [0:3];
    reg signed [19:0] s2r_u, s2r_v;
    reg signed [15:0] s2r_vis [0:3];
    reg signed [17:0] s3_gain [0:3];
    reg signed [19:0] s3_u, s3_v;
    reg signed [15:0] s3_vis [0:3];

    wire signed [36:0] gain_rounded [0:3];
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : round_gain
            assign gain_rounded[g] = (s2_gain[g] + 37'sd16384) >>> 15;
        end
    endgenerate

    wire signed [35:0] u_rounded = (s2_u_product + 36'sd32768) >>> 16;
    wire signed [35:0] v_rounded = (s2_v_product + 36'sd32768) >>> 16;

    integer part;
    always @(posedge clk) begin
        for (part = 0; part < 4; part = part + 1) begin
            s2r_gain[part] <= gain_rounded[part][22:0];
            s2r_vis[part]  <= s2_vis[part];
        end
        s2r_u <= u_rounded[19:0];
        s2r_v <= v_rounded[19:0];
    end

    // Stage 4: saturate the gain product
    (* keep *) always @(posedge clk) begin : direct_copy
        integer term;
        for (term = 0; term < 4; term = term + 1) begin
            s3_gain[term] <= sat18(s2r_gain[term]);
            s3_vis[term]  <= s2r_vis[term];
        end
    end

    always @(posedge clk) begin
        s3_u <= s2r_u;
        s3_v <= s2r_v;
    end

    // Load a second copy of the operands for the cross products, so that each copy
    // feeds one multiplier and can be placed beside it. Yosys merges two equal
    // registers unless both processes carry a keep.
    reg signed [17:0] s3_gain_cross [0:3];
    reg signed [15:0] s3_vis_cross [0:3];

    (* keep *) always @(posedge clk) begin : cross_copy
        integer term;
        for (term = 0; term < 4; term = term + 1) begin
            s3_gain_cross[term] <= sat18(s2r_gain[term]);
            s3_vis_cross[term]  <= s2r_vis[term];
        end
    end

    // Stage 5: calibrate, grid coordinates
    reg signed [33:0] s4_xx_rr, s4_xx_ii, s4_xx_ri, s4_xx_ir;
    reg signed [33:0] s4_yy_rr, s4_yy_ii, s4_yy_ri, s4_yy_ir;
    reg signed [20:0] s4_column, s4_row;
    reg signed [19:0] s4_u, s4_v;

    always @(posedge clk) begin
        s4_xx_rr  <= s3_gain[0] * s3_vis[0];
        s4_xx_ii  <= s3_gain[1] * s3_vis[1];
        s4_xx_ri  <= s3_gain_cross[0] * s3_vis_cross[1];
        s4_xx_ir  <= s3_gain_cross[1] * s3_vis_cross[0];
        s4_yy_rr  <= s3_gain[2] * s3_vis[2];
        s4_yy_ii  <= s3_gain[3] * s3_vis[3];
        s4_yy_ri  <= s3_gain_cross[2] * s3_vis_cross[3];
        s4_yy_ir  <= s3_gain_cross[3] * s3_vis_cross[2];
        s4_column <= 21'sd16384 + s3_u;
        s4_row    <= 21'sd16384 + s3_v;
        s4_u      <= s3_u;
        s4_v      <= s3_v;
    end

    // Stage 6: calibrated XX and YY, centre cells
    reg signed [34:0] s5_xx_re, s5_xx_im, s5_yy_re, s5_yy_im;
    reg signed [14:0] s5_c0, s5_r0, s5_c0_conj, s5_r0_conj;
    reg signed [19:0] s5_u, s5_v;

    wire signed [21:0] column_conj = 22'sd32768 - s4_column;
    wire signed [21:0] row_conj    = 22'sd32768 - s4_row;
    wire signed [21:0] c0_full      = (s4_column + 22'sd64) >>> 7;
    wire signed [21:0] r0_full      = (s4_row + 22'sd64) >>> 7;
    wire signed [21:0] c0_conj_full = (column_conj + 22'sd64) >>> 7;
    wire signed [21:0] r0_conj_full = (row_conj + 22'sd64) >>> 7;

    always @(posedge clk) begin
        s5_xx_re   <= s4_xx_rr - s4_xx_ii;
        s5_xx_im   <= s4_xx_ri + s4_xx_ir;
        s5_yy_re   <= s4_yy_rr - s4_yy_ii;
        s5_yy_im   <= s4_yy_ri + s4_yy_ir;
        s5_c0      <= c0_full[14:0];
        s5_r0      <= r0_full[14:0];
        s5_c0_conj <= c0_conj_full[14:0];
        s5_r0_conj <= r0_conj_full[14:0];
        s5_u       <= s4_u;
        s5_v       <= s4_v;
    end

    // Stage 7: Stokes I sum, range flags, bands
    reg signed [35:0] s6_sum_re, s6_sum_im;
    reg               s6_out_of_range;
    reg [2:0]         s6_band_low, s6_band_high;
    reg [31:0]        s6_uv;

    function outside(input signed [14:0] centre);
        outside = (centre < 15'sd3) | (centre > 15'sd252);
    endfunction

    wire [7:0] row_low  = s5_r0[7:0] - 8'd21;
    wire [7:0] row_high = s5_r0[7:0] - 8'd13;

    always @(posedge clk) begin
        s6_sum_re       <= s5_xx_re + s5_yy_re;
        s6_sum_im       <= s5_xx_im + s5_yy_im;
        s6_out_of_range <= outside(s5_c0) | outside(s5_r0) | outside(s5_c0_conj) | outside(s5_r0_conj);
        s6_band_low     <= row_low[7:5];
        s6_band_high    <= row_high[7:5];
        s6_uv           <= {s5_v[15:0], s5_u[15:0]};
    end

    // Stage 8: round Stokes I
    wire signed [35:0] stokes_re = (s6_sum_re + 36'sd32768) >>> 16;
    wire signed [35:0] stokes_im = (s6_sum_im + 36'sd32768) >>> 16;

    reg signed [20:0] s7_stokes_re, s7_stokes_im;
    reg               s7_out_of_range;
    reg [2:0]         s7_band_low, s7_band_high;
    reg [31:0]        s7_uv;

    always @(posedge clk) begin
        s7_stokes_re    <= stokes_re[20:0];
        s7_stokes_im    <= stokes_im[20:0];
        s7_out_of_range <= s6_out_of_range;
        s7_band_low     <= s6_band_low;
        s7_band_high    <= s6_band_high;
        s7_uv           <= s6_uv;
    end

    // Stage 9: saturate and emit
    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= valid_line[STAGES-2];

        out_kind      <= kind_line[STAGES-2];
        out_channel   <= channel_line[STAGES-2];
        out_band_low  <= s7_band_low;
        out_band_high <= s7_band_high;
        out_flagged   <= (kind_line[STAGES-2] == KIND_SAMPLE) & (flag_line[STAGES-2] | s7_out_of_range);
        if (kind_line[STAGES-2] == KIND_SAMPLE)
            out_record <= {sat16(s7_stokes_im), sat16(s7_stokes_re), s7_uv};
        else
            out_record <= {24'd0, token_line[STAGES-2]};
    end

endmodule
