// Block RAM with a second write port
module eth_ram_two_write #(
    parameter WIDTH = 16
) (
    input  wire             clk,

    input  wire             a_write,
    input  wire [9:0]       a_address,
    input  wire [WIDTH-1:0] a_data,

    input  wire             b_write,
    input  wire [9:0]       b_address,
    input  wire [WIDTH-1:0] b_data,
    output wire [WIDTH-1:0] b_read_data
);

    // Port A only writes. Port B reads every cycle it does not write, and its
    // word appears two cycles after the address, through the output register.
    // A read and a write never meet on one address in this design's use.
`ifdef SYNTHESIS
    wire [17:0] a_in  = {{(18 - WIDTH){1'b0}}, a_data};
    wire [17:0] b_in  = {{(18 - WIDTH){1'b0}}, b_data};
    wire [17:0] b_out;

    assign b_read_data = b_out[WIDTH-1:0];

    // Hold both byte enables at one in the 18-bit mode
    DP16KD #(
        .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_B("OUTREG"), .GSR("DISABLED")
    ) u_ebr (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(a_write), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b0), .ADA3(1'b0),
        .ADA4(a_address[0]), .ADA5(a_address[1]), .ADA6(a_address[2]), .ADA7(a_address[3]),
        .ADA8(a_address[4]), .ADA9(a_address[5]), .ADA10(a_address[6]), .ADA11(a_address[7]),
        .ADA12(a_address[8]), .ADA13(a_address[9]),
        .DIA0(a_in[0]), .DIA1(a_in[1]), .DIA2(a_in[2]), .DIA3(a_in[3]), .DIA4(a_in[4]),
        .DIA5(a_in[5]), .DIA6(a_in[6]), .DIA7(a_in[7]), .DIA8(a_in[8]), .DIA9(a_in[9]),
        .DIA10(a_in[10]), .DIA11(a_in[11]), .DIA12(a_in[12]), .DIA13(a_in[13]),
        .DIA14(a_in[14]), .DIA15(a_in[15]), .DIA16(a_in[16]), .DIA17(a_in[17]),
        .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(),
        .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),

        .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(b_write), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB0(1'b1), .ADB1(1'b1), .ADB2(1'b0), .ADB3(1'b0),
        .ADB4(b_address[0]), .ADB5(b_address[1]), .ADB6(b_address[2]), .ADB7(b_address[3]),
        .ADB8(b_address[4]), .ADB9(b_address[5]), .ADB10(b_address[6]), .ADB11(b_address[7]),
        .ADB12(b_address[8]), .ADB13(b_address[9]),
        .DIB0(b_in[0]), .DIB1(b_in[1]), .DIB2(b_in[2]), .DIB3(b_in[3]), .DIB4(b_in[4]),
        .DIB5(b_in[5]), .DIB6(b_in[6]), .DIB7(b_in[7]), .DIB8(b_in[8]), .DIB9(b_in[9]),
        .DIB10(b_in[10]), .DIB11(b_in[11]), .DIB12(b_in[12]), .DIB13(b_in[13]),
        .DIB14(b_in[14]), .DIB15(b_in[15]), .DIB16(b_in[16]), .DIB17(b_in[17]),
        .DOB0(b_out[0]), .DOB1(b_out[1]), .DOB2(b_out[2]), .DOB3(b_out[3]), .DOB4(b_out[4]),
        .DOB5(b_out[5]), .DOB6(b_out[6]), .DOB7(b_out[7]), .DOB8(b_out[8]), .DOB9(b_out[9]),
        .DOB10(b_out[10]), .DOB11(b_out[11]), .DOB12(b_out[12]), .DOB13(b_out[13]),
        .DOB14(b_out[14]), .DOB15(b_out[15]), .DOB16(b_out[16]), .DOB17(b_out[17]));
`else
    // Behavioural model, zero after configuration like the EBR
    reg [WIDTH-1:0] memory [0:1023];
    reg [WIDTH-1:0] read_word;
    reg [WIDTH-1:0] read_register;
    integer         index;

    initial begin
        for (index = 0; index < 1024; index = index + 1)
            memory[index] = {WIDTH{1'b0}};
        read_word     = {WIDTH{1'b0}};
        read_register = {WIDTH{1'b0}};
    end

    always @(posedge clk) begin
        if (a_write)
            memory[a_address] <= a_data;
        if (b_write)
            memory[b_address] <= b_data;
        else
            read_word <= memory[b_address];
        read_register <= read_word;
    end

    assign b_read_data = read_register;
`endif

endmodule
