// Sequence check and resend requests

module sgr_seqcheck #(
    parameter int RESEND_TIMEOUT = 4096
) (
    input  logic                  core_clk,
    input  logic                  core_reset,
    input  logic                  scan_en,

    // Messages from field extraction
    input  logic                  msg_valid,
    input  logic [2:0]            msg_session,
    input  logic [31:0]           msg_seq,
    input  logic                  msg_replay,
    input  logic [31:0]           msg_replay_seq,
    input  logic [15:0]           msg_tag,

    // Frame verdicts
    input  logic                  verdict_valid,
    input  logic                  verdict_good,
    input  logic [15:0]           verdict_tag,

    input  logic [7:0]            key_clear,

    // Message verdicts to the table
    output logic                  msg_verdict_valid,
    output logic                  msg_verdict_take,

    // Replay and resend requests
    output logic                  rpl_req_valid,
    output logic [2:0]            rpl_req_session,
    output logic [31:0]           rpl_req_seq,
    output logic                  rsq_valid,
    output logic [2:0]            rsq_session,
    output logic [31:0]           rsq_first,
    output logic [31:0]           rsq_last,
    input  logic                  rsq_ready,

    // Frame result for the host trailer
    output logic                  frame_info_valid,
    output logic                  frame_info_good,
    output logic                  frame_info_message,
    output logic [2:0]            frame_info_session,

    // Session base for the snapshot, read as 1 while cleared
    output logic [7:0][31:0]      session_base,
    output logic [7:0]            session_cleared,
    output logic [7:0]            duplicate_event,
    output logic [7:0]            beyond_event
);

    localparam int TIMER_BITS = $clog2(RESEND_TIMEOUT);
    localparam int MESSAGE_ENTRIES = 4;
    localparam int VERDICT_ENTRIES = 8;

    // Message queue awaiting verdicts
    typedef struct packed {
        logic [15:0] tag;
        logic [2:0]  session;
        logic [31:0] seq;
        logic        replay;
        logic [31:0] replay_seq;
    } message_t;

    message_t [MESSAGE_ENTRIES-1:0] message_entry;
    message_t                       message_in;
    message_t                       message_first;
    logic [MESSAGE_ENTRIES-1:0]     message_write_select;
    logic [MESSAGE_ENTRIES-1:0]     message_read_select;
    logic [2:0]                     message_count;
    logic                           message_pop;

    assign message_in = {msg_tag, msg_session, msg_seq, msg_replay, msg_replay_seq};

    for (genvar i = 0; i < MESSAGE_ENTRIES; i++) begin : g_message_entry
        logic     entry_clock;
        message_t entry_q;

        sgr_icg u_icg (
            .clk        (core_clk),
            .enable     (msg_valid & message_write_select[i]),
            .test_enable(scan_en),
            .gclk       (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_q <= message_in;
        end

        assign message_entry[i] = entry_q;
    end

    always_comb begin
        message_first = '0;
        for (int i = 0; i < MESSAGE_ENTRIES; i++) begin
            message_first = message_first | (message_entry[i] & {$bits(message_t){message_read_select[i]}});
        end
    end

    // Mark the queued messages of a session whose key changes
    // A message in the queue, or written to it in the cycle of the key
    // change, was matched with the old key, so its check must not write the
    // session state. Its mark is set by the key change and cleared when the
    // entry is written again.
    logic [MESSAGE_ENTRIES-1:0] message_cancel;
    logic                       message_first_cancel;

    always_ff @(posedge core_clk) begin
        for (int i = 0; i < MESSAGE_ENTRIES; i++) begin
            if (msg_valid & message_write_select[i]) begin
                message_cancel[i] <= key_clear[msg_session];
            end else if (key_clear[message_entry[i].session]) begin
                message_cancel[i] <= 1'b1;
            end
        end
    end

    assign message_first_cancel = |(message_cancel & message_read_select);

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            message_write_select <= MESSAGE_ENTRIES'(1);
            message_read_select <= MESSAGE_ENTRIES'(1);
            message_count <= '0;
        end else begin
            if (msg_valid) begin
                message_write_select <= {message_write_select[MESSAGE_ENTRIES-2:0], message_write_select[MESSAGE_ENTRIES-1]};
            end
            if (message_pop) begin
                message_read_select <= {message_read_select[MESSAGE_ENTRIES-2:0], message_read_select[MESSAGE_ENTRIES-1]};
            end
            message_count <= message_count + 3'(msg_valid) - 3'(message_pop);
        end
    end

    // Verdict queue
    logic [VERDICT_ENTRIES-1:0][16:0] verdict_entry;
    logic [VERDICT_ENTRIES-1:0]       verdict_write_select;
    logic [VERDICT_ENTRIES-1:0]       verdict_read_select;
    logic [3:0]                       verdict_count;
    logic                             verdict_pop;
    logic [16:0]                      verdict_first;
    logic                             head_good;
    logic [15:0]                      head_tag;

    for (genvar i = 0; i < VERDICT_ENTRIES; i++) begin : g_verdict_entry
        logic        entry_clock;
        logic [16:0] entry_q;

        sgr_icg u_icg (
            .clk        (core_clk),
            .enable     (verdict_valid & verdict_write_select[i]),
            .test_enable(scan_en),
            .gclk       (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_q <= {verdict_good, verdict_tag};
        end

        assign verdict_entry[i] = entry_q;
    end

    always_comb begin
        verdict_first = '0;
        for (int i = 0; i < VERDICT_ENTRIES; i++) begin
            verdict_first = verdict_first | (verdict_entry[i] & {17{verdict_read_select[i]}});
        end
        {head_good, head_tag} = verdict_first;
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            verdict_write_select <= VERDICT_ENTRIES'(1);
            verdict_read_select <= VERDICT_ENTRIES'(1);
            verdict_count <= '0;
        end else begin
            if (verdict_valid) begin
                verdict_write_select <= {verdict_write_select[VERDICT_ENTRIES-2:0], verdict_write_select[VERDICT_ENTRIES-1]};
            end
            if (verdict_pop) begin
                verdict_read_select <= {verdict_read_select[VERDICT_ENTRIES-2:0], verdict_read_select[VERDICT_ENTRIES-1]};
            end
            verdict_count <= verdict_count + 4'(verdict_valid) - 4'(verdict_pop);
        end
    end

    // Enable the checks once a reset has been seen
    // From the random start of a two-state or gate-level simulation the
    // state means nothing until the first reset. Synthesis drops these flops
    // with the assertions.
    logic reset_seen = 1'b0;
    logic checks_enabled = 1'b0;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            reset_seen <= 1'b1;
        end
        checks_enabled <= reset_seen & !core_reset;
    end

    // Check that neither queue overflows
    // At most one message frame completes per group, so four messages and
    // eight verdicts are enough at every rate the merge can deliver.
    message_queue_bound: assert property (@(posedge core_clk) disable iff (!checks_enabled) core_reset | !msg_valid | message_pop | (message_count != 3'(MESSAGE_ENTRIES)));
    verdict_queue_bound: assert property (@(posedge core_clk) disable iff (!checks_enabled) core_reset | !verdict_valid | verdict_pop | (verdict_count != 4'(VERDICT_ENTRIES)));

    // Check one message verdict at a time
    typedef enum logic [1:0] {
        CHECK_IDLE,
        CHECK_READ,
        CHECK_DECIDE,
        CHECK_WRITE
    } check_state_t;

    check_state_t check_state;

    logic        match;
    logic        check_load;
    logic [2:0]  check_session;
    logic [31:0] check_seq;
    logic        check_replay;
    logic [31:0] check_replay_seq;
    logic        check_cancel;

    always_comb begin
        match = (message_count != 3'd0) & (message_first.tag == head_tag);
        verdict_pop = (check_state == CHECK_IDLE) & (verdict_count != 4'd0);
        message_pop = verdict_pop & match;
        check_load = message_pop & head_good;
    end

    // Hold the message under check
    logic check_clock;

    sgr_icg u_check_icg (
        .clk        (core_clk),
        .enable     (check_load),
        .test_enable(scan_en),
        .gclk       (check_clock)
    );

    always_ff @(posedge check_clock) begin
        check_session <= message_first.session;
        check_seq <= message_first.seq;
        check_replay <= message_first.replay;
        check_replay_seq <= message_first.replay_seq;
    end

    // Session state
    // A session's base, bitmap and mark sit in gated registers with no reset.
    // Core reset and a key change set the session's cleared flag instead,
    // and a cleared session reads as base 1 with an empty bitmap until its
    // next write. The mark is the highest number dropped beyond the window,
    // valid while mark_valid is set.
    logic [7:0][31:0] base;
    logic [7:0][31:0] bitmap;
    logic [7:0][31:0] mark;
    logic [7:0]       cleared;
    logic [7:0]       mark_valid;
    logic [7:0]       gap;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            gap[i] = (!cleared[i] & (bitmap[i] != '0)) | mark_valid[i];
        end
    end

    assign session_base = base;
    assign session_cleared = cleared;

    // Read one session's state
    // The check reads the port in READ and keeps what it needs, and the
    // request range takes the port while the check is idle. The one-hot select is a
    // register, set from the state and the sessions of the next cycle.
    logic [2:0]  request_session;
    logic [7:0]  read_select;
    logic [31:0] base_read;
    logic [31:0] map_read;
    logic [31:0] mark_read;
    logic        mark_valid_read;
    logic        cleared_read;

    always_comb begin
        base_read = '0;
        map_read = '0;
        mark_read = '0;
        cleared_read = 1'b0;
        mark_valid_read = 1'b0;
        for (int i = 0; i < 8; i++) begin
            base_read = base_read | (base[i] & {32{read_select[i] & !cleared[i]}});
            map_read = map_read | (bitmap[i] & {32{read_select[i] & !cleared[i]}});
            mark_read = mark_read | (mark[i] & {32{read_select[i]}});
            cleared_read = cleared_read | (read_select[i] & cleared[i]);
            mark_valid_read = mark_valid_read | (read_select[i] & mark_valid[i]);
        end
        base_read[0] = base_read[0] | cleared_read;
    end

    // Classify against the window
    // Distances count from base. The mark is compared by its distance, which
    // is below 2^31 while the mark is valid, since it clears once base
    // passes it.
    logic [31:0] distance;
    logic [31:0] mark_distance;
    logic        mark_higher;
    logic [31:0] placed_bit;
    logic [31:0] placed_map;
    logic        next_accept;
    logic        next_duplicate;
    logic        next_beyond;
    logic [5:0]  next_run;
    logic        accept;
    logic        duplicate;
    logic        beyond;
    logic        replace_mark;
    logic [5:0]  filled_run;
    logic        read_clock;

    sgr_icg u_read_icg (
        .clk        (core_clk),
        .enable     (check_state == CHECK_READ),
        .test_enable(scan_en),
        .gclk       (read_clock)
    );

    logic [31:0] check_base;
    logic [31:0] check_map;

    always_ff @(posedge read_clock) begin
        check_base <= base_read;
        check_map <= map_read;
        distance <= check_seq - base_read;
        mark_distance <= mark_read - base_read;
    end

    assign mark_higher = !mark_valid_read | (distance > mark_distance);

    always_comb begin
        next_beyond = !distance[31] & (distance[30:5] != '0);
        next_duplicate = distance[31] | ((distance[31:5] == '0) & check_map[distance[4:0]]);
        next_accept = (distance[31:5] == '0) & !check_map[distance[4:0]];
        placed_bit = 32'd1 << distance[4:0];
        placed_map = check_map | (placed_bit & {32{next_accept}});
        next_run = 6'd32;
        for (int i = 31; i >= 0; i--) begin
            if (!placed_map[i]) begin
                next_run = 6'(i);
            end
        end
    end

    // Find whether bits stay set past the received run, and whether the
    // session had a gap, ahead of the write
    // The bitmap keeps bits past its run exactly when clearing its trailing
    // ones leaves any bit set.
    logic [31:0] trailing_cleared;
    logic        map_gap_after;
    logic        gap_before;

    assign trailing_cleared = placed_map & (placed_map + 32'd1);

    always_ff @(posedge core_clk) begin
        if (check_state == CHECK_DECIDE) begin
            accept <= next_accept;
            duplicate <= next_duplicate;
            beyond <= next_beyond;
            replace_mark <= next_beyond & mark_higher;
            filled_run <= next_run;
            map_gap_after <= trailing_cleared != '0;
            gap_before <= (check_map != '0) | mark_valid_read;
        end
    end

    // Slide the window past the received run
    // The mark clears once base passes it.
    logic [31:0] filled_map;
    logic [31:0] slid_map;
    logic [31:0] new_base;
    logic        mark_passed;
    logic        mark_after;
    logic        gap_after;
    logic        write_back;
    logic        raise_request;

    always_comb begin
        filled_map = check_map | (placed_bit & {32{accept}});
        slid_map = (filled_run == 6'd32) ? 32'd0 : (filled_map >> filled_run[4:0]);
        new_base = check_base + 32'(filled_run);
        mark_passed = (mark_distance[31:6] == '0) & (mark_distance[5:0] < filled_run);
        mark_after = replace_mark | (mark_valid_read & !mark_passed);
        gap_after = map_gap_after | mark_after;
        write_back = (check_state == CHECK_WRITE) & !check_cancel & !key_clear[check_session];
        raise_request = gap_after & (!gap_before | (filled_run != 6'd0));
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            check_state <= CHECK_IDLE;
            check_cancel <= 1'b0;
            msg_verdict_valid <= 1'b0;
            msg_verdict_take <= 1'b0;
            rpl_req_valid <= 1'b0;
            frame_info_valid <= 1'b0;
            frame_info_good <= 1'b0;
            frame_info_message <= 1'b0;
            frame_info_session <= '0;
            duplicate_event <= '0;
            beyond_event <= '0;
        end else begin
            msg_verdict_valid <= 1'b0;
            msg_verdict_take <= 1'b0;
            rpl_req_valid <= 1'b0;
            frame_info_valid <= verdict_pop;
            duplicate_event <= '0;
            beyond_event <= '0;
            if (verdict_pop) begin
                frame_info_good <= head_good;
                frame_info_message <= match;
                frame_info_session <= match ? message_first.session : 3'd0;
            end
            if (key_clear[check_session]) begin
                check_cancel <= 1'b1;
            end
            case (check_state)
                CHECK_IDLE: begin
                    if (message_pop) begin
                        check_cancel <= message_first_cancel | key_clear[message_first.session];
                        if (head_good) begin
                            check_state <= CHECK_READ;
                        end else begin
                            msg_verdict_valid <= 1'b1;
                        end
                    end
                end
                CHECK_READ: begin
                    check_state <= CHECK_DECIDE;
                end
                CHECK_DECIDE: begin
                    check_state <= CHECK_WRITE;
                end
                default: begin
                    msg_verdict_valid <= 1'b1;
                    msg_verdict_take <= accept;
                    rpl_req_valid <= accept & check_replay;
                    duplicate_event[check_session] <= duplicate;
                    beyond_event[check_session] <= beyond;
                    check_state <= CHECK_IDLE;
                end
            endcase
        end
    end

    // The replay request is read in the cycle after WRITE, before the next
    // message is loaded.
    assign rpl_req_session = check_session;
    assign rpl_req_seq = check_replay_seq;

    // Write the session state back
    // A key change clears its session after any verdict in the same cycle.
    for (genvar i = 0; i < 8; i++) begin : g_session
        logic window_clock;
        logic mark_clock;
        logic window_write;
        logic mark_write;

        assign window_write = write_back & accept & (check_session == 3'(i));
        assign mark_write = write_back & replace_mark & (check_session == 3'(i));

        sgr_icg u_window_icg (
            .clk        (core_clk),
            .enable     (window_write),
            .test_enable(scan_en),
            .gclk       (window_clock)
        );

        sgr_icg u_mark_icg (
            .clk        (core_clk),
            .enable     (mark_write),
            .test_enable(scan_en),
            .gclk       (mark_clock)
        );

        logic [31:0] base_q;
        logic [31:0] bitmap_q;
        logic [31:0] mark_q;

        always_ff @(posedge window_clock) begin
            base_q <= new_base;
            bitmap_q <= slid_map;
        end

        always_ff @(posedge mark_clock) begin
            mark_q <= check_seq;
        end

        assign base[i] = base_q;
        assign bitmap[i] = bitmap_q;
        assign mark[i] = mark_q;

        always_ff @(posedge core_clk) begin
            if (core_reset | key_clear[i]) begin
                cleared[i] <= 1'b1;
                mark_valid[i] <= 1'b0;
            end else if (write_back & (check_session == 3'(i))) begin
                cleared[i] <= cleared[i] & !accept;
                mark_valid[i] <= mark_after;
            end
        end
    end

    // Raise resend requests
    // A request raised while the session's previous one still waits for
    // rsd_ replaces it. A session never has two requests queued.
    logic [7:0]                  pending;
    logic [7:0][TIMER_BITS-1:0]  timer;
    logic [7:0]                  raise;
    logic [7:0]                  issue;
    logic [7:0]                  held;
    logic                        request_busy;
    logic                        request_calc;
    logic                        request_taken;
    logic [7:0]                  ready_sessions;
    logic [2:0]                  next_session;

    always_comb begin
        request_taken = rsq_valid & rsq_ready;
        raise = '0;
        for (int i = 0; i < 8; i++) begin
            raise[i] = write_back & raise_request & (check_session == 3'(i));
        end
        ready_sessions = pending & gap;
        next_session = '0;
        for (int i = 7; i >= 0; i--) begin
            if (ready_sessions[i]) begin
                next_session = 3'(i);
            end
        end
        issue = '0;
        if (!request_busy & (ready_sessions != '0)) begin
            issue[next_session] = 1'b1;
        end
        for (int i = 0; i < 8; i++) begin
            held[i] = (request_busy & !request_taken & (request_session == 3'(i))) | issue[i];
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            pending <= '0;
            timer <= '0;
        end else begin
            for (int i = 0; i < 8; i++) begin
                if (key_clear[i]) begin
                    pending[i] <= 1'b0;
                    timer[i] <= '0;
                end else if (raise[i]) begin
                    pending[i] <= !held[i];
                    timer[i] <= '0;
                end else if (!gap[i] | issue[i]) begin
                    pending[i] <= 1'b0;
                    timer[i] <= '0;
                end else if (timer[i] == TIMER_BITS'(RESEND_TIMEOUT - 1)) begin
                    pending[i] <= !held[i];
                    timer[i] <= '0;
                end else begin
                    timer[i] <= timer[i] + 1'b1;
                end
            end
        end
    end

    // Compute the open range and hold the request until it is taken
    // The range is read while the check is idle, and its end is added in
    // the next cycle. A raise for the held session computes it again, and a
    // gap that closes withdraws it. Bit 0 of a bitmap is never set, and the
    // range ends one short of the lowest set bit, or 31 past base.
    logic [4:0]  range_offset;
    logic [4:0]  offset_next;
    logic        range_done;
    logic        range_add;
    logic        withdraw;
    logic        recompute;
    logic        first_clock;
    logic        last_clock;

    always_comb begin
        offset_next = 5'd31;
        for (int i = 31; i >= 1; i--) begin
            if (map_read[i]) begin
                offset_next = 5'(i - 1);
            end
        end
        range_done = request_calc & (check_state == CHECK_IDLE);
        withdraw = request_busy & (key_clear[request_session] | (write_back & (check_session == request_session) & !gap_after));
        recompute = request_busy & raise[request_session] & !request_taken;
    end

    sgr_icg u_first_icg (
        .clk        (core_clk),
        .enable     (range_done),
        .test_enable(scan_en),
        .gclk       (first_clock)
    );

    sgr_icg u_last_icg (
        .clk        (core_clk),
        .enable     (range_add),
        .test_enable(scan_en),
        .gclk       (last_clock)
    );

    always_ff @(posedge first_clock) begin
        rsq_first <= base_read;
        range_offset <= offset_next;
    end

    always_ff @(posedge last_clock) begin
        rsq_last <= rsq_first + 32'(range_offset);
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            request_busy <= 1'b0;
            request_calc <= 1'b0;
            range_add <= 1'b0;
            request_session <= '0;
            rsq_valid <= 1'b0;
        end else begin
            if (withdraw) begin
                request_busy <= 1'b0;
                request_calc <= 1'b0;
                range_add <= 1'b0;
                rsq_valid <= 1'b0;
            end else if (recompute) begin
                request_calc <= 1'b1;
                range_add <= 1'b0;
                rsq_valid <= 1'b0;
            end else if (issue != '0) begin
                request_busy <= 1'b1;
                request_calc <= 1'b1;
                request_session <= next_session;
            end else if (range_done) begin
                request_calc <= 1'b0;
                range_add <= gap[request_session];
                request_busy <= gap[request_session];
            end else if (range_add) begin
                range_add <= 1'b0;
                rsq_valid <= 1'b1;
            end else if (request_taken) begin
                rsq_valid <= 1'b0;
                request_busy <= 1'b0;
            end
        end
    end

    assign rsq_session = request_session;

    // Select the session to read in the next cycle
    logic       idle_next;
    logic [2:0] check_session_next;
    logic [2:0] request_session_next;
    logic [2:0] read_session_next;

    always_comb begin
        idle_next = ((check_state == CHECK_IDLE) & !check_load) | (check_state == CHECK_WRITE);
        check_session_next = check_load ? message_first.session : check_session;
        request_session_next = (issue != '0) ? next_session : request_session;
        read_session_next = idle_next ? request_session_next : check_session_next;
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            read_select <= 8'd1;
        end else begin
            for (int i = 0; i < 8; i++) begin
                read_select[i] <= read_session_next == 3'(i);
            end
        end
    end

endmodule
