// Working configuration, time and counters

module sgr_config (
    input  logic                  core_clk,
    input  logic                  core_reset,
    input  logic                  ring_reset,
    input  logic                  scan_en,

    // Ring side, held behind the toggles
    input  logic                  apply_toggle,
    input  logic                  sweep_toggle,
    input  logic                  snapshot_toggle,
    output logic                  apply_ack,
    output logic                  sweep_ack,
    output logic                  snapshot_ack,
    output logic                  pair_clear,
    input  logic                  pair_clear_done,
    input  logic [7:0][63:0]      shadow_keys,
    input  logic [63:0]           shadow_seed,
    input  logic [15:0]           shadow_trim,
    input  logic [7:0]            key_written,

    // Working configuration
    output logic [63:0]           time_now,
    output logic [7:0][63:0]      session_keys,
    output logic [63:0]           active_seed,
    output logic [7:0]            key_clear,
    output logic                  sweep_request,
    input  logic                  sweep_busy,
    output logic                  sweep_busy_q,
    input  logic                  sweep_load_seed,

    // Counter events
    input  logic [3:0][7:0]       lane_status,
    input  logic                  deskewed,
    input  logic                  deskew_drop,
    input  logic                  frame_drop,
    input  logic                  record_drop,
    input  logic                  fcs_error,
    input  logic                  ev_insert_refused,
    input  logic                  ev_miss,
    input  logic                  ev_untracked,
    input  logic                  ev_restore,
    input  logic                  ev_replay_sent,
    input  logic                  ev_unavailable,
    input  logic                  ev_replay_dropped,
    input  logic                  ev_resend_sent,
    input  logic [7:0]            duplicate_event,
    input  logic [7:0]            beyond_event,
    input  logic [7:0][31:0]      session_base,
    input  logic [7:0]            session_cleared,

    // Snapshot copy for the ring
    output logic [43:0][15:0]     held_count,
    output logic [7:0][31:0]      held_base,
    output logic [4:0]            held_status,
    output logic                  held_valid
);

    localparam int COUNTERS = 44;

    // Bring the ring side in
    logic apply_sync;
    logic sweep_sync;
    logic snapshot_sync;
    logic ring_reset_sync;
    logic pair_clear_done_sync;

    sgr_sync #(.WIDTH(5)) u_sync (
        .clk(core_clk),
        .d  ({apply_toggle, sweep_toggle, snapshot_toggle, ring_reset, pair_clear_done}),
        .q  ({apply_sync, sweep_sync, snapshot_sync, ring_reset_sync, pair_clear_done_sync})
    );

    // Decide here, once, that both domains are in reset
    // The decision clears the acknowledgements of all three pairs at once
    // and asks the ring node, through pair_clear, to clear its request
    // toggles. The request stays up until the node's answer has come in,
    // and no request fires until the answer has gone again, by which time
    // every toggle reads as cleared here. The node makes no decision of its
    // own, so the two sides of a pair always clear together or not at all.
    logic joint_reset;
    logic pair_clearing;

    assign joint_reset = core_reset & ring_reset_sync;
    assign pair_clearing = joint_reset | pair_clear | pair_clear_done_sync;

    always_ff @(posedge core_clk) begin
        pair_clear <= joint_reset | (pair_clear & !pair_clear_done_sync);
    end

    logic apply_fire;
    logic snapshot_fire;
    logic sweep_fire;
    logic sweep_pending;
    logic [1:0] sweep_wait;

    assign apply_fire = !core_reset & !pair_clearing & (apply_sync != apply_ack);
    assign snapshot_fire = !core_reset & !pair_clearing & (snapshot_sync != snapshot_ack);
    assign sweep_fire = !core_reset & !pair_clearing & (sweep_sync != sweep_ack) & !sweep_pending & !sweep_busy;

    // Answer the toggles
    // An acknowledgement toggle clears only on the joint reset above.
    always_ff @(posedge core_clk) begin
        if (pair_clearing) begin
            apply_ack <= 1'b0;
            sweep_ack <= 1'b0;
            snapshot_ack <= 1'b0;
        end else if (!core_reset) begin
            if (apply_fire) begin
                apply_ack <= apply_sync;
            end
            if (snapshot_fire) begin
                snapshot_ack <= snapshot_sync;
            end
            if (sweep_pending & (sweep_wait == 2'd0) & !sweep_busy) begin
                sweep_ack <= sweep_sync;
            end
        end
    end

    // Start a table sweep and wait for its end
    // Register the busy flag before it crosses to the ring, since the order
    // path makes it from two flops.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            sweep_busy_q <= 1'b0;
        end else begin
            sweep_busy_q <= sweep_busy;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            sweep_pending <= 1'b0;
            sweep_wait <= '0;
            sweep_request <= 1'b0;
        end else begin
            sweep_request <= sweep_fire;
            if (sweep_fire) begin
                sweep_pending <= 1'b1;
                sweep_wait <= 2'd3;
            end else if (sweep_wait != 2'd0) begin
                sweep_wait <= sweep_wait - 1'b1;
            end else if (!sweep_busy) begin
                sweep_pending <= 1'b0;
            end
        end
    end

    // Copy the shadows at apply
    // The shadows are held data: the ring does not change them while the
    // apply toggle is unanswered.
    logic        apply_clock;
    logic [63:0] working_seed;

    sgr_icg u_apply_icg (
        .clk        (core_clk),
        .enable     (apply_fire | core_reset),
        .test_enable(scan_en),
        .gclk       (apply_clock)
    );

    always_ff @(posedge apply_clock) begin
        session_keys <= shadow_keys & {512{!core_reset}};
        working_seed <= shadow_seed & {64{!core_reset}};
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            key_clear <= '0;
        end else begin
            key_clear <= apply_fire ? key_written : 8'd0;
        end
    end

    // Load the active seed at each sweep
    // Core reset clears the seed by loading the working seed, which is
    // already 0 from the first reset cycle on.
    logic seed_clock;

    sgr_icg u_seed_icg (
        .clk        (core_clk),
        .enable     (sweep_load_seed | core_reset),
        .test_enable(scan_en),
        .gclk       (seed_clock)
    );

    always_ff @(posedge seed_clock) begin
        active_seed <= working_seed;
    end

    // Advance the time counter
    logic [63:0] time_step;

    assign time_step = apply_fire ? 64'd1 + {{48{shadow_trim[15]}}, shadow_trim} : 64'd1;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            time_now <= '0;
        end else begin
            time_now <= time_now + time_step;
        end
    end

    // Collect the counter events
    logic [3:0]          lock_last;
    logic [3:0]          lock_now;
    logic [31:0]         status_flat;
    logic [COUNTERS-1:0] count_event;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            lock_last <= '0;
        end else begin
            lock_last <= lock_now;
        end
    end

    always_comb begin
        status_flat = lane_status;
        for (int i = 0; i < 4; i++) begin
            lock_now[i] = status_flat[8*i + 1];
            count_event[4*i] = status_flat[8*i + 5];
            count_event[4*i + 1] = status_flat[8*i + 4];
            count_event[4*i + 2] = status_flat[8*i + 6];
            count_event[4*i + 3] = lock_last[i] & !status_flat[8*i + 1];
        end
        count_event[16] = ev_insert_refused;
        count_event[17] = ev_miss;
        count_event[18] = ev_untracked;
        count_event[19] = ev_restore;
        count_event[20] = frame_drop;
        count_event[21] = record_drop;
        count_event[22] = fcs_error;
        count_event[23] = deskew_drop;
        count_event[24] = ev_replay_sent;
        count_event[25] = ev_unavailable;
        count_event[26] = ev_replay_dropped;
        count_event[27] = ev_resend_sent;
        for (int i = 0; i < 8; i++) begin
            count_event[28 + 2*i] = duplicate_event[i];
            count_event[29 + 2*i] = beyond_event[i];
        end
    end

    // Count with saturation
    // Each counter is a ripple incrementer whose carry starts at its event,
    // which keeps it to about three cells a bit.
    logic [COUNTERS-1:0][15:0] count;

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        logic [15:0] count_q;
        logic [15:0] toggle;
        logic        carry;

        always_comb begin
            carry = count_event[i] & !(&count_q);
            for (int j = 0; j < 16; j++) begin
                toggle[j] = carry;
                carry = carry & count_q[j];
            end
        end

        always_ff @(posedge core_clk) begin
            count_q <= (count_q ^ toggle) & {16{!core_reset}};
        end

        assign count[i] = count_q;
    end

    // Take the snapshot
    // The ring reads the held copy only while no snapshot is busy, so the
    // copy is held data on the ring side. Core reset leaves the copy as it
    // is, since the ring may be reading it at any time then, and clears only
    // its valid mark.
    logic snapshot_clock;

    sgr_icg u_snapshot_icg (
        .clk        (core_clk),
        .enable     (snapshot_fire),
        .test_enable(scan_en),
        .gclk       (snapshot_clock)
    );

    logic [7:0][31:0] base_copy;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            base_copy[i] = session_cleared[i] ? 32'd1 : session_base[i];
        end
    end

    always_ff @(posedge snapshot_clock) begin
        held_count <= count;
        held_base <= base_copy;
        held_status <= {deskewed, lock_now};
    end

    // Mark the copy valid from a snapshot to the next core reset
    // The mark is a level, so the ring node sees even the shortest core reset.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            held_valid <= 1'b0;
        end else if (snapshot_fire) begin
            held_valid <= 1'b1;
        end
    end

    // Enable the checks once a reset has been seen
    // From the random start of a two-state or gate-level simulation the
    // state means nothing until the first reset. Synthesis drops these flops
    // with the assertions.
    logic reset_seen = 1'b0;
    logic checks_enabled = 1'b0;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            reset_seen <= 1'b1;
        end
        checks_enabled <= reset_seen & !core_reset;
    end

    // Check that each toggle loads the working keys or the held copy once
    apply_once: assert property (@(posedge core_clk) disable iff (!checks_enabled) core_reset | !(apply_fire & $past(apply_fire)));
    snapshot_once: assert property (@(posedge core_clk) disable iff (!checks_enabled) core_reset | !(snapshot_fire & $past(snapshot_fire)));

endmodule
