// In-flight table

module sgr_inflight (
    input  logic         clk,
    input  logic         reset,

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
    logic [2:0]   lookup_session;
    logic [1:0]   lookup_tag;
    logic [1:0]   lookup_delay;

    logic         result_valid;
    logic         result_close;
    logic         result_write;
    logic [3:0]   result_way;
    logic [7:0]   result_bucket;
    logic [1:0]   result_tag;
    logic [1:0]   result_delay;
    logic [47:0]  result_time;
    logic [4:0]   result_slot;

    logic         record_valid;
    logic [1:0]   record_tag;
    logic [5:0]   record_count;
    logic [23:0]  record_latency_low;
    logic         record_borrow;
    logic         record_hold;
    logic [7:0]   record_bucket;
    logic [1:0]   record_way;
    logic [47:0]  record_time;
    logic [4:0]   record_slot;

    logic         sweep_pending;
    logic         sweep_active;
    logic [7:0]   sweep_addr;
    logic         running;
    logic         insert_waiting;

    // Record queue
    logic [1:0]   alloc_tag;
    logic [23:0]  result_arrival_low;
    logic [4:0]   held_valid;
    logic [39:0]  held_bucket;
    logic [9:0]   held_way;
    logic         restore_valid;
    logic [7:0]   restore_bucket;
    logic [1:0]   restore_way;
    logic [126:0] restore_entry;
    logic         restore_grant;

    sgr_record_queue u_record_queue (
        .clk              (clk),
        .reset            (reset),
        .msg_valid        (msg_valid),
        .msg_close        (msg_close),
        .msg_kind         (msg_kind),
        .msg_session      (msg_session),
        .msg_order_id     (msg_order_id),
        .msg_arrival      (msg_arrival),
        .alloc_tag        (alloc_tag),
        .result_tag       (result_tag),
        .result_arrival_low(result_arrival_low),
        .msg_verdict_valid(msg_verdict_valid),
        .msg_verdict_take (msg_verdict_take),
        .fill_valid       (record_valid),
        .fill_tag         (record_tag),
        .fill_count       (record_count),
        .fill_latency_low (record_latency_low),
        .fill_borrow      (record_borrow),
        .fill_hold        (record_hold),
        .fill_bucket      (record_bucket),
        .fill_way         (record_way),
        .fill_time        (record_time),
        .fill_slot        (record_slot),
        .sweep_start      (sweep_start),
        .sweep_active     (sweep_active),
        .held_valid       (held_valid),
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
    logic [7:0]   close_bucket;

    assign insert_entry = {7'd0, insert_slot, insert_session, insert_time, insert_order_id};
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

    // Cleared entries keep stale lower bits, because only bit 127 marks an entry valid
    assign table_wdata[126:0] = (result_writes & ~result_close) ? insert_entry : restore_entry;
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
            lookup_bucket <= '0;
            lookup_key <= '0;
            lookup_session <= '0;
            lookup_tag <= '0;
            lookup_delay <= '0;
        end else if (close_new) begin
            lookup_valid <= 1'b1;
            lookup_started <= close_read | sweep_write;
            lookup_dry <= sweep_write;
            lookup_close <= 1'b1;
            lookup_bucket <= msg_bucket;
            lookup_key <= msg_order_id;
            lookup_session <= msg_session;
            lookup_tag <= alloc_tag;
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
            lookup_bucket <= insert_bucket;
        end else begin
            lookup_valid <= 1'b0;
        end
    end

    // Find the ways held for a verdict in the lookup bucket
    logic [3:0] held_mask;

    always_comb begin
        held_mask = 4'd0;
        for (int i = 0; i < 5; i++) begin
            if (held_valid[i] && held_bucket[8*i +: 8] == lookup_bucket) begin
                held_mask[held_way[2*i +: 2]] = 1'b1;
            end
        end
    end

    // Prepare the bypass of the write at the coming edge
    logic       bypass_result_bucket;
    logic       bypass_restore_bucket;
    logic       insert_key_equal;
    logic       restore_key_equal;
    logic [3:0] bypass_result;
    logic [3:0] bypass_restore;

    assign bypass_result_bucket = result_writes & (result_bucket == lookup_bucket);
    assign bypass_restore_bucket = restore_write & (restore_bucket == lookup_bucket);
    assign insert_key_equal = (insert_order_id == lookup_key) & (insert_session == lookup_session);
    assign restore_key_equal = (restore_entry[63:0] == lookup_key) & (restore_entry[114:112] == lookup_session);

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            bypass_result[w] = bypass_result_bucket & result_way[w];
            bypass_restore[w] = bypass_restore_bucket & (restore_way == 2'(w));
        end
    end

    // Compare the four ways
    logic [3:0]  way_valid;
    logic [3:0]  way_match;
    logic [3:0]  way_held;
    logic [3:0]  way_hit;
    logic [3:0]  way_free;
    logic [3:0]  hit_select;
    logic [3:0]  free_select;
    logic [47:0] way_time [4];
    logic [4:0]  way_slot [4];
    logic [47:0] hit_time;
    logic [4:0]  hit_slot;
    logic        compare;

    assign compare = lookup_valid & lookup_started & ~lookup_dry;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            if (bypass_result[w]) begin
                way_valid[w] = ~result_close;
                way_match[w] = insert_key_equal;
                way_time[w] = insert_time;
                way_slot[w] = insert_slot;
            end else if (bypass_restore[w]) begin
                way_valid[w] = 1'b1;
                way_match[w] = restore_key_equal;
                way_time[w] = restore_entry[111:64];
                way_slot[w] = restore_entry[119:115];
            end else begin
                way_valid[w] = way_rdata[w][127];
                way_match[w] = (way_rdata[w][63:0] == lookup_key) & (way_rdata[w][114:112] == lookup_session);
                way_time[w] = way_rdata[w][111:64];
                way_slot[w] = way_rdata[w][119:115];
            end
            way_held[w] = held_mask[w] | (bypass_result[w] & result_close);
            way_hit[w] = compare & way_valid[w] & way_match[w];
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

    always_comb begin
        hit_time = '0;
        hit_slot = '0;
        for (int w = 0; w < 4; w++) begin
            hit_time = hit_time | ({48{hit_select[w]}} & way_time[w]);
            hit_slot = hit_slot | ({5{hit_select[w]}} & way_slot[w]);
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
            result_way <= '0;
            result_bucket <= '0;
            result_tag <= '0;
            result_delay <= '0;
            result_time <= '0;
            result_slot <= '0;
            insert_waiting <= 1'b0;
            ev_insert_refused <= 1'b0;
        end else begin
            result_valid <= lookup_valid & lookup_started;
            result_close <= lookup_close;
            result_bucket <= lookup_bucket;
            result_tag <= lookup_tag;
            result_delay <= lookup_delay;
            result_time <= hit_time;
            result_slot <= hit_slot;
            ev_insert_refused <= 1'b0;
            if (lookup_close) begin
                result_write <= |way_hit;
                result_way <= hit_select;
            end else begin
                result_write <= |way_free;
                result_way <= free_select;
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

    assign insert_pop = result_valid & ~result_close & ~insert_waiting;
    assign insert_wait = insert_waiting;

    // Pass the close result, its hold and the low half of the latency to the record queue
    logic [1:0]  result_way_index;
    logic [24:0] latency_low;

    assign result_way_index = {result_way[3] | result_way[2], result_way[3] | result_way[1]};
    assign latency_low = {1'b0, result_arrival_low} - {1'b0, result_time[23:0]};

    always_ff @(posedge clk) begin
        if (reset) begin
            record_valid <= 1'b0;
            record_tag <= '0;
            record_count <= '0;
            record_latency_low <= '0;
            record_borrow <= 1'b0;
            record_hold <= 1'b0;
            record_bucket <= '0;
            record_way <= '0;
            record_time <= '0;
            record_slot <= '0;
        end else begin
            record_valid <= result_valid & result_close;
            record_tag <= result_tag;
            record_count <= 6'd6 + 6'(result_delay);
            record_latency_low <= latency_low[23:0];
            record_borrow <= latency_low[24];
            record_hold <= result_write;
            record_bucket <= result_bucket;
            record_way <= result_way_index;
            record_time <= result_time;
            record_slot <= result_slot;
        end
    end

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

    no_insert_into_held_way: assert property (@(posedge clk) disable iff (reset)
        !(compare && !lookup_close && |(free_select & held_mask)));
    no_second_waiting_close: assert property (@(posedge clk) disable iff (reset)
        !(close_new && close_waiting));
    close_count_within_eight: assert property (@(posedge clk) disable iff (reset)
        !(close_waiting && lookup_delay == 2'd3));
    no_lookup_write_in_sweep: assert property (@(posedge clk) disable iff (reset)
        !(result_writes && (sweep_active || sweep_start)));

endmodule
