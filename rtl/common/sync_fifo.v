// Single-clock FIFO
module sync_fifo #(
    parameter WIDTH      = 8,
    parameter DEPTH_LOG2 = 2
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    reg [WIDTH-1:0]    memory [0:(1<<DEPTH_LOG2)-1];
    reg [DEPTH_LOG2:0] wr_pointer;
    reg [DEPTH_LOG2:0] rd_pointer;

    wire empty = (wr_pointer == rd_pointer);
    wire full  = (wr_pointer[DEPTH_LOG2-1:0] == rd_pointer[DEPTH_LOG2-1:0]) &
                 (wr_pointer[DEPTH_LOG2] != rd_pointer[DEPTH_LOG2]);

    // Close both sides while rst is high, because the pointers are held there
    // and a handshake would be lost
    assign wr_ready = ~rst & ~full;
    assign rd_valid = ~rst & ~empty;
    assign rd_data  = memory[rd_pointer[DEPTH_LOG2-1:0]];

    wire write = wr_valid & wr_ready;
    wire read  = rd_ready & rd_valid;

    always @(posedge clk) begin
        if (write)
            memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wr_pointer <= 0;
            rd_pointer <= 0;
        end else begin
            if (write)
                wr_pointer <= wr_pointer + 1'b1;
            if (read)
                rd_pointer <= rd_pointer + 1'b1;
        end
    end

endmodule
