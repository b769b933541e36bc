// Order path

module sgr_order_path (
    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         scan_en,

    // Orders from the TX MAC
    input  logic [127:0] ord_tdata,
    input  logic [15:0]  ord_tkeep,
    input  logic         ord_tlast,
    input  logic         ord_tvalid,
    output logic         ord_tready,

    // Resends and replays to the TX MAC
    output logic [127:0] rsd_tdata,
    output logic [15:0]  rsd_tkeep,
    output logic         rsd_tlast,
    output logic         rsd_tvalid,
    input  logic         rsd_tready,

    // Configuration
    input  logic [63:0]  time_now,
    input  logic [511:0] session_keys,
    input  logic [63:0]  active_seed,
    input  logic         sweep_request,
    output logic         sweep_busy,
    output logic         sweep_load_seed,

    // Venue messages
    input  logic         msg_valid,
    input  logic         msg_close,
    input  logic [1:0]   msg_kind,
    input  logic [2:0]   msg_session,
    input  logic [63:0]  msg_order_id,
    input  logic [7:0]   msg_bucket,
    input  logic [47:0]  msg_arrival,
    input  logic         msg_verdict_valid,
    input  logic         msg_verdict_take,

    // Latency records
    output logic         rec_valid,
    output logic [127:0] rec_data,

    // Replay requests
    input  logic         rpl_req_valid,
    input  logic [2:0]   rpl_req_session,
    input  logic [31:0]  rpl_req_seq,

    // Resend requests
    input  logic         rsq_valid,
    input  logic [2:0]   rsq_session,
    input  logic [31:0]  rsq_first,
    input  logic [31:0]  rsq_last,
    output logic         rsq_ready,

    // Counter events
    output logic         ev_insert_refused,
    output logic         ev_miss,
    output logic         ev_untracked,
    output logic         ev_restore,
    output logic         ev_replay_sent,
    output logic         ev_unavailable,
    output logic         ev_replay_dropped,
    output logic         ev_resend_sent
);

    logic         order_hold;
    logic         sweep_start;
    logic         insert_valid;
    logic [63:0]  insert_order_id;
    logic [47:0]  insert_time;
    logic [2:0]   insert_session;
    logic [4:0]   insert_slot;
    logic [7:0]   insert_bucket;
    logic         insert_pop;
    logic         insert_wait;
    logic         write_valid;
    logic [2:0]   write_bank;
    logic [7:0]   write_addr;
    logic [127:0] write_data;
    logic         open_valid;
    logic [2:0]   open_bank;
    logic [4:0]   open_slot;
    logic         replay_valid;
    logic [127:0] replay_data;
    logic [15:0]  replay_keep;
    logic         replay_last;
    logic         replay_taken;

    sgr_ingest u_ingest (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .ord_tdata      (ord_tdata),
        .ord_tkeep      (ord_tkeep),
        .ord_tlast      (ord_tlast),
        .ord_tvalid     (ord_tvalid),
        .ord_tready     (ord_tready),
        .time_now       (time_now[47:0]),
        .session_keys   (session_keys),
        .active_seed    (active_seed),
        .order_hold     (order_hold),
        .sweep_start    (sweep_start),
        .insert_pop     (insert_pop),
        .insert_wait    (insert_wait),
        .insert_valid   (insert_valid),
        .insert_order_id(insert_order_id),
        .insert_time    (insert_time),
        .insert_session (insert_session),
        .insert_slot    (insert_slot),
        .insert_bucket  (insert_bucket),
        .write_valid    (write_valid),
        .write_bank     (write_bank),
        .write_addr     (write_addr),
        .write_data     (write_data),
        .open_valid     (open_valid),
        .open_bank      (open_bank),
        .open_slot      (open_slot),
        .ev_untracked   (ev_untracked)
    );

    sgr_inflight u_inflight (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .msg_valid        (msg_valid),
        .msg_close        (msg_close),
        .msg_kind         (msg_kind),
        .msg_session      (msg_session),
        .msg_order_id     (msg_order_id),
        .msg_bucket       (msg_bucket),
        .msg_arrival      (msg_arrival),
        .msg_verdict_valid(msg_verdict_valid),
        .msg_verdict_take (msg_verdict_take),
        .insert_valid     (insert_valid),
        .insert_order_id  (insert_order_id),
        .insert_time      (insert_time),
        .insert_session   (insert_session),
        .insert_slot      (insert_slot),
        .insert_bucket    (insert_bucket),
        .insert_pop       (insert_pop),
        .insert_wait      (insert_wait),
        .sweep_request    (sweep_request),
        .orders_stopped   (~ord_tready),
        .sweep_start      (sweep_start),
        .sweep_busy       (sweep_busy),
        .order_hold       (order_hold),
        .rec_valid        (rec_valid),
        .rec_data         (rec_data),
        .ev_insert_refused(ev_insert_refused),
        .ev_miss          (ev_miss),
        .ev_restore       (ev_restore)
    );

    assign sweep_load_seed = sweep_start;

    sgr_replay u_replay (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .write_valid      (write_valid),
        .write_bank       (write_bank),
        .write_addr       (write_addr),
        .write_data       (write_data),
        .open_valid       (open_valid),
        .open_bank        (open_bank),
        .open_slot        (open_slot),
        .rpl_req_valid    (rpl_req_valid),
        .rpl_req_session  (rpl_req_session),
        .rpl_req_seq      (rpl_req_seq),
        .out_valid        (replay_valid),
        .out_data         (replay_data),
        .out_keep         (replay_keep),
        .out_last         (replay_last),
        .out_taken        (replay_taken),
        .ev_replay_sent   (ev_replay_sent),
        .ev_unavailable   (ev_unavailable),
        .ev_replay_dropped(ev_replay_dropped)
    );

    sgr_rsd_out u_rsd_out (
        .clk           (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .rsq_valid     (rsq_valid),
        .rsq_session   (rsq_session),
        .rsq_first     (rsq_first),
        .rsq_last      (rsq_last),
        .rsq_ready     (rsq_ready),
        .replay_valid  (replay_valid),
        .replay_data   (replay_data),
        .replay_keep   (replay_keep),
        .replay_last   (replay_last),
        .replay_taken  (replay_taken),
        .rsd_tdata     (rsd_tdata),
        .rsd_tkeep     (rsd_tkeep),
        .rsd_tlast     (rsd_tlast),
        .rsd_tvalid    (rsd_tvalid),
        .rsd_tready    (rsd_tready),
        .ev_resend_sent(ev_resend_sent)
    );

endmodule
