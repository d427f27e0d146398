// Block RAM with registered output
module eth_ram #(
    parameter WIDTH         = 16,
    parameter ADDRESS_WIDTH = 10
) (
    input  wire                     write_clk,
    input  wire                     write_enable,
    input  wire [ADDRESS_WIDTH-1:0] write_address,
    input  wire [WIDTH-1:0]         write_data,

    input  wire                     read_clk,
    input  wire                     read_enable,
    input  wire [ADDRESS_WIDTH-1:0] read_address,
    input  wire                     output_enable,
    output wire [WIDTH-1:0]         read_data
);

    // A word is read into the EBR's latch when read_enable is set and moves
    // to read_data when output_enable is set in a later cycle. The second
    // register is the EBR's own output register, because the unregistered
    // EBR output takes 5 ns and leaves no room for routing at the sys_clk
    // margin. Up to 1,024 words use 18-bit blocks, up to 4,096 words 4-bit
    // blocks, up to 8,192 words 2-bit blocks and up to 16,384 words 1-bit blocks.
`ifdef SYNTHESIS
    localparam BLOCK_WIDTH = (ADDRESS_WIDTH > 13) ? 1 : (ADDRESS_WIDTH > 12) ? 2 :
                             (ADDRESS_WIDTH > 10) ? 4 : 18;
    localparam BLOCKS      = (WIDTH + BLOCK_WIDTH - 1) / BLOCK_WIDTH;
    localparam PAD         = BLOCK_WIDTH * BLOCKS - WIDTH;
    localparam SHIFT       = (ADDRESS_WIDTH > 13) ? 0 : (ADDRESS_WIDTH > 12) ? 1 :
                             (ADDRESS_WIDTH > 10) ? 2 : 4;

    wire [BLOCK_WIDTH*BLOCKS-1:0] write_padded = {{(PAD + 1){1'b0}}, write_data};
    wire [BLOCK_WIDTH*BLOCKS-1:0] read_padded;
    wire [14:0] write_wide = {{(15-ADDRESS_WIDTH){1'b0}}, write_address} << SHIFT;
    wire [14:0] read_wide  = {{(15-ADDRESS_WIDTH){1'b0}}, read_address} << SHIFT;
    wire [13:0] write_bits = write_wide[13:0];
    wire [13:0] read_bits  = read_wide[13:0];
    wire [1:0]  write_low  = (BLOCK_WIDTH == 18) ? 2'b11 : 2'b00;

    assign read_data = read_padded[WIDTH-1:0];

    // Write through port A and read through port B
    genvar block;
    generate
        for (block = 0; block < BLOCKS; block = block + 1) begin : bank
            wire [17:0] data_in = write_padded[BLOCK_WIDTH*block +: BLOCK_WIDTH];
            wire [17:0] data_out;

            assign read_padded[BLOCK_WIDTH*block +: BLOCK_WIDTH] = data_out[BLOCK_WIDTH-1:0];

            DP16KD #(
                .DATA_WIDTH_A(BLOCK_WIDTH), .DATA_WIDTH_B(BLOCK_WIDTH),
                .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
                .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
                .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
                .GSR("DISABLED")
            ) u_ebr (
                .CLKA(write_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write_enable), .RSTA(1'b0),
                .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                .ADA0(write_low[0] | write_bits[0]), .ADA1(write_low[1] | write_bits[1]),
                .ADA2(write_bits[2]), .ADA3(write_bits[3]), .ADA4(write_bits[4]), .ADA5(write_bits[5]),
                .ADA6(write_bits[6]), .ADA7(write_bits[7]), .ADA8(write_bits[8]), .ADA9(write_bits[9]),
                .ADA10(write_bits[10]), .ADA11(write_bits[11]), .ADA12(write_bits[12]),
                .ADA13(write_bits[13]),
                .DIA0(data_in[0]), .DIA1(data_in[1]), .DIA2(data_in[2]), .DIA3(data_in[3]),
                .DIA4(data_in[4]), .DIA5(data_in[5]), .DIA6(data_in[6]), .DIA7(data_in[7]),
                .DIA8(data_in[8]), .DIA9(data_in[9]), .DIA10(data_in[10]), .DIA11(data_in[11]),
                .DIA12(data_in[12]), .DIA13(data_in[13]), .DIA14(data_in[14]), .DIA15(data_in[15]),
                .DIA16(data_in[16]), .DIA17(data_in[17]),
                .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(),
                .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),

                .CLKB(read_clk), .CEB(read_enable), .OCEB(output_enable), .WEB(1'b0), .RSTB(1'b0),
                .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                .ADB0(read_bits[0]), .ADB1(read_bits[1]), .ADB2(read_bits[2]), .ADB3(read_bits[3]),
                .ADB4(read_bits[4]), .ADB5(read_bits[5]), .ADB6(read_bits[6]), .ADB7(read_bits[7]),
                .ADB8(read_bits[8]), .ADB9(read_bits[9]), .ADB10(read_bits[10]), .ADB11(read_bits[11]),
                .ADB12(read_bits[12]), .ADB13(read_bits[13]),
                .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
                .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
                .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
                .DOB0(data_out[0]), .DOB1(data_out[1]), .DOB2(data_out[2]), .DOB3(data_out[3]),
                .DOB4(data_out[4]), .DOB5(data_out[5]), .DOB6(data_out[6]), .DOB7(data_out[7]),
                .DOB8(data_out[8]), .DOB9(data_out[9]), .DOB10(data_out[10]), .DOB11(data_out[11]),
                .DOB12(data_out[12]), .DOB13(data_out[13]), .DOB14(data_out[14]), .DOB15(data_out[15]),
                .DOB16(data_out[16]), .DOB17(data_out[17]));
        end
    endgenerate
`else
    // Behavioural model, zero after configuration like the EBR
    reg [WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH)-1];
    reg [WIDTH-1:0] read_word;
    reg [WIDTH-1:0] read_register;
    integer         index;

    initial begin
        for (index = 0; index < (1 << ADDRESS_WIDTH); index = index + 1)
            memory[index] = {WIDTH{1'b0}};
        read_word     = {WIDTH{1'b0}};
        read_register = {WIDTH{1'b0}};
    end

    always @(posedge write_clk)
        if (write_enable)
            memory[write_address] <= write_data;

    always @(posedge read_clk) begin
        if (read_enable)
            read_word <= memory[read_address];
        if (output_enable)
            read_register <= read_word;
    end

    assign read_data = read_register;
`endif

endmodule
