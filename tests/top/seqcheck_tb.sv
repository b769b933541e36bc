// Sequence check unit test

`timescale 1ns / 1ps

module seqcheck_tb;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = !clk;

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

    logic        msg_valid = 1'b0;
    logic [2:0]  msg_session = '0;
    logic [31:0] msg_seq = '0;
    logic        msg_replay = 1'b0;
    logic [31:0] msg_replay_seq = '0;
    logic [15:0] msg_tag = '0;
    logic        verdict_valid = 1'b0;
    logic        verdict_good = 1'b0;
    logic [15:0] verdict_tag = '0;
    logic [7:0]  key_clear = '0;
    logic        rsq_ready = 1'b0;

    logic             msg_verdict_valid;
    logic             msg_verdict_take;
    logic             rpl_req_valid;
    logic [2:0]       rpl_req_session;
    logic [31:0]      rpl_req_seq;
    logic             rsq_valid;
    logic [2:0]       rsq_session;
    logic [31:0]      rsq_first;
    logic [31:0]      rsq_last;
    logic             frame_info_valid;
    logic             frame_info_good;
    logic             frame_info_message;
    logic [2:0]       frame_info_session;
    logic [7:0][31:0] session_base;
    logic [7:0]       session_cleared;
    logic [7:0]       duplicate_event;
    logic [7:0]       beyond_event;

    sgr_seqcheck #(.RESEND_TIMEOUT(256)) u_seqcheck (
        .core_clk          (clk),
        .core_reset        (reset),
        .scan_en           (1'b0),
        .msg_valid         (msg_valid),
        .msg_session       (msg_session),
        .msg_seq           (msg_seq),
        .msg_replay        (msg_replay),
        .msg_replay_seq    (msg_replay_seq),
        .msg_tag           (msg_tag),
        .verdict_valid     (verdict_valid),
        .verdict_good      (verdict_good),
        .verdict_tag       (verdict_tag),
        .key_clear         (key_clear),
        .msg_verdict_valid (msg_verdict_valid),
        .msg_verdict_take  (msg_verdict_take),
        .rpl_req_valid     (rpl_req_valid),
        .rpl_req_session   (rpl_req_session),
        .rpl_req_seq       (rpl_req_seq),
        .rsq_valid         (rsq_valid),
        .rsq_session       (rsq_session),
        .rsq_first         (rsq_first),
        .rsq_last          (rsq_last),
        .rsq_ready         (rsq_ready),
        .frame_info_valid  (frame_info_valid),
        .frame_info_good   (frame_info_good),
        .frame_info_message(frame_info_message),
        .frame_info_session(frame_info_session),
        .session_base      (session_base),
        .session_cleared   (session_cleared),
        .duplicate_event   (duplicate_event),
        .beyond_event      (beyond_event)
    );

    // Collect outputs
    bit     takes [$];
    int     requests [$];
    int     replays [$];
    int     infos [$];
    int     duplicates = 0;
    int     beyonds = 0;

    always @(posedge clk) begin
        if (!reset) begin
            if (msg_verdict_valid) begin
                takes.push_back(msg_verdict_take);
            end
            if (rsq_valid & rsq_ready) begin
                requests.push_back(int'(rsq_session));
                requests.push_back(int'(rsq_first));
                requests.push_back(int'(rsq_last));
            end
            if (rpl_req_valid) begin
                replays.push_back(int'(rpl_req_session));
                replays.push_back(int'(rpl_req_seq));
            end
            if (frame_info_valid) begin
                infos.push_back({frame_info_good, frame_info_message, frame_info_session});
            end
            duplicates += $countones(duplicate_event);
            beyonds += $countones(beyond_event);
        end
    end

    int ready_percent = 75;

    always @(posedge clk) begin
        rsq_ready <= $urandom_range(99) < ready_percent;
    end

    // A cleared session reads as base 1
    function automatic int base_of(input int session);
        return session_cleared[session] ? 1 : int'(session_base[session]);
    endfunction

    int tag = 1;

    // Send one message and its verdict
    // Inputs change on the falling edge, away from the gated clocks.
    task automatic message(input int session, input int seq, input bit good, input bit expect_take);
        @(negedge clk);
        msg_valid <= 1'b1;
        msg_session <= 3'(session);
        msg_seq <= 32'(seq);
        msg_replay <= 1'b0;
        msg_tag <= 16'(tag);
        @(negedge clk);
        msg_valid <= 1'b0;
        repeat (2) @(negedge clk);
        verdict_valid <= 1'b1;
        verdict_good <= good;
        verdict_tag <= 16'(tag);
        @(negedge clk);
        verdict_valid <= 1'b0;
        tag++;
        repeat (8) @(negedge clk);
        check(takes.size() == 1 && takes[0] == expect_take, $sformatf("session %0d message %0d take %0d", session, seq, expect_take));
        takes.delete();
    endtask

    // Expect exactly one resend request
    task automatic expect_request(input int session, input int first, input int last);
        repeat (10) @(negedge clk);
        check(requests.size() == 3 && requests[0] == session && requests[1] == first && requests[2] == last,
              $sformatf("request session %0d range %0d to %0d (got %0d words%s)", session, first, last, requests.size(),
                        requests.size() >= 3 ? $sformatf(", %0d %0d %0d", requests[0], requests[1], requests[2]) : ""));
        requests.delete();
    endtask

    task automatic expect_no_request();
        repeat (10) @(negedge clk);
        check(requests.size() == 0, $sformatf("no request (got %0d words)", requests.size()));
        requests.delete();
    endtask

    // Expect at least one request, the last one with this range
    task automatic expect_last_request(input int session, input int first, input int last);
        int n;
        repeat (10) @(negedge clk);
        n = requests.size();
        check(n >= 3 && requests[n - 3] == session && requests[n - 2] == first && requests[n - 1] == last,
              $sformatf("last request session %0d range %0d to %0d (got %0d words%s)", session, first, last, n,
                        n >= 3 ? $sformatf(", last %0d %0d %0d", requests[n - 3], requests[n - 2], requests[n - 1]) : ""));
        requests.delete();
    endtask


    // Drive an in-order stream of one session
    // A message goes out every 7 cycles and its good verdict follows delay
    // cycles later, so messages wait in the queue for their verdicts. A key
    // change pulses in cycle clear_cycle (none when negative). The venue's
    // old messages no longer match the session after that cycle, so none is
    // sent, but their frames still bring verdicts.
    task automatic stream(input int session, input int first, input int count, input int delay, input int clear_cycle,
                          output int sent, output int waiting);
        int length;
        int index;
        length = 7 * (count - 1) + delay + 8;
        sent = 0;
        waiting = 0;
        for (int cycle = 0; cycle < length; cycle++) begin
            @(negedge clk);
            msg_valid <= 1'b0;
            verdict_valid <= 1'b0;
            key_clear <= '0;

            // Send the message of this cycle
            index = cycle / 7;
            if (cycle % 7 == 0 && index < count && (clear_cycle < 0 || cycle <= clear_cycle)) begin
                msg_valid <= 1'b1;
                msg_session <= 3'(session);
                msg_seq <= 32'(first + index);
                msg_replay <= 1'b0;
                msg_tag <= 16'(tag + index);
                sent++;
                if (clear_cycle >= 0 && clear_cycle <= cycle + delay) begin
                    waiting++;
                end
            end

            // Send the verdict of an earlier frame
            index = (cycle - delay) / 7;
            if (cycle >= delay && (cycle - delay) % 7 == 0 && index < count) begin
                verdict_valid <= 1'b1;
                verdict_good <= 1'b1;
                verdict_tag <= 16'(tag + index);
            end

            if (cycle == clear_cycle) begin
                key_clear <= 8'(1 << session);
            end
        end
        @(negedge clk);
        msg_valid <= 1'b0;
        verdict_valid <= 1'b0;
        key_clear <= '0;
        tag += count;
    endtask

    // Change the key of a busy session and start a new venue
    // The core is reset first, then the session is brought to base
    // old_first with the old key. Each failed step sets one bit of faults.
    task automatic key_change_trial(input int session, input int old_first, input int count, input int delay,
                                    input int clear_cycle, output int waiting, output bit [6:0] faults,
                                    output string detail);
        int unused;
        int sent;
        int old_takes;
        int new_takes;
        faults = '0;
        detail = "";

        // Reset the core
        @(negedge clk);
        reset <= 1'b1;
        repeat (3) @(negedge clk);
        reset <= 1'b0;
        repeat (2) @(negedge clk);
        takes.delete();
        requests.delete();
        duplicates = 0;

        // Bring the session to its starting base
        stream(session, 1, old_first - 1, delay, -1, unused, unused);
        repeat (8) @(negedge clk);
        if (base_of(session) != old_first || requests.size() != 0) begin
            faults[0] = 1'b1;
            detail = {detail, $sformatf(" start base %0d with %0d request words;", base_of(session), requests.size())};
        end
        takes.delete();
        beyonds = 0;

        // Run the old key's burst across the key change
        stream(session, old_first, count, delay, clear_cycle, sent, waiting);
        repeat (8) @(negedge clk);

        // Expect every old message to keep a verdict
        // Old numbers from 1 to 32 are accepted also against the cleared
        // session, and higher ones are beyond its window.
        old_takes = 0;
        foreach (takes[i]) begin
            old_takes += int'(takes[i]);
        end
        if (takes.size() != sent || duplicates != 0 || old_takes + beyonds != sent
                || (old_first + count - 1 <= 32 && beyonds != 0)) begin
            faults[6] = 1'b1;
            detail = {detail, $sformatf(" %0d verdicts for %0d old messages, %0d taken, %0d beyond, %0d duplicates;",
                                        takes.size(), sent, old_takes, beyonds, duplicates)};
        end
        if (base_of(session) != 1) begin
            faults[1] = 1'b1;
            detail = {detail, $sformatf(" base %0d after the key change;", base_of(session))};
        end

        // Wait past the resend timeout
        repeat (256 + 300) @(negedge clk);
        if (requests.size() != 0) begin
            faults[2] = 1'b1;
            detail = {detail, $sformatf(" request %0d to %0d after the key change;", requests[1], requests[2])};
        end
        requests.delete();

        // Send the new venue's first 40
        takes.delete();
        duplicates = 0;
        stream(session, 1, 40, delay, -1, unused, unused);
        repeat (8) @(negedge clk);
        new_takes = 0;
        foreach (takes[i]) begin
            new_takes += int'(takes[i]);
        end
        if (takes.size() != 40 || new_takes != 40) begin
            faults[3] = 1'b1;
            detail = {detail, $sformatf(" %0d of %0d new messages taken;", new_takes, takes.size())};
        end
        if (duplicates != 0) begin
            faults[4] = 1'b1;
            detail = {detail, $sformatf(" %0d duplicates among the new messages;", duplicates)};
        end
        if (base_of(session) != 41) begin
            faults[5] = 1'b1;
            detail = {detail, $sformatf(" base %0d after the new messages;", base_of(session))};
        end

        // Expect no gap after the new messages
        repeat (256 + 300) @(negedge clk);
        if (requests.size() != 0) begin
            faults[2] = 1'b1;
            detail = {detail, $sformatf(" request %0d to %0d after the new messages;", requests[1], requests[2])};
        end
        requests.delete();
        takes.delete();
    endtask

    // Sweep the key change across a burst of one number range
    task automatic key_change_sweep(input int session, input int old_first, input int count, input int delay,
                                    input string range);
        int length;
        int waiting;
        int trials_waiting;
        int fault_count [7];
        int shown;
        bit [6:0] faults;
        string detail;
        string names [7];
        names = '{"start at the old base", "base 1 after the key change", "no resend request",
                  "every new message taken", "no duplicate", "base 41 after the new messages",
                  "old messages keep their verdicts"};
        length = 7 * (count - 1) + delay + 8;
        trials_waiting = 0;
        shown = 0;
        foreach (fault_count[i]) begin
            fault_count[i] = 0;
        end
        $display("seqcheck: key change across a burst of %0d to %0d, %0d positions", old_first, old_first + count - 1, length);
        for (int clear_cycle = 0; clear_cycle < length; clear_cycle++) begin
            key_change_trial(session, old_first, count, delay, clear_cycle, waiting, faults, detail);
            if (waiting > 0) begin
                trials_waiting++;
            end
            for (int i = 0; i < 7; i++) begin
                fault_count[i] += int'(faults[i]);
            end
            if (faults != '0 && shown < 6) begin
                shown++;
                $display("seqcheck: key change in cycle %0d with %0d messages waiting:%s", clear_cycle, waiting, detail);
            end
        end

        // Report each check over the whole sweep
        for (int i = 0; i < 7; i++) begin
            check(fault_count[i] == 0, $sformatf("%s, numbers %s (%0d of %0d positions fail)", names[i], range,
                                                 fault_count[i], length));
        end
        check(trials_waiting > 0, $sformatf("some key changes find messages waiting, numbers %s (%0d)", range, trials_waiting));
    endtask

    initial begin
        if ($test$plusargs("inject_fault")) begin
            inject_fault = 1'b1;
        end
        repeat (4) @(negedge clk);
        reset <= 1'b0;
        repeat (4) @(negedge clk);
        check(base_of(2) == 1, "base starts at 1");

        // Receive in order
        $display("seqcheck: in order");
        message(2, 1, 1'b1, 1'b1);
        message(2, 2, 1'b1, 1'b1);
        message(2, 3, 1'b1, 1'b1);
        check(base_of(2) == 4, "base 4 after three");
        expect_no_request();

        // Lose 4, 8 and 10
        $display("seqcheck: three gaps");
        message(2, 5, 1'b1, 1'b1);
        expect_request(2, 4, 4);
        message(2, 6, 1'b1, 1'b1);
        message(2, 7, 1'b1, 1'b1);
        message(2, 9, 1'b1, 1'b1);
        message(2, 11, 1'b1, 1'b1);
        expect_no_request();

        // Fill out of order
        $display("seqcheck: fills out of order");
        message(2, 10, 1'b1, 1'b1);
        expect_no_request();
        message(2, 4, 1'b1, 1'b1);
        check(base_of(2) == 8, "base 8 after first fill");
        expect_request(2, 8, 8);
        message(2, 8, 1'b1, 1'b1);
        check(base_of(2) == (inject_fault ? 13 : 12), "base 12 after last fill");
        expect_no_request();

        // Duplicates, bad FCS and beyond the window
        $display("seqcheck: duplicates and bad frames");
        message(2, 3, 1'b1, 1'b0);
        message(2, 9, 1'b1, 1'b0);
        message(2, 12, 1'b0, 1'b0);
        check(base_of(2) == 12, "bad FCS leaves base");
        check(duplicates == 2, "two duplicates counted");
        message(2, 12 + 40, 1'b1, 1'b0);
        check(beyonds == 1, "one beyond the window counted");
        expect_request(2, 12, 12 + 31);

        // Repeat the request after the timeout
        $display("seqcheck: timeout");
        repeat (256) @(negedge clk);
        expect_request(2, 12, 12 + 31);

        // Clear the session by a key change
        $display("seqcheck: key change");
        @(negedge clk);
        key_clear <= 8'b0000_0100;
        @(negedge clk);
        key_clear <= '0;
        repeat (2) @(negedge clk);
        check(base_of(2) == 1, "key change sets base 1");
        repeat (300) @(negedge clk);
        expect_no_request();

        // Replay request
        $display("seqcheck: replay request");
        @(negedge clk);
        msg_valid <= 1'b1;
        msg_session <= 3'd6;
        msg_seq <= 32'd1;
        msg_replay <= 1'b1;
        msg_replay_seq <= 32'd777;
        msg_tag <= 16'(tag);
        @(negedge clk);
        msg_valid <= 1'b0;
        verdict_valid <= 1'b1;
        verdict_good <= 1'b1;
        verdict_tag <= 16'(tag + 100);
        @(negedge clk);
        verdict_tag <= 16'(tag);
        @(negedge clk);
        verdict_valid <= 1'b0;
        repeat (10) @(negedge clk);
        check(replays.size() == 2 && replays[0] == 6 && replays[1] == 777, "replay of 777 for session 6");
        check(infos.size() >= 2 && infos[infos.size() - 2] == 32'b10000 && infos[infos.size() - 1] == 32'b11110,
              "frame results for a plain frame and a message");
        check(takes.size() == 1 && takes[0], "replay message taken");
        takes.delete();

        // Overflow mark that must clear once base passes it
        // This is the protocol model's trace with a window of 32: message 2
        // is lost, 3 opens a gap, 4 to 32 arrive, 33 lands beyond the window,
        // then 1, 33 and 2 arrive. Base reaches 34 and requests must stop.
        $display("seqcheck: overflow mark cleared when base passes it");
        message(4, 3, 1'b1, 1'b1);
        expect_request(4, 1, 2);
        for (int n = 4; n <= 32; n++) begin
            message(4, n, 1'b1, 1'b1);
        end
        message(4, 33, 1'b1, 1'b0);
        check(beyonds == 2, "33 is beyond the window");
        requests.delete();
        message(4, 1, 1'b1, 1'b1);
        expect_last_request(4, 2, 2);
        message(4, 33, 1'b1, 1'b1);
        message(4, 2, 1'b1, 1'b1);
        check(base_of(4) == 34, $sformatf("base 34 after the fills (%0d)", base_of(4)));
        repeat (300) @(negedge clk);
        expect_no_request();

        // Overflow mark that keeps the gap while base is below it
        $display("seqcheck: overflow mark kept while base is below it");
        message(5, 3, 1'b1, 1'b1);
        expect_request(5, 1, 2);
        message(5, 40, 1'b1, 1'b0);
        expect_no_request();
        message(5, 1, 1'b1, 1'b1);
        expect_last_request(5, 2, 2);
        message(5, 2, 1'b1, 1'b1);
        check(base_of(5) == 4, "base 4 with the mark at 40");
        expect_last_request(5, 4, 35);
        for (int n = 4; n <= 39; n++) begin
            message(5, n, 1'b1, 1'b1);
        end
        expect_last_request(5, 40, 71);
        message(5, 40, 1'b1, 1'b1);
        check(base_of(5) == 41, "base 41 past the mark");
        repeat (300) @(negedge clk);
        expect_no_request();

        // A new request replaces the one still waiting
        $display("seqcheck: waiting request replaced");
        ready_percent = 0;
        message(7, 3, 1'b1, 1'b1);
        message(7, 1, 1'b1, 1'b1);
        ready_percent = 100;
        expect_request(7, 2, 2);

        // A waiting request is withdrawn when its gap closes
        $display("seqcheck: waiting request withdrawn");
        message(7, 2, 1'b1, 1'b1);
        expect_no_request();
        ready_percent = 0;
        message(7, 5, 1'b1, 1'b1);
        message(7, 4, 1'b1, 1'b1);
        ready_percent = 100;
        expect_no_request();
        check(base_of(7) == 6, "base 6 after the gap closed");
        ready_percent = 75;

        // Change the key while old messages wait for their verdicts
        // Old numbers past the fresh window, then old numbers inside it.
        key_change_sweep(3, 41, 28, 16, "41 to 68");
        key_change_sweep(3, 3, 25, 11, "3 to 27");

        $display("seqcheck: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
