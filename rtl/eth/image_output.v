// Image and status frame output
module image_output #(
    parameter [47:0] LOCAL_MAC = 48'h02_00_00_00_00_10
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [47:0] destination_mac,

    // finished images from the core
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        core_image_valid,
    output wire        core_image_ready,
    input  wire [31:0] core_image_seq,
    input  wire [47:0] core_image_timestamp,
    input  wire [4:0]  core_image_channel,
    input  wire [7:0]  core_image_exponent,
    input  wire [15:0] core_image_flags,
    input  wire        core_image_slot,
    output wire        core_image_done,

    // dropped dumps from the core's dump record, on clk
    input  wire        core_drop_valid,
    output wire        core_drop_ready,
    input  wire [31:0] core_drop_seq,
    input  wire [47:0] core_drop_timestamp,
    input  wire [7:0]  core_drop_reason,

    // dump starts from the packet engine, and the record's words of engine drops
    input  wire        start_valid,
    input  wire [31:0] start_seq,
    input  wire [15:0] start_timestamp_high,
    input  wire        drop_valid,
    input  wire [31:0] drop_seq,
    input  wire [63:0] drop_timestamp,
    input  wire [7:0]  drop_reason,
    output reg         drop_room,
    input  wire [1:0]  drop_overflow,

    // SDRAM client port 5
    output reg         req_valid,
    input  wire        req_ready,
    output wire        req_write,
    output reg  [20:0] req_addr,
    output reg         req_first,
    output wire        wdata_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        wdata_ready,
    output wire [31:0] wdata,
    input  wire        rdata_valid,
    input  wire [31:0] rdata,
    input  wire        wdone,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        port_ready,

    // register responses
    input  wire        resp_valid,
    output wire        resp_ready,
    input  wire [7:0]  resp_data,
    input  wire        resp_last,

    // host MAC transmit
    output wire        tx_valid,
    input  wire        tx_ready,
    output wire [7:0]  tx_data,
    output wire        tx_last,
    input  wire        tx_frame_sent,
    input  wire        link_up,

    output reg         image_sent,
    output reg         dump_imaged,
    output reg         dump_dropped,
    output reg         status_overflow
);

    localparam [20:0] IMAGE_BASE = 21'h180000;

    assign req_write   = 1'b0;
    assign wdata_valid = 1'b0;
    assign wdata       = 32'd0;

    // Cross image events into sys_clk
    wire         image_valid;
    reg          image_pop;
    wire [109:0] image_info;

    async_fifo #(.WIDTH(110), .DEPTH_LOG2(5)) u_image_events (
        .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(core_image_valid), .wr_ready(core_image_ready),
        .wr_data({core_image_slot, core_image_flags, core_image_exponent, core_image_channel,
                  core_image_timestamp, core_image_seq}),
        .wr_up(),
        .rd_clk(clk), .rd_rst(rst), .rd_valid(image_valid), .rd_ready(image_pop),
        .rd_data(image_info), .rd_up());

    // Timestamp tops of the last four dumps
    // The core side carries 48 timestamp bits. The top 16 bits of a dump are
    // found again by its sequence number, and stay zero for a dump that is
    // not among the last four started. The table has no reset so that it
    // outlives a sys reset.
    reg [31:0] known_seq [0:3];
    reg [15:0] known_high [0:3];
    reg [3:0]  known_valid;
    integer    known_index;

    initial begin
        known_valid = 4'd0;
        for (known_index = 0; known_index < 4; known_index = known_index + 1) begin
            known_seq[known_index]  = 32'd0;
            known_high[known_index] = 16'd0;
        end
    end

    always @(posedge clk)
        if (start_valid) begin
            known_seq[start_seq[1:0]]   <= start_seq;
            known_high[start_seq[1:0]]  <= start_timestamp_high;
            known_valid[start_seq[1:0]] <= 1'b1;
        end

    // Extend a core drop in steps: hold, look up, compare, pick
    // The first and last steps are also kept as flags of their own, which keeps
    // the step decode off the port's ready and the status queue.
    reg  [2:0]  core_drop_step;
    reg         core_drop_idle;
    reg         core_drop_last;
    reg  [87:0] core_drop_held;
    reg  [31:0] core_drop_known_seq;
    reg  [15:0] core_drop_known_high;
    reg         core_drop_known;
    reg         core_drop_match;
    reg         core_drop_match_high;
    reg  [15:0] core_drop_high;

    // Queue both sources of drops for status frames
    reg          status_queued;
    wire         status_queue_pop;
    reg          status_pending;
    reg          status_leaving;
    reg  [103:0] status_info;
    reg          status_pop;
    reg          pick_hold;
    reg          core_room;
    reg          drop_port_open;
    wire         core_drop_leave    = core_drop_last & ~drop_valid;
    wire         core_drop_push     = core_drop_leave & core_room;
    wire         core_drop_overflow = core_drop_leave & ~core_room;

    // The drop steps and the status queue have no reset, so that a drop that has
    // entered them outlives a sys or board reset. The port is closed while the
    // reset is held, and the record keeps any word it offers meanwhile.
    initial begin
        core_drop_step       = 3'd0;
        core_drop_idle       = 1'b1;
        core_drop_last       = 1'b0;
        core_drop_held       = 88'd0;
        core_drop_known_seq  = 32'd0;
        core_drop_known_high = 16'd0;
        core_drop_known      = 1'b0;
        core_drop_match      = 1'b0;
        core_drop_match_high = 1'b0;
        core_drop_high       = 16'd0;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            drop_port_open <= 1'b0;
        else
            drop_port_open <= 1'b1;

    assign core_drop_ready = drop_port_open & core_drop_idle;

    always @(posedge clk) begin
        if (core_drop_valid & core_drop_ready) begin
            core_drop_held <= {core_drop_reason, core_drop_timestamp, core_drop_seq};
            core_drop_step <= 3'd1;
            core_drop_idle <= 1'b0;
        end
        case (core_drop_step)
            3'd1: begin
                core_drop_known_seq  <= known_seq[core_drop_held[1:0]];
                core_drop_known_high <= known_high[core_drop_held[1:0]];
                core_drop_known      <= known_valid[core_drop_held[1:0]];
                core_drop_step       <= 3'd2;
            end
            3'd2: begin
                core_drop_match      <= core_drop_known & (core_drop_known_seq[15:0] == core_drop_held[15:0]);
                core_drop_match_high <= (core_drop_known_seq[31:16] == core_drop_held[31:16]);
                core_drop_step       <= 3'd3;
            end
            3'd3: begin
                core_drop_high <= (core_drop_match & core_drop_match_high) ? core_drop_known_high : 16'd0;
                core_drop_step <= 3'd4;
                core_drop_last <= 1'b1;
            end
            default: ;
        endcase
        if (core_drop_leave) begin
            core_drop_step <= 3'd0;
            core_drop_idle <= 1'b1;
            core_drop_last <= 1'b0;
        end
    end

    // Count a core word that finds the queue full in STATUS_OVERFLOWS, together with the
    // overflows of engine drops. Several can fall in one cycle, so they are summed and
    // any excess is paid out in later cycles. A flag of a nonzero debt is kept beside
    // the count, which keeps the adder off the output pulse.
    reg  [2:0] overflow_owed;
    reg        overflow_pending;
    wire [1:0] overflow_new   = {1'b0, core_drop_overflow} + drop_overflow;
    wire [2:0] overflow_total = overflow_owed + {1'b0, overflow_new};

    initial begin
        overflow_owed    = 3'd0;
        overflow_pending = 1'b0;
        status_overflow  = 1'b0;
    end

    always @(posedge clk)
        if (overflow_pending | (overflow_new != 2'd0)) begin
            status_overflow  <= 1'b1;
            overflow_owed    <= overflow_total - 3'd1;
            overflow_pending <= overflow_owed[2] | overflow_owed[1] | overflow_new[1] |
                                (overflow_owed[0] & (overflow_new != 2'd0));
        end else begin
            status_overflow <= 1'b0;
        end

    // Status queue, sixteen entries in distributed RAM
    // No push looks at a full flag. A core word is pushed when its registered
    // room flag allows and counted as an overflow otherwise. Engine words are
    // held off while fewer than three entries are free, because their flag is
    // registered, the push comes two cycles after it, and one core word can
    // enter in between.
    reg  [103:0] status_memory [0:15];
    reg  [3:0]   status_write_pointer;
    reg  [3:0]   status_read_pointer;
    reg  [4:0]   status_count;
    wire         status_push = drop_valid | core_drop_push;
    wire [103:0] status_push_data = drop_valid ? {drop_reason, drop_timestamp, drop_seq} :
                                    {core_drop_held[87:80], core_drop_high, core_drop_held[79:0]};

    always @(posedge clk)
        if (status_push)
            status_memory[status_write_pointer] <= status_push_data;

    // Count the entries and prepare the flags for the next cycle
    // A count that does not move keeps its flags, which already hold the
    // compares of that count, so the push selects only among registers.
    initial begin
        status_write_pointer = 4'd0;
        status_read_pointer  = 4'd0;
        status_count         = 5'd0;
        status_queued        = 1'b0;
        drop_room            = 1'b1;
        core_room            = 1'b1;
    end

    always @(posedge clk) begin
        if (status_push)
            status_write_pointer <= status_write_pointer + 1'b1;
        if (status_queue_pop)
            status_read_pointer <= status_read_pointer + 1'b1;
        if (status_push & ~status_queue_pop) begin
            status_count  <= status_count + 1'b1;
            status_queued <= 1'b1;
            drop_room     <= (status_count <= 5'd12);
            core_room     <= (status_count <= 5'd14);
        end else if (~status_push & status_queue_pop) begin
            status_count  <= status_count - 1'b1;
            status_queued <= (status_count != 5'd1);
            drop_room     <= (status_count <= 5'd14);
            core_room     <= 1'b1;
        end
    end

`ifndef SYNTHESIS
    // req_first flags exactly the requests whose low twelve address bits are zero, which
    // the core takes as an image start
    always @(posedge clk or posedge rst)
        if (!rst && req_first != (req_valid && req_addr[11:0] == 12'd0))
            $fatal(1, "image_output: req_first differs from the request address");
`endif

`ifndef SYNTHESIS
    // Report a push into a full queue
    always @(posedge clk)
        if (status_push & (status_count == 5'd16) & ~status_queue_pop)
            $display("image_output: status queue overrun at %m, time %0t", $time);
`endif

    // Hold the head of the queue in a register, off the queue memory, and take it off
    // the queue only in the cycle in which the MAC passes the frame's last byte to the
    // pins. A sys reset before then cuts the frame and leaves the entry at the head, so
    // the frame is sent again whole. The pop depends on registers of this module and
    // the MAC alone, so a reset cannot fall between the frame and its pop.
    assign status_queue_pop = status_leaving & tx_frame_sent;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            status_pending <= 1'b0;
            status_leaving <= 1'b0;
            status_info    <= 104'd0;
        end else begin
            if (status_pop) begin
                status_pending <= 1'b0;
                status_leaving <= 1'b1;
            end else if (status_queue_pop) begin
                status_leaving <= 1'b0;
            end else if (~status_pending & ~status_leaving & status_queued) begin
                status_pending <= 1'b1;
                status_info    <= status_memory[status_read_pointer];
            end
        end
    end

    reg image_done_pulse;

    pulse_sync u_done (.src_clk(clk), .src_rst(rst), .src_pulse(image_done_pulse),
                       .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(core_image_done));

    // Current image
    reg         image_active;
    reg  [31:0] image_seq;
    reg  [63:0] image_timestamp;
    reg  [1:0]  image_lookup_step;
    reg  [31:0] image_known_seq;
    reg  [15:0] image_known_high;
    reg         image_known;
    reg         image_seq_high_match;
    reg  [4:0]  image_channel;
    reg  [7:0]  image_exponent;
    reg  [15:0] image_flags;
    reg         image_slot;

    // Frame buffer, two frames of 256 words
    wire [31:0] buffer_word;
    reg  [31:0] pixel_word;
    reg  [8:0]  buffer_write_address;
    reg  [1:0]  half_full;

    // Fetch
    reg  [7:0]  fetch_frame;
    reg  [5:0]  fetch_burst;
    reg  [8:0]  fetch_words;
    reg         fetch_words_last;
    reg         fetching;
    reg         fetching_last;
    reg         fetch_allowed;

    // Send
    reg  [7:0]  send_frame;
    reg  [7:0]  send_frame_next;
    reg  [10:0] send_count;
    reg  [1:0]  source;
    reg         sending;

    localparam SRC_RESPONSE = 2'd0;
    localparam SRC_STATUS   = 2'd1;
    localparam SRC_IMAGE    = 2'd2;

    // Arbiter output passes through a register slice to the MAC
    wire        arbiter_valid;
    wire        arbiter_ready;
    wire [7:0]  arbiter_data;
    wire        arbiter_last;

    skid_buffer #(.WIDTH(9)) u_slice (
        .clk(clk), .rst(rst), .flush(1'b0),
        .in_valid(arbiter_valid), .in_ready(arbiter_ready), .in_data({arbiter_last, arbiter_data}),
        .out_valid(tx_valid), .out_ready(tx_ready), .out_data({tx_last, tx_data}));

    wire        send_take = arbiter_valid & arbiter_ready;

    // Step the wide header and pixel registers without the response valid
    // Their own frames are always valid while sending, and during a response
    // frame their contents are not used.
    wire        own_step = sending & arbiter_ready;
    reg  [7:0]  read_word;
    reg         in_pixels;
    reg         first_byte;
    reg  [31:0] pixel_rest;
    wire [10:0] send_next = send_count + 1'b1;
    reg         load_due;
    reg         frame_ended;
    reg         image_leaving;

    // Load a word before byte 46 and every fourth byte after it. The test is
    // made on the next count, so the load needs only the handshake.
    wire        load_word = send_take & load_due;

    // Hold the current word in a register and read the next one meanwhile
    eth_ram #(.WIDTH(32), .ADDRESS_WIDTH(9)) u_frame_buffer (
        .write_clk(clk), .write_enable(rdata_valid & fetching), .write_address(buffer_write_address),
        .write_data(rdata), .read_clk(clk), .read_enable(1'b1), .read_address({send_frame[0], read_word}),
        .output_enable(1'b1), .read_data(buffer_word));

    always @(posedge clk) begin
        if (load_word)
            pixel_word <= buffer_word;
        if (own_step)
            pixel_rest <= first_byte ? {pixel_word[7:0], pixel_word[31:16], 8'd0} : {pixel_rest[23:0], 8'd0};
    end

    // Load the whole header between frames and shift it out, so that no
    // byte decode sits on the transmit path. The status fields are taken
    // whenever a status frame is waiting, because it wins over an image.
    reg  [367:0] header_shift;
    wire         header_status = status_pending;
    wire [367:0] header_load = {
        destination_mac, LOCAL_MAC, 16'h88B6,
        header_status ? 8'd4 : 8'd1, 8'd1, 8'd0,
        header_status ? 8'd0 : {1'b0, send_frame[6:0]},
        header_status ? status_info[31:0] : image_seq,
        header_status ? status_info[95:32] : image_timestamp,
        header_status ? status_info[103:96] : {3'd0, image_channel},
        header_status ? 8'd0 : image_exponent,
        header_status ? 16'd0 : image_flags,
        96'd0};
    wire [7:0]   header_byte = header_shift[367:360];

    always @(posedge clk) begin
        if (~sending)
            header_shift <= header_load;
        else if (own_step)
            header_shift <= {header_shift[359:0], 8'd0};
    end

    // Pixels are int16 with the earlier pixel in the low half of a word, sent
    // big-endian. The first byte comes from the word register, which is loaded
    // straight from the RAM, and the other three from a shift register.
    reg [7:0] image_byte;
    always @(*) begin
        if (~in_pixels)
            image_byte = header_byte;
        else
            image_byte = first_byte ? pixel_word[15:8] : pixel_rest[31:24];
    end

    // Flag the last byte a cycle ahead
    reg own_last;

    // Transmit arbiter, switching only between frames
    // Take the responses through a slice of their own, so that the bridge's
    // valid does not travel into the arbiter's byte handshake
    wire       response_valid;
    wire       response_ready = sending & (source == SRC_RESPONSE) & arbiter_ready;
    wire [7:0] response_data;
    wire       response_last;

    skid_buffer #(.WIDTH(9)) u_response_slice (
        .clk(clk), .rst(rst), .flush(1'b0),
        .in_valid(resp_valid), .in_ready(resp_ready), .in_data({resp_last, resp_data}),
        .out_valid(response_valid), .out_ready(response_ready), .out_data({response_last, response_data}));

    assign arbiter_valid = sending & ((source == SRC_RESPONSE) ? response_valid : 1'b1);
    assign arbiter_data  = (source == SRC_RESPONSE) ? response_data : image_byte;
    assign arbiter_last  = (source == SRC_RESPONSE) ? response_last : own_last;

    wire image_frame_ready = image_active & half_full[send_frame[0]] & ~send_frame[7];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            image_active         <= 1'b0;
            image_seq            <= 32'd0;
            image_timestamp      <= 64'd0;
            image_lookup_step    <= 2'd0;
            image_known_seq      <= 32'd0;
            image_known_high     <= 16'd0;
            image_known          <= 1'b0;
            image_seq_high_match <= 1'b0;
            image_channel        <= 5'd0;
            image_exponent       <= 8'd0;
            image_flags          <= 16'd0;
            image_slot           <= 1'b0;
            image_pop            <= 1'b0;
            image_done_pulse     <= 1'b0;
            image_sent           <= 1'b0;
            dump_imaged          <= 1'b0;
            dump_dropped         <= 1'b0;
            half_full            <= 2'b00;
            buffer_write_address <= 9'd0;
            fetch_frame          <= 8'd0;
            fetch_burst          <= 6'd0;
            fetch_words          <= 9'd0;
            fetch_words_last     <= 1'b0;
            fetching             <= 1'b0;
            fetching_last        <= 1'b0;
            fetch_allowed        <= 1'b0;
            req_valid            <= 1'b0;
            req_addr             <= 21'd0;
            req_first            <= 1'b0;
            send_frame           <= 8'd0;
            send_frame_next      <= 8'd1;
            send_count           <= 11'd0;
            read_word            <= 8'd0;
            own_last             <= 1'b0;
            load_due             <= 1'b0;
            in_pixels            <= 1'b0;
            first_byte           <= 1'b0;
            frame_ended          <= 1'b0;
            image_leaving        <= 1'b0;
            status_pop           <= 1'b0;
            pick_hold            <= 1'b0;
            source               <= SRC_RESPONSE;
            sending              <= 1'b0;
        end else begin
            image_pop        <= 1'b0;
            image_done_pulse <= 1'b0;
            image_sent       <= 1'b0;
            dump_imaged      <= 1'b0;
            dump_dropped     <= 1'b0;

            // Take the next image
            if (~image_active & image_valid & ~image_pop) begin
                image_active    <= 1'b1;
                image_pop       <= 1'b1;
                {image_slot, image_flags, image_exponent, image_channel, image_timestamp[47:0], image_seq} <= image_info;
                image_timestamp[63:48] <= 16'd0;
                image_lookup_step      <= 2'd1;
                fetch_frame     <= 8'd0;
                send_frame      <= 8'd0;
                send_frame_next <= 8'd1;
                half_full       <= 2'b00;
            end

            // Find the top of the image's timestamp long before its first frame
            if (image_lookup_step == 2'd1) begin
                image_known_seq   <= known_seq[image_seq[1:0]];
                image_known_high  <= known_high[image_seq[1:0]];
                image_known       <= known_valid[image_seq[1:0]];
                image_lookup_step <= 2'd2;
            end else if (image_lookup_step == 2'd2) begin
                image_known       <= image_known & (image_known_seq[15:0] == image_seq[15:0]);
                image_seq_high_match <= (image_known_seq[31:16] == image_seq[31:16]);
                image_lookup_step <= 2'd3;
            end else if (image_lookup_step == 2'd3) begin
                if (image_known & image_seq_high_match)
                    image_timestamp[63:48] <= image_known_high;
                image_lookup_step <= 2'd0;
            end

            // Read a frame's 32 bursts into the free half
            // The start condition is registered. It is used only after two idle
            // cycles, so it never sees the counters of the fetch that just ended.
            fetching_last <= fetching;
            fetch_allowed <= image_active & ~fetch_frame[7] & ~half_full[fetch_frame[0]] & port_ready &
                             ((fetch_frame == send_frame) | (fetch_frame == send_frame_next));
            if (fetch_allowed & ~fetching & ~fetching_last & ~image_pop & (image_lookup_step == 2'd0)) begin
                fetching             <= 1'b1;
                fetch_burst          <= 6'd0;
                fetch_words          <= 9'd0;
                fetch_words_last     <= 1'b0;
                buffer_write_address <= {fetch_frame[0], 8'd0};
                req_valid            <= 1'b1;
                req_addr             <= IMAGE_BASE + {3'd0, image_slot, image_channel, fetch_frame[6:0], 5'd0};
                req_first            <= fetch_frame[6:0] == 7'd0;
            end

            // Only the first burst of an image has its low twelve address bits at zero
            if (req_valid & req_ready) begin
                fetch_burst <= fetch_burst + 1'b1;
                req_addr    <= req_addr + 1'b1;
                req_first   <= 1'b0;
                if (fetch_burst == 6'd31)
                    req_valid <= 1'b0;
            end

            if (fetching & rdata_valid) begin
                buffer_write_address <= buffer_write_address + 1'b1;
                fetch_words          <= fetch_words + 1'b1;
                fetch_words_last     <= (fetch_words == 9'd254);
                if (fetch_words_last) begin
                    fetching                 <= 1'b0;
                    half_full[fetch_frame[0]] <= 1'b1;
                    fetch_frame              <= fetch_frame + 1'b1;
                end
            end

            // Pick a source at a frame boundary: responses, then status, then images
            if (load_word)
                read_word <= read_word + 1'b1;

            if (~sending) begin
                own_last  <= 1'b0;
                load_due  <= 1'b0;
                in_pixels  <= 1'b0;
                first_byte <= 1'b0;
            end else if (send_take) begin
                own_last <= (send_count == ((source == SRC_IMAGE) ? 11'd1068 : 11'd44));
                load_due  <= (source == SRC_IMAGE) & (send_count[1:0] == 2'd0) & (send_count >= 11'd44);
                in_pixels  <= (send_count >= 11'd45);
                first_byte <= load_due;
            end

            // Release a status frame handed to the MAC a cycle late and pick
            // nothing in that cycle, nor while the host link is down, where the PHY
            // would lose the frame. Image frames wait while any status entry is
            // queued, also while the last one is still leaving the MAC.
            status_pop <= send_take & arbiter_last & (source == SRC_STATUS);
            pick_hold  <= (send_take & arbiter_last) | status_pop | ~link_up;

            if (~sending) begin
                send_count <= 11'd0;
                read_word  <= 8'd0;
                if (~pick_hold & response_valid) begin
                    source  <= SRC_RESPONSE;
                    sending <= 1'b1;
                end else if (~pick_hold & status_pending) begin
                    source  <= SRC_STATUS;
                    sending <= 1'b1;
                end else if (~pick_hold & ~status_queued & image_frame_ready) begin
                    source  <= SRC_IMAGE;
                    sending <= 1'b1;
                end
            end else if (send_take) begin
                send_count <= send_next;
                if (arbiter_last)
                    sending <= 1'b0;
            end

            // Account for a sent frame a cycle after its last byte
            frame_ended <= send_take & arbiter_last;
            if (frame_ended) begin
                if (source == SRC_IMAGE) begin
                    half_full[send_frame[0]] <= 1'b0;
                    send_frame               <= send_frame_next;
                    send_frame_next          <= send_frame_next + 1'b1;
                    if (send_frame == 8'd127)
                        image_leaving <= 1'b1;
                end
            end

            // Count a status frame when it is taken off the queue
            dump_dropped <= status_queue_pop;

            // End the image once the MAC passes the last byte of its last frame to the
            // pins, so that the next image starts only after it and a sys reset before it
            // leaves the dump open
            if (image_leaving & tx_frame_sent) begin
                image_leaving    <= 1'b0;
                image_active     <= 1'b0;
                image_done_pulse <= 1'b1;
                image_sent       <= 1'b1;
                dump_imaged      <= (image_channel == 5'd31);
            end
        end
    end

endmodule
