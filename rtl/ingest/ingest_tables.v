// Calibration tables and sample issue
module ingest_tables (
    input  wire        clk,
    input  wire        rst,

    input  wire        sample_valid,
    output wire        sample_ready,
    input  wire [89:0] sample_data,
    input  wire        credit_available,

    input  wire        config_valid,
    output wire        config_ready,
    input  wire [46:0] config_op,
    output reg         config_done_valid,
    input  wire        config_done_ready,

    input  wire        applied_bank,
    input  wire        sys_reset,
    output reg         swap_done_valid,
    input  wire        swap_done_ready,
    output reg         bank,

    output reg         out_valid,
    output reg  [1:0]  out_kind,
    output reg  [87:0] out_data,
    output wire [71:0] out_gain_p,
    output wire [71:0] out_gain_q,
    output wire [71:0] out_gain_p_cross,
    output wire [71:0] out_gain_q_cross,
    output wire [34:0] out_position_p,
    output wire [34:0] out_position_q,
    output reg  [17:0] out_scale,
    output reg         out_channel_masked,

    output reg         snapshot_valid,
    output reg  [127:0] shift_snapshot
);

    localparam KIND_START = 2'd1;

    localparam TABLE_GAIN     = 3'd0;
    localparam TABLE_POSITION = 3'd1;
    localparam TABLE_SCALE    = 3'd2;
    localparam TABLE_SHIFT    = 3'd3;
    localparam TABLE_ANTENNA  = 3'd4;
    localparam TABLE_CHANNEL  = 3'd5;

    localparam STATE_RUN  = 3'd0;
    localparam STATE_LOOP = 3'd1;
    localparam STATE_LAST = 3'd2;
    localparam STATE_SWAP = 3'd3;
    localparam STATE_DONE = 3'd4;
    localparam STATE_RESUME = 3'd5;

    reg [2:0] state;

    // Channel tables, two banks each
    (* ram_style = "block" *)
    reg [17:0] scale   [0:63];
    reg [3:0]  shift   [0:63];
    reg [31:0] channel_mask [0:1];

    // Tables survive a core reset, so they start from zero at configuration only
    integer row;
    initial begin
        for (row = 0; row < 64; row = row + 1) begin
            scale[row] = 18'd0;
            shift[row] = 4'd0;
        end
        channel_mask[0] = 32'd0;
        channel_mask[1] = 32'd0;
    end

    // Decode the queued write
    wire        op_bank  = config_op[46];
    wire [2:0]  op_table = config_op[45:43];
    wire [10:0] op_index = config_op[42:32];
    wire [31:0] op_data  = config_op[31:0];

    wire [1:0]  kind      = sample_data[89:88];
    wire [8:0]  antenna_p = sample_data[87:79];
    wire [8:0]  antenna_q = sample_data[78:70];
    wire [4:0]  channel   = sample_data[69:65];

    // Compare the start's bank with the set last copied here, or after a reset of
    // either domain with the bank that the sys side reports as applied
    // A sys_clk reset returns the applied bank to 0 while the tables keep their
    // contents, so the bank last copied here no longer names the set that the sys
    // side counts as active. `sys_reset` is that reset through two core_clk flops,
    // high for ten cycles or more (16 sys_clk cycles at the least). It clears the
    // known bank, and a copy that a sys_clk reset meets between its start and its
    // end leaves it cleared.
    //
    // The sys side forgets every request that it made before its reset, so a report
    // of a copy or a table write that the reset met is not sent: `op_reset_seen`
    // is set by the reset from the cycle the operation leaves STATE_RUN until it
    // returns there. A swap report that reached the sys side before the reset is
    // cleared there by the reset. While the sys side is in reset its crossings take
    // no report, and they take none until two core_clk cycles after `sys_reset`
    // falls, so a report is never taken once the reset has begun.
    wire start_bank = sample_data[80];
    reg  known_bank;
    reg  known_valid;
    reg  op_reset_seen;
    wire op_reset = op_reset_seen | sys_reset;
    wire start_pending = start_bank != (known_valid ? known_bank : applied_bank);

    // Keep an unfinished copy across resets
    // Neither register has a reset, because no reset restores the tables. A copy cut by
    // a reset runs again from its first row as the reset ends, before any sample or table
    // write is taken, so no dump reads a half-copied bank.
    reg source_bank;
    reg copy_owed;

    initial begin
        source_bank = 1'b0;
        copy_owed   = 1'b0;
    end

    // Act on a dump start in the cycle after its pop, from registers, because the pop
    // and the sample word lie far apart. The sample popped in that cycle reads the new
    // bank through `read_bank`. A copy starts there and nothing is taken in that cycle,
    // nor in the first cycle of STATE_RUN straight after a loop, in which the loop's
    // last row is written.
    reg  popped_start;
    reg  popped_bank;
    reg  popped_pending;
    reg  hold_run;
    wire copy_start = popped_start & popped_pending;
    wire read_bank  = popped_start ? popped_bank : bank;
    wire idle = (state == STATE_RUN) & ~hold_run & ~copy_start;
    wire pop  = idle & ~config_valid & sample_valid & credit_available;
    assign sample_ready = pop;
    assign config_ready = idle;

    // Loop over table rows: copy after a swap, or a read-modify-write for a host write
    reg        loop_copy;
    reg        loop_gain;
    reg        loop_position;
    reg [8:0]  loop_count;
    reg [8:0]  loop_index;
    reg        loop_write;
    reg [8:0]  loop_write_row;
    reg [46:0] loop_op;
    reg        loop_resume;

    wire [8:0] loop_row = loop_copy ? loop_index
                        : (loop_op[45:43] == TABLE_ANTENNA) ? {loop_op[35:32], loop_index[4:0]}
                        : (loop_op[45:43] == TABLE_GAIN) ? loop_op[42:34] : loop_op[41:33];
    wire       loop_reading = (state == STATE_LOOP);

    // Table memories, one copy for each antenna of the baseline
    wire        gain_write;
    wire [71:0] gain_write_data;
    wire        position_write;
    wire [34:0] position_write_data;
    wire [9:0]  write_address;
    wire [9:0]  read_address_p = loop_reading ? {loop_copy ? source_bank : loop_op[46], loop_row}
                                              : {read_bank, antenna_p};
    wire [9:0]  read_address_q = {read_bank, antenna_q};
    wire        read_enable = pop | loop_reading;

    wire [71:0] gain_p_raw;
    wire [71:0] gain_q_raw;
    wire [34:0] position_p_raw;
    wire [34:0] position_q_raw;

    ingest_ram #(.WIDTH(72), .DEPTH_LOG2(10)) u_gain_p (
        .clk(clk),
        .write_enable(gain_write), .write_address(write_address), .write_data(gain_write_data),
        .read_enable(read_enable), .read_address(read_address_p), .read_data(gain_p_raw));

    ingest_ram #(.WIDTH(72), .DEPTH_LOG2(10)) u_gain_q (
        .clk(clk),
        .write_enable(gain_write), .write_address(write_address), .write_data(gain_write_data),
        .read_enable(pop), .read_address(read_address_q), .read_data(gain_q_raw));

    ingest_ram #(.WIDTH(35), .DEPTH_LOG2(10)) u_position_p (
        .clk(clk),
        .write_enable(position_write), .write_address(write_address), .write_data(position_write_data),
        .read_enable(read_enable), .read_address(read_address_p), .read_data(position_p_raw));

    ingest_ram #(.WIDTH(35), .DEPTH_LOG2(10)) u_position_q (
        .clk(clk),
        .write_enable(position_write), .write_address(write_address), .write_data(position_write_data),
        .read_enable(pop), .read_address(read_address_q), .read_data(position_q_raw));

    // Merge the host word into the row just read
    reg [71:0] gain_merged;
    reg [34:0] position_merged;
    wire [1:0] gain_field = loop_op[33:32];

    always @(*) begin
        gain_merged = gain_p_raw;
        case (gain_field)
            2'd0: gain_merged[17:0]  = loop_op[17:0];
            2'd1: gain_merged[35:18] = loop_op[17:0];
            2'd2: gain_merged[53:36] = loop_op[17:0];
            default: gain_merged[71:54] = loop_op[17:0];
        endcase

        position_merged = position_p_raw;
        if (loop_op[45:43] == TABLE_ANTENNA)
            position_merged[34] = loop_op[{1'b0, loop_write_row[4:0]}];
        else if (loop_op[32])
            position_merged[33:17] = loop_op[16:0];
        else
            position_merged[16:0] = loop_op[16:0];
    end

    // Write each row two cycles after its read, from registers, because the read data
    // leaves the block RAM late and the two copies of each table may lie far apart. No
    // loop reads a row that it wrote less than two cycles before. A row read before a
    // core reset is still written in its first cycle, as the loop would have written it.
    reg        gain_write_late;
    reg        position_write_late;
    reg [9:0]  write_address_late;
    reg [71:0] gain_write_data_late;
    reg [34:0] position_write_data_late;

    initial begin
        gain_write_late     = 1'b0;
        position_write_late = 1'b0;
    end

    always @(posedge clk) begin
        gain_write_late          <= loop_write & (loop_copy | loop_gain);
        position_write_late      <= loop_write & (loop_copy | loop_position);
        write_address_late       <= {loop_copy ? ~source_bank : loop_op[46], loop_write_row};
        gain_write_data_late     <= loop_copy ? gain_p_raw : gain_merged;
        position_write_data_late <= loop_copy ? position_p_raw : position_merged;
    end

    assign gain_write          = gain_write_late;
    assign gain_write_data     = gain_write_data_late;
    assign position_write      = position_write_late;
    assign position_write_data = position_write_data_late;
    assign write_address       = write_address_late;

    // Sequence samples, swaps and host writes
    integer c;
    always @(posedge clk) begin
        loop_write     <= loop_reading;
        loop_write_row <= loop_row;
        snapshot_valid <= ~rst & pop & (kind == KIND_START);
        popped_start   <= ~rst & pop & (kind == KIND_START);
        if (pop) begin
            popped_bank    <= start_bank;
            popped_pending <= start_pending;
        end

        if (rst) begin
            state             <= copy_owed ? STATE_RESUME : STATE_RUN;
            bank              <= 1'b0;
            loop_copy         <= 1'b0;
            loop_resume       <= 1'b0;
            loop_gain         <= 1'b0;
            loop_position     <= 1'b0;
            loop_count        <= 9'd0;
            loop_index        <= 9'd0;
            loop_write        <= 1'b0;
            hold_run          <= 1'b0;
            config_done_valid <= 1'b0;
            swap_done_valid   <= 1'b0;
            known_bank        <= 1'b0;
            known_valid       <= 1'b0;
            op_reset_seen     <= 1'b0;
        end else begin
            op_reset_seen <= (state != STATE_RUN) & op_reset;

            // Every dump start names its bank, so a core reset never changes it
            if (popped_start)
                bank <= popped_bank;

            case (state)
                STATE_RUN: begin
                    if (hold_run) begin
                        hold_run <= 1'b0;
                    end else if (copy_start) begin
                        source_bank   <= popped_bank;
                        copy_owed     <= 1'b1;
                        loop_copy     <= 1'b1;
                        loop_gain     <= 1'b1;
                        loop_position <= 1'b1;
                        loop_index    <= 9'd0;
                        loop_count    <= 9'd263;
                        state         <= STATE_LOOP;
                    end else if (config_valid) begin
                        loop_copy     <= 1'b0;
                        loop_gain     <= (op_table == TABLE_GAIN);
                        loop_position <= (op_table == TABLE_POSITION) | (op_table == TABLE_ANTENNA);
                        loop_index    <= 9'd0;
                        loop_count    <= (op_table != TABLE_ANTENNA) ? 9'd0 : (op_index[3:0] == 4'd8) ? 9'd7 : 9'd31;
                        if ((op_table == TABLE_GAIN) | (op_table == TABLE_POSITION) | (op_table == TABLE_ANTENNA))
                            state <= STATE_LOOP;
                        else
                            state <= STATE_DONE;
                    end
                end

                // Repeat the cut copy
                // It sends no swap report. After a core reset alone the next start still
                // differs from the applied bank, so that copy reports, and after a board
                // or sys_clk reset the sys side is back at bank 0 and waits for no report.
                STATE_RESUME: begin
                    loop_copy     <= 1'b1;
                    loop_resume   <= 1'b1;
                    loop_gain     <= 1'b1;
                    loop_position <= 1'b1;
                    loop_index    <= 9'd0;
                    loop_count    <= 9'd263;
                    state         <= STATE_LOOP;
                end

                STATE_LOOP: begin
                    loop_index <= loop_index + 1'b1;
                    if (loop_index == loop_count)
                        state <= STATE_LAST;
                end

                STATE_LAST: begin
                    if (loop_copy)
                        copy_owed <= 1'b0;
                    loop_resume <= 1'b0;
                    hold_run    <= loop_resume | op_reset;
                    if (loop_resume) begin
                        state <= STATE_RUN;
                    end else if (loop_copy) begin
                        known_bank      <= source_bank;
                        known_valid     <= ~op_reset;
                        swap_done_valid <= ~op_reset;
                        state           <= op_reset ? STATE_RUN : STATE_SWAP;
                    end else begin
                        state <= op_reset ? STATE_RUN : STATE_DONE;
                    end
                end

                // Drop a report that waits here when a sys_clk reset comes
                STATE_SWAP: begin
                    if (swap_done_ready | op_reset) begin
                        swap_done_valid <= 1'b0;
                        state           <= STATE_RUN;
                    end
                end

                default: begin
                    if ((config_done_valid & config_done_ready) | op_reset) begin
                        config_done_valid <= 1'b0;
                        state             <= STATE_RUN;
                    end else begin
                        config_done_valid <= 1'b1;
                    end
                end
            endcase

            if (sys_reset)
                known_valid <= 1'b0;
        end
    end

    // Load the host word, the shift and mask tables and the dump's snapshot
    // These registers are written outside the reset branch, so the core reset
    // does not reach their enables. Both crossings hold their outputs low during
    // a core reset, so only a bank copy in its last cycle can still write here,
    // and it leaves the other bank as the finished copy would.
    wire host_write = idle & config_valid;
    wire start_pop  = pop & (kind == KIND_START);
    wire copy_last  = (state == STATE_LAST) & loop_copy;

    always @(posedge clk) begin
        if (host_write)
            loop_op <= config_op;
        if (host_write & (op_table == TABLE_SHIFT))
            shift[{op_bank, op_index[4:0]}] <= op_data[3:0];
        if (host_write & (op_table == TABLE_CHANNEL))
            channel_mask[op_bank] <= op_data;
        if (start_pop)
            for (c = 0; c < 32; c = c + 1)
                shift_snapshot[4*c +: 4] <= shift[{start_bank, c[4:0]}];
        if (copy_last) begin
            for (c = 0; c < 32; c = c + 1)
                shift[{~source_bank, c[4:0]}] <= shift[{source_bank, c[4:0]}];
            channel_mask[~source_bank] <= channel_mask[source_bank];
        end
    end

    // Keep the scales in block RAM and copy them a cycle behind the row loop
    // The sample issue and the copy never read in the same cycle, so they share the read port.
    reg  [17:0] scale_word;
    wire        scale_read = pop | loop_reading;
    wire [5:0]  scale_read_address = loop_reading ? {source_bank, loop_index[4:0]} : {read_bank, channel};
    wire        scale_host_write = idle & config_valid & (op_table == TABLE_SCALE);
    wire        scale_copy_write = loop_write & loop_copy & (loop_write_row[8:5] == 4'd0);
    wire [5:0]  scale_write_address = scale_host_write ? {op_bank, op_index[4:0]}
                                                       : {~source_bank, loop_write_row[4:0]};
    wire [17:0] scale_write_data = scale_host_write ? op_data[17:0] : scale_word;

    always @(posedge clk) begin
        if (scale_host_write | scale_copy_write)
            scale[scale_write_address] <= scale_write_data;
        if (scale_read)
            scale_word <= scale[scale_read_address];
    end

    // Register table reads beside the sample
    reg        issue_valid;
    reg [1:0]  issue_kind;
    reg [87:0] issue_data;
    reg        issue_channel_masked;
    reg [71:0] gain_p_reg, gain_q_reg;

    // Give the cross products their own copy of the gains, so that each copy feeds
    // one multiplier and can be placed beside it. Yosys merges two equal registers
    // unless both processes carry a keep.
    reg [71:0] gain_p_cross, gain_q_cross;

    (* keep *) always @(posedge clk) begin
        gain_p_reg <= gain_p_raw;
        gain_q_reg <= gain_q_raw;
    end

    (* keep *) always @(posedge clk) begin
        gain_p_cross <= gain_p_raw;
        gain_q_cross <= gain_q_raw;
    end
    reg [34:0] position_p_reg, position_q_reg;

    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            issue_valid <= pop;
            out_valid   <= issue_valid;
        end

        if (pop) begin
            issue_kind           <= kind;
            issue_data           <= sample_data[87:0];
            issue_channel_masked <= channel_mask[read_bank][channel];
        end

        out_kind           <= issue_kind;
        out_data           <= issue_data;
        out_scale          <= scale_word;
        out_channel_masked <= issue_channel_masked;
        position_p_reg     <= position_p_raw;
        position_q_reg     <= position_q_raw;
    end

    assign out_gain_p     = gain_p_reg;
    assign out_gain_q     = gain_q_reg;
    assign out_gain_p_cross = gain_p_cross;
    assign out_gain_q_cross = gain_q_cross;
    assign out_position_p = position_p_reg;
    assign out_position_q = position_q_reg;

endmodule
