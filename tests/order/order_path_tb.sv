// Order path unit test

`timescale 1ns / 1ps

module order_path_tb;

    logic clk = 1'b0;
    logic reset = 1'b1;
    int   cycle = 0;
    int   passed = 0;
    int   failed = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic check(input string name, input logic condition);
        if (condition) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (cycle %0d)", name, cycle);
        end
    endtask

    // Configuration model
    localparam logic [63:0] WORKING_SEED = 64'h0123_4567_89AB_CDEF;

    logic [63:0]  time_now = 64'd5000;
    logic [511:0] session_keys;
    logic [63:0]  active_seed = 64'd0;
    logic         sweep_request = 1'b0;
    logic         sweep_busy;
    logic         sweep_load_seed;
    int           seed_loads = 0;

    logic [63:0]  time_set = '0;
    logic         time_load = 1'b0;

    always @(posedge clk) begin
        time_now <= time_load ? time_set : time_now + 64'd1;
        if (sweep_load_seed && !reset) begin
            active_seed <= WORKING_SEED;
            seed_loads <= seed_loads + 1;
        end
    end

    function automatic logic [63:0] session_key(input int session);
        return {32'h0A00_0010 + 32'(session), 16'd5000 + 16'(session), 16'd6000 + 16'(session)};
    endfunction

    initial begin
        for (int i = 0; i < 8; i++) begin
            session_keys[64*i +: 64] = session_key(i);
        end
    end

    // Device under test
    logic [127:0] ord_tdata = '0;
    logic [15:0]  ord_tkeep = '0;
    logic         ord_tlast = 1'b0;
    logic         ord_tvalid = 1'b0;
    logic         ord_tready;
    logic [127:0] rsd_tdata;
    logic [15:0]  rsd_tkeep;
    logic         rsd_tlast;
    logic         rsd_tvalid;
    logic         rsd_tready = 1'b1;
    logic         msg_valid = 1'b0;
    logic         msg_close = 1'b0;
    logic [1:0]   msg_kind = '0;
    logic [2:0]   msg_session = '0;
    logic [63:0]  msg_order_id = '0;
    logic [7:0]   msg_bucket = '0;
    logic [47:0]  msg_arrival = '0;
    logic         msg_verdict_valid = 1'b0;
    logic         msg_verdict_take = 1'b0;
    logic         rec_valid;
    logic [127:0] rec_data;
    logic         rpl_req_valid = 1'b0;
    logic [2:0]   rpl_req_session = '0;
    logic [31:0]  rpl_req_seq = '0;
    logic         rsq_valid = 1'b0;
    logic [2:0]   rsq_session = '0;
    logic [31:0]  rsq_first = '0;
    logic [31:0]  rsq_last = '0;
    logic         rsq_ready;
    logic         ev_insert_refused;
    logic         ev_miss;
    logic         ev_untracked;
    logic         ev_restore;
    logic         ev_replay_sent;
    logic         ev_unavailable;
    logic         ev_replay_dropped;
    logic         ev_resend_sent;

    sgr_order_path dut (
        .core_clk         (clk),
        .core_reset       (reset),
        .scan_en          (1'b0),
        .ord_tdata        (ord_tdata),
        .ord_tkeep        (ord_tkeep),
        .ord_tlast        (ord_tlast),
        .ord_tvalid       (ord_tvalid),
        .ord_tready       (ord_tready),
        .rsd_tdata        (rsd_tdata),
        .rsd_tkeep        (rsd_tkeep),
        .rsd_tlast        (rsd_tlast),
        .rsd_tvalid       (rsd_tvalid),
        .rsd_tready       (rsd_tready),
        .time_now         (time_now),
        .session_keys     (session_keys),
        .active_seed      (active_seed),
        .sweep_request    (sweep_request),
        .sweep_busy       (sweep_busy),
        .sweep_load_seed  (sweep_load_seed),
        .msg_valid        (msg_valid),
        .msg_close        (msg_close),
        .msg_kind         (msg_kind),
        .msg_session      (msg_session),
        .msg_order_id     (msg_order_id),
        .msg_bucket       (msg_bucket),
        .msg_arrival      (msg_arrival),
        .msg_verdict_valid(msg_verdict_valid),
        .msg_verdict_take (msg_verdict_take),
        .rec_valid        (rec_valid),
        .rec_data         (rec_data),
        .rpl_req_valid    (rpl_req_valid),
        .rpl_req_session  (rpl_req_session),
        .rpl_req_seq      (rpl_req_seq),
        .rsq_valid        (rsq_valid),
        .rsq_session      (rsq_session),
        .rsq_first        (rsq_first),
        .rsq_last         (rsq_last),
        .rsq_ready        (rsq_ready),
        .ev_insert_refused(ev_insert_refused),
        .ev_miss          (ev_miss),
        .ev_untracked     (ev_untracked),
        .ev_restore       (ev_restore),
        .ev_replay_sent   (ev_replay_sent),
        .ev_unavailable   (ev_unavailable),
        .ev_replay_dropped(ev_replay_dropped),
        .ev_resend_sent   (ev_resend_sent)
    );

    // Count events
    int refused_count = 0;
    int miss_count = 0;
    int untracked_count = 0;
    int restore_count = 0;
    int replay_sent_count = 0;
    int unavailable_count = 0;
    int replay_dropped_count = 0;
    int resend_sent_count = 0;

    always @(negedge clk) begin
        refused_count += int'(ev_insert_refused);
        miss_count += int'(ev_miss);
        untracked_count += int'(ev_untracked);
        restore_count += int'(ev_restore);
        replay_sent_count += int'(ev_replay_sent);
        unavailable_count += int'(ev_unavailable);
        replay_dropped_count += int'(ev_replay_dropped);
        resend_sent_count += int'(ev_resend_sent);
    end

    // Hash of an order ID
    function automatic logic [7:0] bucket_of(input logic [63:0] id);
        logic [63:0] x;
        logic [7:0]  b;
        logic [7:0]  part;
        x = id ^ WORKING_SEED;
        b = x[7:0];
        for (int i = 1; i < 8; i++) begin
            part = x[8*i +: 8];
            b = b ^ 8'((part << i) | (part >> (8 - i)));
        end
        return b;
    endfunction

    // Make an ID that falls in a chosen bucket
    function automatic logic [63:0] id_in_bucket(input logic [63:0] base, input logic [7:0] bucket);
        logic [63:0] id;
        id = {base[63:8], 8'd0};
        id[7:0] = bucket_of(id) ^ bucket;
        return id;
    endfunction

    // Build an order frame
    class order_frame;
        logic [7:0] bytes [$];
        logic [63:0] id;
    endclass

    function automatic order_frame make_order(input int session, input int seq, input logic [63:0] id,
                                              input int length, input int total_length);
        order_frame frame;
        logic [63:0] key;
        frame = new();
        frame.id = id;
        key = session_key(session);
        for (int i = 0; i < length; i++) begin
            frame.bytes.push_back(8'(i * 7 + seq));
        end
        frame.bytes[12] = 8'h08;
        frame.bytes[13] = 8'h00;
        frame.bytes[14] = 8'h45;
        frame.bytes[16] = 8'(total_length >> 8);
        frame.bytes[17] = 8'(total_length);
        frame.bytes[23] = 8'd17;
        frame.bytes[30] = key[63:56];
        frame.bytes[31] = key[55:48];
        frame.bytes[32] = key[47:40];
        frame.bytes[33] = key[39:32];
        frame.bytes[34] = key[15:8];
        frame.bytes[35] = key[7:0];
        frame.bytes[36] = key[31:24];
        frame.bytes[37] = key[23:16];
        frame.bytes[42] = 8'h4F;
        for (int i = 0; i < 4; i++) begin
            frame.bytes[44 + i] = 8'(seq >> (24 - 8 * i));
        end
        for (int i = 0; i < 8; i++) begin
            frame.bytes[48 + i] = id[63 - 8 * i -: 8];
        end
        return frame;
    endfunction

    // Drive orders
    order_frame  order_queue [$];
    logic [63:0] sent_time [logic [63:0]];
    int          first_accept [$];
    int          frames_done = 0;
    int          frames_started = 0;
    logic        driver_busy = 1'b0;

    initial begin
        order_frame frame;
        int beats;
        @(negedge clk);
        forever begin
            if (order_queue.size() == 0) begin
                ord_tvalid = 1'b0;
                ord_tlast = 1'b0;
                driver_busy = 1'b0;
                @(negedge clk);
            end else begin
                driver_busy = 1'b1;
                frame = order_queue.pop_front();
                beats = (frame.bytes.size() + 15) / 16;
                for (int k = 0; k < beats; k++) begin
                    ord_tvalid = 1'b1;
                    ord_tlast = k == beats - 1;
                    ord_tdata = '0;
                    ord_tkeep = '0;
                    for (int i = 0; i < 16; i++) begin
                        if (16 * k + i < frame.bytes.size()) begin
                            ord_tdata[8*i +: 8] = frame.bytes[16 * k + i];
                            ord_tkeep[i] = 1'b1;
                        end
                    end
                    while (!ord_tready) begin
                        @(negedge clk);
                    end
                    if (k == 0) begin
                        frames_started++;
                        sent_time[frame.id] = time_now;
                        first_accept.push_back(cycle);
                    end
                    if (k == beats - 1) begin
                        frames_done++;
                    end
                    @(negedge clk);
                end
            end
        end
    end

    task automatic send_order(input int session, input int seq, input logic [63:0] id);
        order_queue.push_back(make_order(session, seq, id, 64, 50));
    endtask

    task automatic wait_orders();
        while (order_queue.size() != 0 || driver_busy) begin
            @(negedge clk);
        end
        repeat (12) @(negedge clk);
    endtask

    // Drive messages and verdicts
    int close_request_cycle = 0;

    task automatic message(input logic close, input logic [1:0] kind, input int session, input logic [63:0] id);
        @(negedge clk);
        msg_valid = 1'b1;
        msg_close = close;
        msg_kind = kind;
        msg_session = 3'(session);
        msg_order_id = id;
        msg_bucket = bucket_of(id);
        msg_arrival = 48'(time_now - 64'd2);
        if (close) begin
            close_request_cycle = cycle;
        end
        @(negedge clk);
        msg_valid = 1'b0;
    endtask

    task automatic verdict(input logic take);
        @(negedge clk);
        msg_verdict_valid = 1'b1;
        msg_verdict_take = take;
        @(negedge clk);
        msg_verdict_valid = 1'b0;
    endtask

    task automatic close_order(input int session, input logic [63:0] id, input logic take);
        message(1'b1, 2'd0, session, id);
        repeat (3) @(negedge clk);
        verdict(take);
        repeat (8) @(negedge clk);
    endtask

    // Collect records
    logic [127:0] records [$];

    always @(negedge clk) begin
        if (rec_valid) begin
            records.push_back(rec_data);
        end
    end

    function automatic logic record_is(input logic [127:0] record, input logic [63:0] id, input int session,
                                       input logic [1:0] kind, input logic miss);
        return (record[63:0] == id) && (record[114:112] == 3'(session)) && (record[116:115] == kind)
               && (record[117] == miss) && (record[127:124] == 4'd0);
    endfunction

    // Watch the table port
    int close_read_cycle = 0;
    int insert_read_cycle = 0;
    int insert_reads = 0;
    int ready_low_cycles = 0;

    int insert_request_cycle = 0;

    always @(negedge clk) begin
        if (dut.u_ingest.insert_push) begin
            insert_request_cycle = cycle + 1;
        end
        if (dut.u_inflight.close_read) begin
            close_read_cycle = cycle;
        end
        if (dut.u_inflight.insert_read) begin
            if (insert_reads == 0) begin
                insert_read_cycle = cycle;
            end
            insert_reads++;
        end
        if (!ord_tready) begin
            ready_low_cycles++;
        end
    end

    // Count the cycles in which a close waits for the table port. The port
    // shows only the total in the record, so the wait is taken from the
    // lookup stage.
    int close_wait_cycles = 0;

    always @(negedge clk) begin
        if (dut.u_inflight.close_waiting) begin
            close_wait_cycles++;
        end
    end

    // Watch closes that wait on a held entry, and inserts that meet a restore still owed
    int links_seen = 0;
    int owed_restore_compares = 0;

    always @(negedge clk) begin
        if (dut.u_inflight.close_links) begin
            links_seen++;
        end
        if (dut.u_inflight.compare && !dut.u_inflight.lookup_close && !dut.u_inflight.restore_write) begin
            for (int i = 0; i < 4; i++) begin
                if (dut.u_inflight.u_record_queue.entry_hold[i] && dut.u_inflight.u_record_queue.entry_known[i]
                    && !dut.u_inflight.u_record_queue.entry_take[i]
                    && dut.u_inflight.u_record_queue.entry_bucket[i] == dut.u_inflight.lookup_bucket) begin
                    owed_restore_compares++;
                end
            end
        end
    end

    // Collect rsd_ packets
    logic [127:0] packet_beats [$];
    logic [15:0]  packet_keeps [$];
    int           packet_ends [$];
    int           rsd_random = 0;

    always @(negedge clk) begin
        if (rsd_random != 0) begin
            rsd_tready = ($urandom % 100) < 45;
        end else begin
            rsd_tready = 1'b1;
        end
        if (rsd_tvalid && rsd_tready) begin
            packet_beats.push_back(rsd_tdata);
            packet_keeps.push_back(rsd_tkeep);
            if (rsd_tlast) begin
                packet_ends.push_back(packet_beats.size());
            end
        end
    end

    function automatic logic packet_matches(input int first_beat, input order_frame frame);
        int length;
        length = frame.bytes.size();
        for (int i = 0; i < length; i++) begin
            if (packet_beats[first_beat + i / 16][8 * (i % 16) +: 8] != frame.bytes[i]) begin
                return 1'b0;
            end
            if (!packet_keeps[first_beat + i / 16][i % 16]) begin
                return 1'b0;
            end
        end
        if (length % 16 != 0 && packet_keeps[first_beat + length / 16][length % 16]) begin
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // Resend requests from the sequence check
    task automatic resend_request(input int session, input logic [31:0] first, input logic [31:0] last);
        @(negedge clk);
        rsq_valid = 1'b1;
        rsq_session = 3'(session);
        rsq_first = first;
        rsq_last = last;
        #0.1;
        while (!rsq_ready) begin
            @(negedge clk);
            #0.1;
        end
        @(negedge clk);
        rsq_valid = 1'b0;
    endtask

    task automatic replay_request(input int session, input int seq);
        @(negedge clk);
        rpl_req_valid = 1'b1;
        rpl_req_session = 3'(session);
        rpl_req_seq = 32'(seq);
        @(negedge clk);
        rpl_req_valid = 1'b0;
    endtask

    task automatic wait_rsd_idle();
        int quiet;
        quiet = 0;
        while (quiet < 40) begin
            @(negedge clk);
            quiet = (rsd_tvalid || dut.u_replay.state != 0) ? 0 : quiet + 1;
        end
    endtask

    // Test sequence
    int refused_before;
    int miss_before;
    int restore_before;
    int low_before;
    int low_cycles;
    int offset;
    int request_offset;
    int done_before;
    int request_offsets_full [int];
    int request_offsets_same [int];
    logic [63:0] id_a;
    logic [63:0] id_n;
    logic [63:0] id_m;
    logic [63:0] filler [3];
    logic [127:0] record;
    logic [47:0] send_first;
    logic [47:0] send_second;
    logic [47:0] arrival;
    int links_before;
    int count_errors;
    int waited_closes;
    int close_waits;
    int links_mark;
    int restores_mark;
    int loads_before;
    int owed_before;
    int owed_iterations;
    logic ok;
    order_frame frame;
    order_frame frames [$];
    int beat_base;

    initial begin
        $display("order path unit test");

        // Reset and the sweep after it
        $display("test: reset and sweep");
        repeat (5) @(negedge clk);
        reset = 1'b0;
        low_cycles = 0;
        while (!ord_tready && low_cycles < 400) begin
            @(negedge clk);
            low_cycles++;
        end
        check("ord_tready is 0 for the 256-cycle sweep after reset", low_cycles >= 256 && low_cycles < 270);
        check("the seed is loaded once at the sweep", seed_loads == 1);
        check("sweep_busy ends with the sweep", !sweep_busy);

        // Insert and close
        $display("test: insert and close");
        for (int i = 0; i < 4; i++) begin
            send_order(i, 100 + i, 64'h1000_0000_0000_0000 + 64'(i * 977));
        end
        wait_orders();
        records.delete();
        for (int i = 0; i < 4; i++) begin
            id_a = 64'h1000_0000_0000_0000 + 64'(i * 977);
            message(1'b1, 2'(i % 3), i, id_a);
            repeat (3) @(negedge clk);
            verdict(1'b1);
            repeat (8) @(negedge clk);
            ok = records.size() == 1;
            if (ok) begin
                record = records.pop_front();
                ok = record_is(record, id_a, i, 2'(i % 3), 1'b0)
                     && record[111:64] == 48'(msg_arrival - 48'(sent_time[id_a]))
                     && record[123:118] == 6'd5;
            end
            check($sformatf("close of order %0d gives its latency record, close count 5", i), ok);
        end
        check("no miss counted", miss_count == 0);

        // Latency across the wrap of the 48-bit time
        @(negedge clk);
        time_set = 64'h0000_FFFF_FFFF_FFF0;
        time_load = 1'b1;
        @(negedge clk);
        time_load = 1'b0;
        id_a = 64'h1100_0000_0000_0077;
        send_order(1, 150, id_a);
        wait_orders();
        message(1'b1, 2'd2, 1, id_a);
        repeat (3) @(negedge clk);
        verdict(1'b1);
        repeat (8) @(negedge clk);
        ok = records.size() == 1;
        if (ok) begin
            record = records.pop_front();
            ok = record_is(record, id_a, 1, 2'd2, 1'b0) && record[111:64] == 48'(msg_arrival - 48'(sent_time[id_a]))
                 && msg_arrival < 48'(sent_time[id_a]);
        end
        check("latency is right across the wrap of the 48-bit time", ok);

        // Misses
        $display("test: misses");
        miss_before = miss_count;
        close_order(1, 64'h2222_3333_4444_5555, 1'b1);
        ok = records.size() == 1;
        if (ok) begin
            record = records.pop_front();
            ok = record_is(record, 64'h2222_3333_4444_5555, 1, 2'd0, 1'b1) && record[111:64] == 48'd0;
        end
        check("unknown order ID gives a miss record", ok);
        send_order(2, 200, 64'h3000_0000_0000_0001);
        wait_orders();
        close_order(3, 64'h3000_0000_0000_0001, 1'b1);
        ok = records.size() == 1 && records[0][117];
        records.delete();
        check("a close from another session is a miss", ok);
        close_order(3, 64'h2222_3333_4444_5556, 1'b0);
        check("a miss with a bad verdict is withdrawn", records.size() == 0);
        check("only released misses are counted", miss_count == miss_before + 2);
        close_order(2, 64'h3000_0000_0000_0001, 1'b1);
        records.delete();

        // Bad verdict restores the entry
        $display("test: restore after a bad verdict");
        restore_before = restore_count;
        send_order(5, 300, 64'h4000_0000_0000_0042);
        wait_orders();
        close_order(5, 64'h4000_0000_0000_0042, 1'b0);
        check("record withdrawn after a bad verdict", records.size() == 0);
        check("one restore counted", restore_count == restore_before + 1);
        close_order(5, 64'h4000_0000_0000_0042, 1'b1);
        ok = records.size() == 1 && !records[0][117];
        records.delete();
        check("the restored order closes again", ok);

        // Held way, insert in between and the wait
        $display("test: held way with inserts in between");
        id_a = id_in_bucket(64'h5000_0000_0000_0100, 8'd200);
        filler[0] = id_in_bucket(64'h5000_0000_0000_0200, 8'd200);
        filler[1] = id_in_bucket(64'h5000_0000_0000_0300, 8'd200);
        id_n = id_in_bucket(64'h5000_0000_0000_0400, 8'd200);
        id_m = id_in_bucket(64'h5000_0000_0000_0500, 8'd200);
        send_order(0, 400, id_a);
        send_order(0, 401, filler[0]);
        send_order(0, 402, filler[1]);
        wait_orders();
        refused_before = refused_count;
        message(1'b1, 2'd0, 0, id_a);
        repeat (8) @(negedge clk);
        send_order(0, 403, id_n);
        wait_orders();
        check("the insert with one free way is not refused", refused_count == refused_before);
        low_before = ready_low_cycles;
        send_order(0, 404, id_m);
        repeat (40) @(negedge clk);
        check("an insert whose only way is held waits with ord_tready low",
              ready_low_cycles - low_before >= 30 && refused_count == refused_before);
        verdict(1'b0);
        wait_orders();
        check("after the restore the waiting insert is refused", refused_count == refused_before + 1);
        check("the close record is withdrawn", records.size() == 0);
        close_order(0, id_a, 1'b1);
        close_order(0, id_n, 1'b1);
        close_order(0, id_m, 1'b1);
        ok = records.size() == 3 && !records[0][117] && !records[1][117] && records[2][117];
        check("restored order and the insert in between are found, the refused one is not", ok);
        records.delete();
        close_order(0, filler[0], 1'b1);
        close_order(0, filler[1], 1'b1);
        records.delete();

        // Held way released by a good verdict
        $display("test: held way released by a good verdict");
        id_a = id_in_bucket(64'h5100_0000_0000_0100, 8'd201);
        send_order(1, 410, id_a);
        for (int i = 0; i < 3; i++) begin
            filler[i] = id_in_bucket(64'h5100_0000_0000_0200 + 64'(i * 256), 8'd201);
            send_order(1, 411 + i, filler[i]);
        end
        wait_orders();
        refused_before = refused_count;
        message(1'b1, 2'd0, 1, id_a);
        repeat (8) @(negedge clk);
        id_n = id_in_bucket(64'h5100_0000_0000_0900, 8'd201);
        send_order(1, 415, id_n);
        repeat (30) @(negedge clk);
        verdict(1'b1);
        wait_orders();
        check("the waiting insert takes the way once the close is taken", refused_count == refused_before);
        close_order(1, id_n, 1'b1);
        ok = records.size() == 2 && !records[0][117] && !records[1][117];
        check("close record released and the waiting insert found", ok);
        records.delete();
        for (int i = 0; i < 3; i++) begin
            close_order(1, filler[i], 1'b1);
        end
        records.delete();

        // Full bucket
        $display("test: full bucket");
        refused_before = refused_count;
        for (int i = 0; i < 5; i++) begin
            send_order(2, 420 + i, id_in_bucket(64'h5200_0000_0000_0100 + 64'(i * 256), 8'd202));
        end
        wait_orders();
        check("the fifth order in one bucket is refused", refused_count == refused_before + 1);
        for (int i = 0; i < 5; i++) begin
            close_order(2, id_in_bucket(64'h5200_0000_0000_0100 + 64'(i * 256), 8'd202), 1'b1);
        end
        ok = records.size() == 5 && !records[0][117] && !records[3][117] && records[4][117];
        check("the four stored orders close and the refused one misses", ok);
        records.delete();

        // Close and insert on a full bucket, close read against insert read
        $display("test: close against insert on one full bucket");
        count_errors = 0;
        waited_closes = 0;
        for (int k = 0; k < 10; k++) begin
            logic [7:0] bucket;
            bucket = 8'(16 + k);
            id_a = id_in_bucket(64'h6000_0000_0000_0100 + 64'(k * 65536), bucket);
            send_order(3, 500 + k * 8, id_a);
            for (int i = 0; i < 3; i++) begin
                filler[i] = id_in_bucket(64'h6000_0000_0000_0200 + 64'(k * 65536 + i * 256), bucket);
                send_order(3, 501 + k * 8 + i, filler[i]);
            end
            wait_orders();
            refused_before = refused_count;
            id_n = id_in_bucket(64'h6000_0000_0000_0900 + 64'(k * 65536), bucket);
            done_before = frames_started;
            insert_reads = 0;
            send_order(3, 505 + k * 8, id_n);
            while (frames_started == done_before) begin
                @(negedge clk);
            end
            repeat (k) @(negedge clk);
            close_wait_cycles = 0;
            message(1'b1, 2'd0, 3, id_a);
            repeat (8) @(negedge clk);
            close_waits = close_wait_cycles;
            offset = close_read_cycle - insert_read_cycle;
            request_offset = close_request_cycle - insert_request_cycle;
            request_offsets_full[request_offset] = 1;
            verdict(1'b1);
            wait_orders();
            close_order(3, id_n, 1'b1);
            ok = records.size() == 2 && !records[0][117];
            if (records.size() != 0) begin
                waited_closes += int'(close_waits != 0);
                count_errors += int'(records[0][123:118] != 6'(5 + close_waits) || close_waits > 1);
            end
            if (ok && offset > 0) begin
                ok = records[1][117] && refused_count == refused_before + 1;
            end else if (ok) begin
                ok = !records[1][117] && refused_count == refused_before;
            end
            check($sformatf("close requested %0d cycles after the insert, read %0d cycles after it, on a full bucket",
                            request_offset, offset), ok);
            records.delete();
            for (int i = 0; i < 3; i++) begin
                close_order(3, filler[i], 1'b1);
            end
            records.delete();
        end

        // Insert then close of the same order
        $display("test: close of an order just inserted");
        for (int k = 0; k < 10; k++) begin
            id_n = id_in_bucket(64'h7000_0000_0000_0900 + 64'(k * 65536), 8'(40 + k));
            done_before = frames_started;
            insert_reads = 0;
            send_order(4, 600 + k, id_n);
            while (frames_started == done_before) begin
                @(negedge clk);
            end
            repeat (k) @(negedge clk);
            close_wait_cycles = 0;
            message(1'b1, 2'd1, 4, id_n);
            repeat (8) @(negedge clk);
            close_waits = close_wait_cycles;
            offset = close_read_cycle - insert_read_cycle;
            request_offset = close_request_cycle - insert_request_cycle;
            request_offsets_same[request_offset] = 1;
            verdict(1'b1);
            repeat (8) @(negedge clk);
            ok = records.size() == 1 && (records[0][117] == (offset <= 0));
            if (records.size() != 0) begin
                waited_closes += int'(close_waits != 0);
                count_errors += int'(records[0][123:118] != 6'(5 + close_waits) || close_waits > 1);
            end
            if (ok && records[0][117]) begin
                close_order(4, id_n, 1'b1);
                ok = records.size() == 2 && !records[1][117];
            end
            check($sformatf("close requested %0d cycles after the insert of the same order, read %0d cycles after it",
                            request_offset, offset), ok);
            records.delete();
        end
        ok = 1'b1;
        for (int d = -3; d <= 3; d++) begin
            ok = ok && request_offsets_full.exists(d) && request_offsets_same.exists(d);
        end
        check("close and insert requests met at offsets -3 to 3 in both cases", ok);
        $display("%0d of 20 closes waited for the port", waited_closes);
        check("each close count is 5 plus its wait for the port, at most 6", count_errors == 0);
        check("a close waited for the port behind an insert's write", waited_closes > 0);

        // Several messages awaiting verdicts
        $display("test: four messages awaiting verdicts");
        id_a = 64'h8000_0000_0000_0001;
        id_n = 64'h8000_0000_0000_0002;
        send_order(6, 700, id_a);
        send_order(6, 701, id_n);
        wait_orders();
        restore_before = restore_count;
        message(1'b1, 2'd0, 6, id_a);
        repeat (6) @(negedge clk);
        message(1'b0, 2'd0, 6, 64'd0);
        repeat (6) @(negedge clk);
        message(1'b1, 2'd2, 6, id_n);
        repeat (6) @(negedge clk);
        message(1'b1, 2'd1, 6, 64'h8000_0000_0000_0003);
        repeat (6) @(negedge clk);
        check("no record leaves before its verdict", records.size() == 0);
        verdict(1'b1);
        verdict(1'b1);
        verdict(1'b0);
        verdict(1'b1);
        repeat (8) @(negedge clk);
        ok = records.size() == 2 && records[0][63:0] == id_a && !records[0][117]
             && records[1][63:0] == 64'h8000_0000_0000_0003 && records[1][117];
        check("records released in order, the third withdrawn", ok);
        check("the withdrawn close is restored", restore_count == restore_before + 1);
        records.delete();
        close_order(6, id_n, 1'b1);
        ok = records.size() == 1 && !records[0][117] && records[0][116:115] == 2'd0;
        check("the restored order is found again", ok);
        records.delete();

        // One order ID in two sessions, session 0 in the lower way
        $display("test: one order ID in two sessions");
        id_a = id_in_bucket(64'hD000_0000_0000_0100, 8'd210);
        send_order(0, 1100, id_a);
        wait_orders();
        send_first = 48'(sent_time[id_a]);
        send_order(1, 1101, id_a);
        wait_orders();
        send_second = 48'(sent_time[id_a]);
        records.delete();
        message(1'b1, 2'd0, 1, id_a);
        arrival = msg_arrival;
        repeat (3) @(negedge clk);
        verdict(1'b1);
        repeat (8) @(negedge clk);
        ok = records.size() == 1 && record_is(records[0], id_a, 1, 2'd0, 1'b0)
             && records[0][111:64] == arrival - send_second;
        check("a session-1 close hits its own order, not the session-0 order in the lower way", ok);
        records.delete();
        message(1'b1, 2'd0, 0, id_a);
        arrival = msg_arrival;
        repeat (3) @(negedge clk);
        verdict(1'b1);
        repeat (8) @(negedge clk);
        ok = records.size() == 1 && record_is(records[0], id_a, 0, 2'd0, 1'b0)
             && records[0][111:64] == arrival - send_first;
        check("the session-0 order is still open and closes with its own send time", ok);
        records.delete();
        close_order(1, id_a, 1'b1);
        check("the session-1 order is closed", records.size() == 1 && records[0][117]);
        records.delete();

        // Ack then execution report while the ack's verdict is open
        $display("test: second close of a held order");
        id_a = 64'hD100_0000_0000_0001;
        send_order(2, 1110, id_a);
        wait_orders();
        send_first = 48'(sent_time[id_a]);
        restore_before = restore_count;
        links_before = links_seen;
        message(1'b1, 2'd0, 2, id_a);
        repeat (6) @(negedge clk);
        message(1'b1, 2'd2, 2, id_a);
        arrival = msg_arrival;
        repeat (6) @(negedge clk);
        check("the report waits on the ack's held entry", records.size() == 0 && links_seen == links_before + 1);
        verdict(1'b0);
        verdict(1'b1);
        repeat (10) @(negedge clk);
        ok = records.size() == 1 && record_is(records[0], id_a, 2, 2'd2, 1'b0)
             && records[0][111:64] == arrival - send_first;
        check("ack bad, report good: one hit record, the report's, with the order's send time", ok);
        check("ack bad, report good: no restore is written", restore_count == restore_before);
        records.delete();
        close_order(2, id_a, 1'b1);
        check("ack bad, report good: the order stays closed", records.size() == 1 && records[0][117]);
        records.delete();

        // The other outcomes of two closes of one order
        id_a = 64'hD100_0000_0000_0002;
        send_order(2, 1111, id_a);
        wait_orders();
        restore_before = restore_count;
        miss_before = miss_count;
        message(1'b1, 2'd0, 2, id_a);
        repeat (6) @(negedge clk);
        message(1'b1, 2'd2, 2, id_a);
        repeat (6) @(negedge clk);
        verdict(1'b1);
        verdict(1'b1);
        repeat (10) @(negedge clk);
        ok = records.size() == 2 && record_is(records[0], id_a, 2, 2'd0, 1'b0)
             && record_is(records[1], id_a, 2, 2'd2, 1'b1) && records[1][111:64] == 48'd0;
        check("both good: the ack hits and the report misses", ok && miss_count == miss_before + 1);
        check("both good: no restore", restore_count == restore_before);
        records.delete();

        id_a = 64'hD100_0000_0000_0003;
        send_order(2, 1112, id_a);
        wait_orders();
        restore_before = restore_count;
        message(1'b1, 2'd0, 2, id_a);
        repeat (6) @(negedge clk);
        message(1'b1, 2'd2, 2, id_a);
        repeat (6) @(negedge clk);
        verdict(1'b0);
        verdict(1'b0);
        repeat (10) @(negedge clk);
        check("both bad: no record and one restore", records.size() == 0 && restore_count == restore_before + 1);
        close_order(2, id_a, 1'b1);
        check("both bad: the order is open again", records.size() == 1 && !records[0][117]);
        records.delete();

        id_a = 64'hD100_0000_0000_0004;
        send_order(2, 1113, id_a);
        wait_orders();
        restore_before = restore_count;
        message(1'b1, 2'd0, 2, id_a);
        repeat (6) @(negedge clk);
        message(1'b1, 2'd2, 2, id_a);
        repeat (6) @(negedge clk);
        verdict(1'b1);
        verdict(1'b0);
        repeat (10) @(negedge clk);
        ok = records.size() == 1 && record_is(records[0], id_a, 2, 2'd0, 1'b0) && restore_count == restore_before;
        check("ack good, report bad: the ack hits and nothing is restored", ok);
        records.delete();
        close_order(2, id_a, 1'b1);
        check("ack good, report bad: the order stays closed", records.size() == 1 && records[0][117]);
        records.delete();

        // Three closes of one order
        $display("test: three closes of one order");
        id_a = 64'hD100_0000_0000_0005;
        send_order(3, 1114, id_a);
        wait_orders();
        send_first = 48'(sent_time[id_a]);
        restore_before = restore_count;
        message(1'b1, 2'd0, 3, id_a);
        repeat (6) @(negedge clk);
        message(1'b1, 2'd2, 3, id_a);
        repeat (6) @(negedge clk);
        message(1'b1, 2'd1, 3, id_a);
        arrival = msg_arrival;
        repeat (6) @(negedge clk);
        verdict(1'b0);
        verdict(1'b0);
        verdict(1'b1);
        repeat (10) @(negedge clk);
        ok = records.size() == 1 && record_is(records[0], id_a, 3, 2'd1, 1'b0)
             && records[0][111:64] == arrival - send_first && restore_count == restore_before;
        check("bad, bad, good: the third close hits with no restore", ok);
        records.delete();
        close_order(3, id_a, 1'b1);
        check("bad, bad, good: the order stays closed", records.size() == 1 && records[0][117]);
        records.delete();

        id_a = 64'hD100_0000_0000_0006;
        send_order(3, 1115, id_a);
        wait_orders();
        restore_before = restore_count;
        message(1'b1, 2'd0, 3, id_a);
        repeat (6) @(negedge clk);
        message(1'b1, 2'd2, 3, id_a);
        repeat (6) @(negedge clk);
        message(1'b1, 2'd1, 3, id_a);
        repeat (6) @(negedge clk);
        verdict(1'b0);
        verdict(1'b0);
        verdict(1'b0);
        repeat (10) @(negedge clk);
        check("three bad: no record and one restore", records.size() == 0 && restore_count == restore_before + 1);
        close_order(3, id_a, 1'b1);
        check("three bad: the order is open again", records.size() == 1 && !records[0][117]);
        records.delete();

        // A held entry of another session with the same ID
        $display("test: held entry of another session");
        id_a = 64'hD100_0000_0000_0007;
        send_order(0, 1116, id_a);
        wait_orders();
        restore_before = restore_count;
        links_before = links_seen;
        message(1'b1, 2'd0, 0, id_a);
        repeat (6) @(negedge clk);
        message(1'b1, 2'd0, 1, id_a);
        repeat (6) @(negedge clk);
        verdict(1'b0);
        verdict(1'b1);
        repeat (10) @(negedge clk);
        ok = records.size() == 1 && record_is(records[0], id_a, 1, 2'd0, 1'b1) && links_seen == links_before;
        check("a close of session 1 does not take session 0's held entry", ok);
        check("the session-0 entry is restored", restore_count == restore_before + 1);
        records.delete();
        close_order(0, id_a, 1'b1);
        check("the session-0 order closes after its restore", records.size() == 1 && !records[0][117]);
        records.delete();

        // The first close's bad verdict at every time around the second close
        $display("test: bad verdict of the first close around the second close");
        links_before = links_seen;
        restore_before = restore_count;
        for (int k = 0; k < 12; k++) begin
            id_a = 64'hD200_0000_0000_0000 + 64'(k);
            send_order(4, 1120 + k, id_a);
            wait_orders();
            send_first = 48'(sent_time[id_a]);
            links_mark = links_seen;
            restores_mark = restore_count;
            message(1'b1, 2'd0, 4, id_a);
            fork
                begin
                    repeat (k) @(negedge clk);
                    verdict(1'b0);
                end
                begin
                    repeat (4) @(negedge clk);
                    message(1'b1, 2'd2, 4, id_a);
                    arrival = msg_arrival;
                end
            join
            repeat (4) @(negedge clk);
            verdict(1'b1);
            repeat (10) @(negedge clk);
            ok = records.size() == 1 && record_is(records[0], id_a, 4, 2'd2, 1'b0)
                 && records[0][111:64] == arrival - send_first;
            records.delete();
            $display("first close bad after %0d cycles: the second close %s", k,
                     links_seen != links_mark ? "waited on the held entry"
                     : restore_count != restores_mark ? "found the restored entry" : "did neither");
            close_order(4, id_a, 1'b1);
            ok = ok && records.size() == 1 && records[0][117];
            check($sformatf("first close bad after %0d cycles, second close good: one hit, order closed", k), ok);
            records.delete();
        end
        check("the second close waited on the held entry in some runs and hit a restored entry in others",
              links_seen > links_before && restore_count > restore_before);

        // A sweep between two closes of one order keeps the first verdict's outcome
        $display("test: sweep between two closes of one order");
        id_a = 64'hD300_0000_0000_0001;
        send_order(5, 1130, id_a);
        wait_orders();
        send_first = 48'(sent_time[id_a]);
        restore_before = restore_count;
        links_before = links_seen;
        message(1'b1, 2'd0, 5, id_a);
        repeat (6) @(negedge clk);
        message(1'b1, 2'd2, 5, id_a);
        arrival = msg_arrival;
        repeat (6) @(negedge clk);
        @(negedge clk);
        sweep_request = 1'b1;
        @(negedge clk);
        sweep_request = 1'b0;
        repeat (20) @(negedge clk);
        verdict(1'b0);
        verdict(1'b1);
        repeat (10) @(negedge clk);
        ok = records.size() == 1 && record_is(records[0], id_a, 5, 2'd2, 1'b0)
             && records[0][111:64] == arrival - send_first && restore_count == restore_before
             && links_seen == links_before + 1;
        check("ack bad, report good across a sweep: the report hits and the dropped restore stays dropped", ok);
        records.delete();
        while (!ord_tready) begin
            @(negedge clk);
        end
        close_order(5, id_a, 1'b1);
        check("the order is gone after the sweep", records.size() == 1 && records[0][117]);
        records.delete();

        // A close that arrives after the sweep, while the first close awaits its verdict
        $display("test: second close after a sweep");
        id_a = 64'hD300_0000_0000_0002;
        send_order(5, 1131, id_a);
        wait_orders();
        restore_before = restore_count;
        links_before = links_seen;
        message(1'b1, 2'd0, 5, id_a);
        repeat (6) @(negedge clk);
        sweep_request = 1'b1;
        @(negedge clk);
        sweep_request = 1'b0;
        @(negedge clk);
        while (!ord_tready) begin
            @(negedge clk);
        end
        message(1'b1, 2'd2, 5, id_a);
        repeat (6) @(negedge clk);
        verdict(1'b0);
        verdict(1'b1);
        repeat (10) @(negedge clk);
        ok = records.size() == 1 && record_is(records[0], id_a, 5, 2'd2, 1'b1) && records[0][111:64] == 48'd0
             && restore_count == restore_before;
        check("ack bad, report after the sweep: the report misses and nothing is restored", ok);
        check("the report after the sweep does not wait on the ack", links_seen == links_before);
        records.delete();

        // An insert that compares while the restore of its bucket is still owed
        $display("test: insert against a restore that waits for the port");
        owed_iterations = 0;
        for (int k = 0; k < 12; k++) begin
            logic [7:0] bucket;
            bucket = 8'(220 + (k % 4));
            id_a = id_in_bucket(64'hD400_0000_0000_0100 + 64'(k * 65536), bucket);
            send_order(6, 1140 + k * 8, id_a);
            for (int i = 0; i < 3; i++) begin
                filler[i] = id_in_bucket(64'hD400_0000_0000_0200 + 64'(k * 65536 + i * 256), bucket);
                send_order(6, 1141 + k * 8 + i, filler[i]);
            end
            wait_orders();
            refused_before = refused_count;
            owed_before = owed_restore_compares;
            message(1'b1, 2'd0, 6, id_a);
            repeat (6) @(negedge clk);
            id_n = id_in_bucket(64'hD400_0000_0000_0900 + 64'(k * 65536), bucket);
            done_before = frames_started;
            send_order(6, 1144 + k * 8, id_n);
            while (frames_started == done_before) begin
                @(negedge clk);
            end
            repeat (k) @(negedge clk);
            fork
                verdict(1'b0);
                begin
                    @(negedge clk);
                    message(1'b1, 2'd0, 7, 64'hD4FF_0000_0000_0000 + 64'(k));
                end
            join
            repeat (4) @(negedge clk);
            verdict(1'b1);
            wait_orders();
            records.delete();
            if (owed_restore_compares != owed_before) begin
                owed_iterations++;
            end
            close_order(6, id_a, 1'b1);
            close_order(6, id_n, 1'b1);
            ok = records.size() == 2 && !records[0][117] && records[1][117] && refused_count == refused_before + 1;
            check($sformatf("bad verdict %0d cycles after the insert's first beat: restored, insert refused", k), ok);
            records.delete();
            for (int i = 0; i < 3; i++) begin
                close_order(6, filler[i], 1'b1);
            end
            ok = records.size() == 3 && !records[0][117] && !records[1][117] && !records[2][117];
            check($sformatf("bad verdict %0d cycles after the insert's first beat: other orders intact", k), ok);
            records.delete();
        end
        $display("%0d of 12 inserts compared while a restore of their bucket was owed", owed_iterations);
        check("an insert compared while a restore of its bucket was owed", owed_iterations > 0);

        // Untracked orders
        $display("test: untracked orders");
        miss_before = untracked_count;
        order_queue.push_back(make_order(0, 800, 64'h9000_0000_0000_0001, 64, 51));
        frame = make_order(0, 801, 64'h9000_0000_0000_0002, 64, 50);
        frame.bytes[30] = 8'hEE;
        order_queue.push_back(frame);
        order_queue.push_back(make_order(0, 802, 64'h9000_0000_0000_0003, 40, 26));
        wait_orders();
        check("wrong length, unknown key and short frame are untracked", untracked_count == miss_before + 3);
        close_order(0, 64'h9000_0000_0000_0001, 1'b1);
        close_order(0, 64'h9000_0000_0000_0002, 1'b1);
        ok = records.size() == 2 && records[0][117] && records[1][117];
        check("untracked orders are not in the table", ok);
        records.delete();

        // Replay
        $display("test: replay");
        frames.delete();
        frames.push_back(make_order(7, 64, 64'hA000_0000_0000_0001, 64, 50));
        frames.push_back(make_order(7, 65, 64'hA000_0000_0000_0002, 100, 86));
        frames.push_back(make_order(7, 66, 64'hA000_0000_0000_0003, 128, 114));
        frames.push_back(make_order(7, 67, 64'hA000_0000_0000_0004, 81, 67));
        for (int i = 0; i < 4; i++) begin
            order_queue.push_back(frames[i]);
        end
        wait_orders();
        packet_beats.delete();
        packet_keeps.delete();
        packet_ends.delete();
        for (int i = 0; i < 4; i++) begin
            replay_request(7, 64 + i);
            wait_rsd_idle();
        end
        ok = packet_ends.size() == 4;
        beat_base = 0;
        for (int i = 0; i < 4 && ok; i++) begin
            ok = packet_matches(beat_base, frames[i]) && packet_ends[i] == beat_base + (frames[i].bytes.size() + 15) / 16;
            beat_base = packet_ends[i];
        end
        check("replays of 64, 100, 128 and 81 byte orders match the frames", ok);
        check("four replays counted", replay_sent_count == 4);

        // Replay of a reused slot and of a wrong-length order
        packet_beats.delete();
        packet_keeps.delete();
        packet_ends.delete();
        replay_request(7, 32);
        wait_rsd_idle();
        ok = packet_ends.size() == 1 && packet_ends[0] == 1 && packet_beats[0] == {8'h55, 53'd0, 3'd7, 32'd0, 32'd32};
        check("request for an order older than the slot gives a notice", ok);
        order_queue.push_back(make_order(7, 68, 64'hA000_0000_0000_0005, 96, 50));
        wait_orders();
        packet_beats.delete();
        packet_ends.delete();
        replay_request(7, 68);
        wait_rsd_idle();
        ok = packet_ends.size() == 1 && packet_beats[0][127:120] == 8'h55;
        check("a wrong-length order is never replayed", ok);

        // Replay while the slot is overwritten
        $display("test: replay during a slot overwrite");
        packet_beats.delete();
        packet_keeps.delete();
        packet_ends.delete();
        unavailable_count = 0;
        frame = make_order(7, 64 + 32, 64'hA000_0000_0000_0011, 128, 114);
        order_queue.push_back(frame);
        while (!ord_tvalid) begin
            @(negedge clk);
        end
        repeat (4) @(negedge clk);
        replay_request(7, 64);
        wait_orders();
        wait_rsd_idle();
        ok = packet_ends.size() == 1 && packet_ends[0] == 1 && packet_beats[0][127:120] == 8'h55
             && packet_beats[0][31:0] == 32'd64;
        check("a replay read during the slot write gives a notice", ok && unavailable_count == 1);
        packet_beats.delete();
        packet_keeps.delete();
        packet_ends.delete();
        replay_request(7, 96);
        wait_rsd_idle();
        ok = packet_ends.size() == 1 && packet_matches(0, frame);
        check("the new order in the slot replays", ok);

        // Back-pressure and priority on rsd_
        $display("test: rsd_ back-pressure");
        packet_beats.delete();
        packet_keeps.delete();
        packet_ends.delete();
        rsd_random = 1;
        replay_dropped_count = 0;
        fork
            begin
                for (int i = 0; i < 6; i++) begin
                    replay_request(7, 65 + (i % 3));
                end
            end
            begin
                repeat (12) @(negedge clk);
                for (int i = 0; i < 5; i++) begin
                    resend_request(i, 32'(1000 + i), 32'(1003 + i));
                    repeat (3) @(negedge clk);
                end
            end
        join
        wait_rsd_idle();
        repeat (60) @(negedge clk);
        rsd_random = 0;
        ok = packet_ends.size() == 5 + 6 - replay_dropped_count;
        $display("%0d packets, %0d replay requests dropped", packet_ends.size(), replay_dropped_count);
        begin
            int start;
            int requests;
            int replays;
            start = 0;
            requests = 0;
            replays = 0;
            for (int p = 0; p < packet_ends.size(); p++) begin
                $display("packet %0d: %0d beats, first beat %h", p, packet_ends[p] - (p == 0 ? 0 : packet_ends[p - 1]),
                         packet_beats[p == 0 ? 0 : packet_ends[p - 1]]);
            end
            for (int p = 0; p < packet_ends.size() && ok; p++) begin
                if (packet_ends[p] - start == 1) begin
                    ok = packet_beats[start][127:120] == 8'h47
                         && packet_beats[start][31:0] == 32'(1000 + requests)
                         && packet_beats[start][63:32] == 32'(1003 + requests)
                         && packet_beats[start][66:64] == 3'(requests);
                    requests++;
                end else begin
                    ok = packet_matches(start, frames[1 + (replays % 3)]);
                    replays++;
                end
                start = packet_ends[p];
            end
            check($sformatf("%0d resend requests and %0d replays intact under random rsd_tready",
                            requests, replays), ok && requests == 5);
        end
        check("a request beyond the queue of four is dropped and counted", replay_dropped_count == 1);

        // Sweep on request
        $display("test: sweep on request");
        id_a = 64'hB000_0000_0000_0001;
        send_order(0, 900, id_a);
        wait_orders();
        loads_before = seed_loads;
        @(negedge clk);
        sweep_request = 1'b1;
        @(negedge clk);
        sweep_request = 1'b0;
        low_cycles = 0;
        @(negedge clk);
        while (!ord_tready && low_cycles < 400) begin
            @(negedge clk);
            low_cycles++;
        end
        check("ord_tready is 0 for the sweep", low_cycles >= 256 && low_cycles < 270);
        check("the seed is loaded at the sweep", seed_loads == loads_before + 1);
        close_order(0, id_a, 1'b1);
        ok = records.size() == 1 && records[0][117];
        check("the sweep clears the table", ok);
        records.delete();
        @(negedge clk);
        sweep_request = 1'b1;
        @(negedge clk);
        sweep_request = 1'b0;
        repeat (100) @(negedge clk);
        sweep_request = 1'b1;
        @(negedge clk);
        sweep_request = 1'b0;
        low_cycles = 102;
        fork
            close_order(0, id_a, 1'b1);
            while (!ord_tready && low_cycles < 800) begin
                @(negedge clk);
                low_cycles++;
            end
        join
        check("a request during a sweep gives a second whole sweep", low_cycles >= 512 && low_cycles < 530
              && seed_loads == loads_before + 3);
        ok = records.size() == 1 && records[0][117] && records[0][123:118] == 6'd5;
        check("a close during the sweep gives a miss record without waiting", ok);
        records.delete();

        // Order rate
        $display("test: back-to-back orders");
        first_accept.delete();
        for (int i = 0; i < 40; i++) begin
            send_order(i % 8, 1000 + i, 64'hC000_0000_0000_0000 + 64'(i * 7919));
        end
        wait_orders();
        begin
            real interval;
            interval = real'(first_accept[39] - first_accept[0]) / 39.0;
            $display("FIGURE order_interval_cycles %0.2f", interval);
            check("mean order interval at most 7 cycles", interval <= 7.0);
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
