// Guard step proof harness

module guard_step_formal (
    input logic core_clk,
    input logic core_reset,
    input logic ptr_reset_pending,
    input logic reset_event,
    input logic lane_pop,
    input logic write_step,
    input logic pointer_reset
`ifdef DOUBLE_STEP
    ,
    input logic double_request
`endif
);

    localparam int DEPTH = 12;
    localparam int WIDTH = 5;

    logic [WIDTH-1:0] wr_position = '0;
    logic [WIDTH-1:0] wr_gray = '0;
    logic [WIDTH-1:0] wr_position_step;
    logic [WIDTH-1:0] wr_gray_step;
    logic [WIDTH-1:0] rd_gray;
    logic [135:0]     lane_word;
    logic             lane_valid;
    logic             holding;
    logic             flushing;
    logic             buffer_event;
    logic [2:0]       cycle = '0;

    sgr_gray_step #(
        .LENGTH(2 * DEPTH),
        .WIDTH (WIDTH)
    ) u_step (
        .position     (wr_position),
        .next_position(wr_position_step),
        .next_code    (wr_gray_step)
    );

`ifdef DOUBLE_STEP
    // Bad input: let the write pointer move two steps in one cycle
    logic [WIDTH-1:0] wr_position_double;
    logic [WIDTH-1:0] wr_gray_double;
    logic             write_double;

    assign write_double = double_request;

    sgr_gray_step #(
        .LENGTH(2 * DEPTH),
        .WIDTH (WIDTH)
    ) u_double (
        .position     (wr_position_step),
        .next_position(wr_position_double),
        .next_code    (wr_gray_double)
    );
`endif

    // Move the write pointer by at most one step a core_clk cycle, because
    // rx_clk is the slower clock. It returns to code 0 only while the
    // pending flag is clear, as in a joint reset.
    always_ff @(posedge core_clk) begin
        if (pointer_reset) begin
            wr_position <= '0;
            wr_gray <= '0;
`ifdef DOUBLE_STEP
        end else if (write_step && write_double) begin
            wr_position <= wr_position_double;
            wr_gray <= wr_gray_double;
`endif
        end else if (write_step) begin
            wr_position <= wr_position_step;
            wr_gray <= wr_gray_step;
        end
    end

    always_comb begin
        assume (!pointer_reset || !ptr_reset_pending);
    end

    // Start with the read side held
    always_ff @(posedge core_clk) begin
        if (cycle != 3'd7) begin
            cycle <= cycle + 1'b1;
        end
    end

    always_comb begin
        if (cycle < 3'd4) begin
            assume (!ptr_reset_pending);
        end
    end

    sgr_lane_read #(
        .DEPTH(DEPTH),
        .WIDTH(WIDTH)
    ) u_read (
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .wr_gray          (wr_gray),
        .ptr_reset_pending(ptr_reset_pending),
        .reset_event      (reset_event),
        .entry_word       ('0),
        .lane_pop         (lane_pop),
        .scan_en          (1'b0),
        .rd_gray          (rd_gray),
        .lane_word        (lane_word),
        .lane_valid       (lane_valid),
        .holding          (holding),
        .flushing         (flushing),
        .buffer_event     (buffer_event)
    );

    // Check the guard step wherever the run branch reads it
    always_comb begin
        if (cycle == 3'd7 && !holding && !core_reset && !flushing && !u_read.overrun && !reset_event && u_read.load) begin
            assert (!u_read.guard_step);
        end
    end

    // Reach an overrun, so that the proof is not empty
    always_comb begin
        if (cycle == 3'd7) begin
            cover (buffer_event);
        end
    end

endmodule
