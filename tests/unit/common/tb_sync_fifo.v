// sync_fifo testbench
`timescale 1ns / 1ps

module tb_sync_fifo;

    reg        clk = 1'b0;
    reg        rst = 1'b1;
    reg        wr_valid = 1'b0;
    reg  [7:0] wr_data = 8'h00;
    reg        rd_ready = 1'b0;
    wire       wr_ready;
    wire       rd_valid;
    wire [7:0] rd_data;

    sync_fifo #(.WIDTH(8), .DEPTH_LOG2(2)) dut (
        .clk(clk), .rst(rst),
        .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data),
        .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data));

    always #5 clk = ~clk;

    integer failures = 0;
    integer checks = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("FAIL at %0t: %0s", $time, what);
            end
        end
    endtask

    // Model of the words the FIFO holds, filled and emptied at each edge by the handshakes
    reg [7:0] model [0:15];
    integer   model_count = 0;
    integer   handshakes_in_reset = 0;
    integer   index;

    always @(posedge clk) begin
        if (rst) begin
            if (wr_valid & wr_ready)
                handshakes_in_reset = handshakes_in_reset + 1;
        end else begin
            if (rd_valid & rd_ready) begin
                checks = checks + 1;
                if (model_count == 0 || rd_data !== model[0]) begin
                    failures = failures + 1;
                    $display("FAIL at %0t: read 0x%02x, expected 0x%02x of %0d words", $time, rd_data,
                             model[0], model_count);
                end
                for (index = 0; index < 15; index = index + 1)
                    model[index] = model[index + 1];
                model_count = model_count - 1;
            end
            if (wr_valid & wr_ready) begin
                model[model_count] = wr_data;
                model_count = model_count + 1;
            end
        end
    end

    // Drive the inputs just after an edge
    task write_word(input [7:0] value);
        begin
            wr_valid <= 1'b1;
            wr_data  <= value;
            @(posedge clk);
            #1 wr_valid <= 1'b0;
        end
    endtask

    integer cycle;
    integer taken;

    initial begin
        $timeformat(-9, 0, " ns", 0);
        #12 rst = 1'b0;
        @(posedge clk);
        #1;

        // Write three words and check that the first falls through at once
        $display("tb_sync_fifo: three writes");
        check(!rd_valid, "rd_valid high while empty");
        write_word(8'h11);
        check(rd_valid && rd_data == 8'h11, "first word did not fall through after one edge");
        write_word(8'h22);
        write_word(8'h33);
        check(rd_valid && rd_data == 8'h11 && wr_ready, "three words held, head 0x11, room for one");

        // Hold rst over two edges with a write waiting. No handshake and no word may show.
        $display("tb_sync_fifo: reset with wr_valid high and wr_data 0x77");
        wr_valid <= 1'b1;
        wr_data  <= 8'h77;
        #1 rst = 1'b1;
        #1 check(!wr_ready, "wr_ready high while rst is high");
        check(!rd_valid, "rd_valid high while rst is high");
        @(posedge clk);
        #1 check(!wr_ready && !rd_valid, "wr_ready or rd_valid high after the first edge in reset");
        @(posedge clk);
        #1 check(!wr_ready && !rd_valid, "wr_ready or rd_valid high after the second edge in reset");
        wr_valid <= 1'b0;
        #2 rst = 1'b0;
        model_count = 0;
        check(handshakes_in_reset == 0, "a write handshake completed while rst was high");
        @(posedge clk);
        #1 check(!rd_valid && wr_ready, "FIFO not empty and ready after the reset");

        // Fill to four words, then offer a fifth with a read in the same cycle
        $display("tb_sync_fifo: full refusal");
        write_word(8'ha1);
        write_word(8'ha2);
        write_word(8'ha3);
        write_word(8'ha4);
        check(!wr_ready && rd_valid && rd_data == 8'ha1, "four words do not fill the FIFO");
        wr_valid <= 1'b1;
        wr_data  <= 8'hee;
        rd_ready <= 1'b1;
        #1 check(!wr_ready, "wr_ready high while full with a read in the same cycle");
        @(posedge clk);
        #1 wr_valid <= 1'b0;
        rd_ready <= 1'b0;
        check(model_count == 3 && rd_data == 8'ha2, "the word offered while full was taken");

        // Drain and check the order, the refused word never shows
        $display("tb_sync_fifo: drain");
        rd_ready <= 1'b1;
        for (cycle = 0; cycle < 5; cycle = cycle + 1) begin
            if (rd_valid)
                check(rd_data != 8'hee, "the refused word was read");
            @(posedge clk);
            #1;
        end
        rd_ready <= 1'b0;
        check(!rd_valid && model_count == 0, "FIFO not empty after the drain");

        // Random traffic against the model
        $display("tb_sync_fifo: 2000 cycles of random traffic");
        taken = 0;
        for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
            wr_valid <= $random;
            wr_data  <= $random;
            rd_ready <= $random;
            @(posedge clk);
            if (wr_valid & wr_ready)
                taken = taken + 1;
            #1;
            checks = checks + 1;
            if (rd_valid != (model_count != 0) || wr_ready != (model_count < 4)) begin
                failures = failures + 1;
                $display("FAIL at %0t: rd_valid %0d wr_ready %0d with %0d words", $time, rd_valid, wr_ready,
                         model_count);
            end
        end
        wr_valid <= 1'b0;
        rd_ready <= 1'b0;
        $display("tb_sync_fifo: %0d words written in random traffic", taken);

        if (failures == 0)
            $display("PASS %0d checks", checks);
        else
            $display("FAIL %0d of %0d checks", failures, checks);
        $finish;
    end

endmodule
