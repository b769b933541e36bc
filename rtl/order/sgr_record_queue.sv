// Records awaiting their verdicts

module sgr_record_queue (
    input  logic         clk,
    input  logic         reset,

    // Message order
    input  logic         msg_valid,
    input  logic         msg_close,
    input  logic [1:0]   msg_kind,
    input  logic [2:0]   msg_session,
    input  logic [63:0]  msg_order_id,
    input  logic [47:0]  msg_arrival,
    output logic [1:0]   alloc_tag,
    input  logic [1:0]   result_tag,
    output logic [23:0]  result_arrival_low,
    input  logic         msg_verdict_valid,
    input  logic         msg_verdict_take,

    // Close results
    input  logic         fill_valid,
    input  logic [1:0]   fill_tag,
    input  logic [5:0]   fill_count,
    input  logic [23:0]  fill_latency_low,
    input  logic         fill_borrow,
    input  logic         fill_hold,
    input  logic [7:0]   fill_bucket,
    input  logic [1:0]   fill_way,
    input  logic [47:0]  fill_time,
    input  logic [4:0]   fill_slot,

    // Held ways and the restore register
    input  logic         sweep_start,
    input  logic         sweep_active,
    output logic [4:0]   held_valid,
    output logic [39:0]  held_bucket,
    output logic [9:0]   held_way,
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

    logic [DEPTH-1:0] entry_done;
    logic [DEPTH-1:0] entry_close;
    logic [DEPTH-1:0] entry_known;
    logic [DEPTH-1:0] entry_take;
    logic [DEPTH-1:0] entry_hold;
    logic [DEPTH-1:0] entry_hit;
    logic [7:0]       entry_bucket  [DEPTH];
    logic [1:0]       entry_way     [DEPTH];
    logic [47:0]      entry_time    [DEPTH];
    logic [4:0]       entry_slot    [DEPTH];
    logic [63:0]      entry_key     [DEPTH];
    logic [2:0]       entry_session [DEPTH];
    logic [1:0]       entry_kind    [DEPTH];
    logic [47:0]      entry_latency [DEPTH];
    logic [5:0]       entry_count   [DEPTH];
    logic [1:0]       alloc_pointer;
    logic [1:0]       verdict_pointer;
    logic [1:0]       release_pointer;
    logic [2:0]       count;

    assign alloc_tag = alloc_pointer;

    // Subtract the send time in two halves, the low half on the way to the
    // fill and the high half at the fill, because a 48-bit borrow chain after
    // the entry select does not fit in one cycle. An entry holds the arrival
    // time until its close result replaces it with the latency.
    logic [23:0] latency_high;

    assign result_arrival_low = entry_latency[result_tag][23:0];
    assign latency_high = entry_latency[fill_tag][47:24] - fill_time[47:24] - {23'd0, fill_borrow};

    // Decide on the head entry
    logic head_ready;
    logic head_restore;
    logic release_entry;

    assign head_ready = (count != 3'd0) & entry_known[release_pointer] & entry_done[release_pointer];
    assign head_restore = ~entry_take[release_pointer] & entry_hold[release_pointer];
    assign release_entry = head_ready & ~(head_restore & restore_valid & ~restore_grant);

    always_ff @(posedge clk) begin
        if (reset) begin
            alloc_pointer <= '0;
            verdict_pointer <= '0;
            release_pointer <= '0;
            count <= '0;
            for (int i = 0; i < DEPTH; i++) begin
                entry_done[i] <= 1'b0;
                entry_close[i] <= 1'b0;
                entry_known[i] <= 1'b0;
                entry_take[i] <= 1'b0;
                entry_hold[i] <= 1'b0;
                entry_hit[i] <= 1'b0;
                entry_bucket[i] <= '0;
                entry_way[i] <= '0;
                entry_time[i] <= '0;
                entry_slot[i] <= '0;
                entry_key[i] <= '0;
                entry_session[i] <= '0;
                entry_kind[i] <= '0;
                entry_latency[i] <= '0;
                entry_count[i] <= '0;
            end
        end else begin
            count <= count + {2'b0, msg_valid} - {2'b0, release_entry};

            // Allocate in message order
            if (msg_valid) begin
                entry_done[alloc_pointer] <= ~msg_close;
                entry_close[alloc_pointer] <= msg_close;
                entry_known[alloc_pointer] <= 1'b0;
                entry_hold[alloc_pointer] <= 1'b0;
                entry_key[alloc_pointer] <= msg_order_id;
                entry_session[alloc_pointer] <= msg_session;
                entry_kind[alloc_pointer] <= msg_kind;
                entry_latency[alloc_pointer] <= msg_arrival;
                alloc_pointer <= alloc_pointer + 2'd1;
            end

            // Note the verdict
            if (msg_verdict_valid) begin
                entry_known[verdict_pointer] <= 1'b1;
                entry_take[verdict_pointer] <= msg_verdict_take;
                verdict_pointer <= verdict_pointer + 2'd1;
            end

            // Drop every hold at a sweep
            if (sweep_start) begin
                for (int i = 0; i < DEPTH; i++) begin
                    entry_hold[i] <= 1'b0;
                end
            end

            // Store the close result
            if (fill_valid) begin
                entry_done[fill_tag] <= 1'b1;
                entry_hit[fill_tag] <= fill_hold;
                entry_hold[fill_tag] <= fill_hold & ~sweep_start & ~sweep_active;
                entry_bucket[fill_tag] <= fill_bucket;
                entry_way[fill_tag] <= fill_way;
                entry_time[fill_tag] <= fill_time;
                entry_slot[fill_tag] <= fill_slot;
                entry_count[fill_tag] <= fill_count;
                entry_latency[fill_tag] <= fill_hold ? {latency_high, fill_latency_low} : 48'd0;
            end

            if (release_entry) begin
                entry_hold[release_pointer] <= 1'b0;
                release_pointer <= release_pointer + 2'd1;
            end
        end
    end

    // Move a withdrawn close to the restore register
    logic [63:0] head_key;
    logic [2:0]  head_session;
    logic [47:0] head_time;
    logic        head_miss;

    assign head_key = entry_key[release_pointer];
    assign head_session = entry_session[release_pointer];
    assign head_time = entry_time[release_pointer];
    assign head_miss = ~entry_hit[release_pointer];

    always_ff @(posedge clk) begin
        if (reset) begin
            restore_valid <= 1'b0;
            restore_bucket <= '0;
            restore_way <= '0;
            restore_entry <= '0;
        end else if (sweep_start) begin
            restore_valid <= 1'b0;
        end else if (release_entry & head_restore) begin
            restore_valid <= 1'b1;
            restore_bucket <= entry_bucket[release_pointer];
            restore_way <= entry_way[release_pointer];
            restore_entry <= {7'd0, entry_slot[release_pointer], head_session, head_time, head_key};
        end else if (restore_grant) begin
            restore_valid <= 1'b0;
        end
    end

    // List the held ways
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            held_valid[i] = entry_hold[i];
            held_bucket[8*i +: 8] = entry_bucket[i];
            held_way[2*i +: 2] = entry_way[i];
        end
        held_valid[DEPTH] = restore_valid;
        held_bucket[8*DEPTH +: 8] = restore_bucket;
        held_way[2*DEPTH +: 2] = restore_way;
    end

    // Release taken records in order
    logic release_record;

    assign release_record = release_entry & entry_take[release_pointer] & entry_close[release_pointer];


    always_ff @(posedge clk) begin
        if (reset) begin
            rec_valid <= 1'b0;
            rec_data <= '0;
            ev_miss <= 1'b0;
        end else begin
            rec_valid <= release_record;
            rec_data <= {4'd0, entry_count[release_pointer], head_miss, entry_kind[release_pointer],
                         head_session, entry_latency[release_pointer], head_key};
            ev_miss <= release_record & head_miss;
        end
    end

    no_record_overflow: assert property (@(posedge clk) disable iff (reset)
        !(msg_valid && count == 3'(DEPTH) && !release_entry));
    no_early_verdict: assert property (@(posedge clk) disable iff (reset)
        !(msg_verdict_valid && count == 3'd0));
    no_fill_without_entry: assert property (@(posedge clk) disable iff (reset)
        !(fill_valid && entry_done[fill_tag]));

endmodule
