// Block lock and aligner

module sgr_lane_block_lock (
    input  logic         rx_clk,
    input  logic         rx_reset,
    input  logic [131:0] line_word,
    output logic [131:0] aligned_word,
    output logic         block_lock
);

    localparam logic [6:0] LAST_OFFSET = 7'd65;

    logic [131:0] previous_word;
    logic [197:0] window;
    logic [6:0]   offset;
    logic [7:0]   offset_index;
    logic [1:0]   header_valid;
    logic         slip_wait;
    logic [4:0]   header_pairs;
    logic [4:0]   invalid_count;
    logic [4:0]   invalid_next;
    logic [6:0]   offset_next;

    // Keep the previous word for the window
    always_ff @(posedge rx_clk) begin
        previous_word <= line_word;
    end

    // Select 132 bits at the block offset
    assign window = {line_word[65:0], previous_word};
    assign offset_index = {1'b0, offset};

    always_ff @(posedge rx_clk) begin
        aligned_word <= window[offset_index +: 132];
    end

    // Test both sync headers
    assign header_valid[0] = aligned_word[0] ^ aligned_word[1];
    assign header_valid[1] = aligned_word[66] ^ aligned_word[67];
    assign invalid_next = invalid_count + 5'(!header_valid[0]) + 5'(!header_valid[1]);

    always_comb begin
        if (offset == LAST_OFFSET) begin
            offset_next = '0;
        end else begin
            offset_next = offset + 1'b1;
        end
    end

    // Run the lock state machine, two headers a cycle. A slip reaches
    // aligned_word one cycle later, so the check after a slip is skipped.
    always_ff @(posedge rx_clk) begin
        if (rx_reset) begin
            offset <= '0;
            block_lock <= 1'b0;
            header_pairs <= '0;
            invalid_count <= '0;
            slip_wait <= 1'b1;
        end else if (slip_wait) begin
            slip_wait <= 1'b0;
        end else if (!block_lock) begin
            if (&header_valid) begin
                header_pairs <= header_pairs + 1'b1;
                if (header_pairs == 5'd31) begin
                    block_lock <= 1'b1;
                end
            end else begin
                offset <= offset_next;
                header_pairs <= '0;
                invalid_count <= '0;
                slip_wait <= 1'b1;
            end
        end else begin
            if (invalid_next >= 5'd16) begin
                block_lock <= 1'b0;
                offset <= offset_next;
                header_pairs <= '0;
                invalid_count <= '0;
                slip_wait <= 1'b1;
            end else if (header_pairs == 5'd31) begin
                header_pairs <= '0;
                invalid_count <= '0;
            end else begin
                header_pairs <= header_pairs + 1'b1;
                invalid_count <= invalid_next;
            end
        end
    end

endmodule
