// Short-marker and overrun testbench

`timescale 1ns/1fs

module short_marker_tb #(
    parameter int LANE_DEPTH = 12
);

    import sgr_tb_pkg::*;

    localparam real NOMINAL_NS = 5.12;
    localparam real CORE_PERIOD_NS = 0.88889;
    localparam real RING_PERIOD_NS = 8.0;
    localparam real TRAFFIC_NS = 20000.0;
    localparam real DESKEW_TIMEOUT_NS = 12000.0;
    localparam int SWEEP_CYCLES = 256;
    localparam int EXPECT_DEPTH = 64;

    localparam logic [7:0] OP_RUN_CONFIG = 8'h01;
    localparam logic [7:0] OP_LANE_CONFIG = 8'h02;
    localparam logic [7:0] OP_KEY = 8'h03;
    localparam logic [7:0] OP_RELEASE = 8'h13;
    localparam logic [7:0] OP_ORDERS = 8'h20;

    localparam logic [7:0] REG_CONTROL = 8'h0A;
    localparam logic [7:0] REG_STATUS = 8'h0B;
    localparam logic [7:0] REG_LANE_COUNT = 8'h10;
    localparam logic [7:0] REG_STREAM_COUNT = 8'h15;

    // Clocks and resets
    logic core_clk;
    logic ring_clk;
    logic [3:0] rx_clk;
    logic core_rst_n;
    logic [3:0] rx_rst_n;
    logic ring_rst_n;
    real lane_period [4];
    real lane_start [4];
    real reverse_ns;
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
    real watchdog_ns;
    int segment_order_first [4];
    int segment_order_count [4];
    int segment_frame_end [4];
    int segment_total;
    logic [135:0] expect_mem [EXPECT_DEPTH];
    logic [63:0] baseline [32];
    int passed;
    int failures;
    int earliest_lane;
    int latest_lane;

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

    sgr_tb_lane_tx #(.LANE(0)) u_lane_tx0 (.clk(rx_clk[0]), .rx_data(rx_data[0]));
    sgr_tb_lane_tx #(.LANE(1)) u_lane_tx1 (.clk(rx_clk[1]), .rx_data(rx_data[1]));
    sgr_tb_lane_tx #(.LANE(2)) u_lane_tx2 (.clk(rx_clk[2]), .rx_data(rx_data[2]));
    sgr_tb_lane_tx #(.LANE(3)) u_lane_tx3 (.clk(rx_clk[3]), .rx_data(rx_data[3]));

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

    sgr_tb_ring_master u_ring (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .in_data   (ring_in_data),
        .in_valid  (ring_in_valid),
        .out_data  (ring_out_data),
        .out_valid (ring_out_valid)
    );

    // Core and ring clocks, edges placed on absolute times
    initial begin
        longint edge_count;
        core_clk = 1'b0;
        wait (clocks_enabled);
        edge_count = 0;
        forever begin
            edge_count += 1;
            #(edge_count * CORE_PERIOD_NS / 2.0 - $realtime);
            core_clk = ~core_clk;
        end
    end

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
    end

    initial begin
        longint edge_count;
        ring_clk = 1'b0;
        wait (clocks_enabled);
        edge_count = 0;
        forever begin
            edge_count += 1;
            #(edge_count * RING_PERIOD_NS / 2.0 - $realtime);
            ring_clk = ~ring_clk;
        end
    end

    // Period of a lane at a time; after reverse_ns the lane runs at the opposite offset
    function automatic real period_at(int lane, real time_ns);
        real offset;
        if (reverse_ns > 0.0 && time_ns >= reverse_ns) begin
            offset = NOMINAL_NS / lane_period[lane] - 1.0;
            return NOMINAL_NS / (1.0 - offset);
        end
        return lane_period[lane];
    endfunction

    // Line skew from the earliest to the latest lane at a time, from the clock plan
    function automatic real skew_at(real time_ns);
        real apart;
        real after;
        real skew;
        apart = (reverse_ns > 0.0 && time_ns > reverse_ns) ? reverse_ns : time_ns;
        after = time_ns - apart;
        skew = lane_start[latest_lane] - lane_start[earliest_lane]
               + real'(lane_slip[latest_lane] - lane_slip[earliest_lane]) * NOMINAL_NS / 132.0;
        skew += apart / NOMINAL_NS * (lane_period[latest_lane] - lane_period[earliest_lane]);
        skew += after / NOMINAL_NS * (period_at(latest_lane, time_ns) - period_at(earliest_lane, time_ns));
        return skew;
    endfunction

    // Lane clocks, each from its own start and period
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
        initial begin
            real rise;
            real period;
            rx_clk[lane] = 1'b0;
            wait (clocks_enabled);
            rise = $realtime + lane_start[lane];
            forever begin
                #(rise - $realtime);
                rx_clk[lane] = 1'b1;
                period = period_at(lane, rise);
                #(rise + period / 2.0 - $realtime);
                rx_clk[lane] = 1'b0;
                rise += period;
            end
        end
    end

    // Watchdog
    initial begin
        wait (clocks_enabled);
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    end

    // Count the sweep after each core reset
    always @(negedge core_clk) begin
        if (sweep_window && core_cycle >= core_release_cycle + SWEEP_CYCLES) begin
            sweep_window = 0;
        end
    end

    function automatic void check(bit condition, string name, string detail = "");
        if (condition) begin
            passed += 1;
            $display("[%9.3f us] PASS %s", $realtime / 1000.0, name);
        end else begin
            failures += 1;
            $display("[%9.3f us] FAIL %s %s", $realtime / 1000.0, name, detail);
        end
    endfunction

    function automatic void progress(string text);
        $display("[%9.3f us] %s", $realtime / 1000.0, text);
    endfunction

    task automatic core_wait(int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    // Write a CONTROL bit and wait until its busy bit clears
    task automatic control(int bit_index, string name);
        logic [63:0] status;
        u_ring.write(REG_CONTROL, 64'(1) << bit_index);
        for (int attempt = 0; attempt < 200; attempt++) begin
            u_ring.read(REG_STATUS, status);
            if (!status[bit_index]) begin
                return;
            end
        end
        fail($sformatf("%s busy did not clear", name));
    endtask

    // Snapshot, then read STATUS and one counter register
    task automatic sample(output logic [63:0] status, input logic [7:0] address, output logic [63:0] value);
        control(2, "snapshot");
        u_ring.read(REG_STATUS, status);
        u_ring.read(address, value);
        value = since_baseline(address, value);
    endtask

    // Read the counters of the last snapshot as the zero of later reads
    task automatic take_baseline();
        for (int address = 8'h10; address <= 8'h1F; address++) begin
            if (address != 8'h17) begin
                u_ring.read(8'(address), baseline[address[4:0]]);
            end
        end
        progress("counters of the deskew snapshot taken as the baseline");
    endtask

    // Counter fields count from the baseline; the base of a session does not
    function automatic logic [63:0] since_baseline(logic [7:0] address, logic [63:0] value);
        logic [63:0] result;
        result = value;
        for (int field_index = 0; field_index < 4; field_index++) begin
            if (address < 8'h18 || field_index >= 2) begin
                result[16 * field_index +: 16] = value[16 * field_index +: 16]
                                                 - baseline[address[4:0]][16 * field_index +: 16];
            end
        end
        return result;
    endfunction

    // Wait until STATUS shows deskew; returns the time, or 0 after the timeout.
    // The counters of that same snapshot stay held until the next one, so
    // they can be read as the baseline after the traffic is started.
    task automatic wait_deskew(real timeout_ns, output real deskew_ns);
        logic [63:0] status;
        real deadline;
        deadline = $realtime + timeout_ns;
        deskew_ns = 0.0;
        while ($realtime < deadline) begin
            control(2, "snapshot");
            u_ring.read(REG_STATUS, status);
            if (status[12] && status[11:8] == 4'hF) begin
                deskew_ns = $realtime;
                return;
            end
            #300;
        end
    endtask

    // Start a segment of the stream at a block that every lane has still to reach
    task automatic release_segment(int segment);
        longint unsigned furthest;
        for (int attempt = 0; attempt < 200000 && !(holding && hold_segment == segment); attempt++) begin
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
        segment_base[segment] = (furthest + 7) / 8 * 8;
        segment_released[segment] = 1;
        u_orders.push(segment_order_first[segment], segment_order_count[segment]);
        progress($sformatf("segment %0d released at stream block %0d with %0d orders, frames %0d to %0d",
                           segment, segment_base[segment], segment_order_count[segment],
                           segment == 0 ? 0 : segment_frame_end[segment - 1], segment_frame_end[segment] - 1));
    endtask

    // Wait until every required frame and record below limit has come out
    task automatic wait_frames(int limit, real timeout_ns, string name);
        string what;
        real deadline;
        deadline = $realtime + timeout_ns;
        what = u_host.missing(limit);
        while (what != "" && $realtime < deadline) begin
            core_wait(64);
            what = u_host.missing(limit);
        end
        check(what == "", name, {what, " did not arrive"});
    endtask

    function automatic string field_name(logic [7:0] address, int field_index);
        string lane_fields [4];
        string table_fields [4];
        string stream_fields [4];
        string replay_fields [4];
        string session_fields [4];
        lane_fields = '{"BIP errors", "buffer events", "lane resets", "marker lock losses"};
        table_fields = '{"inserts refused", "miss records", "untracked orders", "restores"};
        stream_fields = '{"frames dropped", "records dropped", "FCS errors", "deskew drops"};
        replay_fields = '{"replays sent", "unavailable notices", "replay requests dropped", "resend requests sent"};
        session_fields = '{"base low", "base high", "duplicates", "messages beyond the window"};
        if (address >= 8'h10 && address <= 8'h13) begin
            return $sformatf("LANE_COUNT%0d %s", address - 8'h10, lane_fields[field_index]);
        end
        if (address == 8'h14) begin
            return $sformatf("TABLE_COUNT %s", table_fields[field_index]);
        end
        if (address == 8'h15) begin
            return $sformatf("STREAM_COUNT %s", stream_fields[field_index]);
        end
        if (address == 8'h16) begin
            return $sformatf("REPLAY_COUNT %s", replay_fields[field_index]);
        end
        return $sformatf("SESSION_STAT%0d %s", address - 8'h18, session_fields[field_index]);
    endfunction

    // Snapshot and read the counter registers against the reference model.
    // A run stopped before its traffic reads the lane and stream counters only.
    task automatic check_counters(input bit traffic_done, output logic [63:0] lane_early,
                                  output logic [63:0] stream);
        logic [7:0] address;
        logic [63:0] mask;
        logic [63:0] value;
        logic [63:0] expected;
        bit same;
        control(2, "snapshot");
        lane_early = '0;
        stream = '0;
        progress("counters read against the reference model, masked fields aside");
        for (int index = 0; index < EXPECT_DEPTH; index++) begin
            address = expect_mem[index][135:128];
            if (address == 8'hFF) begin
                break;
            end
            if (!traffic_done && address != REG_STREAM_COUNT && (address < REG_LANE_COUNT || address > 8'h13)) begin
                continue;
            end
            mask = expect_mem[index][127:64];
            expected = expect_mem[index][63:0];
            u_ring.read(address, value);
            value = since_baseline(address, value);
            if (address == REG_LANE_COUNT + 8'(earliest_lane)) begin
                lane_early = value;
            end
            if (address == REG_STREAM_COUNT) begin
                stream = value;
            end
            same = 1;
            for (int field_index = 0; field_index < 4; field_index++) begin
                if (mask[16 * field_index +: 16] != 0
                    && value[16 * field_index +: 16] != expected[16 * field_index +: 16]) begin
                    same = 0;
                    check(0, field_name(address, field_index),
                          $sformatf("reads %0d, expected %0d", value[16 * field_index +: 16],
                                    expected[16 * field_index +: 16]));
                end
            end
            if (same) begin
                check(1, $sformatf("register %02h reads %016h since the baseline, as expected", address, value));
            end
        end
    endtask

    // Load the vectors of the run named by +test
    task automatic load_vectors();
        logic [167:0] entry;
        logic [159:0] order;
        logic [191:0] word;
        int segment;
        $readmemh({vector_folder, "/", test_name, ".ctl.hex"}, ctl_mem);
        $readmemh({vector_folder, "/", test_name, ".stream.hex"}, stream_mem);
        $readmemh({vector_folder, "/", test_name, ".orders.hex"}, order_mem);
        $readmemh({vector_folder, "/", test_name, ".rsd.hex"}, rsd_mem);
        $readmemh({vector_folder, "/", test_name, ".check.hex"}, check_mem);
        $readmemh({vector_folder, "/", test_name, ".expect.hex"}, expect_mem);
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

        // Orders and frames of each segment
        segment = -1;
        segment_total = 0;
        for (int index = 0; index < CTL_DEPTH; index++) begin
            word = ctl_mem[index];
            if (word[191:184] == OP_RELEASE) begin
                segment = int'(word[175:160]);
                segment_order_first[segment] = 0;
                segment_order_count[segment] = 0;
                segment_total = segment + 1;
            end else if (word[191:184] == OP_ORDERS && segment >= 0 && segment_order_count[segment] == 0) begin
                segment_order_first[segment] = int'(word[159:128]);
                segment_order_count[segment] = int'(word[175:160]);
            end else if (word[191:184] == 8'h00 && index > 0) begin
                break;
            end
        end
        for (int index = 0; index < segment_total; index++) begin
            segment_frame_end[index] = 0;
        end
        for (int index = 0; index < frame_count; index++) begin
            segment_frame_end[frame_segment[index]] = index + 1;
        end
        if (expect_mem[0][135:128] != REG_LANE_COUNT) begin
            fail($sformatf("%s/%s.expect.hex has no counter expectations", vector_folder, test_name));
        end
        progress($sformatf("run %s: %0d segments, %0d frames, %0d orders", test_name, segment_total,
                           frame_count, order_count));
    endtask

    // Lane periods, starts, slips and keys from the head of the control program
    task automatic configure_lanes(real extra_skew_ns);
        logic [191:0] word;
        int lane;
        for (int pc = 0; pc < CTL_DEPTH; pc++) begin
            word = ctl_mem[pc];
            if (word[191:184] == OP_RUN_CONFIG) begin
                first_marker = int'(word[159:128]);
                watchdog_ns = real'(word[127:64]);
            end else if (word[191:184] == OP_LANE_CONFIG) begin
                lane = int'(word[183:176]);
                lane_period[lane] = real'(word[159:128]) / 1.0e6;
                lane_start[lane] = real'(word[95:64]) / 1.0e6;
                lane_slip[lane] = int'(word[103:96]);
                lane_logical[lane] = int'(word[105:104]);
                lane_seed[lane] = word[57:0];
            end else if (word[191:184] == OP_KEY) begin
                key_table[word[179:176]] = word[63:0];
            end else begin
                break;
            end
        end
        earliest_lane = 0;
        latest_lane = 0;
        for (int index = 1; index < 4; index++) begin
            if (lane_start[index] < lane_start[earliest_lane]) begin
                earliest_lane = index;
            end
            if (lane_start[index] > lane_start[latest_lane]) begin
                latest_lane = index;
            end
        end
        lane_start[latest_lane] += extra_skew_ns;
        for (int index = 0; index < 4; index++) begin
            progress($sformatf("lane %0d: period %0.6f ns (%0.1f ppm), start %0.3f ns, slip %0d, logical lane %0d",
                               index, lane_period[index], (NOMINAL_NS / lane_period[index] - 1.0) * 1.0e6,
                               lane_start[index], lane_slip[index], lane_logical[index]));
        end
        progress($sformatf("skew from lane %0d to lane %0d: %0.3f ns at the line, tolerance %0.2f ns",
                           earliest_lane, latest_lane, skew_at(0.0), real'(LANE_DEPTH - 4) * NOMINAL_NS));
    endtask

    // Check that every lane of the build has the short spacing and the lane's
    // own depth, and that the top's depth for the merge agrees with it
    task automatic check_build();
        int intervals [4];
        int depths [4];
        intervals = '{dut.u_lane0.AM_INTERVAL, dut.u_lane1.AM_INTERVAL, dut.u_lane2.AM_INTERVAL,
                      dut.u_lane3.AM_INTERVAL};
        depths = '{dut.u_lane0.LANE_DEPTH, dut.u_lane1.LANE_DEPTH, dut.u_lane2.LANE_DEPTH,
                   dut.u_lane3.LANE_DEPTH};
        for (int lane = 0; lane < 4; lane++) begin
            check(intervals[lane] == AM_INTERVAL && depths[lane] == LANE_DEPTH,
                  $sformatf("u_lane%0d built with AM_INTERVAL %0d and LANE_DEPTH %0d", lane, intervals[lane],
                            depths[lane]),
                  $sformatf("(the run needs %0d and %0d)", AM_INTERVAL, LANE_DEPTH));
        end
        check(dut.LANE_DEPTH == LANE_DEPTH, $sformatf("sgr_top LANE_DEPTH %0d equals the lane's", dut.LANE_DEPTH),
              $sformatf("(the lane has %0d)", LANE_DEPTH));
    endtask

    task automatic power_up();
        clocks_enabled = 1;
        core_wait(8);
        core_reset_active = 1;
        #100;
        @(negedge core_clk);
        rx_rst_n = 4'b1111;
        u_ring.release_power_up();
        core_rst_n = 1'b1;
        core_reset_active = 0;
        core_release_cycle = core_cycle;
        sweep_window = 1;
        progress("resets released");
        #200;
        outputs_live = 1;
        for (int index = 0; index < 8; index++) begin
            u_ring.write(8'(index), key_table[index]);
        end
        control(0, "apply");
        progress("session keys written and applied");
    endtask

    // Lines of progress while traffic runs
    task automatic report_traffic(real until_ns);
        while ($realtime < until_ns) begin
            #2000;
            progress($sformatf("%0d frames and %0d records on host_, %0d orders accepted",
                               u_host.frames_received, u_host.records_received, orders_accepted));
        end
    endtask

    // Short-marker run: lock, deskew and merge for the traffic time
    task automatic short_marker_run();
        real deskew_ns;
        real window_end;
        int limit;
        logic [63:0] lane_early;
        logic [63:0] stream;
        wait_deskew(DESKEW_TIMEOUT_NS, deskew_ns);
        check(deskew_ns > 0.0, "four lanes locked and deskewed");
        if (deskew_ns > 0.0) begin
            window_end = deskew_ns + TRAFFIC_NS;
            release_segment(0);
            take_baseline();
            fork
                report_traffic(window_end - 1000.0);
            join_none
            // Take the frames that the stream has passed by now, so that
            // every lane has sent them before the window ends
            #(window_end - 500.0 - $realtime);
            limit = producer_frame;
            check(limit < frame_count, "stream still running 19.5 us after deskew",
                  $sformatf("(all %0d frames sent before it)", frame_count));
            #(window_end - $realtime);
            progress($sformatf("%0.1f us after deskew: snapshot of the counters", TRAFFIC_NS / 1000.0));
            check_counters(1, lane_early, stream);
            wait_frames(limit, 3000.0, $sformatf("%0d frames sent by 19.5 us after deskew arrived intact, with their records", limit));
            check(orders_accepted == segment_order_count[0], $sformatf("%0d orders accepted", orders_accepted));
            check(u_resend.unresolved(RSD_DEPTH) == "" && u_resend.requests_seen == 0, "no resend request");
        end else begin
            check_counters(0, lane_early, stream);
        end
    endtask

    // Overrun run: lanes held apart, the overrun counted, deskew regained
    task automatic overrun_run();
        real deskew_ns;
        real overrun_ns;
        real regained_ns;
        real deadline;
        logic [63:0] status;
        logic [63:0] value;
        logic [63:0] lane_early;
        logic [63:0] stream;
        int drops;
        int previous_drops;
        bit previous_deskewed;
        wait_deskew(DESKEW_TIMEOUT_NS, deskew_ns);
        check(deskew_ns > 0.0, "four lanes locked and deskewed");
        if (deskew_ns == 0.0) begin
            check_counters(0, lane_early, stream);
            return;
        end

        // Traffic before the drift entry is used up
        release_segment(0);
        take_baseline();
        wait_frames(segment_frame_end[0], 15000.0, $sformatf("frames 0 to %0d arrived intact, with their records",
                                                             segment_frame_end[0] - 1));

        // Wait for the overrun to be counted. The skew is back where it started
        // at twice the hold; deskew must be regained by then, give or take two
        // marker periods and two samples.
        deadline = 2.0 * reverse_ns + 6000.0;
        overrun_ns = 0.0;
        while (overrun_ns == 0.0 && $realtime < deadline) begin
            sample(status, REG_LANE_COUNT + 8'(earliest_lane), value);
            if (value[31:16] != 0) begin
                overrun_ns = $realtime;
                progress($sformatf("lane %0d buffer events %0d, STATUS %016h, line skew about %0.2f ns",
                                   earliest_lane, value[31:16], status, skew_at($realtime)));
            end else begin
                #1000;
            end
        end
        check(overrun_ns > 0.0, $sformatf("overrun of lane %0d counted", earliest_lane),
              $sformatf("(none by %0.1f us)", deadline / 1000.0));
        if (overrun_ns == 0.0) begin
            check_counters(0, lane_early, stream);
            return;
        end

        // Wait for deskew at two samples, two marker periods apart, with no drop between
        regained_ns = 0.0;
        previous_deskewed = 0;
        previous_drops = -1;
        while (regained_ns == 0.0 && $realtime < deadline) begin
            sample(status, REG_STREAM_COUNT, value);
            drops = int'(value[63:48]);
            if (status[12] && previous_deskewed && drops == previous_drops) begin
                regained_ns = $realtime;
            end else begin
                previous_deskewed = status[12];
                previous_drops = drops;
                #1500;
            end
        end
        check(regained_ns > 0.0, "deskew regained", $sformatf("(not by %0.1f us)", deadline / 1000.0));
        if (regained_ns > 0.0) begin
            progress($sformatf("deskew regained after %0d deskew drops, line skew about %0.2f ns", drops,
                               skew_at($realtime)));
            release_segment(1);
            wait_frames(frame_count, 10000.0, $sformatf("frames %0d to %0d after the overrun arrived intact, with their records",
                                                        segment_frame_end[0], frame_count - 1));
        end
        check_counters(regained_ns > 0.0, lane_early, stream);
        check(lane_early[31:16] != 0, $sformatf("LANE_COUNT%0d buffer events counted (%0d)", earliest_lane,
                                                lane_early[31:16]));
        check(stream[63:48] != 0, $sformatf("STREAM_COUNT deskew drops counted (%0d)", stream[63:48]));
        check(int'(stream[63:48]) == drops, "no deskew drop after deskew was regained",
              $sformatf("(%0d at the regain, %0d at the end)", drops, stream[63:48]));
        check(orders_accepted == order_count, $sformatf("%0d orders accepted", orders_accepted));
        check(u_resend.unresolved(RSD_DEPTH) == "" && u_resend.requests_seen == 0, "no resend request");
    endtask

    // Summary; a stop from the shared checkers counts as one failure
    final begin
        if (failed) begin
            failures += 1;
        end
        $display("%0d passed, %0d failed", passed, failures);
    end

    // Run the test named by +test
    initial begin
        real extra_skew_ns;
        real hold_us;
        passed = 0;
        failures = 0;
        clocks_enabled = 0;
        core_rst_n = 1'b0;
        rx_rst_n = 4'b0000;
        scan_en = 1'b0;
        scan_in = '0;

        // Let the shared checkers set themselves up first, then set every shared variable
        #0.001;
        quiet = 1;
        failed = 0;
        finished = 0;
        outputs_live = 0;
        for (int index = 0; index < FRAME_DEPTH; index++) begin
            frame_seen[index] = 0;
            frame_line_cycle[index] = 0;
            frame_record_seen[index] = 0;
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
        reverse_ns = 0.0;
        for (int index = 0; index < 32; index++) begin
            baseline[index] = '0;
        end
        for (int index = 0; index < 4; index++) begin
            marker_count[index] = 0;
            lane_next_stream[index] = 0;
            lane_position[index] = 0;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no +test=NAME given");
        end
        if (!$value$plusargs("vectors=%s", vector_folder)) begin
            fail("no +vectors=FOLDER given");
        end
        if (!$value$plusargs("extra_skew_ns=%f", extra_skew_ns)) begin
            extra_skew_ns = 0.0;
        end
        if ($value$plusargs("hold_us=%f", hold_us)) begin
            reverse_ns = hold_us * 1000.0;
        end
        if (test_name == "overrun" && reverse_ns == 0.0) begin
            fail("the overrun run needs +hold_us");
        end
        check_build();
        load_vectors();
        configure_lanes(extra_skew_ns);
        if (reverse_ns > 0.0) begin
            progress($sformatf("lanes held apart until %0.1f us, then at the opposite offsets", reverse_ns / 1000.0));
        end
        u_lane_tx0.load_checks();
        u_lane_tx1.load_checks();
        u_lane_tx2.load_checks();
        u_lane_tx3.load_checks();
        u_resend.load();
        power_up();
        if (test_name == "short_marker") begin
            short_marker_run();
        end else if (test_name == "overrun") begin
            overrun_run();
        end else begin
            fail($sformatf("no run named %s", test_name));
        end
        finished = 1;
        $finish;
    end

endmodule
