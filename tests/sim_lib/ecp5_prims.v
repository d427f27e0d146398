// ECP5 primitive models for simulation
/* verilator lint_off DECLFILENAME */

module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise;
    reg fall;

    always @(posedge SCLK or posedge RST)
        if (RST) rise <= 1'b0; else rise <= D;

    always @(negedge SCLK or posedge RST)
        if (RST) fall <= 1'b0; else fall <= D;

    // Present the rising-edge bit with the falling-edge bit that follows it
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise;
            Q1 <= fall;
        end

endmodule

module ODDRX1F (
    input  wire D0,
    input  wire D1,
    input  wire SCLK,
    input  wire RST,
    output wire Q
);

    reg first;
    reg second;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end

    assign Q = SCLK ? first : second;

endmodule

/* verilator lint_off UNUSEDPARAM */
module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);

    // Pass the input through, the tap delay is not modelled
    assign Z = A;

endmodule
/* verilator lint_on UNUSEDPARAM */
