// SDR SDRAM controller
module sdram_ctrl #(
    parameter INIT_WAIT        = 25000,
    parameter INIT_REFRESHES   = 8,
    parameter REFRESH_INTERVAL = 1860,
    parameter T_RCD            = 3,
    parameter T_RP             = 3,
    parameter T_RC             = 8,
    parameter T_RAS            = 6,
    parameter T_WR             = 2,
    parameter T_RFC            = 9,
    parameter T_MRD            = 2,
    parameter T_RRD            = 2,
    parameter READ_LATENCY     = 5,
    parameter TAG_BITS         = 3
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                command_pins_reset,
    input  wire                data_pins_reset,

    input  wire                cmd_valid,
    output reg                 cmd_ready,
    input  wire                cmd_write,
    input  wire [1:0]          cmd_bank,
    input  wire [11:0]         cmd_row,
    input  wire [5:0]          cmd_column,
    input  wire [TAG_BITS-1:0] cmd_tag,

    output wire [1:0]          next_slot,
    input  wire                load_valid,
    input  wire [1:0]          load_slot,
    input  wire [2:0]          load_index,
    input  wire [32:0]         load_data,

    output reg                 read_valid,
    output reg  [31:0]         read_data,
    output reg  [TAG_BITS-1:0] read_tag,
    output reg                 read_last,
    output reg                 write_issued,
    output reg  [TAG_BITS-1:0] write_tag,

    output reg                 init_done,
    output reg                 refresh_issued,
    output reg                 data_cycle,

    output reg                 sdram_cke,
    output reg                 sdram_cs_n,
    (* syn_useioff *)
    output reg                 sdram_ras_n,
    (* syn_useioff *)
    output reg                 sdram_cas_n,
    (* syn_useioff *)
    output reg                 sdram_we_n,
    (* syn_useioff *)
    output reg  [1:0]          sdram_ba,
    (* syn_useioff *)
    output reg  [11:0]         sdram_addr,
    output wire [3:0]          sdram_dqm,
    (* syn_useioff *)
    output reg  [31:0]         sdram_dq_out,
    output wire [31:0]         sdram_dq_oe,
    input  wire [31:0]         capture_data
);

    localparam BURST         = 8;
    localparam CAS_LATENCY   = 3;
    localparam READ_TO_WRITE = CAS_LATENCY + BURST + 1;
    localparam DEPTH         = 3;
    localparam MODE_REGISTER = 12'h033;

    localparam CMD_NONE  = 3'd0;
    localparam CMD_ACT   = 3'd1;
    localparam CMD_READ  = 3'd2;
    localparam CMD_WRITE = 3'd3;
    localparam CMD_PRE   = 3'd4;
    localparam CMD_PREA  = 3'd5;
    localparam CMD_REF   = 3'd6;
    localparam CMD_MRS   = 3'd7;

    localparam INIT_IDLE     = 2'd0;
    localparam INIT_PREA     = 2'd1;
    localparam INIT_REFRESH  = 2'd2;
    localparam INIT_MODE     = 2'd3;

    // Request queue, entry 0 is the oldest
    reg                entry_write  [0:DEPTH-1];
    reg [1:0]          entry_bank   [0:DEPTH-1];
    reg [11:0]         entry_row    [0:DEPTH-1];
    reg [5:0]          entry_column [0:DEPTH-1];
    reg [TAG_BITS-1:0] entry_tag    [0:DEPTH-1];
    reg [2:0]          count;
    reg [1:0]          tail_slot;
    reg [1:0]          head_slot;

    // Accepted request, classified against the banks before it joins the queue
    reg                incoming_valid;
    reg                incoming_write;
    reg [1:0]          incoming_bank;
    reg [11:0]         incoming_row;
    reg [5:0]          incoming_column;
    reg [TAG_BITS-1:0] incoming_tag;
    reg [3:0]          incoming_open;
    reg [3:0]          incoming_row_equal;

    // Bank state and timers. A timer is kept as a thermometer code whose bit k
    // is set while at most k cycles remain, so that each flag below is one bit
    // and the count needs no subtractor or comparator. Zero cycles left means
    // the command is allowed.
    localparam TIMER = 15;

    reg [3:0]       bank_open;
    reg [11:0]      bank_row      [0:3];
    reg [TIMER-1:0] act_wait      [0:3];
    reg [TIMER-1:0] column_wait   [0:3];
    reg [TIMER-1:0] precharge_wait[0:3];
    reg [TIMER-1:0] act_gap;
    reg [TIMER-1:0] read_wait;
    reg [TIMER-1:0] write_wait;

    // Write data buffer, one burst per slot, bit 32 masks the word. Slots are
    // taken in request order, so the oldest entry's slot is the count of pops.
    reg [32:0] write_buffer [0:4*BURST-1];
    reg [4:0]  write_read_address;
    reg [32:0] write_next;
    reg        write_out_active;
    reg [2:0]  write_out_word;

    reg [15:0] init_timer;
    reg [1:0]  init_state;
    reg [3:0]  init_refreshes;
    reg [11:0] refresh_timer;
    reg        refresh_due;

    // A READ spends one cycle in the pin stage before READ_LATENCY starts
    localparam READ_PIPE = READ_LATENCY + 1;

    reg [READ_PIPE-1:0] read_pipe_valid;
    reg [TAG_BITS-1:0]  read_pipe_tag [0:READ_PIPE-1];
    reg                 read_active;
    reg [2:0]           read_word;
    reg [TAG_BITS-1:0]  read_active_tag;

    // Timer loads of each command
    localparam [3:0] LOAD_RC    = T_RC - 1;
    localparam [3:0] LOAD_RCD   = T_RCD - 1;
    localparam [3:0] LOAD_RAS   = T_RAS - 1;
    localparam [3:0] LOAD_RRD   = T_RRD - 1;
    localparam [3:0] LOAD_RP    = T_RP - 1;
    localparam [3:0] LOAD_RFC   = T_RFC - 1;
    localparam [3:0] LOAD_MRD   = T_MRD - 1;
    localparam [3:0] LOAD_BURST = BURST - 1;
    localparam [3:0] LOAD_WR    = BURST - 2 + T_WR;
    localparam [3:0] LOAD_TURN  = READ_TO_WRITE - 1;

    // cmd_ready is registered, so it counts the request that may arrive in the
    // cycle after it. With three queue entries and four write buffer slots, the
    // next slot is then never the one that a write burst still reads for six
    // cycles after leaving the queue. An entry that is popped in this cycle is
    // not counted, as if it had left with its column command.
    reg  pop;
    wire queue_empty = count == 3'd0 || (count == 3'd1 && pop);
    wire queue_one   = (count == 3'd1 && !pop) || (count == 3'd2 && pop);
    wire queue_two   = (count == 3'd2 && !pop) || (count == 3'd3 && pop);

    always @(posedge clk or posedge reset) begin
        if (reset)
            cmd_ready <= 1'b0;
        else
            cmd_ready <= queue_empty || (queue_one && !(incoming_valid && cmd_valid)) ||
                         (queue_two && !incoming_valid && !cmd_valid);
    end
    assign next_slot = tail_slot;

    always @(posedge clk) begin
        if (load_valid)
            write_buffer[{load_slot, load_index}] <= load_data;
    end

    // A command slot lasts two cycles. In the issue cycle (phase 1) the choice
    // for the next slot is formed from the registered flags with the command in
    // issue masked out, and in the choice cycle (phase 0) the registered choice
    // only selects the entry. A column command leaves the queue in the choice
    // cycle after it, so the entries never move in an issue cycle.
    reg             phase;
    reg [DEPTH-1:0] entry_hit;
    reg [DEPTH-1:0] entry_closed;
    reg [2:0]       issue;
    reg [1:0]       issue_bank;
    reg [11:0]      issue_row;
    reg             issue_column;

    // Bank timer flags two cycles ahead. Each is the timer bit "at most 2" of the
    // issue cycle, loaded in the choice cycle before it, where no command is in
    // issue, so they hold only in issue cycles.
    reg [1:0]       bank_next [0:DEPTH-1];
    reg [DEPTH-1:0] entry_act_soon;
    reg [DEPTH-1:0] entry_precharge_soon;
    reg             head_column_soon;
    reg             all_act_soon;
    reg             all_precharge_soon;
    reg             refresh_zero;
    reg             init_timer_low;
    reg [3:0]       other_open;

    // A command on a bank leaves no timer of that bank ready in the next slot,
    // except tRCD, which may be short, so the row compare below is kept for it
    localparam SHORT_RCD = T_RCD <= 2;

    // The command in issue is passed in, because Icarus re-runs a block only on the
    // signals that it reads itself, not on those that a function reads.
    function touches(input [2:0] command, input [1:0] command_bank, input [1:0] bank);
        touches = ((command == CMD_ACT || command == CMD_PRE || command == CMD_READ || command == CMD_WRITE) &&
                   command_bank == bank) ||
                  command == CMD_PREA || command == CMD_REF || (command == CMD_MRS && LOAD_MRD > 1);
    endfunction

    function column_hit(input [2:0] command, input [1:0] command_bank, input [11:0] command_row,
                        input [1:0] bank, input [11:0] row, input current);
        begin
            if (command == CMD_ACT && command_bank == bank)
                column_hit = SHORT_RCD && command_row == row;
            else if ((command == CMD_PRE && command_bank == bank) || command == CMD_PREA)
                column_hit = 1'b0;
            else
                column_hit = current;
        end
    endfunction

    // Row candidates of the next slot
    wire act_gap_soon = act_gap[2] && !(issue == CMD_ACT && LOAD_RRD > 1);
    reg [DEPTH-1:0] row_next;
    reg             shadowed;

    always @* begin : row_shadow
        integer i, j;
        for (i = 0; i < DEPTH; i = i + 1) begin
            shadowed = 1'b0;
            for (j = 0; j < i; j = j + 1)
                if (entry_bank[j] == entry_bank[i])
                    shadowed = 1'b1;
            row_next[i] = i < count && !shadowed && !entry_hit[i] && !touches(issue, issue_bank, entry_bank[i]) &&
                          (entry_closed[i] ? entry_act_soon[i] && act_gap_soon : entry_precharge_soon[i]);
        end
    end

    // Column command of the next slot, for the oldest entry only
    wire read_ready_next  = read_wait[2] && !issue_column;
    wire write_ready_next = write_wait[2] && !issue_column;

    wire head_column_next = count != 0 && head_column_soon &&
                            column_hit(issue, issue_bank, issue_row, entry_bank[0], entry_row[0], entry_hit[0]) &&
                            (entry_write[0] ? write_ready_next : read_ready_next);

    // Power-up and refresh command of the next slot. Every command but a
    // PRECHARGE leaves no PRECHARGE ALL, AUTO REFRESH or LOAD MODE possible in
    // the next slot, and after a PRECHARGE only a PRECHARGE ALL can follow.
    wire init_done_next   = init_done || issue == CMD_MRS;
    wire refresh_due_next = (refresh_due || refresh_zero) && issue != CMD_REF;
    reg  [2:0] special_next;

    always @* begin
        special_next = CMD_NONE;
        if (!init_done_next) begin
            if (issue == CMD_NONE)
                case (init_state)
                    INIT_IDLE,
                    INIT_PREA:    if (init_timer_low) special_next = CMD_PREA;
                    INIT_REFRESH: if (all_act_soon) special_next = CMD_REF;
                    INIT_MODE:    if (all_act_soon) special_next = CMD_MRS;
                    default: ;
                endcase
        end else if (issue == CMD_NONE) begin
            if (bank_open != 0) begin
                if (all_precharge_soon)
                    special_next = CMD_PREA;
            end else if (all_act_soon) begin
                special_next = CMD_REF;
            end
        end else if (issue == CMD_PRE && other_open[issue_bank] && all_precharge_soon) begin
            special_next = CMD_PREA;
        end
    end

    // Register the choice in the issue cycle
    reg             choose_special;
    reg [2:0]       special_command;
    reg             choose_column;
    reg             choose_write;
    reg [DEPTH-1:0] row_ready;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            choose_special  <= 1'b0;
            special_command <= CMD_NONE;
            choose_column   <= 1'b0;
            choose_write    <= 1'b0;
            row_ready       <= 0;
        end else begin
            choose_special  <= phase && (!init_done_next || refresh_due_next);
            special_command <= phase ? special_next : CMD_NONE;
            choose_column   <= phase && head_column_next;
            choose_write    <= phase && head_column_next && entry_write[0];
            row_ready       <= phase ? row_next : 0;
        end
    end

    // Select the command and its entry in the choice cycle
    reg [DEPTH-1:0] first;
    reg [2:0]       decision;
    reg [1:0]       decision_bank;
    reg [11:0]      decision_row;

    always @* begin : first_ready
        integer i;
        first = 0;
        for (i = DEPTH - 1; i >= 0; i = i - 1)
            if (row_ready[i])
                first = 1 << i;

        decision_bank = entry_bank[0];
        decision_row  = entry_row[0];
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (first[i] && !choose_column) begin
                decision_bank = entry_bank[i];
                decision_row  = entry_row[i];
            end
        end

        if (choose_special)
            decision = special_command;
        else if (choose_column)
            decision = choose_write ? CMD_WRITE : CMD_READ;
        else if (first != 0)
            decision = (first & entry_closed) != 0 ? CMD_ACT : CMD_PRE;
        else
            decision = CMD_NONE;
    end

    wire write_choice = choose_write && !choose_special;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            phase         <= 1'b0;
            issue         <= CMD_NONE;
            issue_column  <= 1'b0;
            issue_bank    <= 0;
            issue_row     <= 0;
            pop           <= 1'b0;
        end else begin
            phase <= !phase;
            issue <= decision;
            issue_column <= choose_column && !choose_special;
            pop <= issue_column;
            if (!phase) begin
                issue_bank <= decision_bank;
                issue_row  <= decision_row;
            end
        end
    end

    wire accept = cmd_valid;
    wire push   = incoming_valid;

    // Decode the push position a cycle ahead. The request accepted now is
    // pushed in the next cycle, after the pop that issue_column announces.
    reg  [DEPTH-1:0] push_at;
    wire [2:0]       count_next    = count + {2'b00, push} - {2'b00, pop};
    wire [2:0]       position_next = issue_column ? count_next - 3'd1 : count_next;

    always @(posedge clk or posedge reset) begin : push_position
        integer i;
        if (reset)
            push_at <= 0;
        else
            for (i = 0; i < DEPTH; i = i + 1)
                push_at[i] <= accept && position_next == i[2:0];
    end

`ifndef SYNTHESIS
    // The arbiter pushes only after it has seen cmd_ready
    always @(posedge clk)
        if (init_done && cmd_valid && !cmd_ready)
            $fatal(1, "sdram_ctrl: request pushed while cmd_ready is low");

    // The masks above are exact only when these timings exceed one slot
    initial
        if (T_RAS < 3 || T_RP < 3 || T_RFC < 3)
            $fatal(1, "sdram_ctrl: T_RAS, T_RP and T_RFC must be at least 3 cycles");
`endif
    reg [TIMER-1:0] act_wait_next      [0:3];
    reg [TIMER-1:0] column_wait_next   [0:3];
    reg [TIMER-1:0] precharge_wait_next[0:3];
    reg [TIMER-1:0] act_gap_next;
    reg [TIMER-1:0] read_wait_next;
    reg [TIMER-1:0] write_wait_next;

    // Count down by one and keep at least the load
    function [TIMER-1:0] count_down(input [TIMER-1:0] timer, input [3:0] load);
        integer k;
        begin
            for (k = 0; k < TIMER; k = k + 1)
                count_down[k] = (k == TIMER - 1 || timer[(k + 1) % TIMER]) && load <= k[3:0];
        end
    endfunction
    reg [3:0] act_load;
    reg [3:0] column_load;
    reg [3:0] precharge_load;
    reg [3:0] act_gap_load;
    reg [3:0] read_load;
    reg [3:0] write_load;
    reg [3:0] act_load_all;

    always @* begin : timer_loads
        integer i;
        act_load       = 0;
        column_load    = 0;
        precharge_load = 0;
        act_gap_load   = 0;
        read_load      = 0;
        write_load     = 0;
        act_load_all   = 0;
        case (issue)
            CMD_ACT: begin
                act_load       = LOAD_RC;
                column_load    = LOAD_RCD;
                precharge_load = LOAD_RAS;
                act_gap_load   = LOAD_RRD;
            end
            CMD_READ: begin
                precharge_load = LOAD_BURST;
                read_load      = LOAD_BURST;
                write_load     = LOAD_TURN;
            end
            CMD_WRITE: begin
                precharge_load = LOAD_WR;
                read_load      = LOAD_BURST;
                write_load     = LOAD_BURST;
            end
            CMD_PRE:  act_load     = LOAD_RP;
            CMD_PREA: act_load_all = LOAD_RP;
            CMD_REF:  act_load_all = LOAD_RFC;
            CMD_MRS:  act_load_all = LOAD_MRD;
            default: ;
        endcase

        // a timer keeps the larger of its remaining count and the new load
        act_gap_next    = count_down(act_gap, act_gap_load);
        read_wait_next  = count_down(read_wait, read_load);
        write_wait_next = count_down(write_wait, write_load);
        for (i = 0; i < 4; i = i + 1) begin
            act_wait_next[i]       = count_down(act_wait[i], issue_bank == i[1:0] ? act_load | act_load_all
                                                                                   : act_load_all);
            column_wait_next[i]    = count_down(column_wait[i], issue_bank == i[1:0] ? column_load : 4'd0);
            precharge_wait_next[i] = count_down(precharge_wait[i], issue_bank == i[1:0] ? precharge_load : 4'd0);
        end
    end

    // Row command effects, applied one cycle late
    //
    // The row command in issue is compared with every entry and the result is
    // registered, and the flags take it in the choice cycle that follows. The
    // row compare then has the issue cycle to itself. In that choice cycle only
    // the chosen entry's closed flag is read, and the choice has masked out
    // every entry of the bank in issue, so its flag is already exact.
    reg [DEPTH-1:0] issued_act;
    reg [DEPTH-1:0] issued_act_row;
    reg [DEPTH-1:0] issued_precharge;
    reg [DEPTH-1:0] entry_hit_now;
    reg [DEPTH-1:0] entry_closed_now;

    function flag_closed(input [2:0] command, input [1:0] command_bank, input [1:0] bank, input current);
        begin
            if (command == CMD_ACT && command_bank == bank)
                flag_closed = 1'b0;
            else if ((command == CMD_PRE && command_bank == bank) || command == CMD_PREA)
                flag_closed = 1'b1;
            else
                flag_closed = current;
        end
    endfunction

    always @(posedge clk or posedge reset) begin : issued_flags
        integer i;
        if (reset) begin
            issued_act       <= 0;
            issued_act_row   <= 0;
            issued_precharge <= 0;
        end else begin
            for (i = 0; i < DEPTH; i = i + 1) begin
                if (push_at[i]) begin
                    issued_act[i]       <= issue == CMD_ACT && issue_bank == incoming_bank;
                    issued_act_row[i]   <= issue == CMD_ACT && issue_bank == incoming_bank && issue_row == incoming_row;
                    issued_precharge[i] <= (issue == CMD_PRE && issue_bank == incoming_bank) || issue == CMD_PREA;
                end else begin
                    issued_act[i]       <= issue == CMD_ACT && issue_bank == entry_bank[i];
                    issued_act_row[i]   <= issue == CMD_ACT && issue_bank == entry_bank[i] && issue_row == entry_row[i];
                    issued_precharge[i] <= (issue == CMD_PRE && issue_bank == entry_bank[i]) || issue == CMD_PREA;
                end
            end
        end
    end

    // Apply the last row command, then shift and append. A pop comes only in a
    // choice cycle and the effects are set only after an issue cycle, so in an
    // issue cycle the flags are already up to date.
    reg [DEPTH-1:0] entry_hit_next;
    reg [DEPTH-1:0] entry_closed_next;
    reg             incoming_hit;
    reg             incoming_closed;
    reg [3:0]       accept_open;
    reg [3:0]       accept_row_equal;

    always @* begin : entry_flags
        integer i;
        for (i = 0; i < DEPTH; i = i + 1) begin
            entry_hit_now[i]    = issued_act[i] ? issued_act_row[i] : entry_hit[i] && !issued_precharge[i];
            entry_closed_now[i] = !issued_act[i] && (entry_closed[i] || issued_precharge[i]);
        end
        incoming_hit    = incoming_open[incoming_bank] && incoming_row_equal[incoming_bank];
        incoming_closed = !incoming_open[incoming_bank];

        for (i = 0; i < DEPTH; i = i + 1) begin
            if (push_at[i]) begin
                entry_hit_next[i]    = incoming_hit;
                entry_closed_next[i] = incoming_closed;
            end else if (pop && i < DEPTH - 1) begin
                entry_hit_next[i]    = entry_hit_now[(i + 1) % DEPTH];
                entry_closed_next[i] = entry_closed_now[(i + 1) % DEPTH];
            end else begin
                entry_hit_next[i]    = entry_hit_now[i];
                entry_closed_next[i] = entry_closed_now[i];
            end
        end

        // compare the row with every bank, and select the bank a cycle later
        for (i = 0; i < 4; i = i + 1) begin
            accept_open[i]      = !flag_closed(issue, issue_bank, i[1:0], !bank_open[i]);
            accept_row_equal[i] = issue == CMD_ACT && issue_bank == i[1:0] ? issue_row == cmd_row
                                                                           : bank_row[i] == cmd_row;
        end

        for (i = 0; i < DEPTH; i = i + 1) begin
            if (push_at[i])
                bank_next[i] = incoming_bank;
            else if (pop && i < DEPTH - 1)
                bank_next[i] = entry_bank[(i + 1) % DEPTH];
            else
                bank_next[i] = entry_bank[i];
        end
    end

    // Load the timer flags two cycles ahead
    always @(posedge clk or posedge reset) begin : flag_load
        integer i;
        if (reset) begin
            entry_act_soon          <= {DEPTH{1'b1}};
            entry_precharge_soon    <= {DEPTH{1'b1}};
            head_column_soon        <= 1'b1;
            all_act_soon            <= 1'b1;
            all_precharge_soon      <= 1'b1;
            refresh_zero            <= 1'b0;
            init_timer_low          <= INIT_WAIT <= 2;
            other_open              <= 0;
        end else begin
            for (i = 0; i < DEPTH; i = i + 1) begin
                entry_act_soon[i]       <= act_wait[bank_next[i]][3];
                entry_precharge_soon[i] <= precharge_wait[bank_next[i]][3];
            end
            head_column_soon <= column_wait[bank_next[0]][3];

            all_act_soon       <= act_gap[3];
            all_precharge_soon <= 1'b1;
            for (i = 0; i < 4; i = i + 1) begin
                other_open[i] <= (bank_open & ~(4'd1 << i)) != 0;
                if (!act_wait[i][3])
                    all_act_soon <= 1'b0;
                if (bank_open[i] && !precharge_wait[i][3])
                    all_precharge_soon <= 1'b0;
            end

            refresh_zero   <= init_done && refresh_timer == 1;
            init_timer_low <= init_timer <= 3;
        end
    end

`ifndef SYNTHESIS
    // The early flags must equal the timers in every issue cycle
    always @(posedge clk) begin : flag_check
        integer i;
        if (phase) begin
            for (i = 0; i < DEPTH; i = i + 1)
                if (i < count && (entry_act_soon[i] != act_wait[entry_bank[i]][2] ||
                                  entry_precharge_soon[i] != precharge_wait[entry_bank[i]][2]))
                    $fatal(1, "sdram_ctrl: entry %0d timer flags differ from the bank timers", i);
            if (count != 0 && head_column_soon != column_wait[entry_bank[0]][2])
                $fatal(1, "sdram_ctrl: head column flag differs from the bank timer");
            if (refresh_zero != (init_done && refresh_timer == 0))
                $fatal(1, "sdram_ctrl: refresh flag differs from the refresh timer");
        end
    end

    // Check the registered choice against a choice made from the bank timers
    // in the choice cycle itself, over the entries that stay in the queue and
    // were there in the issue cycle
    reg             pushed_in_issue;
    reg [2:0]       reference_count;
    reg [2:0]       reference;
    reg [1:0]       reference_bank;
    reg [11:0]      reference_row;
    reg             reference_shadowed;
    reg             reference_all_act;
    reg             reference_all_precharge;
    reg             reference_found;
    reg             reference_column;

    always @(posedge clk)
        pushed_in_issue <= phase && push;

    always @* begin : reference_choice
        integer i, j;
        reference_count         = count - {2'b00, pushed_in_issue};
        reference_all_act       = act_gap[1];
        reference_all_precharge = 1'b1;
        for (i = 0; i < 4; i = i + 1) begin
            if (!act_wait[i][1])
                reference_all_act = 1'b0;
            if (bank_open[i] && !precharge_wait[i][1])
                reference_all_precharge = 1'b0;
        end

        reference        = CMD_NONE;
        reference_bank   = 0;
        reference_row    = 0;
        reference_found  = 1'b0;
        reference_column = pop == 0 && reference_count != 0 && entry_hit_now[0] && column_wait[entry_bank[0]][1] &&
                           (entry_write[0] ? write_wait[1] : read_wait[1]);
        for (i = 0; i < DEPTH; i = i + 1) begin
            reference_shadowed = 1'b0;
            for (j = 0; j < i; j = j + 1)
                if (j >= pop && entry_bank[j] == entry_bank[i])
                    reference_shadowed = 1'b1;
            if (!reference_found && i >= pop && i < reference_count && !reference_shadowed && !entry_hit_now[i] &&
                (entry_closed_now[i] ? act_wait[entry_bank[i]][1] && act_gap[1]
                                     : precharge_wait[entry_bank[i]][1])) begin
                reference_found = 1'b1;
                reference       = entry_closed_now[i] ? CMD_ACT : CMD_PRE;
                reference_bank  = entry_bank[i];
                reference_row   = entry_row[i];
            end
        end

        if (!init_done) begin
            reference = CMD_NONE;
            case (init_state)
                INIT_PREA:    if (init_timer <= 1) reference = CMD_PREA;
                INIT_REFRESH: if (reference_all_act) reference = CMD_REF;
                INIT_MODE:    if (reference_all_act) reference = CMD_MRS;
                default: ;
            endcase
        end else if (refresh_due) begin
            reference = CMD_NONE;
            if (bank_open != 0) begin
                if (reference_all_precharge)
                    reference = CMD_PREA;
            end else if (reference_all_act) begin
                reference = CMD_REF;
            end
        end else if (reference_column) begin
            reference      = entry_write[0] ? CMD_WRITE : CMD_READ;
            reference_bank = entry_bank[0];
        end
    end

    always @(posedge clk)
        if (!phase && (decision != reference ||
                       (decision != CMD_NONE && decision <= CMD_PRE && decision_bank != reference_bank) ||
                       (decision == CMD_ACT && decision_row != reference_row)))
            $fatal(1, "sdram_ctrl: choice %0d bank %0d differs from the reference %0d bank %0d",
                   decision, decision_bank, reference, reference_bank);

    // The push position must match the count, and the choice must never read
    // a closed flag that waits for the last row command
    always @(posedge clk)
        if (push_at != (push ? {{(DEPTH - 1){1'b0}}, 1'b1} << (pop ? count - 3'd1 : count) : 0))
            $fatal(1, "sdram_ctrl: push position %b differs from the count %0d", push_at, count);

    always @(posedge clk)
        if (!phase && ((first & entry_closed) != (first & entry_closed_now)))
            $fatal(1, "sdram_ctrl: chosen entry %b reads a stale closed flag", first);

    always @(posedge clk)
        if (phase && (issued_act != 0 || issued_precharge != 0))
            $fatal(1, "sdram_ctrl: row command effects pending in an issue cycle");

    always @(posedge clk)
        if (write_choice != (!phase && decision == CMD_WRITE))
            $fatal(1, "sdram_ctrl: write_choice differs from the command decision");
`endif

    // Queue, bank state and timers
    always @(posedge clk or posedge reset) begin : queue_state
        integer i;
        if (reset) begin
            count       <= 0;
            tail_slot   <= 0;
            head_slot   <= 0;
            incoming_valid  <= 1'b0;
            incoming_write  <= 1'b0;
            incoming_bank   <= 0;
            incoming_row    <= 0;
            incoming_column <= 0;
            incoming_tag    <= 0;
            incoming_open      <= 0;
            incoming_row_equal <= 0;
            bank_open   <= 0;
            act_gap     <= {TIMER{1'b1}};
            read_wait   <= {TIMER{1'b1}};
            write_wait  <= {TIMER{1'b1}};
            for (i = 0; i < 4; i = i + 1) begin
                bank_row[i]       <= 0;
                act_wait[i]       <= {TIMER{1'b1}};
                column_wait[i]    <= {TIMER{1'b1}};
                precharge_wait[i] <= {TIMER{1'b1}};
            end
            entry_hit       <= 0;
            entry_closed    <= 0;
            for (i = 0; i < DEPTH; i = i + 1) begin
                entry_write[i]  <= 1'b0;
                entry_bank[i]   <= 0;
                entry_row[i]    <= 0;
                entry_column[i] <= 0;
                entry_tag[i]    <= 0;
            end
        end else begin
            // shift out the issued entry, then append
            if (pop) begin
                for (i = 0; i < DEPTH - 1; i = i + 1) begin
                    entry_write[i]  <= entry_write[i + 1];
                    entry_bank[i]   <= entry_bank[i + 1];
                    entry_row[i]    <= entry_row[i + 1];
                    entry_column[i] <= entry_column[i + 1];
                    entry_tag[i]    <= entry_tag[i + 1];
                end
            end
            if (pop)
                head_slot <= head_slot + 1'b1;
            for (i = 0; i < DEPTH; i = i + 1) begin
                if (push_at[i]) begin
                    entry_write[i]  <= incoming_write;
                    entry_bank[i]   <= incoming_bank;
                    entry_row[i]    <= incoming_row;
                    entry_column[i] <= incoming_column;
                    entry_tag[i]    <= incoming_tag;
                end
            end

            incoming_valid <= accept;
            if (accept) begin
                incoming_write  <= cmd_write;
                incoming_bank   <= cmd_bank;
                incoming_row    <= cmd_row;
                incoming_column <= cmd_column;
                incoming_tag    <= cmd_tag;
                incoming_open      <= accept_open;
                incoming_row_equal <= accept_row_equal;
                tail_slot       <= tail_slot + 1'b1;
            end
            count <= count_next;

            entry_hit    <= entry_hit_next;
            entry_closed <= entry_closed_next;

            // update the timers and the open rows
            act_gap    <= act_gap_next;
            read_wait  <= read_wait_next;
            write_wait <= write_wait_next;
            for (i = 0; i < 4; i = i + 1) begin
                act_wait[i]       <= act_wait_next[i];
                column_wait[i]    <= column_wait_next[i];
                precharge_wait[i] <= precharge_wait_next[i];
            end
            case (issue)
                CMD_ACT: begin
                    bank_open[issue_bank] <= 1'b1;
                    bank_row[issue_bank]  <= issue_row;
                end
                CMD_PRE:  bank_open[issue_bank] <= 1'b0;
                CMD_PREA: bank_open <= 0;
                default: ;
            endcase
        end
    end

    // Power-up sequence and refresh timer
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            init_done      <= 1'b0;
            init_state     <= INIT_IDLE;
            init_timer     <= INIT_WAIT[15:0];
            init_refreshes <= 0;
            refresh_timer  <= REFRESH_INTERVAL[11:0];
            refresh_due    <= 1'b0;
            refresh_issued <= 1'b0;
        end else begin
            refresh_issued <= init_done && issue == CMD_REF;

            if (!init_done) begin
                if (init_timer != 0)
                    init_timer <= init_timer - 1'b1;
                case (init_state)
                    INIT_IDLE:    init_state <= INIT_PREA;
                    INIT_PREA:    if (issue == CMD_PREA) init_state <= INIT_REFRESH;
                    INIT_REFRESH: if (issue == CMD_REF) begin
                        init_refreshes <= init_refreshes + 1'b1;
                        if (init_refreshes == INIT_REFRESHES - 1)
                            init_state <= INIT_MODE;
                    end
                    INIT_MODE:    if (issue == CMD_MRS) init_done <= 1'b1;
                    default:      init_state <= INIT_IDLE;
                endcase
            end else begin
                if (refresh_zero) begin
                    refresh_timer <= REFRESH_INTERVAL[11:0];
                    refresh_due   <= 1'b1;
                end else begin
                    refresh_timer <= refresh_timer - 1'b1;
                end
                if (issue == CMD_REF)
                    refresh_due <= 1'b0;
            end
        end
    end

    // Write buffer read, one word ahead of the pin stage
    //
    // Word 0 of the oldest slot is held in write_next while no burst is read, and
    // the choice of a WRITE steps the address to word 1. With a WRITE chosen at
    // the earliest, word k is written into the buffer in the cycle before it is
    // read here, so the load has no slack left.
    always @(posedge clk or posedge reset) begin
        if (reset)
            write_read_address <= 0;
        else if (write_choice)
            write_read_address <= {head_slot, 3'd1};
        else if (write_read_address[2:0] == 3'd0 || write_read_address[2:0] == 3'd7)
            write_read_address <= {head_slot, 3'd0};
        else
            write_read_address[2:0] <= write_read_address[2:0] + 1'b1;
    end

    always @(posedge clk) begin
        write_next <= write_buffer[write_read_address];
    end

    // Pin stage
    //
    // Every I/O cell register loads from a fabric register of its own with no
    // logic between, because the I/O cells are placed across the die from the
    // controller and the route needs the whole cycle. Commands, addresses, write
    // data, DQM and the enables all pass the stage, so they stay aligned and each
    // is on the pins two cycles after its issue cycle.
    reg [2:0]  command_stage;
    reg [1:0]  bank_stage;
    reg [11:0] address_stage;
    reg [31:0] write_stage;

    // Decode the command
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            command_stage <= 3'b111;
            bank_stage    <= 0;
            address_stage <= 0;
        end else begin
            bank_stage <= issue_bank;
            case (issue)
                CMD_ACT:   command_stage <= 3'b011;
                CMD_READ:  command_stage <= 3'b101;
                CMD_WRITE: command_stage <= 3'b100;
                CMD_PRE:   command_stage <= 3'b010;
                CMD_PREA:  command_stage <= 3'b010;
                CMD_REF:   command_stage <= 3'b001;
                CMD_MRS:   command_stage <= 3'b000;
                default:   command_stage <= 3'b111;
            endcase
            case (issue)
                CMD_ACT:   address_stage <= issue_row;
                CMD_READ,
                CMD_WRITE: address_stage <= {3'b000, entry_column[0], 3'b000};
                CMD_PREA:  address_stage <= 12'h400;
                CMD_MRS:   address_stage <= MODE_REGISTER;
                default:   address_stage <= 12'h000;
            endcase
        end
    end

    // Command and address pins
    always @(posedge clk or posedge command_pins_reset) begin
        if (command_pins_reset) begin
            sdram_cke   <= 1'b1;
            sdram_cs_n  <= 1'b0;
            sdram_ras_n <= 1'b1;
            sdram_cas_n <= 1'b1;
            sdram_we_n  <= 1'b1;
            sdram_ba    <= 0;
            sdram_addr  <= 0;
        end else begin
            sdram_cke <= 1'b1;
            {sdram_ras_n, sdram_cas_n, sdram_we_n} <= command_stage;
            sdram_ba   <= bank_stage;
            sdram_addr <= address_stage;
        end
    end

    // Write data out
    //
    // write_out_active is set from the cycle of the WRITE for eight cycles, so DQ,
    // DQM and the enables enter the stage with the WRITE and take word 0 to the
    // pins together with it. DQ follows write_next in every cycle and is driven
    // only while enabled.
    always @(posedge clk)
        write_stage <= write_next[31:0];

    // Reset DQ like its tristate register, because the registers of one I/O
    // cell share a single set/reset input
    always @(posedge clk or posedge data_pins_reset) begin
        if (data_pins_reset)
            sdram_dq_out <= 0;
        else
            sdram_dq_out <= write_stage;
    end

    // Mask and tristate registers, one pair per pin
    //
    // Each register has its own kept process, because yosys merges flip-flops with
    // equal inputs, and a merged one can neither go into the I/O cells nor feed
    // them without a fanout across the bank. The tristate register holds the pad's
    // active-low enable, so no inverter separates it from the pin.
    wire dqm_next = write_out_active ? write_next[32] : !init_done;

    genvar pin;
    generate
        for (pin = 0; pin < 4; pin = pin + 1) begin : g_dqm
            reg mask_stage;
            (* syn_useioff *) reg mask;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    mask_stage <= 1'b1;
                else
                    mask_stage <= dqm_next;

            (* keep *)
            always @(posedge clk or posedge data_pins_reset)
                if (data_pins_reset)
                    mask <= 1'b1;
                else
                    mask <= mask_stage;

            assign sdram_dqm[pin] = mask;
        end

        for (pin = 0; pin < 32; pin = pin + 1) begin : g_oe
            reg drive_off_stage;
            (* syn_useioff *) reg drive_off;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    drive_off_stage <= 1'b1;
                else
                    drive_off_stage <= !write_out_active;

            (* keep *)
            always @(posedge clk or posedge data_pins_reset)
                if (data_pins_reset)
                    drive_off <= 1'b1;
                else
                    drive_off <= drive_off_stage;

            assign sdram_dq_oe[pin] = !drive_off;
        end
    endgenerate

    reg write_staged;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            write_staged     <= 1'b0;
            write_out_active <= 1'b0;
            write_out_word   <= 0;
            write_issued     <= 1'b0;
            write_tag        <= 0;
        end else begin
            write_issued <= issue == CMD_WRITE;
            if (issue == CMD_WRITE)
                write_tag <= entry_tag[0];

            if (write_choice) begin
                write_out_active <= 1'b1;
                write_out_word   <= 0;
            end else if (write_out_active) begin
                write_out_word <= write_out_word + 1'b1;
                if (write_out_word == 3'd7)
                    write_out_active <= 1'b0;
            end
            write_staged <= write_out_active;
        end
    end

    // Read data return
    always @(posedge clk or posedge reset) begin : read_return
        integer i;
        if (reset) begin
            read_pipe_valid <= 0;
            for (i = 0; i < READ_PIPE; i = i + 1)
                read_pipe_tag[i] <= 0;
            read_active     <= 1'b0;
            read_word       <= 0;
            read_active_tag <= 0;
            read_valid      <= 1'b0;
            read_last       <= 1'b0;
            read_tag        <= 0;
            data_cycle      <= 1'b0;
        end else begin
            read_pipe_valid[0] <= issue == CMD_READ;
            read_pipe_tag[0]   <= entry_tag[0];
            for (i = 1; i < READ_PIPE; i = i + 1) begin
                read_pipe_valid[i] <= read_pipe_valid[i - 1];
                read_pipe_tag[i]   <= read_pipe_tag[i - 1];
            end

            if (read_pipe_valid[READ_PIPE - 1]) begin
                read_active     <= 1'b1;
                read_word       <= 0;
                read_active_tag <= read_pipe_tag[READ_PIPE - 1];
            end else if (read_active) begin
                read_word <= read_word + 1'b1;
                if (read_word == 3'd7)
                    read_active <= 1'b0;
            end

            read_valid <= read_active;
            read_last  <= read_active && read_word == 3'd7;
            read_tag   <= read_active_tag;
            data_cycle <= read_active || write_staged;
        end
    end

    always @(posedge clk) begin
        read_data <= capture_data;
    end

endmodule
