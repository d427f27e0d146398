// Band binning and bin write combining
module ingest_binner #(
    parameter REGION_BLOCKS = 10240,
    parameter QUEUE_LOG2    = 8
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [1:0]   in_kind,
    input  wire [63:0]  in_record,
    input  wire [4:0]   in_channel,
    input  wire [2:0]   in_band_low,
    input  wire [2:0]   in_band_high,
    input  wire         snapshot_present,
    input  wire [127:0] snapshot_data,
    output wire         snapshot_pop,

    output wire         p0_req_valid,
    input  wire         p0_req_ready,
    output wire         p0_req_write,
    output wire [20:0]  p0_req_addr,
    output wire         p0_wdata_valid,
    input  wire         p0_wdata_ready,
    output wire [31:0]  p0_wdata,
    input  wire         p0_wdone,
    input  wire         p0_port_ready,

    output wire         binned_valid,
    input  wire         binned_ready,
    output wire         binned_region,
    output wire [31:0]  binned_seq,
    output reg  [1:0]   binned_regions,
    output reg  [1:0]   held_regions,
    output reg  [63:0]  held_seqs,
    input  wire [8:0]   dir_addr,
    output wire [32:0]  dir_data,
    input  wire [5:0]   shift_addr,
    output reg  [3:0]   shift_data,
    input  wire         region_free_valid,
    input  wire         region_free_region,

    output reg          drop_valid,
    input  wire         drop_ready,
    output reg  [31:0]  drop_seq,
    output reg  [7:0]   drop_reason,

    output reg  [31:0]  count_records,
    output reg  [31:0]  count_bursts,
    output reg  [15:0]  count_binned,
    output reg  [15:0]  count_dropped
);

    localparam KIND_SAMPLE   = 2'd0;
    localparam KIND_START    = 2'd1;
    localparam KIND_COMPLETE = 2'd2;

    localparam FREE     = 2'd0;
    localparam FILLING  = 2'd1;
    localparam BINNED   = 2'd2;
    localparam GRIDDING = 2'd3;

    localparam REASON_INCOMPLETE = 8'd1;
    localparam REASON_SYS_RESET  = 8'd4;
    localparam REASON_OVERRUN    = 8'd5;
    localparam REASON_EXHAUSTED  = 8'd6;
    localparam REASON_CORE_RESET = 8'd8;

    localparam [14:0] REGION1_BASE = REGION_BLOCKS;

    // Dump and region state
    reg [1:0]  region_state [0:1];
    reg [31:0] region_seq   [0:1];
    (* ram_style = "logic" *)
    reg [15:0] region_mark  [0:1];
    reg [1:0]  region_lost;
    wire       lost_binned0;
    wire       lost_binned1;
    reg [127:0] region_shift [0:1];
    reg        older;

    reg        dump_active;
    reg        dump_dropped;
    reg [31:0] dump_seq;
    reg        fill_region;
    reg [14:0] free_pointer;
    reg [14:0] blocks_left;
    reg        region_full;

    reg        sweep_active;
    reg        sweep_flush;
    reg        sweep_tail;
    reg [7:0]  sweep_index;
    reg        state_dirty;
    reg [3:0]  epoch;
    reg [3:0]  epochs_left;
    reg        exhausted_pending;

    reg [15:0] enqueue_count;
    reg [15:0] done_count;

    wire dump_live = dump_active & ~dump_dropped;
    wire event_free = ~drop_valid | drop_ready;

    // Stage R waits on the block RAM read, stage B decides and writes
    reg        r_valid;
    reg        r_flush;
    reg [7:0]  r_bin;
    reg [63:0] r_record;
    reg        b_valid;
    reg        b_flush;
    reg [7:0]  b_bin;
    reg [63:0] b_record;
    reg [55:0] b_state;
    reg        b_touched;
    reg        b_block_full;
    reg        b_allocate;
    reg        b_emits;
    reg        b_partial;
    reg [63:0] b_slot [0:2];

    wire [61:0] state_q;
    wire [63:0] slot_q [0:2];

    wire        queue_full;
    wire        b_stall;
    wire        port_lost;
    wire        exhaust_now;

    // Issue flush sweeps and record updates
    reg second_pending;

    wire       record_head   = in_valid & (in_kind == KIND_SAMPLE);
    wire       record_split  = (in_band_high != in_band_low);
    wire [7:0] record_bin    = {in_channel, second_pending ? in_band_high : in_band_low};
    wire       sweep_issue   = sweep_active & ~b_stall;
    wire       record_issue  = ~sweep_active & record_head & dump_live & ~b_stall &
                               ~region_lost[fill_region] & ~lost_binned0 & ~lost_binned1 &
                               ~(r_valid & (r_bin == record_bin)) & ~(b_valid & (b_bin == record_bin));
    wire       record_discard = ~sweep_active & record_head & ~dump_live;
    wire       record_done   = record_issue & (second_pending | ~record_split);
    wire       issue         = sweep_issue | record_issue;
    wire [7:0] issue_bin     = sweep_active ? sweep_index : record_bin;

    // Hold tokens until every update before them has finished
    wire pipeline_idle = ~r_valid & ~b_valid & ~sweep_active & ~sweep_tail & ~issue;
    wire pipeline_empty = ~r_valid & ~b_valid;
    wire token_head    = in_valid & (in_kind != KIND_SAMPLE);
    wire token_ready;
    reg  token_take;

    assign in_ready = record_done | record_discard | token_take;

    // Per-bin working state and combining slots
    wire        b_commit;
    wire        record_commit;
    wire        state_write;
    wire [61:0] state_write_data;
    wire [2:0]  slot_write;

    // Read in every cycle except while stage R holds a bin for a stalled stage B,
    // to keep the bin compare of the issue off the block RAM enables. A read
    // that is not issued may meet the write of stage B and is never used.
    wire bin_read = ~(r_valid & b_stall);

    ingest_ram #(.WIDTH(62), .DEPTH_LOG2(8), .CHECK(0)) u_state (
        .clk(clk),
        .write_enable(state_write), .write_address(b_bin), .write_data(state_write_data),
        .read_enable(bin_read), .read_address(issue_bin), .read_data(state_q));

    genvar s;
    generate
        for (s = 0; s < 3; s = s + 1) begin : combining
            ingest_ram #(.WIDTH(64), .DEPTH_LOG2(8), .CHECK(0)) u_slot (
                .clk(clk),
                .write_enable(slot_write[s]), .write_address(b_bin), .write_data(b_record),
                .read_enable(bin_read), .read_address(issue_bin), .read_data(slot_q[s]));
        end
    endgenerate

`ifndef SYNTHESIS
    // Check that an issued read never meets the write of stage B
    always @(posedge clk) begin
        if (issue && state_write && issue_bin == b_bin)
            $display("ingest_ram: read-write collision at %m, bin %0d, time %0t", issue_bin, $time);
    end
`endif

    // Directory, one half per region, written by the flush sweep only
    wire        directory_write;
    wire [32:0] directory_write_data;

    // The scheduler can leave dir_addr on the region being swept. Such a read
    // may return anything, and it is never used.
    ingest_ram #(.WIDTH(33), .DEPTH_LOG2(9), .CHECK(0)) u_directory (
        .clk(clk),
        .write_enable(directory_write), .write_address({fill_region, b_bin}),
        .write_data(directory_write_data),
        .read_enable(1'b1), .read_address(dir_addr), .read_data(dir_data));

    always @(posedge clk)
        shift_data <= region_shift[shift_addr[5]][4 * shift_addr[4:0] +: 4];

    // Update one bin
    wire [14:0] head          = b_state[14:0];
    wire [14:0] current_block = b_state[29:15];
    wire [7:0]  block_records = b_state[37:30];
    wire [17:0] record_count  = b_state[55:38];

    // Registered liveness of the fill region. It lags the dump flags and the
    // lost flags by a cycle, so an exhausted region and a port reset also stop
    // the record behind them through their own flags of the cycle before.
    reg fill_live;
    reg exhaust_last;
    reg port_lost_last;

    wire        block_full   = b_block_full;
    wire        allocate     = b_allocate;
    wire        exhausted    = allocate & region_full;
    wire [7:0]  slot_records = allocate ? 8'd0 : block_records;
    // Updates for a region whose port was reset are dropped, so they never wait on the port
    wire        b_lost       = region_lost[fill_region];
    wire        record_live  = b_valid & ~b_flush & fill_live & ~exhaust_last & ~port_lost_last;
    wire        record_write = record_live & ~exhausted;

    wire        flush_emit   = b_valid & b_flush & sweep_flush & ~b_lost & b_partial;
    wire        emit         = flush_emit | (record_write & b_emits);
    wire        port_busy    = queue_full | ~p0_port_ready;

    assign b_stall  = emit & port_busy;
    assign b_commit = b_valid & ~b_stall;

    // Sweeps leave every bin empty for the next dump
    assign record_commit    = record_write & ~(b_emits & port_busy);
    assign state_write      = record_commit | (b_commit & b_flush);
    assign state_write_data = b_flush ? 62'd0 :
                              {epoch, ~allocate & (block_records == 8'd254), 1'b1,
                               (b_touched ? record_count : 18'd0) + 18'd1,
                               slot_records + 8'd1,
                               allocate ? free_pointer : current_block,
                               b_touched ? head : free_pointer};
    assign slot_write[0] = record_commit & (slot_records[1:0] == 2'd0);
    assign slot_write[1] = record_commit & (slot_records[1:0] == 2'd1);
    assign slot_write[2] = record_commit & (slot_records[1:0] == 2'd2);

    assign directory_write      = b_commit & b_flush & sweep_flush;
    assign directory_write_data = b_touched ? {record_count, head} : 33'd0;

    // Assemble the burst: combined records, zero padding, and the link in words 510 and 511
    wire [2:0]  burst_records = flush_emit ? {1'b0, block_records[1:0]} : block_full ? 3'd3 : 3'd4;
    wire [5:0]  burst_index   = block_records[7:2];
    wire [14:0] link          = flush_emit ? 15'd0 : free_pointer;
    wire [63:0] burst_slot3   = (burst_records == 3'd4) ? b_record :
                                (burst_index == 6'd63) ? {49'd0, link} : 64'd0;
    wire [255:0] burst_words  = {burst_slot3,
                                 (burst_records > 3'd2) ? b_slot[2] : 64'd0,
                                 (burst_records > 3'd1) ? b_slot[1] : 64'd0,
                                 (burst_records > 3'd0) ? b_slot[0] : 64'd0};
    wire [20:0] burst_address = {current_block, burst_index};
    wire        push          = b_commit & emit;

    // Keep the halves of the epoch compare and the burst flags as LUTs of their own,
    // so that each stage B flag takes two LUT levels after the block RAM. Left to
    // itself, the mapper chains the compare into three.
    (* keep *) wire tag_low   = (state_q[59:58] == epoch[1:0]);
    (* keep *) wire tag_high  = (state_q[61:60] == epoch[3:2]);
    (* keep *) wire emits_if  = state_q[57] | (state_q[31:30] == 2'd3);
    (* keep *) wire partial_if = (state_q[31:30] != 2'd0);
    wire state_touched = state_q[56] & tag_low & tag_high;

    // Give each flag its own LUT after the compare. The mapper otherwise shares the
    // three-input AND of the touched flag and puts a third level in front of all of them.
    (* keep *) wire block_full_next = state_q[56] & tag_low & tag_high & state_q[57];
    (* keep *) wire allocate_next   = ~(state_q[56] & tag_low & tag_high) | state_q[57];
    (* keep *) wire emits_next      = state_q[56] & tag_low & tag_high & emits_if;
    (* keep *) wire partial_next    = state_q[56] & tag_low & tag_high & partial_if;

    always @(posedge clk) begin
        if (rst) begin
            r_valid        <= 1'b0;
            b_valid        <= 1'b0;
            second_pending <= 1'b0;
            fill_live      <= 1'b0;
            exhaust_last   <= 1'b0;
            port_lost_last <= 1'b0;
        end else begin
            fill_live      <= dump_live & ~region_lost[fill_region];
            exhaust_last   <= exhaust_now;
            port_lost_last <= port_lost;
            if (~b_stall) begin
                r_valid <= issue;
                b_valid <= r_valid;
            end
            if (record_discard | record_done)
                second_pending <= 1'b0;
            else if (record_issue)
                second_pending <= 1'b1;
        end

        if (issue) begin
            r_flush  <= sweep_active;
            r_bin    <= issue_bin;
            r_record <= in_record;
        end
        // A bin written under an older epoch reads as untouched, which is how an
        // aborted dump's bins are emptied without a sweep. The state keeps its own
        // block-full bit, so the block RAM output reaches these flags through two LUTs.
        if (~b_stall & r_valid) begin
            b_flush   <= r_flush;
            b_bin     <= r_bin;
            b_record  <= r_record;
            b_state       <= state_q[55:0];
            b_touched     <= state_touched;
            b_block_full  <= block_full_next;
            b_allocate    <= allocate_next;
            b_emits       <= emits_next;
            b_partial     <= partial_next;
            b_slot[0] <= slot_q[0];
            b_slot[1] <= slot_q[1];
            b_slot[2] <= slot_q[2];
        end
    end

    // Burst queue in block RAM
    // The full flag is registered from the pointers of the cycle before, so it
    // asserts one entry early and the bin stall never waits on the pointer compare.
    reg  [QUEUE_LOG2:0]   queue_write;
    reg  [QUEUE_LOG2:0]   queue_read;
    reg                   queue_full_flag;
    reg                   head_valid;
    wire [276:0]          head_burst;
    wire [QUEUE_LOG2:0]   queue_used  = queue_write - queue_read;
    wire                  queue_empty = (queue_write == queue_read);
    wire                  burst_load;
    wire                  head_fetch  = ~queue_empty & (~head_valid | burst_load);

    assign queue_full = queue_full_flag;

    // A fetch never reads the entry being written, because a push needs a
    // queue that is not full and a fetch one that is not empty.
    ingest_ram #(.WIDTH(277), .DEPTH_LOG2(QUEUE_LOG2)) u_queue (
        .clk(clk),
        .write_enable(push), .write_address(queue_write[QUEUE_LOG2-1:0]),
        .write_data({burst_address, burst_words}),
        .read_enable(head_fetch), .read_address(queue_read[QUEUE_LOG2-1:0]), .read_data(head_burst));

    // Writer: request and data are sent independently from the burst at the head.
    // The next burst loads only once the last one has left, which costs a cycle
    // a burst and keeps the port handshakes off the 256 shift register enables.
    reg         burst_loaded;
    reg         burst_requested;
    reg         burst_sending;
    reg [3:0]   burst_words_left;
    reg [20:0]  burst_out_address;
    reg [255:0] burst_out_words;
    reg         port_ready_last;

    assign port_lost = port_ready_last & ~p0_port_ready;
    wire request_accept = p0_req_valid & p0_req_ready;
    wire word_accept    = p0_wdata_valid & p0_wdata_ready;
    wire last_word      = (burst_words_left == 4'd1) & word_accept;
    wire burst_finished = burst_loaded & (burst_requested | request_accept) & (~burst_sending | last_word);
    assign burst_load   = head_valid & ~burst_loaded;

    assign p0_req_valid   = burst_loaded & ~burst_requested & p0_port_ready;
    assign p0_req_write   = 1'b1;
    assign p0_req_addr    = burst_out_address;
    assign p0_wdata_valid = burst_sending & p0_port_ready;
    assign p0_wdata       = burst_out_words[31:0];

    always @(posedge clk) begin
        if (burst_load) begin
            burst_out_address <= head_burst[276:256];
            burst_out_words   <= head_burst[255:0];
        end else if (word_accept) begin
            burst_out_words <= {32'd0, burst_out_words[255:32]};
        end

        if (rst) begin
            port_ready_last  <= 1'b0;
            queue_write      <= 0;
            queue_read       <= 0;
            queue_full_flag  <= 1'b0;
            head_valid       <= 1'b0;
            burst_loaded     <= 1'b0;
            burst_requested  <= 1'b0;
            burst_sending    <= 1'b0;
            burst_words_left <= 4'd0;
            enqueue_count    <= 16'd0;
            done_count       <= 16'd0;
            count_bursts     <= 32'd0;
        end else begin
            port_ready_last <= p0_port_ready;
            queue_full_flag <= queue_used[QUEUE_LOG2] | (&queue_used[QUEUE_LOG2-1:0]);
            if (request_accept)
                count_bursts <= count_bursts + 1'b1;

            // A port reset discards every burst it had accepted, so nothing more
            // will complete and the queue is dropped with the dumps it belongs to.
            if (port_lost) begin
                queue_read      <= queue_write;
                head_valid      <= 1'b0;
                burst_loaded    <= 1'b0;
                burst_requested <= 1'b0;
                burst_sending   <= 1'b0;
                done_count      <= enqueue_count;
            end else begin
                if (push) begin
                    queue_write   <= queue_write + 1'b1;
                    enqueue_count <= enqueue_count + 1'b1;
                end
                if (p0_wdone & p0_port_ready)
                    done_count <= done_count + 1'b1;

                if (head_fetch) begin
                    queue_read <= queue_read + 1'b1;
                    head_valid <= 1'b1;
                end else if (burst_load) begin
                    head_valid <= 1'b0;
                end

                if (burst_load) begin
                    burst_loaded     <= 1'b1;
                    burst_requested  <= 1'b0;
                    burst_sending    <= 1'b1;
                    burst_words_left <= 4'd8;
                end else begin
                    if (burst_finished)
                        burst_loaded <= 1'b0;
                    if (request_accept)
                        burst_requested <= 1'b1;
                    if (last_word)
                        burst_sending <= 1'b0;
                    if (word_accept)
                        burst_words_left <= burst_words_left - 1'b1;
                end
            end
        end
    end

    // Hand the oldest binned region over once its last burst has completed.
    // The offer is registered, so it is withdrawn in the cycle after it is taken.
    // Completions are compared a cycle late, so a mark just written is not trusted
    // until that comparison has seen it.
    wire [15:0] pending0 = region_mark[0] - done_count;
    wire [15:0] pending1 = region_mark[1] - done_count;
    reg  [1:0]  caught_up;
    reg  [1:0]  mark_fresh;

    // Hold a region caught up until it leaves BINNED. The next dump's completions
    // move the 16-bit difference on, and would turn it positive again after 2^15.
    always @(posedge clk) begin
        caught_up[0] <= (region_state[0] == BINNED) &
                        ((caught_up[0] & ~mark_fresh[0]) | pending0[15] | (pending0 == 16'd0));
        caught_up[1] <= (region_state[1] == BINNED) &
                        ((caught_up[1] & ~mark_fresh[1]) | pending1[15] | (pending1 == 16'd0));
    end

    wire        candidate = (region_state[older] == BINNED) ? older : ~older;
    wire        offer = (region_state[candidate] == BINNED) & ~region_lost[candidate] &
                        caught_up[candidate] & ~mark_fresh[candidate];
    reg         offer_valid;
    reg         offer_region;
    reg [31:0]  offer_seq;

    always @(posedge clk) begin
        if (rst)
            offer_valid <= 1'b0;
        else
            offer_valid <= offer & ~(offer_valid & binned_ready) & ~region_free_valid;
        offer_region <= candidate;
        offer_seq    <= region_seq[candidate];
    end

    // Report each region that holds a binned dump, offered or not, and every dump that
    // a region holds at all. These follow the region states a cycle late, so they need
    // no reset of their own.
    always @(posedge clk) begin
        binned_regions <= {(region_state[1] == BINNED) & ~region_lost[1],
                           (region_state[0] == BINNED) & ~region_lost[0]};
        held_regions   <= {region_state[1] != FREE, region_state[0] != FREE};
        held_seqs      <= {region_seq[1], region_seq[0]};
    end

    assign binned_valid  = offer_valid;
    assign binned_region = offer_region;
    assign binned_seq    = offer_seq;

    // Pick a free region for a new dump, counting one the scheduler frees now
    wire becoming_free0 = (region_state[0] == FREE) |
                          (region_free_valid & ~region_free_region & (region_state[0] != FILLING));
    wire becoming_free1 = (region_state[1] == FREE) |
                          (region_free_valid & region_free_region & (region_state[1] != FILLING));
    wire free_found  = becoming_free0 | becoming_free1;
    wire free_region = ~becoming_free0;

    wire [31:0] token_seq    = in_record[31:0];
    wire [7:0]  token_reason = in_record[39:32];
    assign lost_binned0 = (region_state[0] == BINNED) & region_lost[0];
    assign lost_binned1 = (region_state[1] == BINNED) & region_lost[1];

    // A token is looked at in its second cycle at the head, against a registered compare
    reg head_waiting;
    reg seq_match;

    always @(posedge clk) begin
        head_waiting <= ~rst & in_valid & ~in_ready;
        seq_match    <= (in_record[31:0] == dump_seq);
    end

    // Take no dump start while the port is down. A finished dump that still waits
    // for completions does not hold the start, because its mark lies ahead of
    // every burst of the next dump and completions return in order.
    assign token_ready = token_head & head_waiting & pipeline_idle &
                         ((in_kind != KIND_START) | (snapshot_present & p0_port_ready));

    // Decide in one cycle and act in the next. Nothing else can change the
    // state that a decision reads in between, because decisions wait for an
    // empty bin pipeline and the head entry stays until the action takes it.
    localparam ACT_LOST_FILL   = 4'd1;
    localparam ACT_SWEEP_LOST  = 4'd2;
    localparam ACT_SWEEP_DONE  = 4'd3;
    localparam ACT_LOST_BINNED = 4'd4;
    localparam ACT_CLEAR       = 4'd5;
    localparam ACT_DROP_OLD    = 4'd6;
    localparam ACT_START       = 4'd7;
    localparam ACT_OVERRUN     = 4'd8;
    localparam ACT_COMPLETE    = 4'd9;
    localparam ACT_INCOMPLETE  = 4'd10;
    localparam ACT_ORPHAN      = 4'd11;
    localparam ACT_QUIET       = 4'd12;
    localparam ACT_ABORT       = 4'd13;
    localparam ACT_EXHAUSTED   = 4'd14;

    reg       action_valid;
    reg [3:0] action;
    reg       action_region;
    reg [7:0] action_reason;
    reg [3:0] next_action;
    reg       next_region;
    reg [7:0] next_reason;

    always @(*) begin
        next_action = 4'd0;
        next_region = 1'b0;
        next_reason = token_reason;
        if (exhausted_pending) begin
            next_action = ACT_EXHAUSTED;
        end else if (region_lost[fill_region] & dump_live) begin
            next_action = ACT_LOST_FILL;
        end else if (sweep_tail & ~sweep_active) begin
            next_action = (sweep_flush & region_lost[fill_region]) ? ACT_SWEEP_LOST : ACT_SWEEP_DONE;
        end else if ((lost_binned0 | lost_binned1) & ~offer_valid) begin
            next_action = ACT_LOST_BINNED;
            next_region = ~lost_binned0;
        end else if (token_ready) begin
            case (in_kind)
                KIND_START: begin
                    if (state_dirty & ~dump_live & (epochs_left == 4'd0))
                        next_action = ACT_CLEAR;
                    else if (dump_live)
                        next_action = ACT_DROP_OLD;
                    else if (free_found)
                        next_action = ACT_START;
                    else
                        next_action = ACT_OVERRUN;
                    next_region = free_region;
                end
                KIND_COMPLETE: begin
                    next_reason = REASON_CORE_RESET;
                    if (dump_live & seq_match)
                        next_action = ACT_COMPLETE;
                    else if (dump_live)
                        next_action = ACT_INCOMPLETE;
                    else if (~dump_active)
                        next_action = ACT_ORPHAN;
                    else
                        next_action = ACT_QUIET;
                end
                default: begin
                    if (dump_live)
                        next_action = ACT_ABORT;
                    else if (~dump_active)
                        next_action = ACT_ORPHAN;
                    else
                        next_action = ACT_QUIET;
                end
            endcase
        end
    end

    wire decide = ~action_valid & pipeline_empty & ~issue & event_free & ~port_lost;

    always @(posedge clk) begin
        if (rst)
            action_valid <= 1'b0;
        else
            action_valid <= decide & (next_action != 4'd0);
        action        <= next_action;
        action_region <= next_region;
        action_reason <= next_reason;
    end

    // Tokens leave the queue when their action is carried out
    always @(*) begin
        token_take = 1'b0;
        if (action_valid) begin
            case (action)
                ACT_START, ACT_OVERRUN, ACT_COMPLETE, ACT_INCOMPLETE,
                ACT_ORPHAN, ACT_QUIET, ACT_ABORT: token_take = 1'b1;
                default: token_take = 1'b0;
            endcase
        end
    end

    assign snapshot_pop = action_valid & ((action == ACT_START) | (action == ACT_OVERRUN));

    // Find the drop event of the action
    reg        raise;
    reg [31:0] raise_seq;
    reg [7:0]  raise_reason;

    always @(*) begin
        raise        = action_valid;
        raise_seq    = dump_seq;
        raise_reason = action_reason;
        case (action)
            ACT_EXHAUSTED:   raise_reason = REASON_EXHAUSTED;
            ACT_LOST_FILL:   raise_reason = REASON_SYS_RESET;
            ACT_SWEEP_LOST: begin
                raise_seq    = region_seq[fill_region];
                raise_reason = REASON_SYS_RESET;
            end
            ACT_LOST_BINNED: begin
                raise_seq    = region_seq[action_region];
                raise_reason = REASON_SYS_RESET;
            end
            ACT_DROP_OLD, ACT_INCOMPLETE: raise_reason = REASON_INCOMPLETE;
            ACT_OVERRUN: begin
                raise_seq    = token_seq;
                raise_reason = REASON_OVERRUN;
            end
            ACT_ORPHAN:      raise_seq = token_seq;
            ACT_ABORT:       raise_reason = action_reason;
            default:         raise = 1'b0;
        endcase
    end

    // Load dump and region data
    // These registers have no reset and are written outside the reset branch, so
    // the core reset never reaches their enables. Nothing reads them while the
    // region or event they belong to is idle.
    always @(posedge clk) begin
        if (action_valid & ((action == ACT_START) | (action == ACT_OVERRUN)))
            dump_seq <= token_seq;
        if (action_valid & (action == ACT_START)) begin
            region_seq[action_region]   <= token_seq;
            region_shift[action_region] <= snapshot_data;
        end
        if (action_valid & (action == ACT_SWEEP_DONE) & sweep_flush)
            region_mark[fill_region] <= enqueue_count;
        if (raise) begin
            drop_seq    <= raise_seq;
            drop_reason <= raise_reason;
        end
    end

    // Move the regions through their states
    // Each region has its own register with the reset ahead of every write, so the
    // reset reaches it through one LUT at most. Written as an indexed array, the
    // state took the reset through six LUT levels of write decode.
    assign    exhaust_now   = b_commit & record_live & exhausted;
    wire      action_target = ((action == ACT_LOST_BINNED) | (action == ACT_START)) ? action_region : fill_region;
    reg       action_moves;
    reg [1:0] action_state;

    always @(*) begin
        action_moves = action_valid;
        action_state = FREE;
        case (action)
            ACT_LOST_FILL, ACT_SWEEP_LOST, ACT_LOST_BINNED, ACT_DROP_OLD, ACT_INCOMPLETE, ACT_ABORT:
                action_state = FREE;
            ACT_SWEEP_DONE: begin
                action_moves = action_valid & sweep_flush;
                action_state = BINNED;
            end
            ACT_START:
                action_state = FILLING;
            default:
                action_moves = 1'b0;
        endcase
    end

    genvar r;
    generate
        for (r = 0; r < 2; r = r + 1) begin : regions
            localparam [0:0] REGION = r;

            always @(posedge clk) begin
                if (rst)
                    region_state[r] <= FREE;
                else if (region_free_valid & (region_free_region == REGION) & (region_state[r] != FILLING))
                    region_state[r] <= FREE;
                else if (binned_valid & binned_ready & (offer_region == REGION))
                    region_state[r] <= GRIDDING;
                else if (action_moves & (action_target == REGION))
                    region_state[r] <= action_state;
                else if (exhaust_now & (fill_region == REGION))
                    region_state[r] <= FREE;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            region_lost     <= 2'b00;
            mark_fresh      <= 2'b00;
            older           <= 1'b0;
            dump_active     <= 1'b0;
            dump_dropped    <= 1'b0;
            fill_region     <= 1'b0;
            free_pointer    <= 15'd0;
            blocks_left     <= 15'd0;
            region_full     <= 1'b1;
            sweep_active    <= 1'b0;
            sweep_flush     <= 1'b0;
            sweep_tail      <= 1'b0;
            sweep_index     <= 8'd0;
            state_dirty     <= 1'b1;
            epoch           <= 4'd0;
            epochs_left     <= 4'd0;
            exhausted_pending <= 1'b0;
            drop_valid      <= 1'b0;
            count_records   <= 32'd0;
            count_binned    <= 16'd0;
            count_dropped   <= 16'd0;
        end else begin
            if (drop_valid & drop_ready)
                drop_valid <= 1'b0;
            mark_fresh <= 2'b00;

            // Bin update
            if (record_commit) begin
                state_dirty   <= 1'b1;
                count_records <= count_records + 1'b1;
                if (allocate) begin
                    free_pointer <= free_pointer + 1'b1;
                    blocks_left  <= blocks_left - 1'b1;
                    region_full  <= (blocks_left == 15'd1);
                end
            end
            // Report an exhausted region from the control, so the update never waits on the event
            if (exhaust_now) begin
                dump_dropped      <= 1'b1;
                exhausted_pending <= 1'b1;
            end

            // Sweep over every bin
            if (sweep_issue) begin
                sweep_index <= sweep_index + 1'b1;
                if (sweep_index == 8'd255) begin
                    sweep_active <= 1'b0;
                    sweep_tail   <= 1'b1;
                end
            end

            // Carry out the decided action
            if (action_valid) begin
                case (action)
                    ACT_EXHAUSTED: begin
                        exhausted_pending <= 1'b0;
                    end
                    ACT_LOST_FILL: begin
                        dump_dropped <= 1'b1;
                        region_lost[fill_region]  <= 1'b0;
                    end
                    ACT_SWEEP_LOST: begin
                        sweep_tail <= 1'b0;
                        region_lost[fill_region]  <= 1'b0;
                    end
                    ACT_SWEEP_DONE: begin
                        sweep_tail <= 1'b0;
                        if (sweep_flush) begin
                            mark_fresh[fill_region]   <= 1'b1;
                            older <= fill_region ^ (region_state[~fill_region] == BINNED);
                        end
                    end
                    ACT_LOST_BINNED: begin
                        region_lost[action_region]  <= 1'b0;
                    end
                    ACT_CLEAR: begin
                        sweep_active <= 1'b1;
                        sweep_flush  <= 1'b0;
                        sweep_index  <= 8'd0;
                        state_dirty  <= 1'b0;
                        epochs_left  <= 4'd15;
                    end
                    ACT_START: begin
                        // Leave the bins of a dropped dump behind in their old epoch
                        if (state_dirty) begin
                            epoch       <= epoch + 1'b1;
                            epochs_left <= epochs_left - 1'b1;
                            state_dirty <= 1'b0;
                        end
                        dump_active  <= 1'b1;
                        dump_dropped <= 1'b0;
                        fill_region  <= action_region;
                        region_lost[action_region]  <= 1'b0;
                        free_pointer <= action_region ? REGION1_BASE : 15'd0;
                        blocks_left  <= REGION_BLOCKS[14:0];
                        region_full  <= 1'b0;
                    end
                    ACT_OVERRUN: begin
                        dump_active  <= 1'b1;
                        dump_dropped <= 1'b1;
                    end
                    ACT_COMPLETE: begin
                        dump_active  <= 1'b0;
                        sweep_active <= 1'b1;
                        sweep_flush  <= 1'b1;
                        sweep_index  <= 8'd0;
                        state_dirty  <= 1'b0;
                        epochs_left  <= 4'd15;
                    end
                    default: begin
                        dump_active <= 1'b0;
                    end
                endcase
            end

            if (raise) begin
                drop_valid    <= 1'b1;
                count_dropped <= count_dropped + 1'b1;
            end

            // A port reset loses every burst of the regions being filled or waiting
            if (port_lost) begin
                region_lost[0] <= (region_state[0] == FILLING) | (region_state[0] == BINNED);
                region_lost[1] <= (region_state[1] == FILLING) | (region_state[1] == BINNED);
            end

            // Hand-off and release by the scheduler
            if (binned_valid & binned_ready)
                count_binned <= count_binned + 1'b1;
            if (region_free_valid & (region_state[region_free_region] != FILLING))
                region_lost[region_free_region] <= 1'b0;
        end
    end

endmodule
