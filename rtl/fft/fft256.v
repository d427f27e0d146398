// 256-point radix-2^2 SDF FFT

module fft256 (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [35:0] in_data,
    input  wire [7:0]  in_shift,
    output wire        in_first,

    output reg         out_valid,
    output wire [7:0]  out_index,
    output wire [35:0] out_data,
    output wire        out_sat,
    output wire        busy
);

    // units in pipeline order: the input register, eight butterflies and three twiddle multipliers
    localparam UNITS = 13;

    // position offset of each unit input relative to the input register
    function integer offset;
        input integer unit;
        case (unit)
            0: offset = 0;
            1: offset = 1;
            2: offset = 131;
            3: offset = 197;
            4: offset = 203;
            5: offset = 237;
            6: offset = 255;
            7: offset = 261;
            8: offset = 271;
            9: offset = 277;
            10: offset = 283;
            11: offset = 287;
            default: offset = 290;
        endcase
    endfunction

    function [7:0] start_position;
        input integer unit;
        /* verilator lint_off UNUSEDSIGNAL */
        integer value;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            value = 256 - offset(unit) % 256;
            start_position = value[7:0];
        end
    endfunction

    function [7:0] handover;
        input integer unit;
        /* verilator lint_off UNUSEDSIGNAL */
        integer value;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            value = offset(unit) - offset(unit - 1) - 1;
            handover = value[7:0];
        end
    endfunction

    reg  [7:0]  position [0:UNITS-1];
    reg  [8:0]  tag [0:UNITS-1];
    wire [36:0] stage_data [0:UNITS-1];

    reg         flushing;
    reg  [3:0]  idle_count;
    reg  [2:0]  in_flight;
    reg         at_start;
    reg         step;

    // input queue, {shift, sample} per entry
    localparam QUEUE = 4;
    reg  [43:0] queue [0:QUEUE-1];
    reg  [1:0]  queue_write, queue_read;
    reg  [2:0]  queue_count;
    reg         room;
    reg         push_start;
    reg  [7:0]  push_position;

    wire        push = in_valid & room;
    wire        pop  = step & ~flushing;
    wire [2:0]  count_next = queue_count + {2'b00, push} - {2'b00, pop};
    wire [43:0] head = queue[queue_read];

    assign in_ready  = room;
    assign in_first  = push_start;
    assign out_index = position[UNITS-1];
    assign out_data  = stage_data[UNITS-1][35:0];
    assign out_sat   = stage_data[UNITS-1][36];
    assign busy      = in_flight != 3'd0;

    // take samples into the queue
    always @(posedge clk)
        if (push)
            queue[queue_write] <= {in_shift, in_data};

    always @(posedge clk)
        if (rst) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
            room <= 1'b0;
            push_start <= 1'b1;
            push_position <= 8'd0;
        end else begin
            queue_count <= count_next;
            room <= count_next != QUEUE;
            if (push) begin
                queue_write <= queue_write + 2'd1;
                push_position <= push_position + 8'd1;
                push_start <= push_position == 8'd255;
            end
            if (pop)
                queue_read <= queue_read + 2'd1;
        end

    // Decide the advance one cycle early, so that the enable of every unit is a register output and no
    // input handshake reaches it in the same cycle. Pushes and pops stay frame aligned, so an empty queue
    // at a transform frame start is also a frame start on the input side.
    wire flush_start   = at_start & (queue_count == 3'd0) & busy & (idle_count == 4'd15);
    wire flushing_next = flushing ? position[0] != 8'd255 : flush_start;

    always @(posedge clk)
        if (rst)
            step <= 1'b0;
        else
            step <= flushing_next | (count_next != 3'd0);

    // flush a held frame with a zero frame once the input stays idle
    always @(posedge clk)
        if (rst) begin
            flushing <= 1'b0;
            idle_count <= 4'd0;
        end else begin
            flushing <= flushing_next;
            if (flushing)
                idle_count <= 4'd0;
            else if (at_start && queue_count == 3'd0 && busy)
                idle_count <= idle_count + 4'd1;
            else
                idle_count <= 4'd0;
        end

    // count positions and hand frame tags down the pipeline
    integer unit;
    always @(posedge clk)
        if (rst) begin
            for (unit = 0; unit < UNITS; unit = unit + 1) begin
                position[unit] <= start_position(unit);
                tag[unit] <= 9'd0;
            end
        end else if (step) begin
            for (unit = 0; unit < UNITS; unit = unit + 1)
                position[unit] <= position[unit] + 8'd1;
            // The input register passes a sample on at the next step, so its frame tag goes straight to the first butterfly.
            if (at_start)
                tag[1] <= {~flushing, head[43:36]};
            for (unit = 2; unit < UNITS; unit = unit + 1)
                if (position[unit-1] == handover(unit))
                    tag[unit] <= tag[unit-1];
        end

    // mark the frame start one step ahead
    always @(posedge clk)
        if (rst)
            at_start <= 1'b1;
        else if (step)
            at_start <= position[0] == 8'd255;

    // track frames in flight
    wire frame_in  = push & push_start;
    wire frame_out = out_valid & (out_index == 8'd255);

    always @(posedge clk)
        if (rst)
            in_flight <= 3'd0;
        else
            in_flight <= in_flight + {2'b00, frame_in} - {2'b00, frame_out};

    always @(posedge clk)
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= step & (position[UNITS-2] == handover(UNITS-1) ? tag[UNITS-2][8] : tag[UNITS-1][8]);

    // datapath
    reg [36:0] source;

    // Register the chosen sample, so that the source selection stays off the first adder.
    always @(posedge clk)
        if (step)
            source <= {1'b0, flushing ? 36'd0 : head[35:0]};

    assign stage_data[0] = source;

    fft_bf #(.DEPTH(128), .ROTATE(0)) bf1 (.clk(clk), .rst(rst), .step(step), .position(position[1]),  .shift(tag[1][0]),  .in_data(stage_data[0]),  .out_data(stage_data[1]));
    fft_bf #(.DEPTH(64),  .ROTATE(1)) bf2 (.clk(clk), .rst(rst), .step(step), .position(position[2]),  .shift(tag[2][1]),  .in_data(stage_data[1]),  .out_data(stage_data[2]));
    fft_twiddle #(.PAIR(0))           tw0 (.clk(clk), .step(step), .position(position[3]),                                  .in_data(stage_data[2]),  .out_data(stage_data[3]));
    fft_bf #(.DEPTH(32),  .ROTATE(0)) bf3 (.clk(clk), .rst(rst), .step(step), .position(position[4]),  .shift(tag[4][2]),  .in_data(stage_data[3]),  .out_data(stage_data[4]));
    fft_bf #(.DEPTH(16),  .ROTATE(1)) bf4 (.clk(clk), .rst(rst), .step(step), .position(position[5]),  .shift(tag[5][3]),  .in_data(stage_data[4]),  .out_data(stage_data[5]));
    fft_twiddle #(.PAIR(1))           tw1 (.clk(clk), .step(step), .position(position[6]),                                  .in_data(stage_data[5]),  .out_data(stage_data[6]));
    fft_bf #(.DEPTH(8),   .ROTATE(0)) bf5 (.clk(clk), .rst(rst), .step(step), .position(position[7]),  .shift(tag[7][4]),  .in_data(stage_data[6]),  .out_data(stage_data[7]));
    fft_bf #(.DEPTH(4),   .ROTATE(1)) bf6 (.clk(clk), .rst(rst), .step(step), .position(position[8]),  .shift(tag[8][5]),  .in_data(stage_data[7]),  .out_data(stage_data[8]));
    fft_twiddle #(.PAIR(2))           tw2 (.clk(clk), .step(step), .position(position[9]),                                  .in_data(stage_data[8]),  .out_data(stage_data[9]));
    fft_bf #(.DEPTH(2),   .ROTATE(0)) bf7 (.clk(clk), .rst(rst), .step(step), .position(position[10]), .shift(tag[10][6]), .in_data(stage_data[9]),  .out_data(stage_data[10]));
    fft_bf #(.DEPTH(1),   .ROTATE(1)) bf8 (.clk(clk), .rst(rst), .step(step), .position(position[11]), .shift(tag[11][7]), .in_data(stage_data[10]), .out_data(stage_data[11]));

    assign stage_data[12] = stage_data[11];

endmodule
