// Host register bridge
module host_bridge #(
    parameter [47:0] LOCAL_MAC = 48'h02_00_00_00_00_10,
    parameter [47:0] HOST_MAC  = 48'h02_00_00_00_00_20
) (
    input  wire        clk,
    input  wire        rst,

    // request frames from the host MAC
    input  wire        frame_valid,
    output wire        frame_ready,
    input  wire [7:0]  frame_data,
    input  wire        frame_last,
    input  wire [10:0] frame_length,
    input  wire        frame_up,

    // response frame to the transmit arbiter
    output reg         resp_valid,
    input  wire        resp_ready,
    output reg  [7:0]  resp_data,
    output wire        resp_last,

    // register bus to other units
    output reg         cfg_valid,
    input  wire        cfg_ready,
    output reg         cfg_write,
    output reg  [23:0] cfg_addr,
    output reg  [31:0] cfg_wdata,
    input  wire        cfg_rvalid,
    input  wire [31:0] cfg_rdata,
    input  wire [1:0]  cfg_status,

    // owned registers
    output reg         run,
    output reg  [8:0]  antenna_count,
    output reg  [7:0]  corr_headroom,
    output reg  [19:0] grid_limit_us,
    output reg         reboot,
    output reg  [3:0]  domain_reset,
    output reg  [1:0]  phy_reset,
    output wire        calibration_bank,
    output reg  [47:0] peer_mac,
    input  wire        dump_start,

    // status inputs
    input  wire        corr_link_up,
    input  wire        host_link_up,
    input  wire [1:0]  phy_interrupt,
    input  wire        count_dump_received,
    input  wire        count_dump_imaged,
    input  wire        count_dump_dropped,
    input  wire        count_duplicate,
    input  wire        count_fcs_error,
    input  wire        count_packet_dropped,
    input  wire        count_frame_dropped,
    input  wire        count_packet,
    input  wire        count_image_sent,
    input  wire        count_status_overflow,
    input  wire        count_request_dropped,
    input  wire [31:0] pps_seconds,
    input  wire [31:0] pps_cycles,
    input  wire [31:0] cycle_count,

    // MDIO master
    output reg         flash_request_valid,
    output reg  [1:0]  flash_request_op,
    output reg  [31:0] flash_request_address,
    output reg  [31:0] flash_request_data,
    input  wire        flash_reply_valid,
    input  wire [1:0]  flash_reply_status,
    input  wire [31:0] flash_reply_data,
    input  wire        flash_busy,

    output reg         mdio_start,
    output reg         mdio_port,
    output reg         mdio_write,
    output reg  [4:0]  mdio_phy,
    output reg  [4:0]  mdio_register,
    output reg  [15:0] mdio_wdata,
    input  wire        mdio_busy,
    input  wire [15:0] mdio_rdata,

    // core side: tables, bank copy and quasi-static settings
    input  wire        core_clk,
    input  wire        core_rst,
    output wire        table_valid,
    input  wire        table_ready,
    output wire [56:0] table_data,
    input  wire        table_status_valid,
    input  wire [1:0]  table_status,
    output wire        core_bank_copy_request,
    input  wire        core_bank_copy_done,
    output wire        core_settings_valid,
    output wire [17:0] core_settings
);

    localparam [31:0] ID_VALUE = 32'hCA57_0001;

    localparam ST_OK      = 2'd0;
    localparam ST_BUSY    = 2'd1;
    localparam ST_REFUSED = 2'd2;
    localparam ST_ADDRESS = 2'd3;

    localparam R_HEADER = 4'd0;
    localparam R_CHECK  = 4'd1;
    localparam R_OP     = 4'd2;
    localparam R_EXEC   = 4'd3;
    localparam R_TABLE  = 4'd4;
    localparam R_TWAIT  = 4'd5;
    localparam R_CFG    = 4'd6;
    localparam R_CWAIT  = 4'd7;
    localparam R_STORE0 = 4'd8;
    localparam R_STORE1 = 4'd9;
    localparam R_SEND   = 4'd10;
    localparam R_SKIP   = 4'd11;
    localparam R_DECODE = 4'd12;
    localparam R_FLASH  = 4'd13;
    localparam R_LOCAL  = 4'd14;

    reg [3:0] state;

    // Request fields
    reg [10:0] offset;
    reg        offset_moved;
    reg [47:0] host_mac;
    reg [15:0] ether_type;
    reg [7:0]  frame_type;
    reg [7:0]  version;
    reg [15:0] tag;
    reg [7:0]  op_count;
    reg [6:0]  op_index;
    reg [2:0]  op_byte;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [63:0] op_word;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [3:0]  data_byte_zero;
    reg [1:0]  result_status;
    reg [31:0] result_data;
    reg [9:0]  timeout;
    reg        timeout_end;
    reg        waiting;
    wire       wait_restart = ~((state == R_TWAIT) | (state == R_CFG) | (state == R_CWAIT)) |
                              ((state == R_CFG) & cfg_ready);
    reg        request_ended;
    reg [10:0] request_length;
    reg        length_ok;
    reg        count_ok;
    reg        last_op;

    wire [1:0]  op_code = op_word[63:62];
    wire [23:0] op_address = op_word[55:32];
    wire [31:0] op_data = op_word[31:0];
    wire        op_is_write = (op_code == 2'd1);

    // Counters
    reg [31:0] dumps_received;
    reg [31:0] dumps_imaged;
    reg [31:0] dumps_dropped;
    reg [31:0] duplicates;
    reg [31:0] fcs_errors;
    reg [31:0] packets_dropped;
    reg [31:0] packets;
    reg [31:0] images_sent;
    reg [31:0] status_overflows;
    reg [31:0] requests_dropped;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            dumps_received  <= 32'd0;
            dumps_imaged    <= 32'd0;
            dumps_dropped   <= 32'd0;
            duplicates      <= 32'd0;
            fcs_errors      <= 32'd0;
            packets_dropped <= 32'd0;
            packets         <= 32'd0;
            images_sent     <= 32'd0;
            status_overflows <= 32'd0;
            requests_dropped <= 32'd0;
        end else begin
            dumps_received  <= dumps_received  + {31'd0, count_dump_received};
            dumps_imaged    <= dumps_imaged    + {31'd0, count_dump_imaged};
            dumps_dropped   <= dumps_dropped   + {31'd0, count_dump_dropped};
            duplicates      <= duplicates      + {31'd0, count_duplicate};
            fcs_errors      <= fcs_errors      + {31'd0, count_fcs_error};
            packets_dropped <= packets_dropped + {31'd0, count_packet_dropped} + {31'd0, count_frame_dropped};
            packets         <= packets         + {31'd0, count_packet};
            images_sent     <= images_sent     + {31'd0, count_image_sent};
            status_overflows <= status_overflows + {31'd0, count_status_overflow};
            requests_dropped <= requests_dropped + {31'd0, count_request_dropped};
        end
    end

    // Calibration bank and commit
    reg  active_bank;
    reg  commit_requested;
    reg  commit_swapped;
    wire copy_done_at_sys;

    assign calibration_bank = active_bank ^ (commit_requested & ~commit_swapped);
    wire commit_pending = commit_requested;

    sync_bit u_copy_done (.clk(clk), .rst(rst), .d(core_bank_copy_done), .q(copy_done_at_sys));
    sync_bit u_copy_request (.clk(core_clk), .rst(core_rst), .d(commit_swapped), .q(core_bank_copy_request));

    // Decode, registered a cycle before the op runs
    reg        is_local;
    reg        is_flash;
    reg        is_banked;
    reg        is_static;
    reg [31:0] local_data;
    reg [7:0]  local_write;
    reg        exec_to_flash;
    reg        exec_to_table;
    reg [1:0]  exec_status;
    reg        exec_flash;
    reg        exec_config;
    reg [1:0]  decode_status;
    reg [31:0] decode_data;
    wire       is_table = is_banked | is_static;

    // Split the decode over two cycles: small facts about the op first,
    // then the status and the read data from those registers
    reg [1:0]  address_group;
    reg        address_bad;
    reg        word_read_only;
    reg        word_write_only;
    reg        word_control;
    reg        word_antennas;
    reg        word_headroom;
    reg        word_grid_limit;
    reg        word_mdio;
    reg        word_reset;
    reg        word_erase;
    reg        word_phy_reset;
    reg        count_out_of_range;
    reg        headroom_too_large;
    reg        limit_out_of_range;
    reg [31:0] group_data [0:3];
    reg        word_known;

    // Sort the word index into the classes that the status depends on
    always @(*) begin
        word_known = 1'b1;
        case (op_address[7:2])
            6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h06, 6'h07: ;
            6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F: ;
            6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16: ;
            default: word_known = 1'b0;
        endcase
    end

    // Form the facts in every cycle. op_word holds still from R_DECODE until
    // the op is stored, so they are settled by R_LOCAL. The range checks take
    // a zero flag of each data byte, formed as the byte is shifted in, to
    // avoid a 32-bit compare.
    always @(posedge clk) begin
        address_group      <= op_address[6:5];
        address_bad        <= (op_address[23:8] != 16'd0) | (op_address[1:0] != 2'b00) |
                              (~op_is_write & (op_code != 2'd0)) | ~word_known;
        word_read_only     <= (op_address[7:2] == 6'h00) | (op_address[7:2] == 6'h02) |
                              ((op_address[7:2] >= 6'h08) & (op_address[7:2] <= 6'h13)) |
                              (op_address[7:2] == 6'h15);
        word_write_only    <= (op_address[7:2] == 6'h05) | (op_address[7:2] == 6'h06);
        word_control       <= (op_address[7:2] == 6'h01);
        word_antennas      <= (op_address[7:2] == 6'h03);
        word_headroom      <= (op_address[7:2] == 6'h04);
        word_grid_limit    <= (op_address[7:2] == 6'h07);
        word_mdio          <= (op_address[7:2] == 6'h14);
        word_reset         <= (op_address[7:2] == 6'h05);
        word_erase         <= (op_address[7:2] == 6'h06);
        word_phy_reset     <= (op_address[7:2] == 6'h16);
        count_out_of_range <= (&data_byte_zero[3:1] & (op_data[7:1] == 7'd0)) |
                              ~&data_byte_zero[3:2] | (op_data[15:0] > 16'd264);
        headroom_too_large <= ~&data_byte_zero[3:1];
        limit_out_of_range <= &data_byte_zero | ~data_byte_zero[3] | (op_data[23:20] != 4'd0);

        case (op_address[4:2])
            3'd0:    group_data[0] <= ID_VALUE;
            3'd1:    group_data[0] <= {29'd0, 1'b0, commit_pending, run};
            3'd2:    group_data[0] <= {27'd0, flash_busy, host_link_up, corr_link_up, commit_pending, active_bank};
            3'd3:    group_data[0] <= {23'd0, antenna_count};
            3'd4:    group_data[0] <= {24'd0, corr_headroom};
            3'd7:    group_data[0] <= {12'd0, grid_limit_us};
            default: group_data[0] <= 32'd0;
        endcase
        case (op_address[4:2])
            3'd0:    group_data[1] <= dumps_received;
            3'd1:    group_data[1] <= dumps_imaged;
            3'd2:    group_data[1] <= dumps_dropped;
            3'd3:    group_data[1] <= duplicates;
            3'd4:    group_data[1] <= fcs_errors;
            3'd5:    group_data[1] <= packets_dropped;
            3'd6:    group_data[1] <= packets;
            default: group_data[1] <= images_sent;
        endcase
        case (op_address[4:2])
            3'd0:    group_data[2] <= pps_seconds;
            3'd1:    group_data[2] <= pps_cycles;
            3'd2:    group_data[2] <= cycle_count;
            3'd3:    group_data[2] <= status_overflows;
            3'd4:    group_data[2] <= {mdio_busy, 13'd0, phy_interrupt, mdio_rdata};
            3'd5:    group_data[2] <= requests_dropped;
            3'd6:    group_data[2] <= {30'd0, phy_reset};
            default: group_data[2] <= 32'd0;
        endcase
        group_data[3] <= 32'd0;
    end

    wire refuse_read  = ~op_is_write & word_write_only;
    wire refuse_write = op_is_write & (word_read_only |
                                       (word_antennas & (run | count_out_of_range)) |
                                       (word_headroom & (run | headroom_too_large)) |
                                       (word_grid_limit & (run | limit_out_of_range)));
    wire write_busy   = op_is_write & ((word_control & op_data[1] & commit_pending) |
                                       (word_mdio & mdio_busy));

    always @(*) begin
        if (address_bad)
            decode_status = ST_ADDRESS;
        else if (refuse_read | refuse_write)
            decode_status = ST_REFUSED;
        else if (write_busy)
            decode_status = ST_BUSY;
        else
            decode_status = ST_OK;
    end

    // Pick read data by word index alone. Addresses outside the map have
    // already been given a bad address status.
    always @(*) decode_data = group_data[address_group];

    // Register the flash reply before it meets the op logic
    // The flash controller sits by its pins, away from the bridge. Its data
    // is 0 unless the status is 0.
    reg        flash_answered;
    reg [1:0]  flash_answer_status;
    reg [31:0] flash_answer_data;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            flash_answered      <= 1'b0;
            flash_answer_status <= 2'd0;
            flash_answer_data   <= 32'd0;
        end else begin
            flash_answered      <= flash_reply_valid;
            flash_answer_status <= flash_reply_status;
            flash_answer_data   <= flash_reply_data;
        end
    end

    // Table writes cross to the core with a status per write
    // The push and its word come straight from registers, and the FIFO's
    // ready and up flags are registered before the state machine sees them,
    // so no logic path runs between the bridge and the FIFO. Both flags are
    // therefore a cycle old in R_TABLE. The FIFO still gates the push with
    // its own ready, and R_TWAIT answers busy when the core side went down.
    wire        table_push_ready;
    wire        table_up;
    reg         table_room;
    reg         table_alive;
    reg         table_push;
    reg  [56:0] table_word;
    wire        status_valid_sys;
    wire [1:0]  status_sys;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            table_room  <= 1'b0;
            table_alive <= 1'b0;
        end else begin
            table_room  <= table_push_ready;
            table_alive <= table_up;
        end
    end

    async_fifo #(.WIDTH(57), .DEPTH_LOG2(4)) u_table_fifo (
        .wr_clk(clk), .wr_rst(rst), .wr_valid(table_push), .wr_ready(table_push_ready),
        .wr_data(table_word), .wr_up(table_up),
        .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(table_valid), .rd_ready(table_ready),
        .rd_data(table_data), .rd_up());

    async_fifo #(.WIDTH(2), .DEPTH_LOG2(4)) u_status_fifo (
        .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(table_status_valid), .wr_ready(),
        .wr_data(table_status), .wr_up(),
        .rd_clk(clk), .rd_rst(rst), .rd_valid(status_valid_sys), .rd_ready(1'b1),
        .rd_data(status_sys), .rd_up());

    // Settings for the core, sent again whenever they change
    reg  [17:0] settings_sent;
    reg         settings_changed;
    reg         settings_push;
    wire        settings_ready;
    wire [17:0] settings_now = {run, antenna_count, corr_headroom};

    handshake #(.WIDTH(18)) u_settings (
        .src_clk(clk), .src_rst(rst), .src_valid(settings_push), .src_ready(settings_ready),
        .src_data(settings_now),
        .dst_clk(core_clk), .dst_rst(core_rst), .dst_valid(core_settings_valid), .dst_ready(1'b1),
        .dst_data(core_settings));

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            settings_sent    <= 18'h3FFFF;
            settings_push    <= 1'b0;
            settings_changed <= 1'b0;
        end else begin
            settings_push <= 1'b0;
            settings_changed <= (settings_now != settings_sent);
            if (settings_ready & ~settings_push & settings_changed) begin
                settings_push <= 1'b1;
                settings_sent <= settings_now;
            end
        end
    end

    // Response store, two 32-bit words per op
    wire [31:0] response_word;
    reg  [31:0] send_word;
    reg        store_enable;
    reg [6:0]  store_address;
    reg [31:0] store_word;

    reg [10:0] send_count;
    wire       send_take = resp_valid & resp_ready;
    reg  [6:0]   read_address;
    reg  [10:0]  send_remaining;
    wire [10:0]  send_next = send_count + 1'b1;

    // Judge the payload and the word loads on the next count, so that they
    // are registers when the byte is taken
    reg          in_payload;
    reg          load_due;
    reg          first_byte;
    reg  [31:0]  send_rest;
    wire         load_word = send_take & load_due;

    // Keep the memory output off the byte path: hold the current word in
    // a register and read the next one while it is sent
    eth_ram #(.WIDTH(32), .ADDRESS_WIDTH(7)) u_response_store (
        .write_clk(clk), .write_enable(store_enable), .write_address(store_address),
        .write_data(store_word), .read_clk(clk), .read_enable(1'b1), .read_address(read_address),
        .output_enable(1'b1), .read_data(response_word));

    always @(posedge clk) begin
        if (load_word)
            send_word <= response_word;
        if (send_take)
            send_rest <= first_byte ? {send_word[23:0], 8'd0} : {send_rest[23:0], 8'd0};
    end

    // Flag the last byte beside the down counter
    reg resp_last_flag;
    assign resp_last = resp_last_flag;

    // Load the header before the frame and shift it out
    reg  [367:0] header_shift;
    wire [367:0] header_load = {HOST_MAC, LOCAL_MAC, 16'h88B6, 8'd3, 8'd1, tag,
                                96'd0, op_count, 120'd0};
    wire [7:0]   header_byte = header_shift[367:360];

    // The load is judged on a delayed copy of the state, which is safe because
    // no byte is taken in the first cycle of R_SEND.
    reg in_send;
    always @(posedge clk) begin
        in_send <= (state == R_SEND);
        if (~in_send)
            header_shift <= header_load;
        else if (send_take)
            header_shift <= {header_shift[359:0], 8'd0};
    end

    always @(*) begin
        if (~in_payload)
            resp_data = header_byte;
        else
            resp_data = first_byte ? send_word[31:24] : send_rest[31:24];
    end

    // Request handling
    wire take = frame_valid & frame_ready;
    assign frame_ready = (state == R_HEADER) | (state == R_OP) | (state == R_SKIP);

    wire [10:0] expected_length = 11'd46 + {op_count[7:0], 3'b000};

    // Capture each header field at its offset
    // The capture needs neither the state nor the handshake. The offset is
    // between 1 and 45 only in R_HEADER, where it moves on a take alone, so
    // the last byte that a field register loads is the header byte.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            host_mac   <= 48'd0;
            ether_type <= 16'd0;
            frame_type <= 8'd0;
            version    <= 8'd0;
            tag        <= 16'd0;
            op_count   <= 8'd0;
        end else begin
            case (offset)
                11'd6:  host_mac[47:40]  <= frame_data;
                11'd7:  host_mac[39:32]  <= frame_data;
                11'd8:  host_mac[31:24]  <= frame_data;
                11'd9:  host_mac[23:16]  <= frame_data;
                11'd10: host_mac[15:8]   <= frame_data;
                11'd11: host_mac[7:0]    <= frame_data;
                11'd12: ether_type[15:8] <= frame_data;
                11'd13: ether_type[7:0]  <= frame_data;
                11'd14: frame_type       <= frame_data;
                11'd15: version          <= frame_data;
                11'd16: tag[15:8]        <= frame_data;
                11'd17: tag[7:0]         <= frame_data;
                11'd30: op_count         <= frame_data;
                default: ;
            endcase
        end
    end


    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state            <= R_HEADER;
            offset           <= 11'd0;
            offset_moved     <= 1'b0;
            peer_mac         <= 48'hFFFF_FFFF_FFFF;
            op_index         <= 7'd0;
            op_byte          <= 3'd0;
            op_word          <= 64'd0;
            data_byte_zero   <= 4'hF;
            result_status    <= 2'd0;
            result_data      <= 32'd0;
            timeout          <= 10'd0;
            timeout_end      <= 1'b0;
            waiting          <= 1'b0;
            request_ended    <= 1'b0;
            request_length   <= 11'd0;
            length_ok        <= 1'b0;
            count_ok         <= 1'b0;
            last_op          <= 1'b0;
            is_local         <= 1'b0;
            is_flash         <= 1'b0;
            flash_request_valid   <= 1'b0;
            flash_request_op      <= 2'd0;
            flash_request_address <= 32'd0;
            flash_request_data    <= 32'd0;
            is_banked        <= 1'b0;
            is_static        <= 1'b0;
            local_data       <= 32'd0;
            local_write      <= 8'd0;
            exec_to_flash    <= 1'b0;
            exec_to_table    <= 1'b0;
            exec_status      <= 2'd0;
            exec_flash       <= 1'b0;
            exec_config      <= 1'b0;
            run              <= 1'b0;
            antenna_count    <= 9'd256;
            corr_headroom    <= 8'd0;
            grid_limit_us    <= 20'd125000;
            reboot           <= 1'b0;
            domain_reset     <= 4'd0;
            phy_reset        <= 2'b00;
            active_bank      <= 1'b0;
            commit_requested <= 1'b0;
            commit_swapped   <= 1'b0;
            mdio_start       <= 1'b0;
            mdio_port        <= 1'b0;
            mdio_write       <= 1'b0;
            mdio_phy         <= 5'd0;
            mdio_register    <= 5'd0;
            mdio_wdata       <= 16'd0;
            cfg_valid        <= 1'b0;
            cfg_write        <= 1'b0;
            cfg_addr         <= 24'd0;
            cfg_wdata        <= 32'd0;
            table_push       <= 1'b0;
            table_word       <= 57'd0;
            store_enable     <= 1'b0;
            store_address    <= 7'd0;
            store_word       <= 32'd0;
            resp_valid       <= 1'b0;
            send_count       <= 11'd0;
            in_payload       <= 1'b0;
            load_due         <= 1'b0;
            first_byte       <= 1'b0;
            send_remaining   <= 11'd0;
            resp_last_flag   <= 1'b0;
            read_address     <= 7'd0;
        end else begin
            reboot       <= 1'b0;
            domain_reset <= 4'd0;
            mdio_start   <= 1'b0;
            table_push   <= 1'b0;
            store_enable <= 1'b0;
            flash_request_valid <= 1'b0;

            // Count the cycles of a wait for the core or a table status
            // The count runs in the three wait states and restarts when the
            // core takes a request. The counter follows the wait a cycle
            // late, so that the core's ready reaches only the end flag, and
            // the flag compares with one less to keep the limit at 1,024.
            waiting <= ~wait_restart;
            if (waiting)
                timeout <= timeout + 1'b1;
            else
                timeout <= 10'd0;
            timeout_end <= ~wait_restart & waiting & (timeout == 10'h3FD);

            // Register the read data and one write strobe per register
            // They are formed in every cycle and used only in R_EXEC, a cycle
            // after R_LOCAL, so they hold the values that R_LOCAL saw.
            local_data   <= (~is_local | address_bad | word_write_only) ? 32'd0 : decode_data;
            local_write  <= {8{op_is_write & ~address_bad}} &
                            {word_phy_reset, word_mdio & ~mdio_busy,
                             word_grid_limit & ~run & ~limit_out_of_range, word_erase, word_reset,
                             word_headroom & ~run & ~headroom_too_large,
                             word_antennas & ~run & ~count_out_of_range,
                             word_control & ~(op_data[1] & commit_pending)};

            // Choose the state after R_EXEC and its status in the same way
            // The next state is kept as flags, so that every transition of the
            // state register is a constant and synthesis encodes it one-hot.
            exec_flash    <= is_flash & (op_address[1:0] == 2'b00) & ~op_code[1];
            exec_config   <= ~is_local & ~is_flash & ~is_table & ~op_code[1];
            exec_to_flash <= (is_local & op_is_write & ~address_bad & word_erase) |
                             (is_flash & (op_address[1:0] == 2'b00) & ~op_code[1]);
            exec_to_table <= 1'b0;
            if (is_local) begin
                exec_status <= decode_status;
            end else if (is_flash) begin
                exec_status <= ST_ADDRESS;
            end else if (is_table) begin
                if ((op_address[1:0] != 2'b00) | op_code[1])
                    exec_status <= ST_ADDRESS;
                else if (~op_is_write)
                    exec_status <= ST_REFUSED;
                else if (is_banked & commit_pending)
                    exec_status <= ST_BUSY;
                else if (is_static & run)
                    exec_status <= ST_REFUSED;
                else begin
                    exec_status   <= ST_OK;
                    exec_to_table <= 1'b1;
                end
            end else if (op_code[1]) begin
                exec_status <= ST_ADDRESS;
            end else begin
                exec_status <= ST_OK;
            end

            // Swap at the dump start after a commit, finish when the core has copied
            if (dump_start & commit_requested & ~commit_swapped) begin
                active_bank    <= ~active_bank;
                commit_swapped <= 1'b1;
            end
            if (commit_swapped & copy_done_at_sys) begin
                commit_requested <= 1'b0;
                commit_swapped   <= 1'b0;
            end

            case (state)
                R_HEADER: begin
                    // Judge the op count and length while the header is still arriving.
                    // Short requests arrive padded to the 60-byte minimum.
                    request_length <= expected_length;
                    count_ok       <= (op_count != 8'd0) & (op_count <= 8'd64);
                    length_ok      <= (frame_length == request_length) |
                                      ((request_length < 11'd60) & (frame_length == 11'd60));
                    if (take) begin
                        offset <= offset + 1'b1;
                        if (frame_last)
                            offset <= 11'd0;
                        else if (offset == 11'd45)
                            state <= R_CHECK;
                    end
                end

                R_CHECK: begin
                    request_ended <= 1'b0;
                    op_index <= 7'd0;
                    op_byte  <= 3'd0;
                    if ((ether_type == 16'h88B6) & (frame_type == 8'd2) & (version == 8'd1) &
                        count_ok & length_ok) begin
                        peer_mac <= host_mac;
                        state    <= R_OP;
                    end
                    else
                        state <= R_SKIP;
                end

                R_OP: begin
                    if (take) begin
                        op_word <= {op_word[55:0], frame_data};
                        data_byte_zero <= {data_byte_zero[2:0], frame_data == 8'd0};
                        op_byte <= op_byte + 1'b1;
                        if (frame_last)
                            request_ended <= 1'b1;
                        if (op_byte == 3'd7)
                            state <= R_DECODE;
                    end
                end

                R_DECODE: begin
                    is_local     <= (op_address[23:16] == 8'h00);
                    is_flash     <= (op_address[23:20] != 4'h0);
                    is_banked    <= (op_address >= 24'h010000) & (op_address <= 24'h015283);
                    is_static    <= (op_address >= 24'h020000) & (op_address <= 24'h0213FF);
                    state        <= R_LOCAL;
                end

                R_LOCAL: begin
                    state <= R_EXEC;
                end

                R_EXEC: begin
                    result_status <= exec_status;
                    result_data   <= op_is_write ? op_data : local_data;
                    if (exec_to_flash)
                        state <= R_FLASH;
                    else if (exec_to_table)
                        state <= R_TABLE;
                    else if (exec_config)
                        state <= R_CFG;
                    else
                        state <= R_STORE0;

                    // Send an erase or a flash access, which gives the status
                    if (local_write[4]) begin
                        flash_request_valid   <= 1'b1;
                        flash_request_op      <= 2'd2;
                        flash_request_address <= op_data;
                    end
                    if (exec_flash) begin
                        flash_request_valid   <= 1'b1;
                        flash_request_op      <= {1'b0, op_is_write};
                        flash_request_address <= {8'd0, op_address - 24'h100000};
                        flash_request_data    <= op_data;
                    end
                    if (exec_config) begin
                        cfg_valid <= 1'b1;
                        cfg_write <= op_is_write;
                        cfg_addr  <= op_address;
                        cfg_wdata <= op_data;
                    end

                    if (local_write[0]) begin
                        run <= op_data[0];
                        if (op_data[1])
                            commit_requested <= 1'b1;
                        reboot <= op_data[2];
                    end
                    if (local_write[1])
                        antenna_count <= op_data[8:0];
                    if (local_write[2])
                        corr_headroom <= op_data[7:0];
                    if (local_write[3])
                        domain_reset <= op_data[3:0];
                    if (local_write[5])
                        grid_limit_us <= op_data[19:0];
                    if (local_write[6]) begin
                        mdio_start    <= 1'b1;
                        mdio_write    <= op_data[28];
                        mdio_port     <= op_data[26];
                        mdio_phy      <= op_data[25:21];
                        mdio_register <= op_data[20:16];
                        mdio_wdata    <= op_data[15:0];
                    end
                    if (local_write[7])
                        phy_reset <= op_data[1:0];
                end

                R_FLASH: begin
                    if (flash_answered) begin
                        result_status <= flash_answer_status;
                        result_data   <= op_is_write ? op_data : flash_answer_data;
                        state         <= R_STORE0;
                    end
                end

                R_TABLE: begin
                    if (~table_alive) begin
                        result_status <= ST_BUSY;
                        state         <= R_STORE0;
                    end else if (table_room) begin
                        table_push <= 1'b1;
                        table_word <= {~active_bank, op_address, op_data};
                        state      <= R_TWAIT;
                    end
                end

                R_TWAIT: begin
                    if (status_valid_sys) begin
                        result_status <= status_sys;
                        state         <= R_STORE0;
                    end else if (~table_alive | timeout_end) begin
                        result_status <= ST_BUSY;
                        state         <= R_STORE0;
                    end
                end

                R_CFG: begin
                    if (cfg_ready) begin
                        cfg_valid <= 1'b0;
                        state     <= R_CWAIT;
                    end else if (timeout_end) begin
                        cfg_valid     <= 1'b0;
                        result_status <= ST_ADDRESS;
                        state         <= R_STORE0;
                    end
                end

                R_CWAIT: begin
                    if (cfg_rvalid) begin
                        result_status <= cfg_status;
                        result_data   <= cfg_write ? op_data : cfg_rdata;
                        state         <= R_STORE0;
                    end else if (timeout_end) begin
                        result_status <= ST_ADDRESS;
                        state         <= R_STORE0;
                    end
                end

                R_STORE0: begin
                    last_op       <= ({1'b0, op_index} + 8'd1 == op_count);
                    store_enable  <= 1'b1;
                    store_address <= {op_index[5:0], 1'b0};
                    store_word    <= {op_code, result_status, 4'd0, op_address};
                    state         <= R_STORE1;
                end

                R_STORE1: begin
                    store_enable  <= 1'b1;
                    store_address <= {op_index[5:0], 1'b1};
                    store_word    <= result_data;
                    op_index      <= op_index + 1'b1;
                    if (last_op) begin
                        send_count     <= 11'd0;
                        in_payload     <= 1'b0;
                        load_due       <= 1'b0;
                        first_byte     <= 1'b0;
                        send_remaining <= request_length;
                        resp_last_flag <= (request_length == 11'd1);
                        read_address   <= 7'd0;
                        state       <= R_SEND;
                    end else begin
                        state <= R_OP;
                    end
                end

                R_SEND: begin
                    offset <= 11'd0;
                    if (~resp_valid & ~store_enable) begin
                        resp_valid <= 1'b1;
                    end else if (send_take & resp_last) begin
                        resp_valid <= 1'b0;
                        state      <= request_ended ? R_HEADER : R_SKIP;
                    end
                end

                default: begin
                    if (take & frame_last) begin
                        offset <= 11'd0;
                        state  <= R_HEADER;
                    end
                end
            endcase

            // Step the response bytes
            // resp_valid is set only in R_SEND, so a taken byte needs no state test.
            if (send_take) begin
                send_count     <= send_next;
                in_payload     <= (send_count >= 11'd45);
                first_byte     <= load_due;
                load_due       <= (send_count[1:0] == 2'd0) & (send_count >= 11'd44);
                send_remaining <= send_remaining - 1'b1;
                resp_last_flag <= (send_remaining == 11'd2);
                if (load_word)
                    read_address <= read_address + 1'b1;
            end

            // Drop a request cut off by a receive reset
            // The offset test is a cycle late, which only delays the drop,
            // because the reset holds frame_up low for several cycles.
            offset_moved <= (offset != 11'd0);
            if (~frame_up & ((state == R_HEADER & offset_moved) | (state == R_CHECK) |
                             (state == R_OP) | (state == R_SKIP))) begin
                offset <= 11'd0;
                state  <= R_HEADER;
            end
        end
    end

endmodule
