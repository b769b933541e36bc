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

    // The frame queue counts 16 entries, data beats and trailers together.
    // Trailers are kept apart, and every queued frame holds one trailer
    // entry. At most 15 data beats are therefore stored.
    localparam int FRAME_ENTRIES = 16;
    localparam int FRAME_ADMIT = 6;
    localparam int DATA_ENTRIES = 15;
    localparam int TRAILER_ENTRIES = 8;
    localparam int RESULT_ENTRIES = 16;
    localparam int RECORD_ENTRIES = 8;

    // Read selects, one-hot
    logic [DATA_ENTRIES-1:0]    read_select;
    logic [TRAILER_ENTRIES-1:0] trailer_read_select;
    logic [RECORD_ENTRIES-1:0]  record_read_select;

    // Queue fill
    logic [3:0] data_count;
    logic [3:0] trailer_count;
    logic [4:0] entries_used;
    logic       queue_full;
    logic       room_to_admit;

    always_comb begin
        entries_used = 5'(data_count) + 5'(trailer_count);
        queue_full = entries_used == 5'(FRAME_ENTRIES);
        room_to_admit = (entries_used <= 5'(FRAME_ENTRIES - FRAME_ADMIT)) & (trailer_count != 4'(TRAILER_ENTRIES));
    end

    // Admit frames at their first beat
    // Zero-byte frames make no host packet, since no beat carries them. Once
    // a beat of a frame is dropped, the rest of its data beats are dropped
    // too, and the host receives the truncated frame as a prefix.
    logic data_beat;
    logic admit;
    logic admitted_now;
    logic write_entry;
    logic beat_dropped;
    logic frame_ends;
    logic mark_previous_end;
    logic frame_admitted;
    logic frame_truncated;

    always_comb begin
        data_beat = in_valid & (in_count != 5'd0);
        admit = data_beat & in_first & room_to_admit;
        admitted_now = in_first ? admit : frame_admitted;
        write_entry = data_beat & admitted_now & (in_first | (!queue_full & !frame_truncated));
        beat_dropped = data_beat & admitted_now & !write_entry;
        frame_ends = in_valid & in_last;
        mark_previous_end = frame_ends & admitted_now & !write_entry;
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            frame_admitted <= 1'b0;
            frame_truncated <= 1'b0;
            frame_drop_event <= 1'b0;
        end else begin
            frame_drop_event <= data_beat & in_first & !room_to_admit;
            if (in_valid) begin
                frame_admitted <= admitted_now & !in_last;
                frame_truncated <= !in_first & (frame_truncated | beat_dropped);
            end
        end
    end

    // Store data beats
    // A data beat always has at least one byte, and its count is kept as
    // the index of its last byte. The pointers are one-hot to make the read
    // a plain AND-OR of the entries.
    logic [DATA_ENTRIES-1:0]              write_select;
    logic [DATA_ENTRIES-1:0]              previous_select;
    logic [DATA_ENTRIES-1:0]              entry_end;
    logic [DATA_ENTRIES-1:0][131:0]       entry_beat;
    logic [131:0]                         write_beat;

    always_comb begin
        previous_select = {write_select[0], write_select[DATA_ENTRIES-1:1]};
        write_beat = {4'(in_count - 5'd1), in_data};
    end

    for (genvar i = 0; i < DATA_ENTRIES; i++) begin : g_data_entry
        logic         entry_clock;
        logic [131:0] beat_q;

        sgr_icg u_icg (
            .clk        (core_clk),
            .enable     (write_entry & write_select[i]),
            .test_enable(scan_en),
            .gclk       (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            beat_q <= write_beat;
        end

        assign entry_beat[i] = beat_q & {132{read_select[i]}};
    end

    // Mark frame ends
    // A frame whose last beat is not stored ends on its newest stored entry.
    // The reader never takes the newest entry of a frame still being
    // written, so that entry is still in the queue when the mark comes.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            write_select <= DATA_ENTRIES'(1);
            entry_end <= '0;
        end else begin
            if (write_entry) begin
                write_select <= {write_select[DATA_ENTRIES-2:0], write_select[DATA_ENTRIES-1]};
                entry_end <= (entry_end & ~write_select) | (write_select & {DATA_ENTRIES{in_last}});
            end
            if (mark_previous_end) begin
                entry_end <= entry_end | previous_select;
            end
        end
    end

    // Store trailers
    logic [TRAILER_ENTRIES-1:0]         trailer_select;
    logic [TRAILER_ENTRIES-1:0][80:0]   trailer_fields;
    logic [80:0]                        write_trailer;
    logic                               trailer_write;

    always_comb begin
        trailer_write = frame_ends & admitted_now;
        write_trailer = {!in_first & (frame_truncated | beat_dropped), in_length, in_time};
    end

    for (genvar i = 0; i < TRAILER_ENTRIES; i++) begin : g_trailer_entry
        logic        entry_clock;
        logic [80:0] fields_q;

        sgr_icg u_icg (
            .clk        (core_clk),
            .enable     (trailer_write & trailer_select[i]),
            .test_enable(scan_en),
            .gclk       (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            fields_q <= write_trailer;
        end

        assign trailer_fields[i] = fields_q & {81{trailer_read_select[i]}};
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            trailer_select <= TRAILER_ENTRIES'(1);
        end else if (trailer_write) begin
            trailer_select <= {trailer_select[TRAILER_ENTRIES-2:0], trailer_select[TRAILER_ENTRIES-1]};
        end
    end

    // Pair each frame result with its trailer
    // Results of frames that were not admitted are passed over.
    logic [RESULT_ENTRIES-1:0]        result_admitted;
    logic [4:0]                       result_tail;
    logic [4:0]                       result_head;
    logic                             result_fill;
    logic [TRAILER_ENTRIES-1:0]       fill_select;
    logic [3:0]                       results_ready;
    logic [TRAILER_ENTRIES-1:0][4:0]  trailer_result;

    assign result_fill = info_valid & result_admitted[result_head[3:0]];

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            result_admitted <= '0;
            result_tail <= '0;
            result_head <= '0;
            fill_select <= TRAILER_ENTRIES'(1);
        end else begin
            if (frame_ends) begin
                result_admitted[result_tail[3:0]] <= admitted_now;
                result_tail <= result_tail + 5'd1;
            end
            if (info_valid) begin
                result_head <= result_head + 5'd1;
            end
            if (result_fill) begin
                fill_select <= {fill_select[TRAILER_ENTRIES-2:0], fill_select[TRAILER_ENTRIES-1]};
            end
        end
    end

    for (genvar i = 0; i < TRAILER_ENTRIES; i++) begin : g_trailer_result
        logic       entry_clock;
        logic [4:0] result_q;

        sgr_icg u_icg (
            .clk        (core_clk),
            .enable     (result_fill & fill_select[i]),
            .test_enable(scan_en),
            .gclk       (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            result_q <= {info_session, info_message, info_good};
        end

        assign trailer_result[i] = result_q & {5{trailer_read_select[i]}};
    end

    // Enable the checks once a reset has been seen
    // From the random start of a two-state or gate-level simulation the
    // state means nothing until the first reset. Synthesis drops these flops
    // with the assertions.
    logic reset_seen = 1'b0;
    logic checks_enabled = 1'b0;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            reset_seen <= 1'b1;
        end
        checks_enabled <= reset_seen & !core_reset;
    end

    // Check that the result queue does not overflow
    result_queue_bound: assert property (@(posedge core_clk) disable iff (!checks_enabled) core_reset | !frame_ends | info_valid | ((result_tail - result_head) != 5'(RESULT_ENTRIES)));

    // Queue the records
    logic [RECORD_ENTRIES-1:0][127:0] record_data;
    logic [RECORD_ENTRIES-1:0]        record_select;
    logic [3:0]                       record_count;
    logic                             record_full;
    logic                             record_write;

    always_comb begin
        record_full = record_count == 4'(RECORD_ENTRIES);
        record_write = rec_valid & !record_full;
    end

    for (genvar i = 0; i < RECORD_ENTRIES; i++) begin : g_record_entry
        logic         entry_clock;
        logic [127:0] data_q;

        sgr_icg u_icg (
            .clk        (core_clk),
            .enable     (record_write & record_select[i]),
            .test_enable(scan_en),
            .gclk       (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            data_q <= rec_data;
        end

        assign record_data[i] = data_q & {128{record_read_select[i]}};
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            record_select <= RECORD_ENTRIES'(1);
            record_drop_event <= 1'b0;
        end else begin
            record_drop_event <= rec_valid & record_full;
            if (record_write) begin
                record_select <= {record_select[RECORD_ENTRIES-2:0], record_select[RECORD_ENTRIES-1]};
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

    logic                       slice_ready;
    logic                       data_ready;
    logic                       trailer_ready;
    logic                       record_ready;
    logic                       send_record;
    logic                       send_data;
    logic                       send_trailer;
    logic                       read_end;
    logic [3:0]                 read_last_byte;
    logic [127:0]               send_tdata;
    logic [15:0]                send_tkeep;
    logic                       send_tuser;
    logic                       send_tlast;
    logic [80:0]                trailer_word;
    logic [4:0]                 result_word;

    always_comb begin
        data_ready = (data_count > 4'd1) | ((data_count == 4'd1) & !frame_admitted);
        trailer_ready = results_ready != 4'd0;
        record_ready = record_count != 4'd0;
        send_record = slice_ready & (read_state == READ_IDLE) & record_ready;
        send_data = slice_ready & (read_state != READ_TRAILER) & !send_record & data_ready;
        send_trailer = slice_ready & (read_state == READ_TRAILER) & trailer_ready;
        read_end = |(entry_end & read_select);
    end

    // Read the selected entries as one AND-OR
    // Each entry is masked by its own read select, and only the source being
    // sent passes. An idle cycle sends zeros.
    logic [131:0] data_word;
    logic [127:0] record_word;

    always_comb begin
        data_word = '0;
        record_word = '0;
        trailer_word = '0;
        result_word = '0;
        for (int i = 0; i < DATA_ENTRIES; i++) begin
            data_word = data_word | entry_beat[i];
        end
        for (int i = 0; i < RECORD_ENTRIES; i++) begin
            record_word = record_word | record_data[i];
        end
        for (int i = 0; i < TRAILER_ENTRIES; i++) begin
            trailer_word = trailer_word | trailer_fields[i];
            result_word = result_word | trailer_result[i];
        end
        read_last_byte = data_word[131:128];
        send_tdata = (data_word[127:0] & {128{send_data}}) | (record_word & {128{send_record}});
        send_tdata[85:0] = send_tdata[85:0] | ({result_word[4:1], trailer_word[80], result_word[0], trailer_word[79:0]} & {86{send_trailer}});
        for (int i = 0; i < 16; i++) begin
            send_tkeep[i] = !send_data | (4'(i) <= read_last_byte);
        end
        send_tuser = send_record;
        send_tlast = !send_data;
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            read_state <= READ_IDLE;
            read_select <= DATA_ENTRIES'(1);
            trailer_read_select <= TRAILER_ENTRIES'(1);
            record_read_select <= RECORD_ENTRIES'(1);
        end else begin
            if (send_record) begin
                record_read_select <= {record_read_select[RECORD_ENTRIES-2:0], record_read_select[RECORD_ENTRIES-1]};
            end
            if (send_data) begin
                read_select <= {read_select[DATA_ENTRIES-2:0], read_select[DATA_ENTRIES-1]};
                if (read_end) begin
                    read_state <= READ_TRAILER;
                end else begin
                    read_state <= READ_DATA;
                end
            end
            if (send_trailer) begin
                trailer_read_select <= {trailer_read_select[TRAILER_ENTRIES-2:0], trailer_read_select[TRAILER_ENTRIES-1]};
                read_state <= READ_IDLE;
            end
        end
    end

    // Count the queued beats, trailer entries and records
    // A frame holds its trailer entry from its first beat until the trailer
    // is sent.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            data_count <= '0;
            trailer_count <= '0;
            results_ready <= '0;
            record_count <= '0;
        end else begin
            data_count <= data_count + 4'(write_entry) - 4'(send_data);
            trailer_count <= trailer_count + 4'(admit) - 4'(send_trailer);
            results_ready <= results_ready + 4'(result_fill) - 4'(send_trailer);
            record_count <= record_count + 4'(record_write) - 4'(send_record);
        end
    end

    // Two-entry output slice
    // host_tready drives only the clock-gate enables here, so that the
    // stream can move a beat every cycle with a short path from the pin.
    logic         main_valid;
    logic         skid_valid;
    logic [145:0] main_beat;
    logic [145:0] skid_beat;
    logic [145:0] send_beat;
    logic         send_valid;
    logic         main_enable;
    logic         skid_enable;
    logic         main_clock;
    logic         skid_clock;

    always_comb begin
        send_valid = send_record | send_data | send_trailer;
        send_beat = {send_tuser, send_tlast, send_tkeep, send_tdata};
        main_enable = host_tready | !main_valid;
        skid_enable = !main_enable & send_valid;
        slice_ready = !skid_valid;
    end

    sgr_icg u_main_icg (
        .clk        (core_clk),
        .enable     (main_enable),
        .test_enable(scan_en),
        .gclk       (main_clock)
    );

    sgr_icg u_skid_icg (
        .clk        (core_clk),
        .enable     (skid_enable),
        .test_enable(scan_en),
        .gclk       (skid_clock)
    );

    always_ff @(posedge main_clock) begin
        main_beat <= skid_valid ? skid_beat : send_beat;
    end

    always_ff @(posedge skid_clock) begin
        skid_beat <= send_beat;
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (main_enable) begin
                main_valid <= skid_valid | send_valid;
                skid_valid <= 1'b0;
            end
            if (skid_enable) begin
                skid_valid <= 1'b1;
            end
        end
    end

    assign {host_tuser, host_tlast, host_tkeep, host_tdata} = main_beat;
    assign host_tvalid = main_valid;

endmodule
