// Transmit MAC
module mac_tx (
    input  wire       clk,
    input  wire       rst,

    input  wire       frame_valid,
    output wire       frame_ready,
    input  wire [7:0] frame_data,
    input  wire       frame_last,

    output reg  [7:0] tx_data,
    output reg        tx_en,
    output reg        tx_er,
    output wire       frame_sent
);

    localparam IDLE     = 3'd0;
    localparam PREAMBLE = 3'd1;
    localparam BODY     = 3'd2;
    localparam PAD      = 3'd3;
    localparam FCS      = 3'd4;
    localparam GAP      = 3'd5;

    reg  [2:0]  state;
    reg  [3:0]  count;
    reg  [6:0]  length;
    reg  [31:0] crc;
    wire [31:0] crc_next;
    reg  [7:0]  crc_byte;

    wire [7:0] body_byte = (state == BODY) ? frame_data : 8'h00;

    crc32_step u_crc (.crc_in(crc), .data(body_byte), .crc_out(crc_next));

    // The source must keep frame_valid high from the first byte to the last
    assign frame_ready = (state == BODY);

    // Flag the edge at which the last FCS byte goes to the pins
    assign frame_sent = (state == GAP) & tx_en;

    always @(*) begin
        case (count[1:0])
            2'd0:    crc_byte = ~crc[7:0];
            2'd1:    crc_byte = ~crc[15:8];
            2'd2:    crc_byte = ~crc[23:16];
            default: crc_byte = ~crc[31:24];
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state   <= IDLE;
            count   <= 4'd0;
            length  <= 7'd0;
            crc     <= 32'hFFFFFFFF;
            tx_data <= 8'h00;
            tx_en   <= 1'b0;
            tx_er   <= 1'b0;
        end else begin
            tx_er <= 1'b0;
            case (state)
                IDLE: begin
                    tx_en  <= 1'b0;
                    crc    <= 32'hFFFFFFFF;
                    length <= 7'd0;
                    if (frame_valid) begin
                        state   <= PREAMBLE;
                        count   <= 4'd0;
                        tx_en   <= 1'b1;
                        tx_data <= 8'h55;
                    end
                end

                PREAMBLE: begin
                    tx_en <= 1'b1;
                    count <= count + 1'b1;
                    if (count == 4'd6) begin
                        tx_data <= 8'hD5;
                        state   <= BODY;
                    end else begin
                        tx_data <= 8'h55;
                    end
                end

                BODY: begin
                    tx_data <= frame_data;
                    crc     <= crc_next;
                    if (length != 7'd127)
                        length <= length + 1'b1;
                    if (frame_last)
                        state <= (length >= 7'd59) ? FCS : PAD;
                    count <= 4'd0;
                end

                PAD: begin
                    tx_data <= 8'h00;
                    crc     <= crc_next;
                    length  <= length + 1'b1;
                    if (length == 7'd59)
                        state <= FCS;
                end

                FCS: begin
                    tx_data <= crc_byte;
                    count   <= count + 1'b1;
                    if (count == 4'd3) begin
                        state <= GAP;
                        count <= 4'd0;
                    end
                end

                default: begin
                    tx_en <= 1'b0;
                    count <= count + 1'b1;
                    if (count == 4'd11)
                        state <= IDLE;
                end
            endcase
        end
    end

endmodule
