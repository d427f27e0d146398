// async_fifo testbench
`timescale 1ns / 10ps

module async_fifo_bench #(
    parameter      NAME        = "async_fifo",
    parameter      WIDTH       = 32,
    parameter      DEPTH_LOG2  = 4,
    parameter      LEVEL_READY = 0,
    parameter      SPLIT_EMPTY = 0,
    parameter real WR_HALF     = 4.0,
    parameter real RD_HALF     = 6.0,
    parameter      SEED        = 1,
    parameter      WORDS       = 4000
) (
    output reg       done,
    output reg [7:0] passed,
    output reg [7:0] failed
);

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam real WR_PERIOD = 2.0 * WR_HALF;
    localparam real RD_PERIOD = 2.0 * RD_HALF;

    // Keep every edge of either clock on .0, .3, .5 or .8 ns, and place reset edges on .15 or
    // .65 ns, so that no reset edge meets a clock edge and the checks below can sample 0.01 ns
    // after an edge without a race.
    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    always #(WR_HALF) wr_clk = ~wr_clk;
    initial begin
        #1.3;
        forever #(RD_HALF) rd_clk = ~rd_clk;
    end

    reg              wr_rst = 1'b1;
    reg              rd_rst = 1'b1;
    reg              wr_valid = 1'b0;
    reg  [WIDTH-1:0] wr_data = 0;
    wire             wr_ready;
    wire             wr_up;
    wire             rd_valid;
    reg              rd_ready = 1'b0;
    wire [WIDTH-1:0] rd_data;
    wire             rd_up;

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .LEVEL_READY(LEVEL_READY),
                 .SPLIT_EMPTY(SPLIT_EMPTY)) dut (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_ready(wr_ready),
        .wr_data(wr_data), .wr_up(wr_up),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_ready(rd_ready),
        .rd_data(rd_data), .rd_up(rd_up));

    // Error counts
    integer order_errors    = 0;
    integer overflow_errors = 0;
    integer fill_errors     = 0;
    integer reset_errors    = 0;
    integer twin_errors     = 0;
    integer shown           = 0;

    // Run a twin with the whole empty compare and require the same ports, edge for edge
    generate
        if (SPLIT_EMPTY) begin : twin
            wire             wr_ready_twin;
            wire             wr_up_twin;
            wire             rd_valid_twin;
            wire [WIDTH-1:0] rd_data_twin;
            wire             rd_up_twin;

            async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .LEVEL_READY(LEVEL_READY),
                         .SPLIT_EMPTY(0)) reference (
                .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_ready(wr_ready_twin),
                .wr_data(wr_data), .wr_up(wr_up_twin),
                .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid_twin), .rd_ready(rd_ready),
                .rd_data(rd_data_twin), .rd_up(rd_up_twin));

            always @(posedge wr_clk or posedge rd_clk) begin
                #0.02;
                if (wr_ready !== wr_ready_twin || wr_up !== wr_up_twin || rd_up !== rd_up_twin ||
                    rd_valid !== rd_valid_twin || (rd_valid && rd_data !== rd_data_twin)) begin
                    twin_errors = twin_errors + 1;
                    if (shown < 8)
                        $display("FAIL %0s at %0t: SPLIT_EMPTY 1 and 0 differ, rd_valid %b/%b wr_ready %b/%b",
                                 NAME, $realtime, rd_valid, rd_valid_twin, wr_ready, wr_ready_twin);
                    shown = shown + 1;
                end
            end
        end
    endgenerate

    // Traffic controls
    integer seed_wr      = SEED;
    integer seed_rd      = SEED + 1000;
    integer seed_control = SEED + 2000;
    integer write_rate   = 100;
    integer read_rate    = 0;
    reg     read_stalls  = 1'b0;
    reg     resetting    = 1'b1;

    // Scoreboard and occupancy
    reg [WIDTH-1:0] written [0:WORDS+15];
    integer pushes     = 0;
    integer fetches    = 0;
    integer expected   = 0;
    integer floor      = 0;
    integer push_base  = 0;
    integer fetch_base = 0;
    integer reads_since_reset = 0;
    integer peak       = 0;
    integer fill_samples = 0;
    real    up_time         = 1.0e9;
    real    last_fetch_time = 0.0;

    function integer occupancy(input dummy);
        occupancy = (pushes - push_base) - (fetches - fetch_base);
    endfunction

    function [WIDTH-1:0] make_word(input integer index);
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
                make_word[bit_index] = $random(seed_wr);
            make_word[23:0] = index;
        end
    endfunction

    always @(posedge wr_up) up_time = $realtime;

    // Writer
    always @(posedge wr_clk) begin
        // Check the fill whenever ready is low, the writer is up and the read pointer has
        // been still for long enough to reach the level
        if (!wr_ready && wr_up && !resetting && $realtime - up_time > 4.0 * WR_PERIOD &&
            $realtime - last_fetch_time > 8.0 * WR_PERIOD) begin
            fill_samples = fill_samples + 1;
            if (occupancy(0) < DEPTH - 2) begin
                fill_errors = fill_errors + 1;
                if (shown < 8)
                    $display("FAIL %0s at %0t: wr_ready low with %0d of %0d words held",
                             NAME, $realtime, occupancy(0), DEPTH);
                shown = shown + 1;
            end
        end

        if (wr_valid && wr_ready) begin
            if (resetting) begin
                reset_errors = reset_errors + 1;
                if (shown < 8)
                    $display("FAIL %0s at %0t: write taken in reset", NAME, $realtime);
                shown = shown + 1;
            end
            written[pushes] = wr_data;
            pushes = pushes + 1;
        end

        if (!wr_valid || wr_ready) begin
            if (pushes < WORDS && {$random(seed_wr)} % 100 < write_rate) begin
                wr_valid <= 1'b1;
                wr_data  <= make_word(pushes);
            end else begin
                wr_valid <= 1'b0;
            end
        end
    end

    // Reader
    integer stall_left = 0;

    always @(posedge rd_clk) begin
        if (resetting && rd_valid) begin
            reset_errors = reset_errors + 1;
            if (shown < 8)
                $display("FAIL %0s at %0t: rd_valid high in reset", NAME, $realtime);
            shown = shown + 1;
        end

        if (rd_valid && rd_ready) begin
            if (rd_data[23:0] < floor) begin
                reset_errors = reset_errors + 1;
                if (shown < 8)
                    $display("FAIL %0s at %0t: read word %0d, written before the reset at word %0d",
                             NAME, $realtime, rd_data[23:0], floor);
                shown = shown + 1;
            end else if (expected >= pushes || rd_data !== written[expected]) begin
                order_errors = order_errors + 1;
                if (shown < 8)
                    $display("FAIL %0s at %0t: read word %0d, expected word %0d of %0d written",
                             NAME, $realtime, rd_data[23:0], expected, pushes);
                shown = shown + 1;
            end
            expected = expected + 1;
            reads_since_reset = reads_since_reset + 1;
        end

        if (stall_left > 0) begin
            stall_left = stall_left - 1;
            rd_ready <= 1'b0;
        end else if (read_stalls && {$random(seed_rd)} % 300 == 0) begin
            stall_left = 40 + {$random(seed_rd)} % 360;
            rd_ready <= 1'b0;
        end else begin
            rd_ready <= {$random(seed_rd)} % 100 < read_rate;
        end
    end

    // Count fetches into the output register from the ports alone. A fetch is an edge that
    // leaves rd_valid high where it was low or taken before, and it frees its memory entry.
    reg may_fetch;

    always @(posedge rd_clk) begin
        may_fetch = !rd_valid || rd_ready;
        #0.01;
        if (rd_valid && may_fetch) begin
            fetches = fetches + 1;
            last_fetch_time = $realtime;
        end
    end

    // Occupancy bound after every edge of either clock
    always @(posedge wr_clk or posedge rd_clk) begin
        #0.05;
        if (occupancy(0) > peak)
            peak = occupancy(0);
        if (occupancy(0) > DEPTH) begin
            overflow_errors = overflow_errors + 1;
            if (shown < 8)
                $display("FAIL %0s at %0t: %0d words held in %0d entries", NAME, $realtime,
                         occupancy(0), DEPTH);
            shown = shown + 1;
        end
    end

    // Reset one side mid-traffic, with the writer offering throughout
    task pulse_reset(input read_side);
        begin
            write_rate = 100;
            @(posedge wr_clk);
            #2.15;
            if (reads_since_reset < 100) begin
                reset_errors = reset_errors + 1;
                $display("FAIL %0s at %0t: only %0d reads since the last reset", NAME, $realtime,
                         reads_since_reset);
            end
            resetting = 1'b1;
            floor      = pushes;
            expected   = pushes;
            push_base  = pushes;
            fetch_base = fetches;
            reads_since_reset = 0;
            if (read_side)
                rd_rst = 1'b1;
            else
                wr_rst = 1'b1;
            $display("%0s: %0s reset at word %0d", NAME, read_side ? "rd_clk" : "wr_clk", pushes);
            #(30 + {$random(seed_control)} % 60);
            wr_rst = 1'b0;
            rd_rst = 1'b0;
            resetting = 1'b0;
        end
    endtask

    task run_phase(input integer last_word, input integer write_percent, input integer read_percent);
        begin
            write_rate = write_percent;
            read_rate  = read_percent;
            wait (pushes >= last_word);
        end
    endtask

    integer fill;
    integer low_cycles;
    integer wait_cycles;

    initial begin
        done   = 1'b0;
        passed = 0;
        failed = 0;

        // Leave reset
        #40.15;
        wr_rst = 1'b0;
        rd_rst = 1'b0;
        resetting = 1'b0;

        // Fill with the reader stalled
        low_cycles = 0;
        wait_cycles = 0;
        while (low_cycles < 16 && wait_cycles < 400) begin
            @(posedge wr_clk);
            low_cycles  = (wr_up && !wr_ready && pushes > 0) ? low_cycles + 1 : 0;
            wait_cycles = wait_cycles + 1;
        end
        #0.1;
        fill = occupancy(0);
        $display("%0s: %0d of %0d entries filled with the reader stalled", NAME, fill, DEPTH);
        if (fill < DEPTH - 2 || low_cycles < 16) begin
            fill_errors = fill_errors + 1;
            $display("FAIL %0s: fill stopped at %0d", NAME, fill);
        end

        // Random traffic with long read stalls and a reset of each side
        read_stalls = 1'b1;
        run_phase(WORDS / 6,     95, 90);
        run_phase(WORDS / 3,     40, 95);
        pulse_reset(1'b0);
        run_phase(WORDS / 3 + 20, 100, 60);
        run_phase(WORDS / 2,     95, 40);
        run_phase(2 * WORDS / 3, 25, 80);
        pulse_reset(1'b1);
        run_phase(2 * WORDS / 3 + 20, 100, 70);
        run_phase(5 * WORDS / 6, 70, 70);
        run_phase(WORDS,         95, 95);

        // Drain and look for stray words
        read_stalls = 1'b0;
        read_rate = 100;
        wait_cycles = 0;
        while (expected < pushes && wait_cycles < 2000) begin
            @(posedge rd_clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (50) @(posedge rd_clk);
        if (expected != pushes || reads_since_reset < 100) begin
            order_errors = order_errors + 1;
            $display("FAIL %0s: %0d words read of %0d written, %0d since the last reset", NAME,
                     expected, pushes, reads_since_reset);
        end
        if (fill_samples == 0) begin
            fill_errors = fill_errors + 1;
            $display("FAIL %0s: the fill was never checked with wr_ready low", NAME);
        end

        // Score the checks
        $display("%0s: %0d words, peak %0d of %0d, %0d fill samples, done at %0t", NAME, pushes,
                 peak, DEPTH, fill_samples, $realtime);
        if (order_errors == 0) passed = passed + 1; else failed = failed + 1;
        if (overflow_errors == 0) passed = passed + 1; else failed = failed + 1;
        if (fill_errors == 0) passed = passed + 1; else failed = failed + 1;
        if (reset_errors == 0) passed = passed + 1; else failed = failed + 1;
        if (SPLIT_EMPTY) begin
            if (twin_errors == 0) passed = passed + 1; else failed = failed + 1;
        end
        $display("%0s: order %0d, overflow %0d, fill %0d, reset %0d, twin %0d errors", NAME,
                 order_errors, overflow_errors, fill_errors, reset_errors, twin_errors);
        done = 1'b1;
    end

endmodule

module tb_async_fifo;

    wire [7:0] done;
    wire [7:0] passed [0:7];
    wire [7:0] failed [0:7];

    // Ingest sample crossing
    async_fifo_bench #(.NAME("level 16, wr 8 ns rd 12 ns"), .WIDTH(90), .DEPTH_LOG2(4),
        .LEVEL_READY(1), .WR_HALF(4.0), .RD_HALF(6.0), .SEED(11))
        level16_fast (.done(done[0]), .passed(passed[0]), .failed(failed[0]));
    async_fifo_bench #(.NAME("level 16, wr 13 ns rd 7 ns"), .WIDTH(90), .DEPTH_LOG2(4),
        .LEVEL_READY(1), .WR_HALF(6.5), .RD_HALF(3.5), .SEED(12))
        level16_slow (.done(done[1]), .passed(passed[1]), .failed(failed[1]));

    // Ingest table-write crossing
    async_fifo_bench #(.NAME("level 4, wr 8 ns rd 12 ns"), .WIDTH(47), .DEPTH_LOG2(2),
        .LEVEL_READY(1), .WR_HALF(4.0), .RD_HALF(6.0), .SEED(21))
        level4_fast (.done(done[2]), .passed(passed[2]), .failed(failed[2]));
    async_fifo_bench #(.NAME("level 4, wr 13 ns rd 7 ns"), .WIDTH(47), .DEPTH_LOG2(2),
        .LEVEL_READY(1), .WR_HALF(6.5), .RD_HALF(3.5), .SEED(22))
        level4_slow (.done(done[3]), .passed(passed[3]), .failed(failed[3]));

    // Ingest drop crossing
    async_fifo_bench #(.NAME("split 8, wr 8 ns rd 12 ns"), .WIDTH(40), .DEPTH_LOG2(3),
        .SPLIT_EMPTY(1), .WR_HALF(4.0), .RD_HALF(6.0), .SEED(31))
        split8_fast (.done(done[4]), .passed(passed[4]), .failed(failed[4]));
    async_fifo_bench #(.NAME("split 8, wr 13 ns rd 7 ns"), .WIDTH(40), .DEPTH_LOG2(3),
        .SPLIT_EMPTY(1), .WR_HALF(6.5), .RD_HALF(3.5), .SEED(32))
        split8_slow (.done(done[5]), .passed(passed[5]), .failed(failed[5]));

    // Default options
    async_fifo_bench #(.NAME("plain 16, wr 8 ns rd 12 ns"), .WIDTH(32), .DEPTH_LOG2(4),
        .WR_HALF(4.0), .RD_HALF(6.0), .SEED(41))
        plain16_fast (.done(done[6]), .passed(passed[6]), .failed(failed[6]));
    async_fifo_bench #(.NAME("plain 16, wr 13 ns rd 7 ns"), .WIDTH(32), .DEPTH_LOG2(4),
        .WR_HALF(6.5), .RD_HALF(3.5), .SEED(42))
        plain16_slow (.done(done[7]), .passed(passed[7]), .failed(failed[7]));

    integer index;
    integer total_passed = 0;
    integer total_failed = 0;

    // Give up on a bench that stops moving
    initial begin
        #2000000;
        $display("FAIL: timed out with benches 0x%02x done", done);
        $display("async_fifo: 0 passed, 1 failed");
        $fatal(1, "async_fifo timed out");
    end

    initial begin
        $timeformat(-9, 2, " ns", 0);
        wait (&done);
        for (index = 0; index < 8; index = index + 1) begin
            total_passed = total_passed + passed[index];
            total_failed = total_failed + failed[index];
        end
        $display("async_fifo: %0d passed, %0d failed", total_passed, total_failed);
        if (total_failed != 0)
            $fatal(1, "async_fifo failed");
        $finish;
    end

endmodule
