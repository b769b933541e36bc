// Wrapper testbench

`timescale 1ns / 1ps

module common_tb;

    logic clk = 1'b0;
    int passed = 0;
    int failed = 0;

    always #1 clk = ~clk;

    task automatic check(input string name, input logic condition);
        if (condition) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    // Synchronizer
    logic [3:0] sync_d = 4'h0;
    logic [3:0] sync_q;
    sgr_sync #(.WIDTH(4)) u_sync (
        .clk(clk),
        .d  (sync_d),
        .q  (sync_q)
    );

    // Reset synchronizer
    logic rst_n = 1'b0;
    logic reset;
    sgr_reset_sync u_reset_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .reset(reset)
    );

    // Clock gate
    logic gate_enable = 1'b0;
    logic gate_test = 1'b0;
    logic gclk;
    int gated_edges = 0;
    sgr_icg u_icg (
        .clk        (clk),
        .enable     (gate_enable),
        .test_enable(gate_test),
        .gclk       (gclk)
    );
    always @(posedge gclk) gated_edges++;

    // SRAM
    logic ce = 1'b0;
    logic we = 1'b0;
    logic [7:0] addr = 8'h0;
    logic [127:0] wdata = '0;
    logic [127:0] rdata;
    sgr_sram u_sram (
        .clk  (clk),
        .ce   (ce),
        .we   (we),
        .addr (addr),
        .wdata(wdata),
        .rdata(rdata)
    );

    // Asynchronous flag
    logic flag_clear = 1'b1;
    logic flag_set = 1'b0;
    logic flag;
    sgr_async_flag u_flag (
        .clk  (clk),
        .clear(flag_clear),
        .set  (flag_set),
        .q    (flag)
    );

    initial begin
        $display("common_tb: start");

        // Check the synchronizer latency
        @(negedge clk);
        sync_d = 4'hA;
        @(negedge clk);
        check("sync after one edge holds old value", sync_q != 4'hA);
        @(negedge clk);
        check("sync after two edges", sync_q == 4'hA);

        // Check reset assertion and release
        check("reset asserted while rst_n low", reset == 1'b1);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        check("reset held after first edge", reset == 1'b1);
        @(negedge clk);
        check("reset released after second edge", reset == 1'b0);
        #0.3 rst_n = 1'b0;
        #0.1 check("reset asserted without clock", reset == 1'b1);
        rst_n = 1'b1;

        // Count gated edges
        @(negedge clk);
        gated_edges = 0;
        repeat (4) @(negedge clk);
        check("gate closed", gated_edges == 0);
        gate_enable = 1'b1;
        repeat (4) @(negedge clk);
        check("gate open", gated_edges == 4);
        gate_enable = 1'b0;
        gate_test = 1'b1;
        gated_edges = 0;
        repeat (3) @(negedge clk);
        check("gate open in test", gated_edges == 3);
        gate_test = 1'b0;

        // Write twice, then read
        @(negedge clk);
        ce = 1'b1;
        we = 1'b1;
        addr = 8'd17;
        wdata = {64'h0123_4567_89AB_CDEF, 64'hF0F0_0000_FFFF_1234};
        @(negedge clk);
        wdata = {64'h1111_0000_2222_0000, 64'h0000_3333_0000_4444};
        @(negedge clk);
        we = 1'b0;
        @(negedge clk);
        check("sram plain write", rdata == {64'h1111_0000_2222_0000, 64'h0000_3333_0000_4444});
        ce = 1'b0;

        // Clear, set, clear
        @(negedge clk);
        flag_clear = 1'b0;
        @(negedge clk);
        check("flag clear", flag == 1'b0);
        flag_set = 1'b1;
        @(negedge clk);
        check("flag set", flag == 1'b1);
        flag_set = 1'b0;
        flag_clear = 1'b1;
        #0.1 check("flag cleared without clock", flag == 1'b0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
