// In-flight table

module sgr_inflight (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Messages
    input  logic         msg_valid,
    input  logic         msg_close,
    input  logic [1:0]   msg_kind,
    input  logic [2:0]   msg_session,
    input  logic [63:0]  msg_order_id,
    input  logic [7:0]   msg_bucket,
    input  logic [47:0]  msg_arrival,
    input  logic         msg_verdict_valid,
    input  logic         msg_verdict_take,

    // Inserts
    input  logic         insert_valid,
    input  logic [63:0]  insert_order_id,
    input  logic [47:0]  insert_time,
    input  logic [2:0]   insert_session,
    input  logic [4:0]   insert_slot,
    input  logic [7:0]   insert_bucket,
    output logic         insert_pop,
    output logic         insert_wait,

    // Sweep
    input  logic         sweep_request,
    input  logic         orders_stopped,
    output logic         sweep_start,
    output logic         sweep_busy,
    output logic         order_hold,

    // Records
    output logic         rec_valid,
    output logic [127:0] rec_data,

    output logic         ev_insert_refused,
    output logic         ev_miss,
    output logic         ev_restore
);

    // Pipeline registers
    logic         lookup_valid;
    logic         lookup_started;
    logic         lookup_dry;
    logic         lookup_close;
    logic [7:0]   lookup_bucket;
    logic [63:0]  lookup_key;
    logic [23:0]  lookup_arrival;
    logic [2:0]   lookup_session;
    logic [1:0]   lookup_tag;
    logic [1:0]   lookup_delay;

    logic         result_valid;
    logic         result_close;
    logic         result_write;
    logic         result_link;
    logic [1:0]   result_link_tag;
    logic [3:0]   result_way;
    logic [7:0]   result_bucket;
    logic [1:0]   result_tag;
    logic [1:0]   result_delay;
    logic [47:0]  result_time;
    logic [4:0]   result_slot;
    logic [23:0]  result_arrival;
    logic [1:0]   result_held_way;
    logic [47:0]  result_held_time;
    logic [4:0]   result_held_slot;

    logic         sweep_pending;
    logic         sweep_active;
    logic [7:0]   sweep_addr;
    logic         running;
    logic         insert_waiting;

    // Record queue
    logic         compare;
    logic         release_stall;
    logic [1:0]   alloc_tag;
    logic [1:0]   result_way_index;
    logic [1:0]   fill_way;
    logic [47:0]  fill_time;
    logic [4:0]   fill_slot;
    logic [24:0]  latency_low;
    logic [3:0]   held_valid;
    logic [3:0]   claim_valid;
    logic [31:0]  held_bucket;
    logic [7:0]   held_way;
    logic         restore_valid;
    logic [7:0]   restore_bucket;
    logic [1:0]   restore_way;
    logic [126:0] restore_entry;
    logic         restore_grant;

    assign release_stall = (compare & lookup_close) | (result_valid & result_close);

    // Fill from the valid way that hit, or from the held way that the close waits on
    assign result_way_index = {result_way[3] | result_way[2], result_way[3] | result_way[1]};
    assign fill_way = result_write ? result_way_index : result_held_way;
    assign fill_time = result_write ? result_time : result_held_time;
    assign fill_slot = result_write ? result_slot : result_held_slot;

    // Subtract the low half of the send time at the fill, and the high half at release
    assign latency_low = {1'b0, result_arrival} - {1'b0, fill_time[23:0]};

    sgr_record_queue u_record_queue (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .msg_valid        (msg_valid),
        .msg_close        (msg_close),
        .msg_kind         (msg_kind),
        .msg_session      (msg_session),
        .msg_order_id     (msg_order_id),
        .msg_arrival_high (msg_arrival[47:24]),
        .alloc_tag        (alloc_tag),
        .msg_verdict_valid(msg_verdict_valid),
        .msg_verdict_take (msg_verdict_take),
        .fill_valid       (result_valid & result_close),
        .fill_tag         (result_tag),
        .fill_delay       (result_delay),
        .fill_hit         (result_write),
        .fill_link        (result_link),
        .fill_link_tag    (result_link_tag),
        .fill_bucket      (result_bucket),
        .fill_way         (fill_way),
        .fill_time        (fill_time),
        .fill_slot        (fill_slot),
        .fill_latency_low (latency_low[23:0]),
        .fill_borrow      (latency_low[24]),
        .release_stall    (release_stall),
        .sweep_start      (sweep_start),
        .sweep_active     (sweep_active),
        .held_valid       (held_valid),
        .claim_valid      (claim_valid),
        .held_bucket      (held_bucket),
        .held_way         (held_way),
        .restore_valid    (restore_valid),
        .restore_bucket   (restore_bucket),
        .restore_way      (restore_way),
        .restore_entry    (restore_entry),
        .restore_grant    (restore_grant),
        .rec_valid        (rec_valid),
        .rec_data         (rec_data),
        .ev_miss          (ev_miss)
    );

    // Give the port to the sweep, the write of the lookup two edges back, a
    // close, a restore and an insert, in that order. A waiting insert reads its
    // bucket again whenever the port is otherwise idle, so it needs no wake-up
    // from the verdicts.
    logic close_new;
    logic close_waiting;
    logic close_wanted;
    logic result_writes;
    logic insert_busy;
    logic sweep_write;
    logic close_read;
    logic restore_write;
    logic insert_read;

    assign close_new = msg_valid & msg_close;
    assign close_waiting = lookup_valid & ~lookup_started;
    assign close_wanted = close_new | close_waiting;
    assign result_writes = result_valid & result_write;
    assign insert_busy = (lookup_valid & ~lookup_close) | (result_valid & ~result_close);

    assign sweep_start = sweep_pending & ~sweep_active & running & orders_stopped & ~lookup_valid & ~result_writes;
    assign sweep_write = sweep_active | sweep_start;
    assign close_read = ~sweep_write & ~result_writes & close_wanted;
    assign restore_write = ~sweep_write & ~result_writes & ~close_wanted & restore_valid;
    assign insert_read = ~sweep_write & ~result_writes & ~close_wanted & ~restore_valid
                         & insert_valid & ~insert_busy & ~sweep_pending;
    assign restore_grant = restore_write;

    // SRAM command
    logic [3:0]   way_enable;
    logic [3:0]   way_write;
    logic [7:0]   table_addr;
    logic [127:0] table_wdata;
    logic [126:0] insert_entry;
    logic [126:0] close_entry;
    logic [7:0]   close_bucket;

    assign insert_entry = {7'd0, insert_slot, insert_session, insert_time, insert_order_id};
    assign close_entry = {7'd0, result_slot, lookup_session, result_time, lookup_key};
    assign close_bucket = close_waiting ? lookup_bucket : msg_bucket;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_write[w] = sweep_write | (result_writes & result_way[w]) | (restore_write & (restore_way == 2'(w)));
            way_enable[w] = way_write[w] | close_read | insert_read;
        end
    end

    assign table_addr = ({8{sweep_write}} & sweep_addr)
                      | ({8{result_writes}} & result_bucket)
                      | ({8{close_read}} & close_bucket)
                      | ({8{restore_write}} & restore_bucket)
                      | ({8{insert_read}} & insert_bucket);

    // Clear a closed way with its own order's fields, so that a later close of
    // the same order still matches them while the way is held. The lookup
    // registers still hold the close here, because the next close cannot
    // arrive during a close's compare.
    always_comb begin
        if (!result_writes) begin
            table_wdata[126:0] = restore_entry;
        end else if (result_close) begin
            table_wdata[126:0] = close_entry;
        end else begin
            table_wdata[126:0] = insert_entry;
        end
    end

    assign table_wdata[127] = (result_writes & ~result_close) | restore_write;

    logic [127:0] way_rdata [4];

    for (genvar w = 0; w < 4; w++) begin : gen_way
        sgr_sram u_way (
            .clk  (clk),
            .ce   (way_enable[w]),
            .we   (way_write[w]),
            .addr (table_addr),
            .wdata(table_wdata),
            .rdata(way_rdata[w])
        );
    end

    // Load the lookup stage, which also holds a close that waits for the port
    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_valid <= 1'b0;
            lookup_started <= 1'b0;
            lookup_dry <= 1'b0;
            lookup_close <= 1'b0;
            lookup_delay <= '0;
        end else if (close_new) begin
            lookup_valid <= 1'b1;
            lookup_started <= close_read | sweep_write;
            lookup_dry <= sweep_write;
            lookup_close <= 1'b1;
            lookup_delay <= {1'b0, ~(close_read | sweep_write)};
        end else if (close_waiting) begin
            lookup_started <= close_read | sweep_write;
            lookup_dry <= sweep_write;
            lookup_delay <= lookup_delay + {1'b0, ~(close_read | sweep_write)};
        end else if (insert_read) begin
            lookup_valid <= 1'b1;
            lookup_started <= 1'b1;
            lookup_dry <= 1'b0;
            lookup_close <= 1'b0;
        end else begin
            lookup_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (close_new) begin
            lookup_bucket <= msg_bucket;
        end else if (insert_read) begin
            lookup_bucket <= insert_bucket;
        end
    end

    // Keep the key of the close behind its own clock gate
    logic close_clock;

    sgr_icg u_close_gate (
        .clk        (clk),
        .enable     (close_new),
        .test_enable(scan_en),
        .gclk       (close_clock)
    );

    always_ff @(posedge close_clock) begin
        lookup_key <= msg_order_id;
        lookup_arrival <= msg_arrival[23:0];
        lookup_session <= msg_session;
        lookup_tag <= alloc_tag;
    end

    // Find the ways of the lookup bucket that are held for a verdict, and the entry that claims each
    logic [3:0] held_mask;
    logic [3:0] claim_mask;
    logic [1:0] claim_tag [4];

    always_comb begin
        held_mask = 4'd0;
        claim_mask = 4'd0;
        for (int w = 0; w < 4; w++) begin
            claim_tag[w] = 2'd0;
        end
        for (int i = 0; i < 4; i++) begin
            if (held_valid[i] && held_bucket[8*i +: 8] == lookup_bucket) begin
                held_mask[held_way[2*i +: 2]] = 1'b1;
            end
            if (claim_valid[i] && held_bucket[8*i +: 8] == lookup_bucket) begin
                claim_mask[held_way[2*i +: 2]] = 1'b1;
                claim_tag[held_way[2*i +: 2]] = 2'(i);
            end
        end
    end

    // Prepare the bypass of the write at the coming edge
    logic       bypass_result_bucket;
    logic       bypass_restore_bucket;
    logic       insert_key_equal;
    logic [3:0] bypass_result;
    logic [3:0] bypass_restore;

    assign bypass_result_bucket = result_writes & (result_bucket == lookup_bucket);
    assign bypass_restore_bucket = restore_write & (restore_bucket == lookup_bucket);
    assign insert_key_equal = (insert_order_id == lookup_key) & (insert_session == lookup_session);

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            bypass_result[w] = bypass_result_bucket & result_way[w];
            bypass_restore[w] = bypass_restore_bucket & (restore_way == 2'(w));
        end
    end

    // Compare the four ways, order ID and session together
    // A restore is never written while a close compares, because the record
    // queue holds its restore back then, so only the free-way search of an
    // insert takes the restore bypass.
    logic [3:0]  way_filled;
    logic [3:0]  way_valid;
    logic [3:0]  way_match;
    logic [3:0]  way_held;
    logic [3:0]  way_hit;
    logic [3:0]  way_held_hit;
    logic [3:0]  way_free;
    logic [3:0]  hit_select;
    logic [3:0]  free_select;
    logic [47:0] way_time [4];
    logic [4:0]  way_slot [4];
    logic [47:0] hit_time;
    logic [4:0]  hit_slot;
    logic [1:0]  held_hit_way;
    logic [47:0] held_time;
    logic [4:0]  held_slot;
    logic [1:0]  link_tag;
    logic        hit_any;

    assign compare = lookup_valid & lookup_started & ~lookup_dry;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            if (bypass_result[w]) begin
                way_filled[w] = ~result_close;
                way_match[w] = insert_key_equal;
                way_time[w] = insert_time;
                way_slot[w] = insert_slot;
            end else begin
                way_filled[w] = way_rdata[w][127];
                way_match[w] = (way_rdata[w][63:0] == lookup_key) & (way_rdata[w][114:112] == lookup_session);
                way_time[w] = way_rdata[w][111:64];
                way_slot[w] = way_rdata[w][119:115];
            end
            way_valid[w] = way_filled[w] | bypass_restore[w];
            way_held[w] = held_mask[w] | (bypass_result[w] & result_close);
            way_hit[w] = compare & way_filled[w] & way_match[w];
            way_held_hit[w] = compare & ~way_filled[w] & way_match[w] & claim_mask[w];
            way_free[w] = compare & ~way_valid[w] & ~way_held[w];
        end
    end

    // Take the lowest hit and the lowest free way
    assign hit_select[0] = way_hit[0];
    assign hit_select[1] = way_hit[1] & ~way_hit[0];
    assign hit_select[2] = way_hit[2] & ~|way_hit[1:0];
    assign hit_select[3] = way_hit[3] & ~|way_hit[2:0];
    assign free_select[0] = way_free[0];
    assign free_select[1] = way_free[1] & ~way_free[0];
    assign free_select[2] = way_free[2] & ~|way_free[1:0];
    assign free_select[3] = way_free[3] & ~|way_free[2:0];
    assign hit_any = |way_hit;

    // Leave the time of the highest way when nothing hits, because only a hit uses it
    always_comb begin
        if (way_hit[0]) begin
            hit_time = way_time[0];
            hit_slot = way_slot[0];
        end else if (way_hit[1]) begin
            hit_time = way_time[1];
            hit_slot = way_slot[1];
        end else if (way_hit[2]) begin
            hit_time = way_time[2];
            hit_slot = way_slot[2];
        end else begin
            hit_time = way_time[3];
            hit_slot = way_slot[3];
        end
    end

    // A close that finds no valid way but matches a held one waits on the
    // verdict of the entry that claims it. The held way still carries the
    // order's send time. The held way is picked beside the valid hit and
    // chosen at the fill, which keeps it off the compare path.
    logic held_hit_any;
    logic close_links;

    assign held_hit_any = |way_held_hit;
    assign close_links = lookup_close & ~hit_any & held_hit_any;

    always_comb begin
        if (way_held_hit[0]) begin
            held_hit_way = 2'd0;
            held_time = way_time[0];
            held_slot = way_slot[0];
            link_tag = claim_tag[0];
        end else if (way_held_hit[1]) begin
            held_hit_way = 2'd1;
            held_time = way_time[1];
            held_slot = way_slot[1];
            link_tag = claim_tag[1];
        end else if (way_held_hit[2]) begin
            held_hit_way = 2'd2;
            held_time = way_time[2];
            held_slot = way_slot[2];
            link_tag = claim_tag[2];
        end else begin
            held_hit_way = 2'd3;
            held_time = way_time[3];
            held_slot = way_slot[3];
            link_tag = claim_tag[3];
        end
    end

    // Register the compare result
    logic insert_held_only;

    assign insert_held_only = |(~way_valid & way_held);

    always_ff @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
            result_close <= 1'b0;
            result_write <= 1'b0;
            result_link <= 1'b0;
            insert_waiting <= 1'b0;
            ev_insert_refused <= 1'b0;
        end else begin
            result_valid <= lookup_valid & lookup_started;
            result_close <= lookup_close;
            result_link <= close_links;
            ev_insert_refused <= 1'b0;
            if (lookup_close) begin
                result_write <= hit_any;
            end else begin
                result_write <= |way_free;
            end

            // Wait for a verdict when the only ways left are held
            if (sweep_start) begin
                insert_waiting <= 1'b0;
            end else if (compare & ~lookup_close) begin
                insert_waiting <= ~|way_free & insert_held_only;
                ev_insert_refused <= ~|way_free & ~insert_held_only;
            end
        end
    end

    always_ff @(posedge clk) begin
        result_bucket <= lookup_bucket;
        result_tag <= lookup_tag;
        result_delay <= lookup_delay;
        result_link_tag <= link_tag;
        result_way <= lookup_close ? hit_select : free_select;
    end

    // Keep the times of a close behind their own clock gate
    logic result_clock;

    sgr_icg u_result_gate (
        .clk        (clk),
        .enable     (compare & lookup_close),
        .test_enable(scan_en),
        .gclk       (result_clock)
    );

    always_ff @(posedge result_clock) begin
        result_arrival <= lookup_arrival;
        result_time <= hit_time;
        result_slot <= hit_slot;
        result_held_way <= held_hit_way;
        result_held_time <= held_time;
        result_held_slot <= held_slot;
    end

    assign insert_pop = result_valid & ~result_close & ~insert_waiting;
    assign insert_wait = insert_waiting;

    // Sweep every bucket of every way
    always_ff @(posedge clk) begin
        if (reset) begin
            sweep_pending <= 1'b1;
            sweep_active <= 1'b0;
            sweep_addr <= '0;
            running <= 1'b0;
        end else begin
            running <= 1'b1;
            if (sweep_request) begin
                sweep_pending <= 1'b1;
            end else if (sweep_start) begin
                sweep_pending <= 1'b0;
            end
            if (sweep_write) begin
                sweep_addr <= sweep_addr + 8'd1;
            end
            if (sweep_start) begin
                sweep_active <= 1'b1;
            end else if (sweep_addr == 8'd255) begin
                sweep_active <= 1'b0;
            end
        end
    end

    assign sweep_busy = sweep_pending | sweep_active;
    assign order_hold = sweep_pending | sweep_active;

    // Count the restores written
    always_ff @(posedge clk) begin
        if (reset) begin
            ev_restore <= 1'b0;
        end else begin
            ev_restore <= restore_write;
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

    no_insert_into_held_way: assert property (@(posedge clk) disable iff (reset || !checks_enabled)
        !(compare && !lookup_close && |(free_select & held_mask)));
    no_second_waiting_close: assert property (@(posedge clk) disable iff (reset || !checks_enabled)
        !(close_new && close_waiting));
    no_restore_in_close_compare: assert property (@(posedge clk) disable iff (reset || !checks_enabled)
        !(compare && lookup_close && restore_write));
    no_close_during_close_compare: assert property (@(posedge clk) disable iff (reset || !checks_enabled)
        !(close_new && compare && lookup_close));
    no_close_compare_before_fill: assert property (@(posedge clk) disable iff (reset || !checks_enabled)
        !(compare && lookup_close && result_valid && result_close));
    close_count_within_seven: assert property (@(posedge clk) disable iff (reset || !checks_enabled)
        !(close_waiting && lookup_delay == 2'd3));
    no_lookup_write_in_sweep: assert property (@(posedge clk) disable iff (reset || !checks_enabled)
        !(result_writes && (sweep_active || sweep_start)));

endmodule
