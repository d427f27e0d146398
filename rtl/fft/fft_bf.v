// Single-path delay feedback butterfly

module fft_bf #(
    parameter DEPTH  = 128,
    parameter ROTATE = 0
) (
    input  wire        clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        rst,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        step,
    input  wire [7:0]  position,
    input  wire        shift,
    input  wire [36:0] in_data,
    output reg  [36:0] out_data
);

    localparam LOG_DEPTH = $clog2(DEPTH);

    // Raw words carry {flag, unscaled, shift, im[19:0], re[19:0]} and are scaled one register later.
    localparam RAW = 43;

    wire second = position[LOG_DEPTH];
    wire rotate;
    wire [36:0] delayed;
    wire [42:0] delayed_raw;

    generate
        if (ROTATE) begin : g_rotate
            assign rotate = second & position[LOG_DEPTH + 1];
        end else begin : g_plain
            assign rotate = 1'b0;
        end
    endgenerate

    // Widen a scaled word to the raw format. The shift bit is ignored while the unscaled bit is clear, and
    // filling it with the live shift keeps constant bits out of the register inputs, which yosys would
    // otherwise build as a synchronous reset gated by the step enable.
    function [RAW-1:0] widen;
        input [36:0] word;
        input        fill;
        begin
            widen = {word[36], 1'b0, fill, {2{word[35]}}, word[35:18], {2{word[17]}}, word[17:0]};
        end
    endfunction

    // scale a raw word and saturate it by bit tests
    function [18:0] scaled;
        input [19:0] value;
        input        halve;
        reg   [18:0] shifted;
        reg          high, low;
        begin
            shifted = halve ? value[19:1] : value[18:0];
            high = ~shifted[18] & shifted[17];
            low  = shifted[18] & (~shifted[17] | (shifted[16:0] == 17'd0));
            if (high)
                scaled = {1'b1, 18'h1FFFF};
            else if (low)
                scaled = {1'b1, 18'h20001};
            else
                scaled = {1'b0, shifted[17:0]};
        end
    endfunction

    function [36:0] finished;
        input [RAW-1:0] word;
        reg   [18:0] re, im;
        begin
            if (word[41]) begin
                re = scaled(word[19:0], word[40]);
                im = scaled(word[39:20], word[40]);
                finished = {word[42] | re[18] | im[18], im[17:0], re[17:0]};
            end else begin
                finished = {word[42], word[37:20], word[17:0]};
            end
        end
    endfunction

    // rotate by -j: (re, im) -> (im, -re)
    wire [17:0] a_re = delayed[17:0];
    wire [17:0] a_im = delayed[35:18];
    wire [17:0] in_re = in_data[17:0];
    wire [17:0] in_im = in_data[35:18];
    wire [19:0] round_bit = {19'd0, shift};
    wire [19:0] wide_a_re = {{2{a_re[17]}}, a_re};
    wire [19:0] wide_a_im = {{2{a_im[17]}}, a_im};
    wire [19:0] wide_re = {{2{in_re[17]}}, in_re};
    wire [19:0] wide_im = {{2{in_im[17]}}, in_im};

    // Select the operands first, so that the rotation costs muxes and no extra adders.
    wire [19:0] operand_re = rotate ? wide_im : wide_re;
    wire [19:0] operand_im = rotate ? wide_re : wide_im;
    wire [19:0] plus_im    = wide_a_im + operand_im + round_bit;
    wire [19:0] minus_im   = wide_a_im - operand_im + round_bit;
    wire [19:0] sum_re     = wide_a_re + operand_re + round_bit;
    wire [19:0] diff_re    = wide_a_re - operand_re + round_bit;
    wire [19:0] sum_im     = rotate ? minus_im : plus_im;
    wire [19:0] diff_im    = rotate ? plus_im : minus_im;
    wire        flag    = delayed[36] | in_data[36];

    wire [RAW-1:0] sum_raw  = {flag, 1'b1, shift, sum_im, sum_re};
    wire [RAW-1:0] diff_raw = {flag, 1'b1, shift, diff_im, diff_re};
    wire [RAW-1:0] feedback = second ? diff_raw : widen(in_data, shift);
    reg  [RAW-1:0] out_raw;

    always @(posedge clk)
        if (step) begin
            out_raw <= second ? sum_raw : delayed_raw;
            out_data <= finished(out_raw);
        end

    // delay line
    generate
        if (DEPTH == 1) begin : g_register
            // The single word is kept raw, so the scaling of a difference happens on its way out.
            reg [RAW-1:0] hold;
            always @(posedge clk)
                if (step)
                    hold <= feedback;
            assign delayed = {hold[42], hold[37:20], hold[17:0]};
            assign delayed_raw = hold;
        end else if (DEPTH == 2) begin : g_pair
            reg [RAW-1:0] hold_0;
            reg [36:0] hold_1;
            always @(posedge clk)
                if (step) begin
                    hold_0 <= feedback;
                    hold_1 <= finished(hold_0);
                end
            assign delayed = hold_1;
            assign delayed_raw = widen(hold_1, shift);
        end else begin : g_memory
            // Register the line on both sides, so the memory is two words shorter than the delay.
            localparam LENGTH = DEPTH - 2;
            localparam ADDRESS_BITS = $clog2(LENGTH);
            /* verilator lint_off UNUSEDSIGNAL */
            wire [31:0] last_word = LENGTH - 1;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [ADDRESS_BITS-1:0] last = last_word[ADDRESS_BITS-1:0];
            reg [RAW-1:0] write_data;
            wire [36:0] write_word = finished(write_data);
            reg [35:0] line [0:LENGTH-1];
            reg        line_flag [0:LENGTH-1];
            reg [35:0] read_data;
            reg        read_flag;
            reg [36:0] hold;
            reg [ADDRESS_BITS-1:0] write_address, read_address;

            always @(posedge clk)
                if (rst) begin
                    write_address <= {ADDRESS_BITS{1'b0}};
                    read_address <= {{(ADDRESS_BITS-1){1'b0}}, 1'b1};
                end else if (step) begin
                    write_address <= read_address;
                    read_address <= read_address == last ? {ADDRESS_BITS{1'b0}} : read_address + 1'b1;
                end

            always @(posedge clk)
                if (step) begin
                    write_data <= feedback;
                    line[write_address] <= write_word[35:0];
                    line_flag[write_address] <= write_word[36];
                    read_data <= line[read_address];
                    read_flag <= line_flag[read_address];
                    hold <= {read_flag, read_data};
                end
            assign delayed = hold;
            assign delayed_raw = widen(hold, shift);
        end
    endgenerate

endmodule
