// Lane buffer write side

module sgr_lane_write #(
    parameter int DEPTH = 12,
    parameter int WIDTH = $clog2(2 * DEPTH)
) (
    input  logic             rx_clk,
    input  logic             rx_reset,
    input  logic             pointer_reset,
    input  logic [WIDTH-1:0] rd_gray,
    output logic [WIDTH-1:0] wr_gray,
    output logic [DEPTH-1:0] write_enable
);

    logic [WIDTH-1:0] rd_gray_sync;
    logic [WIDTH-1:0] wr_position;
    logic [WIDTH-1:0] wr_position_step;
    logic [WIDTH-1:0] wr_gray_step;
    logic [DEPTH-1:0] wr_entry;
    logic             writer_wait;
    logic             writing;

    sgr_sync #(
        .WIDTH(WIDTH)
    ) u_rd_gray_sync (
        .clk(rx_clk),
        .d  (rd_gray),
        .q  (rd_gray_sync)
    );

    sgr_gray_step #(
        .LENGTH(2 * DEPTH),
        .WIDTH (WIDTH)
    ) u_wr_step (
        .position     (wr_position),
        .next_position(wr_position_step),
        .next_code    (wr_gray_step)
    );

    // Wait after a reset until the read side has caught up
    always_ff @(posedge rx_clk) begin
        if (rx_reset) begin
            writer_wait <= 1'b1;
        end else if (rd_gray_sync == wr_gray) begin
            writer_wait <= 1'b0;
        end
    end

    assign writing = !rx_reset && !writer_wait;

    // Advance one entry a cycle, code 0 being the all-zero code
    always_ff @(posedge rx_clk) begin
        if (pointer_reset) begin
            wr_position <= '0;
            wr_gray <= '0;
            wr_entry <= DEPTH'(1);
        end else if (writing) begin
            wr_position <= wr_position_step;
            wr_gray <= wr_gray_step;
            wr_entry <= {wr_entry[DEPTH-2:0], wr_entry[DEPTH-1]};
        end
    end

    assign write_enable = writing ? wr_entry : '0;

    // Start the checks two edges after the first joint pointer reset, when
    // every sampled value follows it. The initial values serve only
    // simulation from a random start, and synthesis drops these flops with
    // the assertions.
    logic pointer_reset_seen = 1'b0;
    logic checks_enabled = 1'b0;

    always_ff @(posedge rx_clk) begin
        if (pointer_reset) begin
            pointer_reset_seen <= 1'b1;
        end
        checks_enabled <= pointer_reset_seen;
    end

    // Check single-bit steps of the write pointer, one-sided resets included
    wr_gray_step_check: assert property (@(posedge rx_clk) disable iff (!checks_enabled) $past(pointer_reset) || $countones(wr_gray ^ $past(wr_gray)) <= 1);

endmodule
