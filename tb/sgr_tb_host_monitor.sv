// Host stream checker

`timescale 1ns/1ps

module sgr_tb_host_monitor (
    input  logic         clk,
    input  logic         reset_active,
    input  logic [127:0] tdata,
    input  logic [15:0]  tkeep,
    input  logic         tuser,
    input  logic         tlast,
    input  logic         tvalid,
    output logic         tready
);

    import sgr_tb_pkg::*;

    int ready_mode;
    int ready_percent;
    int unsigned ready_seed;
    bit held;
    logic [127:0] held_data;
    logic [15:0] held_keep;
    logic held_user;
    logic held_last;
    logic [127:0] beats [$];
    logic [15:0] keeps [$];
    logic packet_user;
    longint unsigned packet_cycle;
    byte unsigned expected [MAX_FRAME];

    // Frame and record bookkeeping
    int next_frame;
    int next_record;
    int frames_received;
    int records_received;
    int frames_skipped;
    int records_skipped;
    int frames_dropped;
    int frames_truncated;
    int records_dropped;
    int max_close_count;
    int record_frame [$];
    longint unsigned record_latency [$];
    bit record_miss [$];
    int record_close [$];
    longint unsigned record_cycle [$];
    int alt_taken [int];
    bit order_hit [longint unsigned];
    longint unsigned last_beat_cycle;

    bit trace;

    initial begin
        trace = $test$plusargs("host_trace");
        tready = 1'b1;
        ready_mode = 1;
        ready_percent = 100;
        ready_seed = 1;
        held = 0;
        next_frame = 0;
        next_record = 0;
        frames_received = 0;
        records_received = 0;
        frames_skipped = 0;
        records_skipped = 0;
        frames_dropped = 0;
        frames_truncated = 0;
        records_dropped = 0;
        max_close_count = -1;
        last_beat_cycle = 0;
    end

    task automatic set_ready(int mode, int percent, int seed);
        ready_mode = mode;
        ready_percent = percent;
        ready_seed = (seed == 0) ? 1 : seed;
    endtask

    function automatic int record_kind(logic [7:0] message_type);
        if (message_type == 8'h52) begin
            return 1;
        end
        if (message_type == 8'h45) begin
            return 2;
        end
        return 0;
    endfunction

    function automatic int record_expect(int index);
        return int'(frame_flags[index][11:9]);
    endfunction

    // Compare data beat with beat number beat of the expected frame
    function automatic bit beat_matches(int received, int beat, int length);
        int last_bytes;
        logic [15:0] keep_expected;
        last_bytes = (16 * beat + 16 > length) ? length - 16 * beat : 16;
        keep_expected = 16'((32'd1 << last_bytes) - 1);
        if (keeps[received] != keep_expected) begin
            return 0;
        end
        for (int lane = 0; lane < last_bytes; lane++) begin
            if (beats[received][8 * lane +: 8] != expected[16 * beat + lane]) begin
                return 0;
            end
        end
        return 1;
    endfunction

    // Compare a received frame with frame number index; returns an empty string on a match
    function automatic string frame_mismatch(int index, logic [127:0] trailer, int data_beats);
        logic [31:0] flags;
        int length;
        int beats_expected;
        int beat;
        flags = frame_flags[index];
        if (!trailer[80] && flags[HOST_BAD_OK]) begin
            return "";
        end
        length = frame_length[index];
        if (int'(trailer[79:64]) != length) begin
            return $sformatf("length %0d, expected %0d", trailer[79:64], length);
        end
        if (trailer[80] != flags[EXPECT_FCS_GOOD]) begin
            return $sformatf("FCS good %0b, expected %0b", trailer[80], flags[EXPECT_FCS_GOOD]);
        end
        if (trailer[81] && !flags[EXPECT_TRUNCATED] && !flags[HOST_DROPPABLE]) begin
            return "truncated 1, expected 0";
        end
        if (!trailer[81] && flags[EXPECT_TRUNCATED]) begin
            return "truncated 0, expected 1";
        end
        if (trailer[82] != flags[EXPECT_VENUE]) begin
            return $sformatf("venue %0b, expected %0b", trailer[82], flags[EXPECT_VENUE]);
        end
        if (flags[EXPECT_VENUE] && trailer[85:83] != flags[7:5]) begin
            return $sformatf("session %0d, expected %0d", trailer[85:83], flags[7:5]);
        end
        if (trailer[127:86] != 0) begin
            return "trailer bits 127:86 are not 0";
        end
        void'(frame_data(index, expected));
        beats_expected = (length + 15) / 16;

        // Whole frame
        if (!trailer[81]) begin
            if (data_beats != beats_expected) begin
                return $sformatf("%0d data beats, expected %0d", data_beats, beats_expected);
            end
            for (int received = 0; received < data_beats; received++) begin
                if (!beat_matches(received, received, length)) begin
                    return $sformatf("data beat %0d differs", received);
                end
            end
            return "";
        end

        // Truncated frame: the beats kept, in order, with none added
        if (data_beats < 1 || data_beats >= beats_expected) begin
            return $sformatf("truncated with %0d data beats of %0d", data_beats, beats_expected);
        end
        beat = 0;
        for (int received = 0; received < data_beats; received++) begin
            if (flags[EXPECT_TRUNCATED]) begin
                if (!beat_matches(received, received, length)) begin
                    return $sformatf("truncated frame beat %0d is not beat %0d of the frame", received, received);
                end
                continue;
            end
            while (beat < beats_expected && !beat_matches(received, beat, length)) begin
                beat += 1;
            end
            if (beat == beats_expected) begin
                return $sformatf("truncated frame beat %0d is not a later beat of the frame", received);
            end
            beat += 1;
        end
        return "";
    endfunction

    function automatic void take_frame(logic [127:0] trailer, int data_beats);
        string reason;
        logic [31:0] flags;
        forever begin
            if (next_frame >= frame_count) begin
                fail($sformatf("host frame of %0d bytes at cycle %0d was not sent", trailer[79:64], packet_cycle));
            end
            flags = frame_flags[next_frame];
            if (flags[HOST_MUST_DROP]) begin
                skip_frame(next_frame);
                next_frame += 1;
                continue;
            end
            reason = frame_mismatch(next_frame, trailer, data_beats);
            if (trace) begin
                $display("[%0t] host frame of %0d bytes, FCS good %0b, against frame %0d: %0s", $time,
                         trailer[79:64], trailer[80], next_frame, reason == "" ? "match" : reason);
            end
            if (reason == "") begin
                frame_seen[next_frame] = 1;
                frame_good_seen[next_frame] = trailer[80];
                if (trailer[81]) begin
                    frames_truncated += 1;
                end
                frame_arrival[next_frame] = trailer[63:0];
                frame_host_cycle[next_frame] = packet_cycle;
                frames_received += 1;
                next_frame += 1;
                return;
            end
            if (flags[HOST_OPTIONAL] || flags[HOST_DROPPABLE]) begin
                if (flags[WINDOW_PROBE]) begin
                    note($sformatf("window probe frame %0d passed over: %s", next_frame, reason));
                end
                skip_frame(next_frame);
                next_frame += 1;
                continue;
            end
            void'(frame_data(next_frame, expected));
            fail($sformatf("host frame %0d: %s (received type %02h sequence %0d, expected type %02h sequence %0d)",
                           next_frame, reason, beats[2][8 * 10 +: 8], {beats[2][8 * 12 +: 8], beats[2][8 * 13 +: 8],
                           beats[2][8 * 14 +: 8], beats[2][8 * 15 +: 8]}, expected[42],
                           {expected[44], expected[45], expected[46], expected[47]}));
        end
    endfunction

    function automatic void skip_frame(int index);
        if (frame_flags[index][HOST_MUST_DROP]) begin
            frames_dropped += 1;
        end else if (frame_flags[index][HOST_OPTIONAL]) begin
            frames_skipped += 1;
        end else if (frame_flags[index][HOST_DROPPABLE]) begin
            frames_dropped += 1;
        end else begin
            fail($sformatf("host frame %0d is missing", index));
        end
    endfunction

    function automatic string record_mismatch(int index, logic [127:0] record);
        int expect_code;
        logic [127:0] head;
        int kind;
        head = stream_mem[frame_address[index]];
        expect_code = record_expect(index);
        if (record[63:0] != head[63:0]) begin
            return $sformatf("order ID %h, expected %h", record[63:0], head[63:0]);
        end
        if (record[114:112] != frame_flags[index][7:5]) begin
            return $sformatf("session %0d, expected %0d", record[114:112], frame_flags[index][7:5]);
        end
        kind = record_kind(head[71:64]);
        if (int'(record[116:115]) != kind) begin
            return $sformatf("kind %0d, expected %0d", record[116:115], kind);
        end
        if (!frame_flags[index][RECORD_HIT_OR_MISS] && record[117] != (expect_code == RECORD_MISS)) begin
            return $sformatf("miss %0b, expected %0b", record[117], expect_code == RECORD_MISS);
        end
        if (record[117] && record[111:64] != 0) begin
            return "miss record with a latency";
        end
        if (record[127:124] != 0) begin
            return "record bits 127:124 are not 0";
        end
        return "";
    endfunction

    function automatic void skip_record(int index);
        int group;
        group = int'(frame_flags[index][27:16]);
        if (frame_flags[index][RECORD_MUST_DROP]) begin
            records_dropped += 1;
        end else if (group != 0 || frame_flags[index][RECORD_OPTIONAL]) begin
            records_skipped += 1;
        end else if (frame_flags[index][RECORD_DROPPABLE]) begin
            records_dropped += 1;
        end else begin
            fail($sformatf("record of frame %0d is missing", index));
        end
    endfunction

    // A frame of a group can no longer be the source of a record once a later frame of its group,
    // which carries the same fields, has started on the line
    function automatic bit superseded(int index);
        int group;
        group = int'(frame_flags[index][27:16]);
        if (group == 0) begin
            return 0;
        end
        for (int later = index + 1; later < frame_count && later < index + 8192; later++) begin
            if (int'(frame_flags[later][27:16]) == group) begin
                return frame_line_cycle[later] != 0 && frame_line_cycle[later] < packet_cycle;
            end
        end
        return 0;
    endfunction

    function automatic void take_record(logic [127:0] record);
        string reason;
        int group;
        forever begin
            while (next_record < frame_count && (record_expect(next_record) == RECORD_NONE
                                                  || frame_flags[next_record][RECORD_MUST_DROP])) begin
                if (record_expect(next_record) != RECORD_NONE) begin
                    skip_record(next_record);
                end
                next_record += 1;
            end
            if (next_record >= frame_count) begin
                fail($sformatf("record for order %h at cycle %0d was not expected", record[63:0], packet_cycle));
            end
            if (superseded(next_record)) begin
                reason = "a later frame of its group has started";
            end else begin
                reason = record_mismatch(next_record, record);
            end
            if (trace) begin
                $display("[%0t] record for %h miss %0b, against frame %0d: %0s", $time, record[63:0], record[117],
                         next_record, reason == "" ? "match" : reason);
            end
            if (reason == "") begin
                group = int'(frame_flags[next_record][27:16]);
                if (group != 0) begin
                    if (alt_taken.exists(group)) begin
                        fail($sformatf("second record for group %0d from frame %0d", group, next_record));
                    end
                    alt_taken[group] = next_record;
                end
                if (!record[117]) begin
                    if (order_hit.exists(record[63:0])) begin
                        fail($sformatf("order %h closed twice, again by frame %0d", record[63:0], next_record));
                    end
                    order_hit[record[63:0]] = 1;
                end
                frame_record_seen[next_record] = 1;
                record_frame.push_back(next_record);
                record_latency.push_back(longint'(record[111:64]));
                record_miss.push_back(record[117]);
                record_close.push_back(int'(record[123:118]));
                record_cycle.push_back(packet_cycle);
                if (int'(record[123:118]) > max_close_count) begin
                    max_close_count = int'(record[123:118]);
                end
                if (record[123:118] > 8) begin
                    fail($sformatf("record of frame %0d has close count %0d, the specification allows 8",
                                   next_record, record[123:118]));
                end
                records_received += 1;
                next_record += 1;
                return;
            end
            if (int'(frame_flags[next_record][27:16]) != 0 || frame_flags[next_record][RECORD_OPTIONAL]
                || frame_flags[next_record][RECORD_DROPPABLE]) begin
                skip_record(next_record);
                next_record += 1;
                continue;
            end
            fail($sformatf("record of frame %0d: %s", next_record, reason));
        end
    endfunction

    // Resolve everything before frame limit; later items may still come
    function automatic void resolve(int limit);
        while (next_frame < limit) begin
            skip_frame(next_frame);
            next_frame += 1;
        end
        while (next_record < limit) begin
            if (record_expect(next_record) != RECORD_NONE) begin
                skip_record(next_record);
            end
            next_record += 1;
        end
    endfunction

    // Check that every required item before frame limit has been seen
    function automatic string missing(int limit);
        for (int index = 0; index < limit; index++) begin
            if (!frame_seen[index] && !frame_flags[index][HOST_OPTIONAL] && !frame_flags[index][HOST_DROPPABLE]
                && !frame_flags[index][HOST_MUST_DROP]) begin
                return $sformatf("host frame %0d", index);
            end
            if (record_expect(index) != RECORD_NONE && !frame_record_seen[index]
                && frame_flags[index][27:16] == 0 && !frame_flags[index][RECORD_OPTIONAL]
                && !frame_flags[index][RECORD_DROPPABLE] && !frame_flags[index][RECORD_MUST_DROP]) begin
                return $sformatf("record of frame %0d", index);
            end
        end
        return "";
    endfunction

    function automatic void check_groups();
        int group;
        bit present [int];
        for (int index = 0; index < frame_count; index++) begin
            group = int'(frame_flags[index][27:16]);
            if (group != 0) begin
                present[group] = 1;
            end
        end
        foreach (present[group_id]) begin
            if (!alt_taken.exists(group_id)) begin
                for (int index = 0; index < frame_count; index++) begin
                    if (int'(frame_flags[index][27:16]) == group_id) begin
                        $display("group %0d: frame %0d order %h, frame %s", group_id, index,
                                 stream_mem[frame_address[index]][63:0], frame_seen[index] ? "received" : "not received");
                    end
                end
                fail($sformatf("no record came from group %0d", group_id));
            end
        end
    endfunction

    // Drive ready and take beats, all on the falling edge
    always @(negedge clk) begin
        logic ready;
        logic [127:0] trailer;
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
            if (!tvalid || tdata != held_data || tkeep != held_keep || tuser != held_user || tlast != held_last) begin
                fail("host beat changed or was withdrawn before it was taken");
            end
        end
        if (reset_active && tvalid) begin
            fail("host_tvalid is 1 during core reset");
        end

        // Drop a packet that core reset cut short, since the output starts empty after it
        if (reset_active && beats.size() > 0) begin
            note($sformatf("host packet of %0d beats cut short by core reset", beats.size()));
            beats.delete();
            keeps.delete();
        end
        held = tvalid && !ready;
        held_data = tdata;
        held_keep = tkeep;
        held_user = tuser;
        held_last = tlast;
        if (outputs_live && tvalid && ready) begin
            last_beat_cycle = core_cycle + 1;
            if (beats.size() == 0) begin
                packet_user = tuser;
                packet_cycle = core_cycle + 1;
            end else if (tuser != packet_user) begin
                fail("host_tuser changes inside a packet, a record went out inside a frame");
            end
            beats.push_back(tdata);
            keeps.push_back(tkeep);
            if (tlast) begin
                if (packet_user) begin
                    if (beats.size() != 1 || tkeep != 16'hFFFF) begin
                        fail("latency record is not one full beat");
                    end
                    take_record(tdata);
                end else begin
                    if (tkeep != 16'hFFFF) begin
                        fail("frame trailer tkeep is not all ones");
                    end
                    if (beats.size() < 2) begin
                        fail("frame packet without data beats");
                    end
                    trailer = tdata;
                    void'(beats.pop_back());
                    void'(keeps.pop_back());
                    take_frame(trailer, beats.size());
                end
                beats.delete();
                keeps.delete();
            end else if (beats.size() > MAX_FRAME / 16 + 1) begin
                fail($sformatf("host packet after frame %0d is longer than any frame", next_frame - 1));
            end
        end
    end

endmodule
