// Core reset distribution

module sgr_core_reset #(
    parameter int UNITS = 8
) (
    input  logic             core_clk,
    input  logic             core_rst_n,
    output logic [UNITS-1:0] unit_reset,
    output logic             order_reset,
    output logic [3:0]       lane_reset
);

    logic core_reset_sync;
    logic reset_trunk;

    // Synchronize the pin once
    sgr_reset_sync u_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .reset(core_reset_sync)
    );

    // Drive the trunk register
    always_ff @(posedge core_clk) begin
        reset_trunk <= core_reset_sync;
    end

    // Drive one leaf register for each destination
    // Keep the copies apart so that synthesis does not merge them: each one
    // sits next to the logic that it resets, and all leave reset on one edge.
    (* keep *) logic [UNITS-1:0] unit_leaf;
    (* keep *) logic             order_leaf;
    (* keep *) logic [3:0]       lane_leaf;

    always_ff @(posedge core_clk) begin
        unit_leaf <= {UNITS{reset_trunk}};
        order_leaf <= reset_trunk;
        lane_leaf <= {4{reset_trunk}};
    end

    assign unit_reset = unit_leaf;
    assign order_reset = order_leaf;
    assign lane_reset = lane_leaf;

endmodule
