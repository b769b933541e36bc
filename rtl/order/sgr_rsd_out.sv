// Resend stream output

module sgr_rsd_out (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Resend requests
    input  logic         rsq_valid,
    input  logic [2:0]   rsq_session,
    input  logic [31:0]  rsq_first,
    input  logic [31:0]  rsq_last,
    output logic         rsq_ready,

    // Replays and notices
    input  logic         replay_valid,
    input  logic [127:0] replay_data,
    input  logic [15:0]  replay_keep,
    input  logic         replay_last,
    output logic         replay_taken,

    // Port
    output logic [127:0] rsd_tdata,
    output logic [15:0]  rsd_tkeep,
    output logic         rsd_tlast,
    output logic         rsd_tvalid,
    input  logic         rsd_tready,

    output logic         ev_resend_sent
);

    logic         in_packet;
    logic         slice_ready;
    logic         skid_valid;
    logic [144:0] skid_beat;
    logic         main_valid;
    logic [144:0] main_beat;

    // Pick whole packets, resend requests first
    logic [127:0] request_data;
    logic         in_valid;
    logic [144:0] in_beat;

    assign slice_ready = ~skid_valid;
    assign rsq_ready = ~in_packet & rsq_valid & slice_ready;
    assign replay_taken = (in_packet | ~rsq_valid) & replay_valid & slice_ready;
    assign request_data = {8'h47, 53'd0, rsq_session, rsq_last, rsq_first};
    assign in_valid = rsq_ready | replay_taken;
    assign in_beat = rsq_ready ? {1'b1, 16'hFFFF, request_data} : {replay_last, replay_keep, replay_data};

    always_ff @(posedge clk) begin
        if (reset) begin
            in_packet <= 1'b0;
            ev_resend_sent <= 1'b0;
        end else begin
            if (replay_taken) begin
                in_packet <= ~replay_last;
            end
            ev_resend_sent <= rsq_ready;
        end
    end

    // Keep rsd_tready on the slice enables only
    // rsd_tready ends at the enables of the two clock gates. The gate of the
    // output entry also opens in reset and loads zeros into tlast and tkeep,
    // so that the port shows no unknown control bit after reset.
    logic         main_load;
    logic         main_take;
    logic         skid_take;
    logic         main_clock;
    logic         skid_clock;
    logic [144:0] main_next;

    assign main_load = rsd_tready | ~main_valid;
    assign main_take = main_load & (skid_valid | in_valid);
    assign skid_take = ~skid_valid & in_valid & ~main_load;
    assign main_next = skid_valid ? skid_beat : in_beat;

    always_ff @(posedge clk) begin
        if (reset) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (main_load) begin
                main_valid <= skid_valid | in_valid;
            end
            if (skid_valid) begin
                skid_valid <= ~main_load;
            end else begin
                skid_valid <= in_valid & ~main_load;
            end
        end
    end

    sgr_icg u_main_gate (
        .clk        (clk),
        .enable     (main_take | reset),
        .test_enable(scan_en),
        .gclk       (main_clock)
    );

    sgr_icg u_skid_gate (
        .clk        (clk),
        .enable     (skid_take),
        .test_enable(scan_en),
        .gclk       (skid_clock)
    );

    always_ff @(posedge main_clock) begin
        main_beat[127:0] <= main_next[127:0];
        main_beat[144:128] <= reset ? '0 : main_next[144:128];
    end

    always_ff @(posedge skid_clock) begin
        skid_beat <= in_beat;
    end

    assign rsd_tvalid = main_valid;
    assign {rsd_tlast, rsd_tkeep, rsd_tdata} = main_beat;

endmodule
