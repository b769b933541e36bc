// Flag with asynchronous clear

module sgr_async_flag (
    input  logic clk,
    input  logic clear,
    input  logic set,
    output logic q
);

    // Keep this flop out of scan: no ASAP7 scan flop has an asynchronous clear
    always_ff @(posedge clk or posedge clear) begin
        if (clear) begin
            q <= 1'b0;
        end else if (set) begin
            q <= 1'b1;
        end
    end

endmodule
