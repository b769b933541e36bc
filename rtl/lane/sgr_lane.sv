// Receive lane

module sgr_lane #(
    parameter int LANE_DEPTH = 14,
    parameter int AM_INTERVAL = 16384
) (
    input  logic         rx_clk,
    input  logic         rx_rst_n,
    input  logic [131:0] rx_data,
    input  logic         core_clk,
    input  logic         core_reset,
    output logic [135:0] lane_word,
    output logic         lane_valid,
    input  logic         lane_pop,
    output logic [7:0]   lane_status,
    input  logic         scan_en,
    input  logic [2:0]   scan_in,
    output logic [2:0]   scan_out
);

    localparam int POINTER_WIDTH = $clog2(2 * LANE_DEPTH);

    logic                             rx_reset;
    logic                             pointer_reset;
    logic                             ptr_reset_pending;
    logic [131:0]                     line_word;
    logic [131:0]                     aligned_word;
    logic                             block_lock;
    logic [131:0]                     marked_word;
    logic [1:0]                       marker_flag;
    logic                             align_load;
    logic                             align_slot;
    logic                             marker_lock;
    logic [1:0]                       logical_lane;
    logic                             bip_error;
    logic [131:0]                     plain_word;
    logic [1:0]                       plain_marker;
    logic                             plain_align_load;
    logic                             plain_align_slot;
    logic [135:0]                     decoded_word;
    logic                             decoded_align_load;
    logic                             decoded_align_slot;
    logic [135:0]                     write_word;
    logic [POINTER_WIDTH-1:0]         wr_gray;
    logic [POINTER_WIDTH-1:0]         rd_gray;
    logic [LANE_DEPTH-1:0]            write_enable;
    logic [LANE_DEPTH-1:0][135:0]     entry_word;
    logic                             holding;
    logic                             flushing;
    logic                             buffer_event;
    logic                             reset_event;

    // Chains are stitched after placement
    assign scan_out = '0;

    sgr_lane_reset u_reset (
        .rx_clk           (rx_clk),
        .rx_rst_n         (rx_rst_n),
        .core_reset       (core_reset),
        .rx_reset         (rx_reset),
        .pointer_reset    (pointer_reset),
        .ptr_reset_pending(ptr_reset_pending)
    );

    // Receive path on rx_clk
    sgr_lane_input u_input (
        .rx_clk   (rx_clk),
        .rx_data  (rx_data),
        .line_word(line_word)
    );

    sgr_lane_block_lock u_block_lock (
        .rx_clk      (rx_clk),
        .rx_reset    (rx_reset),
        .line_word   (line_word),
        .aligned_word(aligned_word),
        .block_lock  (block_lock)
    );

    sgr_lane_marker_lock #(
        .AM_INTERVAL(AM_INTERVAL)
    ) u_marker_lock (
        .rx_clk      (rx_clk),
        .rx_reset    (rx_reset),
        .aligned_word(aligned_word),
        .block_lock  (block_lock),
        .marked_word (marked_word),
        .marker_flag (marker_flag),
        .align_load  (align_load),
        .align_slot  (align_slot),
        .marker_lock (marker_lock),
        .logical_lane(logical_lane),
        .bip_error   (bip_error)
    );

    sgr_lane_descrambler u_descrambler (
        .rx_clk          (rx_clk),
        .rx_reset        (rx_reset),
        .marked_word     (marked_word),
        .marker_flag     (marker_flag),
        .align_load      (align_load),
        .align_slot      (align_slot),
        .plain_word      (plain_word),
        .plain_marker    (plain_marker),
        .plain_align_load(plain_align_load),
        .plain_align_slot(plain_align_slot)
    );

    sgr_lane_decode u_decode (
        .rx_clk            (rx_clk),
        .rx_reset          (rx_reset),
        .plain_word        (plain_word),
        .plain_marker      (plain_marker),
        .plain_align_load  (plain_align_load),
        .plain_align_slot  (plain_align_slot),
        .decoded_word      (decoded_word),
        .decoded_align_load(decoded_align_load),
        .decoded_align_slot(decoded_align_slot)
    );

    sgr_lane_word_align u_word_align (
        .rx_clk            (rx_clk),
        .rx_reset          (rx_reset),
        .decoded_word      (decoded_word),
        .decoded_align_load(decoded_align_load),
        .decoded_align_slot(decoded_align_slot),
        .write_word        (write_word)
    );

    // Lane buffer
    sgr_lane_write #(
        .DEPTH(LANE_DEPTH),
        .WIDTH(POINTER_WIDTH)
    ) u_write (
        .rx_clk       (rx_clk),
        .rx_reset     (rx_reset),
        .pointer_reset(pointer_reset),
        .rd_gray      (rd_gray),
        .wr_gray      (wr_gray),
        .write_enable (write_enable)
    );

    sgr_lane_entries #(
        .DEPTH(LANE_DEPTH)
    ) u_entries (
        .rx_clk      (rx_clk),
        .scan_en     (scan_en),
        .write_enable(write_enable),
        .write_word  (write_word),
        .entry_word  (entry_word)
    );

    sgr_lane_read #(
        .DEPTH(LANE_DEPTH),
        .WIDTH(POINTER_WIDTH)
    ) u_read (
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .wr_gray          (wr_gray),
        .ptr_reset_pending(ptr_reset_pending),
        .reset_event      (reset_event),
        .entry_word       (entry_word),
        .lane_pop         (lane_pop),
        .scan_en          (scan_en),
        .rd_gray          (rd_gray),
        .lane_word        (lane_word),
        .lane_valid       (lane_valid),
        .holding          (holding),
        .flushing         (flushing),
        .buffer_event     (buffer_event)
    );

    // Status
    sgr_lane_status u_status (
        .rx_clk       (rx_clk),
        .rx_reset     (rx_reset),
        .pointer_reset(pointer_reset),
        .block_lock   (block_lock),
        .marker_lock  (marker_lock),
        .logical_lane (logical_lane),
        .bip_error    (bip_error),
        .core_clk     (core_clk),
        .core_reset   (core_reset),
        .holding      (holding),
        .flushing     (flushing),
        .buffer_event (buffer_event),
        .reset_event  (reset_event),
        .lane_status  (lane_status)
    );

endmodule
