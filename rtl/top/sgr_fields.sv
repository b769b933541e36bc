// Message field extraction

module sgr_fields (
    input  logic                  core_clk,
    input  logic                  core_reset,
    input  logic                  scan_en,

    // Group register and the group before it
    input  logic [7:0][67:0]      group_blocks,
    input  logic [7:0][67:0]      prev_blocks,
    input  logic                  group_load,
    input  logic                  prev_valid,
    input  logic [12:0]           prev_seq,
    input  logic [47:0]           group_time,

    input  logic [7:0][63:0]      session_keys,
    input  logic [63:0]           active_seed,

    // Venue message, loaded at edge 2
    output logic                  msg_valid,
    output logic                  msg_close,
    output logic [1:0]            msg_kind,
    output logic [2:0]            msg_session,
    output logic [63:0]           msg_order_id,
    output logic [7:0]            msg_bucket,
    output logic [47:0]           msg_arrival,
    output logic [31:0]           msg_seq,
    output logic                  msg_replay,
    output logic [31:0]           msg_replay_seq,
    output logic [15:0]           msg_tag
);

    localparam logic [3:0] KIND_DATA = 4'd0;
    localparam logic [3:0] KIND_START0 = 4'd1;
    localparam logic [3:0] KIND_START4 = 4'd2;

    // Find the frame whose byte 59 is in this group
    // Its start block must be in the previous group, and the eight blocks
    // after the start hold frame bytes 0 to 59 for either start kind.
    logic [15:0][67:0] blocks;
    logic [15:0][3:0]  kinds;
    logic [15:0]       block_data;
    logic [15:0]       position_hit;
    logic [1087:0]     blocks_flat;

    always_comb begin
        blocks = {group_blocks, prev_blocks};
        blocks_flat = blocks;
        for (int i = 0; i < 16; i++) begin
            kinds[i] = blocks_flat[68*i + 64 +: 4];
            block_data[i] = kinds[i] == KIND_DATA;
        end
        for (int p = 0; p < 16; p++) begin
            position_hit[p] = group_load & prev_valid & (&block_data[p/2 + 1 +: 8]);
            if (p % 2 == 0) begin
                position_hit[p] = position_hit[p] & (kinds[p/2] == KIND_START0);
            end else begin
                position_hit[p] = position_hit[p] & (kinds[p/2] == KIND_START4);
            end
        end
    end

    // Select the frame bytes by start position
    // Frame byte f sits at window byte 8 + 4p + f for start position p.
    logic [127:0][7:0] window;
    logic [63:0][7:0]  frame;
    logic [67:0]       window_block;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            window_block = blocks[i];
            for (int j = 0; j < 8; j++) begin
                window[8*i + j] = window_block[8*j +: 8];
            end
        end
        frame = '0;
        for (int f = 12; f < 56; f++) begin
            for (int p = 0; p < 16; p++) begin
                frame[f] = frame[f] | ({8{position_hit[p]}} & window[8 + 4*p + f]);
            end
        end
    end

    // Check the headers and match the session key
    logic [63:0] key;
    logic [7:0]  key_hit;
    logic        header_ok;
    logic        matched;
    logic [2:0]  session;

    always_comb begin
        key = {frame[26], frame[27], frame[28], frame[29], frame[34], frame[35], frame[36], frame[37]};
        header_ok = (|position_hit) & (frame[12] == 8'h08) & (frame[13] == 8'h00) & (frame[14] == 8'h45) & (frame[23] == 8'd17);
        for (int i = 0; i < 8; i++) begin
            key_hit[i] = (session_keys[i] == key) & (session_keys[i] != '0);
        end
        matched = |key_hit;
        session = '0;
        for (int i = 7; i >= 0; i--) begin
            if (key_hit[i]) begin
                session = 3'(i);
            end
        end
    end

    // Decode the type and hash the order ID
    logic [63:0] order_id;
    logic [63:0] hash_input;
    logic [7:0]  bucket;
    logic [7:0]  fold_byte;
    logic        close;
    logic [1:0]  kind;

    always_comb begin
        order_id = {frame[48], frame[49], frame[50], frame[51], frame[52], frame[53], frame[54], frame[55]};
        hash_input = order_id ^ active_seed;
        bucket = '0;
        for (int k = 0; k < 8; k++) begin
            fold_byte = hash_input[8*k +: 8];
            bucket = bucket ^ ((fold_byte << k) | (fold_byte >> (8 - k)));
        end
        close = 1'b1;
        kind = 2'd0;
        case (frame[42])
            8'h41:   kind = 2'd0;
            8'h52:   kind = 2'd1;
            8'h45:   kind = 2'd2;
            default: close = 1'b0;
        endcase
    end

    // Find the start block for the frame tag
    logic [2:0] start_block;

    always_comb begin
        start_block = '0;
        for (int p = 0; p < 16; p++) begin
            if (position_hit[p]) begin
                start_block = 3'(p / 2);
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            msg_valid <= 1'b0;
        end else begin
            msg_valid <= header_ok & matched;
        end
    end

    // Load the fields whenever a frame's byte 59 is in the group
    // The fields have no reset, because msg_valid qualifies every use. A
    // Q message's requested number is the top half of the order ID field.
    logic found;
    logic fields_clock;

    assign found = |position_hit;

    sgr_icg u_fields_icg (
        .clk        (core_clk),
        .enable     (found),
        .test_enable(scan_en),
        .gclk       (fields_clock)
    );

    always_ff @(posedge fields_clock) begin
        msg_close <= close;
        msg_kind <= kind;
        msg_session <= session;
        msg_order_id <= order_id;
        msg_bucket <= bucket;
        msg_arrival <= group_time;
        msg_seq <= {frame[44], frame[45], frame[46], frame[47]};
        msg_replay <= frame[42] == 8'h51;
        msg_tag <= {prev_seq, start_block};
    end

    assign msg_replay_seq = msg_order_id[63:32];

endmodule
