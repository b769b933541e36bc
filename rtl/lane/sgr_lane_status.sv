// Lane status crossing

module sgr_lane_status (
    input  logic       rx_clk,
    input  logic       rx_reset,
    input  logic       pointer_reset,
    input  logic       block_lock,
    input  logic       marker_lock,
    input  logic [1:0] logical_lane,
    input  logic       bip_error,
    input  logic       core_clk,
    input  logic       core_reset,
    input  logic       holding,
    input  logic       flushing,
    input  logic       buffer_event,
    output logic       reset_event,
    output logic [7:0] lane_status
);

    logic       rx_reset_seen;
    logic       bip_toggle;
    logic       reset_toggle;
    logic [3:0] level_sync;
    logic [1:0] toggle_sync;
    logic [1:0] toggle_seen;
    logic [3:0] level;
    logic       quiet;
    logic       bip_event;
    logic       reset_event_out;

    // Toggle for each event. Only the power-up pointer reset clears the
    // toggles, so that a reset of one side never looks like an event.
    always_ff @(posedge rx_clk) begin
        rx_reset_seen <= rx_reset;
    end

    always_ff @(posedge rx_clk) begin
        if (pointer_reset) begin
            bip_toggle <= 1'b0;
            reset_toggle <= 1'b0;
        end else begin
            if (bip_error) begin
                bip_toggle <= !bip_toggle;
            end
            if (rx_reset && !rx_reset_seen) begin
                reset_toggle <= !reset_toggle;
            end
        end
    end

    sgr_sync #(
        .WIDTH(4)
    ) u_level_sync (
        .clk(core_clk),
        .d  ({logical_lane, marker_lock, block_lock}),
        .q  (level_sync)
    );

    sgr_sync #(
        .WIDTH(2)
    ) u_toggle_sync (
        .clk(core_clk),
        .d  ({reset_toggle, bip_toggle}),
        .q  (toggle_sync)
    );

    // Relearn the toggles while the core side is in reset
    always_ff @(posedge core_clk) begin
        toggle_seen <= toggle_sync;
    end

    assign quiet = core_reset || holding;
    assign reset_event = !quiet && (toggle_sync[1] != toggle_seen[1]);

    always_ff @(posedge core_clk) begin
        if (holding) begin
            level <= '0;
            bip_event <= 1'b0;
            reset_event_out <= 1'b0;
        end else begin
            level <= level_sync;
            bip_event <= !quiet && (toggle_sync[0] != toggle_seen[0]);
            reset_event_out <= reset_event;
        end
    end

    assign lane_status = {flushing, reset_event_out, bip_event, buffer_event, level};

endmodule
