// Four-state check of sgr_top

`timescale 1ns/1ps

module four_state_tb;

    localparam logic [7:0] REG_CONTROL = 8'h0A;
    localparam logic [7:0] REG_STATUS = 8'h0B;
    localparam logic [63:0] SESSION_KEY = 64'h0A00_0002_3039_D431;
    localparam int GRACE_CYCLES = 8;
    localparam int CONTROLS = 8;

    // Clocks and resets
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic [3:0] rx_clk = 4'b0000;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic [3:0] rx_rst_n = 4'b0000;

    // Ports of the design
    logic [15:0] ring_in_data = '0;
    logic ring_in_valid = 1'b0;
    logic [15:0] ring_out_data;
    logic ring_out_valid;
    logic [131:0] rx_data [4];
    logic [127:0] ord_tdata = '0;
    logic [15:0] ord_tkeep = '0;
    logic ord_tlast = 1'b0;
    logic ord_tvalid = 1'b0;
    logic ord_tready;
    logic [127:0] rsd_tdata;
    logic [15:0] rsd_tkeep;
    logic rsd_tlast;
    logic rsd_tvalid;
    logic rsd_tready = 1'b1;
    logic [127:0] host_tdata;
    logic [15:0] host_tkeep;
    logic host_tuser;
    logic host_tlast;
    logic host_tvalid;
    logic host_tready = 1'b1;
    logic scan_en = 1'b0;
    logic [16:0] scan_in = '0;
    logic [16:0] scan_out;

    // Checking state
    bit core_checked = 0;
    bit ring_checked = 0;
    bit core_in_reset = 0;
    bit ring_in_reset = 0;
    int core_reset_cycles = 0;
    int ring_reset_cycles = 0;
    int samples [CONTROLS];
    int unknowns [CONTROLS];
    int busy_in_reset [CONTROLS];
    int data_samples [3];
    int data_unknowns [3];
    string control_names [CONTROLS];
    string data_names [3];
    int passed = 0;
    int failures = 0;
    string unknown_input;
    logic [7:0] order_bytes [0:127];
    logic [15:0] reply [0:4];
    int reply_count = 0;

    sgr_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .rx_clk0        (rx_clk[0]),
        .rx_clk1        (rx_clk[1]),
        .rx_clk2        (rx_clk[2]),
        .rx_clk3        (rx_clk[3]),
        .rx_rst_n0      (rx_rst_n[0]),
        .rx_rst_n1      (rx_rst_n[1]),
        .rx_rst_n2      (rx_rst_n[2]),
        .rx_rst_n3      (rx_rst_n[3]),
        .rx_data0       (rx_data[0]),
        .rx_data1       (rx_data[1]),
        .rx_data2       (rx_data[2]),
        .rx_data3       (rx_data[3]),
        .ord_tdata      (ord_tdata),
        .ord_tkeep      (ord_tkeep),
        .ord_tlast      (ord_tlast),
        .ord_tvalid     (ord_tvalid),
        .ord_tready     (ord_tready),
        .rsd_tdata      (rsd_tdata),
        .rsd_tkeep      (rsd_tkeep),
        .rsd_tlast      (rsd_tlast),
        .rsd_tvalid     (rsd_tvalid),
        .rsd_tready     (rsd_tready),
        .host_tdata     (host_tdata),
        .host_tkeep     (host_tkeep),
        .host_tuser     (host_tuser),
        .host_tlast     (host_tlast),
        .host_tvalid    (host_tvalid),
        .host_tready    (host_tready),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Clocks: core 0.888 ns, ring 8 ns, lanes 5.12 ns at their own phases
    always #0.444 core_clk = ~core_clk;
    always #4.0 ring_clk = ~ring_clk;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        initial begin
            #(0.7 + 1.3 * lane);
            forever begin
                #2.56 rx_clk[lane] = ~rx_clk[lane];
            end
        end

        // Idle blocks with good sync headers, so that block lock is reached
        initial begin
            rx_data[lane] = {64'h1E, 2'b01, 64'h1E, 2'b01};
        end
    end

    // Check the control outputs at every core edge after the first core reset
    function automatic void sample_control(int index, logic value, bit in_reset, int reset_cycles);
        samples[index] += 1;
        if ($isunknown(value)) begin
            unknowns[index] += 1;
            if (unknowns[index] <= 3) begin
                $display("[%t] %s is %b", $time, control_names[index], value);
            end
        end else if (in_reset && reset_cycles > GRACE_CYCLES && value !== 1'b0 && index < 3) begin
            busy_in_reset[index] += 1;
            if (busy_in_reset[index] <= 3) begin
                $display("[%t] %s is 1 during its reset", $time, control_names[index]);
            end
        end
    endfunction

    function automatic void sample_data(int index, logic valid, logic [143:0] value);
        if (valid === 1'b1) begin
            data_samples[index] += 1;
            if ($isunknown(value)) begin
                data_unknowns[index] += 1;
                if (data_unknowns[index] <= 3) begin
                    $display("[%t] %s is %h while its valid is 1", $time, data_names[index], value);
                end
            end
        end
    endfunction

    always @(posedge core_clk) begin
        if (core_in_reset) begin
            core_reset_cycles += 1;
        end
        if (core_checked) begin
            sample_control(0, ord_tready, core_in_reset, core_reset_cycles);
            sample_control(1, host_tvalid, core_in_reset, core_reset_cycles);
            sample_control(2, rsd_tvalid, core_in_reset, core_reset_cycles);
            sample_control(3, rsd_tlast, 0, 0);
            sample_control(4, host_tlast, 0, 0);
            sample_control(5, host_tuser, 0, 0);
            sample_control(6, ^scan_out, 0, 0);
            sample_data(0, rsd_tvalid, {rsd_tkeep, rsd_tdata});
            sample_data(1, host_tvalid, {host_tkeep, host_tdata});
        end
    end

    always @(posedge ring_clk) begin
        if (ring_in_reset) begin
            ring_reset_cycles += 1;
        end
        if (ring_checked) begin
            sample_control(7, ring_out_valid, 0, 0);
            if (ring_in_reset && ring_reset_cycles > GRACE_CYCLES && ring_out_valid !== 1'b0) begin
                busy_in_reset[7] += 1;
            end
            sample_data(2, ring_out_valid, {128'd0, ring_out_data});
        end
        if (ring_out_valid === 1'b1 && reply_count < 5) begin
            reply[reply_count] = ring_out_data;
            reply_count += 1;
        end
    end

    // Register ring packet; a read returns the value in the four data words
    task automatic ring_packet(input bit write, input logic [7:0] address, input logic [63:0] value,
                               output logic [63:0] read_value);
        reply_count = 0;
        @(negedge ring_clk);
        ring_in_valid = (unknown_input == "ring_in_valid") ? 1'bx : 1'b1;
        ring_in_data = {write, 1'b0, 6'd0, address};
        for (int word = 3; word >= 0; word--) begin
            @(negedge ring_clk);
            ring_in_data = value[16 * word +: 16];
        end
        @(negedge ring_clk);
        ring_in_valid = (unknown_input == "ring_in_valid") ? 1'bx : 1'b0;
        ring_in_data = '0;
        repeat (12) @(negedge ring_clk);
        read_value = {reply[1], reply[2], reply[3], reply[4]};
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [63:0] value);
        logic [63:0] ignored;
        ring_packet(1'b1, address, value, ignored);
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [63:0] value);
        ring_packet(1'b0, address, 64'hDEAD_BEEF_0123_4567, value);
    endtask

    // Order frame of 64 bytes; the key of session 0 makes it tracked
    task automatic build_order(input logic [63:0] key, input logic [31:0] sequence_number,
                               input logic [63:0] order_id);
        for (int index = 0; index < 128; index++) begin
            order_bytes[index] = 8'h00;
        end
        for (int index = 0; index < 6; index++) begin
            order_bytes[index] = (index == 0) ? 8'h02 : 8'h00;
            order_bytes[6 + index] = (index == 0) ? 8'h02 : 8'h00;
        end
        order_bytes[5] = 8'h02;
        order_bytes[11] = 8'h01;
        order_bytes[12] = 8'h08;
        order_bytes[14] = 8'h45;
        order_bytes[17] = 8'd50;
        order_bytes[22] = 8'd64;
        order_bytes[23] = 8'd17;
        for (int index = 0; index < 4; index++) begin
            order_bytes[30 + index] = key[56 - 8 * index +: 8];
            order_bytes[44 + index] = sequence_number[24 - 8 * index +: 8];
        end
        order_bytes[34] = key[15:8];
        order_bytes[35] = key[7:0];
        order_bytes[36] = key[31:24];
        order_bytes[37] = key[23:16];
        order_bytes[39] = 8'd30;
        order_bytes[42] = 8'h4F;
        for (int index = 0; index < 8; index++) begin
            order_bytes[48 + index] = order_id[56 - 8 * index +: 8];
        end
    endtask

    // Send the built order on ord_ in four beats, waiting for ord_tready at each
    task automatic send_order(output bit taken);
        int waited;
        taken = 1;
        for (int beat = 0; beat < 4; beat++) begin
            @(negedge core_clk);
            for (int index = 0; index < 16; index++) begin
                ord_tdata[8 * index +: 8] = order_bytes[16 * beat + index];
            end
            ord_tkeep = 16'hFFFF;
            ord_tlast = (beat == 3);
            ord_tvalid = (unknown_input == "ord_tvalid") ? 1'bx : 1'b1;
            waited = 0;
            @(posedge core_clk);
            while (ord_tready !== 1'b1 && waited < 2000) begin
                waited += 1;
                @(posedge core_clk);
            end
            if (ord_tready !== 1'b1) begin
                taken = 0;
            end
        end
        @(negedge core_clk);
        ord_tvalid = (unknown_input == "ord_tvalid") ? 1'bx : 1'b0;
        ord_tlast = 1'b0;
        ord_tkeep = '0;
    endtask

    task automatic send_orders(input int count, input bit tracked, input int first_sequence);
        bit taken;
        int accepted;
        accepted = 0;
        for (int order = 0; order < count; order++) begin
            build_order(tracked ? SESSION_KEY : 64'h0B00_0001_0001_0001, first_sequence + order,
                        64'h1234_5678_0000_0000 + 64'(first_sequence + order));
            send_order(taken);
            accepted += taken;
        end
        if (tracked) begin
            $display("[%t] %0d of %0d tracked orders taken", $time, accepted, count);
        end else begin
            $display("[%t] %0d of %0d untracked orders taken", $time, accepted, count);
        end
    endtask

    task automatic check(input bit condition, input string name);
        if (condition) begin
            passed += 1;
            $display("PASS %s", name);
        end else begin
            failures += 1;
            $display("FAIL %s", name);
        end
    endtask

    initial begin
        logic [63:0] value;
        logic [15:0] untracked;
        int reset_checked [4];
        reset_checked = '{0, 1, 2, 7};
        $timeformat(-9, 3, " ns", 10);
        control_names = '{"ord_tready", "host_tvalid", "rsd_tvalid", "rsd_tlast", "host_tlast", "host_tuser",
                          "scan_out", "ring_out_valid"};
        data_names = '{"rsd_tdata and rsd_tkeep", "host_tdata and host_tkeep", "ring_out_data"};
        for (int index = 0; index < CONTROLS; index++) begin
            samples[index] = 0;
            unknowns[index] = 0;
            busy_in_reset[index] = 0;
        end
        for (int index = 0; index < 3; index++) begin
            data_samples[index] = 0;
            data_unknowns[index] = 0;
        end
        if (!$value$plusargs("unknown_input=%s", unknown_input)) begin
            unknown_input = "";
        end
        if (unknown_input != "") begin
            $display("holding %s at X after its reset", unknown_input);
        end

        // Power-up: every reset applied with the clocks running, then released one domain at a time
        #40;
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        ring_checked = 1;
        if (unknown_input == "ring_in_valid") begin
            ring_in_valid = 1'bx;
        end
        #10;
        rx_rst_n = 4'b1111;
        #10;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        @(posedge core_clk);
        core_checked = 1;
        if (unknown_input == "host_tready") begin
            host_tready = 1'bx;
        end
        if (unknown_input == "ord_tvalid") begin
            ord_tvalid = 1'bx;
        end
        $display("[%t] resets released", $time);

        // Configure one session and send orders through the table sweep and after it
        ring_write(8'h00, SESSION_KEY);
        ring_write(8'h08, 64'h0123_4567_89AB_CDEF);
        ring_write(REG_CONTROL, 64'h3);
        #400;
        send_orders(3, 1, 1);
        send_orders(2, 0, 100);
        ring_write(REG_CONTROL, 64'h4);
        #200;
        for (int address = 8'h10; address <= 8'h16; address++) begin
            ring_read(8'(address), value);
            if (address == 8'h14) begin
                untracked = value[47:32];
            end
        end
        ring_read(REG_STATUS, value);
        $display("[%t] STATUS reads %h, TABLE_COUNT untracked orders %0d", $time, value, untracked);

        // Core reset alone, then an order in the first cycles after it
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_in_reset = 1;
        core_reset_cycles = 0;
        #60;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_in_reset = 0;
        $display("[%t] core reset alone applied and released", $time);
        send_orders(2, 1, 4);

        // Ring reset alone, then a read in the first ring cycle after it
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_in_reset = 1;
        ring_reset_cycles = 0;
        #100;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_in_reset = 0;
        $display("[%t] ring reset alone applied and released", $time);
        ring_read(8'h00, value);

        // Lane 1 reset alone
        rx_rst_n[1] = 1'b0;
        #50;
        rx_rst_n[1] = 1'b1;
        $display("[%t] lane 1 reset alone applied and released", $time);
        ring_write(REG_CONTROL, 64'h5);
        send_orders(3, 1, 6);
        ring_read(REG_STATUS, value);
        #300;

        // Results
        for (int index = 0; index < CONTROLS; index++) begin
            check(samples[index] > 0 && unknowns[index] == 0,
                  $sformatf("%s known at %0d of %0d sampled edges", control_names[index],
                            samples[index] - unknowns[index], samples[index]));
        end
        foreach (reset_checked[index]) begin
            check(busy_in_reset[reset_checked[index]] == 0,
                  $sformatf("%s 0 during its domain's reset", control_names[reset_checked[index]]));
        end
        check(untracked === 16'd2, "the ring and the order port reach the design (2 untracked orders counted)");
        for (int index = 0; index < 3; index++) begin
            check(data_unknowns[index] == 0, $sformatf("%s known at all %0d edges with valid 1",
                                                       data_names[index], data_samples[index]));
        end
        $display("%0d passed, %0d failed", passed, failures);
        $finish;
    end

endmodule
