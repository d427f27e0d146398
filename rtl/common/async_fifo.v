// Gray-pointer asynchronous FIFO
module async_fifo #(
    parameter WIDTH       = 8,
    parameter DEPTH_LOG2  = 4,
    // 1: wr_ready is loaded from a registered fill level and falls two entries early,
    // so that no push reaches it through logic
    parameter LEVEL_READY = 0,
    // 1: each half of the two empty compares is a LUT of its own, so that the empty flag
    // sits three LUT levels behind the pointers
    parameter SPLIT_EMPTY = 0
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_up,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output reg              rd_valid,
    input  wire             rd_ready,
    output reg  [WIDTH-1:0] rd_data,
    output wire             rd_up
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    wire wr_flush;
    wire rd_flush;
    wire rd_alive_at_wr;
    wire wr_alive_at_rd;

    reg  [DEPTH_LOG2-1:0] wr_binary;
    reg  [DEPTH_LOG2:0] wr_gray;
    reg  [DEPTH_LOG2-1:0] rd_binary;
    reg  [DEPTH_LOG2:0] rd_gray;
    (* keep *) reg [DEPTH_LOG2:0] rd_gray_meta;
    (* keep *) reg [DEPTH_LOG2:0] rd_gray_at_wr;
    (* keep *) reg [DEPTH_LOG2:0] wr_gray_meta;
    (* keep *) reg [DEPTH_LOG2:0] wr_gray_at_rd;

    // Either reset flushes both sides. Assertion is asynchronous on both,
    // release is on each side's own clock.
    reset_sync u_wr_reset (.clk(wr_clk), .async_reset(wr_rst | rd_rst), .reset(wr_flush));
    reset_sync u_rd_reset (.clk(rd_clk), .async_reset(wr_rst | rd_rst), .reset(rd_flush));

    // Hold both ports off until the far side is out of reset too
    sync_bit u_rd_alive (.clk(wr_clk), .rst(wr_flush), .d(~rd_flush), .q(rd_alive_at_wr));
    sync_bit u_wr_alive (.clk(rd_clk), .rst(rd_flush), .d(~wr_flush), .q(wr_alive_at_rd));

    assign wr_up = rd_alive_at_wr;
    assign rd_up = wr_alive_at_rd;

    // Write side, with ready registered from the next pointer
    wire wr_push = wr_valid & wr_ready;
    reg  [DEPTH_LOG2:0] wr_binary_step;
    reg  [DEPTH_LOG2:0] wr_gray_step;
    wire [DEPTH_LOG2:0] wr_binary_after = wr_binary_step + 1'b1;

    always @(posedge wr_clk) begin
        if (wr_push)
            memory[wr_binary] <= wr_data;
    end

    always @(posedge wr_clk or posedge wr_flush) begin
        if (wr_flush) begin
            wr_binary        <= 0;
            wr_gray          <= 0;
            rd_gray_meta     <= 0;
            rd_gray_at_wr    <= 0;
            wr_binary_step   <= 1;
            wr_gray_step     <= 1;
        end else begin
            rd_gray_meta     <= rd_gray;
            rd_gray_at_wr    <= rd_gray_meta;
            if (wr_push) begin
                wr_binary      <= wr_binary_step[DEPTH_LOG2-1:0];
                wr_gray        <= wr_gray_step;
                wr_binary_step <= wr_binary_after;
                wr_gray_step   <= wr_binary_after ^ (wr_binary_after >> 1);
            end
        end
    end

    // Ready from the fill level, for a writer that needs no logic between its valid
    // and the ready flip-flop. The level is the write count less the read pointer as
    // the write side sees it, registered, so it is one cycle old and the read pointer
    // in it is older still. Two pushes can follow the level that ready is loaded from,
    // so ready falls at DEPTH - 2 entries and the FIFO never holds more than DEPTH. The
    // compare is written out as bits to keep it off a carry chain.
    generate
        if (LEVEL_READY) begin : level_ready
            reg  [DEPTH_LOG2:0] wr_count;
            reg  [DEPTH_LOG2:0] rd_binary_at_wr;
            reg  [DEPTH_LOG2:0] level;
            reg                 ready_level;
            reg  [DEPTH_LOG2:0] rd_binary_decoded;
            integer bit_index;

            // Decode each bit from the gray bits above it, not from the bit above, which
            // the mapper would keep as a chain of one LUT a bit
            always @(*) begin
                for (bit_index = 0; bit_index <= DEPTH_LOG2; bit_index = bit_index + 1)
                    rd_binary_decoded[bit_index] = ^(rd_gray_at_wr >> bit_index);
            end

            always @(posedge wr_clk or posedge wr_flush) begin
                if (wr_flush) begin
                    wr_count        <= 0;
                    rd_binary_at_wr <= 0;
                    level           <= 0;
                    ready_level     <= 1'b0;
                end else begin
                    if (wr_push)
                        wr_count <= wr_binary_step;
                    rd_binary_at_wr <= rd_binary_decoded;
                    level           <= wr_count - rd_binary_at_wr;
                    ready_level     <= rd_alive_at_wr & ~(level[DEPTH_LOG2] | (&level[DEPTH_LOG2-1:1]));
                end
            end

            assign wr_ready = ready_level;
        end else begin : next_ready
            reg  ready_next;
            wire [DEPTH_LOG2:0] rd_gray_full = {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_at_wr[DEPTH_LOG2-2:0]};

            // Work out both outcomes ahead of the push so that it only selects one
            wire full_after_push = (wr_gray_step == rd_gray_full);
            wire full_as_is      = (wr_gray == rd_gray_full);

            always @(posedge wr_clk or posedge wr_flush) begin
                if (wr_flush)
                    ready_next <= 1'b0;
                else
                    ready_next <= rd_alive_at_wr & ~(wr_push ? full_after_push : full_as_is);
            end

            assign wr_ready = ready_next;
        end
    endgenerate

    // Read side with one prefetched word in the memory output register
    reg  empty;
    wire fetch = rd_up & ~empty & (~rd_valid | rd_ready);
    reg  [DEPTH_LOG2:0] rd_binary_step;
    reg  [DEPTH_LOG2:0] rd_gray_step;
    wire [DEPTH_LOG2:0] rd_binary_after = rd_binary_step + 1'b1;
    wire empty_after_fetch;
    wire empty_as_is;

    generate
        if (SPLIT_EMPTY) begin : split_empty
            localparam HALF = (DEPTH_LOG2 + 1) / 2;

            (* keep *) wire after_high = (rd_gray_step[DEPTH_LOG2:HALF] == wr_gray_at_rd[DEPTH_LOG2:HALF]);
            (* keep *) wire after_low  = (rd_gray_step[HALF-1:0] == wr_gray_at_rd[HALF-1:0]);
            (* keep *) wire as_is_high = (rd_gray[DEPTH_LOG2:HALF] == wr_gray_at_rd[DEPTH_LOG2:HALF]);
            (* keep *) wire as_is_low  = (rd_gray[HALF-1:0] == wr_gray_at_rd[HALF-1:0]);

            assign empty_after_fetch = after_high & after_low;
            assign empty_as_is       = as_is_high & as_is_low;
        end else begin : whole_empty
            assign empty_after_fetch = (rd_gray_step == wr_gray_at_rd);
            assign empty_as_is       = (rd_gray == wr_gray_at_rd);
        end
    endgenerate

    always @(posedge rd_clk) begin
        if (fetch)
            rd_data <= memory[rd_binary];
    end

    always @(posedge rd_clk or posedge rd_flush) begin
        if (rd_flush) begin
            rd_binary        <= 0;
            rd_gray          <= 0;
            rd_valid         <= 1'b0;
            wr_gray_meta     <= 0;
            wr_gray_at_rd    <= 0;
            empty            <= 1'b1;
            rd_binary_step   <= 1;
            rd_gray_step     <= 1;
        end else begin
            wr_gray_meta     <= wr_gray;
            wr_gray_at_rd    <= wr_gray_meta;
            empty            <= fetch ? empty_after_fetch : empty_as_is;
            if (fetch) begin
                rd_binary      <= rd_binary_step[DEPTH_LOG2-1:0];
                rd_gray        <= rd_gray_step;
                rd_binary_step <= rd_binary_after;
                rd_gray_step   <= rd_binary_after ^ (rd_binary_after >> 1);
                rd_valid       <= 1'b1;
            end else if (rd_ready) begin
                rd_valid <= 1'b0;
            end
        end
    end

endmodule
