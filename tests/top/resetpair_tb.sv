// Ring and core resets close together

`timescale 1ns / 1ps

module resetpair_tb;

    logic ring_clk = 1'b0;
    logic core_clk = 1'b0;
    logic ring_rst_n = 1'b0;
    logic core_rst_n = 1'b0;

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

    // Reset the units as the top does
    localparam int UNITS = 7;
    localparam int UNIT_CONFIG = 6;

    logic [UNITS-1:0] unit_reset;
    logic             order_reset;
    logic [3:0]       lane_reset;
    logic             ring_reset;

    sgr_core_reset #(.UNITS(UNITS)) u_core_reset (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .unit_reset (unit_reset),
        .order_reset(order_reset),
        .lane_reset (lane_reset)
    );

    sgr_reset_sync u_ring_reset (
        .clk  (ring_clk),
        .rst_n(ring_rst_n),
        .reset(ring_reset)
    );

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
    logic              sweep_busy;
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
    logic [7:0][31:0] session_base;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            session_base[i] = 32'(100 + i);
        end
    end

    sgr_config u_config (
        .core_clk         (core_clk),
        .core_reset       (unit_reset[UNIT_CONFIG]),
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
        .lane_status      ('0),
        .deskewed         (1'b1),
        .deskew_drop      (1'b0),
        .frame_drop       (1'b0),
        .record_drop      (1'b0),
        .fcs_error        (1'b0),
        .ev_insert_refused(1'b0),
        .ev_miss          (1'b0),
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

    // Model the table sweep
    // The table is busy through core reset and for its 256-cycle sweep after
    // it, and again for 256 cycles after each sweep request.
    int sweep_left = 0;

    always @(posedge core_clk) begin
        sweep_load_seed <= 1'b0;
        if (order_reset) begin
            sweep_left <= 258;
        end else if (sweep_request) begin
            sweep_left <= 258;
            sweep_load_seed <= 1'b1;
        end else if (sweep_left != 0) begin
            sweep_left <= sweep_left - 1;
        end
    end

    assign sweep_busy = sweep_left != 0;

    // Watch the core side
    // The time counter runs one step a cycle from the end of core reset,
    // so any difference is a trim added by an apply.
    int         key_clears = 0;
    logic [7:0] clears_seen = '0;
    int         sweep_requests = 0;
    longint     cycles_out_of_reset = 0;

    always @(posedge core_clk) begin
        if (key_clear != 8'd0) begin
            key_clears++;
            clears_seen = clears_seen | key_clear;
        end
        if (sweep_request) begin
            sweep_requests++;
        end
        if (unit_reset[UNIT_CONFIG]) begin
            cycles_out_of_reset = 0;
        end else begin
            cycles_out_of_reset++;
        end
    end

    task automatic clear_watch();
        key_clears = 0;
        clears_seen = '0;
        sweep_requests = 0;
    endtask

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
        header = returned.size() > 0 ? returned[0] : 16'd0;
        data = returned.size() == 5 ? {returned[1], returned[2], returned[3], returned[4]} : 64'd0;
    endtask

    task automatic write_register(input int addr, input logic [63:0] value, input string when);
        logic [15:0] header;
        logic [63:0] data;
        packet(1'b1, 0, addr, value, header, data);
        check(returned.size() == 5 && header == {1'b1, 1'b1, 6'd0, 8'(addr)} && data == value,
              $sformatf("write 0x%02x served %s (%0d words)", addr, when, returned.size()));
    endtask

    task automatic read_register(input int addr, output logic [63:0] value, input string when);
        logic [15:0] header;
        packet(1'b0, 0, addr, 64'hDEAD_BEEF_0BAD_F00D, header, value);
        check(returned.size() == 5 && header == {1'b0, 1'b1, 6'd0, 8'(addr)},
              $sformatf("read 0x%02x served %s (%0d words)", addr, when, returned.size()));
    endtask

    localparam int ADDR_SEED = 8'h08;
    localparam int ADDR_TRIM = 8'h09;
    localparam int ADDR_CONTROL = 8'h0A;
    localparam int ADDR_STATUS = 8'h0B;

    localparam logic [63:0] KEY1 = 64'h0A00_0001_0FA1_1391;
    localparam logic [63:0] KEY5 = 64'h0A00_0005_0FA5_1395;
    localparam logic [63:0] KEY4 = 64'h0D00_0004_0FA4_4394;
    localparam logic [15:0] TRIM = 16'd1000;

    bit fault_pending = 1'b0;

    // Power up, write the keys and set every toggle
    // Both pins go low together and rise together. The apply, sweep and
    // snapshot then leave each request toggle and its acknowledgement at 1.
    task automatic start(input string when);
        logic [63:0] data;
        logic [63:0] expected;
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        core_rst_n = 1'b0;
        repeat (5) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (8) @(posedge ring_clk);

        // Write the keys and the trim, then apply
        clear_watch();
        write_register(1, KEY1, when);
        write_register(5, KEY5, when);
        write_register(ADDR_TRIM, {48'd0, TRIM}, when);
        write_register(ADDR_CONTROL, 64'd1, when);
        repeat (4) @(posedge ring_clk);
        expected = fault_pending ? KEY1 + 64'd1 : KEY1;
        fault_pending = 1'b0;
        check(session_keys[1] == expected && session_keys[5] == KEY5 && clears_seen == 8'b0010_0010,
              $sformatf("apply after power-up loads keys 1 and 5 %s", when));

        // Sweep once the sweep after power-up has ended
        repeat (40) @(posedge ring_clk);
        write_register(ADDR_CONTROL, 64'd2, when);
        repeat (50) @(posedge ring_clk);
        check(sweep_requests == 1, $sformatf("one sweep after power-up %s (%0d)", when, sweep_requests));

        // Take a snapshot
        write_register(ADDR_CONTROL, 64'd4, when);
        repeat (4) @(posedge ring_clk);
        check(held_valid, $sformatf("snapshot after power-up %s", when));
        read_register(ADDR_STATUS, data, when);
        check(data[2:0] == 3'b000, $sformatf("nothing busy after the start %s (%b)", when, data[2:0]));
        check({apply_toggle, sweep_toggle, snapshot_toggle} == 3'b111 && {apply_ack, sweep_ack, snapshot_ack} == 3'b111,
              $sformatf("toggles and acknowledgements at 1 %s", when));
    endtask

    // Reset the ring just after the core
    // The pins are never low together. The core keeps its defaults, since
    // nothing was written after its reset.
    task automatic ring_after_core(input int spacing, input int core_cycles);
        logic [63:0] data;
        string when;
        when = $sformatf("(ring reset %0d ns after a core reset of %0d cycles)", spacing, core_cycles);
        $display("resetpair: ring reset %0d ns after a core reset of %0d cycles", spacing, core_cycles);
        start(when);
        clear_watch();

        // Reset the core, then the ring
        @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b0;
        repeat (core_cycles) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
        #(spacing);
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;

        // Read in the first cycle after the ring reset
        read_register(ADDR_SEED, data, {"first after the ring reset ", when});
        check(data == 64'd0, $sformatf("seed shadow cleared by the ring reset %s", when));

        // Wait for the sweep after core reset
        repeat (60) @(posedge ring_clk);
        @(negedge core_clk);
        check(key_clears == 0, $sformatf("no key clear %s (%0d, %b)", when, key_clears, clears_seen));
        check(session_keys == '0, $sformatf("working keys stay at their defaults %s (key 1 %h, key 5 %h)", when,
                                            session_keys[1], session_keys[5]));
        check(time_now == 64'(cycles_out_of_reset), $sformatf("no trim added %s (time %0d over %0d cycles)", when,
                                                              time_now, cycles_out_of_reset));
        check(!held_valid, $sformatf("no snapshot %s", when));
        check(sweep_requests == 0, $sformatf("no sweep requested %s (%0d)", when, sweep_requests));
        read_register(ADDR_STATUS, data, when);
        check(data[2:0] == 3'b000, $sformatf("nothing busy after both resets %s (%b)", when, data[2:0]));

        // Apply a new key
        clear_watch();
        write_register(4, KEY4, when);
        write_register(ADDR_CONTROL, 64'd1, when);
        repeat (4) @(posedge ring_clk);
        check(session_keys[4] == KEY4 && session_keys[1] == 64'd0 && clears_seen == 8'b0001_0000 && key_clears == 1,
              $sformatf("apply after both resets loads key 4 alone %s", when));
    endtask

    // Reset the core just after the ring
    // The ring writes a key and an apply while the core is still in reset.
    task automatic core_after_ring(input int spacing);
        logic [63:0] data;
        bit          core_held;
        string       when;
        when = $sformatf("(core reset %0d ns after a ring reset)", spacing);
        $display("resetpair: core reset %0d ns after a ring reset", spacing);
        start(when);
        clear_watch();
        core_held = 1'b1;

        // Reset the ring
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;

        fork
            // Reset the core
            begin
                #(spacing);
                core_rst_n = 1'b0;
                repeat (800) @(posedge core_clk);
                #0.1;
                core_rst_n = 1'b1;
            end

            // Use the ring during the core reset
            begin
                read_register(ADDR_SEED, data, {"first after the ring reset ", when});
                while (!unit_reset[UNIT_CONFIG]) begin
                    @(posedge ring_clk);
                end
                read_register(ADDR_STATUS, data, when);
                check(data[2:0] == 3'b000, $sformatf("nothing busy during core reset %s (%b)", when, data[2:0]));
                write_register(4, KEY4, when);
                read_register(4, data, when);
                check(data == KEY4, $sformatf("key written during core reset reads back %s (%h)", when, data));
                write_register(ADDR_CONTROL, 64'd1, when);
                read_register(ADDR_STATUS, data, when);
                check(data[2:0] == 3'b001, $sformatf("apply waits for the end of core reset %s (%b)", when, data[2:0]));
                core_held = unit_reset[UNIT_CONFIG];
            end
        join
        check(core_held, $sformatf("ring writes fall inside the core reset %s", when));

        // Wait for the apply and the sweep after core reset
        repeat (60) @(posedge ring_clk);
        @(negedge core_clk);
        check(session_keys[4] == KEY4, $sformatf("apply after core reset loads key 4 %s (%h)", when, session_keys[4]));
        check(session_keys[1] == 64'd0 && session_keys[5] == 64'd0, $sformatf("other working keys at 0 %s", when));
        check(key_clears == 1 && clears_seen == 8'b0001_0000, $sformatf("one key clear of session 4 %s (%0d, %b)", when,
                                                                          key_clears, clears_seen));
        check(!held_valid, $sformatf("no snapshot %s", when));
        check(sweep_requests == 0, $sformatf("no sweep requested %s (%0d)", when, sweep_requests));
        read_register(ADDR_STATUS, data, when);
        check(data[2:0] == 3'b000, $sformatf("nothing busy after both resets %s (%b)", when, data[2:0]));
    endtask

    initial begin
        if ($test$plusargs("inject_fault")) begin
            inject_fault = 1'b1;
            fault_pending = 1'b1;
        end

        // Sweep the spacing of the second reset
        for (int spacing = 0; spacing <= 25; spacing++) begin
            ring_after_core(spacing, 30 + (7 * spacing) % 31);
        end
        for (int spacing = 0; spacing <= 25; spacing++) begin
            core_after_ring(spacing);
        end

        $display("resetpair: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
