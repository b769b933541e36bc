// Records awaiting their verdicts

module sgr_record_queue (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Message order
    input  logic         msg_valid,
    input  logic         msg_close,
    input  logic [1:0]   msg_kind,
    input  logic [2:0]   msg_session,
    input  logic [63:0]  msg_order_id,
    input  logic [23:0]  msg_arrival_high,
    output logic [1:0]   alloc_tag,
    input  logic         msg_verdict_valid,
    input  logic         msg_verdict_take,

    // Close results
    input  logic         fill_valid,
    input  logic [1:0]   fill_tag,
    input  logic [1:0]   fill_delay,
    input  logic         fill_hit,
    input  logic         fill_link,
    input  logic [1:0]   fill_link_tag,
    input  logic [7:0]   fill_bucket,
    input  logic [1:0]   fill_way,
    input  logic [47:0]  fill_time,
    input  logic [4:0]   fill_slot,
    input  logic [23:0]  fill_latency_low,
    input  logic         fill_borrow,
    input  logic         release_stall,

    // Held ways, the entries that claim them, and the restore of the head entry
    input  logic         sweep_start,
    input  logic         sweep_active,
    output logic [3:0]   held_valid,
    output logic [3:0]   claim_valid,
    output logic [31:0]  held_bucket,
    output logic [7:0]   held_way,
    output logic         restore_valid,
    output logic [7:0]   restore_bucket,
    output logic [1:0]   restore_way,
    output logic [126:0] restore_entry,
    input  logic         restore_grant,

    // Released records
    output logic         rec_valid,
    output logic [127:0] rec_data,
    output logic         ev_miss
);

    localparam int DEPTH = 4;

    // Entry state
    logic [DEPTH-1:0] entry_done;
    logic [DEPTH-1:0] entry_close;
    logic [DEPTH-1:0] entry_known;
    logic [DEPTH-1:0] entry_take;
    logic [DEPTH-1:0] entry_hit;
    logic [DEPTH-1:0] entry_hold;
    logic [DEPTH-1:0] entry_claim;
    logic [DEPTH-1:0] entry_heir;
    logic [1:0]       entry_heir_tag [DEPTH];
    logic [1:0]       alloc_pointer;
    logic [1:0]       verdict_pointer;
    logic [1:0]       release_pointer;
    logic [2:0]       count;

    // Entry data
    logic [63:0]      entry_key     [DEPTH];
    logic [2:0]       entry_session [DEPTH];
    logic [1:0]       entry_kind    [DEPTH];
    logic [23:0]      entry_arrival [DEPTH];
    logic [7:0]       entry_bucket  [DEPTH];
    logic [1:0]       entry_way     [DEPTH];
    logic [47:0]      entry_time    [DEPTH];
    logic [4:0]       entry_slot    [DEPTH];
    logic [1:0]       entry_delay   [DEPTH];
    logic [23:0]      entry_latency [DEPTH];
    logic             entry_borrow  [DEPTH];

    assign alloc_tag = alloc_pointer;

    // Keep each entry's message and close data behind their own clock gates
    for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
        logic        message_clock;
        logic        fill_clock;
        logic [63:0] key;
        logic [2:0]  session;
        logic [1:0]  kind;
        logic [23:0] arrival;
        logic [7:0]  bucket;
        logic [1:0]  way;
        logic [47:0] time_sent;
        logic [4:0]  slot;
        logic [1:0]  delay;
        logic [23:0] latency_low;
        logic        borrow;

        sgr_icg u_message_gate (
            .clk        (clk),
            .enable     (msg_valid & msg_close & (alloc_pointer == 2'(i))),
            .test_enable(scan_en),
            .gclk       (message_clock)
        );

        sgr_icg u_fill_gate (
            .clk        (clk),
            .enable     (fill_valid & (fill_tag == 2'(i))),
            .test_enable(scan_en),
            .gclk       (fill_clock)
        );

        always_ff @(posedge message_clock) begin
            key <= msg_order_id;
            session <= msg_session;
            kind <= msg_kind;
            arrival <= msg_arrival_high;
        end

        always_ff @(posedge fill_clock) begin
            bucket <= fill_bucket;
            way <= fill_way;
            time_sent <= fill_time;
            slot <= fill_slot;
            delay <= fill_delay;
            latency_low <= fill_latency_low;
            borrow <= fill_borrow;
        end

        assign entry_key[i] = key;
        assign entry_session[i] = session;
        assign entry_kind[i] = kind;
        assign entry_arrival[i] = arrival;
        assign entry_bucket[i] = bucket;
        assign entry_way[i] = way;
        assign entry_time[i] = time_sent;
        assign entry_slot[i] = slot;
        assign entry_delay[i] = delay;
        assign entry_latency[i] = latency_low;
        assign entry_borrow[i] = borrow;
    end

    // Decide on the head entry
    // A head whose held entry has passed to a later close is released without
    // a restore. Releases wait while a close is between compare and fill, so
    // that the close sees the same held entries at its fill as at its compare.
    logic head_ready;
    logic head_restore;
    logic head_pass;
    logic release_entry;
    logic sweeping;

    assign sweeping = sweep_start | sweep_active;
    assign head_ready = (count != 3'd0) & entry_known[release_pointer] & entry_done[release_pointer] & ~release_stall;
    assign head_restore = ~entry_take[release_pointer] & entry_hold[release_pointer] & ~entry_heir[release_pointer];
    assign head_pass = entry_hit[release_pointer] & ~entry_take[release_pointer];
    assign release_entry = head_ready & (~head_restore | restore_grant);
    assign restore_valid = head_ready & head_restore;

    always_ff @(posedge clk) begin
        if (reset) begin
            alloc_pointer <= '0;
            verdict_pointer <= '0;
            release_pointer <= '0;
            count <= '0;
            entry_done <= '0;
            entry_close <= '0;
            entry_known <= '0;
            entry_take <= '0;
            entry_hit <= '0;
            entry_hold <= '0;
            entry_claim <= '0;
            entry_heir <= '0;
        end else begin
            count <= count + {2'b0, msg_valid} - {2'b0, release_entry};

            // Note the verdict
            if (msg_verdict_valid) begin
                entry_known[verdict_pointer] <= 1'b1;
                entry_take[verdict_pointer] <= msg_verdict_take;
                verdict_pointer <= verdict_pointer + 2'd1;
            end

            // Drop every hold at a sweep
            if (sweep_start) begin
                entry_hold <= '0;
                entry_claim <= '0;
            end

            // Store the close result, and mark a held entry that it now waits on
            if (fill_valid) begin
                entry_done[fill_tag] <= 1'b1;
                entry_hit[fill_tag] <= fill_hit;
                entry_hold[fill_tag] <= fill_hit & ~sweeping;
                entry_claim[fill_tag] <= (fill_hit | fill_link) & ~sweeping;
            end
            if (fill_valid & fill_link) begin
                entry_heir[fill_link_tag] <= 1'b1;
                entry_claim[fill_link_tag] <= 1'b0;
            end

            // Release the head, and settle the close that waits on it
            if (release_entry) begin
                entry_hold[release_pointer] <= 1'b0;
                entry_claim[release_pointer] <= 1'b0;
                entry_heir[release_pointer] <= 1'b0;
                release_pointer <= release_pointer + 2'd1;
            end
            if (release_entry & entry_heir[release_pointer]) begin
                entry_hit[entry_heir_tag[release_pointer]] <= head_pass;
                entry_hold[entry_heir_tag[release_pointer]] <= head_pass & entry_hold[release_pointer] & ~sweep_start;
                entry_claim[entry_heir_tag[release_pointer]] <= head_pass & entry_claim[entry_heir_tag[release_pointer]]
                                                                & ~sweep_start;
            end

            // Allocate in message order
            if (msg_valid) begin
                entry_done[alloc_pointer] <= ~msg_close;
                entry_close[alloc_pointer] <= msg_close;
                entry_known[alloc_pointer] <= 1'b0;
                entry_hit[alloc_pointer] <= 1'b0;
                entry_hold[alloc_pointer] <= 1'b0;
                entry_claim[alloc_pointer] <= 1'b0;
                entry_heir[alloc_pointer] <= 1'b0;
                alloc_pointer <= alloc_pointer + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fill_valid & fill_link) begin
            entry_heir_tag[fill_link_tag] <= fill_tag;
        end
    end

    // List the held ways, and the one entry of each chain that a later close can wait on
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            held_bucket[8*i +: 8] = entry_bucket[i];
            held_way[2*i +: 2] = entry_way[i];
        end
    end

    assign held_valid = entry_hold;
    assign claim_valid = entry_claim;

    // Restore the head entry from its own fields
    logic [63:0] head_key;
    logic [2:0]  head_session;
    logic [47:0] head_time;

    assign head_key = entry_key[release_pointer];
    assign head_session = entry_session[release_pointer];
    assign head_time = entry_time[release_pointer];
    assign restore_bucket = entry_bucket[release_pointer];
    assign restore_way = entry_way[release_pointer];
    assign restore_entry = {7'd0, entry_slot[release_pointer], head_session, head_time, head_key};

    // Release taken records in order, with the high half of the latency worked out on the way out
    logic         release_record;
    logic         head_hit;
    logic [23:0]  latency_high;
    logic [47:0]  head_latency;
    logic         record_clock;
    logic [127:0] record_data;

    assign release_record = release_entry & entry_take[release_pointer] & entry_close[release_pointer];
    assign head_hit = entry_hit[release_pointer];
    assign latency_high = entry_arrival[release_pointer] - head_time[47:24] - 24'(entry_borrow[release_pointer]);
    assign head_latency = {48{head_hit}} & {latency_high, entry_latency[release_pointer]};

    sgr_icg u_record_gate (
        .clk        (clk),
        .enable     (release_record),
        .test_enable(scan_en),
        .gclk       (record_clock)
    );

    // Count five edges from the pop to the fill, and the cycles that the close waited for the port
    logic [5:0] close_count;

    assign close_count = 6'd5 + 6'(entry_delay[release_pointer]);

    always_ff @(posedge record_clock) begin
        record_data <= {4'd0, close_count, ~head_hit, entry_kind[release_pointer], head_session,
                        head_latency, head_key};
    end

    assign rec_data = record_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            rec_valid <= 1'b0;
            ev_miss <= 1'b0;
        end else begin
            rec_valid <= release_record;
            ev_miss <= release_record & ~head_hit;
        end
    end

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

    no_record_overflow: assert property (@(posedge clk) disable iff (reset || !checks_enabled)
        !(msg_valid && count == 3'(DEPTH) && !release_entry));
    no_early_verdict: assert property (@(posedge clk) disable iff (reset || !checks_enabled)
        !(msg_verdict_valid && count == 3'd0));
    no_fill_without_entry: assert property (@(posedge clk) disable iff (reset || !checks_enabled)
        !(fill_valid && entry_done[fill_tag]));
    no_release_before_fill: assert property (@(posedge clk) disable iff (reset || !checks_enabled)
        !(release_entry && fill_valid));

endmodule
