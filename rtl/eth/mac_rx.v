// Receive MAC
module mac_rx #(
    parameter FIFO_DEPTH_LOG2 = 12
) (
    input  wire        rx_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rx_rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [7:0]  rx_data,
    input  wire        rx_dv,
    input  wire        rx_er,
    output reg         rx_link_status,

    input  wire        clk,
    input  wire        rst,
    output wire        frame_valid,
    input  wire        frame_ready,
    output wire [7:0]  frame_data,
    output wire        frame_last,
    output wire [10:0] frame_length,
    output wire        frame_up,
    output wire        fcs_error,
    output wire        frame_dropped,
    output wire        frame_discarded
);

    localparam MIN_LENGTH = 11'd64;
    localparam MAX_LENGTH = 11'd1522;

    localparam IDLE     = 2'd0;
    localparam PREAMBLE = 2'd1;
    localparam BODY     = 2'd2;
    localparam DISCARD  = 2'd3;

    reg  [1:0]  state;
    reg  [31:0] crc;
    wire [31:0] crc_next;
    reg  [31:0] delay;
    reg  [2:0]  delay_fill;
    reg  [10:0] length;
    reg         errored;
    reg         end_pulse;
    reg         end_good;
    reg         end_fcs_bad;
    reg         rx_dv_last;

    crc32_step u_crc (.crc_in(crc), .data(rx_data), .crc_out(crc_next));

    // Frame bytes leave four cycles late so that the FCS never enters the FIFO
    reg  delay_full;
    wire push = (state == BODY) & rx_dv & delay_full;

    // Take link state from in-band status between frames. It is kept through
    // a receive reset, so that the reset alone does not look like a lost link.
    initial rx_link_status = 1'b0;

    always @(posedge rx_clk) begin
        if (~rx_dv & ~rx_er)
            rx_link_status <= rx_data[0];
    end

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            state          <= IDLE;
            crc            <= 32'hFFFFFFFF;
            delay          <= 32'h0;
            delay_fill     <= 3'd0;
            delay_full     <= 1'b0;
            length         <= 11'd0;
            errored        <= 1'b0;
            end_pulse      <= 1'b0;
            end_good       <= 1'b0;
            end_fcs_bad    <= 1'b0;
            rx_dv_last     <= 1'b0;
        end else begin
            rx_dv_last  <= rx_dv;
            end_pulse   <= 1'b0;
            end_fcs_bad <= 1'b0;

            case (state)
                IDLE: begin
                    crc        <= 32'hFFFFFFFF;
                    delay_fill <= 3'd0;
                    delay_full <= 1'b0;
                    length     <= 11'd0;
                    errored    <= 1'b0;
                    if (rx_dv & ~rx_dv_last)
                        state <= (rx_data == 8'h55) ? PREAMBLE : DISCARD;
                end

                PREAMBLE: begin
                    if (~rx_dv)
                        state <= IDLE;
                    else if (rx_data == 8'hD5)
                        state <= BODY;
                    else if (rx_data != 8'h55)
                        state <= DISCARD;
                end

                BODY: begin
                    if (rx_dv) begin
                        crc   <= crc_next;
                        delay <= {rx_data, delay[31:8]};
                        if (delay_fill != 3'd4)
                            delay_fill <= delay_fill + 1'b1;
                        if (delay_fill == 3'd3)
                            delay_full <= 1'b1;
                        if (length != 11'h7FF)
                            length <= length + 1'b1;
                        if (rx_er)
                            errored <= 1'b1;
                    end else begin
                        // Judge the FCS whatever RX_ER said, so that a bad FCS always
                        // counts as an FCS error. A receive clock that stops while high
                        // turns the last byte of the cut frame into a receive error.
                        end_pulse   <= 1'b1;
                        end_good    <= ~errored & (crc == 32'hDEBB20E3) &
                                       (length >= MIN_LENGTH) & (length <= MAX_LENGTH);
                        end_fcs_bad <= (crc != 32'hDEBB20E3) & (length >= 11'd4);
                        state       <= IDLE;
                    end
                end

                default: begin
                    if (~rx_dv)
                        state <= IDLE;
                end
            endcase
        end
    end

    wire discarded;
    reg  wrote_short;

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst)
            wrote_short <= 1'b0;
        else
            wrote_short <= end_pulse & ~end_good & ~end_fcs_bad;
    end

    wire        fifo_valid;
    wire        fifo_ready;
    wire        fifo_last;
    wire [10:0] fifo_length;
    wire [7:0]  stage_byte;

    rx_frame_fifo #(.DEPTH_LOG2(FIFO_DEPTH_LOG2)) u_fifo (
        .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_valid(push), .wr_data(delay[7:0]),
        .wr_end(end_pulse), .wr_good(end_good),
        .wr_discarded(discarded),
        .rd_clk(clk), .rd_rst(rst), .rd_valid(fifo_valid), .rd_ready(fifo_ready),
        .rd_hold(fifo_ready), .rd_data(stage_byte), .rd_last(fifo_last), .rd_length(fifo_length),
        .rd_up(frame_up));

    // Stage the FIFO output. The byte is staged in the block RAM's own output
    // register, because the RAM output alone takes most of a period.
    reg         stage_valid;
    reg  [11:0] stage_meta;
    wire        stage_ready;

    assign fifo_ready = ~stage_valid | stage_ready;

    always @(posedge clk or posedge rst) begin
        if (rst)
            stage_valid <= 1'b0;
        else if (~frame_up)
            stage_valid <= 1'b0;
        else if (fifo_ready)
            stage_valid <= fifo_valid;
    end

    always @(posedge clk)
        if (fifo_ready)
            stage_meta <= {fifo_length, fifo_last};

    // Register slice before the frame logic
    skid_buffer #(.WIDTH(20)) u_slice (
        .clk(clk), .rst(rst), .flush(~frame_up),
        .in_valid(stage_valid), .in_ready(stage_ready), .in_data({stage_meta, stage_byte}),
        .out_valid(frame_valid), .out_ready(frame_ready), .out_data({frame_length, frame_last, frame_data}));

    // Count events in the system domain
    pulse_sync u_fcs_pulse (.src_clk(rx_clk), .src_rst(rx_rst), .src_pulse(end_fcs_bad),
                            .dst_clk(clk), .dst_rst(rst), .dst_pulse(fcs_error));
    pulse_sync u_drop_pulse (.src_clk(rx_clk), .src_rst(rx_rst), .src_pulse(discarded | wrote_short),
                             .dst_clk(clk), .dst_rst(rst), .dst_pulse(frame_dropped));
    pulse_sync u_discard_pulse (.src_clk(rx_clk), .src_rst(rx_rst), .src_pulse(discarded),
                                .dst_clk(clk), .dst_rst(rst), .dst_pulse(frame_discarded));

endmodule
