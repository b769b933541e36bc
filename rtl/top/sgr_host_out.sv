// Host output stream

module sgr_host_out (
    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         scan_en,

    // Aligned frame beats
    input  logic         in_valid,
    input  logic [127:0] in_data,
    input  logic [4:0]   in_count,
    input  logic         in_first,
    input  logic         in_last,
    input  logic [63:0]  in_time,
    input  logic [15:0]  in_length,

    // Frame results, one a frame in frame order
    input  logic         info_valid,
    input  logic         info_good,
    input  logic         info_message,
    input  logic [2:0]   info_session,

    // Released latency records
    input  logic         rec_valid,
    input  logic [127:0] rec_data,

    output logic [127:0] host_tdata,
    output logic [15:0]  host_tkeep,
    output logic         host_tuser,
    output logic         host_tlast,
    output logic         host_tvalid,
    input  logic         host_tready,

    output logic         frame_drop_event,
    output logic         record_drop_event
);

    localparam int FRAME_ENTRIES = 64;
    localparam int FRAME_ADMIT = 24;
    localparam int FRAME_BEATS = 23;
    localparam int TRAILER_ENTRIES = 8;
    localparam int RESULT_ENTRIES = 16;
    localparam int RECORD_ENTRIES = 16;

    // Frame queue pointers and fill
    logic [6:0] write_pointer;
    logic [6:0] read_pointer;
    logic [3:0] trailer_tail;
    logic [3:0] trailer_fill;
    logic [3:0] trailer_head;
    logic [6:0] entries_used;
    logic [3:0] trailers_used;

    always_comb begin
        trailers_used = trailer_tail - trailer_head;
        entries_used = (write_pointer - read_pointer) + 7'(trailers_used);
    end

    // Admit frames at their first beat
    // Zero-byte frames make no host packet, since no beat carries them.
    logic       data_beat;
    logic       admit;
    logic       frame_admitted;
    logic [4:0] frame_beats;
    logic       frame_truncated;
    logic       frame_writing;
    logic       admitted_now;
    logic       write_entry;
    logic       write_end;
    logic       mark_previous_end;

    always_comb begin
        data_beat = in_valid & (in_count != 5'd0);
        admit = (entries_used <= 7'(FRAME_ENTRIES - FRAME_ADMIT)) & (trailers_used < 4'(TRAILER_ENTRIES));
        admitted_now = in_first ? (data_beat & admit) : frame_admitted;
        write_entry = data_beat & admitted_now & (in_first | (frame_beats < 5'(FRAME_BEATS)));
        write_end = in_last | (in_first ? 1'b0 : (frame_beats == 5'(FRAME_BEATS - 1)));
        mark_previous_end = in_valid & in_last & (in_count == 5'd0) & admitted_now & !in_first;
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            frame_admitted <= 1'b0;
            frame_beats <= '0;
            frame_truncated <= 1'b0;
            frame_writing <= 1'b0;
            frame_drop_event <= 1'b0;
        end else begin
            frame_drop_event <= in_valid & in_first & data_beat & !admit;
            if (in_valid) begin
                frame_admitted <= admitted_now & !in_last;
                frame_writing <= admitted_now & !in_last & !(write_entry & write_end);
                if (in_first) begin
                    frame_beats <= 5'(write_entry);
                    frame_truncated <= 1'b0;
                end else begin
                    frame_beats <= frame_beats + 5'(write_entry);
                    frame_truncated <= frame_truncated | (data_beat & !write_entry);
                end
            end
        end
    end

    // Store data beats behind one clock gate an entry
    // The entries reset through the shared write bus: every gate opens during
    // reset while the bus carries zeros, which saves a gate on each bit.
    logic [127:0] write_data;
    logic [4:0]   write_count;

    assign write_data = core_reset ? '0 : in_data;
    assign write_count = core_reset ? '0 : in_count;
    logic [FRAME_ENTRIES-1:0]          entry_clock;
    logic [FRAME_ENTRIES-1:0][127:0]   entry_data;
    logic [FRAME_ENTRIES-1:0][4:0]     entry_count;
    logic [FRAME_ENTRIES-1:0]          entry_end;

    for (genvar i = 0; i < FRAME_ENTRIES; i++) begin : g_frame_entry
        sgr_icg u_icg (
            .clk        (core_clk),
            .enable     (core_reset | (write_entry & (write_pointer[5:0] == 6'(i)))),
            .test_enable(scan_en),
            .gclk       (entry_clock[i])
        );

        logic [127:0] data_q;
        logic [4:0]   count_q;

        always_ff @(posedge entry_clock[i]) begin
            data_q <= write_data;
            count_q <= write_count;
        end

        assign entry_data[i] = data_q;
        assign entry_count[i] = count_q;
    end

    // Mark frame ends
    // A frame that ends on a zero-byte beat marks the entry before it. The
    // reader never takes the newest entry of a frame still being written.
    logic [5:0] previous_entry;

    assign previous_entry = write_pointer[5:0] - 6'd1;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            entry_end <= '0;
            write_pointer <= '0;
        end else begin
            if (write_entry) begin
                entry_end[write_pointer[5:0]] <= write_end;
                write_pointer <= write_pointer + 1'b1;
            end
            if (mark_previous_end) begin
                entry_end[previous_entry] <= 1'b1;
            end
        end
    end

    // Queue the trailer fields
    logic [TRAILER_ENTRIES-1:0][63:0] trailer_time;
    logic [TRAILER_ENTRIES-1:0][15:0] trailer_length;
    logic [TRAILER_ENTRIES-1:0]       trailer_truncated;
    logic [TRAILER_ENTRIES-1:0]       trailer_good;
    logic [TRAILER_ENTRIES-1:0]       trailer_message;
    logic [TRAILER_ENTRIES-1:0][2:0]  trailer_session;
    logic                             frame_ends;
    logic                             ends_admitted;

    assign frame_ends = in_valid & in_last;
    assign ends_admitted = admitted_now;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            trailer_tail <= '0;
            trailer_time <= '0;
            trailer_length <= '0;
            trailer_truncated <= '0;
        end else if (frame_ends & ends_admitted) begin
            trailer_time[trailer_tail[2:0]] <= in_time;
            trailer_length[trailer_tail[2:0]] <= in_length;
            trailer_truncated[trailer_tail[2:0]] <= in_first ? 1'b0 : (frame_truncated | (data_beat & !write_entry));
            trailer_tail <= trailer_tail + 1'b1;
        end
    end

    // Pair each frame result with its frame
    logic [RESULT_ENTRIES-1:0] result_admitted;
    logic [4:0]                result_tail;
    logic [4:0]                result_head;
    logic                      result_fill;

    assign result_fill = info_valid & result_admitted[result_head[3:0]];

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            result_admitted <= '0;
            result_tail <= '0;
            result_head <= '0;
            trailer_fill <= '0;
            trailer_good <= '0;
            trailer_message <= '0;
            trailer_session <= '0;
        end else begin
            if (frame_ends) begin
                result_admitted[result_tail[3:0]] <= ends_admitted;
                result_tail <= result_tail + 1'b1;
            end
            if (info_valid) begin
                result_head <= result_head + 1'b1;
            end
            if (result_fill) begin
                trailer_good[trailer_fill[2:0]] <= info_good;
                trailer_message[trailer_fill[2:0]] <= info_message;
                trailer_session[trailer_fill[2:0]] <= info_session;
                trailer_fill <= trailer_fill + 1'b1;
            end
        end
    end

    // Check that the result queue does not overflow
    result_queue_bound: assert property (@(posedge core_clk) core_reset | !frame_ends | info_valid | ((result_tail - result_head) != 5'(RESULT_ENTRIES)));

    // Queue the records
    logic [RECORD_ENTRIES-1:0]        record_clock;
    logic [RECORD_ENTRIES-1:0][127:0] record_data;
    logic [4:0]                       record_tail;
    logic [4:0]                       record_head;
    logic                             record_full;
    logic                             record_write;

    logic [127:0]                     record_bus;

    always_comb begin
        record_full = (record_tail - record_head) == 5'(RECORD_ENTRIES);
        record_write = rec_valid & !record_full;
        record_bus = core_reset ? '0 : rec_data;
    end

    for (genvar i = 0; i < RECORD_ENTRIES; i++) begin : g_record_entry
        sgr_icg u_icg (
            .clk        (core_clk),
            .enable     (core_reset | (record_write & (record_tail[3:0] == 4'(i)))),
            .test_enable(scan_en),
            .gclk       (record_clock[i])
        );

        logic [127:0] data_q;

        always_ff @(posedge record_clock[i]) begin
            data_q <= record_bus;
        end

        assign record_data[i] = data_q;
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            record_tail <= '0;
            record_drop_event <= 1'b0;
        end else begin
            record_drop_event <= rec_valid & record_full;
            if (record_write) begin
                record_tail <= record_tail + 1'b1;
            end
        end
    end

    // Choose the next beat
    // Records go out only between frames.
    typedef enum logic [1:0] {
        READ_IDLE,
        READ_DATA,
        READ_TRAILER
    } read_state_t;

    read_state_t read_state;

    logic         slice_ready;
    logic         data_ready;
    logic         trailer_ready;
    logic         record_ready;
    logic         send_record;
    logic         send_data;
    logic         send_trailer;
    logic [127:0] send_tdata;
    logic [15:0]  send_tkeep;
    logic         send_tuser;
    logic         send_tlast;
    logic [4:0]   read_count;
    logic [2:0]   trailer_slot;

    always_comb begin
        data_ready = (read_pointer != write_pointer) & !(frame_writing & ((read_pointer + 7'd1) == write_pointer));
        trailer_ready = trailer_head != trailer_fill;
        record_ready = record_head != record_tail;
        send_record = slice_ready & (read_state == READ_IDLE) & record_ready;
        send_data = slice_ready & (read_state != READ_TRAILER) & !send_record & data_ready;
        send_trailer = slice_ready & (read_state == READ_TRAILER) & trailer_ready;
        read_count = entry_count[read_pointer[5:0]];
        trailer_slot = trailer_head[2:0];
        send_tdata = '0;
        send_tkeep = '1;
        send_tuser = 1'b0;
        send_tlast = 1'b1;
        if (send_record) begin
            send_tdata = record_data[record_head[3:0]];
            send_tuser = 1'b1;
        end else if (send_data) begin
            send_tdata = entry_data[read_pointer[5:0]];
            send_tlast = 1'b0;
            for (int i = 0; i < 16; i++) begin
                send_tkeep[i] = 5'(i) < read_count;
            end
        end else begin
            send_tdata[63:0] = trailer_time[trailer_slot];
            send_tdata[79:64] = trailer_length[trailer_slot];
            send_tdata[80] = trailer_good[trailer_slot];
            send_tdata[81] = trailer_truncated[trailer_slot];
            send_tdata[82] = trailer_message[trailer_slot];
            send_tdata[85:83] = trailer_session[trailer_slot];
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            read_state <= READ_IDLE;
            read_pointer <= '0;
            trailer_head <= '0;
            record_head <= '0;
        end else begin
            if (send_record) begin
                record_head <= record_head + 1'b1;
            end
            if (send_data) begin
                read_pointer <= read_pointer + 1'b1;
                if (entry_end[read_pointer[5:0]]) begin
                    read_state <= READ_TRAILER;
                end else begin
                    read_state <= READ_DATA;
                end
            end
            if (send_trailer) begin
                trailer_head <= trailer_head + 1'b1;
                read_state <= READ_IDLE;
            end
        end
    end

    // Two-entry output slice
    // host_tready drives only the enables here, so that the stream can move
    // a beat every cycle with a short path from the pin.
    logic         main_valid;
    logic         skid_valid;
    logic [145:0] main_beat;
    logic [145:0] skid_beat;
    logic [145:0] send_beat;
    logic         send_valid;
    logic         main_enable;
    logic         skid_enable;

    always_comb begin
        send_valid = send_record | send_data | send_trailer;
        send_beat = {send_tuser, send_tlast, send_tkeep, send_tdata};
        main_enable = host_tready | !main_valid;
        skid_enable = !main_enable & send_valid;
        slice_ready = !skid_valid;
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            main_beat <= '0;
            skid_beat <= '0;
        end else begin
            if (main_enable) begin
                main_valid <= skid_valid | send_valid;
                main_beat <= skid_valid ? skid_beat : send_beat;
                skid_valid <= 1'b0;
            end
            if (skid_enable) begin
                skid_valid <= 1'b1;
                skid_beat <= send_beat;
            end
        end
    end

    assign {host_tuser, host_tlast, host_tkeep, host_tdata} = main_beat;
    assign host_tvalid = main_valid;

endmodule
