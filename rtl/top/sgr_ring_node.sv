// Register ring node

module sgr_ring_node (
    input  logic                  ring_clk,
    input  logic                  ring_reset,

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
    input  logic                  core_reset,

    // Snapshot copy, held in the core
    input  logic [43:0][15:0]     held_count,
    input  logic [7:0][31:0]      held_base,
    input  logic [4:0]            held_status
);

    localparam logic [7:0] ADDR_SEED = 8'h08;
    localparam logic [7:0] ADDR_TRIM = 8'h09;
    localparam logic [7:0] ADDR_CONTROL = 8'h0A;
    localparam logic [7:0] ADDR_STATUS = 8'h0B;

    // Bring the core side in
    logic apply_ack_sync;
    logic sweep_ack_sync;
    logic snapshot_ack_sync;
    logic sweep_busy_sync;
    logic core_reset_sync;

    sgr_sync #(.WIDTH(5)) u_sync (
        .clk(ring_clk),
        .d  ({apply_ack, sweep_ack, snapshot_ack, core_sweep_busy, core_reset}),
        .q  ({apply_ack_sync, sweep_ack_sync, snapshot_ack_sync, sweep_busy_sync, core_reset_sync})
    );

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
    // The two port stages run on through a ring reset alone and clear only
    // at power-up. A packet sent in the first cycle after ring_rst_n rises
    // then reaches the node just as its reset synchronizer lets go.
    logic [15:0] port_data;
    logic        port_valid;
    logic [15:0] early_data;
    logic        early_valid;
    logic [15:0] in_data;
    logic        in_valid;

    always_ff @(posedge ring_clk) begin
        if (ring_reset & core_reset_sync) begin
            port_data <= '0;
            port_valid <= 1'b0;
            early_data <= '0;
            early_valid <= 1'b0;
        end else begin
            port_data <= ring_in_data;
            port_valid <= ring_in_valid;
            early_data <= port_data;
            early_valid <= port_valid;
        end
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
    logic [47:0] write_words;
    logic [63:0] read_value;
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
            write_words <= '0;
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
            if (in_valid & (word_index != 3'd0)) begin
                write_words <= {write_words[31:0], in_data};
            end
        end
    end

    // Select the register to read
    logic [63:0] read_next;
    logic [7:0]  read_addr;
    logic [2:0]  read_index;

    always_comb begin
        read_addr = in_data[7:0];
        read_index = read_addr[2:0];
        read_next = '0;
        if (read_addr[7:3] == 5'd0) begin
            read_next = shadow_keys[read_index];
        end else if (read_addr == ADDR_SEED) begin
            read_next = shadow_seed;
        end else if (read_addr == ADDR_TRIM) begin
            read_next = {48'd0, shadow_trim};
        end else if (read_addr == ADDR_STATUS) begin
            read_next = {51'd0, held_status, 5'd0, snapshot_busy, sweep_busy, apply_busy};
        end else if (read_addr[7:2] == 6'b000100) begin
            read_next = {held_count[4*read_addr[1:0] + 3], held_count[4*read_addr[1:0] + 2], held_count[4*read_addr[1:0] + 1], held_count[4*read_addr[1:0]]};
        end else if ((read_addr[7:2] == 6'b000101) & (read_addr[1:0] != 2'd3)) begin
            read_next = {held_count[16 + 4*read_addr[1:0] + 3], held_count[16 + 4*read_addr[1:0] + 2], held_count[16 + 4*read_addr[1:0] + 1], held_count[16 + 4*read_addr[1:0]]};
        end else if (read_addr[7:3] == 5'b00011) begin
            read_next = {held_count[28 + 2*read_index + 1], held_count[28 + 2*read_index], held_base[read_index]};
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            read_value <= '0;
        end else if (header & header_mine & !in_data[15]) begin
            read_value <= read_next;
        end else if (in_valid & (word_index != 3'd0)) begin
            read_value <= {read_value[47:0], 16'd0};
        end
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
            out_next = read_value[63:48];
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

    // Write the registers at the last word
    logic        write_now;
    logic [63:0] write_value;

    assign write_now = packet_mine & packet_write & in_valid & (word_index == 3'd4);
    assign write_value = {write_words, in_data};

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            shadow_keys <= '0;
            shadow_seed <= '0;
            shadow_trim <= '0;
            key_written <= '0;
        end else begin
            if (write_now & !apply_busy) begin
                if (packet_addr[7:3] == 5'd0) begin
                    shadow_keys[packet_addr[2:0]] <= write_value;
                    key_written[packet_addr[2:0]] <= 1'b1;
                end
                if (packet_addr == ADDR_SEED) begin
                    shadow_seed <= write_value;
                end
                if (packet_addr == ADDR_TRIM) begin
                    shadow_trim <= write_value[15:0];
                end
            end
            if (apply_done) begin
                key_written <= '0;
            end
        end
    end

    // Check that the shadows hold while the core may copy them
    shadow_held: assert property (@(posedge ring_clk) ring_reset | $past(ring_reset) | !$past(apply_busy) |
        (($past(shadow_keys) == shadow_keys) & ($past(shadow_seed) == shadow_seed) & ($past(shadow_trim) == shadow_trim) & ($past(key_written) == key_written)));

    // Flip the request toggles
    // A toggle clears only while both domains are in reset, so a reset of
    // one side alone never looks like a request or an acknowledgement.
    always_ff @(posedge ring_clk) begin
        if (ring_reset & core_reset_sync) begin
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
