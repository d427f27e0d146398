// Single gridder lane testbench

`timescale 1ns/1ps

module tb_lane_single;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #6.667 clk = ~clk;

    reg         flush = 1'b0;
    reg         bc_push = 1'b0;
    reg  [7:0]  bc_col = 8'd0, bc_rho = 8'd0;
    reg  [6:0]  bc_fu = 7'd0, bc_fv = 7'd0;
    reg  [15:0] bc_re = 16'd0, bc_im = 16'd0;
    wire        fifo_afull;
    reg         band_start = 1'b0, band_half = 1'b0;
    reg  [3:0]  band_shift = 4'd0;
    reg         cmd_start = 1'b0;
    reg  [1:0]  cmd_op = 2'd0;
    reg         cmd_half = 1'b0;
    reg  [2:0]  cmd_exp = 3'd0;
    wire        cmd_busy, busy, sat_event;
    wire [23:0] scan_max;
    wire [15:0] touched;
    reg         kern_we = 1'b0;
    reg  [9:0]  kern_addr = 10'd0;
    reg  [17:0] kern_data = 18'd0;
    reg  [8:0]  ob_addr = 9'd0;
    wire [35:0] ob_data;

    grid_lane #(.LANE(6)) dut (
        .clk(clk), .rst(rst), .flush(flush),
        .bc_push(bc_push), .bc_col(bc_col), .bc_rho(bc_rho), .bc_fu(bc_fu), .bc_fv(bc_fv),
        .bc_re(bc_re), .bc_im(bc_im), .fifo_afull(fifo_afull),
        .band_start(band_start), .band_half(band_half), .band_shift(band_shift),
        .cmd_start(cmd_start), .cmd_op(cmd_op), .cmd_half(cmd_half), .cmd_exp(cmd_exp),
        .cmd_busy(cmd_busy), .busy(busy), .scan_max(scan_max), .touched(touched), .sat_event(sat_event),
        .kern_we(kern_we), .kern_addr(kern_addr), .kern_data(kern_data),
        .ob_addr(ob_addr), .ob_data(ob_data));

    localparam OP_SCAN = 2'd1;
    localparam OP_MOVE = 2'd2;
    localparam OP_CLEAR = 2'd3;

    integer errors = 0;
    integer fd, status, operation, index, a, b, c, d, e, f, bands = 0, band_errors, pushes = 0;
    integer cycle = 0, push_first = 0;
    reg [63:0] value;
    reg        saturated = 1'b0;
    reg [7:0]  rows_touched;
    reg [17:0] kernel [0:1023];

    task fail;
        input [8*100-1:0] text;
        begin
            if (errors < 12)
                $display("  MISMATCH %0s", text);
            errors = errors + 1;
        end
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (sat_event)
            saturated = 1'b1;
    end

    // issue one lane command and wait for it to finish
    task command;
        input [1:0] op;
        input       half;
        input [2:0] exponent;
        integer cycles;
        begin
            @(negedge clk);
            cmd_start = 1'b1;
            cmd_op = op;
            cmd_half = half;
            cmd_exp = exponent;
            @(negedge clk);
            cmd_start = 1'b0;
            repeat (4) @(negedge clk);
            cycles = 0;
            while (cmd_busy && cycles < 5000) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            if (cmd_busy)
                fail("command did not finish");
        end
    endtask

    initial begin
        fd = $fopen("kernel.hex", "r");
        for (index = 0; index < 1024; index = index + 1) begin
            status = $fscanf(fd, "%h", value);
            kernel[index] = value[17:0];
        end
        $fclose(fd);
        fd = $fopen("single_in.hex", "r");
        if (fd == 0 || status != 1) begin
            $display("FAIL cannot read single_in.hex or kernel.hex");
            $finish;
        end
        repeat (5) @(negedge clk);
        rst = 1'b0;

        // clear the bank and load the kernel table
        command(OP_CLEAR, 1'b0, 3'd0);
        for (index = 0; index < 1024; index = index + 1) begin
            kern_we = 1'b1;
            kern_addr = index;
            kern_data = kernel[index];
            @(negedge clk);
        end
        kern_we = 1'b0;
        repeat (4) @(negedge clk);

        status = $fscanf(fd, "%h", operation);
        while (status == 1 && operation != 5) begin
            case (operation)
                0: begin
                    status = $fscanf(fd, "%h %h", a, b);
                    band_start = 1'b1;
                    band_half = a[0];
                    band_shift = b[3:0];
                    @(negedge clk);
                    band_start = 1'b0;
                    @(negedge clk);
                    saturated = 1'b0;
                    band_errors = errors;
                    pushes = 0;
                end
                1: begin
                    status = $fscanf(fd, "%h %h %h %h %h %h", a, b, c, d, e, f);
                    while (fifo_afull) @(negedge clk);
                    if (pushes == 0)
                        push_first = cycle;
                    bc_push = 1'b1;
                    bc_col = a[7:0];
                    bc_rho = b[7:0];
                    bc_fu = c[6:0];
                    bc_fv = d[6:0];
                    bc_re = e[15:0];
                    bc_im = f[15:0];
                    @(negedge clk);
                    bc_push = 1'b0;
                    pushes = pushes + 1;
                end
                2: begin
                    status = $fscanf(fd, "%h", a);
                    repeat (4) @(negedge clk);
                    while (busy) @(negedge clk);
                    $display("lane single: %0d records gridded in %0d cycles", pushes, cycle - push_first);
                    if (a != 0 && cycle - push_first > a) begin
                        $display("  %0d cycles, limit %0d", cycle - push_first, a);
                        fail("updates of one cell on consecutive cycles stalled the lane");
                    end
                end
                3: begin
                    status = $fscanf(fd, "%h %h %h %h", a, b, c, d);
                    rows_touched = a ? touched[15:8] : touched[7:0];
                    if ((a ? touched[15:8] : touched[7:0]) != c[7:0]) begin
                        $display("  touched rows %02h, model %02h", a ? touched[15:8] : touched[7:0], c[7:0]);
                        fail("touched rows");
                    end
                    command(OP_SCAN, a[0], 3'd0);
                    if (scan_max != b[23:0]) begin
                        $display("  scan maximum %0d, model %0d", scan_max, b);
                        fail("scan maximum");
                    end
                    if (saturated != d[0]) begin
                        $display("  saturation %0d, model %0d", saturated, d[0]);
                        fail("saturation event");
                    end
                end
                4: begin
                    status = $fscanf(fd, "%h %h %h", a, b, c);
                    command(OP_MOVE, a[0], b[2:0]);
                    for (index = 0; index < 512; index = index + 1) begin
                        status = $fscanf(fd, "%h", value);
                        ob_addr = index;
                        repeat (3) @(negedge clk);
                        if (ob_data !== value[35:0]) begin
                            if (errors < 12)
                                $display("  single lane band %0d outbox word %0d: got re %0d im %0d, model re %0d im %0d",
                                         c, index, $signed(ob_data[17:0]), $signed(ob_data[35:18]),
                                         $signed(value[17:0]), $signed(value[35:18]));
                            fail("outbox");
                        end
                    end
                    $display("lane single: band %0d, half %0d, exponent %0d, scan %0d, touched rows %02h: %0s", c, a, b,
                             scan_max, rows_touched, errors == band_errors ? "match   " : "MISMATCH");
                    bands = bands + 1;
                end
                default: fail("unknown operation in single_in.hex");
            endcase
            status = $fscanf(fd, "%h", operation);
        end
        if (operation != 5)
            fail("single_in.hex ends early");
        if (errors == 0)
            $display("PASS lane single: %0d bands", bands);
        else
            $display("FAIL lane single: %0d mismatches", errors);
        $finish;
    end

    initial begin
        #50_000_000;
        $display("FAIL lane single: timeout");
        $finish;
    end

endmodule
