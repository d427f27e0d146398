// Gridder lane smoke test
`timescale 1ns / 1ps

module grid_lane_tb;

    localparam integer LANES = 3;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg        rst = 1'b1;
    reg        bc_push = 1'b0;
    reg [7:0]  bc_col = 8'd0;
    reg [7:0]  bc_rho = 8'd0;
    reg [6:0]  bc_fu = 7'd0;
    reg [6:0]  bc_fv = 7'd0;
    reg [15:0] bc_re = 16'd0;
    reg [15:0] bc_im = 16'd0;
    reg        band_start = 1'b0;
    reg        band_half = 1'b0;
    reg [3:0]  band_shift = 4'd0;
    reg        cmd_start = 1'b0;
    reg [1:0]  cmd_op = 2'd0;
    reg        cmd_half = 1'b0;
    reg [2:0]  cmd_exp = 3'd0;
    reg        kern_we = 1'b0;
    reg [9:0]  kern_addr = 10'd0;
    reg [17:0] kern_data = 18'd0;
    reg [8:0]  ob_addr = 9'd0;

    wire [LANES-1:0] fifo_afull;
    wire [LANES-1:0] cmd_busy;
    wire [LANES-1:0] busy;
    wire [LANES-1:0] sat_event;
    wire [23:0] scan_max [0:LANES-1];
    wire [35:0] ob_data [0:LANES-1];
    wire [15:0] touched [0:LANES-1];

    // Lanes under test
    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : lane
            localparam integer ID = (g == 0) ? 0 : (g == 1) ? 6 : 15;
            grid_lane #(.LANE(ID)) dut (
                .clk(clk), .rst(rst), .flush(1'b0),
                .bc_push(bc_push), .bc_col(bc_col), .bc_rho(bc_rho), .bc_fu(bc_fu), .bc_fv(bc_fv),
                .bc_re(bc_re), .bc_im(bc_im), .fifo_afull(fifo_afull[g]),
                .band_start(band_start), .band_half(band_half), .band_shift(band_shift),
                .cmd_start(cmd_start), .cmd_op(cmd_op), .cmd_half(cmd_half), .cmd_exp(cmd_exp),
                .cmd_busy(cmd_busy[g]), .busy(busy[g]), .scan_max(scan_max[g]), .touched(touched[g]),
                .sat_event(sat_event[g]),
                .kern_we(kern_we), .kern_addr(kern_addr), .kern_data(kern_data),
                .ob_addr(ob_addr), .ob_data(ob_data[g]));
        end
    endgenerate

    function integer lane_id;
        input integer index;
        begin
            lane_id = (index == 0) ? 0 : (index == 1) ? 6 : 15;
        end
    endfunction

    // Reference state
    integer kernel [0:1023];
    integer ref_re [0:LANES-1][0:1023];
    integer ref_im [0:LANES-1][0:1023];
    integer ref_touched [0:LANES-1][0:1];
    integer ref_sat [0:LANES-1];
    integer sat_seen [0:LANES-1];
    integer passed = 0;
    integer failed = 0;
    integer shift_now = 0;
    integer half_now = 0;
    integer i;
    integer n;

    always @(posedge clk) begin
        for (n = 0; n < LANES; n = n + 1)
            if (sat_event[n])
                sat_seen[n] = 1;
    end

    task check;
        input condition;
        input [8*48-1:0] what;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL: %0s", what);
            end
        end
    endtask

    function integer sat;
        input integer value;
        input integer bits;
        integer limit;
        begin
            limit = (1 << (bits - 1)) - 1;
            if (value > limit)
                sat = limit;
            else if (value < -limit)
                sat = -limit;
            else
                sat = value;
        end
    endfunction

    // Add one record to the reference
    task ref_record;
        input integer col;
        input integer rho;
        input integer fu;
        input integer fv;
        input integer re;
        input integer im;
        integer tu, tv, x, y, lane_index, id, addr, weight, sum;
        reg signed [63:0] product;
        reg signed [63:0] term_re;
        reg signed [63:0] term_im;
        begin
            for (tv = 0; tv < 7; tv = tv + 1)
                for (tu = 0; tu < 7; tu = tu + 1) begin
                    x = (col + tu - 3) & 255;
                    y = (rho + tv - 3) & 255;
                    if (y < 32) begin
                        product = kernel[tu * 128 + fu] * kernel[tv * 128 + fv];
                        weight = sat((product + 32768) >>> 16, 18);
                        term_re = (re * weight + (64'sd1 <<< (9 + shift_now))) >>> (10 + shift_now);
                        term_im = (im * weight + (64'sd1 <<< (9 + shift_now))) >>> (10 + shift_now);
                        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
                            id = lane_id(lane_index);
                            if ((x % 4) == (id % 4) && (y % 4) == (id / 4)) begin
                                addr = half_now * 512 + (y / 4) * 64 + x / 4;
                                sum = ref_re[lane_index][addr] + term_re;
                                if (sum != sat(sum, 24))
                                    ref_sat[lane_index] = 1;
                                ref_re[lane_index][addr] = sat(sum, 24);
                                sum = ref_im[lane_index][addr] + term_im;
                                if (sum != sat(sum, 24))
                                    ref_sat[lane_index] = 1;
                                ref_im[lane_index][addr] = sat(sum, 24);
                                ref_touched[lane_index][half_now] =
                                    ref_touched[lane_index][half_now] | (1 << (y / 4));
                            end
                        end
                    end
                end
        end
    endtask

    // Hold off one cycle late, as the scheduler does
    reg afull_seen = 1'b0;

    always @(posedge clk)
        afull_seen <= |fifo_afull;

    // Broadcast one record, holding off while any queue is nearly full
    task push_record;
        input integer col;
        input integer rho;
        input integer fu;
        input integer fv;
        input integer re;
        input integer im;
        begin
            while (afull_seen)
                @(posedge clk);
            bc_push <= 1'b1;
            bc_col <= col;
            bc_rho <= rho;
            bc_fu <= fu;
            bc_fv <= fv;
            bc_re <= re;
            bc_im <= im;
            @(posedge clk);
            bc_push <= 1'b0;
            ref_record(col, rho, fu, fv, re, im);
        end
    endtask

    task start_band;
        input integer half;
        input integer shift;
        begin
            band_start <= 1'b1;
            band_half <= half;
            band_shift <= shift;
            @(posedge clk);
            band_start <= 1'b0;
            half_now = half;
            shift_now = shift;
        end
    endtask

    task issue;
        input integer op;
        input integer half;
        input integer exponent;
        begin
            cmd_start <= 1'b1;
            cmd_op <= op;
            cmd_half <= half;
            cmd_exp <= exponent;
            @(posedge clk);
            cmd_start <= 1'b0;
            @(posedge clk);
        end
    endtask

    task wait_command;
        begin
            @(posedge clk);
            while (cmd_busy != 0)
                @(posedge clk);
            @(posedge clk);
        end
    endtask

    task wait_idle;
        begin
            @(posedge clk);
            @(posedge clk);
            while (busy != 0)
                @(posedge clk);
            @(posedge clk);
        end
    endtask

    function integer ref_max;
        input integer lane_index;
        input integer half;
        integer a, m, v;
        begin
            m = 0;
            for (a = 0; a < 512; a = a + 1) begin
                v = ref_re[lane_index][half * 512 + a];
                if (v < 0) v = -v;
                if (v > m) m = v;
                v = ref_im[lane_index][half * 512 + a];
                if (v < 0) v = -v;
                if (v > m) m = v;
            end
            ref_max = m;
        end
    endfunction

    function integer band_exponent;
        input integer m;
        integer e;
        begin
            band_exponent = 7;
            for (e = 7; e >= 0; e = e - 1)
                if (m < (1 << (16 + e)))
                    band_exponent = e;
        end
    endfunction

    function integer scaled;
        input integer value;
        input integer e;
        begin
            if (e == 0)
                scaled = sat(value, 18);
            else
                scaled = sat((value + (1 << (e - 1))) >>> e, 18);
        end
    endfunction

    // Scan a half and compare the lane maxima
    task check_scan;
        input integer half;
        integer lane_index;
        begin
            issue(1, half, 0);
            wait_command;
            for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1)
                check(scan_max[lane_index] == ref_max(lane_index, half), "scan maximum");
        end
    endtask

    // Move a half to the outbox and compare every cell
    task check_move;
        input integer half;
        input integer e;
        integer lane_index, a, bad;
        reg signed [17:0] got_re;
        reg signed [17:0] got_im;
        begin
            for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1)
                check(touched[lane_index][half * 8 +: 8] == ref_touched[lane_index][half][7:0],
                      "touched rows");
            issue(2, half, e);
            wait_command;
            wait_idle;
            for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
                bad = 0;
                for (a = 0; a < 512; a = a + 1) begin
                    ob_addr <= a;
                    @(posedge clk);
                    @(posedge clk);
                    #1;
                    got_re = ob_data[lane_index][17:0];
                    got_im = ob_data[lane_index][35:18];
                    if (got_re != scaled(ref_re[lane_index][half * 512 + a], e) ||
                        got_im != scaled(ref_im[lane_index][half * 512 + a], e)) begin
                        if (bad < 4)
                            $display("  lane %0d cell %0d: got %0d %0d, expected %0d %0d",
                                     lane_id(lane_index), a, got_re, got_im,
                                     scaled(ref_re[lane_index][half * 512 + a], e),
                                     scaled(ref_im[lane_index][half * 512 + a], e));
                        bad = bad + 1;
                    end
                    ref_re[lane_index][half * 512 + a] = 0;
                    ref_im[lane_index][half * 512 + a] = 0;
                end
                check(bad == 0, "outbox after move");
                ref_touched[lane_index][half] = 0;
            end
        end
    endtask

    // Random records near a few centres, some clipped by the band
    task random_records;
        input integer count;
        input integer seed_base;
        integer k, col, rho, pick;
        begin
            for (k = 0; k < count; k = k + 1) begin
                pick = $unsigned($random) % 6;
                col = 100 + ($unsigned($random) % 3);
                case (pick)
                    0: rho = 253;
                    1: rho = 33;
                    2: rho = 30;
                    default: rho = 12 + ($unsigned($random) % 3);
                endcase
                push_record(col, rho, $unsigned($random) % 128, $unsigned($random) % 128,
                            ($random % 30000), ($random % 30000));
            end
        end
    endtask

    integer lane_index;
    integer e;

    initial begin
        for (i = 0; i < 1024; i = i + 1) begin
            kernel[i] = 0;
            for (n = 0; n < LANES; n = n + 1) begin
                ref_re[n][i] = 0;
                ref_im[n][i] = 0;
            end
        end
        for (n = 0; n < LANES; n = n + 1) begin
            ref_touched[n][0] = 0;
            ref_touched[n][1] = 0;
            ref_sat[n] = 0;
            sat_seen[n] = 0;
        end

        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);

        // Clear both halves and the outbox
        $display("grid_lane_tb: clearing");
        issue(3, 0, 0);
        wait_command;
        check_scan(0);
        check_scan(1);

        // Load a kernel with signed taps
        $display("grid_lane_tb: loading kernel");
        for (i = 0; i < 896; i = i + 1) begin
            kernel[i] = ((i * 7919) % 131071) - 40000;
            kern_we <= 1'b1;
            kern_addr <= i;
            kern_data <= kernel[i];
            @(posedge clk);
        end
        kern_we <= 1'b0;
        @(posedge clk);

        // One cell updated on consecutive cycles
        $display("grid_lane_tb: back-to-back updates of one cell");
        start_band(0, 2);
        for (i = 0; i < 12; i = i + 1)
            push_record(100, 14, 64, 64, 1000 + i, -2000 + 3 * i);
        wait_idle;
        check_scan(0);
        check_move(0, band_exponent(ref_max(0, 0)));

        // Mixed spacing between updates of one cell
        $display("grid_lane_tb: random records, band 0 into half 1");
        start_band(1, 1);
        random_records(300, 1);
        wait_idle;
        check_scan(1);
        e = band_exponent(ref_max(0, 1));

        // Move half 1 while half 0 takes the next band
        $display("grid_lane_tb: move half 1 during gridding of half 0");
        start_band(0, 0);
        fork
            random_records(200, 2);
            begin
                repeat (20) @(posedge clk);
                issue(2, 1, e);
            end
        join
        wait_idle;
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            check_moved_outbox(lane_index, e);
        end
        check_scan(0);
        check_move(0, band_exponent(ref_max(0, 0)));

        // Saturate a cell
        $display("grid_lane_tb: saturation");
        start_band(1, 0);
        for (i = 0; i < 40; i = i + 1)
            push_record(100, 14, 64, 64, 32767, -32767);
        wait_idle;
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1)
            check(sat_seen[lane_index] == ref_sat[lane_index], "saturation flag");
        check(ref_sat[0] == 1, "saturation reached");
        check_scan(1);
        check_move(1, 7);

        // Use every bit of the product shift
        $display("grid_lane_tb: product shifts 11 and 15");
        start_band(0, 11);
        random_records(100, 3);
        wait_idle;
        check_scan(0);
        check_move(0, band_exponent(ref_max(0, 0)));
        start_band(1, 15);
        for (i = 0; i < 40; i = i + 1)
            push_record(100, 14, 64, 64, 32767, -32767);
        wait_idle;
        check_scan(1);
        check_move(1, band_exponent(ref_max(0, 1)));

        $display("grid_lane_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "grid_lane_tb failed");
        $finish;
    end

    // Compare the outbox of half 1 that was moved during gridding
    task check_moved_outbox;
        input integer lane_index;
        input integer e;
        integer a, bad;
        begin
            bad = 0;
            for (a = 0; a < 512; a = a + 1) begin
                ob_addr <= a;
                @(posedge clk);
                @(posedge clk);
                #1;
                if ($signed(ob_data[lane_index][17:0]) != scaled(ref_re[lane_index][512 + a], e) ||
                    $signed(ob_data[lane_index][35:18]) != scaled(ref_im[lane_index][512 + a], e))
                    bad = bad + 1;
                ref_re[lane_index][512 + a] = 0;
                ref_im[lane_index][512 + a] = 0;
            end
            check(bad == 0, "outbox moved during gridding");
            ref_touched[lane_index][1] = 0;
        end
    endtask

endmodule
