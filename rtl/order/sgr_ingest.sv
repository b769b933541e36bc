// Order ingest

module sgr_ingest (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Order stream
    input  logic [127:0] ord_tdata,
    input  logic [15:0]  ord_tkeep,
    input  logic         ord_tlast,
    input  logic         ord_tvalid,
    output logic         ord_tready,

    // Configuration
    input  logic [47:0]  time_now,
    input  logic [511:0] session_keys,
    input  logic [63:0]  active_seed,

    // Table
    input  logic         order_hold,
    input  logic         sweep_start,
    input  logic         insert_pop,
    input  logic         insert_wait,
    output logic         insert_valid,
    output logic [63:0]  insert_order_id,
    output logic [47:0]  insert_time,
    output logic [2:0]   insert_session,
    output logic [4:0]   insert_slot,
    output logic [7:0]   insert_bucket,

    // Replay bank writes
    output logic         write_valid,
    output logic [2:0]   write_bank,
    output logic [7:0]   write_addr,
    output logic [127:0] write_data,
    output logic         open_valid,
    output logic [2:0]   open_bank,
    output logic [4:0]   open_slot,

    output logic         ev_untracked
);

    localparam int QUEUE_DEPTH = 4;

    // Port registers
    logic [127:0] port_data;
    logic [15:0]  port_keep;
    logic         port_last;
    logic         port_valid;
    logic         port_ready;
    logic [47:0]  port_time;
    logic         ready_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            port_valid <= 1'b0;
            port_ready <= 1'b0;
        end else begin
            port_valid <= ord_tvalid;
            port_ready <= ready_q;
        end
    end

    always_ff @(posedge clk) begin
        port_data <= ord_tdata;
        port_keep <= ord_tkeep;
        port_last <= ord_tlast;
        port_time <= time_now;
    end

    logic accept;
    assign accept = port_valid & port_ready;

    // Frame position
    logic [3:0] beat_count;
    logic       beat_first;
    logic       beat_second;
    logic       beat_third;
    logic       beat_fourth;
    logic       beat_later;

    assign beat_first = accept & (beat_count == 4'd0);
    assign beat_second = accept & (beat_count == 4'd1);
    assign beat_third = accept & (beat_count == 4'd2);
    assign beat_fourth = accept & (beat_count == 4'd3);
    assign beat_later = beat_count >= 4'd3;

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_count <= '0;
        end else if (accept) begin
            if (port_last) begin
                beat_count <= '0;
            end else if (beat_count != 4'd15) begin
                beat_count <= beat_count + 4'd1;
            end
        end
    end

    // Capture the send time and the header fields
    logic        time_clock;
    logic        header_clock;
    logic [47:0] frame_time;
    logic [15:0] total_length;
    logic [15:0] address_high;

    sgr_icg u_time_gate (
        .clk        (clk),
        .enable     (beat_first),
        .test_enable(scan_en),
        .gclk       (time_clock)
    );

    sgr_icg u_header_gate (
        .clk        (clk),
        .enable     (beat_second),
        .test_enable(scan_en),
        .gclk       (header_clock)
    );

    always_ff @(posedge time_clock) begin
        frame_time <= port_time;
    end

    always_ff @(posedge header_clock) begin
        total_length <= {port_data[7:0], port_data[15:8]};
        address_high <= {port_data[119:112], port_data[127:120]};
    end

    // Match the session key
    logic [63:0] order_key;
    logic [7:0]  key_match;
    logic [2:0]  match_session;
    logic        match_any;

    assign order_key = {address_high, port_data[7:0], port_data[15:8],
                        port_data[39:32], port_data[47:40],
                        port_data[23:16], port_data[31:24]};

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            key_match[i] = (session_keys[64*i +: 64] == order_key) & (session_keys[64*i +: 64] != 64'd0);
        end
    end

    always_comb begin
        match_session = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (key_match[i]) begin
                match_session = 3'(i);
            end
        end
    end

    assign match_any = |key_match;

    // Check the total length against the order range
    logic       length_plausible;
    logic [6:0] length_less_one;

    assign length_plausible = (total_length >= 16'd50) & (total_length <= 16'd114);
    assign length_less_one = 7'(total_length + 16'd13);

    // Resolve the frame at its third beat
    logic       resolve;
    logic       resolve_write;
    logic [4:0] resolve_slot;
    logic       frame_tracked;
    logic [2:0] frame_session;
    logic [4:0] frame_slot;
    logic [6:0] frame_length_less_one;

    assign resolve = beat_third | (accept & port_last & (beat_count < 4'd2));
    assign resolve_write = beat_third & ~port_last & match_any & length_plausible;
    assign resolve_slot = port_data[124:120];

    always_ff @(posedge clk) begin
        if (reset) begin
            frame_tracked <= 1'b0;
        end else if (beat_third) begin
            frame_tracked <= resolve_write;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_third) begin
            frame_session <= match_session;
            frame_slot <= resolve_slot;
            frame_length_less_one <= length_less_one;
        end
    end

    // Take the order ID and its bucket at the fourth beat
    logic [63:0] beat_order_id;
    logic [63:0] hash_input;
    logic [7:0]  hash_bucket;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            beat_order_id[8*i +: 8] = port_data[8*(7-i) +: 8];
        end
    end

    assign hash_input = beat_order_id ^ active_seed;

    always_comb begin
        hash_bucket = hash_input[7:0];
        for (int i = 1; i < 8; i++) begin
            hash_bucket = hash_bucket ^ ((hash_input[8*i +: 8] << i) | (hash_input[8*i +: 8] >> (8 - i)));
        end
    end

    // Check the frame length at the last beat
    logic [3:0] last_byte;
    logic       length_match;
    logic       frame_end;
    logic       frame_good;
    logic       frame_abort;

    always_comb begin
        last_byte = 4'd0;
        for (int i = 0; i < 16; i++) begin
            if (port_keep[i]) begin
                last_byte = 4'(i);
            end
        end
    end

    assign length_match = (beat_count <= 4'd7) & ({beat_count[2:0], last_byte} == frame_length_less_one);
    assign frame_end = accept & port_last;
    assign frame_good = frame_end & beat_later & frame_tracked & length_match;
    assign frame_abort = frame_end & beat_later & frame_tracked & ~length_match;

    // Drop the insert of a frame that spans a sweep, because its bucket may use the old seed
    logic frame_stale;
    logic frame_open_after;

    assign frame_open_after = accept ? ~port_last : (beat_count != 4'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            frame_stale <= 1'b0;
        end else if (sweep_start) begin
            frame_stale <= frame_open_after;
        end else if (beat_first) begin
            frame_stale <= 1'b0;
        end
    end

    logic insert_push;

    assign insert_push = frame_good & ~frame_stale & ~sweep_start;

    always_ff @(posedge clk) begin
        if (reset) begin
            ev_untracked <= 1'b0;
        end else begin
            ev_untracked <= frame_end & ~insert_push;
        end
    end

    // Insert queue
    // The fourth beat writes its insert into the tail entry, and the last beat
    // commits it. ord_tready keeps an entry free while a frame is accepted, so
    // the tail entry is never in use at the fourth beat.
    logic [1:0]   insert_count;
    logic         insert_head;
    logic         insert_tail;
    logic [127:0] insert_new;
    logic [127:0] insert_entry [2];

    assign insert_new = {beat_order_id, frame_time, frame_session, frame_slot, hash_bucket};

    for (genvar i = 0; i < 2; i++) begin : gen_insert_entry
        logic         entry_clock;
        logic [127:0] entry_data;

        sgr_icg u_entry_gate (
            .clk        (clk),
            .enable     (beat_fourth & (insert_tail == 1'(i))),
            .test_enable(scan_en),
            .gclk       (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_data <= insert_new;
        end

        assign insert_entry[i] = entry_data;
    end

    always_ff @(posedge clk) begin
        if (reset || sweep_start) begin
            insert_count <= '0;
            insert_head <= 1'b0;
            insert_tail <= 1'b0;
        end else begin
            insert_count <= insert_count + {1'b0, insert_push} - {1'b0, insert_pop};
            if (insert_push) begin
                insert_tail <= ~insert_tail;
            end
            if (insert_pop) begin
                insert_head <= ~insert_head;
            end
        end
    end

    assign insert_valid = insert_count != 2'd0;
    assign {insert_order_id, insert_time, insert_session, insert_slot, insert_bucket} = insert_entry[insert_head];

    // Replay write queue
    logic [127:0]           queue_data [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] queue_last;
    logic [QUEUE_DEPTH-1:0] queue_resolved;
    logic [QUEUE_DEPTH-1:0] queue_write;
    logic [2:0]             queue_bank [QUEUE_DEPTH];
    logic [4:0]             queue_slot [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] queue_abort;
    logic [1:0]             queue_head;
    logic [1:0]             queue_tail;
    logic [2:0]             queue_count;
    logic                   queue_push;
    logic                   queue_pop;
    logic                   poison_pending;
    logic [2:0]             queue_count_after;

    assign queue_push = accept;
    assign queue_pop = (queue_count != 3'd0) & queue_resolved[queue_head] & ~poison_pending;
    assign queue_count_after = queue_count + {2'b0, queue_push} - {2'b0, queue_pop};

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue_entry
        logic         entry_clock;
        logic [127:0] entry_data;

        sgr_icg u_entry_gate (
            .clk        (clk),
            .enable     (queue_push & (queue_tail == 2'(i))),
            .test_enable(scan_en),
            .gclk       (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_data <= port_data;
        end

        assign queue_data[i] = entry_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
            queue_resolved <= '0;
            queue_write <= '0;
        end else begin
            queue_count <= queue_count_after;

            // Resolve the beats that wait for the third beat
            if (resolve) begin
                for (int i = 0; i < QUEUE_DEPTH; i++) begin
                    if (!queue_resolved[i]) begin
                        queue_resolved[i] <= 1'b1;
                        queue_write[i] <= resolve_write;
                    end
                end
            end

            // Add the port beat
            if (queue_push) begin
                if (beat_later) begin
                    queue_resolved[queue_tail] <= 1'b1;
                    queue_write[queue_tail] <= frame_tracked;
                end else begin
                    queue_resolved[queue_tail] <= resolve;
                    queue_write[queue_tail] <= resolve_write;
                end
                queue_tail <= queue_tail + 2'd1;
            end

            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
        end
    end

    // Give each beat its bank and slot once the frame is resolved
    always_ff @(posedge clk) begin
        if (resolve) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (!queue_resolved[i]) begin
                    queue_bank[i] <= match_session;
                    queue_slot[i] <= resolve_slot;
                end
            end
        end
        if (queue_push) begin
            queue_last[queue_tail] <= port_last;
            queue_abort[queue_tail] <= frame_abort;
            if (beat_later) begin
                queue_bank[queue_tail] <= frame_session;
                queue_slot[queue_tail] <= frame_slot;
            end else begin
                queue_bank[queue_tail] <= match_session;
                queue_slot[queue_tail] <= resolve_slot;
            end
        end
    end

    // Write the head beat to its slot
    logic [3:0]   out_beat;
    logic         head_last;
    logic         head_write;
    logic [2:0]   head_bank;
    logic [4:0]   head_slot;
    logic         head_abort;
    logic [2:0]   poison_bank;
    logic [4:0]   poison_slot;
    logic [127:0] poison_data;

    assign head_last = queue_last[queue_head];
    assign head_write = queue_write[queue_head];
    assign head_bank = queue_bank[queue_head];
    assign head_slot = queue_slot[queue_head];
    assign head_abort = queue_abort[queue_head];

    // A frame of the wrong length leaves its slot with a sequence number of
    // another slot, which no replay request can match.
    assign poison_data = {3'b000, poison_slot ^ 5'd1, 120'd0};

    assign write_valid = poison_pending | (queue_pop & head_write & ~out_beat[3]);
    assign write_bank = poison_pending ? poison_bank : head_bank;
    assign write_addr = poison_pending ? {poison_slot, 3'd2} : {head_slot, out_beat[2:0]};
    assign write_data = poison_pending ? poison_data : queue_data[queue_head];

    // Mark the slot open from the first beat written until the frame ends
    always_ff @(posedge clk) begin
        if (reset) begin
            out_beat <= '0;
            poison_pending <= 1'b0;
            open_valid <= 1'b0;
        end else if (poison_pending) begin
            poison_pending <= 1'b0;
            open_valid <= 1'b0;
        end else if (queue_pop) begin
            if (head_last) begin
                out_beat <= '0;
            end else if (!out_beat[3]) begin
                out_beat <= out_beat + 4'd1;
            end
            poison_pending <= head_write & head_last & head_abort;
            open_valid <= head_write & (~head_last | head_abort);
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            poison_bank <= head_bank;
            poison_slot <= head_slot;
            open_bank <= head_bank;
            open_slot <= head_slot;
        end
    end

    // Accept while both queues have room for the beats already in flight
    logic ready_next;

    assign ready_next = ~order_hold & ~insert_wait
                        & ({1'b0, queue_count_after} + {3'b0, ready_q} <= 4'(QUEUE_DEPTH - 1))
                        & (insert_count + {1'b0, insert_push} - {1'b0, insert_pop} <= 2'd1);

    always_ff @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ready_next;
        end
    end

    assign ord_tready = ready_q;

    // Enable the checks once a reset has been seen
    // From the random start of a two-state or gate-level simulation the
    // state means nothing until the first reset. Synthesis drops these flops
    // with the assertions.
    logic reset_seen = 1'b0;
    logic checks_enabled = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
        checks_enabled <= reset_seen & !reset;
    end

    no_queue_overflow: assert property (@(posedge clk) disable iff (reset || !checks_enabled)
        !(queue_push && queue_count == 3'(QUEUE_DEPTH) && !queue_pop));
    no_insert_overflow: assert property (@(posedge clk) disable iff (reset || !checks_enabled)
        !(insert_push && insert_count == 2'd2 && !insert_pop));
    no_insert_over_head: assert property (@(posedge clk) disable iff (reset || !checks_enabled)
        !(beat_fourth && insert_count == 2'd2));

endmodule
