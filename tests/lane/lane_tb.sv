// Lane partition testbench

`timescale 1ps / 1ps

module lane_tb;

    localparam int LANE_DEPTH = 12;
    localparam int AM_INTERVAL = 256;
    localparam int MARKER_PHASE = 100;

    // Logical lane of the markers, seed mod 4
    int logical_lane = 0;

    localparam logic [3:0] KIND_DATA = 4'd0;
    localparam logic [3:0] KIND_START0 = 4'd1;
    localparam logic [3:0] KIND_START4 = 4'd2;
    localparam logic [3:0] KIND_IDLE = 4'd3;
    localparam logic [3:0] KIND_OSET = 4'd4;
    localparam logic [3:0] KIND_MARKER = 4'd5;
    localparam logic [3:0] KIND_ERROR = 4'd6;
    localparam logic [3:0] KIND_TERM0 = 4'd8;

    localparam logic [95:0] MARKER_CODES = {24'h3D79A2, 24'h9B65C5, 24'hE6C4F0, 24'h477690};
    localparam logic [63:0] TERM_TYPES = 64'hFFE1_D2CC_B4AA_9987;

    // Clocks and ports
    logic         rx_clk = 1'b0;
    logic         core_clk = 1'b0;
    logic         rx_running = 1'b0;
    logic         rx_rst_n = 1'b0;
    logic         core_reset = 1'b0;
    logic [131:0] rx_data = '0;
    logic [135:0] lane_word;
    logic         lane_valid;
    logic         lane_pop = 1'b0;
    logic [7:0]   lane_status;
    logic [2:0]   scan_out;

    always #444 core_clk = ~core_clk;

    initial begin
        forever begin
            #2560;
            if (rx_running) begin
                rx_clk = ~rx_clk;
            end
        end
    end

    sgr_lane #(
        .LANE_DEPTH (LANE_DEPTH),
        .AM_INTERVAL(AM_INTERVAL)
    ) u_dut (
        .rx_clk     (rx_clk),
        .rx_rst_n   (rx_rst_n),
        .rx_data    (rx_data),
        .core_clk   (core_clk),
        .core_reset (core_reset),
        .lane_word  (lane_word),
        .lane_valid (lane_valid),
        .lane_pop   (lane_pop),
        .lane_status(lane_status),
        .scan_en    (1'b0),
        .scan_in    (3'b000),
        .scan_out   (scan_out)
    );

    // Results
    int passed = 0;
    int failed = 0;

    function automatic void check(input string name, input logic condition);
        if (condition) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endfunction

    // Transmitter state
    logic [57:0]  scrambler;
    logic [7:0]   bip_sum = '0;
    logic         corrupt_bip = 1'b0;
    logic [67:0]  expected_block [$];
    int           block_count = 0;
    int           gap_left = 2;
    int           data_left = 0;
    logic         in_frame = 1'b0;
    logic [263:0] line_bits = '0;
    int           line_count = 0;
    logic         line_dead = 1'b0;
    logic         stray_active = 1'b0;

    function automatic logic [7:0] block_bip(input logic [65:0] block);
        logic [7:0] sum;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            sum[bit_index] = 1'b0;
            for (int byte_index = 0; byte_index < 8; byte_index++) begin
                sum[bit_index] ^= block[2 + 8 * byte_index + bit_index];
            end
        end
        sum[3] ^= block[0];
        sum[4] ^= block[1];
        return sum;
    endfunction

    function automatic logic near_marker(input int index);
        int phase;
        phase = index % AM_INTERVAL;
        return (phase == MARKER_PHASE - 1) || (phase == MARKER_PHASE + 1);
    endfunction

    // Place a stray marker pattern of another lane between the markers. Its
    // offset alternates between two values, so that it never repeats one
    // marker period later and cannot give a lock of its own.
    function automatic logic stray_position(input int index);
        int since_marker;
        since_marker = index - MARKER_PHASE;
        if (!stray_active || since_marker < 0) begin
            return 1'b0;
        end
        return (since_marker % AM_INTERVAL) == (((since_marker / AM_INTERVAL) % 2 == 0) ? 150 : 60);
    endfunction

    // Build one line block and its expected lane block
    task automatic make_block(output logic [65:0] line);
        logic [63:0] payload;
        logic [63:0] scrambled;
        logic [1:0]  header;
        logic [67:0] expect_block;
        logic [31:0] tag;
        logic [7:0]  marker_bip;
        logic [23:0] code;
        int          kind_pick;
        int          term_length;

        tag = block_count;
        if (block_count % AM_INTERVAL == MARKER_PHASE) begin
            code = MARKER_CODES[24 * logical_lane +: 24];
            marker_bip = bip_sum ^ (corrupt_bip ? 8'h01 : 8'h00);
            corrupt_bip = 1'b0;
            payload = {~marker_bip, ~code, marker_bip, code};
            line = {payload, 2'b01};
            expect_block = {KIND_MARKER, payload};
            bip_sum = block_bip(line);
        end else if (stray_position(block_count)) begin
            code = MARKER_CODES[24 * ((logical_lane + 2) % 4) +: 24];
            payload = {8'hFF, ~code, 8'h00, code};
            line = {payload, 2'b01};
            expect_block = {KIND_MARKER, payload};
            bip_sum ^= block_bip(line);
        end else begin
            header = 2'b01;
            if (!in_frame && gap_left > 0) begin
                gap_left--;
                kind_pick = $urandom_range(0, 9);
                if (kind_pick == 0) begin
                    payload = {tag, 24'($urandom), 8'h4B};
                    expect_block = {KIND_OSET, payload};
                end else if (kind_pick == 1) begin
                    payload = {tag, 24'($urandom), 8'h00};
                    expect_block = {KIND_ERROR, payload};
                end else begin
                    payload = {tag, 24'($urandom), 8'h1E};
                    expect_block = {KIND_IDLE, payload};
                end
            end else if (!in_frame) begin
                in_frame = 1'b1;
                data_left = $urandom_range(1, 6);
                kind_pick = $urandom_range(0, 2);
                if (kind_pick == 0) begin
                    payload = {tag, 24'hD55555, 8'h33};
                    expect_block = {KIND_START4, payload};
                end else if (kind_pick == 1) begin
                    payload = {tag, 24'hD55555, 8'h66};
                    expect_block = {KIND_START4, payload};
                end else begin
                    payload = {tag, 24'h555555, 8'h78};
                    expect_block = {KIND_START0, payload};
                end
            end else if (data_left > 0) begin
                data_left--;
                payload = {tag, 32'($urandom)};
                if ($urandom_range(0, 199) == 0) begin
                    header = ($urandom_range(0, 1) == 0) ? 2'b00 : 2'b11;
                    expect_block = {KIND_ERROR, payload};
                end else begin
                    header = 2'b10;
                    expect_block = {KIND_DATA, payload};
                end
            end else begin
                in_frame = 1'b0;
                gap_left = $urandom_range(1, 3);
                term_length = $urandom_range(0, 7);
                if (term_length < 4 && near_marker(block_count)) begin
                    term_length = term_length + 4;
                end
                if (term_length >= 4) begin
                    payload = {24'($urandom), tag, TERM_TYPES[8 * term_length +: 8]};
                end else begin
                    payload = {56'({$urandom, $urandom}), TERM_TYPES[8 * term_length +: 8]};
                end
                expect_block = {KIND_TERM0 + 4'(term_length), 64'(payload[63:8] & ~(56'hFFFF_FFFF_FFFF_FF << (8 * term_length)))};
            end

            // Scramble the payload in line order
            for (int bit_index = 0; bit_index < 64; bit_index++) begin
                scrambled[bit_index] = payload[bit_index] ^ scrambler[38] ^ scrambler[57];
                scrambler = {scrambler[56:0], scrambled[bit_index]};
            end
            line = {scrambled, header};
            bip_sum ^= block_bip(line);
        end
        expected_block.push_back(expect_block);
        block_count++;
    endtask

    // Drive two blocks a cycle from a running bit stream
    always @(negedge rx_clk) begin
        logic [65:0] line;
        while (line_count < 132) begin
            make_block(line);
            line_bits = line_bits | (264'(line) << line_count);
            line_count += 66;
        end
        rx_data <= line_dead ? '0 : line_bits[131:0];
        line_bits = line_bits >> 132;
        line_count -= 132;
    end

    // Pop driver
    int pop_mode = 0;

    always @(negedge core_clk) begin
        if (pop_mode == 2) begin
            lane_pop <= 1'b1;
        end else if (pop_mode == 1) begin
            lane_pop <= ($urandom_range(0, 9) < 6);
        end else begin
            lane_pop <= 1'b0;
        end
    end

    // Receiver checks
    int   synced = 0;
    int   expect_index = 0;
    int   last_index = -1;
    int   flush_mark = -1;
    int   checked_words = 0;
    int   mismatches = 0;
    int   stale_words = 0;
    int   popped_words = 0;
    int   bip_events = 0;
    int   reset_events = 0;
    int   buffer_events = 0;
    int   lane_errors = 0;
    logic [15:0] kinds_seen = '0;

    function automatic int find_index(input logic [135:0] word);
        logic [67:0] blocks [2];
        logic [31:0] tag;
        int          index;
        blocks[0] = word[67:0];
        blocks[1] = word[135:68];
        for (int slot = 0; slot < 2; slot++) begin
            if (blocks[slot][67:64] <= KIND_ERROR && blocks[slot][67:64] != KIND_MARKER) begin
                tag = blocks[slot][63:32];
            end else if (blocks[slot][67:64] >= KIND_TERM0 + 4'd4) begin
                tag = blocks[slot][31:0];
            end else begin
                continue;
            end
            index = int'(tag) - slot;
            if (index >= 0 && index + 1 < expected_block.size()) begin
                if (expected_block[index] == blocks[0] && expected_block[index + 1] == blocks[1]) begin
                    return index;
                end
            end
        end
        return -1;
    endfunction

    function automatic void lose_sync();
        synced = 0;
        flush_mark = last_index;
    endfunction

    // Judge the outputs only once core reset has acted
    logic outputs_live = 1'b0;

    always @(posedge core_clk) begin
        int index;
        if (outputs_live) begin
            if (!core_reset && !lane_status[7]) begin
                if (lane_status[4]) begin
                    buffer_events++;
                    $display("  buffer event at %0t", $time);
                end
                if (lane_status[5]) begin
                    bip_events++;
                    $display("  BIP event at %0t", $time);
                end
                if (lane_status[6]) begin
                    reset_events++;
                    $display("  reset event at %0t", $time);
                end
            end else begin
                if (lane_status[4]) begin
                    buffer_events++;
                    $display("  buffer event at %0t", $time);
                end
                if (lane_status[6]) begin
                    reset_events++;
                    $display("  reset event at %0t", $time);
                end
            end
            if (lane_status[6] || lane_status[4] || !lane_status[1]) begin
                if (synced != 0) begin
                    lose_sync();
                end
            end
            if (lane_status[1] && lane_status[3:2] != 2'(logical_lane)) begin
                lane_errors++;
            end

            if (lane_valid && lane_pop) begin
                popped_words++;
                if (synced != 0) begin
                    if (lane_word == {expected_block[expect_index + 1], expected_block[expect_index]}) begin
                        checked_words++;
                        kinds_seen[lane_word[67:64]] = 1'b1;
                        kinds_seen[lane_word[135:132]] = 1'b1;
                        last_index = expect_index + 1;
                        expect_index += 2;
                    end else begin
                        mismatches++;
                        $display("  mismatch at %0t: expected block %0d, got %h", $time, expect_index, lane_word);
                        lose_sync();
                    end
                end else begin
                    index = find_index(lane_word);
                    if (index >= 0) begin
                        if (index <= flush_mark) begin
                            stale_words++;
                            $display("  stale word at %0t: block %0d after flush at block %0d", $time, index, flush_mark);
                        end
                        last_index = index + 1;
                        if (lane_status[1] && !line_dead && ((index - MARKER_PHASE) % 2 == 0)) begin
                            $display("  in order from block %0d at %0t", index, $time);
                            synced = 1;
                            expect_index = index + 2;
                            checked_words++;
                        end
                    end
                end
            end
        end
    end

    // Note which half of the word the markers fell in at each lock
    logic [1:0] halves_seen = '0;

    always @(posedge rx_clk) begin
        if (u_dut.u_marker_lock.align_load) begin
            halves_seen[u_dut.u_marker_lock.align_slot] = 1'b1;
            $display("  marker lock with markers in half %0d of the word", u_dut.u_marker_lock.align_slot);
        end
    end

    // Note the read pointer at the first write after each rx reset. No port
    // shows when the writer resumes, so its nets are read through the hierarchy.
    int   writer_resumes = 0;
    int   early_resumes = 0;
    logic writer_stopped = 1'b0;

    always @(posedge rx_clk) begin
        if (u_dut.rx_reset === 1'b1) begin
            writer_stopped <= 1'b1;
        end else if (writer_stopped && u_dut.write_enable != '0) begin
            writer_stopped <= 1'b0;
            writer_resumes++;
            if (u_dut.rd_gray != u_dut.wr_gray) begin
                early_resumes++;
                $display("  writer resumed at %0t before the read side caught up", $time);
            end
        end
    end

    // Wait for a status bit, in rx_clk periods
    task automatic wait_status(input int bit_index, input logic value, input int limit, output logic seen);
        seen = 1'b0;
        for (int cycle = 0; cycle < limit * 6; cycle++) begin
            @(posedge core_clk);
            if (lane_status[bit_index] == value) begin
                seen = 1'b1;
                break;
            end
        end
    endtask

    task automatic wait_synced(input int limit, output logic seen);
        seen = 1'b0;
        for (int cycle = 0; cycle < limit * 6; cycle++) begin
            @(posedge core_clk);
            if (synced != 0) begin
                seen = 1'b1;
                break;
            end
        end
    endtask

    task automatic run_rx(input int cycles);
        repeat (cycles) @(posedge rx_clk);
    endtask

    initial begin
        logic seen;
        logic held;
        logic lock_kept;
        int   bit_offset;
        int   seed;
        int   seed_state;
        logic known;
        int   words_before;
        int   events_before;
        int   hold_cycles;
        logic quiet;
        logic relocked;
        logic cleared;
        int   waiting;
        string power_up;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("power_up=%s", power_up)) begin
            power_up = "clock_in_reset";
        end
        logical_lane = seed % 4;
        seed_state = seed;
        void'($urandom(seed_state));
        scrambler = {26'($urandom), 32'($urandom)};
        bit_offset = $urandom_range(1, 131);
        line_bits = 264'({$urandom, $urandom, $urandom, $urandom, $urandom}) & ~({264{1'b1}} << bit_offset);
        line_count = bit_offset;
        $display("lane_tb: seed %0d, LANE_DEPTH %0d, AM_INTERVAL %0d, logical lane %0d, bit offset %0d, power-up %s", seed, LANE_DEPTH, AM_INTERVAL, logical_lane, bit_offset, power_up);

        // Power up with rx_clk stopped. rx_rst_n is low from time 0, with no
        // falling edge, and core_reset rises on the second core_clk edge, as
        // it does behind the top's reset registers.
        $display("phase: power-up with rx_clk stopped, %s", power_up);
        repeat (2) @(posedge core_clk);
        core_reset <= 1'b1;
        repeat (4) @(negedge core_clk);
        outputs_live = 1'b1;
        if (power_up == "clock_in_reset") begin
            // Release core_reset first, then start rx_clk with rx_rst_n low
            repeat (16) @(negedge core_clk);
            core_reset = 1'b0;
            hold_cycles = 100;
        end else if (power_up == "clock_after_release") begin
            // Release both pins after 100 ns, core_reset four edges later as
            // from the top, and start rx_clk 1.4 us after that
            repeat (109) @(negedge core_clk);
            rx_rst_n = 1'b1;
            repeat (4) @(posedge core_clk);
            core_reset <= 1'b0;
            hold_cycles = 1575;
        end else begin
            $display("FAIL unknown power-up order %s", power_up);
            $display("%0d passed, %0d failed", passed, failed + 1);
            $finish;
        end
        held = 1'b1;
        known = 1'b1;
        repeat (hold_cycles) begin
            @(negedge core_clk);
            held = held && lane_status[7] && !lane_valid;
            known = known && ((^{lane_valid, lane_status}) !== 1'bx);
        end
        check("read side held while rx_clk is stopped", held);
        check("no unknown control output after core reset", known);
        rx_running = 1'b1;
        if (power_up == "clock_in_reset") begin
            run_rx(4);
            rx_rst_n = 1'b1;
        end
        wait_status(7, 1'b0, 20, seen);
        check("read side leaves hold once rx_clk runs", seen);
        check("no reset event at power-up", reset_events == 0);
        pop_mode = 1;

        // Lock
        $display("phase: block and marker lock");
        wait_status(0, 1'b1, 400, seen);
        check("block lock", seen);
        wait_status(1, 1'b1, 3 * AM_INTERVAL / 2, seen);
        check("marker lock", seen);
        check("logical lane number", lane_status[3:2] == 2'(logical_lane));
        wait_synced(200, seen);
        check("words in order after marker lock", seen);

        // Steady traffic
        $display("phase: traffic");
        words_before = checked_words;
        run_rx(3 * AM_INTERVAL / 2);
        $display("  %0d words checked", checked_words - words_before);
        check("decoded words match over three marker periods", checked_words - words_before > 300 && mismatches == 0);
        check("no BIP error on clean traffic", bip_events == 0);

        // BIP error
        $display("phase: BIP error");
        corrupt_bip = 1'b1;
        run_rx(2 * AM_INTERVAL / 2);
        check("BIP error counted once", bip_events == 1);
        check("marker lock kept through a BIP error", lane_status[1] == 1'b1);

        // Core reset alone
        $display("phase: core reset alone");
        @(negedge core_clk);
        pop_mode = 0;
        core_reset = 1'b1;
        lose_sync();
        @(negedge core_clk);
        held = 1'b1;
        lock_kept = 1'b1;
        repeat (8) begin
            @(negedge core_clk);
            held = held && !lane_valid && lane_status[7];
            lock_kept = lock_kept && lane_status[0] && lane_status[1];
        end
        check("lane_valid low and flushing during core reset", held);
        core_reset = 1'b0;
        pop_mode = 2;
        words_before = popped_words;
        @(posedge core_clk);
        check("no word in the first cycle after core reset", !lane_valid && popped_words == words_before);
        @(negedge core_clk);
        pop_mode = 1;
        wait_synced(200, seen);
        check("words resume in order after core reset", seen && stale_words == 0);
        check("lock kept through core reset", lock_kept && lane_status[0] && lane_status[1]);
        run_rx(100);

        // Rx reset alone
        $display("phase: rx reset alone");
        events_before = reset_events;
        @(negedge rx_clk);
        rx_rst_n = 1'b0;

        // Hold the reset for about 20 rx cycles. Once the read side has flushed,
        // the stopped writer leaves it nothing to offer.
        run_rx(8);
        quiet = 1'b1;
        cleared = 1'b1;
        repeat (60) begin
            @(negedge core_clk);
            quiet = quiet && !lane_valid;
            cleared = cleared && !lane_status[0] && !lane_status[1];
        end
        check("no word offered while rx reset is held", quiet);
        check("block and marker lock clear while rx reset is held", cleared);
        run_rx(2);

        // Slip the line by one block, so that the relock takes the other half of the word
        @(posedge rx_clk);
        line_bits = (line_bits << 66) | 264'(66'({$urandom, $urandom, $urandom}));
        line_count += 66;
        @(negedge rx_clk);
        rx_rst_n = 1'b1;
        wait_status(0, 1'b0, 20, seen);
        check("block lock lost at rx reset", seen);
        check("reset event raised once", reset_events == events_before + 1);
        wait_status(0, 1'b1, 400, seen);
        check("block lock again after rx reset", seen);
        wait_status(1, 1'b1, 3 * AM_INTERVAL / 2, seen);
        check("marker lock again after rx reset", seen);
        wait_synced(200, seen);
        check("words resume in order after rx reset", seen && stale_words == 0);
        check("reset event raised once after relock", reset_events == events_before + 1);
        check("no BIP error after rx reset", bip_events == 1);
        run_rx(100);

        // Overrun
        $display("phase: overrun");
        events_before = buffer_events;
        pop_mode = 0;
        seen = 1'b0;
        for (int cycle = 0; cycle < 40 * 6; cycle++) begin
            @(posedge core_clk);
            if (buffer_events != events_before) begin
                seen = 1'b1;
                break;
            end
        end
        check("overrun raises the buffer event", seen);
        @(negedge core_clk);
        pop_mode = 1;
        wait_synced(300, seen);
        check("words resume in order after overrun", seen && stale_words == 0);
        check("buffer event raised once", buffer_events == events_before + 1);
        run_rx(2 * AM_INTERVAL / 2);

        // Line loss
        $display("phase: line loss");
        events_before = bip_events;
        @(negedge rx_clk);
        line_dead = 1'b1;
        lose_sync();
        wait_status(0, 1'b0, 40, seen);
        check("block lock lost on a line of invalid headers", seen);
        relocked = 1'b0;
        for (int cycle = 0; cycle < 300 * 6; cycle++) begin
            @(posedge core_clk);
            relocked = relocked || lane_status[0];
        end
        check("no block lock while every header is invalid", !relocked);

        // Relock with a stray marker pattern in every marker period
        $display("phase: relock past stray marker patterns");
        @(negedge rx_clk);
        line_dead = 1'b0;
        stray_active = 1'b1;
        wait_status(0, 1'b1, 1000, seen);
        check("block lock again after the line returns", seen);
        wait_status(1, 1'b1, 5 * AM_INTERVAL / 2, seen);
        stray_active = 1'b0;
        check("marker lock past another lane's marker patterns", seen);
        check("logical lane number after the relock", lane_status[3:2] == 2'(logical_lane));
        wait_synced(200, seen);
        check("words resume in order after the relock", seen && stale_words == 0);
        check("no BIP error at the relock", bip_events == events_before);
        run_rx(2 * AM_INTERVAL / 2);

        // Short rx reset with a full buffer
        $display("phase: short rx reset with words waiting");
        events_before = reset_events;
        @(negedge core_clk);
        pop_mode = 0;

        // Count the waiting words through the hierarchy and stop at ten, one
        // short of an overrun. Their flush then outlasts a reset pulse
        // shorter than one rx_clk period.
        waiting = 0;
        for (int cycle = 0; cycle < 40 && waiting < 10; cycle++) begin
            @(negedge rx_clk);
            waiting = (int'(u_dut.u_write.wr_position) - int'(u_dut.u_read.rd_position) + 2 * LANE_DEPTH) % (2 * LANE_DEPTH);
        end
        $display("  %0d words waiting", waiting);
        rx_rst_n = 1'b0;
        #2000;
        rx_rst_n = 1'b1;
        run_rx(4);
        pop_mode = 1;
        run_rx(16);
        check("reset event raised once for a short rx reset", reset_events == events_before + 1);
        check("block lock lost at a short rx reset", lane_status[0] == 1'b0);
        $display("  writer resumed %0d times, %0d early", writer_resumes, early_resumes);
        check("writer resumes only once the read side has caught up", writer_resumes == 3 && early_resumes == 0);

        // Totals
        $display("phase: totals");
        $display("  %0d words popped, %0d checked, %0d mismatched, %0d stale", popped_words, checked_words, mismatches, stale_words);
        check("no mismatched word", mismatches == 0);
        check("no stale or repeated word", stale_words == 0);
        check("logical lane steady under marker lock", lane_errors == 0);
        check("every block kind seen", kinds_seen == 16'hFF7F);
        check("markers locked in both halves of a word", halves_seen == 2'b11);
        check("no spurious buffer event", buffer_events == 1);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #200_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
