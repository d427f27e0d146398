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

    reg [READ_LATENCY-1:0] read_pipe_valid;
    reg [TAG_BITS-1:0]     read_pipe_tag [0:READ_LATENCY-1];
    reg                    read_active;
    reg [2:0]              read_word;
    reg [TAG_BITS-1:0]     read_active_tag;

    // cmd_ready is registered, so it counts the request that may arrive in the
    // cycle after it. With three queue entries and four write buffer slots, the
    // next slot is then never the one that a write burst still reads for six
    // cycles after leaving the queue.
    always @(posedge clk or posedge reset) begin
        if (reset)
            cmd_ready <= 1'b0;
        else
            cmd_ready <= count + {2'b00, incoming_valid} + {2'b00, cmd_valid} < DEPTH;
    end
    assign next_slot = tail_slot;

    always @(posedge clk) begin
        if (load_valid)
            write_buffer[{load_slot, load_index}] <= load_data;
    end

    // Commands are chosen in one cycle and issued in the next, so a command can
    // go out every second cycle. Column commands stay 8 cycles apart because
    // every interval between them is even. The timer flags below are true when
    // the timer will be zero in the issue cycle.
    reg        phase;
    reg [3:0]  act_ready;
    reg [3:0]  column_ready;
    reg [3:0]  precharge_ready;
    wire       act_gap_ready = act_gap[1];
    wire       read_ready    = read_wait[1];
    wire       write_ready   = write_wait[1];
    reg [DEPTH-1:0] entry_hit;
    reg [DEPTH-1:0] entry_closed;

    reg [DEPTH-1:0] entry_valid;
    reg [DEPTH-1:0] entry_shadowed;
    reg [DEPTH-1:0] entry_act_ready;
    reg [DEPTH-1:0] entry_precharge_ready;
    reg             head_column_bank_ready;
    reg             all_precharge_ready;
    reg             all_act_ready;
    reg [DEPTH-1:0] candidate;
    reg [DEPTH-1:0] first;
    reg             head_column_ready;
    integer i, j;

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            act_ready[i]       = act_wait[i][1];
            column_ready[i]    = column_wait[i][1];
            precharge_ready[i] = precharge_wait[i][1];
        end

        all_precharge_ready = 1'b1;
        all_act_ready       = act_gap_ready;
        for (i = 0; i < 4; i = i + 1) begin
            if (bank_open[i] && !precharge_ready[i])
                all_precharge_ready = 1'b0;
            if (!act_ready[i])
                all_act_ready = 1'b0;
        end

        for (i = 0; i < DEPTH; i = i + 1) begin
            entry_valid[i] = i < count;
            // a row command for this entry can go out now
            candidate[i] = entry_valid[i] && !entry_shadowed[i] && !entry_hit[i] &&
                           (entry_closed[i] ? entry_act_ready[i] && act_gap_ready
                                            : entry_precharge_ready[i]);
        end
        head_column_ready = entry_valid[0] && entry_hit[0] && head_column_bank_ready &&
                            (entry_write[0] ? write_ready : read_ready);

        // the oldest entry first, then open or close the bank of a later one
        first = 0;
        for (i = DEPTH - 1; i >= 0; i = i - 1)
            if (candidate[i])
                first = 1 << i;
    end

    reg [2:0]  decision;
    reg [1:0]  decision_bank;
    reg [11:0] decision_row;

    always @* begin
        decision      = CMD_NONE;
        decision_bank = entry_bank[0];
        decision_row  = entry_row[0];
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (first[i]) begin
                decision_bank = entry_bank[i];
                decision_row  = entry_row[i];
            end
        end

        if (!init_done) begin
            case (init_state)
                INIT_PREA:    if (init_timer <= 1) decision = CMD_PREA;
                INIT_REFRESH: if (all_act_ready) decision = CMD_REF;
                INIT_MODE:    if (all_act_ready) decision = CMD_MRS;
                default:      decision = CMD_NONE;
            endcase
        end else if (refresh_due) begin
            if (bank_open != 0) begin
                if (all_precharge_ready)
                    decision = CMD_PREA;
            end else if (all_act_ready) begin
                decision = CMD_REF;
            end
        end else if (head_column_ready) begin
            decision      = entry_write[0] ? CMD_WRITE : CMD_READ;
            decision_bank = entry_bank[0];
        end else if (first != 0) begin
            decision = (first & entry_closed) != 0 ? CMD_ACT : CMD_PRE;
        end
    end

    // The write buffer is read a cycle ahead of the WRITE, so the data path
    // forms its own WRITE choice from registers. The net is kept, because the
    // mapper otherwise derives it from the deeper issue_column logic.
    (* keep *) wire write_choice = entry_write[0] && head_column_bank_ready && entry_hit[0] && count != 0 &&
                                   write_ready && !refresh_due && init_done && !phase;

    reg [2:0]  issue;
    reg [1:0]  issue_bank;
    reg [11:0] issue_row;
    reg        issue_column;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            phase         <= 1'b0;
            issue         <= CMD_NONE;
            issue_column  <= 1'b0;
            issue_bank    <= 0;
            issue_row     <= 0;
        end else begin
            phase <= !phase;
            issue <= phase ? CMD_NONE : decision;
            issue_column <= !phase && (decision == CMD_READ || decision == CMD_WRITE);
            if (!phase) begin
                issue_bank <= decision_bank;
                issue_row  <= decision_row;
            end
        end
    end

    wire pop  = issue_column;
    wire accept = cmd_valid;

`ifndef SYNTHESIS
    // The arbiter pushes only after it has seen cmd_ready
    always @(posedge clk)
        if (init_done && cmd_valid && !cmd_ready)
            $fatal(1, "sdram_ctrl: request pushed while cmd_ready is low");

    always @(posedge clk)
        if (write_choice != (!phase && decision == CMD_WRITE))
            $fatal(1, "sdram_ctrl: write_choice differs from the command decision");
`endif
    wire push   = incoming_valid;
    wire [2:0] push_position = pop ? count - 3'd1 : count;

    // Timer values after this cycle's command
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

    always @* begin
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

    // Entry flags after this cycle's row command
    function flag_hit(input [1:0] bank, input [11:0] row, input current);
        begin
            if (issue == CMD_ACT && issue_bank == bank)
                flag_hit = issue_row == row;
            else if ((issue == CMD_PRE && issue_bank == bank) || issue == CMD_PREA)
                flag_hit = 1'b0;
            else
                flag_hit = current;
        end
    endfunction

    function flag_closed(input [1:0] bank, input current);
        begin
            if (issue == CMD_ACT && issue_bank == bank)
                flag_closed = 1'b0;
            else if ((issue == CMD_PRE && issue_bank == bank) || issue == CMD_PREA)
                flag_closed = 1'b1;
            else
                flag_closed = current;
        end
    endfunction

    // Update the flags in place from registers, then shift and append
    reg [DEPTH-1:0] entry_hit_next;
    reg [DEPTH-1:0] entry_closed_next;
    reg [DEPTH-1:0] entry_hit_updated;
    reg [DEPTH-1:0] entry_closed_updated;
    reg             incoming_hit_updated;
    reg             incoming_closed_updated;
    reg             incoming_hit;
    reg             incoming_closed;
    reg [3:0]       accept_open;
    reg [3:0]       accept_row_equal;

    always @* begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            entry_hit_updated[i]    = flag_hit(entry_bank[i], entry_row[i], entry_hit[i]);
            entry_closed_updated[i] = flag_closed(entry_bank[i], entry_closed[i]);
        end
        incoming_hit            = incoming_open[incoming_bank] && incoming_row_equal[incoming_bank];
        incoming_closed         = !incoming_open[incoming_bank];
        incoming_hit_updated    = flag_hit(incoming_bank, incoming_row, incoming_hit);
        incoming_closed_updated = flag_closed(incoming_bank, incoming_closed);

        for (i = 0; i < DEPTH; i = i + 1) begin
            if (push && i[2:0] == push_position) begin
                entry_hit_next[i]    = incoming_hit_updated;
                entry_closed_next[i] = incoming_closed_updated;
            end else if (pop && i < DEPTH - 1) begin
                entry_hit_next[i]    = entry_hit_updated[(i + 1) % DEPTH];
                entry_closed_next[i] = entry_closed_updated[(i + 1) % DEPTH];
            end else begin
                entry_hit_next[i]    = entry_hit_updated[i];
                entry_closed_next[i] = entry_closed_updated[i];
            end
        end

        // compare the row with every bank, and select the bank a cycle later
        for (i = 0; i < 4; i = i + 1) begin
            accept_open[i]      = !flag_closed(i[1:0], !bank_open[i]);
            accept_row_equal[i] = issue == CMD_ACT && issue_bank == i[1:0] ? issue_row == cmd_row
                                                                           : bank_row[i] == cmd_row;
        end
    end

    // Bank timer flags per queue entry. A flag is the bank flag that the entry's
    // bank will have in the next cycle, formed from "timer at most 2" and the
    // loads of the command in issue, so the choice needs no bank multiplexer.
    reg [3:0]       act_soon;
    reg [3:0]       column_soon;
    reg [3:0]       precharge_soon;
    reg [3:0]       act_next_ready;
    reg [3:0]       column_next_ready;
    reg [3:0]       precharge_next_ready;
    reg [1:0]       bank_next [0:DEPTH-1];

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            act_soon[i]       = act_wait[i][2];
            column_soon[i]    = column_wait[i][2];
            precharge_soon[i] = precharge_wait[i][2];
            act_next_ready[i] = act_soon[i] &&
                !(issue == CMD_ACT  && issue_bank == i[1:0] && LOAD_RC > 1) &&
                !(issue == CMD_PRE  && issue_bank == i[1:0] && LOAD_RP > 1) &&
                !(issue == CMD_PREA && LOAD_RP > 1) &&
                !(issue == CMD_REF  && LOAD_RFC > 1) &&
                !(issue == CMD_MRS  && LOAD_MRD > 1);
            column_next_ready[i] = column_soon[i] &&
                !(issue == CMD_ACT && issue_bank == i[1:0] && LOAD_RCD > 1);
            precharge_next_ready[i] = precharge_soon[i] && !(issue_bank == i[1:0] &&
                ((issue == CMD_ACT   && LOAD_RAS > 1) ||
                 (issue == CMD_READ  && LOAD_BURST > 1) ||
                 (issue == CMD_WRITE && LOAD_WR > 1)));
        end

        for (i = 0; i < DEPTH; i = i + 1) begin
            if (push && i[2:0] == push_position)
                bank_next[i] = incoming_bank;
            else if (pop && i < DEPTH - 1)
                bank_next[i] = entry_bank[(i + 1) % DEPTH];
            else
                bank_next[i] = entry_bank[i];
        end
    end

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            entry_act_ready        <= {DEPTH{1'b1}};
            entry_precharge_ready  <= {DEPTH{1'b1}};
            entry_shadowed         <= 0;
            head_column_bank_ready <= 1'b1;
        end else begin
            for (i = 0; i < DEPTH; i = i + 1) begin
                entry_act_ready[i]       <= act_next_ready[bank_next[i]];
                entry_precharge_ready[i] <= precharge_next_ready[bank_next[i]];
                entry_shadowed[i]        <= 1'b0;
                for (j = 0; j < i; j = j + 1)
                    if (bank_next[j] == bank_next[i])
                        entry_shadowed[i] <= 1'b1;
            end
            head_column_bank_ready <= column_next_ready[bank_next[0]];
        end
    end

`ifndef SYNTHESIS
    // The entry flags must equal the bank flags wherever a choice is made
    always @(posedge clk)
        if (init_done && !phase)
            for (i = 0; i < DEPTH; i = i + 1)
                if (i < count && (entry_act_ready[i] != act_ready[entry_bank[i]] ||
                                  entry_precharge_ready[i] != precharge_ready[entry_bank[i]] ||
                                  (i == 0 && head_column_bank_ready != column_ready[entry_bank[0]])))
                    $fatal(1, "sdram_ctrl: entry %0d bank flags differ from the bank timers", i);
`endif

    // Queue, bank state and timers
    always @(posedge clk or posedge reset) begin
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
            if (push) begin
                entry_write[push_position[1:0]]  <= incoming_write;
                entry_bank[push_position[1:0]]   <= incoming_bank;
                entry_row[push_position[1:0]]    <= incoming_row;
                entry_column[push_position[1:0]] <= incoming_column;
                entry_tag[push_position[1:0]]    <= incoming_tag;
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
            count <= count + {2'b00, push} - {2'b00, pop};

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
                if (refresh_timer == 0) begin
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

    // Write buffer read, one word ahead of the pins
    //
    // Word 0 of the oldest slot is held in write_next while no burst is read, and
    // the choice of a WRITE steps the address to word 1. write_next feeds the DQ
    // output registers directly, because the I/O cells are placed far from the
    // buffer. With a WRITE chosen at the earliest, word k is written into the
    // buffer in the cycle before it is read here, so the load has no slack left.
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

    // Command and address pins
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            sdram_cke   <= 1'b1;
            sdram_cs_n  <= 1'b0;
            sdram_ras_n <= 1'b1;
            sdram_cas_n <= 1'b1;
            sdram_we_n  <= 1'b1;
            sdram_ba    <= 0;
            sdram_addr  <= 0;
        end else begin
            sdram_cke <= 1'b1;
            sdram_ba  <= issue_bank;
            case (issue)
                CMD_ACT:   {sdram_ras_n, sdram_cas_n, sdram_we_n} <= 3'b011;
                CMD_READ:  {sdram_ras_n, sdram_cas_n, sdram_we_n} <= 3'b101;
                CMD_WRITE: {sdram_ras_n, sdram_cas_n, sdram_we_n} <= 3'b100;
                CMD_PRE:   {sdram_ras_n, sdram_cas_n, sdram_we_n} <= 3'b010;
                CMD_PREA:  {sdram_ras_n, sdram_cas_n, sdram_we_n} <= 3'b010;
                CMD_REF:   {sdram_ras_n, sdram_cas_n, sdram_we_n} <= 3'b001;
                CMD_MRS:   {sdram_ras_n, sdram_cas_n, sdram_we_n} <= 3'b000;
                default:   {sdram_ras_n, sdram_cas_n, sdram_we_n} <= 3'b111;
            endcase
            case (issue)
                CMD_ACT:   sdram_addr <= issue_row;
                CMD_READ,
                CMD_WRITE: sdram_addr <= {3'b000, entry_column[0], 3'b000};
                CMD_PREA:  sdram_addr <= 12'h400;
                CMD_MRS:   sdram_addr <= MODE_REGISTER;
                default:   sdram_addr <= 12'h000;
            endcase
        end
    end

    // Write data out
    //
    // write_out_active is set from the cycle of the WRITE for eight cycles, so DQ,
    // DQM and the output enables take word 0 with the WRITE on the pins. DQ
    // follows write_next in every cycle and is driven only while enabled.
    // Reset DQ like its tristate register, because the registers of one I/O
    // cell share a single set/reset input
    always @(posedge clk or posedge reset) begin
        if (reset)
            sdram_dq_out <= 0;
        else
            sdram_dq_out <= write_next[31:0];
    end

    // Mask and tristate registers, one per pin
    //
    // Each register has its own kept process, because yosys merges flip-flops with
    // equal inputs and a merged one cannot go into the I/O cells. The tristate
    // register holds the pad's active-low enable, so no inverter separates it from
    // the pin.
    wire dqm_next = write_out_active ? write_next[32] : !init_done;

    genvar pin;
    generate
        for (pin = 0; pin < 4; pin = pin + 1) begin : g_dqm
            (* syn_useioff *) reg mask;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    mask <= 1'b1;
                else
                    mask <= dqm_next;

            assign sdram_dqm[pin] = mask;
        end

        for (pin = 0; pin < 32; pin = pin + 1) begin : g_oe
            (* syn_useioff *) reg drive_off;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    drive_off <= 1'b1;
                else
                    drive_off <= !write_out_active;

            assign sdram_dq_oe[pin] = !drive_off;
        end
    endgenerate

    reg write_on_pins;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            write_on_pins    <= 1'b0;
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
            write_on_pins <= write_out_active;
        end
    end

    // Read data return
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            read_pipe_valid <= 0;
            for (i = 0; i < READ_LATENCY; i = i + 1)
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
            for (i = 1; i < READ_LATENCY; i = i + 1) begin
                read_pipe_valid[i] <= read_pipe_valid[i - 1];
                read_pipe_tag[i]   <= read_pipe_tag[i - 1];
            end

            if (read_pipe_valid[READ_LATENCY - 1]) begin
                read_active     <= 1'b1;
                read_word       <= 0;
                read_active_tag <= read_pipe_tag[READ_LATENCY - 1];
            end else if (read_active) begin
                read_word <= read_word + 1'b1;
                if (read_word == 3'd7)
                    read_active <= 1'b0;
            end

            read_valid <= read_active;
            read_last  <= read_active && read_word == 3'd7;
            read_tag   <= read_active_tag;
            data_cycle <= read_active || write_on_pins;
        end
    end

    always @(posedge clk) begin
        read_data <= capture_data;
    end

endmodule
