// Twiddle multiplier

module fft_twiddle #(
    parameter PAIR = 0
) (
    input  wire        clk,
    input  wire        step,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  position,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [36:0] in_data,
    output reg  [36:0] out_data
);

    localparam LOG_QUARTER = 6 - 2 * PAIR;

    // index n3 * (k1 + 2 k2) of the twiddle table
    wire [LOG_QUARTER-1:0] n3 = position[LOG_QUARTER-1:0];
    wire [1:0] quadrant = position[LOG_QUARTER+1:LOG_QUARTER];
    wire [LOG_QUARTER+1:0] index =
        (quadrant[0] ? {1'b0, n3, 1'b0} : {(LOG_QUARTER+2){1'b0}}) +
        (quadrant[1] ? {2'b00, n3} : {(LOG_QUARTER+2){1'b0}});

    reg [LOG_QUARTER+1:0] index_q;
    reg [36:0] data_0, data_1;
    reg        flag_1;
    wire [35:0] weight_rom;

    // register the ROM output before the multipliers
    always @(posedge clk)
        if (step) begin
            index_q <= index;
            data_0 <= in_data;
            data_1 <= data_0;
            flag_1 <= data_1[36];
        end

    // Give each multiplier its own copy of both operands, so that each copy can be placed
    // beside its multiplier. The keep stops yosys from merging the copies.
    reg signed [17:0] x_re_rr, x_re_ri, x_im_ii, x_im_ir;
    reg signed [17:0] w_re_rr, w_re_ir, w_im_ii, w_im_ri;

    (* keep *) always @(posedge clk) if (step) {x_re_rr, w_re_rr} <= {data_1[17:0], weight_rom[17:0]};
    (* keep *) always @(posedge clk) if (step) {x_re_ri, w_im_ri} <= {data_1[17:0], weight_rom[35:18]};
    (* keep *) always @(posedge clk) if (step) {x_im_ii, w_im_ii} <= {data_1[35:18], weight_rom[35:18]};
    (* keep *) always @(posedge clk) if (step) {x_im_ir, w_re_ir} <= {data_1[35:18], weight_rom[17:0]};

    generate
        if (PAIR == 0) begin : g_rom0
            fft_rom0 rom (.clk(clk), .enable(step), .address(index_q), .data(weight_rom));
        end else if (PAIR == 1) begin : g_rom1
            fft_rom1 rom (.clk(clk), .enable(step), .address(index_q), .data(weight_rom));
        end else begin : g_rom2
            fft_rom2 rom (.clk(clk), .enable(step), .address(index_q), .data(weight_rom));
        end
    endgenerate

    // form the four products
    reg signed [35:0] p_rr, p_ii, p_ri, p_ir;
    reg flag_2;

    always @(posedge clk)
        if (step) begin
            p_rr <= x_re_rr * w_re_rr;
            p_ii <= x_im_ii * w_im_ii;
            p_ri <= x_re_ri * w_im_ri;
            p_ir <= x_im_ir * w_re_ir;
            flag_2 <= flag_1;
        end

    // combine and round
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [36:0] sum_re, sum_im;
    /* verilator lint_on UNUSEDSIGNAL */
    reg flag_3;

    always @(posedge clk)
        if (step) begin
            sum_re <= {p_rr[35], p_rr} - {p_ii[35], p_ii} + 37'sd32768;
            sum_im <= {p_ri[35], p_ri} + {p_ir[35], p_ir} + 37'sd32768;
            flag_3 <= flag_2;
        end

    // saturate to 18 bits
    wire signed [20:0] round_re = sum_re[36:16];
    wire signed [20:0] round_im = sum_im[36:16];
    wire high_re = round_re > 21'sd131071;
    wire low_re  = round_re < -21'sd131071;
    wire high_im = round_im > 21'sd131071;
    wire low_im  = round_im < -21'sd131071;

    // Build the clamp from the sign, so that the saturation does not become a synchronous set or reset.
    wire [17:0] clamp_re = {round_re[20], {16{~round_re[20]}}, 1'b1};
    wire [17:0] clamp_im = {round_im[20], {16{~round_im[20]}}, 1'b1};

    always @(posedge clk)
        if (step) begin
            out_data[17:0]  <= high_re | low_re ? clamp_re : round_re[17:0];
            out_data[35:18] <= high_im | low_im ? clamp_im : round_im[17:0];
            out_data[36]    <= flag_3 | high_re | low_re | high_im | low_im;
        end

endmodule
