// Descrambler, two blocks a cycle

module sgr_lane_descrambler (
    input  logic         rx_clk,
    input  logic         rx_reset,
    input  logic [131:0] marked_word,
    input  logic [1:0]   marker_flag,
    input  logic         align_load,
    input  logic         align_slot,
    output logic [131:0] plain_word,
    output logic [1:0]   plain_marker,
    output logic         plain_align_load,
    output logic         plain_align_slot
);

    // Line payload bits, oldest in bit 0
    logic [57:0]  history;
    logic [121:0] extended0;
    logic [121:0] extended1;
    logic [57:0]  history1;
    logic [57:0]  history_next;
    logic [63:0]  payload0;
    logic [63:0]  payload1;

    // Descramble the earlier block
    assign extended0 = {marked_word[65:2], history};
    assign payload0 = extended0[121:58] ^ extended0[82:19] ^ extended0[63:0];

    // A marker leaves the state as it was
    assign history1 = marker_flag[0] ? history : extended0[121:64];

    // Descramble the later block
    assign extended1 = {marked_word[131:68], history1};
    assign payload1 = extended1[121:58] ^ extended1[82:19] ^ extended1[63:0];
    assign history_next = marker_flag[1] ? history1 : extended1[121:64];

    always_ff @(posedge rx_clk) begin
        if (rx_reset) begin
            history <= '0;
        end else begin
            history <= history_next;
        end
    end

    // Register both blocks, markers unchanged
    always_ff @(posedge rx_clk) begin
        plain_word[1:0] <= marked_word[1:0];
        plain_word[67:66] <= marked_word[67:66];
        if (marker_flag[0]) begin
            plain_word[65:2] <= marked_word[65:2];
        end else begin
            plain_word[65:2] <= payload0;
        end
        if (marker_flag[1]) begin
            plain_word[131:68] <= marked_word[131:68];
        end else begin
            plain_word[131:68] <= payload1;
        end
    end

    always_ff @(posedge rx_clk) begin
        if (rx_reset) begin
            plain_marker <= '0;
            plain_align_load <= 1'b0;
            plain_align_slot <= 1'b0;
        end else begin
            plain_marker <= marker_flag;
            plain_align_load <= align_load;
            plain_align_slot <= align_slot;
        end
    end

endmodule
