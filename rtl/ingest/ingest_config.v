// Calibration write port and commit tracking
module ingest_config (
    input  wire        sys_clk,
    input  wire        sys_rst,

    input  wire        cfg_valid,
    output wire        cfg_ready,
    input  wire [23:0] cfg_addr,
    input  wire [31:0] cfg_data,
    output wire        cfg_resp_valid,
    input  wire        cfg_resp_ready,
    output reg  [1:0]  cfg_resp_status,

    input  wire        active_bank,
    output reg         applied_bank,
    output wire        commit_busy,

    output wire        op_valid,
    input  wire        op_ready,
    output reg  [46:0] op_data,
    input  wire        op_up,
    input  wire        done_valid,
    output wire        done_ready,
    input  wire        swap_valid,
    output wire        swap_ready,
    input  wire        swap_bank
);

    localparam STATUS_OK      = 2'd0;
    localparam STATUS_BUSY    = 2'd1;
    localparam STATUS_ERROR   = 2'd2;
    localparam STATUS_ADDRESS = 2'd3;

    // One flip-flop per state, so that each state and output decides from a few
    // registered inputs
    reg s_idle;
    reg s_match;
    reg s_class;
    reg s_decode;
    reg s_check;
    reg s_push;
    reg s_wait;
    reg s_resp;

    // Writes are refused from the commit until the core reports the swap and copy done
    assign commit_busy = (active_bank != applied_bank);
    assign swap_ready  = 1'b1;
    assign done_ready  = s_wait;
    assign cfg_ready   = s_idle & op_up;

    // Track the applied bank and register its compare with the requested one.
    // The write decision reads only the registered compare, because the bank
    // input can arrive late from across the die.
    reg busy;

    always @(posedge sys_clk) begin
        if (sys_rst) begin
            applied_bank <= 1'b0;
            busy         <= 1'b0;
        end else begin
            if (swap_valid)
                applied_bank <= swap_bank;
            busy <= active_bank ^ (swap_valid ? swap_bank : applied_bank);
        end
    end

    // Capture the request as it leaves the crossing, with no logic in front. The
    // registers follow the port while idle and hold the request taken from there.
    reg [23:0] request_address;
    reg [31:0] request_data;

    always @(posedge sys_clk) begin
        if (s_idle) begin
            request_address <= cfg_addr;
            request_data    <= cfg_data;
        end
    end

    // Match the address in three registered stages, each of one or two LUT levels:
    // the nibbles and bit fields that the table windows are made of, then each
    // table's window, then the table code, row bits and address check. The stages run
    // in every cycle, and the request holds still from its capture until the
    // answer, so the check state reads the stages of its own request.
    // Gains, positions and the antenna mask end at antenna 263, partway into an
    // aligned block, so each of them is matched as a block and a tail:
    //   gains      0x010000-0x010FFF and 0x011000-0x01107F
    //   positions  0x014000-0x0147FF and 0x014800-0x01483F
    //   scales     0x015000-0x01507F, shifts 0x015100-0x01517F
    //   antennas   0x015200-0x01521F and 0x015220, channels 0x015280
    reg base;           // bits 23:16 are 0x01
    reg page_0;         // bits 15:12
    reg page_1;
    reg page_4;
    reg page_5;
    reg row_0;          // bits 11:8
    reg row_1;
    reg row_8;
    reg mask_row;       // bits 15:8 are 0x52
    reg row_low;        // bit 11 is 0
    reg bit7_zero;
    reg bits76_zero;
    reg bits75_zero;
    reg column_2;       // bits 7:4
    reg column_8;
    reg bits32_zero;
    reg aligned;

    always @(posedge sys_clk) begin
        base        <= (request_address[23:16] == 8'h01);
        page_0      <= (request_address[15:12] == 4'h0);
        page_1      <= (request_address[15:12] == 4'h1);
        page_4      <= (request_address[15:12] == 4'h4);
        page_5      <= (request_address[15:12] == 4'h5);
        row_0       <= (request_address[11:8] == 4'h0);
        row_1       <= (request_address[11:8] == 4'h1);
        row_8       <= (request_address[11:8] == 4'h8);
        mask_row    <= (request_address[15:8] == 8'h52);
        row_low     <= ~request_address[11];
        bit7_zero   <= ~request_address[7];
        bits76_zero <= (request_address[7:6] == 2'b00);
        bits75_zero <= (request_address[7:5] == 3'b000);
        column_2    <= (request_address[7:4] == 4'h2);
        column_8    <= (request_address[7:4] == 4'h8);
        bits32_zero <= (request_address[3:2] == 2'b00);
        aligned     <= (request_address[1:0] == 2'b00);
    end

    // The windows are disjoint, so at most one is set and the decode below can
    // merge them with plain ORs
    reg window_gain;
    reg window_position;
    reg window_scale;
    reg window_shift;
    reg window_antenna;
    reg window_channel;
    reg window_aligned;

    always @(posedge sys_clk) begin
        window_gain     <= base & (page_0 | (page_1 & row_0 & bit7_zero));
        window_position <= base & page_4 & (row_low | (row_8 & bits76_zero));
        window_scale    <= base & page_5 & row_0 & bit7_zero;
        window_shift    <= base & page_5 & row_1 & bit7_zero;
        window_antenna  <= base & mask_row & (bits75_zero | (column_2 & bits32_zero));
        window_channel  <= base & mask_row & column_8 & bits32_zero;
        window_aligned  <= aligned;
    end

    // Register the table code and which address bits make up the row. Each row bit is
    // the same address bit for every table that uses it: bit 10 for the gains, bits 9
    // to 5 for the positions too, bit 4 for the scales and shifts too, and bits 3 to 0
    // for the antenna mask too.
    reg        window_any;
    reg        address_aligned;
    reg [2:0]  table_code;
    reg        row_upper;
    reg        row_middle;
    reg        row_nibble;
    reg        row_lower;

    always @(posedge sys_clk) begin
        window_any      <= window_gain | window_position | window_scale | window_shift | window_antenna
                           | window_channel;
        address_aligned <= window_aligned;
        table_code      <= {window_antenna | window_channel, window_scale | window_shift,
                            window_position | window_shift | window_channel};
        row_upper       <= window_gain;
        row_middle      <= window_gain | window_position;
        row_nibble      <= window_gain | window_position | window_scale | window_shift;
        row_lower       <= window_gain | window_position | window_scale | window_shift | window_antenna;
    end

    wire        mapped      = address_aligned & window_any;
    wire [10:0] table_index = request_address[12:2] & {row_upper, {5{row_middle}}, row_nibble, {4{row_lower}}};

    // Answer, push and wait for the core
    // The request is valid towards the core exactly in the push state and the answer
    // exactly in the answer state. The queued word is loaded in the check state.
    wire take    = s_idle & cfg_valid & op_up;
    wire accept  = s_check & mapped & ~busy;
    wire pushed  = s_push & op_up & op_ready;
    wire waiting = s_wait & op_up & ~done_valid;

    assign op_valid       = s_push;
    assign cfg_resp_valid = s_resp;

    always @(posedge sys_clk) begin
        if (s_check)
            op_data <= {~applied_bank, table_code, table_index, request_data};
    end

    always @(posedge sys_clk) begin
        if (sys_rst) begin
            s_idle          <= 1'b1;
            s_match         <= 1'b0;
            s_class         <= 1'b0;
            s_decode        <= 1'b0;
            s_check         <= 1'b0;
            s_push          <= 1'b0;
            s_wait          <= 1'b0;
            s_resp          <= 1'b0;
            cfg_resp_status <= STATUS_OK;
        end else begin
            s_idle   <= (s_idle & ~(cfg_valid & op_up)) | (s_resp & cfg_resp_ready);
            s_match  <= take;
            s_class  <= s_match;
            s_decode <= s_class;
            s_check  <= s_decode;
            s_push   <= accept | (s_push & op_up & ~op_ready);
            s_wait   <= pushed | waiting;
            s_resp   <= (s_check & ~(mapped & ~busy)) | (s_push & ~op_up)
                      | (s_wait & ~waiting) | (s_resp & ~cfg_resp_ready);

            // Status of the answer being formed: address error or busy from the
            // check, error from a push that the crossing refuses, done or error
            // from the wait. It is read only in the answer state, where it holds.
            if (s_check)
                cfg_resp_status <= mapped ? STATUS_BUSY : STATUS_ADDRESS;
            else if (s_push)
                cfg_resp_status <= STATUS_ERROR;
            else if (s_wait)
                cfg_resp_status <= done_valid ? STATUS_OK : STATUS_ERROR;
        end
    end

endmodule
