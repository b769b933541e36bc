// Frame check sequence

module sgr_fcs (
    input  logic         core_clk,
    input  logic         core_reset,

    // Aligned frame beats
    input  logic         in_valid,
    input  logic [127:0] in_data,
    input  logic [4:0]   in_count,
    input  logic         in_last,
    input  logic         in_bad,
    input  logic [15:0]  in_tag,
    input  logic [15:0]  in_length,

    // One verdict a frame, in frame order
    output logic         verdict_valid,
    output logic         verdict_good,
    output logic [15:0]  verdict_tag,
    output logic         error_event
);

    localparam logic [31:0] CRC_POLY = 32'hEDB88320;
    localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;
    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam logic [15:0] LENGTH_MIN = 16'd64;
    localparam logic [15:0] LENGTH_MAX = 16'd1518;

    // Serial CRC steps, used only to build the matrices below
    function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [127:0] data, input int bits);
        logic [31:0] value;
        value = state;
        for (int i = 0; i < bits; i++) begin
            value = (value[0] ^ data[i]) ? ((value >> 1) ^ CRC_POLY) : (value >> 1);
        end
        return value;
    endfunction

    // Build the data matrix: row i selects the data bits that feed state bit i
    function automatic logic [4095:0] data_matrix();
        logic [4095:0] rows;
        logic [31:0]   column;
        rows = '0;
        for (int j = 0; j < 128; j++) begin
            column = crc_serial(32'd0, 128'd1 << j, 128);
            for (int i = 0; i < 32; i++) begin
                rows[128*i + j] = column[i];
            end
        end
        return rows;
    endfunction

    // Build the state matrix for a run of zero bits
    function automatic logic [1023:0] zero_matrix(input int bits);
        logic [1023:0] rows;
        logic [31:0]   column;
        rows = '0;
        for (int j = 0; j < 32; j++) begin
            column = crc_serial(32'd1 << j, 128'd0, bits);
            for (int i = 0; i < 32; i++) begin
                rows[32*i + j] = column[i];
            end
        end
        return rows;
    endfunction

    localparam logic [4095:0] DATA_ROWS = data_matrix();
    localparam logic [1023:0] ZERO_8 = zero_matrix(8);
    localparam logic [1023:0] ZERO_16 = zero_matrix(16);
    localparam logic [1023:0] ZERO_24 = zero_matrix(24);
    localparam logic [1023:0] ZERO_32 = zero_matrix(32);
    localparam logic [1023:0] ZERO_64 = zero_matrix(64);
    localparam logic [1023:0] ZERO_96 = zero_matrix(96);
    localparam logic [1023:0] ZERO_128 = zero_matrix(128);

    // Apply a matrix as one balanced XOR tree for each state bit
    function automatic logic [31:0] apply_data(input logic [127:0] data);
        logic [31:0] value;
        for (int i = 0; i < 32; i++) begin
            value[i] = ^(data & DATA_ROWS[128*i +: 128]);
        end
        return value;
    endfunction

    function automatic logic [31:0] apply_zero(input logic [1023:0] rows, input logic [31:0] state);
        logic [31:0] value;
        for (int i = 0; i < 32; i++) begin
            value[i] = ^(state & rows[32*i +: 32]);
        end
        return value;
    endfunction

    // Stage 1: data term, last bytes moved to the top of the beat
    // The last beat is fed as leading zeros and then its bytes, so only the
    // state term depends on the byte count.
    logic [127:0] data_shifted;
    logic [7:0]   shift_bits;

    always_comb begin
        shift_bits = 8'd128 - {in_count, 3'b000};
        data_shifted = in_last ? (in_data << shift_bits) : in_data;
    end

    logic        term_valid;
    logic [31:0] term_data;
    logic        term_last;
    logic        term_bad;
    logic [4:0]  term_count;
    logic [15:0] term_tag;
    logic [15:0] term_length;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            term_valid <= 1'b0;
            term_data <= '0;
            term_last <= 1'b0;
            term_bad <= 1'b0;
            term_count <= '0;
            term_tag <= '0;
            term_length <= '0;
        end else begin
            term_valid <= in_valid;
            if (in_valid) begin
                term_data <= apply_data(data_shifted);
                term_last <= in_last;
                term_bad <= in_bad;
                term_count <= in_count;
                term_tag <= in_tag;
                term_length <= in_length;
            end
        end
    end

    // Stage 2: running state, and the last beat's odd bytes
    logic [31:0] crc_state;
    logic        tail_valid;
    logic [31:0] tail_state;
    logic [31:0] tail_data;
    logic [2:0]  tail_words;
    logic        tail_bad;
    logic [15:0] tail_tag;
    logic [15:0] tail_length;
    logic [31:0] odd_state;

    always_comb begin
        case (term_count[1:0])
            2'd1:    odd_state = apply_zero(ZERO_8, crc_state);
            2'd2:    odd_state = apply_zero(ZERO_16, crc_state);
            2'd3:    odd_state = apply_zero(ZERO_24, crc_state);
            default: odd_state = crc_state;
        endcase
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            crc_state <= CRC_INIT;
            tail_valid <= 1'b0;
            tail_state <= '0;
            tail_data <= '0;
            tail_words <= '0;
            tail_bad <= 1'b0;
            tail_tag <= '0;
            tail_length <= '0;
        end else begin
            tail_valid <= term_valid & term_last;
            if (term_valid & term_last) begin
                crc_state <= CRC_INIT;
                tail_state <= odd_state;
                tail_data <= term_data;
                tail_words <= term_count[4:2];
                tail_bad <= term_bad;
                tail_tag <= term_tag;
                tail_length <= term_length;
            end else if (term_valid) begin
                crc_state <= apply_zero(ZERO_128, crc_state) ^ term_data;
            end
        end
    end

    // Stage 3: whole words of the last beat
    logic [31:0] final_next;

    always_comb begin
        case (tail_words)
            3'd1:    final_next = apply_zero(ZERO_32, tail_state) ^ tail_data;
            3'd2:    final_next = apply_zero(ZERO_64, tail_state) ^ tail_data;
            3'd3:    final_next = apply_zero(ZERO_96, tail_state) ^ tail_data;
            3'd4:    final_next = apply_zero(ZERO_128, tail_state) ^ tail_data;
            default: final_next = tail_state ^ tail_data;
        endcase
    end

    logic        check_valid;
    logic [31:0] check_state;
    logic        check_bad;
    logic [15:0] check_tag;
    logic        check_length_ok;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            check_valid <= 1'b0;
            check_state <= '0;
            check_bad <= 1'b0;
            check_tag <= '0;
            check_length_ok <= 1'b0;
        end else begin
            check_valid <= tail_valid;
            if (tail_valid) begin
                check_state <= final_next;
                check_bad <= tail_bad;
                check_tag <= tail_tag;
                check_length_ok <= (tail_length >= LENGTH_MIN) & (tail_length <= LENGTH_MAX);
            end
        end
    end

    // Stage 4: verdict
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            verdict_valid <= 1'b0;
            verdict_good <= 1'b0;
            verdict_tag <= '0;
            error_event <= 1'b0;
        end else begin
            verdict_valid <= check_valid;
            verdict_good <= check_valid & !check_bad & check_length_ok & (check_state == CRC_RESIDUE);
            verdict_tag <= check_tag;
            error_event <= check_valid & (check_bad | !check_length_ok | (check_state != CRC_RESIDUE));
        end
    end

endmodule
