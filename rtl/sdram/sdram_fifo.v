// Counting gray-pointer FIFO
module sdram_fifo #(
    parameter WIDTH           = 32,
    parameter ADDR_BITS       = 9,
    parameter OUTPUT_REGISTER = 0,
    parameter READ_AHEAD      = 0
) (
    input  wire                 write_clk,
    input  wire                 write_reset,
    input  wire                 write_enable,
    input  wire [WIDTH-1:0]     write_data,
    output reg  [ADDR_BITS:0]   write_free,

    input  wire                 read_clk,
    input  wire                 read_reset,
    input  wire                 read_enable,
    output wire [WIDTH-1:0]     read_data,
    output reg  [ADDR_BITS:0]   read_count,
    output reg                  read_any,
    output reg                  read_burst,
    output reg                  read_spare
);

    localparam DEPTH = 1 << ADDR_BITS;

    reg [ADDR_BITS:0] write_binary;
    reg [ADDR_BITS:0] write_gray;
    reg [ADDR_BITS:0] write_binary_step;
    reg [ADDR_BITS:0] write_gray_step;
    reg [ADDR_BITS:0] read_binary;
    reg [ADDR_BITS:0] read_gray;
    (* keep *) reg [ADDR_BITS:0] read_gray_meta;
    (* keep *) reg [ADDR_BITS:0] read_gray_sync;
    (* keep *) reg [ADDR_BITS:0] write_gray_meta;
    (* keep *) reg [ADDR_BITS:0] write_gray_sync;
    reg [ADDR_BITS:0] read_binary_sync;
    reg [ADDR_BITS:0] write_binary_sync;

    // Decode each bit from the gray bits above it, not from the bit above, which the
    // mapper would keep as a chain of one LUT a bit
    function [ADDR_BITS:0] gray_to_binary(input [ADDR_BITS:0] gray);
        integer i;
        begin
            for (i = 0; i <= ADDR_BITS; i = i + 1)
                gray_to_binary[i] = ^(gray >> i);
        end
    endfunction

    // Write side. write_free leaves out the write of the cycle before, so a
    // writer needs a count of at least 2 to write.
    wire [ADDR_BITS:0] write_step_next = write_binary_step + 1'b1;


    always @(posedge write_clk or posedge write_reset) begin
        if (write_reset) begin
            write_binary      <= 0;
            write_gray        <= 0;
            write_binary_step <= 1;
            write_gray_step   <= 1;
            read_gray_meta   <= 0;
            read_gray_sync   <= 0;
            read_binary_sync <= 0;
            write_free       <= DEPTH[ADDR_BITS:0];
        end else begin
            // the pointer and its gray code one step ahead are kept ready
            if (write_enable) begin
                write_binary      <= write_binary_step;
                write_gray        <= write_gray_step;
                write_binary_step <= write_step_next;
                write_gray_step   <= write_step_next ^ (write_step_next >> 1);
            end
            read_gray_meta   <= read_gray;
            read_gray_sync   <= read_gray_meta;
            read_binary_sync <= gray_to_binary(read_gray_sync);
            write_free       <= DEPTH[ADDR_BITS:0] - (write_binary - read_binary_sync);
        end
    end

    // Read side, data one cycle after read_enable. Both possible counts are
    // formed from registers so that read_enable only selects between them.
    // read_any is set while an entry can be read, read_burst while at least 8
    // can and read_spare while at least 10 can. Each is the sign of the write
    // pointer minus a mark kept 1, 8 or 10 entries ahead of the read pointer, so
    // that it comes straight out of the carry chain.
    localparam [ADDR_BITS:0] BURST = 8;
    localparam [ADDR_BITS:0] SPARE = 10;

    reg  [ADDR_BITS:0] read_binary_step;
    reg  [ADDR_BITS:0] read_gray_step;
    reg  [ADDR_BITS:0] any_mark_step;
    reg  [ADDR_BITS:0] burst_mark;
    reg  [ADDR_BITS:0] burst_mark_step;
    reg  [ADDR_BITS:0] spare_mark;
    reg  [ADDR_BITS:0] spare_mark_step;
    wire [ADDR_BITS:0] read_step_next = read_binary_step + 1'b1;
    wire [ADDR_BITS:0] count_kept     = write_binary_sync - read_binary;
    wire [ADDR_BITS:0] count_taken    = write_binary_sync - read_binary_step;
    wire [ADDR_BITS:0] any_taken      = write_binary_sync - any_mark_step;
    wire [ADDR_BITS:0] burst_kept     = write_binary_sync - burst_mark;
    wire [ADDR_BITS:0] burst_taken    = write_binary_sync - burst_mark_step;
    wire [ADDR_BITS:0] spare_kept     = write_binary_sync - spare_mark;
    wire [ADDR_BITS:0] spare_taken    = write_binary_sync - spare_mark_step;

    // Memory, data one cycle after read_enable, or two with the output register.
    // READ_AHEAD also turns the output register on, but the memory then reads the
    // next entry in every cycle and the output register loads on read_enable, so
    // the data keeps its one-cycle latency. An entry can be read while it is being
    // written. Such a word is never loaded, because the write pointer that makes
    // the entry readable takes three read cycles to cross.
    localparam REGISTERED = OUTPUT_REGISTER != 0 || READ_AHEAD != 0;

    wire [ADDR_BITS-1:0] read_address = READ_AHEAD != 0 && read_enable ? read_binary_step[ADDR_BITS-1:0]
                                                                       : read_binary[ADDR_BITS-1:0];
    wire                 memory_enable = READ_AHEAD != 0 ? 1'b1 : read_enable;
    wire                 output_enable = READ_AHEAD != 0 ? read_enable : 1'b1;

    generate
`ifdef SYNTHESIS
        if (REGISTERED) begin : g_output_register
            // Instantiate the EBR, because yosys does not map a register into its
            // output stage. This is the 512 x 36 mode that yosys itself uses, with
            // the byte enables as write enable and the output register on.
            wire [35:0] write_word = {{(36-WIDTH){1'b0}}, write_data};
            wire [35:0] read_word;

            DP16KD #(
                .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
                .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
                .RESETMODE("ASYNC"), .GSR("DISABLED")
            ) u_memory (
                .CLKA(write_clk), .CEA(1'b1), .OCEA(output_enable), .WEA(1'b1), .RSTA(1'b0),
                .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                .ADA13(write_binary[8]), .ADA12(write_binary[7]), .ADA11(write_binary[6]),
                .ADA10(write_binary[5]), .ADA9(write_binary[4]), .ADA8(write_binary[3]),
                .ADA7(write_binary[2]), .ADA6(write_binary[1]), .ADA5(write_binary[0]), .ADA4(1'b0),
                .ADA3(write_enable), .ADA2(write_enable), .ADA1(write_enable), .ADA0(write_enable),
                .DIA17(write_word[17]), .DIA16(write_word[16]), .DIA15(write_word[15]), .DIA14(write_word[14]),
                .DIA13(write_word[13]), .DIA12(write_word[12]), .DIA11(write_word[11]), .DIA10(write_word[10]),
                .DIA9(write_word[9]), .DIA8(write_word[8]), .DIA7(write_word[7]), .DIA6(write_word[6]),
                .DIA5(write_word[5]), .DIA4(write_word[4]), .DIA3(write_word[3]), .DIA2(write_word[2]),
                .DIA1(write_word[1]), .DIA0(write_word[0]),
                .DIB17(write_word[35]), .DIB16(write_word[34]), .DIB15(write_word[33]), .DIB14(write_word[32]),
                .DIB13(write_word[31]), .DIB12(write_word[30]), .DIB11(write_word[29]), .DIB10(write_word[28]),
                .DIB9(write_word[27]), .DIB8(write_word[26]), .DIB7(write_word[25]), .DIB6(write_word[24]),
                .DIB5(write_word[23]), .DIB4(write_word[22]), .DIB3(write_word[21]), .DIB2(write_word[20]),
                .DIB1(write_word[19]), .DIB0(write_word[18]),
                .CLKB(read_clk), .CEB(memory_enable), .OCEB(output_enable), .WEB(1'b0), .RSTB(1'b0),
                .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                .ADB13(read_address[8]), .ADB12(read_address[7]), .ADB11(read_address[6]),
                .ADB10(read_address[5]), .ADB9(read_address[4]), .ADB8(read_address[3]),
                .ADB7(read_address[2]), .ADB6(read_address[1]), .ADB5(read_address[0]), .ADB4(1'b0),
                .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
                .DOA17(read_word[17]), .DOA16(read_word[16]), .DOA15(read_word[15]), .DOA14(read_word[14]),
                .DOA13(read_word[13]), .DOA12(read_word[12]), .DOA11(read_word[11]), .DOA10(read_word[10]),
                .DOA9(read_word[9]), .DOA8(read_word[8]), .DOA7(read_word[7]), .DOA6(read_word[6]),
                .DOA5(read_word[5]), .DOA4(read_word[4]), .DOA3(read_word[3]), .DOA2(read_word[2]),
                .DOA1(read_word[1]), .DOA0(read_word[0]),
                .DOB17(read_word[35]), .DOB16(read_word[34]), .DOB15(read_word[33]), .DOB14(read_word[32]),
                .DOB13(read_word[31]), .DOB12(read_word[30]), .DOB11(read_word[29]), .DOB10(read_word[28]),
                .DOB9(read_word[27]), .DOB8(read_word[26]), .DOB7(read_word[25]), .DOB6(read_word[24]),
                .DOB5(read_word[23]), .DOB4(read_word[22]), .DOB3(read_word[21]), .DOB2(read_word[20]),
                .DOB1(read_word[19]), .DOB0(read_word[18])
            );

            assign read_data = read_word[WIDTH-1:0];
        end else
`endif
        begin : g_inferred
            reg [WIDTH-1:0] memory [0:DEPTH-1];
            reg [WIDTH-1:0] memory_data;
            reg [WIDTH-1:0] output_data;

            always @(posedge write_clk)
                if (write_enable)
                    memory[write_binary[ADDR_BITS-1:0]] <= write_data;

            always @(posedge read_clk) begin
                if (memory_enable)
                    memory_data <= memory[read_address];
                if (output_enable)
                    output_data <= memory_data;
            end

            assign read_data = REGISTERED ? output_data : memory_data;

`ifndef SYNTHESIS
            // Compare the read-ahead output with a plain read in every cycle
            reg [WIDTH-1:0] plain_data;
            reg             plain_loaded;

            always @(posedge read_clk or posedge read_reset) begin
                if (read_reset)
                    plain_loaded <= 1'b0;
                else if (read_enable)
                    plain_loaded <= 1'b1;
            end

            always @(posedge read_clk) begin
                if (read_enable)
                    plain_data <= memory[read_binary[ADDR_BITS-1:0]];
                if (READ_AHEAD != 0 && plain_loaded && output_data != plain_data)
                    $fatal(1, "sdram_fifo: read-ahead output differs from a plain read");
            end
`endif
        end
    endgenerate

    always @(posedge read_clk or posedge read_reset) begin
        if (read_reset) begin
            read_binary       <= 0;
            read_gray         <= 0;
            read_binary_step  <= 1;
            read_gray_step    <= 1;
            any_mark_step     <= 2;
            burst_mark        <= BURST;
            burst_mark_step   <= BURST + 1'b1;
            spare_mark        <= SPARE;
            spare_mark_step   <= SPARE + 1'b1;
            write_gray_meta   <= 0;
            write_gray_sync   <= 0;
            write_binary_sync <= 0;
            read_count        <= 0;
            read_any          <= 1'b0;
            read_burst        <= 1'b0;
            read_spare        <= 1'b0;
        end else begin
            if (read_enable) begin
                read_binary      <= read_binary_step;
                read_gray        <= read_gray_step;
                read_binary_step <= read_step_next;
                read_gray_step   <= read_step_next ^ (read_step_next >> 1);
                any_mark_step    <= any_mark_step + 1'b1;
                burst_mark       <= burst_mark_step;
                burst_mark_step  <= burst_mark_step + 1'b1;
                spare_mark       <= spare_mark_step;
                spare_mark_step  <= spare_mark_step + 1'b1;
            end
            write_gray_meta   <= write_gray;
            write_gray_sync   <= write_gray_meta;
            write_binary_sync <= gray_to_binary(write_gray_sync);
            read_count        <= read_enable ? count_taken : count_kept;
            read_any          <= read_enable ? !any_taken[ADDR_BITS] : !count_taken[ADDR_BITS];
            read_burst        <= read_enable ? !burst_taken[ADDR_BITS] : !burst_kept[ADDR_BITS];
            read_spare        <= read_enable ? !spare_taken[ADDR_BITS] : !spare_kept[ADDR_BITS];
        end
    end

`ifndef SYNTHESIS
    always @(posedge read_clk)
        if (read_any != (read_count != 0) || read_burst != (read_count >= BURST) ||
            read_spare != (read_count >= SPARE))
            $fatal(1, "sdram_fifo: burst flags differ from the count");
`endif

endmodule
