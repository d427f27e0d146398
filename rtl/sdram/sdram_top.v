// SDRAM subsystem
module sdram_top #(
    parameter [5:0] PORT_READ        = 6'b101010,
    parameter [5:0] PORT_WRITE       = 6'b010101,
    parameter [5:0] PORT_SYS_CLOCK   = 6'b100000,
    parameter [5:0] URGENT_PORTS     = 6'b000101,
    parameter       URGENT_STREAK    = 4,
    parameter       DATA_ADDR_BITS   = 9,
    parameter       COUNTER_BITS     = 24,
    parameter       INIT_WAIT        = 25000,
    parameter       REFRESH_INTERVAL = 1860,
    parameter       T_RCD            = 3,
    parameter       READ_LATENCY     = 5
) (
    input  wire         sys_clk,
    input  wire         sys_reset,
    input  wire         core_clk,
    input  wire         core_reset,
    // Not used, because read data is captured on sys_clk
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         sdram_capture_clk,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire [5:0]   req_valid,
    output wire [5:0]   req_ready,
    input  wire [5:0]   req_write,
    input  wire [125:0] req_addr,
    input  wire [5:0]   wdata_valid,
    output wire [5:0]   wdata_ready,
    input  wire [191:0] wdata,
    output wire [5:0]   rdata_valid,
    output wire [191:0] rdata,
    output wire [5:0]   wdone,
    output wire [5:0]   port_ready,

    output wire         sdram_a_cke,
    output wire         sdram_a_cs_n,
    output wire         sdram_a_ras_n,
    output wire         sdram_a_cas_n,
    output wire         sdram_a_we_n,
    output wire [1:0]   sdram_a_ba,
    output wire [11:0]  sdram_a_addr,
    output wire [3:0]   sdram_a_dqm,
    output wire [31:0]  sdram_a_dq_out,
    output wire [31:0]  sdram_a_dq_oe,
    input  wire [31:0]  sdram_a_dq_in,

    output wire         sdram_b_cke,
    output wire         sdram_b_cs_n,
    output wire         sdram_b_ras_n,
    output wire         sdram_b_cas_n,
    output wire         sdram_b_we_n,
    output wire [1:0]   sdram_b_ba,
    output wire [11:0]  sdram_b_addr,
    output wire [3:0]   sdram_b_dqm,
    output wire [31:0]  sdram_b_dq_out,
    output wire [31:0]  sdram_b_dq_oe,
    input  wire [31:0]  sdram_b_dq_in,

    output wire [1:0]   status_init_done,
    output wire [1:0]   status_refresh,
    output wire [5:0]   status_port_error,
    output wire [6*COUNTER_BITS-1:0] status_port_bursts,
    output wire [6*COUNTER_BITS-1:0] status_port_busy,
    output reg  [2*COUNTER_BITS-1:0] status_data_cycles
);

    wire [5:0]   head_valid;
    wire [5:0]   head_write;
    wire [125:0] head_addr;
    wire [5:0]   head_pop;
    wire [5:0]   wdata_burst;
    wire [5:0]   wdata_spare;
    wire [5:0]   wdata_read;
    wire [197:0] sys_wdata;
    wire [5:0]   read_space;
    wire [5:0]   rdata_push;
    wire [191:0] sys_rdata;
    wire [11:0]  wdone_count;
    wire [5:0]   port_idle;

    wire [1:0]   cmd_valid;
    wire [1:0]   cmd_ready;
    wire [1:0]   cmd_write;
    wire [3:0]   cmd_bank;
    wire [23:0]  cmd_row;
    wire [11:0]  cmd_column;
    wire [5:0]   cmd_tag;
    wire [3:0]   next_slot;
    wire [1:0]   load_valid;
    wire [3:0]   load_slot;
    wire [5:0]   load_index;
    wire [65:0]  load_data;
    wire [1:0]   read_valid;
    wire [63:0]  read_data;
    wire [5:0]   read_tag;
    wire [1:0]   read_last;
    wire [1:0]   write_issued;
    wire [5:0]   write_tag;
    wire [1:0]   data_cycle;
    wire [63:0]  capture_data;

    // The ports take the end of the power-up sequence from a register of their own, because
    // each controller sits beside its pins, far from the ports. It rises a cycle after the
    // later of the two controllers' flags, and it falls with sys_reset as they do.
    reg init_done;

    always @(posedge sys_clk or posedge sys_reset)
        if (sys_reset)
            init_done <= 1'b0;
        else
            init_done <= &status_init_done;

    // Controller and pin reset copies

    // Give each controller and the pin registers of each I/O bank their own copy of
    // sys_reset, set at once and released one cycle later, so that no reset net reaches
    // across the die. Device A has its command pins in bank 7 and its data pins in
    // bank 6, device B in banks 2 and 3. The ports and the arbiter take sys_reset
    // itself. The keep on each process stops yosys from merging the copies.
    reg device_a_reset;
    reg device_b_reset;
    reg bank7_reset;
    reg bank6_reset;
    reg bank2_reset;
    reg bank3_reset;

    (* keep *) always @(posedge sys_clk or posedge sys_reset) if (sys_reset) device_a_reset <= 1'b1; else device_a_reset <= 1'b0;
    (* keep *) always @(posedge sys_clk or posedge sys_reset) if (sys_reset) device_b_reset <= 1'b1; else device_b_reset <= 1'b0;
    (* keep *) always @(posedge sys_clk or posedge sys_reset) if (sys_reset) bank7_reset <= 1'b1; else bank7_reset <= 1'b0;
    (* keep *) always @(posedge sys_clk or posedge sys_reset) if (sys_reset) bank6_reset <= 1'b1; else bank6_reset <= 1'b0;
    (* keep *) always @(posedge sys_clk or posedge sys_reset) if (sys_reset) bank2_reset <= 1'b1; else bank2_reset <= 1'b0;
    (* keep *) always @(posedge sys_clk or posedge sys_reset) if (sys_reset) bank3_reset <= 1'b1; else bank3_reset <= 1'b0;

    // Client ports
    genvar port;
    generate
        for (port = 0; port < 6; port = port + 1) begin : g_port
            wire client_clk   = PORT_SYS_CLOCK[port] ? sys_clk : core_clk;
            wire client_reset = PORT_SYS_CLOCK[port] ? sys_reset : core_reset;

            sdram_client_port #(
                .HAS_READ(PORT_READ[port]),
                .HAS_WRITE(PORT_WRITE[port]),
                .DATA_ADDR_BITS(DATA_ADDR_BITS)
            ) u_port (
                .client_clk(client_clk),
                .client_reset(client_reset),
                .req_valid(req_valid[port]),
                .req_ready(req_ready[port]),
                .req_write(req_write[port]),
                .req_addr(req_addr[port*21 +: 21]),
                .wdata_valid(wdata_valid[port]),
                .wdata_ready(wdata_ready[port]),
                .wdata(wdata[port*32 +: 32]),
                .rdata_valid(rdata_valid[port]),
                .rdata(rdata[port*32 +: 32]),
                .wdone(wdone[port]),
                .port_ready(port_ready[port]),
                .sys_clk(sys_clk),
                .sys_reset(sys_reset),
                .sys_init_done(init_done),
                .sys_head_valid(head_valid[port]),
                .sys_head_write(head_write[port]),
                .sys_head_addr(head_addr[port*21 +: 21]),
                .sys_head_pop(head_pop[port]),
                .sys_wdata_burst(wdata_burst[port]),
                .sys_wdata_spare(wdata_spare[port]),
                .sys_wdata_read(wdata_read[port]),
                .sys_wdata(sys_wdata[port*33 +: 33]),
                .sys_read_space(read_space[port]),
                .sys_rdata_push(rdata_push[port]),
                .sys_rdata(sys_rdata[port*32 +: 32]),
                .sys_wdone_count(wdone_count[port*2 +: 2]),
                .sys_port_idle(port_idle[port]),
                // verilator lint_off PINCONNECTEMPTY
                .sys_discard(),
                // verilator lint_on PINCONNECTEMPTY
                .sys_error(status_port_error[port])
            );
        end
    endgenerate

    sdram_arbiter #(
        .PORTS(6),
        .URGENT_PORTS(URGENT_PORTS),
        .URGENT_STREAK(URGENT_STREAK),
        .COUNTER_BITS(COUNTER_BITS)
    ) u_arbiter (
        .clk(sys_clk),
        .reset(sys_reset),
        .head_valid(head_valid),
        .head_write(head_write),
        .head_addr(head_addr),
        .head_pop(head_pop),
        .wdata_burst(wdata_burst),
        .wdata_spare(wdata_spare),
        .wdata_read(wdata_read),
        .wdata(sys_wdata),
        .read_space(read_space),
        .rdata_push(rdata_push),
        .rdata(sys_rdata),
        .wdone_count(wdone_count),
        .port_idle(port_idle),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_write(cmd_write),
        .cmd_bank(cmd_bank),
        .cmd_row(cmd_row),
        .cmd_column(cmd_column),
        .cmd_tag(cmd_tag),
        .next_slot(next_slot),
        .load_valid(load_valid),
        .load_slot(load_slot),
        .load_index(load_index),
        .load_data(load_data),
        .read_valid(read_valid),
        .read_data(read_data),
        .read_tag(read_tag),
        .read_last(read_last),
        .write_issued(write_issued),
        .write_tag(write_tag),
        .port_bursts(status_port_bursts),
        .port_busy_cycles(status_port_busy)
    );

    // Device A
    sdram_capture u_capture_a (
        .clk(sys_clk),
        .reset(bank6_reset),
        .dq_in(sdram_a_dq_in),
        .data(capture_data[31:0])
    );

    sdram_ctrl #(
        .INIT_WAIT(INIT_WAIT),
        .REFRESH_INTERVAL(REFRESH_INTERVAL),
        .T_RCD(T_RCD),
        .READ_LATENCY(READ_LATENCY)
    ) u_ctrl_a (
        .clk(sys_clk),
        .reset(device_a_reset),
        .command_pins_reset(bank7_reset),
        .data_pins_reset(bank6_reset),
        .cmd_valid(cmd_valid[0]),
        .cmd_ready(cmd_ready[0]),
        .cmd_write(cmd_write[0]),
        .cmd_bank(cmd_bank[1:0]),
        .cmd_row(cmd_row[11:0]),
        .cmd_column(cmd_column[5:0]),
        .cmd_tag(cmd_tag[2:0]),
        .next_slot(next_slot[1:0]),
        .load_valid(load_valid[0]),
        .load_slot(load_slot[1:0]),
        .load_index(load_index[2:0]),
        .load_data(load_data[32:0]),
        .read_valid(read_valid[0]),
        .read_data(read_data[31:0]),
        .read_tag(read_tag[2:0]),
        .read_last(read_last[0]),
        .write_issued(write_issued[0]),
        .write_tag(write_tag[2:0]),
        .init_done(status_init_done[0]),
        .refresh_issued(status_refresh[0]),
        .data_cycle(data_cycle[0]),
        .sdram_cke(sdram_a_cke),
        .sdram_cs_n(sdram_a_cs_n),
        .sdram_ras_n(sdram_a_ras_n),
        .sdram_cas_n(sdram_a_cas_n),
        .sdram_we_n(sdram_a_we_n),
        .sdram_ba(sdram_a_ba),
        .sdram_addr(sdram_a_addr),
        .sdram_dqm(sdram_a_dqm),
        .sdram_dq_out(sdram_a_dq_out),
        .sdram_dq_oe(sdram_a_dq_oe),
        .capture_data(capture_data[31:0])
    );

    // Device B
    sdram_capture u_capture_b (
        .clk(sys_clk),
        .reset(bank3_reset),
        .dq_in(sdram_b_dq_in),
        .data(capture_data[63:32])
    );

    sdram_ctrl #(
        .INIT_WAIT(INIT_WAIT),
        .REFRESH_INTERVAL(REFRESH_INTERVAL),
        .T_RCD(T_RCD),
        .READ_LATENCY(READ_LATENCY)
    ) u_ctrl_b (
        .clk(sys_clk),
        .reset(device_b_reset),
        .command_pins_reset(bank2_reset),
        .data_pins_reset(bank3_reset),
        .cmd_valid(cmd_valid[1]),
        .cmd_ready(cmd_ready[1]),
        .cmd_write(cmd_write[1]),
        .cmd_bank(cmd_bank[3:2]),
        .cmd_row(cmd_row[23:12]),
        .cmd_column(cmd_column[11:6]),
        .cmd_tag(cmd_tag[5:3]),
        .next_slot(next_slot[3:2]),
        .load_valid(load_valid[1]),
        .load_slot(load_slot[3:2]),
        .load_index(load_index[5:3]),
        .load_data(load_data[65:33]),
        .read_valid(read_valid[1]),
        .read_data(read_data[63:32]),
        .read_tag(read_tag[5:3]),
        .read_last(read_last[1]),
        .write_issued(write_issued[1]),
        .write_tag(write_tag[5:3]),
        .init_done(status_init_done[1]),
        .refresh_issued(status_refresh[1]),
        .data_cycle(data_cycle[1]),
        .sdram_cke(sdram_b_cke),
        .sdram_cs_n(sdram_b_cs_n),
        .sdram_ras_n(sdram_b_ras_n),
        .sdram_cas_n(sdram_b_cas_n),
        .sdram_we_n(sdram_b_we_n),
        .sdram_ba(sdram_b_ba),
        .sdram_addr(sdram_b_addr),
        .sdram_dqm(sdram_b_dqm),
        .sdram_dq_out(sdram_b_dq_out),
        .sdram_dq_oe(sdram_b_dq_oe),
        .capture_data(capture_data[63:32])
    );

    // Data bus cycles per device
    always @(posedge sys_clk or posedge sys_reset) begin
        if (sys_reset) begin
            status_data_cycles <= 0;
        end else begin
            if (data_cycle[0])
                status_data_cycles[COUNTER_BITS-1:0] <= status_data_cycles[COUNTER_BITS-1:0] + 1'b1;
            if (data_cycle[1])
                status_data_cycles[2*COUNTER_BITS-1:COUNTER_BITS] <=
                    status_data_cycles[2*COUNTER_BITS-1:COUNTER_BITS] + 1'b1;
        end
    end

endmodule
