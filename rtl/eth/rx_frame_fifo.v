// Receive frame FIFO
module rx_frame_fifo #(
    parameter DEPTH_LOG2 = 12
) (
    input  wire        wr_clk,
    input  wire        wr_rst,
    input  wire        wr_valid,
    input  wire [7:0]  wr_data,
    input  wire        wr_end,
    input  wire        wr_good,
    output reg         wr_discarded,

    input  wire        rd_clk,
    input  wire        rd_rst,
    output reg         rd_valid,
    input  wire        rd_ready,
    input  wire        rd_hold,
    output wire [7:0]  rd_data,
    output reg         rd_last,
    output reg  [10:0] rd_length,
    output wire        rd_up
);

    localparam DEPTH = 1 << DEPTH_LOG2;


    wire wr_flush;
    wire rd_flush;

    // Only a read side reset flushes the FIFO. A write side reset drops the
    // frame being written and keeps the checked frames for the reader.
    reset_sync u_wr_reset (.clk(wr_clk), .async_reset(rd_rst), .reset(wr_flush));
    reset_sync u_rd_reset (.clk(rd_clk), .async_reset(rd_rst), .reset(rd_flush));

    // Length descriptors, one per committed frame
    wire        desc_ready;
    wire        desc_valid;
    wire [10:0] desc_length;
    reg         desc_pop;
    wire        desc_wr_up;

    // Write side
    reg  [DEPTH_LOG2:0] wr_start;
    reg  [DEPTH_LOG2:0] wr_pointer;
    reg  [10:0]         wr_count;
    reg                 wr_overflow;
    reg  [DEPTH_LOG2:0] rd_binary;
    reg  [DEPTH_LOG2:0] rd_gray;
    (* keep *) reg [DEPTH_LOG2:0] rd_gray_meta;
    (* keep *) reg [DEPTH_LOG2:0] rd_gray_at_wr;
    reg  [DEPTH_LOG2:0] rd_at_wr;
    reg  [DEPTH_LOG2:0] rd_binary_at_wr;

    wire [DEPTH_LOG2:0] used = wr_pointer - rd_binary_at_wr;
    reg  [DEPTH_LOG2:0] used_held;
    reg                 room;
    reg                 count_room;
    wire                accept = wr_valid & room & ~wr_overflow & desc_wr_up & count_room;
    reg                 count_some;
    wire                keep = wr_good & ~wr_overflow & desc_ready & count_some;

    // Use the write reset as logic only through a register of its own
    // The reset net fans out over the whole MAC. The MAC is held in reset
    // with it, so it offers no byte or frame end in the extra cycle.
    reg wr_rst_held;
    always @(posedge wr_clk)
        wr_rst_held <= wr_rst;

    async_fifo #(.WIDTH(11), .DEPTH_LOG2(5)) u_desc (
        .wr_clk(wr_clk), .wr_rst(1'b0), .wr_valid(wr_end & keep & ~wr_rst_held), .wr_ready(desc_ready),
        .wr_data(wr_count), .wr_up(desc_wr_up),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(desc_valid), .rd_ready(desc_pop),
        .rd_data(desc_length), .rd_up(rd_up));

    // Convert the read pointer back to binary for the room check in two
    // registered steps of one LUT each: XOR groups of four gray bits, then
    // XOR every fourth group. The extra latency only makes room conservative.
    reg [DEPTH_LOG2:0] rd_gray_groups;
    wire [DEPTH_LOG2+12:0] gray_padded = {12'd0, rd_gray_at_wr};
    wire [DEPTH_LOG2+12:0] groups_padded = {12'd0, rd_gray_groups};
    integer b;
    integer g;
    always @(*) begin
        for (b = 0; b <= DEPTH_LOG2; b = b + 1)
            rd_at_wr[b] = groups_padded[b] ^ groups_padded[b+4] ^ groups_padded[b+8] ^ groups_padded[b+12];
    end


    // Roll the pointer back on a bad frame, publish only a length on a good one
    always @(posedge wr_clk or posedge wr_flush) begin
        if (wr_flush) begin
            wr_start         <= 0;
            wr_pointer       <= 0;
            wr_count         <= 0;
            count_room       <= 1'b1;
            count_some       <= 1'b0;
            wr_overflow      <= 1'b0;
            wr_discarded     <= 1'b0;
            rd_gray_meta     <= 0;
            rd_gray_at_wr    <= 0;
            rd_binary_at_wr  <= 0;
            rd_gray_groups   <= 0;
            used_held        <= 0;
            room             <= 1'b0;
        end else begin
            // Judge room on a registered fill level and keep three words
            // spare for the two cycles that this takes
            used_held        <= used;
            room             <= (used_held < DEPTH - 3);
            rd_gray_meta     <= rd_gray;
            rd_gray_at_wr    <= rd_gray_meta;
            rd_binary_at_wr  <= rd_at_wr;
            for (g = 0; g <= DEPTH_LOG2; g = g + 1)
                rd_gray_groups[g] <= ^gray_padded[g +: 4];
            wr_discarded     <= 1'b0;
            if (wr_rst_held) begin
                wr_count    <= 0;
                count_room  <= 1'b1;
                count_some  <= 1'b0;
                wr_overflow <= 1'b0;
                wr_pointer  <= wr_start;
            end else if (wr_end) begin
                wr_count     <= 0;
                count_room   <= 1'b1;
                count_some   <= 1'b0;
                wr_overflow  <= 1'b0;
                wr_discarded <= wr_good & ~keep;
                if (keep)
                    wr_start <= wr_pointer;
                else
                    wr_pointer <= wr_start;
            end else if (wr_valid) begin
                if (accept) begin
                    wr_pointer <= wr_pointer + 1'b1;
                    wr_count   <= wr_count + 1'b1;
                    count_room <= (wr_count != 11'h7FE);
                    count_some <= 1'b1;
                end else begin
                    wr_overflow <= 1'b1;
                end
            end
        end
    end

    // Read side. A frame's bytes were written before its descriptor was
    // pushed, and the descriptor needs two read cycles to cross, so the
    // bytes are settled when the length appears.
    reg [10:0] remaining;
    reg        more;
    wire fetch = more & (~rd_valid | rd_ready);

    // Read a byte into the RAM latch on a fetch, and move it to rd_data in a
    // cycle with rd_hold set
    eth_ram #(.WIDTH(8), .ADDRESS_WIDTH(DEPTH_LOG2)) u_memory (
        .write_clk(wr_clk), .write_enable(accept), .write_address(wr_pointer[DEPTH_LOG2-1:0]),
        .write_data(wr_data), .read_clk(rd_clk), .read_enable(fetch),
        .read_address(rd_binary[DEPTH_LOG2-1:0]), .output_enable(rd_hold), .read_data(rd_data));

    always @(*) desc_pop = desc_valid & ~more & (~rd_valid | rd_ready);

    always @(posedge rd_clk or posedge rd_flush) begin
        if (rd_flush) begin
            rd_binary <= 0;
            rd_gray   <= 0;
            remaining <= 0;
            more      <= 1'b0;
            rd_valid  <= 1'b0;
            rd_last   <= 1'b0;
            rd_length <= 0;
        end else begin
            // Keep a flag for bytes left, so that the fetch needs no compare
            if (desc_pop) begin
                remaining <= desc_length;
                more      <= (desc_length != 0);
                rd_length <= desc_length;
            end else if (fetch) begin
                remaining <= remaining - 1'b1;
                more      <= (remaining != 1);
            end

            if (fetch) begin
                rd_binary <= rd_binary + 1'b1;
                rd_gray   <= (rd_binary + 1'b1) ^ ((rd_binary + 1'b1) >> 1);
                rd_valid  <= 1'b1;
                rd_last   <= (remaining == 1);
            end else if (rd_ready) begin
                rd_valid <= 1'b0;
            end
        end
    end

endmodule
