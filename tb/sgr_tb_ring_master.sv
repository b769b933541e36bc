// Register ring master

`timescale 1ns/1ps

module sgr_tb_ring_master #(
    parameter bit START_RELEASED = 1'b0
) (
    input  logic        clk,
    output logic        rst_n,
    output logic [15:0] in_data,
    output logic        in_valid,
    input  logic [15:0] out_data,
    input  logic        out_valid
);

    import sgr_tb_pkg::*;

    localparam int REPLY_CYCLES = 64;
    localparam int NODE_CYCLES = 4;

    logic [15:0] received [$];
    longint unsigned received_cycle [$];
    longint unsigned sent_cycle [$];
    int delay_errors;
    longint unsigned delay_seen;
    string reset_error;
    longint unsigned ring_cycle;

    initial begin
        rst_n = START_RELEASED;
        in_data = '0;
        in_valid = 1'b0;
        ring_cycle = 0;
        delay_errors = 0;
        delay_seen = 0;
        reset_error = "";
    end

    always @(negedge clk) begin
        ring_cycle += 1;
        if (outputs_live && !rst_n && out_valid) begin
            fail("ring_out_valid is 1 during ring reset");
        end
        if (outputs_live && out_valid) begin
            received.push_back(out_data);
            received_cycle.push_back(ring_cycle);
        end

    end

    // Take a word as sent at the rising edge that the node samples it on, half
    // a cycle away from the falling edge that drives it
    always @(posedge clk) begin
        if (outputs_live && in_valid) begin
            sent_cycle.push_back(ring_cycle);
        end
    end

    // Each word must leave exactly NODE_CYCLES ring cycles after it went in; a wrong delay is
    // reported at the end of the run, so that the rest of the run still runs
    function automatic void check_node_delay();
        if (sent_cycle.size() == 0 || received_cycle.size() == 0) begin
            fail("ring node delay cannot be measured, no word went in or out");
        end
        if (received_cycle[0] - sent_cycle[0] != NODE_CYCLES) begin
            if (delay_errors == 0) begin
                $display("ring node passed a word after %0d cycles, expected %0d",
                         received_cycle[0] - sent_cycle[0], NODE_CYCLES);
            end
            delay_errors += 1;
            delay_seen = received_cycle[0] - sent_cycle[0];
        end
    endfunction

    function automatic void clear_words();
        received.delete();
        received_cycle.delete();
        sent_cycle.delete();
    endfunction

    task automatic drive(logic [15:0] words [5]);
        for (int index = 0; index < 5; index++) begin
            in_data <= words[index];
            in_valid <= 1'b1;
            @(negedge clk);
        end
        in_data <= '0;
        in_valid <= 1'b0;
    endtask

    // Send one packet and collect the five words that leave the node
    task automatic exchange(logic [15:0] words [5], output logic [15:0] reply [5], output bit complete);
        if (received.size() != 0) begin
            fail($sformatf("ring sent %0d words that no packet asked for", received.size()));
        end
        sent_cycle.delete();
        @(negedge clk);
        drive(words);
        for (int wait_cycles = 0; wait_cycles < REPLY_CYCLES && received.size() < 5; wait_cycles++) begin
            @(negedge clk);
        end
        repeat (4) @(negedge clk);
        complete = received.size() == 5;
        if (received.size() != 0 && received.size() != 5) begin
            fail($sformatf("ring returned %0d words for a packet of 5", received.size()));
        end
        if (complete) begin
            for (int index = 0; index < 5; index++) begin
                reply[index] = received[index];
            end
            if (received_cycle[4] - received_cycle[0] != 4) begin
                fail("ring reply words are not consecutive");
            end
            check_node_delay();
        end
        clear_words();
    endtask

    task automatic write(logic [7:0] address, logic [63:0] value);
        logic [15:0] words [5];
        logic [15:0] reply [5];
        bit complete;
        words = '{{1'b1, 1'b0, 6'd0, address}, value[63:48], value[47:32], value[31:16], value[15:0]};
        exchange(words, reply, complete);
        if (!complete) begin
            fail($sformatf("ring write to %02h was not returned", address));
        end
        if (reply[0] != (words[0] | 16'h4000)) begin
            fail($sformatf("ring write to %02h returned header %04h", address, reply[0]));
        end
        for (int index = 1; index < 5; index++) begin
            if (reply[index] != words[index]) begin
                fail($sformatf("ring write to %02h changed its data", address));
            end
        end
    endtask

    task automatic read(logic [7:0] address, output logic [63:0] value);
        logic [15:0] words [5];
        logic [15:0] reply [5];
        bit complete;
        words = '{{1'b0, 1'b0, 6'd0, address}, 16'hDEAD, 16'hBEEF, 16'h0123, 16'h4567};
        exchange(words, reply, complete);
        if (!complete) begin
            fail($sformatf("ring read of %02h was not returned", address));
        end
        if (reply[0] != (words[0] | 16'h4000)) begin
            fail($sformatf("ring read of %02h returned header %04h", address, reply[0]));
        end
        value = {reply[1], reply[2], reply[3], reply[4]};
    endtask

    // A packet for a later node and a packet already served both pass unchanged, hop count aside
    task automatic pass_through();
        logic [15:0] words [5];
        logic [15:0] reply [5];
        bit complete;
        words = '{{1'b1, 1'b0, 6'd3, 8'h00}, 16'h1111, 16'h2222, 16'h3333, 16'h4444};
        exchange(words, reply, complete);
        if (!complete || reply[0] != {1'b1, 1'b0, 6'd2, 8'h00} || reply[1] != 16'h1111 || reply[4] != 16'h4444) begin
            fail("ring packet for a later node was not passed on with its hop count less one");
        end
        words = '{{1'b0, 1'b1, 6'd0, 8'h08}, 16'h5555, 16'h6666, 16'h7777, 16'h8888};
        exchange(words, reply, complete);
        if (!complete || reply[0] != words[0] || reply[1] != 16'h5555 || reply[4] != 16'h8888) begin
            fail("ring packet already served was not passed unchanged");
        end
    endtask

    task automatic assert_power_up();
        rst_n = 1'b0;
    endtask

    task automatic release_power_up();
        rst_n = 1'b1;
    endtask

    task automatic reset_on();
        @(negedge clk);
        rst_n <= 1'b0;
    endtask

    // Release ring reset and read in the first ring cycle after it, or a few cycles later. A wrong
    // reply is reported at the end of the run, so that the rest of the run still runs.
    task automatic reset_off(logic [7:0] address, logic [63:0] expected_value, int delay_cycles);
        logic [15:0] words [5];
        bit complete;
        logic [15:0] reply [5];
        @(negedge clk);
        clear_words();
        rst_n <= 1'b1;
        repeat (delay_cycles) @(negedge clk);
        words = '{{1'b0, 1'b0, 6'd0, address}, 16'hDEAD, 16'hBEEF, 16'h0123, 16'h4567};
        drive(words);
        for (int wait_cycles = 0; wait_cycles < REPLY_CYCLES && received.size() < 5; wait_cycles++) begin
            @(negedge clk);
        end
        repeat (4) @(negedge clk);
        complete = received.size() == 5;
        if (!complete) begin
            reset_error = $sformatf("read in the first ring cycle after ring reset returned %0d words",
                                    received.size());
            $display("%s", reset_error);
            clear_words();
            return;
        end
        for (int index = 0; index < 5; index++) begin
            reply[index] = received[index];
        end
        check_node_delay();
        clear_words();
        if (reply[0] != (words[0] | 16'h4000) || {reply[1], reply[2], reply[3], reply[4]} != expected_value) begin
            reset_error = $sformatf("read in the first ring cycle after ring reset returned %04h %04h%04h%04h%04h",
                                    reply[0], reply[1], reply[2], reply[3], reply[4]);
            $display("%s", reset_error);
            return;
        end
        note("ring packet in the first cycle after ring reset served");
    endtask

endmodule
