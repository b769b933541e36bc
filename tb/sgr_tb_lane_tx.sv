// Far-end lane transmitter

`timescale 1ns/1ps

module sgr_tb_lane_tx #(
    parameter int LANE = 0
) (
    input  logic         clk,
    output logic [131:0] rx_data
);

    import sgr_tb_pkg::*;

    logic [57:0] scrambler;
    logic [7:0] bip;
    logic [131:0] previous_pair;
    longint unsigned position;
    longint unsigned data_index;
    longint unsigned word_index;
    int loss_cycles;
    int loss_length;
    int loss_repeats;
    int loss_spacing;
    int loss_countdown;
    logic [63:0] marker_damage;
    bit started;
    logic [131:0] word_check [longint unsigned];
    logic [7:0] marker_bytes [4][3];

    initial begin
        rx_data = '0;
        previous_pair = '0;
        position = 0;
        data_index = 0;
        word_index = 0;
        loss_cycles = 0;
        loss_length = 0;
        loss_repeats = 0;
        loss_spacing = 0;
        loss_countdown = 0;
        marker_damage = '0;
        bip = 0;
        started = 0;
        marker_bytes[0] = '{8'h90, 8'h76, 8'h47};
        marker_bytes[1] = '{8'hF0, 8'hC4, 8'hE6};
        marker_bytes[2] = '{8'hC5, 8'h65, 8'h9B};
        marker_bytes[3] = '{8'hA2, 8'h79, 8'h3D};
    end

    // Load the model's line words for this lane
    task automatic load_checks();
        logic [167:0] entry;
        for (int index = 0; index < CHECK_DEPTH; index++) begin
            entry = check_mem[index];
            if (entry[167:164] == 4'd1 && int'(entry[163:160]) == LANE) begin
                word_check[longint'(entry[159:132])] = entry[131:0];
            end
        end
        scrambler = lane_seed[LANE];
        started = 1;
    endtask

    // Send zeros for cycles words, repeats times, one burst every spacing words
    task automatic lose(int cycles, int repeats = 1, int spacing = 0);
        loss_cycles = cycles;
        loss_length = cycles;
        loss_repeats = repeats - 1;
        loss_spacing = spacing;
        loss_countdown = spacing;
    endtask

    // Flip these payload bits of the next marker, which is then sent with its BIP3 over the damaged bits
    task automatic damage_next_marker(logic [63:0] mask);
        marker_damage = mask;
    endtask

    function automatic logic [7:0] bip_of(logic [65:0] block);
        logic [7:0] value;
        value = 0;
        for (int index = 0; index < 8; index++) begin
            value = value ^ block[2 + 8 * index +: 8];
        end
        value[3] = value[3] ^ block[0];
        value[4] = value[4] ^ block[1];
        return value;
    endfunction

    function automatic logic [63:0] scramble(logic [63:0] payload);
        logic [63:0] result;
        logic value;
        for (int index = 0; index < 64; index++) begin
            value = payload[index] ^ scrambler[38] ^ scrambler[57];
            scrambler = {scrambler[56:0], value};
            result[index] = value;
        end
        return result;
    endfunction

    // Next line block of this lane
    function automatic logic [65:0] next_line_block();
        logic [65:0] block;
        logic [73:0] source;
        logic [63:0] payload;
        int logical;
        logical = lane_logical[LANE];
        if (position >= longint'(first_marker) && (position - longint'(first_marker)) % AM_INTERVAL == 0) begin
            payload = {~bip, ~marker_bytes[logical][2], ~marker_bytes[logical][1], ~marker_bytes[logical][0],
                       bip, marker_bytes[logical][2], marker_bytes[logical][1], marker_bytes[logical][0]};
            payload = payload ^ marker_damage;
            marker_damage = '0;
            block = {payload, SYNC_CONTROL};
            bip = bip_of(block);
            position += 1;
            marker_count[LANE] += 1;
            return block;
        end
        source = stream_block(4 * data_index + longint'(logical));
        lane_next_stream[LANE] = 4 * data_index + longint'(logical) + 1;
        payload = scramble(source[65:2]);
        block = {payload, source[1:0]};
        bip = bip ^ bip_of(block);
        if (source[73]) begin
            block[2 + int'(source[72:66])] = ~block[2 + int'(source[72:66])];
        end
        data_index += 1;
        position += 1;
        return block;
    endfunction

    // Send two blocks a cycle, shifted by the lane's slip
    always @(negedge clk) begin
        logic [131:0] pair;
        logic [131:0] word;
        int slip;
        if (started) begin
            pair[65:0] = next_line_block();
            pair[131:66] = next_line_block();
            lane_position[LANE] = position;
            slip = lane_slip[LANE];
            if (slip == 0) begin
                word = pair;
            end else begin
                word = (pair << slip) | (previous_pair >> (132 - slip));
            end
            previous_pair = pair;
            if (word_check.exists(word_index)) begin
                if (word_check[word_index] != word) begin
                    fail($sformatf("lane %0d word %0d: bench sends %h, the model has %h",
                                   LANE, word_index, word, word_check[word_index]));
                end
            end
            word_index += 1;
            if (loss_cycles > 0) begin
                loss_cycles -= 1;
                word = '0;
            end
            if (loss_repeats > 0) begin
                loss_countdown -= 1;
                if (loss_countdown <= 0) begin
                    loss_repeats -= 1;
                    loss_countdown = loss_spacing;
                    loss_cycles = loss_length;
                end
            end
            rx_data <= word;
        end
    end

endmodule
