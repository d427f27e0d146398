// Top-level testbench wrapper
`timescale 1ps / 1ps

module tb_top #(
    parameter PHY_RESET_CYCLES = 5000,
    parameter SDRAM_INIT_WAIT  = 25000
) (
    input  wire        clk25_in,
    input  wire        pps_in,
    input  wire        board_reset_n,

    input  wire        corr_rgmii_rxc,
    input  wire        corr_rgmii_rx_ctl,
    input  wire [3:0]  corr_rgmii_rxd,
    output wire        corr_rgmii_txc,
    output wire        corr_rgmii_tx_ctl,
    output wire [3:0]  corr_rgmii_txd,
    output wire        corr_mdc,
    output wire        corr_phy_reset_n,
    input  wire        corr_phy_int_n,

    input  wire        host_rgmii_rxc,
    input  wire        host_rgmii_rx_ctl,
    input  wire [3:0]  host_rgmii_rxd,
    output wire        host_rgmii_txc,
    output wire        host_rgmii_tx_ctl,
    output wire [3:0]  host_rgmii_txd,
    output wire        host_mdc,
    output wire        host_phy_reset_n,
    input  wire        host_phy_int_n,

    output wire        sdram_a_clk,
    output wire        sdram_a_cke,
    output wire        sdram_a_cs_n,
    output wire        sdram_a_ras_n,
    output wire        sdram_a_cas_n,
    output wire        sdram_a_we_n,
    output wire [1:0]  sdram_a_ba,
    output wire [11:0] sdram_a_addr,
    output wire [3:0]  sdram_a_dqm,
    output wire [31:0] sdram_a_dq_pins,
    input  wire [31:0] sdram_a_dq_drive,
    input  wire        sdram_a_dq_drive_en,

    output wire        sdram_b_clk,
    output wire        sdram_b_cke,
    output wire        sdram_b_cs_n,
    output wire        sdram_b_ras_n,
    output wire        sdram_b_cas_n,
    output wire        sdram_b_we_n,
    output wire [1:0]  sdram_b_ba,
    output wire [11:0] sdram_b_addr,
    output wire [3:0]  sdram_b_dqm,
    output wire [31:0] sdram_b_dq_pins,
    input  wire [31:0] sdram_b_dq_drive,
    input  wire        sdram_b_dq_drive_en,

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire        flash_wp_n,
    output wire        flash_hold_n,
    output wire        programn_out,
    output wire [3:0]  led,

    // Probes for the device models
    output wire        sdram_a_fpga_oe,
    output wire        sdram_b_fpga_oe,
    output wire        sdram_capture_clk,
    output wire        flash_sck,
    output wire        corr_mdio_pin,
    output wire        corr_mdio_fpga_oe,
    input  wire        corr_mdio_drive,
    input  wire        corr_mdio_drive_en,
    output wire        host_mdio_pin,
    output wire        host_mdio_fpga_oe,
    input  wire        host_mdio_drive,
    input  wire        host_mdio_drive_en,
    output wire        sys_rst,
    output wire        core_rst,
    output wire        corr_rx_rst,
    output wire        host_rx_rst,

    // Events inside the core and testbench forces
    output wire        dump_complete,
    output wire [31:0] dump_complete_seq,
    output wire        handover,
    output wire [31:0] handover_seq,
    output wire [1:0]  binned_regions,
    output wire        drop_event,
    output wire [39:0] drop_event_word,
    input  wire        hold_ingest,
    input  wire [3:0]  pulse_reset,
    output wire        status_taken,
    output wire [31:0] status_taken_seq,
    input  wire        lock_loss,
    output wire [31:0] grant_violations,
    output wire [31:0] grant_full_streaks,
    output wire [15:0] grant_worst_pass,
    output wire        kernel_waits,
    output wire        table_reply,
    output wire [1:0]  table_reply_status,
    output reg         bank_reference,
    output reg  [7:0]  commit_meetings,
    output wire        dump_started,
    output wire [31:0] dump_started_seq,
    output reg  [15:0] overflow_increments
);

    wire [31:0] sdram_a_dq;
    wire [31:0] sdram_b_dq;
    wire        corr_mdio;
    wire        host_mdio;

    // Let the PHY models drive MDIO, and pull it up when nobody does
    assign corr_mdio         = corr_mdio_drive_en ? corr_mdio_drive : 1'bz;
    assign host_mdio         = host_mdio_drive_en ? host_mdio_drive : 1'bz;
    assign corr_mdio_pin     = corr_mdio;
    assign host_mdio_pin     = host_mdio;
    assign corr_mdio_fpga_oe = dut.corr_mdio_oe;
    assign host_mdio_fpga_oe = dut.host_mdio_oe;

    // Show the domain resets and the flash clock behind USRMCLK
    assign sys_rst     = dut.sys_rst;
    assign core_rst    = dut.core_rst;
    assign corr_rx_rst = dut.u_core.u_eth.u_core.corr_rx_rst;
    assign host_rx_rst = dut.u_core.u_eth.u_core.host_rx_rst;
    assign flash_sck   = dut.flash_clk;

    // Show the complete beat of a dump as the ingest takes it, and the hand-over of a
    // binned dump to the scheduler
    assign dump_complete     = dut.u_core.smp_valid & dut.u_core.smp_ready & (dut.u_core.smp_kind == 2'd2);
    assign dump_complete_seq = dut.u_core.smp_data[31:0];
    assign handover          = dut.u_core.grid_binned_ready;
    assign handover_seq      = dut.u_core.binned_seq;

    // Show the regions that hold a binned dump and the drops that the core raises, so that
    // the testbench can time reasons 7 and 9
    assign binned_regions  = dut.u_core.binned_regions;
    assign drop_event      = dut.u_core.core_event_valid;
    assign drop_event_word = dut.u_core.core_event;

    // Hold the ingest's sample input not ready, a planted fault that overflows the
    // correlator receive FIFO. The force goes on the FIFO's ready register, because a
    // force on a port net does not reach the modules that read it in the simulator.
    always @(hold_ingest)
        if (hold_ingest)
            force dut.u_core.u_ingest.u_sample_fifo.level_ready.ready_level = 1'b0;
        else
            release dut.u_core.u_ingest.u_sample_fifo.level_ready.ready_level;

    // Request domain resets as a RESET register write would, without the bridge latency
    always @(pulse_reset)
        if (pulse_reset != 4'd0)
            force dut.domain_reset = pulse_reset;
        else
            release dut.domain_reset;

    // Show the image output taking a status word of the core from its crossing
    assign status_taken     = dut.u_core.core_drop_valid & dut.u_core.core_drop_ready;
    assign status_taken_seq = dut.u_core.core_drop_seq;

    // Count the increments of STATUS_OVERFLOWS, which a sys_clk reset does not clear here
    initial overflow_increments = 16'd0;

    always @(posedge dut.sys_clk)
        if (dut.u_core.u_eth.u_core.overflow_counted)
            overflow_increments <= overflow_increments + 16'd1;

    // Show each dump start of the packet engine
    assign dump_started     = dut.u_core.u_eth.u_core.dump_start;
    assign dump_started_seq = dut.u_core.u_eth.u_core.dump_seq;

    // Drop the PLL lock as a lost reference would, with the clocks still running. A release
    // would leave the net low, because the model's lock never changes after power-up, so the
    // lock is forced high again instead.
    reg lock_lost = 1'b0;

    always @(lock_loss)
        if (lock_loss) begin
            lock_lost = 1'b1;
            force dut.pll_locked = 1'b0;
        end else if (lock_lost) begin
            force dut.pll_locked = 1'b1;
        end

    // Show a kernel write held back by the channel shift copy, and the core's reply to table writes
    assign kernel_waits       = (dut.u_core.table_state == 3'd1) & dut.u_core.shift_copy_active;
    assign table_reply        = dut.u_core.table_status_valid;
    assign table_reply_status = dut.u_core.table_status;

    // Follow the calibration bank by the commit rule. A commit swaps the bank at the first dump
    // start after the cycle of its write, so a start in that same cycle leaves the bank. The write
    // cycle is the one before the bridge shows the commit pending, so both events are taken a
    // cycle late.
    wire commit_pending = dut.u_core.u_eth.u_core.u_bridge.commit_requested;
    wire dump_start     = dut.u_core.u_eth.u_core.dump_start;
    reg  commit_last    = 1'b0;
    reg  start_last     = 1'b0;
    reg  swap_waiting   = 1'b0;

    initial begin
        bank_reference  = 1'b0;
        commit_meetings = 8'd0;
    end

    always @(posedge dut.sys_clk) begin
        commit_last <= commit_pending;
        start_last  <= dump_start;
        if (dut.sys_rst) begin
            bank_reference <= 1'b0;
            swap_waiting   <= 1'b0;
        end else begin
            if (start_last & swap_waiting) begin
                bank_reference <= ~bank_reference;
                swap_waiting   <= 1'b0;
            end
            if (commit_pending & ~commit_last) begin
                swap_waiting <= 1'b1;
                if (start_last)
                    commit_meetings <= commit_meetings + 1'b1;
            end
        end
    end

    // Watch the SDRAM arbiter's grants against the urgent share and the bank preference bound
    sdram_grant_monitor u_grant_monitor (
        .clk(dut.u_core.u_sdram.u_arbiter.clk), .reset(dut.u_core.u_sdram.u_arbiter.reset),
        .head_pop(dut.u_core.u_sdram.u_arbiter.head_pop), .head_addr(dut.u_core.u_sdram.u_arbiter.head_addr),
        .offer_a(dut.u_core.u_sdram.u_arbiter.offer[0]), .offer_b(dut.u_core.u_sdram.u_arbiter.offer[1]),
        .violations(grant_violations), .full_streaks(grant_full_streaks), .worst_pass(grant_worst_pass));

    // Resolve the bidirectional pins
    assign sdram_a_dq = sdram_a_dq_drive_en ? sdram_a_dq_drive : 32'bz;
    assign sdram_b_dq = sdram_b_dq_drive_en ? sdram_b_dq_drive : 32'bz;
    assign sdram_a_dq_pins = sdram_a_dq;
    assign sdram_b_dq_pins = sdram_b_dq;

    // Let the device models see who drives DQ and when the read data is captured
    assign sdram_a_fpga_oe   = dut.sdram_a_dq_oe[0];
    assign sdram_b_fpga_oe   = dut.sdram_b_dq_oe[0];
    assign sdram_capture_clk = dut.sdram_capture_clk;

    castle_img_top #(
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
        .SDRAM_INIT_WAIT(SDRAM_INIT_WAIT)
    ) dut (
        .clk25_in(clk25_in),
        .pps_in(pps_in),
        .board_reset_n(board_reset_n),
        .corr_rgmii_rxc(corr_rgmii_rxc),
        .corr_rgmii_rx_ctl(corr_rgmii_rx_ctl),
        .corr_rgmii_rxd(corr_rgmii_rxd),
        .corr_rgmii_txc(corr_rgmii_txc),
        .corr_rgmii_tx_ctl(corr_rgmii_tx_ctl),
        .corr_rgmii_txd(corr_rgmii_txd),
        .corr_mdc(corr_mdc),
        .corr_mdio(corr_mdio),
        .corr_phy_reset_n(corr_phy_reset_n),
        .corr_phy_int_n(corr_phy_int_n),
        .host_rgmii_rxc(host_rgmii_rxc),
        .host_rgmii_rx_ctl(host_rgmii_rx_ctl),
        .host_rgmii_rxd(host_rgmii_rxd),
        .host_rgmii_txc(host_rgmii_txc),
        .host_rgmii_tx_ctl(host_rgmii_tx_ctl),
        .host_rgmii_txd(host_rgmii_txd),
        .host_mdc(host_mdc),
        .host_mdio(host_mdio),
        .host_phy_reset_n(host_phy_reset_n),
        .host_phy_int_n(host_phy_int_n),
        .sdram_a_clk(sdram_a_clk),
        .sdram_a_cke(sdram_a_cke),
        .sdram_a_cs_n(sdram_a_cs_n),
        .sdram_a_ras_n(sdram_a_ras_n),
        .sdram_a_cas_n(sdram_a_cas_n),
        .sdram_a_we_n(sdram_a_we_n),
        .sdram_a_ba(sdram_a_ba),
        .sdram_a_addr(sdram_a_addr),
        .sdram_a_dqm(sdram_a_dqm),
        .sdram_a_dq(sdram_a_dq),
        .sdram_b_clk(sdram_b_clk),
        .sdram_b_cke(sdram_b_cke),
        .sdram_b_cs_n(sdram_b_cs_n),
        .sdram_b_ras_n(sdram_b_ras_n),
        .sdram_b_cas_n(sdram_b_cas_n),
        .sdram_b_we_n(sdram_b_we_n),
        .sdram_b_ba(sdram_b_ba),
        .sdram_b_addr(sdram_b_addr),
        .sdram_b_dqm(sdram_b_dqm),
        .sdram_b_dq(sdram_b_dq),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso),
        .flash_wp_n(flash_wp_n),
        .flash_hold_n(flash_hold_n),
        .programn_out(programn_out),
        .led(led)
    );

endmodule

// SDRAM grant monitor
// A port counts as waiting on a device once it has offered there for three cycles without a
// grant, because the pick is formed from registered offers. While an ordinary port waits, at
// most URGENT_STREAK urgent grants may follow each other. A waiting port may be passed over by
// grants to other ports of its own class for at most one 2 KiB block (64 bursts) of each of them
// and a round of the class.
module sdram_grant_monitor #(
    parameter [5:0] URGENT_PORTS = 6'b000101
) (
    input  wire         clk,
    input  wire         reset,
    input  wire [5:0]   head_pop,
    input  wire [125:0] head_addr,
    input  wire [5:0]   offer_a,
    input  wire [5:0]   offer_b,
    output reg  [31:0]  violations,
    output reg  [31:0]  full_streaks,
    output reg  [15:0]  worst_pass
);

    localparam integer URGENT_COUNT = $countones(URGENT_PORTS);

    integer urgent_streak = 4;
    integer device, port, granted, class_size;
    integer run [0:1];
    integer age [0:1][0:5];
    integer passes [0:1][0:5];
    reg     ordinary_waiting;
    reg [5:0] offer;

    initial begin
        if ($value$plusargs("urgent_streak=%d", urgent_streak))
            $display("sdram_grant_monitor: urgent streak of %0d", urgent_streak);
        violations = 0;
        full_streaks = 0;
        worst_pass = 0;
    end

    always @(posedge clk) begin
        if (reset) begin
            for (device = 0; device < 2; device = device + 1) begin
                run[device] = 0;
                for (port = 0; port < 6; port = port + 1) begin
                    age[device][port] = 0;
                    passes[device][port] = 0;
                end
            end
        end else begin
            for (device = 0; device < 2; device = device + 1) begin
                offer = device == 0 ? offer_a : offer_b;

                // Find the grant of this device, seen as the pop of the granted head
                granted = -1;
                for (port = 0; port < 6; port = port + 1)
                    if (head_pop[port] && head_addr[port * 21 + 6] == device[0])
                        granted = port;

                // Judge the urgent streak
                ordinary_waiting = 1'b0;
                for (port = 0; port < 6; port = port + 1)
                    if (!URGENT_PORTS[port] && age[device][port] >= 3)
                        ordinary_waiting = 1'b1;
                if (granted >= 0) begin
                    if (URGENT_PORTS[granted] && ordinary_waiting) begin
                        run[device] = run[device] + 1;
                        if (run[device] > urgent_streak) begin
                            violations = violations + 1;
                            if (violations <= 4)
                                $display("sdram_grant_monitor: device %0d gave urgent grant %0d in a row at %0t while an ordinary port waited",
                                         device, run[device], $time);
                        end
                    end else begin
                        if (!URGENT_PORTS[granted] && run[device] >= urgent_streak)
                            full_streaks = full_streaks + 1;
                        run[device] = 0;
                    end
                end

                // Count how often each waiting port is passed over within its class
                for (port = 0; port < 6; port = port + 1) begin
                    class_size = URGENT_PORTS[port] ? URGENT_COUNT : 6 - URGENT_COUNT;
                    if (granted == port || !offer[port]) begin
                        passes[device][port] = 0;
                    end else if (granted >= 0 && URGENT_PORTS[granted] == URGENT_PORTS[port] &&
                                 age[device][port] >= 3) begin
                        passes[device][port] = passes[device][port] + 1;
                        if (passes[device][port] > worst_pass)
                            worst_pass = passes[device][port][15:0];
                        if (passes[device][port] > 64 * (class_size - 1) + class_size) begin
                            violations = violations + 1;
                            if (violations <= 4)
                                $display("sdram_grant_monitor: device %0d passed port %0d over %0d times at %0t",
                                         device, port, passes[device][port], $time);
                        end
                    end
                    age[device][port] = offer[port] && granted != port ? age[device][port] + 1 : 0;
                end
            end
        end
    end

endmodule
