// SDRAM read data capture
module sdram_capture (
    input  wire        clk,
    input  wire        reset,
    input  wire [31:0] dq_in,
    output reg  [31:0] data
);

    // Sample DQ in the input registers of the I/O cells. They take the reset of the
    // output and tristate registers in the same cells, which share one reset input.
    (* syn_useioff *) reg [31:0] pad_data;

    always @(posedge clk or posedge reset)
        if (reset)
            pad_data <= 0;
        else
            pad_data <= dq_in;

    // Hand the word to the fabric a cycle later
    always @(posedge clk)
        data <= pad_data;

endmodule
