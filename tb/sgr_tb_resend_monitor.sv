// Resend stream checker

`timescale 1ns/1ps

module sgr_tb_resend_monitor (
    input  logic         clk,
    input  logic         reset_active,
    input  logic [127:0] tdata,
    input  logic [15:0]  tkeep,
    input  logic         tlast,
    input  logic         tvalid,
    output logic         tready
);

    import sgr_tb_pkg::*;

    localparam logic [7:0] RSD_END = 8'h00;
    localparam logic [7:0] RSD_REQUEST = 8'h01;
    localparam logic [7:0] RSD_REPLAY = 8'h02;
    localparam logic [7:0] RSD_CLOSED = 8'h03;
    localparam int CLOSE_MARGIN_BLOCKS = 1500;
    localparam int OUTCOME_REPLAY = 1;
    localparam int OUTCOME_NOTICE = 2;

    int ready_mode;
    int ready_percent;
    int unsigned ready_seed;
    bit held;
    logic [127:0] held_data;
    logic [15:0] held_keep;
    logic held_last;
    logic [127:0] beats [$];
    logic [15:0] keeps [$];
    byte unsigned order_bytes [MAX_FRAME];

    int entry_count;
    bit resolved [RSD_DEPTH];
    int session_requests [8][$];
    int replay_entries [$];
    int notice_next;
    int replay_next;
    bit has_last [8];
    logic [63:0] last_request [8];
    longint unsigned last_request_cycle [8];
    int requests_seen;
    int repeats_seen;
    int session_repeats [8];
    int notices_seen;
    int replays_seen;

    initial begin
        tready = 1'b1;
        ready_mode = 1;
        ready_percent = 100;
        ready_seed = 1;
        held = 0;
        notice_next = 0;
        replay_next = 0;
        requests_seen = 0;
        repeats_seen = 0;
        notices_seen = 0;
        replays_seen = 0;
        for (int session = 0; session < 8; session++) begin
            has_last[session] = 0;
            session_repeats[session] = 0;
        end
    end

    task automatic set_ready(int mode, int percent, int seed);
        ready_mode = mode;
        ready_percent = percent;
        ready_seed = (seed == 0) ? 1 : seed;
    endtask

    // Sort the expected packets by kind and session
    task automatic load();
        logic [127:0] entry;
        entry_count = 0;
        for (int index = 0; index < RSD_DEPTH; index++) begin
            entry = rsd_mem[index];
            if (entry[127:120] == RSD_END) begin
                break;
            end
            resolved[index] = 0;
            if (entry[127:120] == RSD_REQUEST) begin
                session_requests[entry[66:64]].push_back(index);
            end else if (entry[127:120] == RSD_CLOSED) begin
                session_requests[entry[66:64]].push_back(index);
                resolved[index] = 1;
            end else if (entry[127:120] == RSD_REPLAY) begin
                replay_entries.push_back(index);
                if (int'(entry[111:104]) != OUTCOME_NOTICE && !replay_order.exists({29'd0, entry[66:64], entry[31:0]})) begin
                    replay_order[{29'd0, entry[66:64], entry[31:0]}] = int'(entry[103:72]);
                end
            end else begin
                fail($sformatf("resend vector %0d has kind %02h", index, entry[127:120]));
            end
            entry_count += 1;
        end
    endtask

    // The stream has passed the message that closed a gap, with time for its verdict
    function automatic bit close_passed(logic [127:0] entry);
        int segment;
        segment = int'(entry[47:32]);
        return segment_released[segment]
            && lane_next_stream[0] >= segment_base[segment] + longint'(entry[31:0]) + CLOSE_MARGIN_BLOCKS;
    endfunction

    function automatic void take_request(logic [127:0] beat);
        int session;
        int index;
        logic [127:0] entry;
        session = int'(beat[66:64]);
        if (beat[119:67] != 0) begin
            fail("resend request has bits set outside its fields");
        end
        forever begin
            // Retire gap closes that are well behind; no repeat is allowed after them
            while (session_requests[session].size() > 0
                   && rsd_mem[session_requests[session][0]][127:120] == RSD_CLOSED
                   && close_passed(rsd_mem[session_requests[session][0]])) begin
                void'(session_requests[session].pop_front());
                has_last[session] = 0;
            end

            if (session_requests[session].size() > 0) begin
                index = session_requests[session][0];
                entry = rsd_mem[index];
                if (entry[127:120] == RSD_REQUEST && entry[63:0] == beat[63:0]) begin
                    void'(session_requests[session].pop_front());
                    resolved[index] = 1;
                    has_last[session] = 1;
                    last_request[session] = beat[63:0];
                    last_request_cycle[session] = core_cycle;
                    requests_seen += 1;
                    note($sformatf("resend request session %0d for %0d to %0d", session, beat[31:0], beat[63:32]));
                    return;
                end
            end
            if (has_last[session] && last_request[session] == beat[63:0]
                && core_cycle - last_request_cycle[session] >= RESEND_TIMEOUT - 64) begin
                last_request_cycle[session] = core_cycle;
                repeats_seen += 1;
                session_repeats[session] += 1;
                note($sformatf("resend request session %0d repeated after the timeout", session));
                return;
            end
            if (session_requests[session].size() > 0) begin
                entry = rsd_mem[session_requests[session][0]];
                if (entry[127:120] == RSD_CLOSED || entry[112]) begin
                    resolved[session_requests[session][0]] = 1;
                    void'(session_requests[session].pop_front());
                    if (entry[127:120] == RSD_CLOSED) begin
                        has_last[session] = 0;
                    end
                    continue;
                end
            end
            fail($sformatf("resend request session %0d for %0d to %0d was not expected", session,
                           beat[31:0], beat[63:32]));
        end
    endfunction

    function automatic void take_notice(logic [127:0] beat);
        int index;
        logic [127:0] entry;
        if (beat[119:67] != 0 || beat[63:32] != 0) begin
            fail("unavailable notice has bits set outside its fields");
        end
        for (int position = notice_next; position < replay_entries.size(); position++) begin
            index = replay_entries[position];
            entry = rsd_mem[index];
            if (resolved[index] || int'(entry[111:104]) == OUTCOME_REPLAY) begin
                continue;
            end
            if (entry[66:64] != beat[66:64] || entry[31:0] != beat[31:0]) begin
                fail($sformatf("notice for session %0d order %0d, expected session %0d order %0d",
                               beat[66:64], beat[31:0], entry[66:64], entry[31:0]));
            end
            resolved[index] = 1;
            notice_next = position + 1;
            notices_seen += 1;
            note($sformatf("unavailable notice session %0d order %0d", beat[66:64], beat[31:0]));
            return;
        end
        fail($sformatf("unavailable notice for session %0d order %0d was not expected", beat[66:64], beat[31:0]));
    endfunction

    function automatic void take_replay();
        int index;
        logic [127:0] entry;
        int length;
        int beats_expected;
        int last_bytes;
        for (int position = replay_next; position < replay_entries.size(); position++) begin
            index = replay_entries[position];
            entry = rsd_mem[index];
            if (resolved[index] || int'(entry[111:104]) == OUTCOME_NOTICE) begin
                continue;
            end
            length = build_order(int'(entry[103:72]), order_bytes);
            beats_expected = (length + 15) / 16;
            if (beats.size() != beats_expected) begin
                fail($sformatf("replay of session %0d order %0d has %0d beats, expected %0d",
                               entry[66:64], entry[31:0], beats.size(), beats_expected));
            end
            for (int beat = 0; beat < beats_expected; beat++) begin
                last_bytes = (beat == beats_expected - 1) ? length - 16 * beat : 16;
                if (keeps[beat] != 16'((32'd1 << last_bytes) - 1)) begin
                    fail($sformatf("replay of order %0d beat %0d has tkeep %04h", entry[31:0], beat, keeps[beat]));
                end
                for (int lane = 0; lane < last_bytes; lane++) begin
                    if (beats[beat][8 * lane +: 8] != order_bytes[16 * beat + lane]) begin
                        fail($sformatf("replay of session %0d order %0d differs at byte %0d",
                                       entry[66:64], entry[31:0], 16 * beat + lane));
                    end
                end
            end
            resolved[index] = 1;
            replay_next = position + 1;
            replays_seen += 1;
            note($sformatf("replay session %0d order %0d", entry[66:64], entry[31:0]));
            return;
        end
        fail($sformatf("replayed order of %0d beats was not expected", beats.size()));
    endfunction

    function automatic string unresolved(int limit);
        for (int index = 0; index < limit && index < entry_count; index++) begin
            if (!resolved[index] && !(rsd_mem[index][127:120] == RSD_REQUEST && rsd_mem[index][112])) begin
                return $sformatf("resend stream item %0d (kind %0d, session %0d, %0d)", index,
                                 rsd_mem[index][127:120], rsd_mem[index][66:64], rsd_mem[index][31:0]);
            end
        end
        return "";
    endfunction

    // Drive ready and take beats, all on the falling edge
    always @(negedge clk) begin
        logic ready;
        ready_seed = ready_seed ^ (ready_seed << 13);
        ready_seed = ready_seed ^ (ready_seed >> 17);
        ready_seed = ready_seed ^ (ready_seed << 5);
        case (ready_mode)
            0: ready = 1'b0;
            2: ready = (ready_seed % 100) < ready_percent;
            default: ready = 1'b1;
        endcase
        tready <= ready;
        if (!outputs_live) begin
            held = 0;
        end else if (held) begin
            if (!tvalid || tdata != held_data || tkeep != held_keep || tlast != held_last) begin
                fail("resend beat changed or was withdrawn before it was taken");
            end
        end
        if (reset_active && tvalid) begin
            fail("rsd_tvalid is 1 during core reset");
        end
        held = tvalid && !ready;
        held_data = tdata;
        held_keep = tkeep;
        held_last = tlast;
        if (outputs_live && tvalid && ready) begin
            beats.push_back(tdata);
            keeps.push_back(tkeep);
            if (tlast) begin
                if (beats.size() == 1) begin
                    if (tkeep != 16'hFFFF) begin
                        fail("one-beat resend packet without all bytes kept");
                    end
                    if (tdata[127:120] == 8'h47) begin
                        take_request(tdata);
                    end else if (tdata[127:120] == 8'h55) begin
                        take_notice(tdata);
                    end else begin
                        fail($sformatf("one-beat resend packet of kind %02h", tdata[127:120]));
                    end
                end else begin
                    take_replay();
                end
                beats.delete();
                keeps.delete();
            end else if (beats.size() >= 8) begin
                fail("resend packet longer than 8 beats");
            end
        end
    end

endmodule
