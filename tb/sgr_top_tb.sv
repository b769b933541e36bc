// sgr_top testbench

`timescale 1ns/1ps

module sgr_top_tb;

    import sgr_tb_pkg::*;

    localparam logic [7:0] OP_END = 8'h00;
    localparam logic [7:0] OP_RUN_CONFIG = 8'h01;
    localparam logic [7:0] OP_LANE_CONFIG = 8'h02;
    localparam logic [7:0] OP_KEY = 8'h03;
    localparam logic [7:0] OP_EPOCH = 8'h04;
    localparam logic [7:0] OP_WAIT_BLOCK = 8'h10;
    localparam logic [7:0] OP_WAIT_NS = 8'h11;
    localparam logic [7:0] OP_WAIT_CYCLES = 8'h12;
    localparam logic [7:0] OP_RELEASE = 8'h13;
    localparam logic [7:0] OP_WAIT_LANE_BLOCK = 8'h14;
    localparam logic [7:0] OP_WAIT_PS = 8'h15;
    localparam logic [7:0] OP_ORDERS = 8'h20;
    localparam logic [7:0] OP_ORDERS_DONE = 8'h21;
    localparam logic [7:0] OP_ORDER_WAIT = 8'h22;
    localparam logic [7:0] OP_RING_WRITE = 8'h30;
    localparam logic [7:0] OP_RING_READ = 8'h31;
    localparam logic [7:0] OP_SNAPSHOT = 8'h32;
    localparam logic [7:0] OP_APPLY = 8'h33;
    localparam logic [7:0] OP_SWEEP = 8'h34;
    localparam logic [7:0] OP_RING_PASS = 8'h35;
    localparam logic [7:0] OP_CHECK_DROPS = 8'h36;
    localparam logic [7:0] OP_BASELINE = 8'h37;
    localparam logic [7:0] OP_CHECK_REPLAYS = 8'h38;
    localparam logic [7:0] OP_CHECK_DEFERRED = 8'h39;
    localparam logic [7:0] OP_RING_RANGE = 8'h3A;
    localparam logic [7:0] OP_CORE_RESET_ON = 8'h40;
    localparam logic [7:0] OP_RX_RESET_ON = 8'h41;
    localparam logic [7:0] OP_RING_RESET_ON = 8'h42;
    localparam logic [7:0] OP_CORE_RESET_OFF = 8'h43;
    localparam logic [7:0] OP_RX_RESET_OFF = 8'h44;
    localparam logic [7:0] OP_RING_RESET_OFF = 8'h45;
    localparam logic [7:0] OP_HOST_READY = 8'h50;
    localparam logic [7:0] OP_RSD_READY = 8'h51;
    localparam logic [7:0] OP_LANE_LOSS = 8'h60;
    localparam logic [7:0] OP_CLOCK_GATE = 8'h61;
    localparam logic [7:0] OP_OVERRUN = 8'h62;
    localparam logic [7:0] OP_LANE_PERIOD = 8'h63;
    localparam logic [7:0] OP_LANE_PHASE = 8'h64;
    localparam logic [7:0] OP_MARKER_DAMAGE = 8'h65;
    localparam logic [7:0] OP_CHECK_FRAMES = 8'h70;
    localparam logic [7:0] OP_CHECK_RSD = 8'h71;
    localparam logic [7:0] OP_DRAIN = 8'h72;
    localparam logic [7:0] OP_PROBE_RESTORES = 8'h73;
    localparam logic [7:0] OP_CHECK_PROBES = 8'h74;
    localparam logic [7:0] OP_LOG = 8'h7F;

    localparam logic [7:0] REG_CONTROL = 8'h0A;
    localparam logic [7:0] REG_STATUS = 8'h0B;
    localparam logic [7:0] REG_TABLE_COUNT = 8'h14;
    localparam logic [7:0] REG_STREAM_COUNT = 8'h15;
    localparam logic [7:0] REG_REPLAY_COUNT = 8'h16;
    localparam int RESET_GRACE = 8;
    localparam int SWEEP_CYCLES = 256;
    localparam int EPOCH_KNOWN = 0;
    localparam int EPOCH_RESET = 2;
    localparam int PROBE_DEPTH = 64;
    localparam int SWEEP_DEPTH = 8;

    // Clocks and resets
    logic core_clk;
    logic ring_clk;
    logic [3:0] lane_clk;
    logic [3:0] rx_clk;
    logic core_rst_n;
    logic [3:0] rx_rst_n;
    logic ring_rst_n;
    real core_period;
    real ring_period;
    real lane_period [4];
    real lane_start [4];
    bit lane_gated [4];
    real burst_time [4];
    int burst_words [4];
    bit lane_retime [4];
    real lane_next_period [4];
    real lane_phase_step [4];
    bit clocks_enabled;
    bit core_reset_active;
    bit sweep_window;
    longint unsigned core_release_cycle;

    // Ports of the design
    logic [15:0] ring_in_data;
    logic ring_in_valid;
    logic [15:0] ring_out_data;
    logic ring_out_valid;
    logic [131:0] rx_data [4];
    logic [127:0] ord_tdata;
    logic [15:0] ord_tkeep;
    logic ord_tlast;
    logic ord_tvalid;
    logic ord_tready;
    logic [127:0] rsd_tdata;
    logic [15:0] rsd_tkeep;
    logic rsd_tlast;
    logic rsd_tvalid;
    logic rsd_tready;
    logic [127:0] host_tdata;
    logic [15:0] host_tkeep;
    logic host_tuser;
    logic host_tlast;
    logic host_tvalid;
    logic host_tready;
    logic scan_en;
    logic [16:0] scan_in;
    logic [16:0] scan_out;

    // Run
    string test_name;
    string vector_folder;
    longint unsigned watchdog_ns;
    logic [63:0] baseline [32];
    int register_mismatches;
    int epoch_kind [256];
    longint epoch_delta [256];
    longint unsigned epoch_release [256];

    // Window probes and their sweeps
    int probe_count;
    int probe_frame [PROBE_DEPTH];
    bit probe_read [PROBE_DEPTH];
    longint unsigned probe_restores [PROBE_DEPTH];
    int sweep_count;
    int sweep_first [SWEEP_DEPTH];
    int sweep_size [SWEEP_DEPTH];
    int sweep_window_min [SWEEP_DEPTH];
    string sweep_name [SWEEP_DEPTH];

    sgr_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .rx_clk0        (rx_clk[0]),
        .rx_clk1        (rx_clk[1]),
        .rx_clk2        (rx_clk[2]),
        .rx_clk3        (rx_clk[3]),
        .rx_rst_n0      (rx_rst_n[0]),
        .rx_rst_n1      (rx_rst_n[1]),
        .rx_rst_n2      (rx_rst_n[2]),
        .rx_rst_n3      (rx_rst_n[3]),
        .rx_data0       (rx_data[0]),
        .rx_data1       (rx_data[1]),
        .rx_data2       (rx_data[2]),
        .rx_data3       (rx_data[3]),
        .ord_tdata      (ord_tdata),
        .ord_tkeep      (ord_tkeep),
        .ord_tlast      (ord_tlast),
        .ord_tvalid     (ord_tvalid),
        .ord_tready     (ord_tready),
        .rsd_tdata      (rsd_tdata),
        .rsd_tkeep      (rsd_tkeep),
        .rsd_tlast      (rsd_tlast),
        .rsd_tvalid     (rsd_tvalid),
        .rsd_tready     (rsd_tready),
        .host_tdata     (host_tdata),
        .host_tkeep     (host_tkeep),
        .host_tuser     (host_tuser),
        .host_tlast     (host_tlast),
        .host_tvalid    (host_tvalid),
        .host_tready    (host_tready),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    sgr_tb_lane_tx #(.LANE(0)) u_lane_tx0 (.clk(lane_clk[0]), .rx_data(rx_data[0]));
    sgr_tb_lane_tx #(.LANE(1)) u_lane_tx1 (.clk(lane_clk[1]), .rx_data(rx_data[1]));
    sgr_tb_lane_tx #(.LANE(2)) u_lane_tx2 (.clk(lane_clk[2]), .rx_data(rx_data[2]));
    sgr_tb_lane_tx #(.LANE(3)) u_lane_tx3 (.clk(lane_clk[3]), .rx_data(rx_data[3]));

    sgr_tb_order_source u_orders (
        .clk          (core_clk),
        .reset_active (core_reset_active),
        .sweep_window (sweep_window),
        .tdata        (ord_tdata),
        .tkeep        (ord_tkeep),
        .tlast        (ord_tlast),
        .tvalid       (ord_tvalid),
        .tready       (ord_tready)
    );

    sgr_tb_host_monitor u_host (
        .clk          (core_clk),
        .reset_active (core_reset_active),
        .tdata        (host_tdata),
        .tkeep        (host_tkeep),
        .tuser        (host_tuser),
        .tlast        (host_tlast),
        .tvalid       (host_tvalid),
        .tready       (host_tready)
    );

    sgr_tb_resend_monitor u_resend (
        .clk          (core_clk),
        .reset_active (core_reset_active),
        .tdata        (rsd_tdata),
        .tkeep        (rsd_tkeep),
        .tlast        (rsd_tlast),
        .tvalid       (rsd_tvalid),
        .tready       (rsd_tready)
    );

    sgr_tb_ring_master #(.START_RELEASED(1'b1)) u_ring (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .in_data   (ring_in_data),
        .in_valid  (ring_in_valid),
        .out_data  (ring_out_data),
        .out_valid (ring_out_valid)
    );

    // Core clock from +period_ns, edges placed on absolute times
    initial begin
        longint edge_count;
        core_clk = 1'b0;
        wait (clocks_enabled);
        edge_count = 0;
        forever begin
            edge_count += 1;
            #(edge_count * core_period / 2.0 - $realtime);
            core_clk = ~core_clk;
        end
    end

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
    end

    initial begin
        longint edge_count;
        real start;
        ring_clk = 1'b0;
        wait (clocks_enabled);
        start = $realtime;
        edge_count = 0;
        forever begin
            edge_count += 1;
            #(start + edge_count * ring_period / 2.0 - $realtime);
            ring_clk = ~ring_clk;
        end
    end

    // Lane clocks: the transmitter follows lane_clk, the design sees it unless gated
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
        initial begin
            real origin;
            real rise;
            real next_event;
            longint cycle;
            int suppress;
            lane_clk[lane] = 1'b0;
            rx_clk[lane] = 1'b0;
            wait (clocks_enabled);
            #(lane_start[lane]);
            origin = $realtime;
            cycle = 0;
            suppress = 0;
            forever begin
                // A new period or a phase step takes effect from the next rising edge
                if (lane_retime[lane]) begin
                    origin = origin + cycle * lane_period[lane] + lane_phase_step[lane];
                    cycle = 0;
                    lane_period[lane] = lane_next_period[lane];
                    lane_phase_step[lane] = 0.0;
                    lane_retime[lane] = 0;
                end
                rise = origin + cycle * lane_period[lane];
                next_event = rise;
                if (burst_words[lane] > 0 && burst_time[lane] < rise) begin
                    next_event = burst_time[lane];
                end
                if (next_event > $realtime) begin
                    #(next_event - $realtime);
                end

                // Run ahead by whole words, then leave out as many rising edges. The first fast edge
                // waits 0.1 ns, because a rise in the time step of the last fall would hide that fall.
                if (burst_words[lane] > 0 && burst_time[lane] <= $realtime) begin
                    #0.1;
                    for (int fast = 0; fast < burst_words[lane]; fast++) begin
                        lane_clk[lane] = 1'b1;
                        rx_clk[lane] = !lane_gated[lane];
                        #0.1;
                        lane_clk[lane] = 1'b0;
                        rx_clk[lane] = 1'b0;
                        #0.1;
                    end
                    suppress += burst_words[lane];
                    burst_words[lane] = 0;
                    continue;
                end
                cycle += 1;
                if (suppress > 0) begin
                    suppress -= 1;
                    continue;
                end
                lane_clk[lane] = 1'b1;
                rx_clk[lane] = !lane_gated[lane];
                if (rise + lane_period[lane] / 2.0 > $realtime) begin
                    #(rise + lane_period[lane] / 2.0 - $realtime);
                end
                lane_clk[lane] = 1'b0;
                rx_clk[lane] = 1'b0;
            end
        end
    end

    // Watchdog
    initial begin
        wait (clocks_enabled);
        #(real'(watchdog_ns));
        fail($sformatf("watchdog after %0d ns", watchdog_ns));
    end

    // Count the sweep after each core reset
    always @(negedge core_clk) begin
        if (sweep_window && core_cycle >= core_release_cycle + SWEEP_CYCLES) begin
            sweep_window = 0;
        end
    end

    task automatic core_wait(int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task automatic read_register(logic [7:0] address, output logic [63:0] value);
        u_ring.read(address, value);
    endtask

    // Counter fields count from the last baseline; the base of a session does not
    function automatic logic [63:0] since_baseline(logic [7:0] address, logic [63:0] value);
        logic [63:0] result;
        result = value;
        if (address >= 8'h10 && address <= 8'h1F) begin
            for (int field_index = 0; field_index < 4; field_index++) begin
                if (address < 8'h18 || field_index >= 2) begin
                    result[16 * field_index +: 16] = value[16 * field_index +: 16] - baseline[address[4:0]][16 * field_index +: 16];
                end
            end
        end
        return result;
    endfunction

    task automatic take_baseline(bit snapshot);
        logic [63:0] value;
        if (snapshot) begin
            control(2, "snapshot");
        end
        for (int address = 8'h10; address <= 8'h1F; address++) begin
            if (address != 8'h17) begin
                read_register(8'(address), value);
                baseline[address[4:0]] = value;
            end
        end
        note("counters read as the baseline");
    endtask

    // Write a CONTROL bit and wait until its busy bit in STATUS clears
    task automatic control(int bit_index, string name);
        logic [63:0] status;
        u_ring.write(REG_CONTROL, 64'(1) << bit_index);
        for (int attempt = 0; attempt < 200; attempt++) begin
            read_register(REG_STATUS, status);
            if (!status[bit_index]) begin
                return;
            end
        end
        fail($sformatf("%s busy did not clear", name));
    endtask

    // Wait for deskew; returns the marker that the merge started from
    task automatic wait_deskew(output int anchor);
        logic [63:0] status;
        int markers_before;
        longint unsigned since_marker;
        longint unsigned earliest;
        longint unsigned latest;
        real deadline;
        real poll;

        // Snapshot well after a marker has passed every lane, and done before the next one
        earliest = (AM_INTERVAL >= 4096) ? 600 : 48;
        latest = (AM_INTERVAL >= 4096) ? AM_INTERVAL - 600 : AM_INTERVAL - 180;
        poll = (AM_INTERVAL >= 4096) ? 300.0 : 30.0;
        deadline = $realtime + 3.25 * AM_INTERVAL * lane_period[0] / 2.0 + 2000.0;
        status = '0;
        while ($realtime < deadline) begin
            since_marker = (lane_position[0] - longint'(first_marker)) % AM_INTERVAL;
            if (lane_position[0] > longint'(first_marker) && since_marker > earliest && since_marker < latest) begin
                markers_before = marker_count[0];
                control(2, "snapshot");
                read_register(REG_STATUS, status);
                if (status[12] && marker_count[0] == markers_before) begin
                    anchor = markers_before - 1;
                    note($sformatf("deskewed, lanes locked %04b, from marker %0d", status[11:8], anchor));
                    return;
                end
            end
            #(poll);
        end
        fail($sformatf("the lanes did not deskew, STATUS %016h (lanes locked %04b)", status, status[11:8]));
    endtask

    // Start a segment of the stream at a point that all lanes have still to reach
    task automatic release_segment(int segment, int mode, int before_marker, bit counters);
        int anchor;
        longint unsigned furthest;
        longint unsigned start;
        longint unsigned phase;
        int marker;
        wait_deskew(anchor);
        if (counters) begin
            take_baseline(0);
        end
        for (int attempt = 0; attempt < 100000 && !(holding && hold_segment == segment); attempt++) begin
            core_wait(1);
        end
        if (!(holding && hold_segment == segment)) begin
            fail($sformatf("segment %0d: stream did not reach its hold", segment));
        end
        furthest = 0;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_next_stream[lane] > furthest) begin
                furthest = lane_next_stream[lane];
            end
        end
        furthest = furthest + 512;
        if (produced > furthest) begin
            furthest = produced + 64;
        end
        phase = (4 * data_after_marker(anchor)) % 8;
        if (mode == 0) begin
            start = (furthest + 7) / 8 * 8 + phase;
        end else begin
            marker = anchor + 1;
            while (4 * (data_after_marker(marker) - longint'(before_marker)) < furthest) begin
                marker += 1;
            end
            start = 4 * (data_after_marker(marker) - longint'(before_marker));
            if (start % 8 != phase) begin
                start += 4;
            end
        end
        segment_base[segment] = start;
        segment_released[segment] = 1;
        note($sformatf("segment %0d starts at stream block %0d", segment, start));
    endtask

    task automatic wait_stream(int segment, longint unsigned block);
        for (int attempt = 0; !(segment_released[segment] && lane_next_stream[0] >= segment_base[segment] + block); attempt++) begin
            @(negedge core_clk);
        end
    endtask

    // Return just after the lane has sent the word that holds a stream block of a segment
    task automatic wait_lane_block(int lane, int segment, longint unsigned block);
        if (segment_released[segment] && lane_next_stream[lane] > segment_base[segment] + block) begin
            fail($sformatf("lane %0d was already at block %0d of segment %0d when the wait for block %0d began",
                           lane, lane_next_stream[lane] - segment_base[segment], segment, block));
        end
        while (!(segment_released[segment] && lane_next_stream[lane] > segment_base[segment] + block)) begin
            case (lane)
                0: @(negedge lane_clk[0]);
                1: @(negedge lane_clk[1]);
                2: @(negedge lane_clk[2]);
                default: @(negedge lane_clk[3]);
            endcase
            #0.001;
        end
    endtask

    // Restore count before the first probe of a sweep and after each probe
    task automatic probe_reading(int reading);
        logic [63:0] value;
        if (reading >= PROBE_DEPTH) begin
            fail($sformatf("probe reading %0d is beyond the table", reading));
        end
        control(2, "snapshot");
        read_register(REG_TABLE_COUNT, value);
        probe_restores[reading] = value[63:48];
        probe_read[reading] = 1;
    endtask

    // A probe message gives a record exactly when its frame completed with a good FCS. Its class is
    // 0 (deskew lost before its close, or no restore seen), 1 (closed, then restored) or 2 (record).
    task automatic check_probes();
        int classes [PROBE_DEPTH];
        int frame;
        int first;
        int size;
        int counts [3];
        int first_record;
        longint delta;
        string text;
        probe_count = 0;
        for (int index = 0; index < frame_count; index++) begin
            if (frame_flags[index][WINDOW_PROBE]) begin
                if (probe_count >= PROBE_DEPTH - 1) begin
                    fail("more window probes than the bench can hold");
                end
                probe_frame[probe_count] = index;
                probe_count += 1;
            end
        end
        for (int probe = 0; probe < probe_count; probe++) begin
            frame = probe_frame[probe];
            if (frame_record_seen[frame] != frame_good_seen[frame]) begin
                fail($sformatf("window probe %0d (frame %0d): record %0s, but the frame %0s",
                               probe, frame, frame_record_seen[frame] ? "released" : "withdrawn",
                               frame_good_seen[frame] ? "came out with a good FCS"
                               : (frame_seen[frame] ? "came out with a bad FCS" : "did not come out")));
            end
            classes[probe] = frame_record_seen[frame] ? 2 : 0;
            if (probe_read[probe] != probe_read[probe + 1]) begin
                fail($sformatf("window probe %0d has one restore reading of two", probe));
            end
            if (probe_read[probe] && probe_read[probe + 1]) begin
                delta = longint'(probe_restores[probe + 1]) - longint'(probe_restores[probe]);
                if (delta < 0 || delta > 1 || (frame_record_seen[frame] && delta != 0)) begin
                    fail($sformatf("window probe %0d (frame %0d): %0d restores counted with record %0s", probe,
                                   frame, delta, frame_record_seen[frame] ? "released" : "withdrawn"));
                end
                if (delta == 1) begin
                    classes[probe] = 1;
                end
            end
            if (sweep_count == 0) begin
                note($sformatf("window probe %0d (frame %0d): %0s", probe, frame,
                               classes[probe] == 2 ? "record released" : (classes[probe] == 1 ? "closed and restored"
                               : (probe_read[probe] ? "no close" : "no record"))));
            end
        end

        // Each sweep runs cycle by cycle: no record first, restores inside the window, records after it
        for (int sweep = 0; sweep < sweep_count; sweep++) begin
            first = sweep_first[sweep];
            size = sweep_size[sweep];
            if (first + size > probe_count) begin
                fail($sformatf("sweep %s names probes %0d to %0d, the stream has %0d", sweep_name[sweep], first,
                               first + size - 1, probe_count));
            end
            counts = '{0, 0, 0};
            first_record = -1;
            text = "";
            for (int position = 0; position < size; position++) begin
                counts[classes[first + position]] += 1;
                if (classes[first + position] == 2 && first_record < 0) begin
                    first_record = position;
                end
                text = {text, $sformatf("%0d", classes[first + position])};
                for (int later = position + 3; later < size; later++) begin
                    if (classes[first + later] < classes[first + position]) begin
                        fail($sformatf("sweep %s: classes %s go back at positions %0d and %0d", sweep_name[sweep],
                                       text, position, later));
                    end
                end
            end
            note($sformatf("sweep %s: classes by position %s", sweep_name[sweep], text));
            if (first_record < 7) begin
                fail($sformatf("sweep %s: %0d positions without a record ahead of the first, 7 needed to span the window",
                               sweep_name[sweep], first_record < 0 ? size : first_record));
            end
            if (counts[1] < sweep_window_min[sweep]) begin
                fail($sformatf("sweep %s: %0d positions closed and restored, %0d needed", sweep_name[sweep], counts[1],
                               sweep_window_min[sweep]));
            end
        end
        if (probe_count > 0) begin
            note($sformatf("%0d window probes checked in %0d sweeps", probe_count, sweep_count));
        end
    endtask

    task automatic check_frames(int limit, longint unsigned timeout_ns);
        string what;
        real deadline;
        deadline = $realtime + real'(timeout_ns);
        forever begin
            what = u_host.missing(limit);
            if (what == "") begin
                return;
            end
            if ($realtime > deadline) begin
                fail($sformatf("%s did not arrive", what));
            end
            core_wait(16);
        end
    endtask

    task automatic check_resend(int limit, int session, int repeats, longint unsigned timeout_ns);
        string what;
        real deadline;
        int seen;
        deadline = $realtime + real'(timeout_ns);
        forever begin
            what = u_resend.unresolved(limit);
            seen = (session < 8) ? u_resend.session_repeats[session] : u_resend.repeats_seen;
            if (what == "" && seen >= repeats) begin
                return;
            end
            if ($realtime > deadline) begin
                if (what != "") begin
                    fail($sformatf("%s did not arrive", what));
                end
                fail($sformatf("%0d resend requests repeated after the timeout, expected %0d", seen, repeats));
            end
            core_wait(16);
        end
    endtask

    function automatic longint signed48(longint unsigned value);
        logic [47:0] low;
        low = value[47:0];
        return longint'($signed(low));
    endfunction

    // Latency against the arrival time in the frame trailer, per time epoch
    task automatic check_latency();
        longint k_max [int];
        longint k_value [$];
        int k_epoch [$];
        int k_frame [$];
        int frame;
        int order;
        int epoch;
        longint value;
        longint pop;
        logic [127:0] head;
        for (int index = 0; index < u_host.record_frame.size(); index++) begin
            frame = u_host.record_frame[index];
            head = stream_mem[frame_address[frame]];
            if (u_host.record_miss[index] || !order_by_id.exists(head[63:0]) || !frame_seen[frame]) begin
                continue;
            end
            order = order_by_id[head[63:0]];
            if (u_host.record_latency[index] == 0 && !order_accepted[order]) begin
                continue;
            end
            if (!order_accepted[order]) begin
                fail($sformatf("record of frame %0d closes order %0d that was never accepted", frame, order));
            end
            epoch = int'(order_mem[order][127:120]);
            value = signed48(frame_arrival[frame] - u_host.record_latency[index] - order_accept_cycle[order]);
            k_value.push_back(value);
            k_epoch.push_back(epoch);
            k_frame.push_back(frame);
            if (!k_max.exists(epoch)) begin
                k_max[epoch] = value;
            end else if (value > k_max[epoch]) begin
                k_max[epoch] = value;
            end
        end
        if ($test$plusargs("latency_dump")) begin
            for (int index = 0; index < k_value.size(); index++) begin
                $display("latency frame %0d order %0d epoch %0d offset %0d", k_frame[index],
                         order_by_id[stream_mem[frame_address[k_frame[index]]][63:0]], k_epoch[index],
                         k_max[k_epoch[index]] - k_value[index]);
            end
        end
        for (int index = 0; index < k_value.size(); index++) begin
            epoch = k_epoch[index];
            if (k_max[epoch] - k_value[index] > 24) begin
                for (int other = 0; other < k_value.size(); other++) begin
                    if (k_epoch[other] == epoch && k_max[epoch] - k_value[other] > 24) begin
                        $display("latency of frame %0d (order %0d) is %0d cycles above the others of epoch %0d",
                                 k_frame[other], order_by_id[stream_mem[frame_address[k_frame[other]]][63:0]],
                                 k_max[epoch] - k_value[other], epoch);
                    end
                end
                fail($sformatf("latency of frame %0d is %0d cycles off the others in its epoch",
                               k_frame[index], k_max[epoch] - k_value[index]));
            end
            frame = k_frame[index];
            if (frame_epoch[frame] == epoch) begin
                pop = longint'(frame_arrival[frame]) - k_max[epoch];
                if (pop + 8 < longint'(frame_line_cycle[frame]) || pop > longint'(frame_host_cycle[frame])) begin
                    fail($sformatf("arrival time of frame %0d is at cycle %0d, outside %0d to %0d", frame, pop,
                                   frame_line_cycle[frame], frame_host_cycle[frame]));
                end
            end
        end
        foreach (k_max[epoch_id]) begin
            // The time counter is 0 in the first cycles after core reset
            if (epoch_kind[epoch_id] == EPOCH_RESET) begin
                value = -k_max[epoch_id] - longint'(epoch_release[epoch_id]);
                if (value < 0 || value > 16) begin
                    fail($sformatf("time counter of epoch %0d started %0d cycles after the core reset pin, expected 0 to 16",
                                   epoch_id, value));
                end
                note($sformatf("epoch %0d time counter started %0d cycles after the core reset pin", epoch_id, value));
            end
            if (epoch_id > 0 && k_max.exists(epoch_id - 1) && epoch_kind[epoch_id] == EPOCH_KNOWN) begin
                value = k_max[epoch_id] - k_max[epoch_id - 1] - epoch_delta[epoch_id];
                if (value > 24 || value < -24) begin
                    fail($sformatf("time trim of epoch %0d moved the time by %0d, expected %0d", epoch_id,
                                   k_max[epoch_id] - k_max[epoch_id - 1], epoch_delta[epoch_id]));
                end
                note($sformatf("epoch %0d trim %0d seen as %0d", epoch_id, epoch_delta[epoch_id],
                               k_max[epoch_id] - k_max[epoch_id - 1]));
            end
        end
        note($sformatf("latency checked on %0d records", k_value.size()));
    endtask

    // Mean core cycles between records of the capacity window, by least squares
    task automatic inbound_figure();
        real sum_x;
        real sum_y;
        real sum_xx;
        real sum_xy;
        real count;
        real slope;
        int frame;
        sum_x = 0;
        sum_y = 0;
        sum_xx = 0;
        sum_xy = 0;
        count = 0;
        for (int index = 0; index < u_host.record_frame.size(); index++) begin
            frame = u_host.record_frame[index];
            if (frame_flags[frame][CAPACITY_WINDOW]) begin
                sum_x += count;
                sum_y += real'(u_host.record_cycle[index]);
                sum_xx += count * count;
                sum_xy += count * real'(u_host.record_cycle[index]);
                count += 1;
            end
        end
        if (count < 100) begin
            return;
        end
        slope = (count * sum_xy - sum_x * sum_y) / (count * sum_xx - sum_x * sum_x);
        $display("FIGURE inbound_interval_cycles %0.3f", slope);
    endtask

    // Largest close count by the block of its group that holds byte 59
    task automatic close_positions();
        int largest [8];
        int frame;
        int position;
        string text;
        for (int index = 0; index < 8; index++) begin
            largest[index] = -1;
        end
        for (int index = 0; index < u_host.record_frame.size(); index++) begin
            frame = u_host.record_frame[index];
            position = ((int'(stream_mem[frame_address[frame]][119:88]) + 8 + 59) / 8) % 8;
            if (u_host.record_close[index] > largest[position]) begin
                largest[position] = u_host.record_close[index];
            end
        end
        text = "";
        for (int index = 0; index < 8; index++) begin
            text = {text, (largest[index] < 0) ? " none" : $sformatf(" %0d", largest[index])};
        end
        note($sformatf("largest close count by block of byte 59 in its group:%s", text));
    endtask

    task automatic finish_run();
        string what;
        u_host.resolve(frame_count);
        what = u_host.missing(frame_count);
        if (what != "") begin
            fail($sformatf("%s never arrived", what));
        end
        u_host.check_groups();
        check_probes();
        what = u_resend.unresolved(RSD_DEPTH);
        if (what != "") begin
            fail($sformatf("%s never arrived", what));
        end
        if (orders_accepted != order_count) begin
            fail($sformatf("%0d of %0d orders were accepted", orders_accepted, order_count));
        end
        check_latency();
        note($sformatf("%0d frames and %0d records received, %0d frames and %0d records dropped",
                       u_host.frames_received, u_host.records_received, u_host.frames_dropped,
                       u_host.records_dropped));
        note($sformatf("%0d resend requests, %0d repeats, %0d notices, %0d replays", u_resend.requests_seen,
                       u_resend.repeats_seen, u_resend.notices_seen, u_resend.replays_seen));
        if (u_orders.interval_count >= 8) begin
            $display("FIGURE order_interval_cycles %0.3f",
                     real'(u_orders.interval_sum) / real'(u_orders.interval_count));
        end
        inbound_figure();
        close_positions();
        if (u_host.max_close_count < 0) begin
            fail("no latency record came out");
        end
        $display("FIGURE close_latency_cycles %0d", u_host.max_close_count);
        if (u_ring.reset_error != "") begin
            fail(u_ring.reset_error);
        end
        if (u_ring.delay_errors > 0) begin
            fail($sformatf("ring node passed %0d packets after %0d cycles, the specification gives %0d",
                           u_ring.delay_errors, u_ring.delay_seen, u_ring.NODE_CYCLES));
        end
        if (!failed) begin
            $display("BENCH PASS");
        end
        finished = 1;
        $finish;
    endtask

    // Load the vectors of the run named by +test
    task automatic load_vectors();
        logic [159:0] order;
        logic [167:0] entry;
        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no +test=NAME given");
        end
        if (!$value$plusargs("vectors=%s", vector_folder)) begin
            vector_folder = "tests/cases/bench";
        end
        $readmemh({vector_folder, "/", test_name, ".ctl.hex"}, ctl_mem);
        $readmemh({vector_folder, "/", test_name, ".stream.hex"}, stream_mem);
        $readmemh({vector_folder, "/", test_name, ".orders.hex"}, order_mem);
        $readmemh({vector_folder, "/", test_name, ".rsd.hex"}, rsd_mem);
        $readmemh({vector_folder, "/", test_name, ".check.hex"}, check_mem);
        if (ctl_mem[0][191:184] != OP_RUN_CONFIG) begin
            fail($sformatf("%s/%s.ctl.hex does not start with the run configuration", vector_folder, test_name));
        end
        index_stream();
        order_count = 0;
        for (int index = 0; index < ORDER_DEPTH; index++) begin
            order = order_mem[index];
            if (order[159:96] == '1) begin
                break;
            end
            if (order_by_id.exists(order[63:0])) begin
                fail($sformatf("orders %0d and %0d share an order ID", order_by_id[order[63:0]], index));
            end
            order_by_id[order[63:0]] = index;
            order_count += 1;
        end
        for (int index = 0; index < CHECK_DEPTH; index++) begin
            entry = check_mem[index];
            if (entry[167:164] == 4'd2) begin
                block_check_valid[{4'd0, entry[159:152], entry[151:132]}] = 1;
                block_check[{4'd0, entry[159:152], entry[151:132]}] = entry[65:0];
            end
        end
        note($sformatf("run %s: %0d frames, %0d orders", test_name, frame_count, order_count));
    endtask

    function automatic string ctl_text(logic [191:0] word);
        string text;
        text = "";
        for (int index = 15; index >= 0; index--) begin
            text = {text, string'(word[8 * index +: 8])};
        end
        return text;
    endfunction

    // Run the control program
    initial begin
        logic [191:0] word;
        logic [7:0] code;
        int pc;
        logic [63:0] value;
        int lane;
        int repeats;
        clocks_enabled = 0;
        core_rst_n = 1'b1;
        rx_rst_n = 4'b1111;
        scan_en = 1'b0;
        scan_in = '0;

        // Let the other modules set themselves up first
        #0.001;

        // Assert every reset 1 ps after time 0 and 1 ps before any clock starts. Silicon cannot
        // tell this from resets held from time 0, but a two-state simulation applies an
        // asynchronous clear only on an edge, and the lane's pointer reset flag has no other
        // edge while rx_clk is stopped.
        core_rst_n = 1'b0;
        rx_rst_n = 4'b0000;
        u_ring.assert_power_up();
        #0.001;

        // Set every shared variable, since gate-level runs start them random
        quiet = $test$plusargs("quiet");
        failed = 0;
        finished = 0;
        outputs_live = 0;
        for (int index = 0; index < FRAME_DEPTH; index++) begin
            frame_seen[index] = 0;
            frame_line_cycle[index] = 0;
            frame_good_seen[index] = 0;
            frame_record_seen[index] = 0;
        end
        probe_count = 0;
        sweep_count = 0;
        for (int index = 0; index < PROBE_DEPTH; index++) begin
            probe_read[index] = 0;
            probe_restores[index] = 0;
        end
        for (int index = 0; index < ORDER_DEPTH; index++) begin
            order_accepted[index] = 0;
        end
        for (int index = 0; index < SEGMENT_DEPTH; index++) begin
            segment_released[index] = 0;
            segment_base[index] = 0;
        end
        core_cycle = 0;
        core_reset_active = 0;
        sweep_window = 0;
        holding = 1;
        hold_segment = 0;
        produced = 0;
        item = 1;
        producer_frame = 0;
        cached_frame = -1;
        active_segment = 0;
        for (int index = 0; index < 4; index++) begin
            burst_words[index] = 0;
            lane_retime[index] = 0;
            lane_phase_step[index] = 0.0;
            lane_gated[index] = 0;
            marker_count[index] = 0;
            lane_next_stream[index] = 0;
            lane_position[index] = 0;
        end
        register_mismatches = 0;
        for (int index = 0; index < 32; index++) begin
            baseline[index] = '0;
        end
        for (int index = 0; index < 256; index++) begin
            epoch_kind[index] = 1;
            epoch_delta[index] = 0;
            epoch_release[index] = 0;
        end
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            fail("no +period_ns given");
        end
        load_vectors();

        // Run configuration, ahead of the clocks
        pc = 0;
        forever begin
            word = ctl_mem[pc];
            code = word[191:184];
            if (code == OP_RUN_CONFIG) begin
                first_marker = int'(word[159:128]);
                ring_period = real'(word[175:160]) / 1000.0;
                watchdog_ns = word[127:64];
            end else if (code == OP_LANE_CONFIG) begin
                lane = int'(word[183:176]);
                lane_period[lane] = real'(word[159:128]) / 1.0e6;
                lane_start[lane] = real'(word[95:64]) / 1.0e6;
                lane_slip[lane] = int'(word[103:96]);
                lane_logical[lane] = int'(word[105:104]);
                lane_seed[lane] = word[57:0];
            end else if (code == OP_KEY) begin
                key_table[word[179:176]] = word[63:0];
            end else if (code == OP_CLOCK_GATE) begin
                lane_gated[word[179:176]] = word[160];
            end else begin
                break;
            end
            pc += 1;
        end
        u_lane_tx0.load_checks();
        u_lane_tx1.load_checks();
        u_lane_tx2.load_checks();
        u_lane_tx3.load_checks();
        u_resend.load();
        note($sformatf("core clock %0.5f ns, lane clocks %0.5f %0.5f %0.5f %0.5f ns", core_period,
                       lane_period[0], lane_period[1], lane_period[2], lane_period[3]));

        // Power-up reset of every domain
        clocks_enabled = 1;
        core_wait(RESET_GRACE);
        core_reset_active = 1;
        #100;
        @(negedge core_clk);
        rx_rst_n = 4'b1111;
        u_ring.release_power_up();
        core_rst_n = 1'b1;
        core_reset_active = 0;
        core_release_cycle = core_cycle;
        epoch_kind[0] = EPOCH_RESET;
        epoch_release[0] = core_release_cycle;
        sweep_window = 1;
        note("resets released");
        #200;
        outputs_live = 1;

        while (!failed && !finished) begin
            word = ctl_mem[pc];
            code = word[191:184];
            pc += 1;
            case (code)
                OP_END: begin
                    finish_run();
                end
                OP_KEY: begin
                    key_table[word[179:176]] = word[63:0];
                end
                OP_EPOCH: begin
                    epoch_kind[word[159:128]] = int'(word[183:176]);
                    epoch_delta[word[159:128]] = longint'(word[63:0]);
                    epoch_release[word[159:128]] = core_release_cycle;
                end
                OP_WAIT_BLOCK: begin
                    wait_stream(int'(word[175:160]), longint'(word[159:128]));
                end
                OP_WAIT_NS: begin
                    #(real'(word[159:128]));
                end
                OP_WAIT_PS: begin
                    #(real'(word[159:128]) / 1000.0);
                end
                OP_WAIT_LANE_BLOCK: begin
                    wait_lane_block(int'(word[177:176]), int'(word[175:160]), longint'(word[159:128]));
                end
                OP_WAIT_CYCLES: begin
                    core_wait(int'(word[159:128]));
                end
                OP_RELEASE: begin
                    release_segment(int'(word[175:160]), int'(word[183:176]), int'(word[159:128]), word[64]);
                end
                OP_ORDERS: begin
                    u_orders.push(int'(word[159:128]), int'(word[175:160]));
                end
                OP_ORDERS_DONE: begin
                    if (orders_accepted < int'(word[159:128])) begin
                        fail($sformatf("only %0d orders accepted before the ack of order %0d was sent",
                                       orders_accepted, int'(word[159:128]) - 1));
                    end
                end
                OP_ORDER_WAIT: begin
                    for (int attempt = 0; attempt < 40000 && orders_accepted < int'(word[159:128]); attempt++) begin
                        core_wait(1);
                    end
                    if (orders_accepted < int'(word[159:128])) begin
                        fail($sformatf("only %0d of %0d orders accepted", orders_accepted, word[159:128]));
                    end
                end
                OP_RING_WRITE: begin
                    u_ring.write(word[183:176], word[63:0]);
                end
                OP_BASELINE: begin
                    take_baseline(1);
                end
                OP_RING_READ: begin
                    read_register(word[183:176], value);
                    value = since_baseline(word[183:176], value);
                    if ((value & word[127:64]) != (word[63:0] & word[127:64])) begin
                        if (word[160]) begin
                            $display("register %02h reads %016h, expected %016h under mask %016h",
                                     word[183:176], value, word[63:0], word[127:64]);
                            register_mismatches += 1;
                        end else begin
                            fail($sformatf("register %02h reads %016h, expected %016h under mask %016h",
                                           word[183:176], value, word[63:0], word[127:64]));
                        end
                    end
                end
                OP_SNAPSHOT: begin
                    control(2, "snapshot");
                end
                OP_APPLY: begin
                    control(0, "apply");
                end
                OP_SWEEP: begin
                    control(1, "sweep");
                end
                OP_RING_PASS: begin
                    u_ring.pass_through();
                end
                OP_CHECK_DROPS: begin
                    u_host.resolve(int'(word[159:128]));
                    control(2, "snapshot");
                    read_register(REG_STREAM_COUNT, value);
                    value = since_baseline(REG_STREAM_COUNT, value);
                    if (int'(value[15:0]) != u_host.frames_dropped || int'(value[31:16]) != u_host.records_dropped) begin
                        fail($sformatf("drop counters read %0d frames and %0d records, the host saw %0d and %0d",
                                       value[15:0], value[31:16], u_host.frames_dropped, u_host.records_dropped));
                    end
                    note($sformatf("%0d frames and %0d records dropped and counted", value[15:0], value[31:16]));
                end
                OP_RING_RANGE: begin
                    read_register(word[183:176], value);
                    if (!word[160]) begin
                        value = since_baseline(word[183:176], value);
                    end
                    for (int field_index = 0; field_index < 4; field_index++) begin
                        if (word[128 + field_index] && (value[16 * field_index +: 16] < word[64 + 16 * field_index +: 16]
                            || value[16 * field_index +: 16] > word[16 * field_index +: 16])) begin
                            fail($sformatf("register %02h bits %0d:%0d read %0d, expected %0d to %0d", word[183:176],
                                           16 * field_index + 15, 16 * field_index, value[16 * field_index +: 16],
                                           word[64 + 16 * field_index +: 16], word[16 * field_index +: 16]));
                        end
                    end
                    note($sformatf("register %02h reads %016h, within its range", word[183:176], value));
                end
                OP_CHECK_DEFERRED: begin
                    if (register_mismatches > 0) begin
                        fail($sformatf("%0d counter registers differ from the model", register_mismatches));
                    end
                    note("counter registers match the model");
                end
                OP_CHECK_REPLAYS: begin
                    control(2, "snapshot");
                    read_register(REG_REPLAY_COUNT, value);
                    value = since_baseline(REG_REPLAY_COUNT, value);
                    if (int'(value[15:0]) != u_resend.replays_seen || int'(value[31:16]) != u_resend.notices_seen) begin
                        fail($sformatf("replay counters read %0d replays and %0d notices, the resend stream had %0d and %0d",
                                       value[15:0], value[31:16], u_resend.replays_seen, u_resend.notices_seen));
                    end
                    note($sformatf("%0d replays and %0d notices sent and counted", value[15:0], value[31:16]));
                end
                OP_CORE_RESET_ON: begin
                    @(negedge core_clk);
                    core_rst_n = 1'b0;
                    note("core reset asserted");
                    core_wait(RESET_GRACE);
                    core_reset_active = 1;
                end
                OP_CORE_RESET_OFF: begin
                    @(negedge core_clk);
                    core_rst_n = 1'b1;
                    core_reset_active = 0;
                    core_release_cycle = core_cycle;
                    sweep_window = 1;
                    for (int index = 0; index < 32; index++) begin
                        baseline[index] = '0;
                    end
                    note("core reset released");
                end
                OP_RX_RESET_ON: begin
                    rx_rst_n[word[177:176]] = 1'b0;
                    note($sformatf("lane %0d reset asserted", word[177:176]));
                end
                OP_RX_RESET_OFF: begin
                    rx_rst_n[word[177:176]] = 1'b1;
                    note($sformatf("lane %0d reset released", word[177:176]));
                end
                OP_RING_RESET_ON: begin
                    u_ring.reset_on();
                    note("ring reset asserted");
                end
                OP_RING_RESET_OFF: begin
                    u_ring.reset_off(word[183:176], word[63:0], int'(word[127:64]));
                end
                OP_HOST_READY: begin
                    u_host.set_ready(int'(word[183:176]), int'(word[175:160]), int'(word[159:128]));
                end
                OP_RSD_READY: begin
                    u_resend.set_ready(int'(word[183:176]), int'(word[175:160]), int'(word[159:128]));
                end
                OP_LANE_LOSS: begin
                    repeats = (word[175:160] == 0) ? 1 : int'(word[175:160]);
                    case (word[177:176])
                        2'd0: u_lane_tx0.lose(int'(word[159:128]), repeats, int'(word[127:64]));
                        2'd1: u_lane_tx1.lose(int'(word[159:128]), repeats, int'(word[127:64]));
                        2'd2: u_lane_tx2.lose(int'(word[159:128]), repeats, int'(word[127:64]));
                        default: u_lane_tx3.lose(int'(word[159:128]), repeats, int'(word[127:64]));
                    endcase
                    note($sformatf("lane %0d sends zeros for %0d cycles, %0d times, every %0d cycles", word[177:176],
                                   word[159:128], repeats, word[127:64]));
                end
                OP_MARKER_DAMAGE: begin
                    case (word[177:176])
                        2'd0: u_lane_tx0.damage_next_marker(word[127:64]);
                        2'd1: u_lane_tx1.damage_next_marker(word[127:64]);
                        2'd2: u_lane_tx2.damage_next_marker(word[127:64]);
                        default: u_lane_tx3.damage_next_marker(word[127:64]);
                    endcase
                    note($sformatf("lane %0d damages its next marker with %016h", word[177:176], word[127:64]));
                end
                OP_CLOCK_GATE: begin
                    lane_gated[word[179:176]] = word[160];
                    note($sformatf("rx_clk%0d %s", word[179:176], word[160] ? "stopped" : "running"));
                end
                OP_LANE_PERIOD: begin
                    lane = int'(word[177:176]);
                    lane_next_period[lane] = real'(word[159:128]) / 1.0e6;
                    lane_retime[lane] = 1;
                    note($sformatf("lane %0d clock period %0.5f ns", lane, lane_next_period[lane]));
                end
                OP_LANE_PHASE: begin
                    lane = int'(word[177:176]);
                    if (!lane_retime[lane]) begin
                        lane_next_period[lane] = lane_period[lane];
                    end
                    lane_phase_step[lane] += real'($signed(word[127:64])) / 1.0e6;
                    lane_retime[lane] = 1;
                    note($sformatf("lane %0d clock moved by %0.3f ns", lane, lane_phase_step[lane]));
                end
                OP_PROBE_RESTORES: begin
                    probe_reading(int'(word[175:160]));
                end
                OP_CHECK_PROBES: begin
                    sweep_name[sweep_count] = ctl_text(word);
                    sweep_first[sweep_count] = int'(word[159:128]);
                    sweep_size[sweep_count] = int'(word[175:160]);
                    sweep_window_min[sweep_count] = int'(word[183:176]);
                    sweep_count += 1;
                end
                OP_OVERRUN: begin
                    lane = int'(word[177:176]);
                    burst_time[lane] = $realtime + real'(word[159:128]) / 1000.0;
                    burst_words[lane] = int'(word[175:160]);
                    note($sformatf("lane %0d runs %0d words ahead", lane, word[175:160]));
                end
                OP_CHECK_FRAMES: begin
                    check_frames(int'(word[159:128]), word[63:0]);
                end
                OP_CHECK_RSD: begin
                    check_resend(int'(word[159:128]), (word[175:160] == 0) ? 8 : int'(word[183:176]), int'(word[175:160]), word[63:0]);
                end
                OP_DRAIN: begin
                    #(real'(word[159:128]));
                end
                OP_LOG: begin
                    $display("[%0t] step: %s", $time, ctl_text(word));
                end
                default: begin
                    fail($sformatf("control word %0d has operation %02h", pc - 1, code));
                end
            endcase
        end
    end

endmodule
