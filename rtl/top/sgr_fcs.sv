// Frame check sequence

module sgr_fcs (
    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         scan_en,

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

    // Serial CRC steps, used only to build the constants below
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

    // Build the state matrix for one beat of 128 bits
    function automatic logic [1023:0] state_matrix();
        logic [1023:0] rows;
        logic [31:0]   column;
        rows = '0;
        for (int j = 0; j < 32; j++) begin
            column = crc_serial(32'd1 << j, 128'd0, 128);
            for (int i = 0; i < 32; i++) begin
                rows[32*i + j] = column[i];
            end
        end
        return rows;
    endfunction

    // Build the residue seen after k zero bytes, for k = 0 to 16
    function automatic logic [543:0] residue_table();
        logic [543:0] residues;
        for (int k = 0; k <= 16; k++) begin
            residues[32*k +: 32] = crc_serial(CRC_RESIDUE, 128'd0, 8*k);
        end
        return residues;
    endfunction

    localparam logic [4095:0] DATA_ROWS = data_matrix();
    localparam logic [1023:0] STATE_ROWS = state_matrix();
    localparam logic [543:0] RESIDUES = residue_table();

    // Stage 1: data term of the beat
    // The last beat is taken whole. Its bytes past the frame's end are zero,
    // because frame alignment masks them.
    logic        term_valid;
    logic [31:0] term_data;
    logic        term_last;
    logic        term_bad;
    logic [4:0]  term_count;
    logic [15:0] term_tag;
    logic        term_length_ok;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= in_valid;
        end
    end

    logic term_clock;

    sgr_icg u_term_icg (
        .clk        (core_clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gclk       (term_clock)
    );

    always_ff @(posedge term_clock) begin
        for (int i = 0; i < 32; i++) begin
            term_data[i] <= ^(in_data & DATA_ROWS[128*i +: 128]);
        end
        term_last <= in_last;
        term_bad <= in_bad;
        term_count <= in_count;
        term_tag <= in_tag;
        term_length_ok <= (in_length >= LENGTH_MIN) & (in_length <= LENGTH_MAX);
    end

    // Stage 2: running state, and the check at the last beat
    // Zero bytes after the FCS move a good frame's residue to a known value,
    // so the state after the whole last beat is compared with the residue
    // for its number of zero bytes.
    logic [31:0] crc_state;
    logic [31:0] beat_state;
    logic [31:0] residue;
    logic [4:0]  zero_bytes;

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            beat_state[i] = (^(crc_state & STATE_ROWS[32*i +: 32])) ^ term_data[i];
        end
        zero_bytes = 5'd16 - term_count;
        residue = '0;
        for (int k = 0; k <= 16; k++) begin
            if (zero_bytes == 5'(k)) begin
                residue = RESIDUES[32*k +: 32];
            end
        end
    end

    logic        check_valid;
    logic        check_good;
    logic [15:0] check_tag;

    logic state_clock;

    sgr_icg u_state_icg (
        .clk        (core_clk),
        .enable     (term_valid | core_reset),
        .test_enable(scan_en),
        .gclk       (state_clock)
    );

    always_ff @(posedge state_clock) begin
        if (core_reset | term_last) begin
            crc_state <= CRC_INIT;
        end else begin
            crc_state <= beat_state;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= term_valid & term_last;
        end
    end

    always_ff @(posedge core_clk) begin
        if (term_valid & term_last) begin
            check_good <= !term_bad & term_length_ok & (beat_state == residue);
            check_tag <= term_tag;
        end
    end

    // Stage 3: verdict
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            verdict_valid <= 1'b0;
            verdict_good <= 1'b0;
            error_event <= 1'b0;
        end else begin
            verdict_valid <= check_valid;
            verdict_good <= check_valid & check_good;
            error_event <= check_valid & !check_good;
        end
    end

    always_ff @(posedge core_clk) begin
        if (check_valid) begin
            verdict_tag <= check_tag;
        end
    end

endmodule
