// Frame alignment

module sgr_frame_align (
    input  logic             core_clk,
    input  logic             core_reset,
    input  logic             scan_en,

    // Beats from the merge
    input  logic             beat_valid,
    input  logic             beat_abort,
    input  logic [1:0][67:0] beat_blocks,
    input  logic [2:0]       beat_block,
    input  logic [12:0]      beat_seq,
    input  logic [63:0]      beat_time,
    output logic             beat_ready,

    // Aligned frame beats
    output logic             out_valid,
    output logic [127:0]     out_data,
    output logic [4:0]       out_count,
    output logic             out_first,
    output logic             out_last,
    output logic             out_bad,
    output logic [15:0]      out_tag,
    output logic [63:0]      out_time,
    output logic [15:0]      out_length
);

    localparam logic [3:0] KIND_DATA = 4'd0;
    localparam logic [3:0] KIND_START0 = 4'd1;
    localparam logic [3:0] KIND_START4 = 4'd2;

    // Input queue of two beats
    typedef struct packed {
        logic             abort_flag;
        logic [1:0][67:0] blocks;
        logic [2:0]       block;
        logic [12:0]      seq;
        logic [63:0]      time_stamp;
    } beat_t;

    beat_t [1:0] queue;
    logic        queue_head;
    logic        queue_tail;
    logic [1:0]  queue_count;
    logic        queue_pop;
    logic        queue_push;
    beat_t       head;

    assign queue_push = beat_valid & beat_ready;
    assign head = queue_head ? queue[1] : queue[0];

    for (genvar i = 0; i < 2; i++) begin : g_queue_entry
        logic  entry_clock;
        beat_t entry_q;

        sgr_icg u_icg (
            .clk        (core_clk),
            .enable     (queue_push & (queue_tail == 1'(i))),
            .test_enable(scan_en),
            .gclk       (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_q <= {beat_abort, beat_blocks, beat_block, beat_seq, beat_time};
        end

        assign queue[i] = entry_q;
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            queue_head <= 1'b0;
            queue_tail <= 1'b0;
            queue_count <= '0;
            beat_ready <= 1'b0;
        end else begin
            if (queue_push) begin
                queue_tail <= !queue_tail;
            end
            if (queue_pop) begin
                queue_head <= !queue_head;
            end
            queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
            beat_ready <= (queue_count + 2'(queue_push) - 2'(queue_pop)) < 2'd2;
        end
    end

    // Split each beat into frame segments
    // A beat holds at most the end of one frame and the start of the next.
    // A start block inside a frame needs a second cycle for the new frame,
    // and a segment waits in its register while the packer flushes.
    logic        flush_pending;
    logic        frame_open;
    logic        frame_pending;
    logic        pending_skip;
    logic [15:0] pending_tag;
    logic        second_part;

    logic        seg_valid;
    logic [127:0] seg_data;
    logic [1:0]  seg_first_chunk;
    logic [4:0]  seg_end_byte;
    logic        seg_start;
    logic        seg_end;
    logic        seg_bad;
    logic [15:0] seg_tag;
    logic [63:0] seg_time;

    logic [3:0]  kind0;
    logic [3:0]  kind1;
    logic        start0;
    logic        start1;
    logic        term0;
    logic        term1;
    logic        data0;
    logic        data1;
    logic        continuing;
    logic [4:0]  skip_bytes;
    logic [4:0]  term_bytes0;
    logic [4:0]  term_bytes1;
    logic [4:0]  new_skip;

    always_comb begin
        kind0 = head.blocks[0][67:64];
        kind1 = head.blocks[1][67:64];
        start0 = (kind0 == KIND_START0) | (kind0 == KIND_START4);
        start1 = (kind1 == KIND_START0) | (kind1 == KIND_START4);
        term0 = kind0[3];
        term1 = kind1[3];
        data0 = kind0 == KIND_DATA;
        data1 = kind1 == KIND_DATA;
        continuing = (frame_open | frame_pending) & !second_part;
        skip_bytes = (frame_pending & pending_skip) ? 5'd4 : 5'd0;
        term_bytes0 = {2'b00, kind0[2:0]};
        term_bytes1 = {2'b00, kind1[2:0]};
        new_skip = (kind0 == KIND_START4) ? 5'd4 : 5'd0;
    end

    logic        next_open;
    logic        next_pending;
    logic        next_skip;
    logic [15:0] next_tag;
    logic        next_second;
    logic        step;
    logic        emit;
    logic [1:0]  emit_first_chunk;
    logic [4:0]  emit_end_byte;
    logic        emit_start;
    logic        emit_end;
    logic        emit_bad;
    logic [15:0] emit_tag;

    always_comb begin
        step = (queue_count != 2'd0) & !(seg_valid & flush_pending);
        next_open = frame_open;
        next_pending = frame_pending;
        next_skip = pending_skip;
        next_tag = pending_tag;
        next_second = 1'b0;
        emit = 1'b0;
        emit_first_chunk = '0;
        emit_end_byte = '0;
        emit_start = 1'b0;
        emit_end = 1'b0;
        emit_bad = 1'b0;
        emit_tag = pending_tag;
        queue_pop = step;
        if (head.abort_flag) begin
            // Close any open frame as bad
            emit = frame_open | frame_pending;
            emit_start = frame_pending;
            emit_end = 1'b1;
            emit_bad = 1'b1;
            next_open = 1'b0;
            next_pending = 1'b0;
        end else if (continuing) begin
            emit = 1'b1;
            emit_start = frame_pending;
            emit_first_chunk = {1'b0, skip_bytes[2]};
            next_open = 1'b1;
            next_pending = 1'b0;
            if (data0) begin
                if (data1) begin
                    emit_end_byte = 5'd16;
                end else if (term1) begin
                    emit_end_byte = 5'd8 + term_bytes1;
                    emit_end = 1'b1;
                    next_open = 1'b0;
                end else begin
                    emit_end_byte = 5'd8;
                    emit_end = 1'b1;
                    emit_bad = 1'b1;
                    next_open = 1'b0;
                end
            end else begin
                emit_end_byte = (term0 & (term_bytes0 > skip_bytes)) ? term_bytes0 : skip_bytes;
                emit_end = 1'b1;
                emit_bad = !term0;
                next_open = 1'b0;
                if (start0) begin
                    next_second = 1'b1;
                    queue_pop = 1'b0;
                end
            end
            if (!start0 & start1) begin
                next_pending = 1'b1;
                next_skip = kind1 == KIND_START4;
                next_tag = {head.seq, head.block | 3'd1};
            end
        end else if (start0) begin
            // Open a frame from the block after the start
            emit = 1'b1;
            emit_start = 1'b1;
            emit_tag = {head.seq, head.block};
            emit_first_chunk = {1'b1, new_skip[2]};
            next_open = 1'b1;
            next_pending = 1'b0;
            if (data1) begin
                emit_end_byte = 5'd16;
            end else begin
                emit_end_byte = (term1 & (term_bytes1 > new_skip)) ? 5'd8 + term_bytes1 : 5'd8 + new_skip;
                emit_end = 1'b1;
                emit_bad = !term1;
                next_open = 1'b0;
                if (start1) begin
                    next_pending = 1'b1;
                    next_skip = kind1 == KIND_START4;
                    next_tag = {head.seq, head.block | 3'd1};
                end
            end
        end else if (start1) begin
            next_pending = 1'b1;
            next_skip = kind1 == KIND_START4;
            next_tag = {head.seq, head.block | 3'd1};
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            frame_open <= 1'b0;
            frame_pending <= 1'b0;
            pending_skip <= 1'b0;
            pending_tag <= '0;
            second_part <= 1'b0;
            seg_valid <= 1'b0;
            seg_first_chunk <= '0;
            seg_end_byte <= '0;
            seg_start <= 1'b0;
            seg_end <= 1'b0;
            seg_bad <= 1'b0;
        end else begin
            if (step) begin
                seg_valid <= emit;
                frame_open <= next_open;
                frame_pending <= next_pending;
                pending_skip <= next_skip;
                pending_tag <= next_tag;
                second_part <= next_second;
                seg_first_chunk <= emit_first_chunk;
                seg_end_byte <= emit_end_byte;
                seg_start <= emit_start;
                seg_end <= emit_end;
                seg_bad <= emit_bad;
            end else if (!flush_pending) begin
                seg_valid <= 1'b0;
            end
        end
    end

    // Hold the segment data, tag and time
    logic seg_clock;

    sgr_icg u_seg_icg (
        .clk        (core_clk),
        .enable     (step),
        .test_enable(scan_en),
        .gclk       (seg_clock)
    );

    always_ff @(posedge seg_clock) begin
        seg_data <= {head.blocks[1][63:0], head.blocks[0][63:0]};
        seg_tag <= emit_tag;
        seg_time <= head.time_stamp;
    end

    // Pack segments into beats that start at frame byte 0
    logic [1:0]   held_chunks;
    logic [127:0] held_data;
    logic [4:0]   flush_count;
    logic         frame_first;
    logic         frame_bad;
    logic [15:0]  frame_tag;
    logic [63:0]  frame_time;
    logic [15:0]  frame_length;

    logic [7:0][31:0] window;
    logic [1:0]   shift_chunks;
    logic [127:0] packed_data;
    logic [5:0]   seg_bytes;
    logic [5:0]   total_bytes;
    logic [16:0]  length_sum;
    logic [15:0]  length_next;

    always_comb begin
        window = {seg_data, held_data};
        shift_chunks = seg_start ? 2'd0 : held_chunks;
        if (flush_pending) begin
            shift_chunks = held_chunks;
        end
        for (int j = 0; j < 4; j++) begin
            packed_data[32*j +: 32] = window[3'd4 - 3'(shift_chunks) + 3'(j)];
        end
        seg_bytes = 6'(seg_end_byte) - 6'({seg_first_chunk, 2'b00});
        total_bytes = seg_start ? seg_bytes : 6'({held_chunks, 2'b00}) + 6'(seg_end_byte);
        length_sum = (seg_start ? 17'd0 : 17'(frame_length)) + 17'(seg_bytes);
        length_next = length_sum[16] ? 16'hFFFF : length_sum[15:0];
    end

    logic         emit_now;
    logic [4:0]   emit_count;
    logic         emit_last;
    logic         flush_next;
    logic [4:0]   flush_next_count;

    always_comb begin
        emit_now = 1'b0;
        emit_count = '0;
        emit_last = 1'b0;
        flush_next = 1'b0;
        flush_next_count = '0;
        if (flush_pending) begin
            emit_now = 1'b1;
            emit_count = flush_count;
            emit_last = 1'b1;
        end else if (seg_valid) begin
            if (seg_start & (seg_first_chunk != 2'd0)) begin
                // Hold a part beat until more bytes or the end arrive
                flush_next = seg_end;
                flush_next_count = seg_bytes[4:0];
            end else if (total_bytes >= 6'd16) begin
                emit_now = 1'b1;
                emit_count = 5'd16;
                emit_last = seg_end & (total_bytes == 6'd16);
                flush_next = seg_end & (total_bytes != 6'd16);
                flush_next_count = 5'(total_bytes - 6'd16);
            end else begin
                emit_now = 1'b1;
                emit_count = total_bytes[4:0];
                emit_last = 1'b1;
            end
        end
    end

    logic take_segment;
    logic held_clock;
    logic frame_clock;

    assign take_segment = !flush_pending & seg_valid;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            held_chunks <= '0;
            flush_pending <= 1'b0;
            flush_count <= '0;
            frame_first <= 1'b0;
            frame_bad <= 1'b0;
        end else begin
            flush_pending <= flush_next;
            flush_count <= flush_next_count;
            if (take_segment) begin
                if (seg_start) begin
                    held_chunks <= 2'd0 - seg_first_chunk;
                    frame_bad <= seg_bad;
                    frame_first <= !emit_now;
                end else begin
                    frame_bad <= frame_bad | seg_bad;
                    frame_first <= frame_first & !emit_now;
                end
            end
        end
    end

    // Hold the segment for packing, and the frame's tag and time
    sgr_icg u_held_icg (
        .clk        (core_clk),
        .enable     (take_segment),
        .test_enable(scan_en),
        .gclk       (held_clock)
    );

    sgr_icg u_frame_icg (
        .clk        (core_clk),
        .enable     (take_segment & seg_start),
        .test_enable(scan_en),
        .gclk       (frame_clock)
    );

    always_ff @(posedge held_clock) begin
        held_data <= seg_data;
        frame_length <= length_next;
    end

    always_ff @(posedge frame_clock) begin
        frame_tag <= seg_tag;
        frame_time <= seg_time;
    end

    // Register the output beat
    logic [127:0] keep_mask;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            keep_mask[8*i +: 8] = {8{5'(i) < emit_count}};
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            out_valid <= 1'b0;
            out_count <= '0;
            out_first <= 1'b0;
            out_last <= 1'b0;
            out_bad <= 1'b0;
        end else begin
            out_valid <= emit_now;
            if (emit_now) begin
                out_count <= emit_count;
                out_last <= emit_last;
                if (flush_pending) begin
                    out_first <= frame_first;
                    out_bad <= frame_bad;
                end else if (seg_start) begin
                    out_first <= 1'b1;
                    out_bad <= seg_bad;
                end else begin
                    out_first <= frame_first;
                    out_bad <= frame_bad | seg_bad;
                end
            end
        end
    end

    logic out_clock;

    sgr_icg u_out_icg (
        .clk        (core_clk),
        .enable     (emit_now),
        .test_enable(scan_en),
        .gclk       (out_clock)
    );

    always_ff @(posedge out_clock) begin
        out_data <= packed_data & keep_mask;
        if (flush_pending | !seg_start) begin
            out_tag <= frame_tag;
            out_time <= frame_time;
        end else begin
            out_tag <= seg_tag;
            out_time <= seg_time;
        end
        if (flush_pending) begin
            out_length <= frame_length;
        end else begin
            out_length <= length_next;
        end
    end

endmodule
