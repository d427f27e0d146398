// Microsecond timer testbench
`timescale 1ps / 1ps

module tb_us_timer;

    parameter integer CORE_HALF_PS  = 6000;
    parameter integer CORE_PHASE_PS = 1300;
    parameter integer RUN_US        = 1100;

    localparam integer SYS_HALF_PS = 4000;
    localparam integer CORE_PS     = 2 * CORE_HALF_PS;

    reg sys_clk  = 1'b0;
    reg core_clk = 1'b0;
    reg sys_rst  = 1'b1;
    reg core_rst = 1'b1;

    always #(SYS_HALF_PS) sys_clk = ~sys_clk;

    initial begin
        #(CORE_PHASE_PS);
        forever #(CORE_HALF_PS) core_clk = ~core_clk;
    end

    wire us_level;
    wire us_change;

    us_timer dut (
        .sys_clk(sys_clk), .sys_rst(sys_rst), .us_level(us_level),
        .core_clk(core_clk), .core_rst(core_rst), .us_tick(us_change)
    );

    // Follow the level in sys_clk cycles
    reg level_seen = 1'b0;

    always @(posedge sys_clk)
        level_seen <= us_level;

    // Print the first ten failures only, and count them all
    integer failures = 0;
    integer checks = 0;

    // Note every toggle of the level in sys_clk cycles
    integer sys_cycles = 0;
    integer toggles = 0;
    integer last_toggle_cycle = -1;
    time    toggle_ps [0:4095];

    always @(posedge sys_clk) begin
        if (!sys_rst)
            sys_cycles <= sys_cycles + 1;
        if (!sys_rst && us_level != level_seen && sys_cycles > 1) begin
            if (last_toggle_cycle >= 0) begin
                checks = checks + 1;
                if (sys_cycles - last_toggle_cycle != 125) begin
                    failures = failures + 1;
                    if (failures <= 10)
                        $display("FAIL toggle %0d after %0d sys_clk cycles, expected 125", toggles,
                                 sys_cycles - last_toggle_cycle);
                end
            end
            last_toggle_cycle = sys_cycles;
        end
    end

    always @(us_level)
        if (!sys_rst && $time > 0) begin
            toggle_ps[toggles % 4096] = $time;
            toggles = toggles + 1;
        end

    // Count the changes at the core and time each against its toggle and the first change
    integer changes = 0;
    integer worst_drift = 0;
    integer earliest_lag = 1 << 30;
    integer latest_lag = 0;
    time    first_change_ps = 0;
    integer lag_ps;
    integer drift_ps;

    always @(posedge core_clk)
        if (!core_rst && us_change) begin
            if (changes == 0)
                first_change_ps = $time;

            // Count each change 3 to 5 core cycles after its toggle
            checks = checks + 1;
            if (changes >= toggles) begin
                failures = failures + 1;
                if (failures <= 10) $display("FAIL change %0d at %0t ps with only %0d toggles", changes, $time, toggles);
            end else begin
                lag_ps = $time - toggle_ps[changes % 4096];
                if (lag_ps < earliest_lag) earliest_lag = lag_ps;
                if (lag_ps > latest_lag) latest_lag = lag_ps;
                if (lag_ps < 3 * CORE_PS || lag_ps > 5 * CORE_PS) begin
                    failures = failures + 1;
                    if (failures <= 10)
                        $display("FAIL change %0d counted %0d ps after its toggle, outside 3 to 5 core cycles",
                                 changes, lag_ps);
                end
            end

            // Keep every change within two core cycles of whole microseconds from the first
            checks = checks + 1;
            drift_ps = ($time - first_change_ps) - changes * 64'd1000000;
            if (drift_ps < 0) drift_ps = -drift_ps;
            if (drift_ps > worst_drift) worst_drift = drift_ps;
            if (drift_ps > 2 * CORE_PS) begin
                failures = failures + 1;
                if (failures <= 10)
                    $display("FAIL change %0d is %0d ps away from %0d us after the first", changes, drift_ps, changes);
            end
            changes = changes + 1;
            if (changes % 250 == 0)
                $display("tb_us_timer: %0d changes counted, %0d toggles, at %0t ps", changes, toggles, $time);
        end

    initial begin
        $display("tb_us_timer: sys_clk 8000 ps, core_clk %0d ps with phase %0d ps, %0d us", CORE_PS, CORE_PHASE_PS,
                 RUN_US);
        #(100000) sys_rst = 1'b0;
        #(37000) core_rst = 1'b0;
        #(RUN_US * 64'd1000000);

        // Compare the totals, allowing the toggles still in the two flops
        checks = checks + 1;
        if (changes < toggles - 1 || changes > toggles) begin
            failures = failures + 1;
            $display("FAIL %0d changes counted for %0d toggles", changes, toggles);
        end
        if (changes < RUN_US - 1) begin
            failures = failures + 1;
            $display("FAIL %0d changes counted in %0d us", changes, RUN_US);
        end
        $display("tb_us_timer: %0d toggles, %0d changes, lag %0d to %0d ps, worst drift %0d ps", toggles, changes,
                 earliest_lag, latest_lag, worst_drift);
        if (failures == 0)
            $display("PASS %0d checks", checks);
        else
            $display("FAIL %0d of %0d checks", failures, checks);
        $finish;
    end

endmodule
