// Host output unit test

`timescale 1ns / 1ps

module host_tb;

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
            if (failed < 20) begin
                $display("FAIL %s", what);
            end
        end
    endtask

    logic         in_valid = 1'b0;
    logic [127:0] in_data = '0;
    logic [4:0]   in_count = '0;
    logic         in_first = 1'b0;
    logic         in_last = 1'b0;
    logic [63:0]  in_time = '0;
    logic [15:0]  in_length = '0;
    logic         info_valid = 1'b0;
    logic         info_good = 1'b0;
    logic         info_message = 1'b0;
    logic [2:0]   info_session = '0;
    logic         rec_valid = 1'b0;
    logic [127:0] rec_data = '0;
    logic         host_tready = 1'b0;
    logic [127:0] host_tdata;
    logic [15:0]  host_tkeep;
    logic         host_tuser;
    logic         host_tlast;
    logic         host_tvalid;
    logic         frame_drop_event;
    logic         record_drop_event;

    sgr_host_out u_host_out (
        .core_clk         (clk),
        .core_reset       (reset),
        .scan_en          (1'b0),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .in_count         (in_count),
        .in_first         (in_first),
        .in_last          (in_last),
        .in_time          (in_time),
        .in_length        (in_length),
        .info_valid       (info_valid),
        .info_good        (info_good),
        .info_message     (info_message),
        .info_session     (info_session),
        .rec_valid        (rec_valid),
        .rec_data         (rec_data),
        .host_tdata       (host_tdata),
        .host_tkeep       (host_tkeep),
        .host_tuser       (host_tuser),
        .host_tlast       (host_tlast),
        .host_tvalid      (host_tvalid),
        .host_tready      (host_tready),
        .frame_drop_event (frame_drop_event),
        .record_drop_event(record_drop_event)
    );

    // Frames sent, as lengths; bytes follow from the frame number
    int frame_length [$];
    int frames_sent = 0;
    int records_sent = 0;
    int frame_drops = 0;
    int record_drops = 0;
    int ready_percent = 100;

    function automatic logic [7:0] frame_byte(input int frame, input int index);
        return 8'(frame * 7 + index * 13 + (index >> 8));
    endfunction

    always @(posedge clk) begin
        if (!reset) begin
            frame_drops += int'(frame_drop_event);
            record_drops += int'(record_drop_event);
        end
        host_tready <= $urandom_range(99) < ready_percent;
    end

    // Result of each frame follows its end a few cycles later
    int pending_info [$];

    always @(posedge clk) begin
        info_valid <= 1'b0;
        if (pending_info.size() > 0 && $urandom_range(3) == 0) begin
            int frame;
            frame = pending_info.pop_front();
            info_valid <= 1'b1;
            info_good <= frame % 3 != 0;
            info_message <= frame % 2 == 0;
            info_session <= 3'(frame % 8);
        end
    end

    // Drive on the falling edge, away from the gated entry clocks
    task automatic send_frame(input int length, input bit zero_last);
        int frame;
        int offset;
        frame = frames_sent;
        frame_length.push_back(length);
        offset = 0;
        while (offset < length || (zero_last && offset == length)) begin
            int count;
            count = (length - offset > 16) ? 16 : length - offset;
            @(negedge clk);
            in_valid <= 1'b1;
            in_first <= offset == 0;
            in_count <= 5'(count);
            in_last <= zero_last ? (count == 0) : (offset + count == length);
            in_time <= 64'(frame * 1000);
            in_length <= 16'(length);
            for (int i = 0; i < 16; i++) begin
                in_data[8*i +: 8] <= (i < count) ? frame_byte(frame, offset + i) : 8'h00;
            end
            if (count == 0) begin
                offset++;
            end
            offset += count;
            @(negedge clk);
            in_valid <= 1'b0;
            repeat ($urandom_range(1)) @(negedge clk);
        end
        pending_info.push_back(frame);
        frames_sent++;
    endtask

    // Records arrive at random while random_records is set
    bit random_records = 1'b1;
    int records_asked = 0;

    always @(posedge clk) begin
        rec_valid <= 1'b0;
        if (!reset && ((random_records && records_sent < 200 && $urandom_range(29) == 0) || records_asked > 0)) begin
            rec_valid <= 1'b1;
            rec_data <= {32'hEEEE_0000, 96'(records_sent)};
            records_sent <= records_sent + 1;
            if (records_asked > 0) begin
                records_asked <= records_asked - 1;
            end
        end
    end

    // Check the output stream
    int out_frame = 0;
    int out_offset = 0;
    int frame_bytes_out [int];
    int frames_truncated = 0;
    int out_beats = 0;
    int frames_out = 0;
    int records_out = 0;
    int last_record = -1;
    bit in_packet = 1'b0;
    bit held_valid = 1'b0;
    logic [145:0] held_beat;

    always @(posedge clk) begin
        if (!reset) begin
            if (held_valid) begin
                check(host_tvalid && {host_tuser, host_tlast, host_tkeep, host_tdata} == held_beat, "beat held until taken");
            end
            held_valid <= host_tvalid & !host_tready;
            held_beat <= {host_tuser, host_tlast, host_tkeep, host_tdata};
            if (host_tvalid & host_tready) begin
                if (host_tuser) begin
                    check(!in_packet && host_tlast && host_tkeep == 16'hFFFF, "record between frames");
                    check(int'(host_tdata[31:0]) > last_record && host_tdata[127:96] == 32'hEEEE_0000, "records in order");
                    last_record = int'(host_tdata[31:0]);
                    records_out++;
                end else if (!host_tlast) begin
                    if (!in_packet) begin
                        // Find the frame by its first bytes, since dropped frames are absent
                        while (out_frame < frame_length.size() && host_tdata[7:0] != frame_byte(out_frame, 0)) begin
                            out_frame++;
                        end
                        out_offset = 0;
                        out_beats = 0;
                    end
                    in_packet = 1'b1;
                    begin
                        bit ok;
                        int count;
                        count = $countones(host_tkeep);
                        ok = host_tkeep == 16'((1 << count) - 1);
                        for (int i = 0; i < count; i++) begin
                            if (host_tdata[8*i +: 8] != frame_byte(out_frame, out_offset + i)) begin
                                ok = 1'b0;
                            end
                        end
                        check(ok, $sformatf("frame %0d data at %0d", out_frame, out_offset));
                        out_offset += count;
                        out_beats++;
                    end
                end else begin
                    int length;
                    bit truncated;
                    length = frame_length[out_frame];
                    truncated = out_offset < length;
                    check(in_packet, "trailer ends a frame");
                    check(host_tdata[63:0] == 64'(out_frame * 1000) && int'(host_tdata[79:64]) == length,
                          $sformatf("frame %0d trailer time and length", out_frame));
                    check(host_tdata[80] == (out_frame % 3 != 0) && host_tdata[82] == (out_frame % 2 == 0) &&
                          int'(host_tdata[85:83]) == out_frame % 8, $sformatf("frame %0d trailer result", out_frame));
                    check(host_tdata[81] == truncated && out_offset <= length && host_tdata[127:86] == '0 &&
                          (inject_fault ? out_beats == 0 : 1'b1), $sformatf("frame %0d truncation, %0d of %0d bytes", out_frame, out_offset, length));
                    frame_bytes_out[out_frame] = out_offset;
                    frames_truncated += int'(truncated);
                    in_packet = 1'b0;
                    out_frame++;
                    frames_out++;
                end
            end
        end
    end

    initial begin
        if ($test$plusargs("inject_fault")) begin
            inject_fault = 1'b1;
        end
        repeat (4) @(posedge clk);
        @(negedge clk);
        reset <= 1'b0;

        // Free flow
        $display("host: frames with the host ready");
        for (int i = 0; i < 30; i++) begin
            send_frame($urandom_range(60, 200), i % 4 == 0);
        end
        send_frame(1518, 1'b0);
        send_frame(400, 1'b1);
        repeat (200) @(posedge clk);
        check(frame_drops == 0 && frames_out == frames_sent && frames_truncated == 0,
              $sformatf("no drops or truncation while ready (%0d of %0d out)", frames_out, frames_sent));

        // Random back-pressure
        $display("host: random back-pressure");
        ready_percent = 50;
        for (int i = 0; i < 40; i++) begin
            send_frame($urandom_range(60, 300), i % 3 == 0);
        end
        ready_percent = 100;
        repeat (400) @(posedge clk);

        // Fill the queues with the host stalled
        // The slice takes the first two beats of frame A. A's other two beats
        // and its trailer leave 13 entries free, so B is admitted and leaves 8.
        // C is admitted with 8 free and keeps 7 data beats before the queue is
        // full, and D finds fewer than 6 free.
        $display("host: queue limits with the host stalled");
        random_records = 1'b0;
        repeat (20) @(posedge clk);
        begin
            int first;
            int drops_before;
            int records_before;
            first = frames_sent;
            drops_before = frame_drops;
            records_before = record_drops;
            ready_percent = 0;
            repeat (4) @(posedge clk);
            send_frame(64, 1'b0);
            send_frame(64, 1'b1);
            send_frame(1518, 1'b0);
            send_frame(64, 1'b0);
            records_asked = 10;
            repeat (40) @(posedge clk);
            check(frame_drops - drops_before == 1, $sformatf("one frame dropped at the limit (%0d)", frame_drops - drops_before));
            check(record_drops - records_before == 2, $sformatf("two of ten records dropped (%0d)", record_drops - records_before));
            ready_percent = 100;
            repeat (200) @(posedge clk);
            check(frame_bytes_out.exists(first) && frame_bytes_out[first] == 64, "frame A whole");
            check(frame_bytes_out.exists(first + 1) && frame_bytes_out[first + 1] == 64, "frame B whole");
            check(frame_bytes_out.exists(first + 2) && frame_bytes_out[first + 2] == 7 * 16,
                  $sformatf("frame C cut to seven beats (%0d bytes)", frame_bytes_out.exists(first + 2) ? frame_bytes_out[first + 2] : -1));
            check(!frame_bytes_out.exists(first + 3), "frame D dropped");
        end

        // Admit a frame with exactly 6 entries free, and drop one with 5
        // After A and B, 8 entries are free. C takes 2 and leaves exactly 6,
        // which admits D. In the second pass C takes 3 and leaves 5, which
        // drops D.
        $display("host: admission at 6 free entries");
        for (int pass = 0; pass < 2; pass++) begin
            int first;
            int drops_before;
            first = frames_sent;
            drops_before = frame_drops;
            ready_percent = 0;
            repeat (4) @(posedge clk);
            send_frame(64, 1'b0);
            send_frame(64, 1'b0);
            send_frame(pass == 0 ? 16 : 32, 1'b0);
            send_frame(pass == 0 ? 64 : 16, 1'b0);
            repeat (20) @(posedge clk);
            ready_percent = 100;
            repeat (200) @(posedge clk);
            if (pass == 0) begin
                check(frame_drops == drops_before && frame_bytes_out.exists(first + 3) && frame_bytes_out[first + 3] == 64,
                      "frame admitted with exactly 6 entries free");
            end else begin
                check(frame_drops - drops_before == 1 && !frame_bytes_out.exists(first + 3), "frame dropped with 5 entries free");
            end
        end

        // Cut a frame whose queue frees again while it is still arriving
        // The beats after the first dropped one must stay dropped, so the host
        // sees a prefix of the frame and no gap inside it.
        $display("host: truncated frame while the host resumes");
        begin
            int first;
            first = frames_sent;
            ready_percent = 0;
            repeat (4) @(posedge clk);
            fork
                send_frame(1518, 1'b0);
                begin
                    repeat (80) @(posedge clk);
                    ready_percent = 100;
                end
            join
            repeat (200) @(posedge clk);
            check(frame_bytes_out.exists(first) && frame_bytes_out[first] < 1518,
                  $sformatf("frame cut while the host resumes (%0d bytes)", frame_bytes_out.exists(first) ? frame_bytes_out[first] : -1));
        end
        random_records = 1'b1;

        // Long stalls drop and count
        $display("host: long stalls");
        ready_percent = 0;
        for (int i = 0; i < 30; i++) begin
            send_frame($urandom_range(64, 160), 1'b0);
        end
        repeat (300) @(posedge clk);
        ready_percent = 100;
        repeat (600) @(posedge clk);
        for (int i = 0; i < 10; i++) begin
            send_frame($urandom_range(64, 160), 1'b1);
        end
        repeat (1500) @(posedge clk);

        $display("host: %0d frames sent, %0d out, %0d dropped, %0d truncated; %0d records sent, %0d out, %0d dropped",
                 frames_sent, frames_out, frame_drops, frames_truncated, records_sent, records_out, record_drops);
        check(frame_drops > 0 && record_drops > 0, "long stalls drop frames and records");
        check(frames_out + frame_drops == frames_sent, "every frame is sent or counted");
        check(records_out + record_drops == records_sent, "every record is sent or counted");
        check(!in_packet, "stream ends between packets");
        $display("host: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
