// Lane reset control

module sgr_lane_reset (
    input  logic rx_clk,
    input  logic rx_rst_n,
    input  logic core_reset,
    output logic rx_reset,
    output logic pointer_reset,
    output logic ptr_reset_pending
);

    logic pending_clear;
    logic pointer_reset_done;

    sgr_reset_sync u_rx_reset_sync (
        .clk  (rx_clk),
        .rst_n(rx_rst_n),
        .reset(rx_reset)
    );

    // Clear the flag only while both sides are in reset
    assign pending_clear = !rx_rst_n && core_reset;

    // Reset the pointer and the event toggles while the flag is clear
    assign pointer_reset = rx_reset && !ptr_reset_pending;

    // Set the flag one edge after a pointer reset, so that the read side
    // sees the new pointer before the flag
    always_ff @(posedge rx_clk) begin
        pointer_reset_done <= pointer_reset;
    end

    sgr_async_flag u_ptr_reset_pending (
        .clk  (rx_clk),
        .clear(pending_clear),
        .set  (pointer_reset_done),
        .q    (ptr_reset_pending)
    );

endmodule
