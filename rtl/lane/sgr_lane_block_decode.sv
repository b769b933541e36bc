// Block decode to a lane block

module sgr_lane_block_decode (
    input  logic [65:0] block,
    input  logic        marker,
    output logic [67:0] lane_block
);

    localparam logic [3:0] KIND_DATA = 4'd0;
    localparam logic [3:0] KIND_START0 = 4'd1;
    localparam logic [3:0] KIND_START4 = 4'd2;
    localparam logic [3:0] KIND_IDLE = 4'd3;
    localparam logic [3:0] KIND_OSET = 4'd4;
    localparam logic [3:0] KIND_MARKER = 4'd5;
    localparam logic [3:0] KIND_ERROR = 4'd6;
    localparam logic [3:0] KIND_TERM0 = 4'd8;

    logic [63:0] payload;
    logic [3:0]  kind;
    logic [63:0] value;

    assign payload = block[65:2];

    // Classify by sync header and type byte
    always_comb begin
        kind = KIND_ERROR;
        value = payload;
        if (marker) begin
            kind = KIND_MARKER;
        end else if (block[1:0] == 2'b10) begin
            kind = KIND_DATA;
        end else if (block[1:0] == 2'b01) begin
            case (payload[7:0])
                8'h78: kind = KIND_START0;
                8'h33: kind = KIND_START4;
                8'h66: kind = KIND_START4;
                8'h1E: kind = KIND_IDLE;
                8'h2D: kind = KIND_OSET;
                8'h4B: kind = KIND_OSET;
                8'h55: kind = KIND_OSET;
                8'h87: kind = KIND_TERM0;
                8'h99: kind = KIND_TERM0 + 4'd1;
                8'hAA: kind = KIND_TERM0 + 4'd2;
                8'hB4: kind = KIND_TERM0 + 4'd3;
                8'hCC: kind = KIND_TERM0 + 4'd4;
                8'hD2: kind = KIND_TERM0 + 4'd5;
                8'hE1: kind = KIND_TERM0 + 4'd6;
                8'hFF: kind = KIND_TERM0 + 4'd7;
                default: kind = KIND_ERROR;
            endcase
        end

        // Move terminate data bytes down to byte 0
        case (kind)
            KIND_TERM0: value = '0;
            KIND_TERM0 + 4'd1: value = {56'd0, payload[15:8]};
            KIND_TERM0 + 4'd2: value = {48'd0, payload[23:8]};
            KIND_TERM0 + 4'd3: value = {40'd0, payload[31:8]};
            KIND_TERM0 + 4'd4: value = {32'd0, payload[39:8]};
            KIND_TERM0 + 4'd5: value = {24'd0, payload[47:8]};
            KIND_TERM0 + 4'd6: value = {16'd0, payload[55:8]};
            KIND_TERM0 + 4'd7: value = {8'd0, payload[63:8]};
            default: value = payload;
        endcase
    end

    assign lane_block = {kind, value};

endmodule
