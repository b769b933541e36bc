// Reset synchronizer

module sgr_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic reset
);

    logic reset_meta;
    logic reset_q;

    // Assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_meta <= 1'b1;
            reset_q <= 1'b1;
        end else begin
            reset_meta <= 1'b0;
            reset_q <= reset_meta;
        end
    end

    assign reset = reset_q;

endmodule
