// FIFO with a registered output
module ingest_fifo #(
    parameter WIDTH      = 8,
    parameter DEPTH_LOG2 = 4,
    parameter BLOCK      = 0
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             write_valid,
    output wire             write_ready,
    input  wire [WIDTH-1:0] write_data,

    output reg              read_valid,
    input  wire             read_ready,
    output reg  [WIDTH-1:0] read_data
);

    reg [DEPTH_LOG2:0] write_pointer;
    reg [DEPTH_LOG2:0] read_pointer;

    wire empty = (write_pointer == read_pointer);
    wire full  = (write_pointer == {~read_pointer[DEPTH_LOG2], read_pointer[DEPTH_LOG2-1:0]});
    wire fetch = ~empty & (~read_valid | read_ready);
    wire push  = write_valid & ~full;

    assign write_ready = ~full;

    // Storage in block or distributed RAM
    // A fetch never reads the word that is written in the same cycle, because the FIFO is
    // then empty, so the block RAM needs no bypass.
    generate
        if (BLOCK) begin : block_memory
            (* ram_style = "block", no_rw_check *)
            reg [WIDTH-1:0] memory [0:(1 << DEPTH_LOG2)-1];

            always @(posedge clk) begin
                if (push)
                    memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
                if (fetch)
                    read_data <= memory[read_pointer[DEPTH_LOG2-1:0]];
            end
        end else begin : distributed_memory
            (* ram_style = "distributed" *)
            reg [WIDTH-1:0] memory [0:(1 << DEPTH_LOG2)-1];

            always @(posedge clk) begin
                if (push)
                    memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
                if (fetch)
                    read_data <= memory[read_pointer[DEPTH_LOG2-1:0]];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 0;
            read_pointer  <= 0;
            read_valid    <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (fetch) begin
                read_pointer <= read_pointer + 1'b1;
                read_valid   <= 1'b1;
            end else if (read_ready) begin
                read_valid <= 1'b0;
            end
        end
    end

endmodule
