// Replay buffer and engine

module sgr_replay (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Order writes from ingest
    input  logic         write_valid,
    input  logic [2:0]   write_bank,
    input  logic [7:0]   write_addr,
    input  logic [127:0] write_data,
    input  logic         open_valid,
    input  logic [2:0]   open_bank,
    input  logic [4:0]   open_slot,

    // Venue resend requests
    input  logic         rpl_req_valid,
    input  logic [2:0]   rpl_req_session,
    input  logic [31:0]  rpl_req_seq,

    // Packet beats to the rsd_ arbiter
    output logic         out_valid,
    output logic [127:0] out_data,
    output logic [15:0]  out_keep,
    output logic         out_last,
    input  logic         out_taken,

    output logic         ev_replay_sent,
    output logic         ev_unavailable,
    output logic         ev_replay_dropped
);

    typedef enum logic [1:0] {
        IDLE,
        READ,
        SEND
    } engine_state_t;

    // Request queue
    logic [34:0] request [4];
    logic [1:0]  request_head;
    logic [1:0]  request_tail;
    logic [2:0]  request_count;
    logic        request_push;
    logic        request_pop;
    engine_state_t state;

    assign request_push = rpl_req_valid & (request_count != 3'd4);
    assign request_pop = (state == IDLE) & (request_count != 3'd0);

    for (genvar i = 0; i < 4; i++) begin : gen_request
        logic        request_clock;
        logic [34:0] request_data;

        sgr_icg u_request_gate (
            .clk        (clk),
            .enable     (request_push & (request_tail == 2'(i))),
            .test_enable(scan_en),
            .gclk       (request_clock)
        );

        always_ff @(posedge request_clock) begin
            request_data <= {rpl_req_session, rpl_req_seq};
        end

        assign request[i] = request_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            request_head <= '0;
            request_tail <= '0;
            request_count <= '0;
        end else begin
            request_count <= request_count + {2'b0, request_push} - {2'b0, request_pop};
            if (request_push) begin
                request_tail <= request_tail + 2'd1;
            end
            if (request_pop) begin
                request_head <= request_head + 2'd1;
            end
        end
    end

    // Engine registers
    logic [2:0]   engine_session;
    logic [31:0]  engine_seq;
    logic [4:0]   engine_slot;
    logic [3:0]   read_count;
    logic         capture_valid;
    logic [2:0]   capture_beat;
    logic         spoiled;
    logic [127:0] frame [8];
    logic         notice;
    logic [2:0]   send_beat;
    logic [2:0]   last_beat;
    logic         engine_clock;

    assign engine_slot = engine_seq[4:0];

    sgr_icg u_engine_gate (
        .clk        (clk),
        .enable     (request_pop),
        .test_enable(scan_en),
        .gclk       (engine_clock)
    );

    always_ff @(posedge engine_clock) begin
        {engine_session, engine_seq} <= request[request_head];
    end

    // Read in cycles that ingest leaves free on this bank
    logic read_now;
    logic slot_touched;

    assign read_now = (state == READ) & ~read_count[3] & ~(write_valid & (write_bank == engine_session));
    assign slot_touched = (write_valid & (write_bank == engine_session) & (write_addr[7:3] == engine_slot))
                        | (open_valid & (open_bank == engine_session) & (open_slot == engine_slot));

    // Replay banks, one a session
    logic [127:0] bank_rdata [8];
    logic [7:0]   read_addr;

    assign read_addr = {engine_slot, read_count[2:0]};

    for (genvar b = 0; b < 8; b++) begin : gen_bank
        logic bank_write;
        logic bank_read;

        assign bank_write = write_valid & (write_bank == 3'(b));
        assign bank_read = read_now & (engine_session == 3'(b));

        sgr_sram u_bank (
            .clk  (clk),
            .ce   (bank_write | bank_read),
            .we   (bank_write),
            .addr (bank_write ? write_addr : read_addr),
            .wdata(write_data),
            .rdata(bank_rdata[b])
        );
    end

    // Buffer the frame, one clock gate a beat
    logic [127:0] capture_data;

    assign capture_data = bank_rdata[engine_session];

    for (genvar i = 0; i < 8; i++) begin : gen_frame_beat
        logic         beat_clock;
        logic [127:0] beat_data;

        sgr_icg u_beat_gate (
            .clk        (clk),
            .enable     (capture_valid & (capture_beat == 3'(i))),
            .test_enable(scan_en),
            .gclk       (beat_clock)
        );

        always_ff @(posedge beat_clock) begin
            beat_data <= capture_data;
        end

        assign frame[i] = beat_data;
    end

    // Check the buffered frame
    logic [31:0] stored_seq;
    logic [15:0] stored_length;
    logic [6:0]  stored_last_byte;
    logic        stored_fits;
    logic        available;
    logic [15:0] stored_keep;

    assign stored_seq = {frame[2][103:96], frame[2][111:104], frame[2][119:112], frame[2][127:120]};
    assign stored_length = {frame[1][7:0], frame[1][15:8]};
    assign stored_last_byte = 7'(stored_length + 16'd13);
    assign stored_fits = (stored_length >= 16'd50) & (stored_length <= 16'd114);
    assign available = ~spoiled & (stored_seq == engine_seq) & stored_fits;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            stored_keep[i] = 4'(i) <= stored_last_byte[3:0];
        end
    end

    // Present the current beat
    // The buffer holds still from the end of the read to the end of the
    // packet, so the notice decision and the last beat come straight from it.
    logic [127:0] notice_data;

    assign notice = ~available;
    assign last_beat = stored_last_byte[6:4];
    assign notice_data = {8'h55, 53'd0, engine_session, 32'd0, engine_seq};
    assign out_valid = state == SEND;
    assign out_data = notice ? notice_data : frame[send_beat];
    assign out_last = notice | (send_beat == last_beat);
    assign out_keep = (notice | (send_beat != last_beat)) ? 16'hFFFF : stored_keep;

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            read_count <= '0;
            capture_valid <= 1'b0;
            spoiled <= 1'b0;
            ev_replay_sent <= 1'b0;
            ev_unavailable <= 1'b0;
        end else begin
            ev_replay_sent <= 1'b0;
            ev_unavailable <= 1'b0;
            capture_valid <= read_now;

            case (state)
                IDLE: begin
                    if (request_pop) begin
                        read_count <= '0;
                        spoiled <= 1'b0;
                        state <= READ;
                    end
                end
                READ: begin
                    if (read_now) begin
                        read_count <= read_count + 4'd1;
                    end
                    if (!read_count[3] && slot_touched) begin
                        spoiled <= 1'b1;
                    end
                    if (read_count[3] && capture_valid) begin
                        state <= SEND;
                    end
                end
                SEND: begin
                    if (out_taken && out_last) begin
                        ev_replay_sent <= ~notice;
                        ev_unavailable <= notice;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Step through the beats of the packet
    always_ff @(posedge clk) begin
        capture_beat <= read_count[2:0];
        if (state == READ) begin
            send_beat <= '0;
        end else if (out_taken) begin
            send_beat <= send_beat + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ev_replay_dropped <= 1'b0;
        end else begin
            ev_replay_dropped <= rpl_req_valid & ~request_push;
        end
    end

endmodule
