// Lane buffer entries

module sgr_lane_entries #(
    parameter int DEPTH = 12
) (
    input  logic                    rx_clk,
    input  logic                    scan_en,
    input  logic [DEPTH-1:0]        write_enable,
    input  logic [135:0]            write_word,
    output logic [DEPTH-1:0][135:0] entry_word
);

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic         entry_clk;
        logic [135:0] entry_q;

        sgr_icg u_entry_gate (
            .clk        (rx_clk),
            .enable     (write_enable[entry]),
            .test_enable(scan_en),
            .gclk       (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= write_word;
        end

        assign entry_word[entry] = entry_q;
    end

endmodule
