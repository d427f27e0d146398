// Microsecond tick crossing
module us_timer #(
    parameter SYS_CYCLES_PER_US = 125
) (
    input  wire sys_clk,
    input  wire sys_rst,
    output reg  us_level,

    input  wire core_clk,
    input  wire core_rst,
    output reg  us_tick
);

    localparam WIDTH = $clog2(SYS_CYCLES_PER_US);
    localparam [WIDTH-1:0] LAST = SYS_CYCLES_PER_US - 1;

    wire             sys_flush;
    wire             core_flush;
    reg  [WIDTH-1:0] sys_count;
    wire             level_at_core;
    reg              level_last;

    // Reset both sides together, so that a reset of one side alone never shows up as an
    // edge on the other
    reset_sync u_sys_reset (.clk(sys_clk), .async_reset(sys_rst | core_rst), .reset(sys_flush));
    reset_sync u_core_reset (.clk(core_clk), .async_reset(sys_rst | core_rst), .reset(core_flush));

    // Toggle the level once a microsecond
    always @(posedge sys_clk or posedge sys_flush) begin
        if (sys_flush) begin
            sys_count <= {WIDTH{1'b0}};
            us_level  <= 1'b0;
        end else if (sys_count == LAST) begin
            sys_count <= {WIDTH{1'b0}};
            us_level  <= ~us_level;
        end else
            sys_count <= sys_count + 1'b1;
    end

    // Count both edges of the level, not a pulse. A one-cycle sys_clk pulse can fall between
    // two core_clk edges at 83.33 MHz and be lost.
    sync_bit u_level (.clk(core_clk), .rst(core_flush), .d(us_level), .q(level_at_core));

    always @(posedge core_clk or posedge core_flush) begin
        if (core_flush) begin
            level_last <= 1'b0;
            us_tick    <= 1'b0;
        end else begin
            level_last <= level_at_core;
            us_tick    <= level_at_core ^ level_last;
        end
    end

endmodule
