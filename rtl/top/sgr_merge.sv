// Lane deskew and merge

module sgr_merge #(
    parameter int LANE_DEPTH = 14
) (
    input  logic                  core_clk,
    input  logic                  core_reset,
    input  logic                  scan_en,

    // Lanes, in physical order
    input  logic [3:0][135:0]     lane_word,
    input  logic [3:0]            lane_valid,
    input  logic [3:0][7:0]       lane_status,
    output logic [3:0]            lane_pop,

    input  logic [63:0]           time_now,

    // Group register and the group before it
    output logic [7:0][67:0]      group_blocks,
    output logic [7:0][67:0]      prev_blocks,
    output logic                  group_load,
    output logic                  prev_valid,
    output logic [12:0]           prev_seq,
    output logic [47:0]           group_time,

    // Beats to frame alignment
    output logic                  beat_valid,
    output logic                  beat_abort,
    output logic [1:0][67:0]      beat_blocks,
    output logic [2:0]            beat_block,
    output logic [12:0]           beat_seq,
    output logic [63:0]           beat_time,
    input  logic                  beat_ready,

    output logic [3:0][7:0]       status_q,
    output logic                  deskewed,
    output logic                  drop_event
);

    localparam logic [3:0] KIND_MARKER = 4'd5;
    localparam int SEEK_BITS = $clog2(LANE_DEPTH + 2);

    typedef enum logic [1:0] {
        MERGE_IDLE,
        MERGE_SEEK,
        MERGE_RUN
    } merge_state_t;

    merge_state_t state;

    logic [3:0][3:0]            logical_select;
    logic [3:0]                 head_marker;
    logic [3:0][67:0]           carry_blocks;
    logic                       carry_valid;
    logic [3:0][SEEK_BITS-1:0]  seek_count;
    logic                       group_valid;
    logic [12:0]                group_seq;
    logic [63:0]                group_stamp;
    logic                       seek_armed;
    logic                       emit_busy;
    logic [3:0]                 emit_select;
    logic                       abort_pending;
    logic [3:0]                 pop_pending;
    logic [3:0]                 head_ready;

    // Register lane status near the merge
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            status_q <= '0;
        end else begin
            status_q <= lane_status;
        end
    end

    // Check lock and lane numbers, and find the events that end deskew
    // The map is one-hot, with bit p of entry k set when physical lane p
    // carries logical lane k.
    logic [3:0]      numbers_seen;
    logic            lane_fault;
    logic            all_locked;
    logic            any_flushing;
    logic            start_ready;
    logic [3:0][3:0] select_next;
    logic [31:0]     status_flat;

    always_comb begin
        numbers_seen = '0;
        all_locked = 1'b1;
        any_flushing = 1'b0;
        select_next = '0;
        lane_fault = 1'b0;
        status_flat = status_q;
        for (int i = 0; i < 4; i++) begin
            numbers_seen[status_flat[8*i + 2 +: 2]] = 1'b1;
            all_locked = all_locked & status_flat[8*i + 1];
            any_flushing = any_flushing | status_flat[8*i + 7];
            for (int k = 0; k < 4; k++) begin
                if (status_flat[8*i + 2 +: 2] == 2'(k)) begin
                    select_next[k] = select_next[k] | (4'd1 << i);
                end
            end
            lane_fault = lane_fault | !status_flat[8*i + 1] | status_flat[8*i + 4] | status_flat[8*i + 6];
        end
        start_ready = all_locked & !any_flushing & (numbers_seen == 4'hF);
    end

    // Put the lane words in logical order
    logic [3:0][67:0] logical_first;
    logic [3:0][67:0] logical_second;
    logic [3:0]       select_row;
    logic [135:0]     word_taken;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            word_taken = '0;
            select_row = logical_select[k];
            for (int p = 0; p < 4; p++) begin
                word_taken = word_taken | (lane_word[p] & {136{select_row[p]}});
            end
            logical_first[k] = word_taken[67:0];
            logical_second[k] = word_taken[135:68];
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_head
        assign head_marker[i] = lane_word[i][67:64] == KIND_MARKER;
    end

    // Mask heads whose pop is still on its way to the lane
    // The pop leaves a register here, so a lane pops one cycle after the
    // decision and shows its old head for that cycle. Pops come every fourth
    // cycle in a run, so only seek and marker pops wait one cycle more.
    assign head_ready = lane_valid & ~pop_pending;

    // Decide the pops
    logic       all_valid;
    logic       all_marker;
    logic       any_marker;
    logic       can_pop;
    logic       run_try;
    logic       run_fault;
    logic       run_pop;
    logic       marker_pop;
    logic       seek_align;
    logic [3:0] seek_pop;
    logic       seek_over;
    logic       drop;
    logic [3:0] pop_next;

    always_comb begin
        all_valid = &head_ready;
        all_marker = &head_marker;
        any_marker = |head_marker;
        can_pop = (!emit_busy | (emit_select[3] & beat_ready)) & !abort_pending;
        run_try = (state == MERGE_RUN) & all_valid & can_pop;
        run_fault = run_try & any_marker & !all_marker;
        run_pop = run_try & !run_fault & !lane_fault;
        marker_pop = run_pop & all_marker;
        seek_align = (state == MERGE_SEEK) & all_valid & all_marker & !lane_fault;
        seek_over = 1'b0;
        for (int i = 0; i < 4; i++) begin
            seek_pop[i] = (state == MERGE_SEEK) & head_ready[i] & !head_marker[i] & !lane_fault;
            seek_over = seek_over | (seek_count[i] > SEEK_BITS'(LANE_DEPTH));
        end
        drop = (state != MERGE_IDLE) & (lane_fault | run_fault | ((state == MERGE_SEEK) & seek_over));
        pop_next = seek_pop | {4{seek_align | run_pop}};
    end

    // Register the pops
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            pop_pending <= '0;
        end else begin
            pop_pending <= pop_next;
        end
    end

    assign lane_pop = pop_pending;

    // Step the deskew state
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            state <= MERGE_IDLE;
            logical_select <= '0;
            seek_count <= '0;
            seek_armed <= 1'b0;
        end else begin
            case (state)
                MERGE_IDLE: begin
                    seek_count <= '0;
                    seek_armed <= 1'b0;
                    if (start_ready) begin
                        logical_select <= select_next;
                        state <= MERGE_SEEK;
                    end
                end
                MERGE_SEEK: begin
                    if (drop) begin
                        state <= MERGE_IDLE;
                    end else if (seek_align) begin
                        state <= MERGE_RUN;
                    end else begin
                        if (|(head_ready & head_marker)) begin
                            seek_armed <= 1'b1;
                        end
                        for (int i = 0; i < 4; i++) begin
                            if (seek_pop[i] & (seek_armed | |(head_ready & head_marker))) begin
                                seek_count[i] <= seek_count[i] + 1'b1;
                            end
                        end
                    end
                end
                default: begin
                    if (drop) begin
                        state <= MERGE_IDLE;
                    end
                end
            endcase
        end
    end

    assign drop_event = drop;
    assign deskewed = state == MERGE_RUN;

    // Load the group register
    // A marker pop carries four blocks only. They wait in the carry register
    // and complete the group with the next pop, until the next marker pop
    // brings the phase back. The block registers have no reset, because
    // group_load, prev_valid and beat_valid qualify every use.
    logic load_now;
    logic carry_load;
    logic carry_clock;
    logic group_clock;
    logic prev_clock;
    logic use_first;

    always_comb begin
        load_now = run_pop & !(marker_pop & !carry_valid);
        carry_load = seek_align | (run_pop & (marker_pop | carry_valid));
        use_first = carry_valid & !marker_pop;
    end

    sgr_icg u_carry_icg (
        .clk        (core_clk),
        .enable     (carry_load),
        .test_enable(scan_en),
        .gclk       (carry_clock)
    );

    sgr_icg u_group_icg (
        .clk        (core_clk),
        .enable     (load_now),
        .test_enable(scan_en),
        .gclk       (group_clock)
    );

    sgr_icg u_prev_icg (
        .clk        (core_clk),
        .enable     (load_now),
        .test_enable(scan_en),
        .gclk       (prev_clock)
    );

    always_ff @(posedge carry_clock) begin
        carry_blocks <= logical_second;
    end

    always_ff @(posedge group_clock) begin
        for (int k = 0; k < 4; k++) begin
            group_blocks[k] <= carry_valid ? carry_blocks[k] : logical_first[k];
            group_blocks[k + 4] <= use_first ? logical_first[k] : logical_second[k];
        end
        group_stamp <= time_now;
    end

    always_ff @(posedge prev_clock) begin
        prev_blocks <= group_blocks;
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            carry_valid <= 1'b0;
            group_load <= 1'b0;
            group_valid <= 1'b0;
            prev_valid <= 1'b0;
            group_seq <= '0;
            prev_seq <= '0;
        end else begin
            group_load <= load_now;
            if (seek_align) begin
                carry_valid <= 1'b1;
            end else if (run_pop) begin
                carry_valid <= carry_valid ^ marker_pop;
            end else if (drop) begin
                carry_valid <= 1'b0;
            end
            if (load_now) begin
                prev_valid <= group_valid;
                group_valid <= 1'b1;
                prev_seq <= group_seq;
                group_seq <= group_seq + 13'd1;
            end else if (drop) begin
                group_valid <= 1'b0;
                prev_valid <= 1'b0;
            end
        end
    end

    // Send the group as four beats
    // The beat counter is one-hot, which makes the beat select a plain AND-OR.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            emit_busy <= 1'b0;
            emit_select <= 4'b0001;
            abort_pending <= 1'b0;
        end else begin
            if (load_now) begin
                emit_busy <= 1'b1;
                emit_select <= 4'b0001;
            end else if (emit_busy & beat_ready) begin
                emit_select <= {emit_select[2:0], emit_select[3]};
                if (emit_select[3]) begin
                    emit_busy <= 1'b0;
                end
            end
            if (drop) begin
                abort_pending <= 1'b1;
            end else if (!emit_busy & beat_ready) begin
                abort_pending <= 1'b0;
            end
        end
    end

    always_comb begin
        beat_blocks = '0;
        beat_block = '0;
        for (int b = 0; b < 4; b++) begin
            beat_blocks[0] = beat_blocks[0] | (group_blocks[2*b] & {68{emit_select[b]}});
            beat_blocks[1] = beat_blocks[1] | (group_blocks[2*b + 1] & {68{emit_select[b]}});
            beat_block = beat_block | (3'(2*b) & {3{emit_select[b]}});
        end
    end

    assign beat_valid = emit_busy | abort_pending;
    assign beat_abort = !emit_busy & abort_pending;
    assign beat_seq = group_seq;
    assign beat_time = group_stamp;
    assign group_time = group_stamp[47:0];

endmodule
