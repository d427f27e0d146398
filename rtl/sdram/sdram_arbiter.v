// SDRAM arbiter for two devices
module sdram_arbiter #(
    parameter       PORTS         = 6,
    parameter [5:0] URGENT_PORTS  = 6'b000101,
    parameter       URGENT_STREAK = 4,
    parameter       COUNTER_BITS  = 24
) (
    input  wire                         clk,
    input  wire                         reset,

    input  wire [PORTS-1:0]             head_valid,
    input  wire [PORTS-1:0]             head_write,
    input  wire [PORTS*21-1:0]          head_addr,
    output reg  [PORTS-1:0]             head_pop,
    input  wire [PORTS-1:0]             wdata_burst,
    input  wire [PORTS-1:0]             wdata_spare,
    output reg  [PORTS-1:0]             wdata_read,
    input  wire [PORTS*33-1:0]          wdata,
    input  wire [PORTS-1:0]             read_space,
    output reg  [PORTS-1:0]             rdata_push,
    output reg  [PORTS*32-1:0]          rdata,
    output reg  [PORTS*2-1:0]           wdone_count,
    output reg  [PORTS-1:0]             port_idle,

    output reg  [1:0]                   cmd_valid,
    input  wire [1:0]                   cmd_ready,
    output reg  [1:0]                   cmd_write,
    output reg  [3:0]                   cmd_bank,
    output reg  [23:0]                  cmd_row,
    output reg  [11:0]                  cmd_column,
    output reg  [5:0]                   cmd_tag,
    input  wire [3:0]                   next_slot,
    output reg  [1:0]                   load_valid,
    output reg  [3:0]                   load_slot,
    output reg  [5:0]                   load_index,
    output reg  [65:0]                  load_data,
    input  wire [1:0]                   read_valid,
    input  wire [63:0]                  read_data,
    input  wire [5:0]                   read_tag,
    input  wire [1:0]                   read_last,
    input  wire [1:0]                   write_issued,
    input  wire [5:0]                   write_tag,

    output reg  [PORTS*COUNTER_BITS-1:0] port_bursts,
    output reg  [PORTS*COUNTER_BITS-1:0] port_busy_cycles
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_PUSH = 2'd1;
    localparam STATE_WAIT = 2'd2;
    localparam STATE_COPY = 2'd3;

    reg [1:0] state        [0:1];
    reg [2:0] copy_port    [0:1];
    reg [1:0] copy_slot    [0:1];
    reg [3:0] copy_count   [0:1];
    reg [2:0] urgent_run   [0:1];
    reg       pending_valid[0:1];
    reg [2:0] pending_port [0:1];
    reg [1:0] pending_slot [0:1];
    reg [2:0] pending_index[0:1];
    reg       staged_valid [0:1];
    reg [2:0] staged_port  [0:1];
    reg [1:0] staged_slot  [0:1];
    reg [2:0] staged_index [0:1];

    reg [6:0] reads_out  [0:1][0:PORTS-1];
    reg [6:0] reads_next [0:1][0:PORTS-1];
    reg       reads_none [0:1][0:PORTS-1];
    reg [3:0] writes_out [0:PORTS-1];

    // Split the port buses
    reg [1:0]  head_device [0:PORTS-1];
    reg [1:0]  head_bank   [0:PORTS-1];
    reg [11:0] head_row    [0:PORTS-1];

    always @* begin : head_fields
        integer p;
        for (p = 0; p < PORTS; p = p + 1) begin
            head_device[p] = {head_addr[p*21+6], !head_addr[p*21+6]};
            head_bank[p]   = head_addr[p*21+7 +: 2];
            head_row[p]    = head_addr[p*21+9 +: 12];
        end
    end

    // Grants are pipelined: eligibility and the pick are each registered, and a
    // device waits two cycles after a grant so that neither stage still holds
    // the head it has just taken.
    reg [PORTS-1:0] copying   [0:1];
    reg [1:0]       last_bank [0:1];
    reg [11:0]      last_row  [0:1];
    reg [PORTS-1:0] selected  [0:1];
    reg [1:0]       selected_any;
    reg [1:0]       selected_urgent;
    reg [1:0]       ordinary_waiting;
    reg [1:0]       streak_open;

    // Writes fed by real-time producers go first, with a guaranteed share for the
    // rest. Within a class, ports that keep the device's requests in another bank
    // or in the open row come first, and ties go round robin from the last grant
    // of the class.
    // Each offer carries a three-bit key of class, bank preference and round
    // robin, and the highest key wins, the lowest port among equal keys.
    reg [PORTS-1:0] after_last [0:1];
    reg [PORTS-1:0] near       [0:1];
    reg [PORTS-1:0] offer      [0:1];
    reg [PORTS-1:0] requested  [0:1];
    reg [2:0]       key        [0:1][0:PORTS-1];
    reg [PORTS-1:0] beats      [0:1][0:PORTS-1];
    reg [1:0]       urgent_seen;
    reg [1:0]       ordinary_seen;
    reg [1:0]       urgent_first;

    // An offer made in the last two cycles of a copy reaches the grant in the
    // first idle cycles, while its burst level still counts up to two words of the
    // burst being copied. The copying port then needs ten words.
    always @* begin : offer_form
        integer d, p;
        for (d = 0; d < 2; d = d + 1)
            for (p = 0; p < PORTS; p = p + 1)
                offer[d][p] = head_valid[p] && head_device[p][d] && !head_pop[p] &&
                              (head_write[p] ? wdata_burst[p] && !copying[1-d][p] &&
                                               (!copying[d][p] || wdata_spare[p])
                                             : read_space[p] && reads_none[1-d][p]);
    end

    // Form the key of every offer
    always @* begin : key_form
        integer d, p;
        for (d = 0; d < 2; d = d + 1)
            for (p = 0; p < PORTS; p = p + 1)
                key[d][p] = {URGENT_PORTS[p] == streak_open[d], near[d][p], after_last[d][p]};
    end

    // Compare the keys of every pair of ports, lower port first on equal keys.
    // The bank preference lags the head and the last grant by a cycle, which
    // only delays the preference and never makes a grant wrong.
    always @(posedge clk or posedge reset) begin : key_compare
        integer d, j, p;
        if (reset) begin
            for (d = 0; d < 2; d = d + 1) begin
                near[d]      <= 0;
                requested[d] <= 0;
                for (p = 0; p < PORTS; p = p + 1)
                    beats[d][p] <= 0;
            end
            urgent_seen   <= 0;
            ordinary_seen <= 0;
            urgent_first  <= 0;
        end else begin
            for (d = 0; d < 2; d = d + 1) begin
                for (p = 0; p < PORTS; p = p + 1) begin
                    near[d][p] <= head_bank[p] != last_bank[d] || head_row[p] == last_row[d];
                    for (j = 0; j < PORTS; j = j + 1)
                        beats[d][p][j] <= j < p ? key[d][p] > key[d][j] : key[d][p] >= key[d][j];
                end
                requested[d]     <= offer[d];
                urgent_seen[d]   <= (offer[d] & URGENT_PORTS[PORTS-1:0]) != 0;
                ordinary_seen[d] <= (offer[d] & ~URGENT_PORTS[PORTS-1:0]) != 0;
                urgent_first[d]  <= streak_open[d];
            end
        end
    end

    // Pick the port that beats every other request
    reg [PORTS-1:0] onehot [0:1];

    always @* begin : onehot_form
        integer d, p;
        for (d = 0; d < 2; d = d + 1)
            for (p = 0; p < PORTS; p = p + 1)
                onehot[d][p] = requested[d][p] && (beats[d][p] | ~requested[d]) == {PORTS{1'b1}};
    end

    // The winner is urgent when the preferred class is urgent and has a request,
    // or when it is ordinary and has none
    always @(posedge clk or posedge reset) begin : winner_select
        integer d;
        if (reset) begin
            selected[0]      <= 0;
            selected[1]      <= 0;
            selected_any     <= 0;
            selected_urgent  <= 0;
            ordinary_waiting <= 0;
        end else begin
            for (d = 0; d < 2; d = d + 1) begin
                selected[d]         <= onehot[d];
                selected_any[d]     <= requested[d] != 0;
                selected_urgent[d]  <= urgent_first[d] ? urgent_seen[d] : urgent_seen[d] && !ordinary_seen[d];
                ordinary_waiting[d] <= ordinary_seen[d];
            end
        end
    end

    // Grant the selected head. A port keeps a head for at least two cycles after
    // it withdraws the head's offer, unless this device has popped it, so the
    // grant does not check the head again. A read granted in those two cycles
    // after a flush request is served and its data discarded.
    reg [PORTS-1:0] granted [0:1];
    reg [2:0]       winner  [0:1];
    reg [1:0]       grant;
    reg [PORTS-1:0] pop_next;

    always @* begin : grant_select
        integer d, p;
        pop_next   = 0;
        wdata_read = 0;
        for (d = 0; d < 2; d = d + 1) begin
            granted[d] = selected[d];
            grant[d]   = state[d] == STATE_IDLE && cmd_ready[d] && selected_any[d];
            winner[d]  = 0;
            for (p = 0; p < PORTS; p = p + 1)
                if (selected[d][p])
                    winner[d] = winner[d] | p[2:0];
            if (grant[d])
                pop_next = pop_next | granted[d];
            if (state[d] == STATE_COPY && copy_count[d] < 8)
                wdata_read = wdata_read | copying[d];
        end
    end

`ifndef SYNTHESIS
    // Check every grant against the offer that the pick was formed from. A
    // grant can follow the withdrawal of its offer by up to two cycles, while
    // the port still holds the head, and those grants are counted for the
    // testbench.
    reg [PORTS-1:0] offered_one;
    reg [PORTS-1:0] offered_two;
    integer         withdrawn_grants /* verilator public_flat_rd */;

    initial withdrawn_grants = 0;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            offered_one <= 0;
            offered_two <= 0;
        end else begin
            offered_one <= head_valid & ~head_pop;
            offered_two <= offered_one & ~head_pop;
        end
    end

    always @(posedge clk) begin : grant_check
        integer d;
        for (d = 0; d < 2; d = d + 1)
            if (grant[d] && (granted[d] & offered_two & ~head_pop) == 0)
                $fatal(1, "sdram_arbiter: device %0d granted a head not offered two cycles before or popped since", d);
        withdrawn_grants <= withdrawn_grants + (grant[0] && (granted[0] & head_valid) == 0) +
                                               (grant[1] && (granted[1] & head_valid) == 0);
    end
`endif

    // Count a read against its device one cycle after the grant. The port's next
    // head cannot reach the other device's eligibility stage before then.
    reg [PORTS-1:0] read_granted [0:1];

    always @(posedge clk or posedge reset) begin : head_grant
        integer d;
        if (reset) begin
            head_pop        <= 0;
            read_granted[0] <= 0;
            read_granted[1] <= 0;
        end else begin
            head_pop <= pop_next;
            for (d = 0; d < 2; d = d + 1)
                read_granted[d] <= grant[d] ? granted[d] & ~head_write : 0;
        end
    end

    // Fields of the granted request
    reg        grant_write  [0:1];
    reg [20:0] grant_addr   [0:1];

    always @* begin : grant_fields
        integer d, p;
        for (d = 0; d < 2; d = d + 1) begin
            grant_write[d] = 1'b0;
            grant_addr[d]  = 0;
            for (p = 0; p < PORTS; p = p + 1) begin
                if (selected[d][p]) begin
                    grant_write[d] = grant_write[d] | head_write[p];
                    grant_addr[d]  = grant_addr[d] | head_addr[p*21 +: 21];
                end
            end
        end
    end

    // Dispatch to the controllers
    always @(posedge clk or posedge reset) begin : dispatch
        integer d, p;
        if (reset) begin
            cmd_valid  <= 0;
            cmd_write  <= 0;
            cmd_bank   <= 0;
            cmd_row    <= 0;
            cmd_column <= 0;
            cmd_tag    <= 0;
            load_valid <= 0;
            load_slot  <= 0;
            load_index <= 0;
            for (d = 0; d < 2; d = d + 1) begin
                state[d]         <= STATE_IDLE;
                copying[d]       <= 0;
                copy_port[d]     <= 0;
                copy_slot[d]     <= 0;
                copy_count[d]    <= 0;
                after_last[d]    <= 0;
                streak_open[d]   <= 1'b1;
                last_bank[d]     <= 0;
                last_row[d]      <= 0;
                urgent_run[d]    <= 0;
                pending_valid[d] <= 1'b0;
                pending_port[d]  <= 0;
                pending_slot[d]  <= 0;
                pending_index[d] <= 0;
                staged_valid[d]  <= 1'b0;
                staged_port[d]   <= 0;
                staged_slot[d]   <= 0;
                staged_index[d]  <= 0;
            end
        end else begin
            for (d = 0; d < 2; d = d + 1) begin
                cmd_valid[d] <= 1'b0;

                // move copied words into the controller
                pending_valid[d] <= state[d] == STATE_COPY && copy_count[d] < 8;
                pending_port[d]  <= copy_port[d];
                pending_slot[d]  <= copy_slot[d];
                pending_index[d] <= copy_count[d][2:0];
                staged_valid[d]  <= pending_valid[d];
                staged_port[d]   <= pending_port[d];
                staged_slot[d]   <= pending_slot[d];
                staged_index[d]  <= pending_index[d];
                load_valid[d]    <= staged_valid[d];
                load_slot[d*2 +: 2]  <= staged_slot[d];
                load_index[d*3 +: 3] <= staged_index[d];

                case (state[d])
                    STATE_IDLE: if (grant[d]) begin
                        // Move the round robin of the winner's class only. An urgent
                        // grant that moved the ordinary round robin would hand every
                        // ordinary tie to the ordinary port numbered after it.
                        for (p = 0; p < PORTS; p = p + 1)
                            if (URGENT_PORTS[p] == selected_urgent[d])
                                after_last[d][p] <= p > winner[d];
                        streak_open[d] <= !(selected_urgent[d] && ordinary_waiting[d]) ||
                                          urgent_run[d] < URGENT_STREAK - 1;
                        last_bank[d] <= grant_addr[d][8:7];
                        last_row[d]  <= grant_addr[d][20:9];
                        if (selected_urgent[d] && ordinary_waiting[d])
                            urgent_run[d] <= urgent_run[d] + 1'b1;
                        else
                            urgent_run[d] <= 0;
                        cmd_write[d]           <= grant_write[d];
                        cmd_column[d*6 +: 6]   <= grant_addr[d][5:0];
                        cmd_bank[d*2 +: 2]     <= grant_addr[d][8:7];
                        cmd_row[d*12 +: 12]    <= grant_addr[d][20:9];
                        cmd_tag[d*3 +: 3]      <= winner[d];
                        copy_port[d]           <= winner[d];
                        copy_slot[d]           <= next_slot[d*2 +: 2];
                        copy_count[d]          <= 0;
                        if (grant_write[d]) begin
                            state[d]   <= STATE_COPY;
                            copying[d] <= granted[d];
                        end else begin
                            state[d]     <= STATE_PUSH;
                            cmd_valid[d] <= 1'b1;
                        end
                    end
                    STATE_PUSH: state[d] <= STATE_WAIT;
                    STATE_WAIT: state[d] <= STATE_IDLE;
                    default: begin
                        // Word k can be read from the write buffer four cycles after
                        // its FIFO read, and the controller reads it for the pins no
                        // earlier than that. The copy must not be slowed down.
                        copy_count[d] <= copy_count[d] + 1'b1;
                        if (copy_count[d] == 1)
                            cmd_valid[d] <= 1'b1;
                        if (copy_count[d] == 7) begin
                            state[d]   <= STATE_IDLE;
                            copying[d] <= 0;
                        end
                    end
                endcase
            end
        end
    end

    always @(posedge clk) begin : write_load
        integer d, p;
        for (d = 0; d < 2; d = d + 1)
            for (p = 0; p < PORTS; p = p + 1)
                if (staged_port[d] == p[2:0])
                    load_data[d*33 +: 33] <= wdata[p*33 +: 33];
    end

    // Read data and write completions back to the ports
    always @(posedge clk or posedge reset) begin : read_return
        integer p;
        if (reset)
            rdata_push <= 0;
        else
            for (p = 0; p < PORTS; p = p + 1)
                rdata_push[p] <= (read_valid[0] && read_tag[2:0] == p[2:0]) ||
                                 (read_valid[1] && read_tag[5:3] == p[2:0]);
    end

    always @(posedge clk) begin : read_data_select
        integer p;
        for (p = 0; p < PORTS; p = p + 1)
            rdata[p*32 +: 32] <= (read_valid[1] && read_tag[5:3] == p[2:0]) ? read_data[63:32]
                                                                           : read_data[31:0];
    end

    // Register the completions, because the ports that count them are spread
    // across the block
    always @(posedge clk or posedge reset) begin : write_completions
        integer p;
        if (reset)
            wdone_count <= 0;
        else
            for (p = 0; p < PORTS; p = p + 1)
                wdone_count[p*2 +: 2] <= {1'b0, write_issued[0] && write_tag[2:0] == p[2:0]} +
                                         {1'b0, write_issued[1] && write_tag[5:3] == p[2:0]};
    end

    // Outstanding requests per port. A read counts as finished one cycle after
    // its last word, which only delays the next read to the other device.
    reg [PORTS-1:0] read_finished [0:1];

    always @(posedge clk or posedge reset) begin : read_finish
        integer d, p;
        if (reset) begin
            read_finished[0] <= 0;
            read_finished[1] <= 0;
        end else begin
            for (d = 0; d < 2; d = d + 1)
                for (p = 0; p < PORTS; p = p + 1)
                    read_finished[d][p] <= read_valid[d] && read_last[d] &&
                                           read_tag[d*3 +: 3] == p[2:0];
        end
    end

    always @* begin : read_counts
        integer d, p;
        for (d = 0; d < 2; d = d + 1)
            for (p = 0; p < PORTS; p = p + 1)
                reads_next[d][p] = reads_out[d][p] + {6'd0, read_granted[d][p]} -
                                   {6'd0, read_finished[d][p]};
    end

    always @(posedge clk or posedge reset) begin : port_outstanding
        integer d, p;
        if (reset) begin
            port_idle <= {PORTS{1'b1}};
            for (p = 0; p < PORTS; p = p + 1) begin
                writes_out[p]   <= 0;
                reads_out[0][p]  <= 0;
                reads_out[1][p]  <= 0;
                reads_none[0][p] <= 1'b1;
                reads_none[1][p] <= 1'b1;
            end
        end else begin
            for (p = 0; p < PORTS; p = p + 1) begin
                for (d = 0; d < 2; d = d + 1) begin
                    reads_out[d][p]  <= reads_next[d][p];
                    reads_none[d][p] <= reads_next[d][p] == 0;
                end
                writes_out[p] <= writes_out[p] +
                    {3'd0, head_pop[p] && head_write[p]} - {2'd0, wdone_count[p*2 +: 2]};
                port_idle[p] <= reads_out[0][p] == 0 && reads_out[1][p] == 0 &&
                                writes_out[p] == 0 && !head_pop[p] &&
                                !read_granted[0][p] && !read_granted[1][p];
            end
        end
    end

    // Counters for efficiency measurements, fed from registered events
    reg [1:0] write_finished [0:PORTS-1];

    always @(posedge clk or posedge reset) begin : port_counters
        integer p;
        if (reset) begin
            port_bursts      <= 0;
            port_busy_cycles <= 0;
            for (p = 0; p < PORTS; p = p + 1)
                write_finished[p] <= 0;
        end else begin
            for (p = 0; p < PORTS; p = p + 1) begin
                write_finished[p] <= wdone_count[p*2 +: 2];
                port_bursts[p*COUNTER_BITS +: COUNTER_BITS] <=
                    port_bursts[p*COUNTER_BITS +: COUNTER_BITS] +
                    {{(COUNTER_BITS-2){1'b0}}, write_finished[p]} +
                    {{(COUNTER_BITS-1){1'b0}}, read_finished[0][p]} +
                    {{(COUNTER_BITS-1){1'b0}}, read_finished[1][p]};
                if (head_valid[p] || !port_idle[p])
                    port_busy_cycles[p*COUNTER_BITS +: COUNTER_BITS] <=
                        port_busy_cycles[p*COUNTER_BITS +: COUNTER_BITS] + 1'b1;
            end
        end
    end

endmodule
