// Sequence check and resend requests

module sgr_seqcheck #(
    parameter int RESEND_TIMEOUT = 4096
) (
    input  logic                  core_clk,
    input  logic                  core_reset,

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

    output logic [7:0][31:0]      session_base,
    output logic [7:0]            duplicate_event,
    output logic [7:0]            beyond_event
);

    localparam int TIMER_BITS = $clog2(RESEND_TIMEOUT);

    // Message queue awaiting verdicts
    typedef struct packed {
        logic [15:0] tag;
        logic [2:0]  session;
        logic [31:0] seq;
        logic        replay;
        logic [31:0] replay_seq;
    } message_t;

    message_t   message_queue [4];
    logic [1:0] message_head;
    logic [1:0] message_tail;
    logic [2:0] message_count;
    logic       message_pop;
    message_t   message_first;

    assign message_first = message_queue[message_head];

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            message_head <= '0;
            message_tail <= '0;
            message_count <= '0;
            for (int i = 0; i < 4; i++) begin
                message_queue[i] <= '0;
            end
        end else begin
            if (msg_valid) begin
                message_queue[message_tail] <= {msg_tag, msg_session, msg_seq, msg_replay, msg_replay_seq};
                message_tail <= message_tail + 1'b1;
            end
            if (message_pop) begin
                message_head <= message_head + 1'b1;
            end
            message_count <= message_count + 3'(msg_valid) - 3'(message_pop);
        end
    end

    // Verdict queue
    logic [16:0] verdict_queue [8];
    logic [2:0]  verdict_head;
    logic [2:0]  verdict_tail;
    logic [3:0]  verdict_count;
    logic        verdict_pop;
    logic        head_good;
    logic [15:0] head_tag;

    assign {head_good, head_tag} = verdict_queue[verdict_head];

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            verdict_head <= '0;
            verdict_tail <= '0;
            verdict_count <= '0;
            for (int i = 0; i < 8; i++) begin
                verdict_queue[i] <= '0;
            end
        end else begin
            if (verdict_valid) begin
                verdict_queue[verdict_tail] <= {verdict_good, verdict_tag};
                verdict_tail <= verdict_tail + 1'b1;
            end
            if (verdict_pop) begin
                verdict_head <= verdict_head + 1'b1;
            end
            verdict_count <= verdict_count + 4'(verdict_valid) - 4'(verdict_pop);
        end
    end

    // Check that neither queue overflows
    // At most one message frame completes per group, so four messages and
    // eight verdicts are enough at every rate the merge can deliver.
    message_queue_bound: assert property (@(posedge core_clk) core_reset | !msg_valid | message_pop | (message_count != 3'd4));
    verdict_queue_bound: assert property (@(posedge core_clk) core_reset | !verdict_valid | verdict_pop | (verdict_count != 4'd8));

    // Session state
    logic [7:0][31:0] base;
    logic [7:0][31:0] bitmap;
    logic [7:0]       overflow;
    logic [7:0]       gap;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            gap[i] = (bitmap[i] != '0) | overflow[i];
        end
    end

    assign session_base = base;

    // Check one message verdict at a time
    typedef enum logic [1:0] {
        CHECK_IDLE,
        CHECK_READ,
        CHECK_DECIDE,
        CHECK_WRITE
    } check_state_t;

    check_state_t check_state;

    logic        match;
    logic [2:0]  check_session;
    logic [31:0] check_seq;
    logic        check_replay;
    logic [31:0] check_replay_seq;
    logic        check_cancel;
    logic [31:0] check_base;
    logic [31:0] check_map;
    logic        check_overflow;
    logic [31:0] distance;
    logic        accept;
    logic        duplicate;
    logic        beyond;
    logic [31:0] filled_map;
    logic [5:0]  filled_run;

    assign match = (message_count != 3'd0) & (message_first.tag == head_tag);
    assign verdict_pop = (check_state == CHECK_IDLE) & (verdict_count != 4'd0);
    assign message_pop = verdict_pop & match;

    // Classify against the window
    logic        next_accept;
    logic        next_duplicate;
    logic        next_beyond;
    logic [31:0] next_map;
    logic [5:0]  next_run;

    always_comb begin
        next_beyond = !distance[31] & (distance[30:5] != '0);
        next_duplicate = distance[31] | ((distance[31:5] == '0) & check_map[distance[4:0]]);
        next_accept = (distance[31:5] == '0) & !check_map[distance[4:0]];
        next_map = check_map;
        if (next_accept) begin
            next_map[distance[4:0]] = 1'b1;
        end
        next_run = 6'd32;
        for (int i = 31; i >= 0; i--) begin
            if (!next_map[i]) begin
                next_run = 6'(i);
            end
        end
    end

    // Slide the window past the received run
    logic [31:0] slid_map;
    logic        slid_overflow;
    logic        gap_after;
    logic        raise_request;

    always_comb begin
        slid_map = (filled_run == 6'd32) ? 32'd0 : (filled_map >> filled_run[4:0]);
        slid_overflow = beyond | (check_overflow & (filled_run == 6'd0));
        gap_after = (slid_map != '0) | slid_overflow;
        raise_request = gap_after & (((check_map == '0) & !check_overflow) | (filled_run != 6'd0));
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            check_state <= CHECK_IDLE;
            check_session <= '0;
            check_seq <= '0;
            check_replay <= 1'b0;
            check_replay_seq <= '0;
            check_cancel <= 1'b0;
            check_base <= '0;
            check_map <= '0;
            check_overflow <= 1'b0;
            distance <= '0;
            accept <= 1'b0;
            duplicate <= 1'b0;
            beyond <= 1'b0;
            filled_map <= '0;
            filled_run <= '0;
            msg_verdict_valid <= 1'b0;
            msg_verdict_take <= 1'b0;
            rpl_req_valid <= 1'b0;
            rpl_req_session <= '0;
            rpl_req_seq <= '0;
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
                        check_session <= message_first.session;
                        check_seq <= message_first.seq;
                        check_replay <= message_first.replay;
                        check_replay_seq <= message_first.replay_seq;
                        check_cancel <= key_clear[message_first.session];
                        if (head_good) begin
                            check_state <= CHECK_READ;
                        end else begin
                            msg_verdict_valid <= 1'b1;
                        end
                    end
                end
                CHECK_READ: begin
                    check_base <= base[check_session];
                    check_map <= bitmap[check_session];
                    check_overflow <= overflow[check_session];
                    distance <= check_seq - base[check_session];
                    check_state <= CHECK_DECIDE;
                end
                CHECK_DECIDE: begin
                    accept <= next_accept;
                    duplicate <= next_duplicate;
                    beyond <= next_beyond;
                    filled_map <= next_map;
                    filled_run <= next_run;
                    check_state <= CHECK_WRITE;
                end
                default: begin
                    msg_verdict_valid <= 1'b1;
                    msg_verdict_take <= accept;
                    rpl_req_valid <= accept & check_replay;
                    rpl_req_session <= check_session;
                    rpl_req_seq <= check_replay_seq;
                    duplicate_event[check_session] <= duplicate;
                    beyond_event[check_session] <= beyond;
                    check_state <= CHECK_IDLE;
                end
            endcase
        end
    end

    // Write the session state back
    // A key change clears its session after any verdict in the same cycle.
    logic write_back;

    assign write_back = (check_state == CHECK_WRITE) & !check_cancel & !key_clear[check_session];

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            for (int i = 0; i < 8; i++) begin
                base[i] <= 32'd1;
            end
            bitmap <= '0;
            overflow <= '0;
        end else begin
            for (int i = 0; i < 8; i++) begin
                if (key_clear[i]) begin
                    base[i] <= 32'd1;
                    bitmap[i] <= '0;
                    overflow[i] <= 1'b0;
                end else if (write_back & (check_session == 3'(i))) begin
                    if (accept) begin
                        base[i] <= check_base + 32'(filled_run);
                        bitmap[i] <= slid_map;
                    end
                    overflow[i] <= slid_overflow;
                end
            end
        end
    end

    // Raise resend requests
    logic [7:0]                  pending;
    logic [7:0][TIMER_BITS-1:0]  timer;
    logic [7:0]                  raise;
    logic [7:0]                  issue;
    logic                        request_busy;
    logic                        request_calc;
    logic [2:0]                  request_session;
    logic [7:0]                  ready_sessions;
    logic [2:0]                  next_session;

    always_comb begin
        raise = '0;
        if (write_back & raise_request) begin
            raise[check_session] = 1'b1;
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
                    pending[i] <= 1'b1;
                    timer[i] <= '0;
                end else if (!gap[i] | issue[i]) begin
                    pending[i] <= 1'b0;
                    timer[i] <= '0;
                end else if (timer[i] == TIMER_BITS'(RESEND_TIMEOUT - 1)) begin
                    pending[i] <= 1'b1;
                    timer[i] <= '0;
                end else begin
                    timer[i] <= timer[i] + 1'b1;
                end
            end
        end
    end

    // Compute the open range and hold the request until it is taken
    logic [31:0] range_base;
    logic [31:0] range_map;
    logic [4:0]  range_low;

    always_comb begin
        range_base = base[request_session];
        range_map = bitmap[request_session];
        range_low = '0;
        for (int i = 31; i >= 1; i--) begin
            if (range_map[i]) begin
                range_low = 5'(i);
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            request_busy <= 1'b0;
            request_calc <= 1'b0;
            request_session <= '0;
            rsq_valid <= 1'b0;
            rsq_session <= '0;
            rsq_first <= '0;
            rsq_last <= '0;
        end else begin
            if (issue != '0) begin
                request_busy <= 1'b1;
                request_calc <= 1'b1;
                request_session <= next_session;
            end else if (request_calc) begin
                request_calc <= 1'b0;
                if (gap[request_session]) begin
                    rsq_valid <= 1'b1;
                    rsq_session <= request_session;
                    rsq_first <= range_base;
                    rsq_last <= (range_map == '0) ? range_base + 32'd31 : range_base + 32'(range_low) - 32'd1;
                end else begin
                    request_busy <= 1'b0;
                end
            end else if (rsq_valid & rsq_ready) begin
                rsq_valid <= 1'b0;
                request_busy <= 1'b0;
            end
        end
    end

endmodule
