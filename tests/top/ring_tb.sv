// Register ring and configuration unit test

`timescale 1ns / 1ps

module ring_tb;

    logic ring_clk = 1'b0;
    logic core_clk = 1'b0;
    logic ring_reset = 1'b1;
    logic core_reset = 1'b1;

    always #4 ring_clk = !ring_clk;
    always #0.444 core_clk = !core_clk;

    int passed = 0;
    int failed = 0;
    bit inject_fault = 1'b0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    logic [15:0] ring_in_data = '0;
    logic        ring_in_valid = 1'b0;
    logic [15:0] ring_out_data;
    logic        ring_out_valid;

    logic [7:0][63:0]  shadow_keys;
    logic [63:0]       shadow_seed;
    logic [15:0]       shadow_trim;
    logic [7:0]        key_written;
    logic              apply_toggle;
    logic              sweep_toggle;
    logic              snapshot_toggle;
    logic              apply_ack;
    logic              sweep_ack;
    logic              snapshot_ack;
    logic [43:0][15:0] held_count;
    logic [7:0][31:0]  held_base;
    logic [4:0]        held_status;
    logic              sweep_busy = 1'b0;
    logic              sweep_busy_ring;
    logic              sweep_load_seed = 1'b0;

    sgr_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .scan_en        (1'b0),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .shadow_keys    (shadow_keys),
        .shadow_seed    (shadow_seed),
        .shadow_trim    (shadow_trim),
        .key_written    (key_written),
        .apply_toggle   (apply_toggle),
        .sweep_toggle   (sweep_toggle),
        .snapshot_toggle(snapshot_toggle),
        .apply_ack      (apply_ack),
        .sweep_ack      (sweep_ack),
        .snapshot_ack   (snapshot_ack),
        .core_sweep_busy(sweep_busy_ring),
        .core_reset     (core_reset),
        .held_count     (held_count),
        .held_base      (held_base),
        .held_status    (held_status)
    );

    logic [63:0]      time_now;
    logic [7:0][63:0] session_keys;
    logic [63:0]      active_seed;
    logic [7:0]       key_clear;
    logic             sweep_request;
    logic [3:0][7:0]  lane_status = '0;
    logic             ev_miss = 1'b0;
    logic [7:0][31:0] session_base;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            session_base[i] = 32'(100 + i);
        end
    end

    sgr_config u_config (
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .ring_reset       (ring_reset),
        .scan_en          (1'b0),
        .apply_toggle     (apply_toggle),
        .sweep_toggle     (sweep_toggle),
        .snapshot_toggle  (snapshot_toggle),
        .apply_ack        (apply_ack),
        .sweep_ack        (sweep_ack),
        .snapshot_ack     (snapshot_ack),
        .shadow_keys      (shadow_keys),
        .shadow_seed      (shadow_seed),
        .shadow_trim      (shadow_trim),
        .key_written      (key_written),
        .time_now         (time_now),
        .session_keys     (session_keys),
        .active_seed      (active_seed),
        .key_clear        (key_clear),
        .sweep_request    (sweep_request),
        .sweep_busy       (sweep_busy),
        .sweep_busy_q     (sweep_busy_ring),
        .sweep_load_seed  (sweep_load_seed),
        .lane_status      (lane_status),
        .deskewed         (1'b1),
        .deskew_drop      (1'b0),
        .frame_drop       (1'b0),
        .record_drop      (1'b0),
        .fcs_error        (1'b0),
        .ev_insert_refused(1'b0),
        .ev_miss          (ev_miss),
        .ev_untracked     (1'b0),
        .ev_restore       (1'b0),
        .ev_replay_sent   (1'b0),
        .ev_unavailable   (1'b0),
        .ev_replay_dropped(1'b0),
        .ev_resend_sent   (1'b0),
        .duplicate_event  (8'h00),
        .beyond_event     (8'h00),
        .session_base     (session_base),
        .held_count       (held_count),
        .held_base        (held_base),
        .held_status      (held_status)
    );

    // Watch the core side
    int key_clears = 0;
    logic [7:0] last_clear = '0;
    int sweep_requests = 0;

    always @(posedge core_clk) begin
        if (key_clear != 8'd0) begin
            key_clears++;
            last_clear <= key_clear;
        end
        if (sweep_request) begin
            sweep_requests++;
        end
    end

    // Model the table sweep
    initial begin
        forever begin
            @(posedge core_clk);
            if (sweep_request) begin
                @(posedge core_clk);
                sweep_busy <= 1'b1;
                sweep_load_seed <= 1'b1;
                @(posedge core_clk);
                sweep_load_seed <= 1'b0;
                repeat (40) @(posedge core_clk);
                sweep_busy <= 1'b0;
            end
        end
    end

    // Send a packet and collect what comes back
    logic [15:0] returned [$];

    always @(posedge ring_clk) begin
        if (ring_out_valid) begin
            returned.push_back(ring_out_data);
        end
    end

    task automatic packet(input bit write, input int hops, input int addr, input logic [63:0] value,
                          output logic [15:0] header, output logic [63:0] data);
        returned.delete();
        @(posedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_data <= {write, 1'b0, 6'(hops), 8'(addr)};
        for (int i = 3; i >= 0; i--) begin
            @(posedge ring_clk);
            ring_in_data <= value[16*i +: 16];
        end
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_data <= '0;
        repeat (4) @(posedge ring_clk);
        check(returned.size() == 5, $sformatf("packet to 0x%02x returns five words (%0d)", addr, returned.size()));
        header = returned[0];
        data = {returned[1], returned[2], returned[3], returned[4]};
    endtask

    task automatic write_register(input int addr, input logic [63:0] value);
        logic [15:0] header;
        logic [63:0] data;
        packet(1'b1, 0, addr, value, header, data);
        check(header == {1'b1, 1'b1, 6'd0, 8'(addr)} && data == value, $sformatf("write 0x%02x served", addr));
    endtask

    task automatic read_register(input int addr, output logic [63:0] value);
        logic [15:0] header;
        packet(1'b0, 0, addr, 64'hDEAD_BEEF_0BAD_F00D, header, value);
        check(header == {1'b0, 1'b1, 6'd0, 8'(addr)}, $sformatf("read 0x%02x served", addr));
    endtask

    localparam logic [63:0] KEY3 = 64'h0A00_0003_0FA3_1393;
    localparam logic [63:0] KEY6 = 64'h0A00_0006_0FA6_1396;

    initial begin
        logic [15:0] header;
        logic [63:0] data;
        logic [63:0] time_before;
        logic [63:0] time_after;
        int cycles;
        if ($test$plusargs("inject_fault")) begin
            inject_fault = 1'b1;
        end
        // Drive the resets on the falling edge, away from the gated clocks
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        core_reset <= 1'b0;
        ring_reset <= 1'b0;
        repeat (4) @(posedge ring_clk);

        // Pass a packet for a later node
        $display("ring: forwarding");
        packet(1'b1, 2, 3, KEY6, header, data);
        check(header == {1'b1, 1'b0, 6'd1, 8'd3} && data == KEY6, "packet for a later node loses one hop");
        packet(1'b1, 0, 3, KEY6, header, data);
        check(header[14], "packet served here is done");
        packet(1'b0, 0, 3, 64'd0, header, data);
        packet(1'b1, 0, 3, KEY3, header, data);
        check(shadow_keys[3] == KEY3, "shadow key 3 written");

        // Write, read back and apply
        $display("ring: write, read and apply");
        write_register(8'h08, 64'h1111_2222_3333_4444);
        write_register(8'h09, 64'd100);
        read_register(8'h03, data);
        check(data == KEY3, "key 3 reads back");
        read_register(8'h08, data);
        check(data == 64'h1111_2222_3333_4444, "seed reads back");
        read_register(8'h0A, data);
        check(data == 64'd0, "control reads 0");
        check(session_keys[3] == 64'd0, "working key waits for apply");
        @(posedge core_clk);
        time_before = time_now;
        cycles = 0;
        fork
            begin
                write_register(8'h0A, 64'd1);
            end
            begin
                repeat (120) begin
                    @(posedge core_clk);
                    cycles++;
                end
            end
        join
        time_after = time_now;
        check(session_keys[3] == KEY3, "apply loads key 3");
        check(key_clears == 1 && last_clear == 8'b0000_1000, "apply clears session 3 once");
        check(time_after - time_before == 64'(cycles + (inject_fault ? 99 : 100)), $sformatf("trim added once (%0d over %0d cycles)", time_after - time_before, cycles));
        read_register(8'h0B, data);
        check(data[2:0] == 3'b000, "nothing busy after apply");

        // Sweep loads the seed
        $display("ring: sweep");
        write_register(8'h0A, 64'd2);
        read_register(8'h0B, data);
        check(data[1], "sweep busy while the table sweeps");
        repeat (20) @(posedge ring_clk);
        read_register(8'h0B, data);
        check(!data[1], "sweep done");
        check(sweep_requests == 1 && active_seed == 64'h1111_2222_3333_4444, "sweep loads the seed");

        // Counters and snapshot
        $display("ring: snapshot");
        repeat (5) begin
            @(posedge core_clk);
            ev_miss <= 1'b1;
            lane_status[2][5] <= 1'b1;
            @(posedge core_clk);
            ev_miss <= 1'b0;
            lane_status[2][5] <= 1'b0;
        end
        lane_status[1][1] <= 1'b1;
        repeat (3) @(posedge core_clk);
        read_register(8'h14, data);
        check(data == 64'd0, "counters read the held copy");
        write_register(8'h0A, 64'd4);
        repeat (4) @(posedge ring_clk);
        read_register(8'h14, data);
        check(data[31:16] == 16'd5, "five misses after snapshot");
        read_register(8'h12, data);
        check(data[15:0] == 16'd5, "five BIP errors on lane 2");
        read_register(8'h1B, data);
        check(data[31:0] == 32'd103, "session 3 base in the snapshot");
        read_register(8'h0B, data);
        check(data[12:8] == 5'b10010, "lock and deskew in the snapshot");
        read_register(8'h33, data);
        check(data == 64'd0, "unlisted address reads 0");

        // Ring reset alone
        $display("ring: ring reset alone");
        key_clears = 0;
        @(negedge ring_clk);
        ring_reset <= 1'b1;
        repeat (6) @(posedge ring_clk);
        check(!ring_out_valid, "no output during ring reset");
        @(negedge ring_clk);
        ring_reset <= 1'b0;
        packet(1'b0, 0, 3, 64'd0, header, data);
        check(header[14] && data == 64'd0, "first packet after ring reset is served, shadow back to 0");
        repeat (20) @(posedge ring_clk);
        check(session_keys[3] == KEY3 && key_clears == 0, "ring reset changes nothing in the core");
        read_register(8'h14, data);
        check(data[31:16] == 16'd5, "held counters survive a ring reset");

        // Core reset alone
        $display("ring: core reset alone");
        @(negedge core_clk);
        core_reset <= 1'b1;
        repeat (10) @(posedge core_clk);
        @(negedge core_clk);
        core_reset <= 1'b0;
        repeat (20) @(posedge ring_clk);
        check(session_keys[3] == 64'd0 && key_clears == 0, "core reset restores defaults and is no apply");
        read_register(8'h0B, data);
        check(data[2:0] == 3'b000, "nothing busy after core reset");
        read_register(8'h14, data);
        check(data == 64'd0, "core reset clears the held counters");
        read_register(8'h1B, data);
        check(data == 64'd0, "core reset clears the held session base");
        write_register(8'h06, KEY6);
        write_register(8'h0A, 64'd1);
        repeat (4) @(posedge ring_clk);
        check(session_keys[6] == KEY6 && last_clear == 8'b0100_0000, "apply works after both resets");

        $display("ring: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
