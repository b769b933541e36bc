// Alignment marker lock and BIP-8

module sgr_lane_marker_lock #(
    parameter int AM_INTERVAL = 16384
) (
    input  logic         rx_clk,
    input  logic         rx_reset,
    input  logic [131:0] aligned_word,
    input  logic         block_lock,
    output logic [131:0] marked_word,
    output logic [1:0]   marker_flag,
    output logic         align_load,
    output logic         align_slot,
    output logic         marker_lock,
    output logic [1:0]   logical_lane,
    output logic         bip_error
);

    localparam int HALF = AM_INTERVAL / 2;
    localparam int PHASE_WIDTH = $clog2(HALF);
    localparam logic [PHASE_WIDTH-1:0] LAST_PHASE = PHASE_WIDTH'(HALF - 1);

    // M2 M1 M0 of logical lanes 3 down to 0
    localparam logic [95:0] MARKER_CODES = {24'h3D79A2, 24'h9B65C5, 24'hE6C4F0, 24'h477690};

    typedef enum logic [1:0] {
        SEARCH,
        CANDIDATE,
        LOCKED
    } state_t;

    state_t                 state;
    logic [PHASE_WIDTH-1:0] phase;
    logic                   marker_slot;
    logic [1:0]             marker_lane;
    logic [1:0]             bad_count;
    logic [7:0]             bip_sum;

    logic [65:0]            block0;
    logic [65:0]            block1;
    logic [3:0]             lane_match0;
    logic [3:0]             lane_match1;
    logic [1:0]             found;
    logic [1:0]             found_lane0;
    logic [1:0]             found_lane1;
    logic [7:0]             block_bip0;
    logic [7:0]             block_bip1;
    logic                   expected;
    logic                   slot_match;
    logic                   good_marker;
    logic                   take_candidate;
    logic                   candidate_slot;
    logic [1:0]             candidate_lane;
    logic                   restart_slot;
    logic [7:0]             bip_check;
    logic [7:0]             received_bip;

    assign block0 = aligned_word[65:0];
    assign block1 = aligned_word[131:66];

    // Match the marker patterns, BIP bytes ignored
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign lane_match0[lane] = (block0[1:0] == 2'b01)
            && (block0[25:2] == MARKER_CODES[24 * lane +: 24])
            && (block0[57:34] == ~MARKER_CODES[24 * lane +: 24]);
        assign lane_match1[lane] = (block1[1:0] == 2'b01)
            && (block1[25:2] == MARKER_CODES[24 * lane +: 24])
            && (block1[57:34] == ~MARKER_CODES[24 * lane +: 24]);
    end

    assign found[0] = |lane_match0;
    assign found[1] = |lane_match1;
    assign found_lane0 = {lane_match0[3] | lane_match0[2], lane_match0[3] | lane_match0[1]};
    assign found_lane1 = {lane_match1[3] | lane_match1[2], lane_match1[3] | lane_match1[1]};

    function automatic logic [7:0] line_bip(input logic [65:0] line_block);
        logic [7:0] sum;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            sum[bit_index] = ^(line_block[65:2] & (64'h0101_0101_0101_0101 << bit_index));
        end
        sum[3] = sum[3] ^ line_block[0];
        sum[4] = sum[4] ^ line_block[1];
        return sum;
    endfunction

    // Add up each block's line bits into BIP-8
    assign block_bip0 = line_bip(block0);
    assign block_bip1 = line_bip(block1);

    // Decide on this word
    assign expected = (state != SEARCH) && (phase == '0);
    assign slot_match = marker_slot ? lane_match1[marker_lane] : lane_match0[marker_lane];
    assign good_marker = expected && slot_match;
    assign take_candidate = (|found) && ((state == SEARCH) || ((state == CANDIDATE) && expected && !slot_match));
    assign candidate_slot = !found[0];
    assign candidate_lane = candidate_slot ? found_lane1 : found_lane0;
    assign restart_slot = take_candidate ? candidate_slot : marker_slot;
    assign bip_check = restart_slot ? (bip_sum ^ block_bip0) : bip_sum;
    assign received_bip = marker_slot ? block1[33:26] : block0[33:26];

    // Track the marker position and lock
    always_ff @(posedge rx_clk) begin
        if (rx_reset || !block_lock) begin
            state <= SEARCH;
            phase <= '0;
            marker_slot <= 1'b0;
            bad_count <= '0;
            marker_lock <= 1'b0;
        end else begin
            if (take_candidate) begin
                phase <= PHASE_WIDTH'(1);
            end else if (phase == LAST_PHASE) begin
                phase <= '0;
            end else begin
                phase <= phase + 1'b1;
            end

            if (take_candidate) begin
                state <= CANDIDATE;
                marker_slot <= candidate_slot;
            end else if (state == CANDIDATE && expected && slot_match) begin
                state <= LOCKED;
                bad_count <= '0;
                marker_lock <= 1'b1;
            end else if (state == CANDIDATE && expected) begin
                state <= SEARCH;
            end else if (state == LOCKED && expected && slot_match) begin
                bad_count <= '0;
            end else if (state == LOCKED && expected) begin
                bad_count <= bad_count + 1'b1;
                if (bad_count == 2'd3) begin
                    state <= SEARCH;
                    marker_lock <= 1'b0;
                end
            end
        end
    end

    // Report the lane from the first marker, so that it is stable well
    // before marker_lock rises at the core side
    always_ff @(posedge rx_clk) begin
        if (rx_reset) begin
            marker_lane <= '0;
        end else if (take_candidate) begin
            marker_lane <= candidate_lane;
        end
    end

    assign logical_lane = marker_lane;

    // Restart BIP-8 at every marker position
    always_ff @(posedge rx_clk) begin
        if (rx_reset) begin
            bip_sum <= '0;
            bip_error <= 1'b0;
        end else begin
            bip_error <= good_marker && (bip_check != received_bip);
            if (take_candidate || expected) begin
                if (restart_slot) begin
                    bip_sum <= block_bip1;
                end else begin
                    bip_sum <= block_bip0 ^ block_bip1;
                end
            end else begin
                bip_sum <= bip_sum ^ block_bip0 ^ block_bip1;
            end
        end
    end

    // Pass the blocks on with their marker flags
    always_ff @(posedge rx_clk) begin
        marked_word <= aligned_word;
    end

    always_ff @(posedge rx_clk) begin
        if (rx_reset) begin
            marker_flag <= '0;
            align_load <= 1'b0;
            align_slot <= 1'b0;
        end else begin
            if (state == LOCKED) begin
                marker_flag[0] <= expected && !marker_slot;
                marker_flag[1] <= expected && marker_slot;
            end else begin
                marker_flag <= found;
            end
            align_load <= (state == CANDIDATE) && good_marker;
            align_slot <= marker_slot;
        end
    end

endmodule
