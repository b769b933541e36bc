// Lane word decode

module sgr_lane_decode (
    input  logic         rx_clk,
    input  logic         rx_reset,
    input  logic [131:0] plain_word,
    input  logic [1:0]   plain_marker,
    input  logic         plain_align_load,
    input  logic         plain_align_slot,
    output logic [135:0] decoded_word,
    output logic         decoded_align_load,
    output logic         decoded_align_slot
);

    logic [67:0] lane_block0;
    logic [67:0] lane_block1;

    sgr_lane_block_decode u_block0 (
        .block     (plain_word[65:0]),
        .marker    (plain_marker[0]),
        .lane_block(lane_block0)
    );

    sgr_lane_block_decode u_block1 (
        .block     (plain_word[131:66]),
        .marker    (plain_marker[1]),
        .lane_block(lane_block1)
    );

    always_ff @(posedge rx_clk) begin
        decoded_word <= {lane_block1, lane_block0};
    end

    always_ff @(posedge rx_clk) begin
        if (rx_reset) begin
            decoded_align_load <= 1'b0;
            decoded_align_slot <= 1'b0;
        end else begin
            decoded_align_load <= plain_align_load;
            decoded_align_slot <= plain_align_slot;
        end
    end

endmodule
