// SDRAM client port crossing
module sdram_client_port #(
    parameter HAS_READ          = 1,
    parameter HAS_WRITE         = 1,
    parameter DATA_ADDR_BITS    = 9,
    parameter REQUEST_ADDR_BITS = 4
) (
    input  wire        client_clk,
    input  wire        client_reset,
    input  wire        req_valid,
    output wire        req_ready,
    input  wire        req_write,
    input  wire [20:0] req_addr,
    input  wire        wdata_valid,
    output wire        wdata_ready,
    input  wire [31:0] wdata,
    output reg         rdata_valid,
    output wire [31:0] rdata,
    output reg         wdone,
    output wire        port_ready,

    input  wire        sys_clk,
    input  wire        sys_reset,
    input  wire        sys_init_done,
    output reg         sys_head_valid,
    output wire        sys_head_write,
    output wire [20:0] sys_head_addr,
    input  wire        sys_head_pop,
    output wire        sys_wdata_burst,
    output wire        sys_wdata_spare,
    input  wire        sys_wdata_read,
    output wire [32:0] sys_wdata,
    output reg         sys_read_space,
    input  wire        sys_rdata_push,
    input  wire [31:0] sys_rdata,
    input  wire [1:0]  sys_wdone_count,
    input  wire        sys_port_idle,
    output reg         sys_discard,
    output reg         sys_error
);

    // Sys side states, gray coded because the client side samples them
    localparam SYS_HOLD  = 2'b00;
    localparam SYS_ACK   = 2'b01;
    localparam SYS_READY = 2'b11;
    localparam SYS_DRAIN = 2'b10;

    localparam CLIENT_REQUEST = 2'd0;
    localparam CLIENT_DROP    = 2'd1;
    localparam CLIENT_RUN     = 2'd2;

    reg  [1:0] sys_state;
    reg  [2:0] drain_age;
    reg  [1:0] client_state;
    wire [1:0] sys_state_at_client;
    wire       flush_request_at_sys;
    reg        sys_fifo_hold;
    reg        client_fifo_hold;
    reg        pointer_clear;
    wire       drain_done;
    reg        fill_done;
    wire       fill_done_at_sys;
    wire       data_complete;

    // Bring sys_reset into the client domain, asserted at once and released on
    // the client clock, so that the port stops accepting in the same instant.
    (* keep *) reg [1:0] sys_reset_stage;

    always @(posedge client_clk or posedge sys_reset) begin
        if (sys_reset)
            sys_reset_stage <= 2'b11;
        else
            sys_reset_stage <= {sys_reset_stage[0], 1'b0};
    end

    wire sys_reset_at_client = sys_reset_stage[1];
    wire client_any_reset    = client_reset | sys_reset_at_client;

    // Reset the FIFO sides from the hold registers alone. Each hold is set at once by
    // its domain's reset, so an OR with that reset adds nothing but a LUT on a
    // reset net that spans the device.
    wire sys_fifo_reset    = sys_fifo_hold;
    wire client_fifo_reset = client_fifo_hold;

    // The write pointers of the request and write data FIFOs survive a client
    // reset, because the sys side still serves every request accepted before it.
    // They are cleared once the sys side has acknowledged the flush.
    wire pointer_reset = sys_reset_at_client | pointer_clear;

    // Flush handshake, sys side
    sync_bit u_fill_done (.clk(sys_clk), .rst(sys_reset), .d(fill_done), .q(fill_done_at_sys));

    sync_bit u_flush_request (
        .clk(sys_clk), .rst(sys_reset),
        .d(client_state == CLIENT_REQUEST), .q(flush_request_at_sys)
    );

    always @(posedge sys_clk or posedge sys_reset) begin
        if (sys_reset) begin
            sys_state     <= SYS_HOLD;
            sys_fifo_hold <= 1'b1;
            drain_age     <= 0;
        end else begin
            if (sys_state != SYS_DRAIN || !fill_done_at_sys)
                drain_age <= 0;
            else if (!drain_age[2])
                drain_age <= drain_age + 1'b1;
            case (sys_state)
                SYS_HOLD:  if (flush_request_at_sys && sys_port_idle) sys_state <= SYS_ACK;
                SYS_ACK:   if (!flush_request_at_sys && sys_init_done) sys_state <= SYS_READY;
                SYS_READY: if (flush_request_at_sys || !sys_init_done) sys_state <= SYS_DRAIN;
                default:   if (drain_done) sys_state <= SYS_HOLD;
            endcase
            sys_fifo_hold <= sys_state == SYS_HOLD || sys_state == SYS_ACK;
        end
    end

    // Discard read data and completions from the cycle after the port leaves
    // SYS_READY. A word that still gets through is flushed with the FIFOs in
    // SYS_HOLD, and nothing can arrive in the first cycle of SYS_READY.
    always @(posedge sys_clk or posedge sys_reset) begin
        if (sys_reset)
            sys_discard <= 1'b1;
        else
            sys_discard <= sys_state != SYS_READY;
    end

    // Flush handshake, client side
    sync_bit u_sys_state_0 (.clk(client_clk), .rst(client_any_reset), .d(sys_state[0]), .q(sys_state_at_client[0]));
    sync_bit u_sys_state_1 (.clk(client_clk), .rst(client_any_reset), .d(sys_state[1]), .q(sys_state_at_client[1]));

    always @(posedge client_clk or posedge client_any_reset) begin
        if (client_any_reset) begin
            client_state     <= CLIENT_REQUEST;
            client_fifo_hold <= 1'b1;
        end else begin
            case (client_state)
                CLIENT_REQUEST: if (sys_state_at_client == SYS_ACK) client_state <= CLIENT_DROP;
                CLIENT_DROP: begin
                    if (sys_state_at_client == SYS_READY)
                        client_state <= CLIENT_RUN;
                    else if (sys_state_at_client != SYS_ACK)
                        client_state <= CLIENT_REQUEST;
                end
                default: if (sys_state_at_client != SYS_READY) client_state <= CLIENT_REQUEST;
            endcase
            client_fifo_hold <= client_state != CLIENT_RUN ||
                                sys_state_at_client != SYS_READY;
        end
    end

    // Clear the write pointers from the edge that leaves CLIENT_REQUEST until the
    // edge after the one that enters CLIENT_RUN
    always @(posedge client_clk or posedge sys_reset_at_client) begin
        if (sys_reset_at_client)
            pointer_clear <= 1'b1;
        else
            pointer_clear <= client_state == CLIENT_DROP ||
                             (client_state == CLIENT_REQUEST && sys_state_at_client == SYS_ACK);
    end

    // Report the fill done once every accepted write has its eight words
    always @(posedge client_clk or posedge sys_reset_at_client) begin
        if (sys_reset_at_client)
            fill_done <= 1'b0;
        else
            fill_done <= client_state == CLIENT_REQUEST && data_complete;
    end

    assign port_ready = client_state == CLIENT_RUN && sys_state_at_client == SYS_READY &&
                        !client_fifo_hold && !pointer_clear;

    // Request FIFO
    // verilator lint_off UNUSEDSIGNAL
    wire [REQUEST_ADDR_BITS:0] request_free;
    wire [REQUEST_ADDR_BITS:0] request_count;
    // verilator lint_on UNUSEDSIGNAL
    wire                       request_any;
    wire [21:0]                request_data;
    // verilator lint_off UNUSEDSIGNAL
    wire                       request_burst;
    wire                       rdata_burst;
    // verilator lint_on UNUSEDSIGNAL
    wire                       request_read;
    reg                        head_valid;
    reg                        head_fetching;
    reg                        head_write;
    reg  [20:0]                head_addr;

    assign req_ready = port_ready && |request_free[REQUEST_ADDR_BITS:1];

    sdram_fifo #(.WIDTH(22), .ADDR_BITS(REQUEST_ADDR_BITS)) u_request (
        .write_clk(client_clk), .write_reset(pointer_reset),
        .write_enable(req_valid && req_ready), .write_data({req_write, req_addr}),
        .write_free(request_free),
        .read_clk(sys_clk), .read_reset(sys_fifo_reset),
        .read_enable(request_read), .read_data(request_data), .read_count(request_count),
        .read_any(request_any), .read_burst(request_burst),
        // verilator lint_off PINCONNECTEMPTY
        .read_spare()
        // verilator lint_on PINCONNECTEMPTY
    );

    // Keep the oldest request in a register for the arbiter
    wire draining     = sys_state == SYS_DRAIN;
    wire serving      = sys_state == SYS_READY || draining;
    wire head_allowed = head_write ? HAS_WRITE != 0 : HAS_READ != 0;
    wire head_drop    = head_valid && !head_allowed;

    // Drop reads while draining, because their data would be discarded anyway.
    // Wait until the offer has been withdrawn for three cycles, because the
    // arbiter grants from an offer two cycles old without checking the head.
    reg [1:0] offer_history;
    wire      head_discard = draining && head_valid && !head_write && !sys_head_valid &&
                             offer_history == 0 && !sys_head_pop;

    assign request_read   = serving && !head_valid && !head_fetching && request_any;
    assign sys_head_write = head_write;
    assign sys_head_addr  = head_addr;

    // Finish the drain when the request FIFO is empty. The pointers need about
    // four cycles to settle after the client side reports its fill done.
    wire drain_settled = drain_age[2];
    wire queue_empty   = !head_valid && !head_fetching && !request_any;

    assign drain_done = drain_settled && sys_port_idle && !sys_head_pop && queue_empty;

    // The arbiter may still grant a read from an offer made before SYS_DRAIN,
    // which is then served and its data discarded. Writes are offered while
    // draining.
    always @(posedge sys_clk or posedge sys_fifo_reset) begin
        if (sys_fifo_reset) begin
            head_valid     <= 1'b0;
            head_fetching  <= 1'b0;
            head_write     <= 1'b0;
            head_addr      <= 0;
            sys_head_valid <= 1'b0;
            offer_history  <= 0;
        end else begin
            offer_history  <= {offer_history[0], sys_head_valid};
            sys_head_valid <= head_valid && head_allowed && !sys_head_pop && !head_discard &&
                              (head_write ? serving
                                          : sys_state == SYS_READY && !flush_request_at_sys);
            head_fetching <= request_read;
            if (head_fetching) begin
                head_valid <= 1'b1;
                head_write <= request_data[21];
                head_addr  <= request_data[20:0];
            end else if (sys_head_pop || head_drop || head_discard) begin
                head_valid <= 1'b0;
            end
        end
    end

`ifndef SYNTHESIS
    // A pop must find the head that was offered, never one dropped or reset
    always @(posedge sys_clk)
        if (sys_head_pop && !head_valid)
            $fatal(1, "sdram_client_port: pop with no head held");
`endif

    // Requests of a kind the port was not built for are dropped and flagged
    always @(posedge sys_clk or posedge sys_reset) begin
        if (sys_reset)
            sys_error <= 1'b0;
        else if (head_drop)
            sys_error <= 1'b1;
    end

    // Write data FIFO, with a mask bit per word
    generate
        if (HAS_WRITE != 0) begin : g_write
            // verilator lint_off UNUSEDSIGNAL
            wire [DATA_ADDR_BITS:0] wdata_free;
            wire [DATA_ADDR_BITS:0] wdata_count;
            // verilator lint_on UNUSEDSIGNAL
            wire                    wdata_burst;
            wire                    wdata_spare;
            reg  signed [DATA_ADDR_BITS+2:0] data_owed;

            // Complete the accepted writes after a client reset with masked words,
            // so that every accepted burst is written with the words it was given
            // and no word of another burst takes the place of a missing one.
            wire fill_push    = client_state == CLIENT_REQUEST && data_owed > 0 &&
                                |wdata_free[DATA_ADDR_BITS:1];
            wire client_push  = wdata_valid && wdata_ready;
            wire word_push    = client_push || fill_push;
            wire write_accept = req_valid && req_ready && req_write;

            always @(posedge client_clk or posedge pointer_reset) begin
                if (pointer_reset)
                    data_owed <= 0;
                else
                    data_owed <= data_owed + (write_accept ? 8 : 0) - {{(DATA_ADDR_BITS+2){1'b0}}, word_push};
            end

            assign data_complete        = data_owed <= 0;
            assign wdata_ready          = port_ready && |wdata_free[DATA_ADDR_BITS:1];
            assign sys_wdata_burst      = wdata_burst;
            assign sys_wdata_spare      = wdata_spare;

            // The EBR output register feeds the arbiter's port multiplexer
            sdram_fifo #(.WIDTH(33), .ADDR_BITS(DATA_ADDR_BITS), .OUTPUT_REGISTER(1)) u_wdata (
                .write_clk(client_clk), .write_reset(pointer_reset),
                .write_enable(word_push), .write_data({fill_push, fill_push ? 32'h0 : wdata}),
                .write_free(wdata_free),
                .read_clk(sys_clk), .read_reset(sys_fifo_reset),
                .read_enable(sys_wdata_read), .read_data(sys_wdata), .read_count(wdata_count),
                .read_burst(wdata_burst), .read_spare(wdata_spare),
                // verilator lint_off PINCONNECTEMPTY
                .read_any()
                // verilator lint_on PINCONNECTEMPTY
            );
        end else begin : g_no_write
            // verilator lint_off UNUSEDSIGNAL
            wire unused = wdata_valid ^ sys_wdata_read ^ (^wdata);
            // verilator lint_on UNUSEDSIGNAL
            assign data_complete        = 1'b1;
            assign wdata_ready          = 1'b0;
            assign sys_wdata_burst      = 1'b0;
            assign sys_wdata_spare      = 1'b0;
            assign sys_wdata            = 33'h0;
        end
    endgenerate

    // Read data FIFO with space reserved for every accepted read
    generate
        if (HAS_READ != 0) begin : g_read
            wire [DATA_ADDR_BITS:0] rdata_free;
            // verilator lint_off UNUSEDSIGNAL
            wire [DATA_ADDR_BITS:0] rdata_count;
            // verilator lint_on UNUSEDSIGNAL
            reg  [DATA_ADDR_BITS:0] reserved;
            wire                    push = sys_rdata_push && !sys_discard;
            wire                    rdata_any;
            wire                    client_read = rdata_any;

            // Read ahead into the EBR output register, which drives the client
            sdram_fifo #(.WIDTH(32), .ADDR_BITS(DATA_ADDR_BITS), .READ_AHEAD(1)) u_rdata (
                .write_clk(sys_clk), .write_reset(sys_fifo_reset),
                .write_enable(push), .write_data(sys_rdata),
                .write_free(rdata_free),
                .read_clk(client_clk), .read_reset(client_fifo_reset),
                .read_enable(client_read), .read_data(rdata), .read_count(rdata_count),
                .read_any(rdata_any),
                .read_burst(rdata_burst),
                // verilator lint_off PINCONNECTEMPTY
                .read_spare()
                // verilator lint_on PINCONNECTEMPTY
            );

            always @(posedge sys_clk or posedge sys_fifo_reset) begin
                if (sys_fifo_reset) begin
                    reserved       <= 0;
                    sys_read_space <= 1'b0;
                end else begin
                    reserved <= reserved + ((sys_head_pop && !head_write) ? 8 : 0) -
                                {{DATA_ADDR_BITS{1'b0}}, push};
                    sys_read_space <= rdata_free - reserved >= 9;
                end
            end

            always @(posedge client_clk or posedge client_fifo_reset) begin
                if (client_fifo_reset)
                    rdata_valid <= 1'b0;
                else
                    rdata_valid <= client_read;
            end
        end else begin : g_no_read
            assign rdata_burst = 1'b0;
            // verilator lint_off UNUSEDSIGNAL
            wire unused = sys_rdata_push ^ (^sys_rdata);
            // verilator lint_on UNUSEDSIGNAL
            assign rdata = 32'h0;

            always @(posedge sys_clk)
                sys_read_space <= 1'b0;

            always @(posedge client_clk)
                rdata_valid <= 1'b0;
        end
    endgenerate

    // Write completions, sent across as a gray count
    reg  [2:0] wdone_pending;
    reg  [3:0] wdone_sys_binary;
    reg  [3:0] wdone_sys_gray;
    (* keep *) reg [3:0] wdone_gray_meta;
    (* keep *) reg [3:0] wdone_gray_sync;
    reg  [3:0] wdone_client;
    wire [3:0] wdone_sys_next = wdone_sys_binary + 1'b1;
    wire [3:0] wdone_seen = {wdone_gray_sync[3],
                             ^wdone_gray_sync[3:2],
                             ^wdone_gray_sync[3:1],
                             ^wdone_gray_sync[3:0]};

    always @(posedge sys_clk or posedge sys_fifo_reset) begin
        if (sys_fifo_reset) begin
            wdone_pending    <= 0;
            wdone_sys_binary <= 0;
            wdone_sys_gray   <= 0;
        end else begin
            wdone_pending <= wdone_pending + (sys_discard ? 3'd0 : {1'b0, sys_wdone_count}) -
                             {2'b00, wdone_pending != 0};
            if (wdone_pending != 0) begin
                wdone_sys_binary <= wdone_sys_next;
                wdone_sys_gray   <= wdone_sys_next ^ (wdone_sys_next >> 1);
            end
        end
    end

    always @(posedge client_clk or posedge client_fifo_reset) begin
        if (client_fifo_reset) begin
            wdone_gray_meta <= 0;
            wdone_gray_sync <= 0;
            wdone_client    <= 0;
            wdone           <= 1'b0;
        end else begin
            wdone_gray_meta <= wdone_sys_gray;
            wdone_gray_sync <= wdone_gray_meta;
            wdone           <= wdone_seen != wdone_client;
            if (wdone_seen != wdone_client)
                wdone_client <= wdone_client + 1'b1;
        end
    end

endmodule
