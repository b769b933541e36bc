// Register ring and configuration unit test

`timescale 1ns / 1ps

module ring_tb;

    logic ring_clk = 1'b0;
    logic core_clk = 1'b0;
    logic ring_reset = 1'b1;
    logic core_reset = 1'b1;

    bit core_clock_held = 1'b0;

    // Run the clocks
    // A check can stop the core clock to keep an apply or a snapshot busy
    // for as long as it needs. At full speed the core answers a request
    // within three ring_clk cycles.
    always #4 ring_clk = !ring_clk;
    always #0.444 core_clk = core_clock_held ? core_clk : !core_clk;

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
    logic              pair_clear;
    logic              pair_clear_done;
    logic [43:0][15:0] held_count;
    logic [7:0][31:0]  held_base;
    logic [4:0]        held_status;
    logic              held_valid;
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
        .pair_clear     (pair_clear),
        .pair_clear_done(pair_clear_done),
        .held_count     (held_count),
        .held_base      (held_base),
        .held_status    (held_status),
        .held_valid     (held_valid)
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
        .pair_clear       (pair_clear),
        .pair_clear_done  (pair_clear_done),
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
        .session_cleared  (8'h00),
        .held_count       (held_count),
        .held_base        (held_base),
        .held_status      (held_status),
        .held_valid       (held_valid)
    );

    // Watch the core side
    int key_clears = 0;
    logic [7:0] last_clear = '0;
    int sweep_requests = 0;
    logic [7:0] clears_seen = '0;
    longint core_cycles = 0;

    always @(posedge core_clk) begin
        core_cycles++;
        if (key_clear != 8'd0) begin
            key_clears++;
            last_clear <= key_clear;
            clears_seen = clears_seen | key_clear;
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

    localparam logic [63:0] KEY1 = 64'h0D00_0001_0FA1_1391;
    localparam logic [63:0] TRAIN_SEED = 64'h2468_ACE0_1357_9BDF;
    localparam logic [63:0] READ_FILL = 64'hDEAD_BEEF_0BAD_F00D;

    // Write two registers and read both back, with no word between packets
    task automatic back_to_back();
        logic [15:0] headers [4];
        logic [63:0] values [4];
        logic [63:0] expected [4];
        logic [15:0] header;
        logic [63:0] data;
        string       what;
        headers[0] = {1'b1, 1'b0, 6'd0, 8'h01};
        headers[1] = {1'b1, 1'b0, 6'd0, 8'h08};
        headers[2] = {1'b0, 1'b0, 6'd0, 8'h01};
        headers[3] = {1'b0, 1'b0, 6'd0, 8'h08};
        values = '{KEY1, TRAIN_SEED, READ_FILL, READ_FILL};
        expected = '{KEY1, TRAIN_SEED, KEY1, TRAIN_SEED};
        $display("ring: packets back to back");

        // Wait for the last apply, which would refuse the writes
        repeat (20) @(posedge ring_clk);

        // Send the four packets as one run of twenty valid words
        returned.delete();
        @(posedge ring_clk);
        for (int p = 0; p < 4; p++) begin
            ring_in_valid <= 1'b1;
            ring_in_data <= headers[p];
            for (int i = 3; i >= 0; i--) begin
                @(posedge ring_clk);
                ring_in_data <= values[p][16*i +: 16];
            end
            @(posedge ring_clk);
        end
        ring_in_valid <= 1'b0;
        ring_in_data <= '0;
        repeat (4) @(posedge ring_clk);
        check(returned.size() == 20, $sformatf("back-to-back packets return twenty words (%0d)", returned.size()));

        // Check each packet on ring_out
        for (int p = 0; p < 4; p++) begin
            if (returned.size() < 5 * p + 5) begin
                break;
            end
            header = returned[5 * p];
            data = {returned[5 * p + 1], returned[5 * p + 2], returned[5 * p + 3], returned[5 * p + 4]};
            if (headers[p][15]) begin
                what = $sformatf("write 0x%02x", headers[p][7:0]);
            end else begin
                what = $sformatf("read 0x%02x", headers[p][7:0]);
            end
            check(header == (headers[p] | 16'h4000), $sformatf("%s served back to back (%h)", what, header));
            check(data == expected[p], $sformatf("%s back to back returns %h (%h)", what, expected[p], data));
        end
        check(shadow_keys[1] == KEY1, "key 1 written back to back");
        check(shadow_seed == TRAIN_SEED, "seed written back to back");
    endtask

    // Reset the ring while an apply of key 2, a seed and a trim is busy
    task automatic ring_reset_during_apply(input bit past_apply, input logic [63:0] key, input logic [63:0] seed,
                                           input logic [15:0] trim);
        logic [63:0] data;
        logic [63:0] time_before;
        longint cycles_before;
        string when;
        if (past_apply) begin
            when = "held past the apply";
        end else begin
            when = "ended before the apply";
        end
        $display("ring: ring reset %s", when);
        write_register(8'h02, key);
        write_register(8'h08, seed);
        write_register(8'h09, {48'd0, trim});
        clears_seen = '0;

        // Stop the core so that the apply stays busy
        @(negedge core_clk);
        core_clock_held = 1'b1;
        time_before = time_now;
        cycles_before = core_cycles;
        write_register(8'h0A, 64'd1);
        @(negedge ring_clk);
        ring_reset <= 1'b1;
        repeat (4) @(posedge ring_clk);
        if (!past_apply) begin
            @(negedge ring_clk);
            ring_reset <= 1'b0;
            repeat (2) @(posedge ring_clk);
        end

        // Let the apply complete
        @(negedge ring_clk);
        core_clock_held = 1'b0;
        repeat (8) @(posedge ring_clk);
        if (past_apply) begin
            @(negedge ring_clk);
            ring_reset <= 1'b0;
        end
        repeat (4) @(posedge ring_clk);
        @(negedge core_clk);
        check(session_keys[2] == key, $sformatf("core takes the key written before a ring reset %s", when));
        check(clears_seen == 8'b0000_0100, $sformatf("key taken across a ring reset %s clears session 2 (%b)", when, clears_seen));
        check(time_now - time_before == 64'(core_cycles - cycles_before) + {{48{trim[15]}}, trim},
              $sformatf("trim written before a ring reset %s is added once", when));

        // Read the shadows back
        read_register(8'h02, data);
        check(data == 64'd0, $sformatf("key shadow at its default after a ring reset %s", when));
        read_register(8'h08, data);
        check(data == 64'd0, $sformatf("seed shadow at its default after a ring reset %s", when));
        read_register(8'h09, data);
        check(data == 64'd0, $sformatf("trim shadow at its default after a ring reset %s", when));

        // Sweep to see the working seed
        write_register(8'h0A, 64'd2);
        repeat (20) @(posedge ring_clk);
        check(active_seed == seed, $sformatf("sweep loads the seed written before a ring reset %s", when));
    endtask

    initial begin
        logic [15:0] header;
        logic [63:0] data;
        logic [63:0] time_before;
        logic [63:0] time_after;
        int cycles;
        logic [63:0] key_before;
        logic [63:0] key_after;
        logic [63:0] first_key;
        logic [63:0] second_key;
        logic [7:0]  first_clears;
        logic [7:0]  second_clears;
        logic [15:0] key_words [5];
        int          next_changed;
        int          next_unchanged;
        string       outcome;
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

        // Fill the counters and take a snapshot
        $display("ring: held copy while a snapshot is busy");
        repeat (3) begin
            @(posedge core_clk);
            ev_miss <= 1'b1;
            lane_status[2][5] <= 1'b1;
            @(posedge core_clk);
            ev_miss <= 1'b0;
            lane_status[2][5] <= 1'b0;
        end
        lane_status[2][1] <= 1'b1;
        repeat (3) @(posedge core_clk);
        lane_status[2][1] <= 1'b0;
        repeat (3) @(posedge core_clk);
        write_register(8'h0A, 64'd4);
        repeat (4) @(posedge ring_clk);
        read_register(8'h12, data);
        check(data == {16'd1, 16'd0, 16'd0, 16'd3}, $sformatf("lane 2 count in the snapshot (%h)", data));
        read_register(8'h14, data);
        check(data[31:16] == 16'd3, "three misses in the snapshot");

        // Read during a snapshot held busy
        @(negedge core_clk);
        core_clock_held = 1'b1;
        write_register(8'h0A, 64'd4);
        read_register(8'h0B, data);
        check(data[2] && data[12:8] == 5'd0, $sformatf("status bits 12:8 read 0 while a snapshot is busy (%h)", data));
        read_register(8'h12, data);
        check(data == 64'd0, $sformatf("lane count reads 0 while a snapshot is busy (%h)", data));
        read_register(8'h14, data);
        check(data == 64'd0, $sformatf("table count reads 0 while a snapshot is busy (%h)", data));
        read_register(8'h1B, data);
        check(data == 64'd0, $sformatf("session statistics read 0 while a snapshot is busy (%h)", data));
        @(negedge ring_clk);
        core_clock_held = 1'b0;
        repeat (4) @(posedge ring_clk);
        read_register(8'h0B, data);
        check(!data[2] && data[12:8] == 5'b10010, $sformatf("status bits 12:8 readable once the snapshot completes (%h)", data));
        read_register(8'h12, data);
        check(data == {16'd1, 16'd0, 16'd0, 16'd3}, $sformatf("lane count readable once the snapshot completes (%h)", data));

        // Reset the ring alone
        $display("ring: held copy across a ring reset");
        @(negedge ring_clk);
        ring_reset <= 1'b1;
        repeat (6) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_reset <= 1'b0;
        read_register(8'h0B, data);
        check(data[12:8] == 5'b10010, "status bits 12:8 survive a ring reset");
        read_register(8'h12, data);
        check(data == {16'd1, 16'd0, 16'd0, 16'd3}, "lane count survives a ring reset");
        read_register(8'h1B, data);
        check(data[31:0] == 32'd103, "session statistics survive a ring reset");

        // Reset the core in the middle of a read
        // The reset lands after the first data word has left, so a copy
        // cleared under the read would show as a torn value.
        $display("ring: held copy across a core reset");
        fork
            begin
                read_register(8'h12, data);
            end
            begin
                do begin
                    @(negedge ring_clk);
                end while (returned.size() < 2);
                @(negedge core_clk);
                core_reset <= 1'b1;
            end
        join
        check(data == {16'd1, 16'd0, 16'd0, 16'd3} || data == 64'd0, $sformatf("read across core reset returns the whole copy or 0 (%h)", data));
        repeat (20) @(posedge core_clk);
        @(negedge core_clk);
        core_reset <= 1'b0;
        repeat (4) @(posedge ring_clk);
        check(held_count[8] == 16'd3 && held_count[11] == 16'd1 && held_count[17] == 16'd3, "core reset leaves the held counters in the core");
        check(held_base[3] == 32'd103 && held_status == 5'b10010, "core reset leaves the held base and status in the core");

        // Read 0 until the next snapshot
        read_register(8'h12, data);
        check(data == 64'd0, $sformatf("lane count reads 0 after core reset (%h)", data));
        read_register(8'h0B, data);
        check(data[12:8] == 5'd0, $sformatf("status bits 12:8 read 0 after core reset (%h)", data));
        repeat (2) begin
            @(posedge core_clk);
            ev_miss <= 1'b1;
            @(posedge core_clk);
            ev_miss <= 1'b0;
        end
        repeat (4) @(posedge ring_clk);
        read_register(8'h14, data);
        check(data == 64'd0, $sformatf("table count reads 0 until the next snapshot (%h)", data));
        read_register(8'h1B, data);
        check(data == 64'd0, $sformatf("session statistics read 0 until the next snapshot (%h)", data));
        write_register(8'h0A, 64'd4);
        repeat (4) @(posedge ring_clk);
        read_register(8'h14, data);
        check(data[31:16] == 16'd2, $sformatf("snapshot after core reset shows two misses (%h)", data));
        read_register(8'h12, data);
        check(data == 64'd0, $sformatf("snapshot after core reset shows lane 2 cleared (%h)", data));
        read_register(8'h0B, data);
        check(data[12:8] == 5'b10010, $sformatf("snapshot after core reset shows lock and deskew (%h)", data));

        // Reset the ring while an apply is busy
        $display("ring: ring reset during an apply");
        ring_reset_during_apply(1'b1, 64'h0B00_0002_0FA2_1392, 64'h5555_6666_7777_8888, 16'd40);
        ring_reset_during_apply(1'b0, 64'h0B00_0002_0FA2_2392, 64'h9999_AAAA_BBBB_CCCC, 16'hFFF6);

        // Sweep a key write across the completion of an apply
        // The core restarts at a later cycle of the window each time, while
        // the key write's last word is always driven at cycle 8. One of the
        // positions makes the write land in the cycle in which the apply
        // completes.
        $display("ring: key write as an apply completes");
        next_changed = 0;
        next_unchanged = 0;
        for (int resume = 0; resume < 12; resume++) begin
            key_before = 64'h0C00_0005_0000_0000 | 64'(2 * resume);
            key_after = key_before + 64'd1;
            write_register(8'h05, key_before);
            write_register(8'h0A, 64'd1);
            repeat (4) @(posedge ring_clk);
            check(session_keys[5] == key_before, "key 5 applied before each position");

            // Hold the apply busy and drive the key write word by word
            clears_seen = '0;
            @(negedge core_clk);
            core_clock_held = 1'b1;
            write_register(8'h0A, 64'd1);
            key_words[0] = {1'b1, 1'b0, 6'd0, 8'h05};
            for (int i = 1; i < 5; i++) begin
                key_words[i] = key_after[16*(4 - i) +: 16];
            end
            for (int cycle = 0; cycle < 16; cycle++) begin
                @(posedge ring_clk);
                if (cycle == resume) begin
                    core_clock_held = 1'b0;
                end
                if (cycle >= 4 && cycle < 9) begin
                    ring_in_valid <= 1'b1;
                    ring_in_data <= key_words[cycle - 4];
                end else begin
                    ring_in_valid <= 1'b0;
                    ring_in_data <= '0;
                end
            end
            repeat (4) @(posedge ring_clk);
            first_key = session_keys[5];
            first_clears = clears_seen;

            // Apply again
            clears_seen = '0;
            write_register(8'h0A, 64'd1);
            repeat (4) @(posedge ring_clk);
            second_key = session_keys[5];
            second_clears = clears_seen;
            if (second_key != first_key) begin
                next_changed++;
                outcome = "taken by the next apply";
            end else if (first_key != key_before) begin
                next_unchanged++;
                outcome = "taken by the busy apply";
            end else begin
                next_unchanged++;
                outcome = "not taken";
            end
            $display("ring: core resumes at cycle %0d, key write %s", resume, outcome);
            check(first_clears[5] == (first_key != key_before), $sformatf("busy apply clears session 5 exactly when key 5 changes (resume %0d)", resume));
            check(second_clears[5] == (second_key != first_key), $sformatf("next apply clears session 5 exactly when key 5 changes (resume %0d)", resume));
        end
        check(next_changed > 0 && next_unchanged > 0, $sformatf("key write positions straddle the apply's completion (%0d and %0d)", next_changed, next_unchanged));

        // Send packets with no word between them
        back_to_back();

        $display("ring: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
