// Register ring node

module sgr_ring_node (
    input  logic                  ring_clk,
    input  logic                  ring_reset,
    input  logic                  scan_en,

    input  logic [15:0]           ring_in_data,
    input  logic                  ring_in_valid,
    output logic [15:0]           ring_out_data,
    output logic                  ring_out_valid,

    // Shadows, held for the core while an apply is busy
    output logic [7:0][63:0]      shadow_keys,
    output logic [63:0]           shadow_seed,
    output logic [15:0]           shadow_trim,
    output logic [7:0]            key_written,

    // Handshake toggles
    output logic                  apply_toggle,
    output logic                  sweep_toggle,
    output logic                  snapshot_toggle,
    input  logic                  apply_ack,
    input  logic                  sweep_ack,
    input  logic                  snapshot_ack,
    input  logic                  core_sweep_busy,
    input  logic                  pair_clear,
    output logic                  pair_clear_done,

    // Snapshot copy, held in the core
    input  logic [43:0][15:0]     held_count,
    input  logic [7:0][31:0]      held_base,
    input  logic [4:0]            held_status,
    input  logic                  held_valid
);

    localparam logic [7:0] ADDR_SEED = 8'h08;
    localparam logic [7:0] ADDR_TRIM = 8'h09;
    localparam logic [7:0] ADDR_CONTROL = 8'h0A;

    // Bring the core side in
    logic apply_ack_sync;
    logic sweep_ack_sync;
    logic snapshot_ack_sync;
    logic sweep_busy_sync;
    logic pair_clear_sync;
    logic held_valid_sync;

    sgr_sync #(.WIDTH(6)) u_sync (
        .clk(ring_clk),
        .d  ({apply_ack, sweep_ack, snapshot_ack, core_sweep_busy, pair_clear, held_valid}),
        .q  ({apply_ack_sync, sweep_ack_sync, snapshot_ack_sync, sweep_busy_sync, pair_clear_sync, held_valid_sync})
    );

    // Answer the core's joint-reset clear
    // The answer rises on the edge that clears the toggles and falls once
    // the request has gone.
    always_ff @(posedge ring_clk) begin
        pair_clear_done <= pair_clear_sync;
    end

    logic apply_busy;
    logic sweep_busy;
    logic snapshot_busy;

    logic apply_done;
    logic apply_busy_last;

    assign apply_busy = apply_toggle != apply_ack_sync;
    assign apply_done = apply_busy_last & !apply_busy;
    assign sweep_busy = (sweep_toggle != sweep_ack_sync) | sweep_busy_sync;
    assign snapshot_busy = snapshot_toggle != snapshot_ack_sync;

    // Register the ring input
    // The two port stages have no reset and run on through a ring reset, so
    // that a packet sent in the first cycle after ring_rst_n rises reaches
    // the node just as its reset synchronizer lets go. The reset holds
    // in_valid at 0 for at least two edges, by which time the stages carry
    // the input's own words.
    logic [15:0] port_data;
    logic        port_valid;
    logic [15:0] early_data;
    logic        early_valid;
    logic [15:0] in_data;
    logic        in_valid;

    always_ff @(posedge ring_clk) begin
        port_data <= ring_in_data;
        port_valid <= ring_in_valid;
        early_data <= port_data;
        early_valid <= port_valid;
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            in_data <= '0;
            in_valid <= 1'b0;
        end else begin
            in_data <= early_data;
            in_valid <= early_valid;
        end
    end

    // Track the packet words
    logic [2:0]  word_index;
    logic        packet_mine;
    logic        packet_write;
    logic [7:0]  packet_addr;
    logic        header;
    logic        header_done;
    logic [5:0]  header_hops;
    logic        header_mine;

    always_comb begin
        header = in_valid & (word_index == 3'd0);
        header_done = in_data[14];
        header_hops = in_data[13:8];
        header_mine = !header_done & (header_hops == 6'd0);
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            word_index <= '0;
            packet_mine <= 1'b0;
            packet_write <= 1'b0;
            packet_addr <= '0;
        end else begin
            if (!in_valid | (word_index == 3'd4)) begin
                word_index <= '0;
            end else begin
                word_index <= word_index + 1'b1;
            end
            if (header) begin
                packet_mine <= header_mine;
                packet_write <= in_data[15];
                packet_addr <= in_data[7:0];
            end else if (!in_valid) begin
                packet_mine <= 1'b0;
            end
        end
    end

    // Collect the first three data words of a write
    logic        words_clock;
    logic [47:0] write_words;

    sgr_icg u_words_icg (
        .clk        (ring_clk),
        .enable     (in_valid & (word_index != 3'd0)),
        .test_enable(scan_en),
        .gclk       (words_clock)
    );

    always_ff @(posedge words_clock) begin
        write_words <= {write_words[31:0], in_data};
    end

    // Decode the register to read at the header
    // Registers 0x00 to 0x0B come first, then 0x10 to 0x16, then 0x18 to
    // 0x1F. The one-hot select makes the read a plain AND-OR.
    localparam int READ_REGISTERS = 27;

    logic [READ_REGISTERS-1:0] read_decode;
    logic [READ_REGISTERS-1:0] read_select;
    logic [7:0]                header_addr;

    always_comb begin
        header_addr = in_data[7:0];
        read_decode = '0;
        for (int r = 0; r < 12; r++) begin
            read_decode[r] = header_addr == 8'(r);
        end
        for (int r = 0; r < 7; r++) begin
            read_decode[12 + r] = header_addr == 8'(16 + r);
        end
        for (int r = 0; r < 8; r++) begin
            read_decode[19 + r] = header_addr == 8'(24 + r);
        end
    end

    // Take the busy flags as the header arrives
    // The held copy changes only while a snapshot is busy, so it is read only
    // when none has been for a cycle, by which time the copy's valid level
    // from the core has crossed too. Otherwise its registers read as 0.
    logic [2:0] busy_at_header;
    logic       held_ready;
    logic       snapshot_busy_last;

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            read_select <= '0;
            busy_at_header <= '0;
            held_ready <= 1'b0;
        end else if (header) begin
            read_select <= read_decode & {READ_REGISTERS{header_mine & !in_data[15]}};
            busy_at_header <= {snapshot_busy, sweep_busy, apply_busy};
            held_ready <= held_valid_sync & !snapshot_busy & !snapshot_busy_last;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            snapshot_busy_last <= 1'b0;
        end else begin
            snapshot_busy_last <= snapshot_busy;
        end
    end

    // Read the selected register, one 16-bit word for each data word
    logic [READ_REGISTERS-1:0][63:0] read_source;
    logic [63:0]                     read_value;
    logic [15:0]                     read_word;

    always_comb begin
        for (int r = 0; r < 8; r++) begin
            read_source[r] = shadow_keys[r];
        end
        read_source[8] = shadow_seed;
        read_source[9] = {48'd0, shadow_trim};
        read_source[10] = '0;
        read_source[11] = {51'd0, held_status & {5{held_ready}}, 5'd0, busy_at_header};
        for (int r = 0; r < 7; r++) begin
            read_source[12 + r] = {held_count[4*r + 3], held_count[4*r + 2], held_count[4*r + 1], held_count[4*r]} & {64{held_ready}};
        end
        for (int r = 0; r < 8; r++) begin
            read_source[19 + r] = {held_count[28 + 2*r + 1], held_count[28 + 2*r], held_base[r]} & {64{held_ready}};
        end
        read_value = '0;
        for (int r = 0; r < READ_REGISTERS; r++) begin
            read_value = read_value | (read_source[r] & {64{read_select[r]}});
        end
        case (word_index)
            3'd1:    read_word = read_value[63:48];
            3'd2:    read_word = read_value[47:32];
            3'd3:    read_word = read_value[31:16];
            default: read_word = read_value[15:0];
        endcase
    end

    // Forward every word a cycle later
    logic [15:0] out_next;

    always_comb begin
        out_next = in_data;
        if (header) begin
            if (header_mine) begin
                out_next[14] = 1'b1;
            end else if (!header_done) begin
                out_next[13:8] = header_hops - 1'b1;
            end
        end else if (packet_mine & !packet_write) begin
            out_next = read_word;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_data <= '0;
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_data <= out_next;
            ring_out_valid <= in_valid;
        end
    end

    // Clear the shadows once no apply is in flight
    // The core may still be copying the shadows and key_written, so a ring
    // reset waits for the apply to complete, even when it ends first.
    logic clear_pending;
    logic shadow_clear;

    assign shadow_clear = (ring_reset | clear_pending) & !apply_busy;

    always_ff @(posedge ring_clk) begin
        clear_pending <= (ring_reset | clear_pending) & apply_busy;
    end

    // Write the registers at the last word
    // Each shadow register has its own clock gate. The clear opens every
    // gate while the shared write bus carries zeros. A write is refused
    // while an apply is busy, which keeps the shadows steady while the core
    // copies them, and a write in the cycle of a clear is lost.
    logic        write_now;
    logic        shadow_write;
    logic [63:0] write_value;
    logic [63:0] shadow_bus;
    logic [9:0]  shadow_select;

    always_comb begin
        write_now = packet_mine & packet_write & in_valid & (word_index == 3'd4);
        shadow_write = write_now & !apply_busy;
        write_value = {write_words, in_data};
        shadow_bus = write_value & {64{!shadow_clear}};
        for (int i = 0; i < 8; i++) begin
            shadow_select[i] = packet_addr == 8'(i);
        end
        shadow_select[8] = packet_addr == ADDR_SEED;
        shadow_select[9] = packet_addr == ADDR_TRIM;
    end

    logic [9:0] shadow_clock;

    for (genvar i = 0; i < 10; i++) begin : g_shadow_icg
        sgr_icg u_icg (
            .clk        (ring_clk),
            .enable     (shadow_clear | (shadow_write & shadow_select[i])),
            .test_enable(scan_en),
            .gclk       (shadow_clock[i])
        );
    end

    for (genvar i = 0; i < 8; i++) begin : g_shadow_key
        logic [63:0] key_q;

        always_ff @(posedge shadow_clock[i]) begin
            key_q <= shadow_bus;
        end

        assign shadow_keys[i] = key_q;
    end

    always_ff @(posedge shadow_clock[8]) begin
        shadow_seed <= shadow_bus;
    end

    always_ff @(posedge shadow_clock[9]) begin
        shadow_trim <= shadow_bus[15:0];
    end

    always_ff @(posedge ring_clk) begin
        if (shadow_clear) begin
            key_written <= '0;
        end else if (!ring_reset) begin
            if (apply_done) begin
                key_written <= '0;
            end
            if (shadow_write & (packet_addr[7:3] == 5'd0)) begin
                key_written[packet_addr[2:0]] <= 1'b1;
            end
        end
    end

    // Flip the request toggles
    // A toggle clears only on the core's joint-reset clear, together with
    // its acknowledgement, so a reset of one side alone never looks like a
    // request or an acknowledgement.
    always_ff @(posedge ring_clk) begin
        if (pair_clear_sync) begin
            apply_toggle <= 1'b0;
            sweep_toggle <= 1'b0;
            snapshot_toggle <= 1'b0;
        end else if (!ring_reset) begin
            if (write_now & (packet_addr == ADDR_CONTROL)) begin
                if (write_value[0] & !apply_busy) begin
                    apply_toggle <= !apply_toggle;
                end
                if (write_value[1] & !sweep_busy) begin
                    sweep_toggle <= !sweep_toggle;
                end
                if (write_value[2] & !snapshot_busy) begin
                    snapshot_toggle <= !snapshot_toggle;
                end
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            apply_busy_last <= 1'b0;
        end else begin
            apply_busy_last <= apply_busy;
        end
    end

endmodule
