// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 17;
    localparam int CLOCKS = 6;
`else
    localparam int CHAINS = 3;
    localparam int CLOCKS = 2;
`endif
    localparam real PERIOD_NS = 10.0;

    // Clock names as the chain files give them
    function automatic string clock_name(int clock);
`ifdef SCAN_TOP
        case (clock)
            0: return "core_clk";
            1: return "ring_clk";
            2: return "rx_clk0";
            3: return "rx_clk1";
            4: return "rx_clk2";
            5: return "rx_clk3";
            default: return "none";
        endcase
`else
        case (clock)
            0: return "rx_clk";
            1: return "core_clk";
            default: return "none";
        endcase
`endif
    endfunction

    // Chain table and progress
    int chain_clock [CHAINS];
    int chain_length [CHAINS];
    logic chain_invert [CHAINS];
    bit [CHAINS-1:0] chain_done = '0;
    bit [CHAINS-1:0] chain_failed = '0;
    bit table_loaded = 0;

    function automatic bit clock_needed(int clock);
        for (int i = 0; i < CHAINS; i++) begin
            if (chain_clock[i] == clock && !chain_done[i]) begin
                return 1;
            end
        end
        return 0;
    endfunction

    // Shift clocks
    logic [CLOCKS-1:0] shift_clock = '0;

    // Give each clock its own phase, so that a link from one domain into
    // another makes its chain one flop short and shows as a miss. Stop each
    // clock once its chains are done, since a flop that is clocked costs
    // simulation time even when its value stays.
    for (genvar c = 0; c < CLOCKS; c++) begin : g_clock
        initial begin
            wait (table_loaded);
            #(PERIOD_NS * (c + 1) / (CLOCKS + 1));
            while (clock_needed(c)) begin
                shift_clock[c] = 1'b1;
                #(PERIOD_NS / 2);
                shift_clock[c] = 1'b0;
                #(PERIOD_NS / 2);
            end
        end
    end

    // Scan ports
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
    wire [15:0] ring_out_data;
    wire ring_out_valid;
    wire ord_tready;
    wire [127:0] rsd_tdata;
    wire [15:0] rsd_tkeep;
    wire rsd_tlast;
    wire rsd_tvalid;
    wire [127:0] host_tdata;
    wire [15:0] host_tkeep;
    wire host_tuser;
    wire host_tlast;
    wire host_tvalid;

    // Hold every reset inactive and every data input at 0
    sgr_top dut (
        .core_clk      (shift_clock[0]),
        .core_rst_n    (1'b1),
        .ring_clk      (shift_clock[1]),
        .ring_rst_n    (1'b1),
        .ring_in_data  (16'h0000),
        .ring_in_valid (1'b0),
        .ring_out_data (ring_out_data),
        .ring_out_valid(ring_out_valid),
        .rx_clk0       (shift_clock[2]),
        .rx_clk1       (shift_clock[3]),
        .rx_clk2       (shift_clock[4]),
        .rx_clk3       (shift_clock[5]),
        .rx_rst_n0     (1'b1),
        .rx_rst_n1     (1'b1),
        .rx_rst_n2     (1'b1),
        .rx_rst_n3     (1'b1),
        .rx_data0      (132'd0),
        .rx_data1      (132'd0),
        .rx_data2      (132'd0),
        .rx_data3      (132'd0),
        .ord_tdata     (128'd0),
        .ord_tkeep     (16'h0000),
        .ord_tlast     (1'b0),
        .ord_tvalid    (1'b0),
        .ord_tready    (ord_tready),
        .rsd_tdata     (rsd_tdata),
        .rsd_tkeep     (rsd_tkeep),
        .rsd_tlast     (rsd_tlast),
        .rsd_tvalid    (rsd_tvalid),
        .rsd_tready    (1'b1),
        .host_tdata    (host_tdata),
        .host_tkeep    (host_tkeep),
        .host_tuser    (host_tuser),
        .host_tlast    (host_tlast),
        .host_tvalid   (host_tvalid),
        .host_tready   (1'b1),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    wire [135:0] lane_word;
    wire lane_valid;
    wire [7:0] lane_status;

    // Hold every reset inactive and every data input at 0
    sgr_lane dut (
        .rx_clk     (shift_clock[0]),
        .rx_rst_n   (1'b1),
        .rx_data    (132'd0),
        .core_clk   (shift_clock[1]),
        .core_reset (1'b0),
        .lane_word  (lane_word),
        .lane_valid (lane_valid),
        .lane_pop   (1'b0),
        .lane_status(lane_status),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    // Read the table written from the chain files
    int compare_bits = 256;
    int longest = 0;
    int errors = 0;

    initial begin
        string path;
        string listed_clock;
        int file;
        int fields;
        int index;
        int length;
        int invert;
        bit listed [CHAINS];

        if (!$value$plusargs("chains=%s", path)) begin
            $display("scan shift: ERROR no +chains=FILE");
            $fatal(1);
        end
        void'($value$plusargs("compare=%d", compare_bits));
        if (compare_bits < 1) begin
            $display("scan shift: ERROR +compare=%0d, at least 1 bit must be compared", compare_bits);
            $fatal(1);
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("scan shift: ERROR cannot open %s", path);
            $fatal(1);
        end
        for (int i = 0; i < CHAINS; i++) begin
            listed[i] = 0;
            chain_clock[i] = -1;
        end
        while (!$feof(file)) begin
            fields = $fscanf(file, "%d %s %d %d\n", index, listed_clock, length, invert);
            if (fields != 4) begin
                if (fields > 0 || !$feof(file)) begin
                    $display("scan shift: ERROR unreadable line in %s", path);
                    errors++;
                end
                break;
            end
            if (index < 0 || index >= CHAINS || listed[index] || length < 1) begin
                $display("scan shift: ERROR chain %0d (length %0d) is out of range or listed twice", index, length);
                errors++;
                continue;
            end
            listed[index] = 1;
            chain_length[index] = length;
            chain_invert[index] = invert[0];
            for (int c = 0; c < CLOCKS; c++) begin
                if (clock_name(c) == listed_clock) begin
                    chain_clock[index] = c;
                end
            end
            if (chain_clock[index] < 0) begin
                $display("scan shift: ERROR chain %0d is on %s, which this level has not", index, listed_clock);
                errors++;
            end
            if (length > longest) begin
                longest = length;
            end
        end
        $fclose(file);
        for (int i = 0; i < CHAINS; i++) begin
            if (!listed[i]) begin
                $display("scan shift: ERROR chain %0d is missing from %s", i, path);
                errors++;
            end
        end
        if (errors > 0) begin
            $display("0 chains passed, %0d failed", CHAINS);
            $fatal(1);
        end
        $display("scan shift: %0d chains, longest %0d cells, %0d bits compared on each", CHAINS, longest, compare_bits);
        table_loaded = 1;
    end

    // Pattern of each chain, a hashed sequence that changes at about one
    // position in eight. The changes still catch any error of length, and
    // they keep down the switching of the functional logic behind the scan
    // flops, which costs much of the simulation time.
    function automatic logic pattern_change(int chain, int position);
        int unsigned mix;
        mix = (position + 1) * 32'h9E37_79B1 + (chain + 1) * 32'h85EB_CA77;
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h2C1B_3C6D;
        mix = mix ^ (mix >> 13);
        return mix[2:0] == 3'd0;
    endfunction

    // Shift every chain at once, each on its own clock
    for (genvar i = 0; i < CHAINS; i++) begin : g_chain

        // Drive one bit before each rising edge and expect it at scan_out
        // after exactly the chain's length of edges, inverted as its cells imply
        initial begin
            logic sent [$];
            logic bit_in;
            logic expected;
            logic first_seen;
            logic first_expected;
            int misses;
            int first_miss;

            wait (table_loaded);
            misses = 0;
            first_miss = -1;
            bit_in = i % 2;
            scan_in[i] = bit_in;
            sent.push_back(bit_in);
            for (int edges = 1; edges < chain_length[i] + compare_bits; edges++) begin
                @(negedge shift_clock[chain_clock[i]]);
                if (edges >= chain_length[i]) begin
                    expected = sent.pop_front() ^ chain_invert[i];
                    if (scan_out[i] !== expected) begin
                        if (misses == 0) begin
                            first_miss = edges;
                            first_seen = scan_out[i];
                            first_expected = expected;
                        end
                        misses++;
                    end
                end
                bit_in = bit_in ^ pattern_change(i, edges);
                scan_in[i] = bit_in;
                sent.push_back(bit_in);
            end
            if (misses == 0) begin
                $display("scan shift: chain %0d on %s, %0d cells: passed", i, clock_name(chain_clock[i]), chain_length[i]);
            end else begin
                $display("scan shift: chain %0d on %s, %0d cells: FAILED, %0d of %0d bits wrong, the first after %0d edges (%b, expected %b)",
                         i, clock_name(chain_clock[i]), chain_length[i], misses, compare_bits, first_miss, first_seen, first_expected);
                chain_failed[i] = 1'b1;
            end
            chain_done[i] = 1'b1;
        end
    end

    // Summary
    initial begin
        wait (table_loaded);
        wait (&chain_done);
        $display("%0d chains passed, %0d failed", CHAINS - $countones(chain_failed), $countones(chain_failed));
        if (chain_failed != '0) begin
            $fatal(1);
        end
        $finish;
    end

    // Stop a run whose clocks do not reach the end of every chain
    initial begin
        wait (table_loaded);
        #((longest + compare_bits + 10) * PERIOD_NS);
        $display("scan shift: ERROR time-out, chains done %b", chain_done);
        $display("%0d chains passed, %0d failed", $countones(chain_done & ~chain_failed), CHAINS - $countones(chain_done & ~chain_failed));
        $fatal(1);
    end

endmodule
