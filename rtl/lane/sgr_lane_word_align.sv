// Marker word alignment

module sgr_lane_word_align (
    input  logic         rx_clk,
    input  logic         rx_reset,
    input  logic [135:0] decoded_word,
    input  logic         decoded_align_load,
    input  logic         decoded_align_slot,
    output logic [135:0] write_word
);

    logic        delay;
    logic        delay_now;
    logic [67:0] held_block;

    // Choose the delay at marker lock, from the word that carries the marker
    assign delay_now = decoded_align_load ? decoded_align_slot : delay;

    always_ff @(posedge rx_clk) begin
        if (rx_reset) begin
            delay <= 1'b0;
        end else begin
            delay <= delay_now;
        end
    end

    // Hold the later block for the next word
    always_ff @(posedge rx_clk) begin
        held_block <= decoded_word[135:68];
    end

    always_ff @(posedge rx_clk) begin
        if (delay_now) begin
            write_word <= {decoded_word[67:0], held_block};
        end else begin
            write_word <= decoded_word;
        end
    end

endmodule
