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

        $display("seqcheck: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
