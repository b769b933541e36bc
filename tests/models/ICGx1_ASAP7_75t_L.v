// Clock gate model for simulation

module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latched;

    // Hold the enable while the clock is high
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
