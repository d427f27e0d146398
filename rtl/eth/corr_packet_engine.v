// Correlator packet engine
module corr_packet_engine (
    input  wire        clk,
    input  wire        rst,

    input  wire        frame_valid,
    output wire        frame_ready,
    input  wire [7:0]  frame_data,
    input  wire        frame_last,
    input  wire [10:0] frame_length,
    input  wire        frame_up,

    input  wire        run,
    input  wire        link_up,
    input  wire [8:0]  antenna_count,
    input  wire        calibration_bank,
    output wire        configured,
    input  wire        drop_room,

    output wire        smp_valid,
    input  wire        smp_ready,
    output wire [1:0]  smp_kind,
    output wire [87:0] smp_data,

    output reg         count_packet,
    output reg         count_duplicate,
    output reg         count_dropped,
    output reg         dump_start,
    output reg         dump_counted,
    output reg         dump_complete,
    output reg         dump_dropped,
    output reg         status_overflow,
    output reg  [7:0]  dump_drop_reason,
    output reg  [31:0] dump_seq,
    output reg  [63:0] dump_timestamp
);

    localparam KIND_SAMPLE   = 2'd0;
    localparam KIND_START    = 2'd1;
    localparam KIND_COMPLETE = 2'd2;
    localparam KIND_ABORT    = 2'd3;

    localparam REASON_INCOMPLETE = 8'd1;
    localparam REASON_LINK       = 8'd2;
    localparam REASON_ANTENNAS   = 8'd3;
    localparam REASON_SYS_RESET  = 8'd4;

    localparam S_HEADER   = 5'd0;
    localparam S_DECIDE   = 5'd1;
    localparam S_LOOKUP   = 5'd2;
    localparam S_JUDGE    = 5'd3;
    localparam S_ABORT    = 5'd4;
    localparam S_START    = 5'd5;
    localparam S_LOCATE   = 5'd6;
    localparam S_PAYLOAD  = 5'd7;
    localparam S_SKIP     = 5'd8;
    localparam S_FINISH   = 5'd9;
    localparam S_COMPLETE = 5'd10;
    localparam S_LOST     = 5'd11;
    localparam S_READ     = 5'd12;
    localparam S_HOLD     = 5'd13;
    localparam S_BAD      = 5'd14;
    localparam S_RECOVER  = 5'd15;
    localparam S_PICK     = 5'd16;

    (* fsm_encoding = "one-hot" *)
    reg [4:0] state;

    // Output register and slice
    // The slice keeps the ingest's ready off the engine's clock enables.
    reg         emit_valid;
    reg  [1:0]  emit_kind;
    reg  [87:0] emit_data;
    wire        emit_ready;
    wire        out_free = ~emit_valid | emit_ready;

    skid_buffer #(.WIDTH(90)) u_slice (
        .clk(clk), .rst(rst), .flush(1'b0),
        .in_valid(emit_valid), .in_ready(emit_ready), .in_data({emit_kind, emit_data}),
        .out_valid(smp_valid), .out_ready(smp_ready), .out_data({smp_kind, smp_data}));

    // Configuration from ANTENNA_COUNT: row starts, baselines, packets
    localparam C_IDLE   = 2'd0;
    localparam C_ROWS   = 2'd1;
    localparam C_DIVIDE = 2'd2;
    localparam C_FINISH = 2'd3;

    reg  [1:0]  setup_state;
    reg  [8:0]  setup_count;
    reg  [8:0]  setup_row;
    reg  [15:0] setup_start;
    reg  [15:0] divide_bits;
    reg  [12:0] quotient;
    reg  [2:0]  remainder;
    reg  [3:0]  divide_count;
    reg  [8:0]  setup_step;
    reg         setup_step_last;
    reg  [8:0]  active_count;
    reg  [12:0] packet_total;
    reg  [12:0] packet_last_index;
    reg  [2:0]  last_packet_size;
    reg         setup_done;

    wire [8:0]  row_address;
    wire [15:0] row_value_held;

    assign configured = setup_done;

    eth_ram #(.WIDTH(16), .ADDRESS_WIDTH(9)) u_row_table (
        .write_clk(clk), .write_enable(setup_state == C_ROWS), .write_address(setup_row),
        .write_data(setup_start), .read_clk(clk), .read_enable(1'b1), .read_address(row_address),
        .output_enable(1'b1), .read_data(row_value_held));

    // Build the table again whenever ANTENNA_COUNT changes
    // The count is copied and judged in registers first, because it comes
    // from the bridge at the far side of the Ethernet logic.
    reg  [8:0]  antennas;
    reg         antennas_changed;
    reg         antennas_valid;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            antennas         <= 9'd0;
            antennas_changed <= 1'b0;
            antennas_valid   <= 1'b0;
            setup_state      <= C_IDLE;
            setup_count      <= 9'd0;
            setup_row        <= 9'd0;
            setup_start      <= 16'd0;
            divide_bits      <= 16'd0;
            quotient         <= 13'd0;
            remainder        <= 3'd0;
            divide_count     <= 4'd0;
            setup_step       <= 9'd0;
            setup_step_last  <= 1'b0;
            active_count     <= 9'd0;
            packet_total     <= 13'd0;
            packet_last_index <= 13'd0;
            last_packet_size <= 3'd0;
            setup_done       <= 1'b0;
        end else begin
            antennas         <= antenna_count;
            antennas_changed <= (antennas != setup_count);
            antennas_valid   <= (antennas >= 9'd2) & (antennas <= 9'd264);

            case (setup_state)
                C_IDLE: begin
                    if (antennas_changed) begin
                        setup_done  <= 1'b0;
                        setup_count <= antennas;
                        setup_row   <= 9'd0;
                        setup_start <= 16'd0;
                        setup_step  <= antennas - 9'd1;
                        setup_step_last <= (antennas == 9'd2);
                        if (antennas_valid)
                            setup_state <= C_ROWS;
                    end
                end

                // Row p starts at the sum of the lengths N-1, N-2, ... of the rows before it
                // The last row is flagged as setup_step is loaded, a cycle ahead.
                C_ROWS: begin
                    setup_start <= setup_start + {7'd0, setup_step};
                    setup_step  <= setup_step - 1'b1;
                    setup_step_last <= (setup_step == 9'd2);
                    setup_row   <= setup_row + 1'b1;
                    if (setup_step_last) begin
                        setup_state  <= C_DIVIDE;
                        divide_bits  <= setup_start + 16'd1;
                        quotient     <= 13'd0;
                        remainder    <= 3'd0;
                        divide_count <= 4'd15;
                    end
                end

                // Divide the baseline count by five, one quotient bit a cycle
                C_DIVIDE: begin
                    divide_bits  <= {divide_bits[14:0], 1'b0};
                    divide_count <= divide_count - 1'b1;
                    if ({remainder, divide_bits[15]} >= 4'd5) begin
                        remainder <= {remainder[1:0], divide_bits[15]} - 3'd5;
                        quotient  <= {quotient[11:0], 1'b1};
                    end else begin
                        remainder <= {remainder[1:0], divide_bits[15]};
                        quotient  <= {quotient[11:0], 1'b0};
                    end
                    if (divide_count == 4'd0)
                        setup_state <= C_FINISH;
                end

                default: begin
                    packet_total     <= quotient + {12'd0, remainder != 3'd0};
                    packet_last_index <= quotient - {12'd0, remainder == 3'd0};
                    last_packet_size <= (remainder == 3'd0) ? 3'd5 : remainder;
                    active_count     <= setup_count;
                    setup_state      <= C_IDLE;
                    setup_done       <= (antennas == setup_count);
                end
            endcase
        end
    end

    // Header fields
    reg [10:0] offset;
    // Offset flags, kept beside the counter
    reg        offset_zero;
    reg [39:0] header_at;
    reg        header_end;
    reg [15:0] ether_type;
    reg [15:0] magic;
    reg [7:0]  version;
    reg [31:0] seq;
    reg [63:0] timestamp;
    reg [15:0] packet_index;
    reg [15:0] packets_per_dump;
    reg [15:0] first_baseline;
    reg [7:0]  baseline_count;
    reg [7:0]  version1_antennas;
    reg [15:0] version2_antennas;

    // Dump state
    reg        dump_open;
    reg        have_reference;
    reg [31:0] current_seq;
    reg [63:0] current_timestamp;
    reg [12:0] received;
    reg        last_packet_due;
    reg        slot;
    reg        link_lost;
    reg [7:0]  lost_reason;
    reg        link_up_last;
    reg        run_last;
    reg        frame_cut;

    // Bitmap, two dump slots of 512 words of 16 bits
    // A released slot is cleared through both ports, a pair of words a cycle,
    // so that a whole slot clears in 256 cycles, within the shortest packet.
    wire [15:0] bitmap_word;
    reg [15:0] bitmap_word_held;
    reg        bitmap_held;
    reg        checks_ok;
    reg        antennas_match;
    reg        seq_is_new;
    reg        seq_is_current;
    reg        seq_is_late;
    reg        current_complete;
    reg [9:0]  bitmap_read_address;
    reg        bitmap_set;
    reg [9:0]  bitmap_set_address;
    reg [15:0] bitmap_set_word;
    reg [1:0]  clear_pending;
    reg        clear_active;
    reg [8:0]  clear_pair;
    reg        bitmap_reading;
    reg        new_slot_busy;

    // Pause the clear for a set on port A and for the judge's read on port B
    wire        clear_write = clear_active & ~bitmap_set & ~bitmap_reading;
    wire [9:0]  bitmap_a_address = bitmap_set ? bitmap_set_address : {clear_pair, 1'b0};
    wire [15:0] bitmap_a_word = bitmap_set ? bitmap_set_word : 16'd0;
    wire [9:0]  bitmap_b_address = clear_write ? {clear_pair, 1'b1} : bitmap_read_address;

    eth_ram_two_write #(.WIDTH(16)) u_bitmap (
        .clk(clk),
        .a_write(bitmap_set | clear_write), .a_address(bitmap_a_address), .a_data(bitmap_a_word),
        .b_write(clear_write), .b_address(bitmap_b_address), .b_data(16'd0), .b_read_data(bitmap_word));

    // Dump in flight, kept through a sys reset
    // These registers have no reset, so that the dump that a sys reset cut
    // off can still be reported with reason 4. They load only from the
    // registered event pulses below, so a reset edge leaves either the old
    // or the new value. A completed dump stays in flight until the edge at
    // which the ingest takes its complete beat, the same edge at which the
    // dump record marks it ended, so exactly one of the two reports it.
    wire       complete_taken = smp_valid & smp_ready & (smp_kind == KIND_COMPLETE);
    reg        flight_open;
    reg [31:0] flight_seq;
    reg [63:0] flight_timestamp;

    initial begin
        flight_open      = 1'b0;
        flight_seq       = 32'd0;
        flight_timestamp = 64'd0;
    end

    always @(posedge clk) begin
        if (dump_start) begin
            flight_open      <= 1'b1;
            flight_seq       <= dump_seq;
            flight_timestamp <= dump_timestamp;
        end else if (complete_taken | dump_dropped | status_overflow) begin
            flight_open <= 1'b0;
        end
    end

    // Payload position
    reg [8:0]  p_index;
    reg [8:0]  q_index;
    reg [8:0]  q_following;
    reg [4:0]  channel;
    reg        channel_last;
    reg [2:0]  byte_in_sample;
    reg [55:0] sample_bytes;
    reg [2:0]  baselines_left;

    // Next baseline after the last packet, used to skip the row search
    reg [15:0] next_baseline;
    reg [8:0]  next_p;
    reg [8:0]  next_q;
    reg        next_known;

    // Row search state
    reg [8:0]  search_bit;
    reg [1:0]  search_phase;
    reg [8:0]  search_p;
    reg [8:0]  search_start;
    reg [8:0]  search_try;
    reg [8:0]  try_start;
    reg        search_done;
    reg        search_run;
    reg        search_settled;
    reg        try_in_range;
    reg        row_fits;
    reg        search_tested;
    reg [8:0]  search_limit;
    reg [8:0]  search_first;
    reg        search_trigger;
    reg        search_stale;
    reg [3:0]  setup_age;
    reg        decided_configured;
    reg [8:0]  locate_p;
    reg [8:0]  locate_q;
    reg        follows_last;
    reg        q_at_end;
    reg        row_end_due;
    reg [8:0]  last_q;
    reg [31:0] seq_difference;

    // Take the last row that fitted and test the next bit below it
    wire [8:0] search_base = (search_tested & row_fits) ? search_try : search_p;
    assign row_address = search_base | search_bit;

    // Judgement. The sequence compares are registered while the header is
    // still arriving, because the fields are complete long before byte 46.
    reg         seq_ahead;
    reg         seq_equal;
    reg         index_ok;
    reg         size_ok;
    wire        new_seq = ~have_reference | seq_ahead;
    wire        same_seq = have_reference & seq_equal & dump_open;
    wire        late_seq = have_reference & seq_equal & ~dump_open & current_complete;
    wire [10:0] expected_length = 11'd46 + {baseline_count[2:0], 8'd0};
    reg  [15:0] index_times_five;
    reg         last_packet;
    reg         header_good;
    reg         layout_good;
    reg         antennas_good;
    wire [2:0]  expected_size = last_packet ? last_packet_size : 3'd5;

    wire header_ok = (ether_type == 16'h88B5) & (magic == 16'hCA57) &
                     ((version == 8'd1) | (version == 8'd2)) &
                     (baseline_count != 8'd0) & (baseline_count <= 8'd5) &
                     (frame_length == expected_length);
    wire layout_ok = (packets_per_dump == {3'd0, packet_total}) & index_ok & size_ok;
    wire antennas_ok = (version == 8'd2) ? (version2_antennas == {7'd0, active_count}) :
                       (({1'b0, version1_antennas} == active_count) |
                        ((version1_antennas == 8'd0) & (active_count == 9'd256)));

    // Accept bytes in the header, payload and skip states
    // The payload stalls on a held sample without looking at smp_ready,
    // which keeps the ingest's ready off the wide byte enables. A sample
    // takes eight bytes, so a ready consumer never causes a stall.
    reg  sample_complete;
    // Take no header byte on the way to S_LOST, so that a frame starting in
    // that cycle is parsed from its first byte once the loss is reported
    wire header_ready = (state == S_HEADER) & ~(link_lost & offset_zero);
    assign frame_ready = header_ready |
                         (state == S_SKIP) |
                         ((state == S_PAYLOAD) & (~sample_complete | ~emit_valid));
    wire header_take = frame_valid & header_ready;

    // Split the payload handshake by whether the byte completes a sample
    wire byte_take   = frame_valid & (state == S_PAYLOAD) & ~sample_complete;
    wire sample_take = frame_valid & (state == S_PAYLOAD) & sample_complete & ~emit_valid;
    wire column_end  = sample_take & channel_last;

    // Abandon a frame cut off by a receive reset
    // The cut is registered with the state that it applies to and acted on a
    // cycle later. The receive slice is flushed with it, so no byte is taken
    // meanwhile. In one step a frame state can only reach S_FINISH or an idle
    // S_HEADER, which the second test keeps.
    wire frame_state  = ~((state == S_HEADER) & offset_zero) & (state != S_FINISH) &
                        (state != S_COMPLETE) & (state != S_LOST) & (state != S_RECOVER);
    wire abandon      = frame_cut & (state != S_FINISH) & ~((state == S_HEADER) & offset_zero);

    // Step or clear the byte position
    // Both conditions test the state only for being in a few states, because
    // a test such as state != S_FINISH decodes every other one-hot bit and
    // makes the counter enable deep. The offset is nonzero in every
    // frame state but an idle S_HEADER and in no other state but S_FINISH, so
    // a cut with a nonzero offset clears exactly where abandon does.
    wire offset_step  = header_take |
                        (frame_valid & (state == S_PAYLOAD) & ~(sample_complete & emit_valid));
    wire offset_clear = (frame_valid & frame_last & ((state == S_HEADER) | (state == S_SKIP))) |
                        (state == S_FINISH) | (frame_cut & ~offset_zero);

    // Prepare the event word and its effects from the current state
    // The word and the flags are registered a cycle ahead of their use, so
    // every event state spends one arming cycle before it may emit. The
    // output register then chooses only between this word and the sample
    // word, and the dump registers load a cycle after the emission. The word
    // is loaded in every state, so that it carries no clock enable.
    reg         item_event;
    reg  [1:0]  item_kind;
    reg  [87:0] item_data;
    reg  [63:0] item_timestamp;
    reg         item_emits;
    reg         item_drop;
    reg         item_start;
    reg         item_complete;
    reg         item_close;
    reg         item_new_dump;
    reg         emit_armed;
    reg         load_current;
    reg         room_held;
    reg         fired;
    reg         fired_start;
    reg         fired_complete;
    reg         fired_close;
    wire        go = emit_armed & out_free;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            item_event     <= 1'b0;
            item_kind      <= 2'd0;
            item_data      <= 88'd0;
            item_timestamp <= 64'd0;
            item_emits     <= 1'b0;
            item_drop      <= 1'b0;
            item_start     <= 1'b0;
            item_complete  <= 1'b0;
            item_close     <= 1'b0;
            item_new_dump  <= 1'b0;
        end else begin
            item_event     <= 1'b1;
            item_kind      <= KIND_ABORT;
            item_data      <= {48'd0, lost_reason, current_seq};
            item_timestamp <= current_timestamp;
            item_emits     <= 1'b1;
            item_drop      <= 1'b0;
            item_start     <= 1'b0;
            item_complete  <= 1'b0;
            item_close     <= 1'b0;
            item_new_dump  <= 1'b0;
            case (state)
                S_ABORT: begin
                    item_data  <= {48'd0, seq_is_current ? REASON_ANTENNAS : REASON_INCOMPLETE, current_seq};
                    item_drop  <= 1'b1;
                    item_close <= 1'b1;
                end
                S_BAD: begin
                    item_data      <= {48'd0, REASON_ANTENNAS, seq};
                    item_timestamp <= timestamp;
                    item_drop      <= 1'b1;
                    item_new_dump  <= 1'b1;
                end
                S_START: begin
                    item_kind      <= KIND_START;
                    item_data      <= {7'd0, calibration_bank, timestamp[47:0], seq};
                    item_timestamp <= timestamp;
                    item_start     <= 1'b1;
                    item_new_dump  <= 1'b1;
                end
                S_COMPLETE: begin
                    item_kind     <= KIND_COMPLETE;
                    item_data     <= {56'd0, current_seq};
                    item_complete <= 1'b1;
                    item_close    <= 1'b1;
                end
                S_RECOVER: begin
                    item_data      <= {48'd0, REASON_SYS_RESET, flight_seq};
                    item_timestamp <= flight_timestamp;
                    item_drop      <= 1'b1;
                end
                S_LOST: begin
                    item_emits <= dump_open;
                    item_drop  <= dump_open;
                    item_close <= dump_open;
                end
                default: begin
                    item_event <= 1'b0;
                    item_emits <= 1'b0;
                end
            endcase
        end
    end

    wire [87:0] sample_word = {p_index, q_index, channel, 1'b0, sample_bytes, frame_data};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            emit_kind <= 2'd0;
            emit_data <= 88'd0;
        end else if (out_free) begin
            emit_kind <= item_event ? item_kind : KIND_SAMPLE;
            emit_data <= item_event ? item_data : sample_word;
        end
    end

    // Capture each header field at its offset
    // The capture needs neither the state nor the handshake. The byte at the
    // head of the FIFO at that offset is always the header byte, and every
    // later offset is past the header. The offset is decoded by a one-hot copy
    // of the counter, so that every field enable comes from one flip-flop.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ether_type          <= 16'd0;
            magic               <= 16'd0;
            version             <= 8'd0;
            seq                 <= 32'd0;
            timestamp           <= 64'd0;
            packet_index        <= 16'd0;
            packets_per_dump    <= 16'd0;
            first_baseline      <= 16'd0;
            baseline_count      <= 8'd0;
            version1_antennas   <= 8'd0;
            version2_antennas   <= 16'd0;
        end else begin
            if (header_at[12]) ether_type[15:8]        <= frame_data;
            if (header_at[13]) ether_type[7:0]         <= frame_data;
            if (header_at[14]) magic[15:8]             <= frame_data;
            if (header_at[15]) magic[7:0]              <= frame_data;
            if (header_at[16]) version                 <= frame_data;
            if (header_at[18]) seq[31:24]              <= frame_data;
            if (header_at[19]) seq[23:16]              <= frame_data;
            if (header_at[20]) seq[15:8]               <= frame_data;
            if (header_at[21]) seq[7:0]                <= frame_data;
            if (header_at[22]) timestamp[63:56]        <= frame_data;
            if (header_at[23]) timestamp[55:48]        <= frame_data;
            if (header_at[24]) timestamp[47:40]        <= frame_data;
            if (header_at[25]) timestamp[39:32]        <= frame_data;
            if (header_at[26]) timestamp[31:24]        <= frame_data;
            if (header_at[27]) timestamp[23:16]        <= frame_data;
            if (header_at[28]) timestamp[15:8]         <= frame_data;
            if (header_at[29]) timestamp[7:0]          <= frame_data;
            if (header_at[30]) packet_index[15:8]      <= frame_data;
            if (header_at[31]) packet_index[7:0]       <= frame_data;
            if (header_at[32]) packets_per_dump[15:8]  <= frame_data;
            if (header_at[33]) packets_per_dump[7:0]   <= frame_data;
            if (header_at[34]) first_baseline[15:8]    <= frame_data;
            if (header_at[35]) first_baseline[7:0]     <= frame_data;
            if (header_at[36]) baseline_count          <= frame_data;
            if (header_at[37]) version1_antennas       <= frame_data;
            if (header_at[38]) version2_antennas[15:8] <= frame_data;
            if (header_at[39]) version2_antennas[7:0]  <= frame_data;
        end
    end

    // Current dump, kept through resets
    // The sequence number of the last dump that a packet started, and whether it
    // completed, have no reset, so that after a sys_clk or board reset a later packet
    // of that dump is judged as before the reset: dropped when the dump was dropped
    // or cut off, and a duplicate when it had completed. Like the dump in flight they
    // load only from registered pulses, which the reset clears, so a reset edge leaves
    // the old or the new value, and they start with no dump at configuration. The dump
    // that a sys reset cut off becomes the current one, closed and not complete, in
    // the cycle after S_RECOVER sends its reason-4 drop.
    wire recover_fired = (state == S_RECOVER) & fired;

    initial begin
        have_reference   = 1'b0;
        current_seq      = 32'd0;
        current_complete = 1'b0;
    end

    always @(posedge clk) begin
        if (recover_fired) begin
            have_reference   <= 1'b1;
            current_seq      <= flight_seq;
            current_complete <= 1'b0;
        end else begin
            if (load_current) begin
                have_reference   <= 1'b1;
                current_seq      <= seq;
                current_complete <= 1'b0;
            end
            if (fired_complete)
                current_complete <= 1'b1;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state               <= S_RECOVER;
            offset              <= 11'd0;
            dump_open           <= 1'b0;
            seq_ahead           <= 1'b0;
            seq_equal           <= 1'b0;
            seq_difference      <= 32'd0;
            search_settled      <= 1'b0;
            search_run          <= 1'b0;
            try_in_range        <= 1'b0;
            row_fits            <= 1'b0;
            search_tested       <= 1'b0;
            search_limit        <= 9'd0;
            search_first        <= 9'd0;
            search_trigger      <= 1'b0;
            search_stale        <= 1'b0;
            setup_age           <= 4'd0;
            decided_configured  <= 1'b0;
            locate_p            <= 9'd0;
            locate_q            <= 9'd0;
            follows_last        <= 1'b0;
            q_at_end            <= 1'b0;
            row_end_due         <= 1'b0;
            last_q              <= 9'd0;
            index_ok            <= 1'b0;
            index_times_five    <= 16'd0;
            size_ok             <= 1'b0;
            last_packet         <= 1'b0;
            header_good         <= 1'b0;
            layout_good         <= 1'b0;
            antennas_good       <= 1'b0;
            current_timestamp   <= 64'd0;
            received            <= 13'd0;
            slot                <= 1'b0;
            link_lost           <= 1'b0;
            lost_reason         <= 8'd0;
            link_up_last        <= 1'b0;
            run_last            <= 1'b0;
            bitmap_read_address <= 10'd0;
            bitmap_word_held    <= 16'd0;
            bitmap_held         <= 1'b0;
            checks_ok           <= 1'b0;
            antennas_match      <= 1'b0;
            seq_is_new          <= 1'b0;
            seq_is_current      <= 1'b0;
            seq_is_late         <= 1'b0;
            bitmap_set          <= 1'b0;
            bitmap_set_address  <= 10'd0;
            bitmap_set_word     <= 16'd0;
            clear_pending       <= 2'b11;
            clear_active        <= 1'b0;
            clear_pair          <= 9'd0;
            bitmap_reading      <= 1'b0;
            new_slot_busy       <= 1'b1;
            p_index             <= 9'd0;
            q_index             <= 9'd0;
            q_following         <= 9'd1;
            channel             <= 5'd0;
            channel_last        <= 1'b0;
            frame_cut           <= 1'b0;
            byte_in_sample      <= 3'd0;
            sample_bytes        <= 56'd0;
            baselines_left      <= 3'd0;
            next_baseline       <= 16'd0;
            next_p              <= 9'd0;
            next_q              <= 9'd0;
            next_known          <= 1'b0;
            search_bit          <= 9'd0;
            search_phase        <= 2'd0;
            search_p            <= 9'd0;
            search_start        <= 9'd0;
            search_try          <= 9'd0;
            try_start           <= 9'd0;
            search_done         <= 1'b0;
            emit_valid          <= 1'b0;
            emit_armed          <= 1'b0;
            load_current        <= 1'b0;
            room_held           <= 1'b0;
            fired               <= 1'b0;
            fired_start         <= 1'b0;
            fired_complete      <= 1'b0;
            fired_close         <= 1'b0;
            sample_complete     <= 1'b0;
            offset_zero         <= 1'b1;
            header_at           <= 40'd1;
            header_end          <= 1'b0;
            last_packet_due     <= 1'b0;
            count_packet        <= 1'b0;
            count_duplicate     <= 1'b0;
            count_dropped       <= 1'b0;
            dump_start          <= 1'b0;
            dump_counted        <= 1'b0;
            dump_complete       <= 1'b0;
            dump_dropped        <= 1'b0;
            status_overflow     <= 1'b0;
            dump_drop_reason    <= 8'd0;
            dump_seq            <= 32'd0;
            dump_timestamp      <= 64'd0;
        end else begin
            // Compare sequence numbers in two steps, long before S_DECIDE
            seq_difference  <= seq - current_seq;
            seq_ahead       <= ~seq_difference[31] & (seq_difference != 32'd0);
            seq_equal       <= (seq_difference == 32'd0);
            search_settled  <= search_done;
            search_limit    <= active_count - 9'd2;
            search_first    <= (active_count > 9'd257) ? 9'h100 : 9'h080;
            setup_age       <= {setup_age[2:0], setup_done};

            // Compare the row start in every cycle, without an enable behind the
            // carry chain. Only the result of the third phase is used.
            row_fits        <= try_in_range & (row_value_held <= index_times_five);
            try_start       <= row_value_held[8:0];
            locate_p        <= follows_last ? next_p : search_p;
            locate_q        <= follows_last ? next_q : index_times_five[8:0] - search_start + 9'd1 + search_p;
            follows_last    <= next_known & (index_times_five == next_baseline);

            // The last column is judged a sample ahead, and q changes only
            // once per 32 samples
            last_q          <= active_count - 9'd1;
            q_at_end        <= (q_index == last_q);
            row_end_due     <= q_at_end & channel_last;
            q_following     <= row_end_due ? p_index + 9'd2 : q_index + 9'd1;
            index_times_five <= {packet_index[13:0], 2'b00} + packet_index;
            index_ok        <= (packet_index < {3'd0, packet_total}) & (first_baseline == index_times_five);
            size_ok         <= (baseline_count[2:0] == expected_size);
            last_packet     <= (packet_index == {3'd0, packet_last_index});
            header_good     <= header_ok;
            layout_good     <= layout_ok;
            antennas_good   <= antennas_ok;
            count_packet    <= 1'b0;
            count_duplicate <= 1'b0;
            count_dropped   <= 1'b0;
            bitmap_set      <= 1'b0;
            bitmap_reading  <= (state == S_LOOKUP);
            link_up_last    <= link_up;
            run_last        <= run;
            emit_armed      <= 1'b0;

            // Judge the last packet of the dump ahead of S_FINISH
            last_packet_due <= (received == packet_last_index);

            if (emit_valid & emit_ready)
                emit_valid <= 1'b0;

            // Clear released slots in the background, one at a time
            if (clear_write) begin
                clear_pair <= clear_pair + 1'b1;
                if (clear_pair[7:0] == 8'hFF)
                    clear_active <= 1'b0;
            end else if (~clear_active & (clear_pending != 2'b00)) begin
                clear_active                   <= 1'b1;
                clear_pair                     <= {clear_pending[1], 8'd0};
                clear_pending[clear_pending[1]] <= 1'b0;
            end
            new_slot_busy <= clear_pending[~slot] | (clear_active & (clear_pair[8] == ~slot));

            if (~setup_done)
                next_known <= 1'b0;

            // Note a lost link or a stop while a dump is open
            if (dump_open & link_up_last & ~link_up) begin
                link_lost   <= 1'b1;
                lost_reason <= REASON_LINK;
            end else if (dump_open & run_last & ~run & ~link_lost) begin
                link_lost   <= 1'b1;
                lost_reason <= REASON_INCOMPLETE;
            end

            // Search for the row of the first baseline while the header is
            // still arriving, one bit of p in three cycles
            // The target is five times the packet index, which is known four
            // bytes before the first baseline. A packet whose first baseline
            // differs is dropped by the layout check, so the search is not used.
            // The table output and the compare are registered, and the choice
            // is made in the address of the next read. Row 256 is tried only
            // when there are more than 257 antennas.
            if (search_run) begin
                case (search_phase)
                    2'd0: begin
                        search_p     <= search_base;
                        search_try   <= row_address;
                        if (search_tested & row_fits)
                            search_start <= try_start;
                        search_phase <= 2'd1;
                    end
                    2'd1: begin
                        try_in_range <= (search_try <= search_limit);
                        search_phase <= 2'd2;
                    end
                    2'd2: begin
                        search_tested <= 1'b1;
                        search_bit   <= search_bit >> 1;
                        search_phase <= search_bit[0] ? 2'd3 : 2'd0;
                    end
                    default: begin
                        search_p    <= search_base;
                        if (search_tested & row_fits)
                            search_start <= try_start;
                        search_done <= 1'b1;
                        search_run  <= 1'b0;
                    end
                endcase
            end

            // Emit a prepared event
            // The pulses leave a cycle after the emission, when the dump
            // registers hold the emitted word. A drop that finds no room in
            // the status queue is counted instead of waiting, because a
            // waiting engine would leave the receive FIFO to overflow.
            dump_seq         <= item_data[31:0];
            dump_timestamp   <= item_timestamp;
            dump_drop_reason <= item_data[39:32];
            room_held        <= drop_room;
            if (go & item_emits)
                emit_valid <= 1'b1;
            dump_dropped    <= go & item_drop & room_held;
            status_overflow <= go & item_drop & ~room_held;
            dump_complete   <= go & item_complete;
            dump_start      <= go & item_start;
            dump_counted    <= go & item_new_dump;

            // Apply its effects a cycle later from registered copies
            // Only the valid bit and these copies see the output handshake,
            // which keeps it off the clock enables of the dump registers.
            fired          <= go;
            fired_start    <= go & item_start;
            fired_complete <= go & item_complete;
            fired_close    <= go & item_close;
            load_current   <= go & item_new_dump;
            if (fired_close) begin
                dump_open           <= 1'b0;
                clear_pending[slot] <= 1'b1;
            end
            if (fired_start) begin
                dump_open        <= 1'b1;
                received         <= 13'd0;
                bitmap_word_held <= 16'd0;
                slot             <= ~slot;
            end
            if (load_current)
                current_timestamp <= timestamp;

            // Collect sample bytes and step the baseline at the end of a column
            if (byte_take | sample_take) begin
                byte_in_sample  <= byte_in_sample + 1'b1;
                sample_complete <= (byte_in_sample == 3'd6);
                sample_bytes    <= {sample_bytes[47:0], frame_data};
            end
            if (sample_take) begin
                emit_valid   <= 1'b1;
                channel      <= channel + 1'b1;
                channel_last <= (channel == 5'd30);
            end
            // The row end is judged two cycles after q or the channel changes,
            // long before the next sample completes
            // Load q of the next column from a register formed from row_end_due,
            // which settles long before the column ends
            if (column_end) begin
                baselines_left <= baselines_left - 1'b1;
                q_index        <= q_following;
            end
            if (sample_take & row_end_due)
                p_index <= p_index + 1'b1;

            // Search for every packet as soon as its packet index is taken
            // S_LOCATE reuses the row of the previous packet instead when this
            // one follows it, without waiting for the search.
            search_trigger <= header_take & (offset == 11'd31);
            if (search_trigger) begin
                search_bit   <= search_first;
                search_phase <= 2'd0;
                search_p     <= 9'd0;
                search_start <= 9'd0;
                search_tested <= 1'b0;
                search_done  <= 1'b0;
                search_run   <= 1'b1;
                search_stale <= 1'b0;
            end

            case (state)
                S_HEADER: begin
                    if (link_lost & offset_zero) begin
                        state <= S_LOST;
                    end else if (header_take) begin
                        header_end <= (offset == 11'd44);
                        if (frame_last) begin
                            header_end    <= 1'b0;
                            count_dropped <= 1'b1;
                        end else if (header_end) begin
                            state <= S_DECIDE;
                        end
                    end
                end

                // Register the header checks, then read the bitmap and
                // register its bit before judging
                // The layout is judged only with the right antenna count,
                // because a packet from another count follows its own layout
                // and must still drop its dump with reason 3. A copy that
                // arrives after its dump has completed counts as a duplicate,
                // unless its antenna count is wrong, which must not drop the
                // completed dump.
                S_DECIDE: begin
                    decided_configured <= setup_age[3];
                    checks_ok      <= run & header_good & (layout_good | ~antennas_good) &
                                      (new_seq | same_seq | (late_seq & antennas_good));
                    antennas_match <= antennas_good;
                    seq_is_new     <= new_seq;
                    seq_is_current <= same_seq;
                    seq_is_late    <= late_seq;
                    state          <= S_LOOKUP;
                end

                S_LOOKUP: begin
                    bitmap_read_address <= {seq_is_new ? ~slot : slot, packet_index[12:4]};
                    state <= S_READ;
                end

                S_READ: begin
                    state <= S_HOLD;
                end

                S_HOLD: begin
                    state <= S_PICK;
                end

                S_PICK: begin
                    bitmap_word_held <= bitmap_word;
                    bitmap_held      <= bitmap_word[packet_index[3:0]];
                    state            <= S_JUDGE;
                end

                // Hold a packet while the row table is still being built after a
                // reset, rather than dropping it. ANTENNA_COUNT is always valid, so
                // the build ends.
                // The checks that depend on ANTENNA_COUNT settle four cycles after
                // the build, so the packet is judged again until S_DECIDE saw them
                // settled, and its row search is repeated on the finished table.
                S_JUDGE: begin
                    if (~decided_configured) begin
                        search_stale <= 1'b1;
                        state <= S_DECIDE;
                    end else if (~checks_ok) begin
                        count_dropped <= 1'b1;
                        state <= S_SKIP;
                    end else if (~antennas_match) begin
                        count_dropped <= 1'b1;
                        state <= (seq_is_current | dump_open) ? S_ABORT : S_BAD;
                    end else if ((seq_is_current & bitmap_held) | seq_is_late) begin
                        count_duplicate <= 1'b1;
                        state <= S_SKIP;
                    end else if (seq_is_new & new_slot_busy) begin
                        state <= S_JUDGE;
                    end else if (seq_is_new) begin
                        state <= dump_open ? S_ABORT : S_START;
                    end else begin
                        state <= S_LOCATE;
                    end
                end

                // Leave each event state a cycle after its emission
                S_ABORT: begin
                    emit_armed <= 1'b1;
                    if (fired)
                        state <= antennas_match ? S_START : (seq_is_new ? S_BAD : S_SKIP);
                end

                // Drop a new dump whose first packet has the wrong antenna count
                S_BAD: begin
                    emit_armed <= 1'b1;
                    if (fired)
                        state <= S_SKIP;
                end

                S_START: begin
                    emit_armed <= 1'b1;
                    if (fired)
                        state <= S_LOCATE;
                end

                S_LOCATE: begin
                    if (search_stale) begin
                        search_stale   <= 1'b0;
                        search_trigger <= 1'b1;
                        search_done    <= 1'b0;
                    end else if (follows_last | (search_done & search_settled)) begin
                        p_index        <= locate_p;
                        q_index        <= locate_q;
                        channel        <= 5'd0;
                        channel_last   <= 1'b0;
                        byte_in_sample <= 3'd0;
                        sample_complete <= 1'b0;
                        baselines_left <= baseline_count[2:0];
                        state          <= S_PAYLOAD;
                    end
                end

                S_PAYLOAD: begin
                    if ((byte_take | sample_take) & frame_last)
                        state <= S_FINISH;
                end

                S_SKIP: begin
                    if (frame_valid & frame_last)
                        state <= S_HEADER;
                end

                S_FINISH: begin
                    count_packet       <= 1'b1;
                    bitmap_set         <= 1'b1;
                    bitmap_set_address <= {slot, packet_index[12:4]};
                    bitmap_set_word    <= bitmap_word_held | (16'd1 << packet_index[3:0]);
                    received           <= received + 1'b1;
                    next_baseline      <= first_baseline + {13'd0, baseline_count[2:0]};
                    next_p             <= p_index;
                    next_q             <= q_index;
                    next_known         <= 1'b1;
                    if (last_packet_due)
                        state <= S_COMPLETE;
                    else
                        state <= S_HEADER;
                end

                S_COMPLETE: begin
                    emit_armed <= 1'b1;
                    if (fired)
                        state <= S_HEADER;
                end

                // Report the dump that a sys reset cut off
                // This drop waits for room in the core's buffer of engine drops,
                // which the dump record empties within a few cycles because it
                // never waits for the status queue.
                S_RECOVER: begin
                    emit_armed <= flight_open & drop_room;
                    if (~flight_open | fired)
                        state <= S_HEADER;

                end

                default: begin
                    emit_armed <= 1'b1;
                    if (fired) begin
                        link_lost <= 1'b0;
                        state     <= S_HEADER;
                    end
                end
            endcase

            // Arm no event twice
            if (go | fired)
                emit_armed <= 1'b0;

            // Count the byte position, and clear it at a frame end or cut
            if (offset_clear) begin
                offset      <= 11'd0;
                offset_zero <= 1'b1;
                header_at   <= 40'd1;
            end else if (offset_step) begin
                offset      <= offset + 1'b1;
                offset_zero <= 1'b0;
                header_at   <= {header_at[38:0], 1'b0};
            end

            // Abandon a frame cut off by a receive reset
            frame_cut <= ~frame_up & frame_state;
            // Note the loss from S_PAYLOAD alone, because a cut there always abandons.
            if (abandon) begin
                emit_armed  <= 1'b0;
                header_end  <= 1'b0;
                state       <= S_HEADER;
            end
            if (frame_cut & dump_open & (state == S_PAYLOAD)) begin
                link_lost   <= 1'b1;
                lost_reason <= REASON_LINK;
            end
        end
    end

endmodule
