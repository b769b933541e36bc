// Two-flop synchronizer

module sgr_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] sync_meta;
    logic [WIDTH-1:0] sync_q;

    always_ff @(posedge clk) begin
        sync_meta <= d;
        sync_q <= sync_meta;
    end

    assign q = sync_q;

endmodule
