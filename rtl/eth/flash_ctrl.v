// SPI flash controller
module flash_ctrl #(
    parameter [7:0] GOLDEN_FIRST_SECTOR = 8'h40,
    parameter [7:0] GOLDEN_LAST_SECTOR  = 8'h7F,
    parameter [7:0] LAST_SECTOR         = 8'hFF,
    parameter       POLL_GAP            = 64
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        request_valid,
    input  wire [1:0]  request_op,
    input  wire [31:0] request_address,
    input  wire [31:0] request_data,
    output reg         reply_valid,
    output reg  [1:0]  reply_status,
    output wire [31:0] reply_data,
    output reg         busy,

    output reg         spi_clk,
    output reg         spi_cs_n,
    output reg         spi_mosi,
    input  wire        spi_miso
);

    localparam OP_READ    = 2'd0;
    localparam OP_PROGRAM = 2'd1;
    localparam OP_ERASE   = 2'd2;

    localparam ST_OK      = 2'd0;
    localparam ST_BUSY    = 2'd1;
    localparam ST_REFUSED = 2'd2;

    localparam [7:0] CMD_READ   = 8'h03;
    localparam [7:0] CMD_WREN   = 8'h06;
    localparam [7:0] CMD_PP     = 8'h02;
    localparam [7:0] CMD_SE     = 8'hD8;
    localparam [7:0] CMD_RDSR   = 8'h05;

    localparam F_IDLE  = 3'd0;
    localparam F_READ  = 3'd1;
    localparam F_WREN  = 3'd2;
    localparam F_GAP   = 3'd3;
    localparam F_WRITE = 3'd4;
    localparam F_POLL  = 3'd5;

    // Shifter, one bit every four cycles, SPI mode 0
    reg  [63:0] shift_out;
    reg  [31:0] shift_in;
    reg  [6:0]  bits_left;
    reg  [1:0]  phase;
    reg         shifting;
    reg         start;
    reg  [63:0] start_word;
    reg  [6:0]  start_bits;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            shift_out <= 64'd0;
            shift_in  <= 32'd0;
            bits_left <= 7'd0;
            phase     <= 2'd0;
            shifting  <= 1'b0;
            spi_clk   <= 1'b0;
            spi_mosi  <= 1'b0;
        end else if (start) begin
            shifting  <= 1'b1;
            phase     <= 2'd0;
            bits_left <= start_bits;
            spi_mosi  <= start_word[63];
            shift_out <= {start_word[62:0], 1'b0};
        end else if (shifting) begin
            phase <= phase + 1'b1;
            if (phase == 2'd1)
                spi_clk <= 1'b1;

            // Sample MISO as the clock falls, a full bit after the flash drove it
            if (phase == 2'd3) begin
                spi_clk   <= 1'b0;
                shift_in  <= {shift_in[30:0], spi_miso};
                bits_left <= bits_left - 1'b1;
                spi_mosi  <= shift_out[63];
                shift_out <= {shift_out[62:0], 1'b0};
                if (bits_left == 7'd1)
                    shifting <= 1'b0;
            end
        end
    end

    // Command sequence
    reg [2:0]  state;
    reg [2:0]  after_gap;
    reg [6:0]  gap;
    reg        gap_over;
    reg        pending;
    reg [1:0]  op;
    reg [23:0] address;
    reg [31:0] data;

    // Reply word
    // A read keeps its word in a register loaded by the read alone, and a
    // flag zeroes the output after any other reply. The word then has a
    // shallow enable, and the port holds the same value as a loaded register.
    reg [31:0] reply_read;
    reg        reply_zero;

    assign reply_data = reply_zero ? 32'd0 : reply_read;

    // Protected sectors, judged as the request is taken
    wire [7:0] sector = request_address[23:16];
    wire       request_protected = (request_address[31:24] != 8'd0) |
                                   ((sector >= GOLDEN_FIRST_SECTOR) & (sector <= GOLDEN_LAST_SECTOR)) |
                                   (sector == LAST_SECTOR);
    reg        protected_sector;

    // Leave every reset through a status poll with busy set, because a reset of the
    // FPGA does not stop a program or erase that the flash is running
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= F_GAP;
            after_gap    <= F_POLL;
            gap          <= 7'd8;
            gap_over     <= 1'b0;
            pending      <= 1'b0;
            protected_sector <= 1'b0;
            op           <= OP_READ;
            address      <= 24'd0;
            data         <= 32'd0;
            start        <= 1'b0;
            start_word   <= 64'd0;
            start_bits   <= 7'd0;
            spi_cs_n     <= 1'b1;
            busy         <= 1'b1;
            reply_valid  <= 1'b0;
            reply_status <= ST_OK;
            reply_read   <= 32'd0;
            reply_zero   <= 1'b1;
        end else begin
            start       <= 1'b0;
            reply_valid <= 1'b0;

            // Flag the last gap cycle a cycle ahead, so that the wide command loads
            // below never decode the count. Every gap is loaded non-zero.
            gap_over <= (state == F_GAP) & (gap == 7'd1);

            // Answer busy while a program or erase runs, otherwise hold the
            // request until the last command has ended
            if (request_valid & busy) begin
                reply_valid  <= 1'b1;
                reply_status <= ST_BUSY;
                reply_zero   <= 1'b1;
            end else if (request_valid) begin
                pending <= 1'b1;
                protected_sector <= request_protected;
                op      <= request_op;
                address <= request_address[23:0];
                data    <= request_data;
            end

            case (state)
                F_IDLE: begin
                    if (pending) begin
                        pending <= 1'b0;
                        if (((op == OP_PROGRAM) | (op == OP_ERASE)) & protected_sector) begin
                            reply_valid  <= 1'b1;
                            reply_status <= ST_REFUSED;
                            reply_zero   <= 1'b1;
                        end else if (op == OP_READ) begin
                            spi_cs_n   <= 1'b0;
                            start      <= 1'b1;
                            start_word <= {CMD_READ, address[23:0], 32'd0};
                            start_bits <= 7'd64;
                            state      <= F_READ;
                        end else begin
                            spi_cs_n   <= 1'b0;
                            start      <= 1'b1;
                            start_word <= {CMD_WREN, 56'd0};
                            start_bits <= 7'd8;
                            state      <= F_WREN;
                        end
                    end
                end

                F_READ: begin
                    if (~start & ~shifting) begin
                        spi_cs_n     <= 1'b1;
                        reply_valid  <= 1'b1;
                        reply_status <= ST_OK;
                        reply_zero   <= 1'b0;
                        reply_read   <= shift_in;
                        gap          <= 7'd8;
                        after_gap    <= F_IDLE;
                        state        <= F_GAP;
                    end
                end

                F_WREN: begin
                    if (~start & ~shifting) begin
                        spi_cs_n  <= 1'b1;
                        gap       <= 7'd8;
                        after_gap <= F_WRITE;
                        state     <= F_GAP;
                    end
                end

                // Keep chip select high between commands
                F_GAP: begin
                    gap <= gap - 1'b1;
                    if (gap_over) begin
                        state <= after_gap;
                        if (after_gap == F_WRITE) begin
                            spi_cs_n   <= 1'b0;
                            start      <= 1'b1;
                            start_word <= (op == OP_ERASE) ? {CMD_SE, address[23:0], 32'd0} :
                                                             {CMD_PP, address[23:0], data};
                            start_bits <= (op == OP_ERASE) ? 7'd32 : 7'd64;
                        end else if (after_gap == F_POLL) begin
                            spi_cs_n   <= 1'b0;
                            start      <= 1'b1;
                            start_word <= {CMD_RDSR, 56'd0};
                            start_bits <= 7'd16;
                        end
                    end
                end

                // The write is under way once chip select rises, so the
                // request is answered here and the flash is polled after it.
                F_WRITE: begin
                    if (~start & ~shifting) begin
                        spi_cs_n     <= 1'b1;
                        busy         <= 1'b1;
                        reply_valid  <= 1'b1;
                        reply_status <= ST_OK;
                        reply_zero   <= 1'b1;
                        gap          <= POLL_GAP[6:0];
                        after_gap    <= F_POLL;
                        state        <= F_GAP;
                    end
                end

                // Poll the status register until the write in progress bit clears
                default: begin
                    if (~start & ~shifting) begin
                        spi_cs_n <= 1'b1;
                        gap      <= POLL_GAP[6:0];
                        if (shift_in[0]) begin
                            after_gap <= F_POLL;
                            state     <= F_GAP;
                        end else begin
                            busy      <= 1'b0;
                            after_gap <= F_IDLE;
                            state     <= F_GAP;
                        end
                    end
                end
            endcase
        end
    end

endmodule
