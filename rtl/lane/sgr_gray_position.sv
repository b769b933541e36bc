// Cyclic Gray pointer decode

module sgr_gray_position #(
    parameter int LENGTH = 24,
    parameter int WIDTH = $clog2(LENGTH)
) (
    input  logic [WIDTH-1:0] code,
    output logic [WIDTH-1:0] position
);

    localparam int BASE = (1 << (WIDTH - 1)) - LENGTH / 2;
    localparam logic [WIDTH-1:0] BASE_BINARY = WIDTH'(BASE);
    localparam logic [WIDTH-1:0] BASE_CODE = BASE_BINARY ^ (BASE_BINARY >> 1);

    logic [WIDTH-1:0] reflected;
    logic [WIDTH-1:0] binary;

    // Undo the offset, then convert Gray to binary
    assign reflected = code ^ BASE_CODE;

    always_comb begin
        binary[WIDTH-1] = reflected[WIDTH-1];
        for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index + 1] ^ reflected[bit_index];
        end
    end

    assign position = binary - BASE_BINARY;

endmodule
