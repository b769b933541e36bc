// Chiniot-SGR top level

module sgr_top #(
    parameter int LANE_DEPTH = 14
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic [15:0]  ring_in_data,
    input  logic         ring_in_valid,
    output logic [15:0]  ring_out_data,
    output logic         ring_out_valid,

    input  logic         rx_clk0,
    input  logic         rx_clk1,
    input  logic         rx_clk2,
    input  logic         rx_clk3,
    input  logic         rx_rst_n0,
    input  logic         rx_rst_n1,
    input  logic         rx_rst_n2,
    input  logic         rx_rst_n3,
    input  logic [131:0] rx_data0,
    input  logic [131:0] rx_data1,
    input  logic [131:0] rx_data2,
    input  logic [131:0] rx_data3,

    input  logic [127:0] ord_tdata,
    input  logic [15:0]  ord_tkeep,
    input  logic         ord_tlast,
    input  logic         ord_tvalid,
    output logic         ord_tready,

    output logic [127:0] rsd_tdata,
    output logic [15:0]  rsd_tkeep,
    output logic         rsd_tlast,
    output logic         rsd_tvalid,
    input  logic         rsd_tready,

    output logic [127:0] host_tdata,
    output logic [15:0]  host_tkeep,
    output logic         host_tuser,
    output logic         host_tlast,
    output logic         host_tvalid,
    input  logic         host_tready,

    input  logic         scan_en,
    input  logic [16:0]  scan_in,
    output logic [16:0]  scan_out
);

    localparam int UNIT_MERGE = 0;
    localparam int UNIT_ALIGN = 1;
    localparam int UNIT_FCS = 2;
    localparam int UNIT_FIELDS = 3;
    localparam int UNIT_SEQCHECK = 4;
    localparam int UNIT_HOST = 5;
    localparam int UNIT_CONFIG = 6;
    localparam int UNITS = 7;

    // Resets
    logic [UNITS-1:0] unit_reset;
    logic             order_reset;
    logic [3:0]       lane_reset;
    logic             ring_reset;

    sgr_core_reset #(.UNITS(UNITS)) u_core_reset (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .unit_reset (unit_reset),
        .order_reset(order_reset),
        .lane_reset (lane_reset)
    );

    sgr_reset_sync u_ring_reset (
        .clk  (ring_clk),
        .rst_n(ring_rst_n),
        .reset(ring_reset)
    );

    // Lanes
    // The lanes take no parameter override, because the hardened lane is one
    // block in every place. LANE_DEPTH here must equal the lane's own.
    logic [3:0]         rx_clk;
    logic [3:0]         rx_rst_n;
    logic [3:0][131:0]  rx_data;
    logic [3:0][135:0]  lane_word;
    logic [3:0]         lane_valid;
    logic [3:0]         lane_pop;
    logic [3:0][7:0]    lane_status;

    assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
    assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
    assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};

    sgr_lane u_lane0 (
        .rx_clk     (rx_clk[0]),
        .rx_rst_n   (rx_rst_n[0]),
        .rx_data    (rx_data[0]),
        .core_clk   (core_clk),
        .core_reset (lane_reset[0]),
        .lane_word  (lane_word[0]),
        .lane_valid (lane_valid[0]),
        .lane_pop   (lane_pop[0]),
        .lane_status(lane_status[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:5]),
        .scan_out   (scan_out[7:5])
    );

    sgr_lane u_lane1 (
        .rx_clk     (rx_clk[1]),
        .rx_rst_n   (rx_rst_n[1]),
        .rx_data    (rx_data[1]),
        .core_clk   (core_clk),
        .core_reset (lane_reset[1]),
        .lane_word  (lane_word[1]),
        .lane_valid (lane_valid[1]),
        .lane_pop   (lane_pop[1]),
        .lane_status(lane_status[1]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[10:8]),
        .scan_out   (scan_out[10:8])
    );

    sgr_lane u_lane2 (
        .rx_clk     (rx_clk[2]),
        .rx_rst_n   (rx_rst_n[2]),
        .rx_data    (rx_data[2]),
        .core_clk   (core_clk),
        .core_reset (lane_reset[2]),
        .lane_word  (lane_word[2]),
        .lane_valid (lane_valid[2]),
        .lane_pop   (lane_pop[2]),
        .lane_status(lane_status[2]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[13:11]),
        .scan_out   (scan_out[13:11])
    );

    sgr_lane u_lane3 (
        .rx_clk     (rx_clk[3]),
        .rx_rst_n   (rx_rst_n[3]),
        .rx_data    (rx_data[3]),
        .core_clk   (core_clk),
        .core_reset (lane_reset[3]),
        .lane_word  (lane_word[3]),
        .lane_valid (lane_valid[3]),
        .lane_pop   (lane_pop[3]),
        .lane_status(lane_status[3]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[16:14]),
        .scan_out   (scan_out[16:14])
    );

    // Top chains are stitched after placement
    assign scan_out[4:0] = '0;

    // Deskew and merge
    logic [7:0][67:0]  group_blocks;
    logic [7:0][67:0]  prev_blocks;
    logic              group_load;
    logic              prev_valid;
    logic [12:0]       prev_seq;
    logic [47:0]       group_time;
    logic              beat_valid;
    logic              beat_abort;
    logic [1:0][67:0]  beat_blocks;
    logic [2:0]        beat_block;
    logic [12:0]       beat_seq;
    logic [63:0]       beat_time;
    logic              beat_ready;
    logic [3:0][7:0]   status_q;
    logic              deskewed;
    logic              deskew_drop;
    logic [63:0]       time_now;

    sgr_merge #(.LANE_DEPTH(LANE_DEPTH)) u_merge (
        .core_clk    (core_clk),
        .core_reset  (unit_reset[UNIT_MERGE]),
        .scan_en     (scan_en),
        .lane_word   (lane_word),
        .lane_valid  (lane_valid),
        .lane_status (lane_status),
        .lane_pop    (lane_pop),
        .time_now    (time_now),
        .group_blocks(group_blocks),
        .prev_blocks (prev_blocks),
        .group_load  (group_load),
        .prev_valid  (prev_valid),
        .prev_seq    (prev_seq),
        .group_time  (group_time),
        .beat_valid  (beat_valid),
        .beat_abort  (beat_abort),
        .beat_blocks (beat_blocks),
        .beat_block  (beat_block),
        .beat_seq    (beat_seq),
        .beat_time   (beat_time),
        .beat_ready  (beat_ready),
        .status_q    (status_q),
        .deskewed    (deskewed),
        .drop_event  (deskew_drop)
    );

    // Frame alignment and FCS
    logic         frame_valid;
    logic [127:0] frame_data;
    logic [4:0]   frame_count;
    logic         frame_first;
    logic         frame_last;
    logic         frame_bad;
    logic [15:0]  frame_tag;
    logic [63:0]  frame_time;
    logic [15:0]  frame_length;
    logic         verdict_valid;
    logic         verdict_good;
    logic [15:0]  verdict_tag;
    logic         fcs_error;

    sgr_frame_align u_frame_align (
        .core_clk   (core_clk),
        .core_reset (unit_reset[UNIT_ALIGN]),
        .scan_en    (scan_en),
        .beat_valid (beat_valid),
        .beat_abort (beat_abort),
        .beat_blocks(beat_blocks),
        .beat_block (beat_block),
        .beat_seq   (beat_seq),
        .beat_time  (beat_time),
        .beat_ready (beat_ready),
        .out_valid  (frame_valid),
        .out_data   (frame_data),
        .out_count  (frame_count),
        .out_first  (frame_first),
        .out_last   (frame_last),
        .out_bad    (frame_bad),
        .out_tag    (frame_tag),
        .out_time   (frame_time),
        .out_length (frame_length)
    );

    sgr_fcs u_fcs (
        .core_clk     (core_clk),
        .core_reset   (unit_reset[UNIT_FCS]),
        .scan_en      (scan_en),
        .in_valid     (frame_valid),
        .in_data      (frame_data),
        .in_count     (frame_count),
        .in_last      (frame_last),
        .in_bad       (frame_bad),
        .in_tag       (frame_tag),
        .in_length    (frame_length),
        .verdict_valid(verdict_valid),
        .verdict_good (verdict_good),
        .verdict_tag  (verdict_tag),
        .error_event  (fcs_error)
    );

    // Field extraction
    logic [7:0][63:0] session_keys;
    logic [63:0]      active_seed;
    logic             msg_valid;
    logic             msg_close;
    logic [1:0]       msg_kind;
    logic [2:0]       msg_session;
    logic [63:0]      msg_order_id;
    logic [7:0]       msg_bucket;
    logic [47:0]      msg_arrival;
    logic [31:0]      msg_seq;
    logic             msg_replay;
    logic [31:0]      msg_replay_seq;
    logic [15:0]      msg_tag;

    sgr_fields u_fields (
        .core_clk      (core_clk),
        .core_reset    (unit_reset[UNIT_FIELDS]),
        .scan_en       (scan_en),
        .group_blocks  (group_blocks),
        .prev_blocks   (prev_blocks),
        .group_load    (group_load),
        .prev_valid    (prev_valid),
        .prev_seq      (prev_seq),
        .group_time    (group_time),
        .session_keys  (session_keys),
        .active_seed   (active_seed),
        .msg_valid     (msg_valid),
        .msg_close     (msg_close),
        .msg_kind      (msg_kind),
        .msg_session   (msg_session),
        .msg_order_id  (msg_order_id),
        .msg_bucket    (msg_bucket),
        .msg_arrival   (msg_arrival),
        .msg_seq       (msg_seq),
        .msg_replay    (msg_replay),
        .msg_replay_seq(msg_replay_seq),
        .msg_tag       (msg_tag)
    );

    // Sequence check
    logic [7:0]       key_clear;
    logic             msg_verdict_valid;
    logic             msg_verdict_take;
    logic             rpl_req_valid;
    logic [2:0]       rpl_req_session;
    logic [31:0]      rpl_req_seq;
    logic             rsq_valid;
    logic [2:0]       rsq_session;
    logic [31:0]      rsq_first;
    logic [31:0]      rsq_last;
    logic             rsq_ready;
    logic             info_valid;
    logic             info_good;
    logic             info_message;
    logic [2:0]       info_session;
    logic [7:0][31:0] session_base;
    logic [7:0]       session_cleared;
    logic [7:0]       duplicate_event;
    logic [7:0]       beyond_event;

    sgr_seqcheck u_seqcheck (
        .core_clk          (core_clk),
        .core_reset        (unit_reset[UNIT_SEQCHECK]),
        .scan_en           (scan_en),
        .msg_valid         (msg_valid),
        .msg_session       (msg_session),
        .msg_seq           (msg_seq),
        .msg_replay        (msg_replay),
        .msg_replay_seq    (msg_replay_seq),
        .msg_tag           (msg_tag),
        .verdict_valid     (verdict_valid),
        .verdict_good      (verdict_good),
        .verdict_tag       (verdict_tag),
        .key_clear         (key_clear),
        .msg_verdict_valid (msg_verdict_valid),
        .msg_verdict_take  (msg_verdict_take),
        .rpl_req_valid     (rpl_req_valid),
        .rpl_req_session   (rpl_req_session),
        .rpl_req_seq       (rpl_req_seq),
        .rsq_valid         (rsq_valid),
        .rsq_session       (rsq_session),
        .rsq_first         (rsq_first),
        .rsq_last          (rsq_last),
        .rsq_ready         (rsq_ready),
        .frame_info_valid  (info_valid),
        .frame_info_good   (info_good),
        .frame_info_message(info_message),
        .frame_info_session(info_session),
        .session_base      (session_base),
        .session_cleared   (session_cleared),
        .duplicate_event   (duplicate_event),
        .beyond_event      (beyond_event)
    );

    // Order path
    logic         sweep_request;
    logic         sweep_busy;
    logic         sweep_load_seed;
    logic         rec_valid;
    logic [127:0] rec_data;
    logic         ev_insert_refused;
    logic         ev_miss;
    logic         ev_untracked;
    logic         ev_restore;
    logic         ev_replay_sent;
    logic         ev_unavailable;
    logic         ev_replay_dropped;
    logic         ev_resend_sent;

    sgr_order_path u_order (
        .core_clk         (core_clk),
        .core_reset       (order_reset),
        .scan_en          (scan_en),
        .ord_tdata        (ord_tdata),
        .ord_tkeep        (ord_tkeep),
        .ord_tlast        (ord_tlast),
        .ord_tvalid       (ord_tvalid),
        .ord_tready       (ord_tready),
        .rsd_tdata        (rsd_tdata),
        .rsd_tkeep        (rsd_tkeep),
        .rsd_tlast        (rsd_tlast),
        .rsd_tvalid       (rsd_tvalid),
        .rsd_tready       (rsd_tready),
        .time_now         (time_now),
        .session_keys     (session_keys),
        .active_seed      (active_seed),
        .sweep_request    (sweep_request),
        .sweep_busy       (sweep_busy),
        .sweep_load_seed  (sweep_load_seed),
        .msg_valid        (msg_valid),
        .msg_close        (msg_close),
        .msg_kind         (msg_kind),
        .msg_session      (msg_session),
        .msg_order_id     (msg_order_id),
        .msg_bucket       (msg_bucket),
        .msg_arrival      (msg_arrival),
        .msg_verdict_valid(msg_verdict_valid),
        .msg_verdict_take (msg_verdict_take),
        .rec_valid        (rec_valid),
        .rec_data         (rec_data),
        .rpl_req_valid    (rpl_req_valid),
        .rpl_req_session  (rpl_req_session),
        .rpl_req_seq      (rpl_req_seq),
        .rsq_valid        (rsq_valid),
        .rsq_session      (rsq_session),
        .rsq_first        (rsq_first),
        .rsq_last         (rsq_last),
        .rsq_ready        (rsq_ready),
        .ev_insert_refused(ev_insert_refused),
        .ev_miss          (ev_miss),
        .ev_untracked     (ev_untracked),
        .ev_restore       (ev_restore),
        .ev_replay_sent   (ev_replay_sent),
        .ev_unavailable   (ev_unavailable),
        .ev_replay_dropped(ev_replay_dropped),
        .ev_resend_sent   (ev_resend_sent)
    );

    // Host output
    logic frame_drop;
    logic record_drop;

    sgr_host_out u_host_out (
        .core_clk         (core_clk),
        .core_reset       (unit_reset[UNIT_HOST]),
        .scan_en          (scan_en),
        .in_valid         (frame_valid),
        .in_data          (frame_data),
        .in_count         (frame_count),
        .in_first         (frame_first),
        .in_last          (frame_last),
        .in_time          (frame_time),
        .in_length        (frame_length),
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
        .frame_drop_event (frame_drop),
        .record_drop_event(record_drop)
    );

    // Register ring and configuration
    logic [7:0][63:0]  shadow_keys;
    logic [63:0]       shadow_seed;
    logic [15:0]       shadow_trim;
    logic [7:0]        key_written;
    logic              apply_toggle;
    logic              sweep_toggle;
    logic              snapshot_toggle;
    logic              apply_ack;
    logic              sweep_ack;
    logic              snapshot_ack;
    logic [43:0][15:0] held_count;
    logic [7:0][31:0]  held_base;
    logic [4:0]        held_status;
    logic              held_valid;
    logic              sweep_busy_ring;
    logic              pair_clear;
    logic              pair_clear_done;

    sgr_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .scan_en        (scan_en),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .shadow_keys    (shadow_keys),
        .shadow_seed    (shadow_seed),
        .shadow_trim    (shadow_trim),
        .key_written    (key_written),
        .apply_toggle   (apply_toggle),
        .sweep_toggle   (sweep_toggle),
        .snapshot_toggle(snapshot_toggle),
        .apply_ack      (apply_ack),
        .sweep_ack      (sweep_ack),
        .snapshot_ack   (snapshot_ack),
        .core_sweep_busy(sweep_busy_ring),
        .pair_clear     (pair_clear),
        .pair_clear_done(pair_clear_done),
        .held_count     (held_count),
        .held_base      (held_base),
        .held_status    (held_status),
        .held_valid     (held_valid)
    );

    sgr_config u_config (
        .core_clk         (core_clk),
        .core_reset       (unit_reset[UNIT_CONFIG]),
        .ring_reset       (ring_reset),
        .scan_en          (scan_en),
        .apply_toggle     (apply_toggle),
        .sweep_toggle     (sweep_toggle),
        .snapshot_toggle  (snapshot_toggle),
        .apply_ack        (apply_ack),
        .sweep_ack        (sweep_ack),
        .snapshot_ack     (snapshot_ack),
        .pair_clear       (pair_clear),
        .pair_clear_done  (pair_clear_done),
        .shadow_keys      (shadow_keys),
        .shadow_seed      (shadow_seed),
        .shadow_trim      (shadow_trim),
        .key_written      (key_written),
        .time_now         (time_now),
        .session_keys     (session_keys),
        .active_seed      (active_seed),
        .key_clear        (key_clear),
        .sweep_request    (sweep_request),
        .sweep_busy       (sweep_busy),
        .sweep_busy_q     (sweep_busy_ring),
        .sweep_load_seed  (sweep_load_seed),
        .lane_status      (status_q),
        .deskewed         (deskewed),
        .deskew_drop      (deskew_drop),
        .frame_drop       (frame_drop),
        .record_drop      (record_drop),
        .fcs_error        (fcs_error),
        .ev_insert_refused(ev_insert_refused),
        .ev_miss          (ev_miss),
        .ev_untracked     (ev_untracked),
        .ev_restore       (ev_restore),
        .ev_replay_sent   (ev_replay_sent),
        .ev_unavailable   (ev_unavailable),
        .ev_replay_dropped(ev_replay_dropped),
        .ev_resend_sent   (ev_resend_sent),
        .duplicate_event  (duplicate_event),
        .beyond_event     (beyond_event),
        .session_base     (session_base),
        .session_cleared  (session_cleared),
        .held_count       (held_count),
        .held_base        (held_base),
        .held_status      (held_status),
        .held_valid       (held_valid)
    );

endmodule
