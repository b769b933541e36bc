// Inbound path unit test

`timescale 1ns / 1ps

module inbound_tb;

    localparam int MARKER_WORDS = 8;
    localparam int LANE_DEPTH = 14;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = !clk;

    // Stream and frame records
    typedef struct {
        int  start_block;
        int  byte_first;
        int  length;
        bit  kind4;
        bit  good;
        bit  message;
        int  session;
        int  seq;
        longint order_id;
        byte type_code;
    } frame_t;

    logic [67:0]  stream [$];
    byte unsigned frame_bytes [$];
    frame_t       frames [$];
    logic [63:0]  keys [8];

    int passed = 0;
    int failed = 0;
    bit inject_fault = 1'b0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed < 20) begin
                $display("FAIL %s", what);
            end
        end
    endtask

    // Compute the Ethernet CRC
    function automatic logic [31:0] crc32(input int first, input int count);
        logic [31:0] crc;
        crc = 32'hFFFFFFFF;
        for (int i = 0; i < count; i++) begin
            crc = crc ^ 32'(frame_bytes[first + i]);
            for (int b = 0; b < 8; b++) begin
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
            end
        end
        return ~crc;
    endfunction

    function automatic logic [67:0] make_block(input logic [3:0] kind, input logic [63:0] payload);
        return {kind, payload};
    endfunction

    // Append one frame to the stream
    task automatic add_frame(input int idles, input bit kind4, input int length, input bit good,
                             input bit message, input int session, input int seq, input byte type_code,
                             input bit error_inside);
        frame_t f;
        int first;
        int pos;
        logic [63:0] payload;
        for (int i = 0; i < idles; i++) begin
            stream.push_back(make_block(4'd3, 64'h0707070707070707));
        end
        first = frame_bytes.size();
        for (int i = 0; i < length - 4; i++) begin
            frame_bytes.push_back(8'($urandom));
        end
        if (message) begin
            frame_bytes[first + 12] = 8'h08;
            frame_bytes[first + 13] = 8'h00;
            frame_bytes[first + 14] = 8'h45;
            frame_bytes[first + 23] = 8'd17;
            for (int i = 0; i < 4; i++) begin
                frame_bytes[first + 26 + i] = keys[session][63 - 8*i -: 8];
                frame_bytes[first + 34 + i] = keys[session][31 - 8*i -: 8];
                frame_bytes[first + 44 + i] = 8'(seq >> (24 - 8*i));
            end
            frame_bytes[first + 42] = type_code;
        end else begin
            frame_bytes[first + 12] = 8'h86;
        end
        begin
            logic [31:0] crc;
            crc = crc32(first, length - 4);
            if (!good) begin
                crc = crc ^ 32'h00010000;
            end
            for (int i = 0; i < 4; i++) begin
                frame_bytes.push_back(crc[8*i +: 8]);
            end
        end
        f.start_block = stream.size();
        f.byte_first = first;
        f.length = length;
        f.kind4 = kind4;
        f.good = good & (length >= 64) & (length <= 1518) & !error_inside;
        f.message = message;
        f.session = session;
        f.seq = seq;
        f.type_code = type_code;
        f.order_id = 0;
        if (length >= 60) begin
            for (int i = 0; i < 8; i++) begin
                f.order_id = (f.order_id << 8) | longint'(frame_bytes[first + 48 + i]);
            end
        end
        if (error_inside) begin
            f.length = -1;
        end
        frames.push_back(f);
        stream.push_back(make_block(kind4 ? 4'd2 : 4'd1, 64'hD555555555555578));
        pos = 0;
        if (kind4) begin
            payload = {frame_bytes[first + 3], frame_bytes[first + 2], frame_bytes[first + 1], frame_bytes[first], 32'hD5555555};
            stream.push_back(make_block(4'd0, payload));
            pos = 4;
        end
        while (length - pos >= 8) begin
            for (int i = 0; i < 8; i++) begin
                payload[8*i +: 8] = frame_bytes[first + pos + i];
            end
            if (error_inside & (pos >= 16)) begin
                stream.push_back(make_block(4'd6, payload));
                error_inside = 1'b0;
            end else begin
                stream.push_back(make_block(4'd0, payload));
            end
            pos += 8;
        end
        payload = '0;
        for (int i = 0; i < length - pos; i++) begin
            payload[8*i +: 8] = frame_bytes[first + pos + i];
        end
        stream.push_back(make_block(4'(8 + length - pos), payload));
    endtask

    // Lane models
    logic [3:0][135:0] lane_word;
    logic [3:0]        lane_valid;
    logic [3:0][7:0]   lane_status;
    logic [3:0]        lane_pop;
    logic [135:0]      lane_words [4][$];
    int                lane_head [4];
    int                lane_arrived [4];
    int                lane_of_physical [4] = '{2, 0, 3, 1};
    logic [63:0]       time_now;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            lane_valid[p] = (lane_head[p] < lane_arrived[p]) & (lane_head[p] < lane_words[p].size());
            lane_word[p] = lane_valid[p] ? lane_words[p][lane_head[p]] : '0;
            lane_status[p] = {4'b0000, 2'(lane_of_physical[p]), 2'b11};
        end
    end

    always @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (!reset & lane_pop[p] & lane_valid[p]) begin
                lane_head[p] <= lane_head[p] + 1;
            end
            if ($urandom_range(99) < 19) begin
                lane_arrived[p] <= lane_arrived[p] + 1;
            end
        end
    end

    // Units under test
    logic [7:0][67:0]  group_blocks;
    logic [7:0][67:0]  prev_blocks;
    logic              group_load;
    logic              prev_valid;
    logic [12:0]       prev_seq;
    logic [47:0]       group_time;
    logic              beat_valid;
    logic              beat_abort;
    logic [1:0][67:0]  beat_blocks;
    logic [2:0]        beat_block;
    logic [12:0]       beat_seq;
    logic [63:0]       beat_time;
    logic              beat_ready;
    logic [3:0][7:0]   status_q;
    logic              deskewed;
    logic              drop_event;

    sgr_merge #(.LANE_DEPTH(LANE_DEPTH)) u_merge (
        .core_clk    (clk),
        .core_reset  (reset),
        .scan_en     (1'b0),
        .lane_word   (lane_word),
        .lane_valid  (lane_valid),
        .lane_status (lane_status),
        .lane_pop    (lane_pop),
        .time_now    (time_now),
        .group_blocks(group_blocks),
        .prev_blocks (prev_blocks),
        .group_load  (group_load),
        .prev_valid  (prev_valid),
        .prev_seq    (prev_seq),
        .group_time  (group_time),
        .beat_valid  (beat_valid),
        .beat_abort  (beat_abort),
        .beat_blocks (beat_blocks),
        .beat_block  (beat_block),
        .beat_seq    (beat_seq),
        .beat_time   (beat_time),
        .beat_ready  (beat_ready),
        .status_q    (status_q),
        .deskewed    (deskewed),
        .drop_event  (drop_event)
    );

    logic         frame_valid;
    logic [127:0] frame_data;
    logic [4:0]   frame_count;
    logic         frame_first;
    logic         frame_last;
    logic         frame_bad;
    logic [15:0]  frame_tag;
    logic [63:0]  frame_time;
    logic [15:0]  frame_length;

    sgr_frame_align u_align (
        .core_clk   (clk),
        .core_reset (reset),
        .scan_en    (1'b0),
        .beat_valid (beat_valid),
        .beat_abort (beat_abort),
        .beat_blocks(beat_blocks),
        .beat_block (beat_block),
        .beat_seq   (beat_seq),
        .beat_time  (beat_time),
        .beat_ready (beat_ready),
        .out_valid  (frame_valid),
        .out_data   (frame_data),
        .out_count  (frame_count),
        .out_first  (frame_first),
        .out_last   (frame_last),
        .out_bad    (frame_bad),
        .out_tag    (frame_tag),
        .out_time   (frame_time),
        .out_length (frame_length)
    );

    logic        verdict_valid;
    logic        verdict_good;
    logic [15:0] verdict_tag;
    logic        error_event;

    sgr_fcs u_fcs (
        .core_clk     (clk),
        .core_reset   (reset),
        .scan_en      (1'b0),
        .in_valid     (frame_valid),
        .in_data      (frame_data),
        .in_count     (frame_count),
        .in_last      (frame_last),
        .in_bad       (frame_bad),
        .in_tag       (frame_tag),
        .in_length    (frame_length),
        .verdict_valid(verdict_valid),
        .verdict_good (verdict_good),
        .verdict_tag  (verdict_tag),
        .error_event  (error_event)
    );

    logic [7:0][63:0] session_keys;
    logic             msg_valid;
    logic             msg_close;
    logic [1:0]       msg_kind;
    logic [2:0]       msg_session;
    logic [63:0]      msg_order_id;
    logic [7:0]       msg_bucket;
    logic [47:0]      msg_arrival;
    logic [31:0]      msg_seq;
    logic             msg_replay;
    logic [31:0]      msg_replay_seq;
    logic [15:0]      msg_tag;

    sgr_fields u_fields (
        .core_clk      (clk),
        .core_reset    (reset),
        .scan_en       (1'b0),
        .group_blocks  (group_blocks),
        .prev_blocks   (prev_blocks),
        .group_load    (group_load),
        .prev_valid    (prev_valid),
        .prev_seq      (prev_seq),
        .group_time    (group_time),
        .session_keys  (session_keys),
        .active_seed   (64'h0123456789ABCDEF),
        .msg_valid     (msg_valid),
        .msg_close     (msg_close),
        .msg_kind      (msg_kind),
        .msg_session   (msg_session),
        .msg_order_id  (msg_order_id),
        .msg_bucket    (msg_bucket),
        .msg_arrival   (msg_arrival),
        .msg_seq       (msg_seq),
        .msg_replay    (msg_replay),
        .msg_replay_seq(msg_replay_seq),
        .msg_tag       (msg_tag)
    );

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            session_keys[i] = keys[i];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            time_now <= '0;
        end else begin
            time_now <= time_now + 1;
        end
    end

    // Check merged beats against the stream
    int beat_index = 0;
    int aborts = 0;

    always @(posedge clk) begin
        if (!reset & beat_valid & beat_ready) begin
            if (beat_abort) begin
                aborts++;
            end else begin
                check(beat_blocks[0] === stream[beat_index] && beat_blocks[1] === stream[beat_index + 1],
                      $sformatf("merge beat at block %0d", beat_index));
                check(beat_block == 3'(beat_index % 8), $sformatf("merge block index at %0d", beat_index));
                beat_index += 2;
            end
        end
    end

    // Check aligned frame beats
    int out_frame = 0;
    int out_offset = 0;
    int seen_frame_last = 0;

    always @(posedge clk) begin
        if (!reset & frame_valid) begin
            frame_t f;
            bit data_ok;
            f = frames[out_frame];
            data_ok = 1'b1;
            for (int i = 0; i < int'(frame_count); i++) begin
                if (frame_data[8*i +: 8] !== frame_bytes[f.byte_first + out_offset + i]) begin
                    data_ok = 1'b0;
                end
            end
            check(data_ok, $sformatf("frame %0d bytes at offset %0d", out_frame, out_offset));
            check(frame_first == (out_offset == 0), $sformatf("frame %0d first flag", out_frame));
            check(frame_tag == {13'(f.start_block / 8 + 1), 3'(f.start_block % 8)}, $sformatf("frame %0d tag", out_frame));
            out_offset += int'(frame_count);
            if (frame_last) begin
                if (f.length > 0) begin
                    check(int'(frame_length) == f.length && out_offset == f.length, $sformatf("frame %0d length %0d", out_frame, frame_length));
                end
                out_frame++;
                out_offset = 0;
            end
        end
    end

    // Check verdicts
    int verdict_index = 0;

    always @(posedge clk) begin
        if (!reset & verdict_valid) begin
            frame_t f;
            bit expect_good;
            f = frames[verdict_index];
            expect_good = f.good;
            if (inject_fault & (verdict_index == 3)) begin
                expect_good = !expect_good;
            end
            check(verdict_good == expect_good, $sformatf("frame %0d verdict %0d", verdict_index, verdict_good));
            check(verdict_tag == {13'(f.start_block / 8 + 1), 3'(f.start_block % 8)}, $sformatf("frame %0d verdict tag", verdict_index));
            verdict_index++;
        end
    end

    // Check messages
    int message_index = 0;
    int message_count = 0;
    int positions_seen [16];

    always @(posedge clk) begin
        if (!reset & msg_valid) begin
            frame_t f;
            while (message_index < frames.size() && !(frames[message_index].message && frames[message_index].length >= 60)) begin
                message_index++;
            end
            f = frames[message_index];
            check(int'(msg_session) == f.session, $sformatf("message %0d session", message_index));
            check(int'(msg_seq) == f.seq, $sformatf("message %0d sequence", message_index));
            check(msg_order_id == 64'(f.order_id), $sformatf("message %0d order id", message_index));
            check(msg_tag == {13'(f.start_block / 8 + 1), 3'(f.start_block % 8)}, $sformatf("message %0d tag", message_index));
            check(msg_close == (f.type_code inside {8'h41, 8'h52, 8'h45}), $sformatf("message %0d close", message_index));
            check(msg_replay == (f.type_code == 8'h51), $sformatf("message %0d replay", message_index));
            positions_seen[2 * ((f.start_block + 8) % 8) + int'(f.kind4)]++;
            message_index++;
            message_count++;
        end
    end

    // Build the stream and the lanes
    initial begin
        int messages_expected;
        int lane_blocks [4][$];
        logic [67:0] per_lane [4][$];
        if ($test$plusargs("inject_fault")) begin
            inject_fault = 1'b1;
        end
        for (int i = 0; i < 8; i++) begin
            keys[i] = {32'h0A000001 + 32'(i), 16'(4000 + i), 16'(5000 + i)};
        end
        keys[5] = '0;
        messages_expected = 0;

        // Messages with byte 59 at every block position and both starts
        for (int r = 0; r < 3; r++) begin
            for (int p = 0; p < 16; p++) begin
                int pad;
                pad = (p / 2 + 8 - (stream.size() % 8)) % 8;
                add_frame(pad + 8, p % 2 == 1, 64 + 8 * r + (p % 3), 1'b1, 1'b1, (p + r) % 8 == 5 ? 1 : (p + r) % 8,
                          100 + p + 16 * r, p % 4 == 0 ? 8'h41 : (p % 4 == 1 ? 8'h52 : (p % 4 == 2 ? 8'h45 : 8'h51)), 1'b0);
                messages_expected++;
            end
        end

        // Frames that are not messages, bad FCS, long, short, errors
        add_frame(3, 1'b0, 64, 1'b0, 1'b1, 2, 7, 8'h41, 1'b0);
        messages_expected++;
        add_frame(1, 1'b1, 300, 1'b1, 1'b0, 0, 0, 8'h00, 1'b0);
        add_frame(2, 1'b0, 1518, 1'b1, 1'b0, 0, 0, 8'h00, 1'b0);
        add_frame(5, 1'b1, 1523, 1'b1, 1'b0, 0, 0, 8'h00, 1'b0);
        add_frame(0, 1'b0, 40, 1'b1, 1'b0, 0, 0, 8'h00, 1'b0);
        add_frame(4, 1'b1, 128, 1'b1, 1'b0, 0, 0, 8'h00, 1'b1);
        for (int i = 0; i < 40; i++) begin
            add_frame($urandom_range(7), 1'($urandom), $urandom_range(64, 200), 1'($urandom_range(3) != 0), 1'b1, $urandom_range(7) == 5 ? 0 : $urandom_range(7) % 5,
                      1000 + i, 8'h48, 1'b0);
            messages_expected++;
        end
        for (int i = 0; i < 64; i++) begin
            stream.push_back(make_block(4'd3, 64'h0707070707070707));
        end

        // Deal the stream onto the lanes with a marker every few words
        for (int n = 0; n < stream.size(); n++) begin
            int lane;
            lane = n % 4;
            if (per_lane[lane].size() % (2 * MARKER_WORDS) == 0) begin
                per_lane[lane].push_back(make_block(4'd5, 64'h0));
            end
            per_lane[lane].push_back(stream[n]);
        end
        for (int p = 0; p < 4; p++) begin
            int logical;
            int skew;
            logical = lane_of_physical[p];
            skew = 2 * p + 1;
            for (int i = 0; i < skew; i++) begin
                lane_words[p].push_back({make_block(4'd3, 64'h0), make_block(4'd3, 64'h0)});
            end
            for (int i = 0; i + 1 < per_lane[logical].size(); i += 2) begin
                lane_words[p].push_back({per_lane[logical][i + 1], per_lane[logical][i]});
            end
            lane_head[p] = 0;
            lane_arrived[p] = 0;
        end
        $display("inbound: %0d frames, %0d stream blocks", frames.size(), stream.size());

        // Release the reset on the falling edge, away from the gated clocks
        repeat (5) @(posedge clk);
        @(negedge clk);
        reset <= 1'b0;
        repeat (40000) begin
            @(posedge clk);
            if (verdict_index == frames.size() && beat_index >= stream.size() - 8) begin
                break;
            end
        end
        repeat (20) @(posedge clk);
        $display("inbound: %0d merged blocks, %0d frames aligned, %0d verdicts, %0d messages", beat_index, out_frame, verdict_index, message_count);
        check(verdict_index == frames.size(), "every frame has a verdict");
        check(out_frame == frames.size(), "every frame aligned");
        check(aborts == 0, "no deskew abort");
        check(message_count == messages_expected, $sformatf("%0d messages, %0d expected", message_count, messages_expected));
        for (int p = 0; p < 16; p++) begin
            check(positions_seen[p] >= 3, $sformatf("byte 59 at block %0d, start kind %0d", p / 2, p % 2));
        end
        $display("inbound: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
