// Lane reset control

module sgr_lane_reset (
    input  logic rx_clk,
    input  logic rx_rst_n,
    input  logic core_reset,
    output logic rx_reset,
    output logic pointer_reset,
    output logic ptr_reset_pending
);

    logic pin_reset;
    logic pending_clear;
    logic release_meta;
    logic pointer_reset_done;

    sgr_reset_sync u_rx_reset_sync (
        .clk  (rx_clk),
        .rst_n(rx_rst_n),
        .reset(pin_reset)
    );

    // Clear the flag only while both sides are in reset
    assign pending_clear = !rx_rst_n && core_reset;

    // Set the flag on the second rx_clk edge after the clear ends. The first
    // stage is cleared with the flag, so that nothing left from before the
    // joint reset can set the flag early when rx_clk starts late.
    sgr_async_flag u_release_meta (
        .clk  (rx_clk),
        .clear(pending_clear),
        .set  (1'b1),
        .q    (release_meta)
    );

    sgr_async_flag u_ptr_reset_pending (
        .clk  (rx_clk),
        .clear(pending_clear),
        .set  (release_meta),
        .q    (ptr_reset_pending)
    );

    // Reset the pointer and the event toggles while the flag is clear. The
    // cleared flag records the joint reset even where rx_clk was stopped and
    // rx_rst_n was released before its synchronizer saw it low.
    assign pointer_reset = !ptr_reset_pending;

    // Hold the rest of the rx side in reset with the pointer, through a
    // register so that the flag's asynchronous clear reaches few flops
    always_ff @(posedge rx_clk) begin
        pointer_reset_done <= pointer_reset;
    end

    assign rx_reset = pin_reset || pointer_reset_done;

endmodule
