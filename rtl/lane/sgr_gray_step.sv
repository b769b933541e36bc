// Cyclic Gray pointer step

module sgr_gray_step #(
    parameter int LENGTH = 24,
    parameter int WIDTH = $clog2(LENGTH)
) (
    input  logic [WIDTH-1:0] position,
    output logic [WIDTH-1:0] next_position,
    output logic [WIDTH-1:0] next_code
);

    // The sequence is the middle LENGTH codes of the reflected Gray code,
    // whose two ends differ only in the top bit. XOR with the first code
    // makes position 0 the all-zero code.
    localparam int BASE = (1 << (WIDTH - 1)) - LENGTH / 2;
    localparam logic [WIDTH-1:0] BASE_BINARY = WIDTH'(BASE);
    localparam logic [WIDTH-1:0] BASE_CODE = BASE_BINARY ^ (BASE_BINARY >> 1);

    logic [WIDTH-1:0] shifted;

    // Step with wrap
    always_comb begin
        if (position == WIDTH'(LENGTH - 1)) begin
            next_position = '0;
        end else begin
            next_position = position + 1'b1;
        end
    end

    // Encode
    assign shifted = next_position + BASE_BINARY;
    assign next_code = shifted ^ (shifted >> 1) ^ BASE_CODE;

endmodule
