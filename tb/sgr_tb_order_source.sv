// Order stream source

`timescale 1ns/1ps

module sgr_tb_order_source (
    input  logic         clk,
    input  logic         reset_active,
    input  logic         sweep_window,
    output logic [127:0] tdata,
    output logic [15:0]  tkeep,
    output logic         tlast,
    output logic         tvalid,
    input  logic         tready
);

    import sgr_tb_pkg::*;

    int queue [$];
    byte unsigned data [MAX_FRAME];
    bit active;
    int current;
    int beat;
    int beats;
    int length;
    bit continuous;
    int previous_beats;
    longint unsigned last_accept;
    longint unsigned interval_sum;
    int interval_count;

    initial begin
        tdata = '0;
        tkeep = '0;
        tlast = 1'b0;
        tvalid = 1'b0;
        active = 0;
        continuous = 0;
        interval_sum = 0;
        interval_count = 0;
        orders_accepted = 0;
    end

    task automatic push(int first, int count);
        for (int index = first; index < first + count; index++) begin
            queue.push_back(index);
        end
    endtask

    function automatic bit idle();
        return !active && queue.size() == 0;
    endfunction

    always @(negedge clk) begin
        logic [127:0] word;
        logic [15:0] keep;
        int bytes_in_beat;
        if (tready && (reset_active || sweep_window)) begin
            fail("ord_tready is 1 during core reset or the table sweep");
        end
        if (reset_active) begin
            continuous = 0;
        end
        if (!active && queue.size() > 0) begin
            current = queue.pop_front();
            length = build_order(current, data);
            beats = (length + 15) / 16;
            beat = 0;
            active = 1;
        end
        if (active) begin
            bytes_in_beat = (beat == beats - 1) ? length - 16 * beat : 16;
            word = '0;
            for (int lane = 0; lane < bytes_in_beat; lane++) begin
                word[8 * lane +: 8] = data[16 * beat + lane];
            end
            keep = 16'((32'd1 << bytes_in_beat) - 1);
            tdata <= word;
            tkeep <= keep;
            tlast <= (beat == beats - 1);
            tvalid <= 1'b1;
            if (tready) begin
                if (beat == 0) begin
                    order_accept_cycle[current] = core_cycle + 1;
                    order_accepted[current] = 1;
                    // Count only intervals after a minimum-size order, which the design must take in 7 cycles
                    if (continuous && previous_beats == 4) begin
                        interval_sum += core_cycle + 1 - last_accept;
                        interval_count += 1;
                    end
                    previous_beats = beats;
                    last_accept = core_cycle + 1;
                    continuous = 1;
                end
                beat += 1;
                if (beat == beats) begin
                    active = 0;
                    orders_accepted += 1;
                end
            end
        end else begin
            tvalid <= 1'b0;
            tlast <= 1'b0;
            continuous = 0;
        end
    end

endmodule
