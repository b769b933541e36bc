// Lane input register

module sgr_lane_input (
    input  logic         rx_clk,
    input  logic [131:0] rx_data,
    output logic [131:0] line_word
);

    always_ff @(posedge rx_clk) begin
        line_word <= rx_data;
    end

endmodule
