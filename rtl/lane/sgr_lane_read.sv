// Lane buffer read side

module sgr_lane_read #(
    parameter int DEPTH = 12,
    parameter int WIDTH = $clog2(2 * DEPTH)
) (
    input  logic                    core_clk,
    input  logic                    core_reset,
    input  logic [WIDTH-1:0]        wr_gray,
    input  logic                    ptr_reset_pending,
    input  logic                    reset_event,
    input  logic [DEPTH-1:0][135:0] entry_word,
    input  logic                    lane_pop,
    input  logic                    scan_en,
    output logic [WIDTH-1:0]        rd_gray,
    output logic [135:0]            lane_word,
    output logic                    lane_valid,
    output logic                    holding,
    output logic                    flushing,
    output logic                    buffer_event
);

    localparam int LENGTH = 2 * DEPTH;
    localparam logic [WIDTH-1:0] GUARD_LIMIT = WIDTH'(DEPTH - 1);

    logic [WIDTH-1:0] wr_gray_sync;
    logic             pending_seen;
    logic [WIDTH-1:0] wr_position_next;
    logic [WIDTH-1:0] wr_position;
    logic [WIDTH-1:0] rd_position;
    logic [WIDTH-1:0] rd_position_step;
    logic [WIDTH-1:0] rd_gray_step;
    logic [DEPTH-1:0] rd_entry;
    logic             overrun;
    logic             available;
    logic             load;
    logic             advance;
    logic             guard_stay;
    logic             guard_step;
    logic [135:0]     read_word;
    logic             head_clk;

    sgr_sync #(
        .WIDTH(WIDTH)
    ) u_wr_gray_sync (
        .clk(core_clk),
        .d  (wr_gray),
        .q  (wr_gray_sync)
    );

    sgr_sync #(
        .WIDTH(1)
    ) u_pending_sync (
        .clk(core_clk),
        .d  (ptr_reset_pending),
        .q  (pending_seen)
    );

    sgr_gray_position #(
        .LENGTH(LENGTH),
        .WIDTH (WIDTH)
    ) u_wr_position (
        .code    (wr_gray_sync),
        .position(wr_position_next)
    );

    sgr_gray_step #(
        .LENGTH(LENGTH),
        .WIDTH (WIDTH)
    ) u_rd_step (
        .position     (rd_position),
        .next_position(rd_position_step),
        .next_code    (rd_gray_step)
    );

    function automatic logic [WIDTH-1:0] distance(input logic [WIDTH-1:0] ahead, input logic [WIDTH-1:0] behind);
        logic [WIDTH:0] difference;
        difference = {1'b0, ahead} - {1'b0, behind};
        if (difference[WIDTH]) begin
            difference = difference + (WIDTH + 1)'(LENGTH);
        end
        return difference[WIDTH-1:0];
    endfunction

    // Register the synchronized write position
    always_ff @(posedge core_clk) begin
        wr_position <= wr_position_next;
    end

    assign holding = !pending_seen;

    // Load the head register or step the flush
    assign available = wr_position != rd_position;
    assign load = !flushing && !overrun && available && (!lane_valid || lane_pop);
    assign advance = load || (flushing && available);

    // Look one cycle ahead for the guard entry, so that a word is never
    // loaded from the entry that the writer may be changing
    assign guard_stay = distance(wr_position_next, rd_position) >= GUARD_LIMIT;
    assign guard_step = distance(wr_position_next, rd_position_step) >= GUARD_LIMIT;

    // Run, flush or hold the read side
    always_ff @(posedge core_clk) begin
        if (holding) begin
            rd_position <= '0;
            rd_gray <= '0;
            rd_entry <= DEPTH'(1);
            lane_valid <= 1'b0;
            flushing <= 1'b1;
            overrun <= 1'b0;
            buffer_event <= 1'b0;
        end else begin
            if (advance) begin
                rd_position <= rd_position_step;
                rd_gray <= rd_gray_step;
                rd_entry <= {rd_entry[DEPTH-2:0], rd_entry[DEPTH-1]};
            end
            overrun <= 1'b0;
            buffer_event <= 1'b0;
            if (core_reset) begin
                lane_valid <= 1'b0;
                flushing <= 1'b1;
            end else if (flushing) begin
                lane_valid <= 1'b0;
                if (!available) begin
                    flushing <= 1'b0;
                end
            end else if (overrun || reset_event) begin
                lane_valid <= 1'b0;
                flushing <= 1'b1;
                buffer_event <= overrun;
            end else begin
                lane_valid <= load || (lane_valid && !lane_pop);
                if (load) begin
                    overrun <= guard_step;
                end else begin
                    overrun <= guard_stay;
                end
            end
        end
    end

    // Read the entry straight into the head register
    always_comb begin
        read_word = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            read_word = read_word | (entry_word[entry] & {136{rd_entry[entry]}});
        end
    end

    // Gate the head register's clock with load, so that lane_pop drives
    // one clock gate instead of 136 data multiplexers
    sgr_icg u_head_gate (
        .clk        (core_clk),
        .enable     (load),
        .test_enable(scan_en),
        .gclk       (head_clk)
    );

    always_ff @(posedge head_clk) begin
        lane_word <= read_word;
    end

    // Start the checks two edges after the read side was first held, when
    // every sampled value follows the hold. The initial values serve only
    // simulation from a random start, and synthesis drops these flops with
    // the assertions.
    logic holding_seen = 1'b0;
    logic checks_enabled = 1'b0;

    always_ff @(posedge core_clk) begin
        if (holding) begin
            holding_seen <= 1'b1;
        end
        checks_enabled <= holding_seen;
    end

    // Check single-bit steps of the read pointer, core reset included
    rd_gray_step_check: assert property (@(posedge core_clk) disable iff (!checks_enabled) $past(holding) || $countones(rd_gray ^ $past(rd_gray)) <= 1);

    // Check that no word is loaded from the guard entry
    guard_check: assert property (@(posedge core_clk) disable iff (!checks_enabled || holding) !load || (distance(wr_position, rd_position) < GUARD_LIMIT));

endmodule
