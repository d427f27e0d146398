// Calibration write port and commit tracking
module ingest_config (
    input  wire        sys_clk,
    input  wire        sys_rst,

    input  wire        cfg_valid,
    output wire        cfg_ready,
    input  wire [23:0] cfg_addr,
    input  wire [31:0] cfg_data,
    output reg         cfg_resp_valid,
    input  wire        cfg_resp_ready,
    output reg  [1:0]  cfg_resp_status,

    input  wire        active_bank,
    output reg         applied_bank,
    output wire        commit_busy,

    output reg         op_valid,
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

    localparam STATE_IDLE   = 3'd0;
    localparam STATE_MATCH  = 3'd1;
    localparam STATE_DECODE = 3'd2;
    localparam STATE_CHECK  = 3'd3;
    localparam STATE_PUSH   = 3'd4;
    localparam STATE_WAIT   = 3'd5;
    localparam STATE_RESP   = 3'd6;

    reg [2:0] state;

    // Writes are refused from the commit until the core reports the swap and copy done
    assign commit_busy = (active_bank != applied_bank);
    assign swap_ready  = 1'b1;
    assign done_ready  = (state == STATE_WAIT);
    assign cfg_ready   = (state == STATE_IDLE) & op_up;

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

    // Capture the request as it leaves the crossing, with no logic in front
    reg [23:0] request_address;
    reg [31:0] request_data;

    always @(posedge sys_clk) begin
        if (cfg_valid & cfg_ready) begin
            request_address <= cfg_addr;
            request_data    <= cfg_data;
        end
    end

    // Match each table's range in the next cycle. The ranges are disjoint, so at
    // most one hit is set and the decode below can merge them with plain ORs.
    // Gains, positions and the antenna mask end at antenna 263, partway into an
    // aligned block, so each of them is matched as a block and a tail.
    reg aligned;
    reg hit_gain;
    reg hit_gain_tail;
    reg hit_position;
    reg hit_position_tail;
    reg hit_scale;
    reg hit_shift;
    reg hit_antenna;
    reg hit_antenna_tail;
    reg hit_channel;

    always @(posedge sys_clk) begin
        if (state == STATE_MATCH) begin
            aligned           <= (request_address[1:0] == 2'b00);
            hit_gain          <= (request_address[23:12] == 12'h010);
            hit_gain_tail     <= (request_address[23:7] == 17'h00220);
            hit_position      <= (request_address[23:11] == 13'h0028);
            hit_position_tail <= (request_address[23:6] == 18'h00520);
            hit_scale         <= (request_address[23:7] == 17'h002A0);
            hit_shift         <= (request_address[23:7] == 17'h002A2);
            hit_antenna       <= (request_address[23:5] == 19'h00A90);
            hit_antenna_tail  <= (request_address[23:2] == 22'h005488);
            hit_channel       <= (request_address[23:2] == 22'h0054A0);
        end
    end

    wire gain     = hit_gain | hit_gain_tail;
    wire position = hit_position | hit_position_tail;
    wire antenna  = hit_antenna | hit_antenna_tail;

    // Register the table code and row
    reg        mapped;
    reg [2:0]  table_code;
    reg [10:0] table_index;

    always @(posedge sys_clk) begin
        if (state == STATE_DECODE) begin
            mapped      <= aligned & (gain | position | hit_scale | hit_shift | antenna | hit_channel);
            table_code  <= {antenna | hit_channel, hit_scale | hit_shift, position | hit_shift | hit_channel};
            table_index <= ({11{gain}} & request_address[12:2])
                         | ({11{position}} & {1'b0, request_address[11:2]})
                         | ({11{hit_scale | hit_shift}} & {6'd0, request_address[6:2]})
                         | ({11{antenna}} & {7'd0, request_address[5:2]});
        end
    end

    // Answer, push and wait for the core
    always @(posedge sys_clk) begin
        if (sys_rst) begin
            state           <= STATE_IDLE;
            op_valid        <= 1'b0;
            op_data         <= 47'd0;
            cfg_resp_valid  <= 1'b0;
            cfg_resp_status <= STATUS_OK;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (cfg_valid & cfg_ready)
                        state <= STATE_MATCH;
                end

                STATE_MATCH: begin
                    state <= STATE_DECODE;
                end

                STATE_DECODE: begin
                    state <= STATE_CHECK;
                end

                STATE_CHECK: begin
                    if (~mapped) begin
                        cfg_resp_status <= STATUS_ADDRESS;
                        cfg_resp_valid  <= 1'b1;
                        state           <= STATE_RESP;
                    end else if (busy) begin
                        cfg_resp_status <= STATUS_BUSY;
                        cfg_resp_valid  <= 1'b1;
                        state           <= STATE_RESP;
                    end else begin
                        op_data  <= {~applied_bank, table_code, table_index, request_data};
                        op_valid <= 1'b1;
                        state    <= STATE_PUSH;
                    end
                end

                STATE_PUSH: begin
                    if (~op_up) begin
                        op_valid        <= 1'b0;
                        cfg_resp_status <= STATUS_ERROR;
                        cfg_resp_valid  <= 1'b1;
                        state           <= STATE_RESP;
                    end else if (op_ready) begin
                        op_valid <= 1'b0;
                        state    <= STATE_WAIT;
                    end
                end

                // Answer only once the core has written the row, so that a commit
                // that follows the reply can never overtake the write.
                STATE_WAIT: begin
                    if (done_valid | ~op_up) begin
                        cfg_resp_status <= done_valid ? STATUS_OK : STATUS_ERROR;
                        cfg_resp_valid  <= 1'b1;
                        state           <= STATE_RESP;
                    end
                end

                default: begin
                    if (cfg_resp_ready) begin
                        cfg_resp_valid <= 1'b0;
                        state          <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
