// Testbench vectors and stream builder

`timescale 1ns/1ps

package sgr_tb_pkg;

    localparam int CTL_DEPTH = 1 << 16;
    localparam int STREAM_DEPTH = 1 << 18;
    localparam int ORDER_DEPTH = 1 << 14;
    localparam int RSD_DEPTH = 1 << 12;
    localparam int CHECK_DEPTH = 1 << 11;
    localparam int FRAME_DEPTH = 1 << 15;
    localparam int SEGMENT_DEPTH = 64;
    localparam int RING_DEPTH = 1024;
    localparam int MAX_FRAME = 2048;
    localparam int AM_INTERVAL = 16384;
    localparam int RESEND_TIMEOUT = 4096;
    localparam int FRAME_QUEUE_BEATS = 16;

    // Stream items
    localparam logic [7:0] ITEM_END = 8'h00;
    localparam logic [7:0] ITEM_HOLD = 8'h01;
    localparam logic [7:0] ITEM_VENUE = 8'h02;
    localparam logic [7:0] ITEM_RAW = 8'h03;
    localparam logic [7:0] ITEM_BIP_FLIP = 8'h04;
    localparam logic [7:0] ITEM_CONTROL = 8'h05;

    // Expectation flags of a frame
    localparam int HOST_OPTIONAL = 0;
    localparam int HOST_BAD_OK = 1;
    localparam int HOST_DROPPABLE = 2;
    localparam int EXPECT_FCS_GOOD = 3;
    localparam int EXPECT_VENUE = 4;
    localparam int EXPECT_TRUNCATED = 8;
    localparam int RECORD_OPTIONAL = 12;
    localparam int RECORD_DROPPABLE = 13;
    localparam int CAPACITY_WINDOW = 14;
    localparam int RECORD_HIT_OR_MISS = 15;
    localparam int HOST_MUST_DROP = 28;
    localparam int RECORD_MUST_DROP = 29;
    localparam int WINDOW_PROBE = 30;
    localparam int RECORD_NONE = 0;
    localparam int RECORD_HIT = 1;
    localparam int RECORD_MISS = 2;

    // Venue build flags
    localparam int BAD_FCS = 0;
    localparam int BAD_ETHERTYPE = 1;
    localparam int BAD_PROTOCOL = 2;
    localparam int BAD_VERSION = 3;
    localparam int BAD_RESERVED = 4;
    localparam int BAD_SEQUENCE = 5;

    // Line coding
    localparam logic [1:0] SYNC_DATA = 2'b10;
    localparam logic [1:0] SYNC_CONTROL = 2'b01;
    localparam int CHAR_IDLE = -1;
    localparam int CHAR_START = -2;
    localparam int CHAR_TERMINATE = -3;

    // Vectors
    logic [191:0] ctl_mem [CTL_DEPTH];
    logic [127:0] stream_mem [STREAM_DEPTH];
    logic [159:0] order_mem [ORDER_DEPTH];
    logic [127:0] rsd_mem [RSD_DEPTH];
    logic [167:0] check_mem [CHECK_DEPTH];

    // Run state
    longint unsigned core_cycle;
    logic [63:0] key_table [16];
    int first_marker;
    int lane_logical [4];
    int lane_slip [4];
    logic [57:0] lane_seed [4];
    longint unsigned lane_next_stream [4];
    longint unsigned lane_position [4];
    int marker_count [4];
    bit quiet;

    // Frame table, filled from the stream at the start
    int frame_count;
    int frame_address [FRAME_DEPTH];
    int frame_segment [FRAME_DEPTH];
    logic [31:0] frame_flags [FRAME_DEPTH];
    int frame_length [FRAME_DEPTH];
    int frame_epoch [FRAME_DEPTH];
    bit frame_seen [FRAME_DEPTH];
    bit frame_good_seen [FRAME_DEPTH];
    bit frame_record_seen [FRAME_DEPTH];
    longint unsigned frame_arrival [FRAME_DEPTH];
    longint unsigned frame_line_cycle [FRAME_DEPTH];
    longint unsigned frame_host_cycle [FRAME_DEPTH];

    // Orders
    int order_count;
    int order_by_id [longint unsigned];
    longint unsigned order_accept_cycle [ORDER_DEPTH];
    bit order_accepted [ORDER_DEPTH];
    int orders_accepted;

    // Segments and the block producer
    longint unsigned segment_base [SEGMENT_DEPTH];
    bit segment_released [SEGMENT_DEPTH];
    longint unsigned produced;
    int item;
    int active_segment;
    int hold_segment;
    bit holding;
    int producer_frame;
    logic [73:0] block_ring [4096];
    bit block_check_valid [longint unsigned];
    logic [65:0] block_check [longint unsigned];

    // Frame under construction
    byte unsigned frame_bytes [MAX_FRAME];
    int cached_frame;
    int cached_start;
    int cached_length;
    int cached_error;

    bit failed;
    bit finished;
    bit outputs_live;

    // Stop at once: loops that call this would otherwise go on in the same time step
    function automatic void fail(string reason);
        if (!failed && !finished) begin
            $display("BENCH FAIL %s", reason);
        end
        failed = 1;
        $fatal(1, "%s", reason);
    endfunction

    function automatic void note(string text);
        if (!quiet) begin
            $display("[%0t] %s", $time, text);
        end
    endfunction

    // CRC-32 of IEEE Std 802.3, clause 3.2.9
    function automatic logic [31:0] crc32_update(logic [31:0] crc, byte unsigned value);
        logic [31:0] result;
        result = crc ^ {24'd0, value};
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (result[0]) begin
                result = (result >> 1) ^ 32'hEDB88320;
            end else begin
                result = result >> 1;
            end
        end
        return result;
    endfunction

    function automatic logic [31:0] crc32_of(ref byte unsigned data [MAX_FRAME], input int length);
        logic [31:0] crc;
        crc = 32'hFFFFFFFF;
        for (int index = 0; index < length; index++) begin
            crc = crc32_update(crc, data[index]);
        end
        return ~crc;
    endfunction

    function automatic void put_bytes(ref byte unsigned data [MAX_FRAME], input int offset,
                                      input logic [63:0] value, input int size);
        for (int index = 0; index < size; index++) begin
            data[offset + index] = value[8 * (size - 1 - index) +: 8];
        end
    endfunction

    function automatic logic [63:0] get_bytes(ref byte unsigned data [MAX_FRAME], input int offset,
                                              input int size);
        logic [63:0] value;
        value = 0;
        for (int index = 0; index < size; index++) begin
            value = (value << 8) | 64'(data[offset + index]);
        end
        return value;
    endfunction

    function automatic void ipv4_header(ref byte unsigned data [MAX_FRAME], input int total_length,
                                        input int protocol, input int version,
                                        input logic [31:0] source, input logic [31:0] destination);
        int unsigned sum;
        data[14] = byte'(version);
        put_bytes(data, 16, 64'(total_length), 2);
        data[22] = 8'd64;
        data[23] = byte'(protocol);
        put_bytes(data, 26, 64'(source), 4);
        put_bytes(data, 30, 64'(destination), 4);
        sum = 0;
        for (int index = 14; index < 34; index += 2) begin
            sum += {data[index], data[index + 1]};
        end
        while (sum >> 16 != 0) begin
            sum = (sum & 32'hFFFF) + (sum >> 16);
        end
        put_bytes(data, 24, 64'(~sum & 32'hFFFF), 2);
    endfunction

    // Bytes of frame number index, FCS included; returns the length
    function automatic int frame_data(int index, ref byte unsigned data [MAX_FRAME]);
        int address;
        logic [127:0] head;
        logic [127:0] tail;
        int length;
        logic [7:0] build;
        logic [63:0] key;
        logic [31:0] fcs;
        address = frame_address[index];
        head = stream_mem[address];
        tail = stream_mem[address + 1];
        length = int'(head[87:72]);
        if (length < 16 || length > MAX_FRAME) begin
            fail($sformatf("frame %0d has length %0d in the vectors", index, length));
        end
        for (int offset = 0; offset < length + 16 && offset < MAX_FRAME; offset++) begin
            data[offset] = 0;
        end
        if (head[127:120] == ITEM_RAW) begin
            for (int offset = 0; offset < length; offset++) begin
                data[offset] = stream_mem[address + 2 + offset / 16][8 * (offset % 16) +: 8];
            end
        end else begin
            build = tail[91:84];
            key = key_table[tail[95:92]];
            put_bytes(data, 0, 64'h020000000031, 6);
            put_bytes(data, 6, 64'h020000000002, 6);
            put_bytes(data, 12, build[BAD_ETHERTYPE] ? 64'h86DD : 64'h0800, 2);
            ipv4_header(data, length - 18, build[BAD_PROTOCOL] ? 6 : 17,
                        build[BAD_VERSION] ? 8'h46 : 8'h45, key[63:32], 32'h0A000001);
            put_bytes(data, 34, 64'(key[31:16]), 2);
            put_bytes(data, 36, 64'(key[15:0]), 2);
            put_bytes(data, 38, 64'(length - 38), 2);
            data[42] = head[71:64];
            put_bytes(data, 44, 64'(tail[127:96]), 4);
            put_bytes(data, 48, head[63:0], 8);
            fcs = crc32_of(data, length - 4);
            if (build[BAD_FCS]) begin
                fcs = fcs ^ 32'h000000FF;
            end
            put_bytes(data, length - 4, {32'd0, fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]}, 4);

            // Line errors after the FCS, in the reserved field or the sequence number
            if (build[BAD_RESERVED]) begin
                data[57] = data[57] ^ 8'h10;
            end
            if (build[BAD_SEQUENCE]) begin
                data[47] = data[47] ^ 8'h04;
            end
        end
        fcs = {data[length - 1], data[length - 2], data[length - 3], data[length - 4]};
        if (fcs != tail[63:32]) begin
            fail($sformatf("frame %0d: bench builds FCS %08h, the model has %08h", index, fcs, tail[63:32]));
        end
        return length;
    endfunction

    // Orders that a resend request will replay, by session and sequence number
    int replay_order [longint unsigned];

    // An ack that should close its order, or a resend request that should replay one, must leave
    // after the order was taken
    function automatic void check_order_first(int index);
        logic [127:0] head;
        logic [31:0] flags;
        int order;
        longint unsigned replay_key;
        head = stream_mem[frame_address[index]];
        flags = frame_flags[index];
        if (head[127:120] == ITEM_VENUE && head[71:64] == 8'h51 && flags[EXPECT_VENUE]) begin
            replay_key = {29'd0, flags[7:5], head[63:32]};
            if (replay_order.exists(replay_key)) begin
                order = replay_order[replay_key];
                if (!order_accepted[order]) begin
                    fail($sformatf("frame %0d asks to replay order %0d, which was not accepted when the frame was sent",
                                   index, order));
                end
            end
            return;
        end
        if (head[127:120] != ITEM_VENUE || int'(flags[11:9]) != RECORD_HIT || flags[RECORD_HIT_OR_MISS]) begin
            return;
        end
        if (!order_by_id.exists(head[63:0])) begin
            return;
        end
        order = order_by_id[head[63:0]];
        if (!order_accepted[order]) begin
            fail($sformatf("frame %0d closes order %0d, which was not accepted when the frame was sent",
                           index, order));
        end
    endfunction

    // Cache frame number index for the block producer
    function automatic void build_frame(int index);
        logic [127:0] tail;
        check_order_first(index);
        tail = stream_mem[frame_address[index] + 1];
        cached_length = frame_data(index, frame_bytes);
        cached_frame = index;
        cached_start = int'(stream_mem[frame_address[index]][119:88]);
        cached_error = int'(tail[83:72]) - 1;
    endfunction

    // Build order number index into data; returns its length
    function automatic int build_order(int index, ref byte unsigned data [MAX_FRAME]);
        logic [159:0] entry;
        logic [63:0] key;
        int length;
        int total_length;
        entry = order_mem[index];
        length = int'(entry[107:100]);
        key = key_table[entry[99:96]];
        for (int offset = 0; offset < 256; offset++) begin
            data[offset] = 0;
        end
        put_bytes(data, 0, 64'h020000000002, 6);
        put_bytes(data, 6, 64'h020000000031, 6);
        put_bytes(data, 12, 64'h0800, 2);
        total_length = length - 14;
        if (entry[116]) begin
            total_length += 4;
        end
        ipv4_header(data, total_length, 17, 8'h45, 32'h0A000001, key[63:32]);
        put_bytes(data, 34, 64'(key[15:0]), 2);
        put_bytes(data, 36, 64'(key[31:16]), 2);
        put_bytes(data, 38, 64'(length - 34), 2);
        data[42] = entry[115:108];
        put_bytes(data, 44, 64'(entry[95:64]), 4);
        put_bytes(data, 48, entry[63:0], 8);
        if (crc32_of(data, length) != entry[159:128]) begin
            fail($sformatf("order %0d: bench build differs from the model", index));
        end
        return length;
    endfunction

    function automatic logic [65:0] make_block(logic [1:0] sync, logic [63:0] payload);
        return {payload, sync};
    endfunction

    function automatic logic [65:0] idle_block();
        return make_block(SYNC_CONTROL, 64'h1E);
    endfunction

    // Encode one block from eight stream characters
    function automatic logic [65:0] encode_characters(int chars [8]);
        logic [63:0] payload;
        bit all_data;
        logic [7:0] term_types [8];
        term_types = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
        all_data = 1;
        for (int position = 0; position < 8; position++) begin
            if (chars[position] < 0) begin
                all_data = 0;
            end
        end
        payload = 0;
        if (all_data) begin
            for (int position = 0; position < 8; position++) begin
                payload[8 * position +: 8] = 8'(chars[position]);
            end
            return make_block(SYNC_DATA, payload);
        end
        if (chars[0] == CHAR_START) begin
            payload[7:0] = 8'h78;
            for (int position = 1; position < 8; position++) begin
                payload[8 * position +: 8] = 8'(chars[position]);
            end
            return make_block(SYNC_CONTROL, payload);
        end
        if (chars[4] == CHAR_START) begin
            payload[7:0] = 8'h33;
            for (int position = 5; position < 8; position++) begin
                payload[8 * position +: 8] = 8'(chars[position]);
            end
            return make_block(SYNC_CONTROL, payload);
        end
        for (int position = 0; position < 8; position++) begin
            if (chars[position] == CHAR_TERMINATE) begin
                payload[7:0] = term_types[position];
                for (int data_index = 0; data_index < position; data_index++) begin
                    payload[8 * (data_index + 1) +: 8] = 8'(chars[data_index]);
                end
                return make_block(SYNC_CONTROL, payload);
            end
        end
        return idle_block();
    endfunction

    // Block of the cached frame at segment block number
    function automatic logic [65:0] frame_block(longint block);
        int chars [8];
        longint position;
        longint terminate;
        logic [65:0] result;
        terminate = cached_start + 8 + cached_length;
        for (int column = 0; column < 8; column++) begin
            position = 8 * block + column;
            if (position == cached_start) begin
                chars[column] = CHAR_START;
            end else if (position > cached_start && position < cached_start + 7) begin
                chars[column] = 8'h55;
            end else if (position == cached_start + 7) begin
                chars[column] = 8'hD5;
            end else if (position >= cached_start + 8 && position < terminate) begin
                chars[column] = int'(frame_bytes[position - cached_start - 8]);
            end else if (position == terminate) begin
                chars[column] = CHAR_TERMINATE;
            end else begin
                chars[column] = CHAR_IDLE;
            end
        end
        result = encode_characters(chars);
        if (cached_error >= 0 && block == (cached_start + 8 + cached_error) / 8) begin
            result[1:0] = 2'b00;
        end
        return result;
    endfunction

    // Find every frame of the stream and number the frames in order
    function automatic void index_stream();
        int address;
        int segment;
        logic [7:0] code;
        address = 0;
        segment = -1;
        frame_count = 0;
        forever begin
            code = stream_mem[address][127:120];
            case (code)
                ITEM_END: begin
                    break;
                end
                ITEM_HOLD: begin
                    segment = int'(stream_mem[address][15:0]);
                    address += 1;
                end
                ITEM_VENUE: begin
                    frame_address[frame_count] = address;
                    frame_segment[frame_count] = segment;
                    frame_flags[frame_count] = stream_mem[address + 1][31:0];
                    frame_length[frame_count] = int'(stream_mem[address][87:72]);
                    frame_epoch[frame_count] = int'(stream_mem[address + 1][71:64]);
                    frame_count += 1;
                    address += 2;
                end
                ITEM_RAW: begin
                    frame_address[frame_count] = address;
                    frame_segment[frame_count] = segment;
                    frame_flags[frame_count] = stream_mem[address + 1][31:0];
                    frame_length[frame_count] = int'(stream_mem[address][87:72]);
                    frame_epoch[frame_count] = int'(stream_mem[address + 1][71:64]);
                    frame_count += 1;
                    address += 2 + (int'(stream_mem[address][87:72]) + 15) / 16;
                end
                ITEM_BIP_FLIP, ITEM_CONTROL: begin
                    address += 1;
                end
                default: begin
                    fail($sformatf("stream item %02h at %0d is not known", code, address));
                end
            endcase
            if (address >= STREAM_DEPTH) begin
                fail("stream vectors have no end item");
            end
        end
    endfunction

    // Produce global stream block number, with a flip request in bits 73:66
    function automatic logic [73:0] produce_next();
        longint block;
        logic [127:0] entry;
        logic [7:0] code;
        int start;
        int length;
        longint last_block;
        logic [73:0] result;
        if (holding) begin
            if (segment_released[hold_segment] && produced >= segment_base[hold_segment]) begin
                holding = 0;
                active_segment = hold_segment;
            end else begin
                return {8'd0, idle_block()};
            end
        end
        block = longint'(produced - segment_base[active_segment]);
        forever begin
            entry = stream_mem[item];
            code = entry[127:120];
            case (code)
                ITEM_END: begin
                    return {8'd0, idle_block()};
                end
                ITEM_HOLD: begin
                    holding = 1;
                    hold_segment = int'(entry[15:0]);
                    item += 1;
                    return {8'd0, idle_block()};
                end
                ITEM_VENUE, ITEM_RAW: begin
                    start = int'(entry[119:88]);
                    length = int'(entry[87:72]);
                    last_block = (longint'(start) + 8 + length) / 8;
                    if (last_block < block) begin
                        item += (code == ITEM_RAW) ? 2 + (length + 15) / 16 : 2;
                        producer_frame += 1;
                        continue;
                    end
                    if (start / 8 > block) begin
                        return {8'd0, idle_block()};
                    end
                    if (cached_frame != producer_frame) begin
                        build_frame(producer_frame);
                        frame_line_cycle[producer_frame] = core_cycle;
                    end
                    result = {8'd0, frame_block(block)};
                    return result;
                end
                ITEM_BIP_FLIP, ITEM_CONTROL: begin
                    if (longint'(entry[119:88]) < block) begin
                        item += 1;
                        continue;
                    end
                    if (longint'(entry[119:88]) > block) begin
                        return {8'd0, idle_block()};
                    end
                    item += 1;
                    if (code == ITEM_BIP_FLIP) begin
                        return {1'b1, entry[6:0], idle_block()};
                    end
                    return {8'd0, entry[65:0]};
                end
                default: begin
                    fail($sformatf("stream item %02h at %0d is not known", code, item));
                end
            endcase
        end
    endfunction

    // Block for global stream number; blocks are produced in order and kept for the slower lanes
    function automatic logic [73:0] stream_block(longint unsigned number);
        logic [73:0] block;
        longint segment_block;
        if (number + 4000 < produced) begin
            fail($sformatf("lane fell %0d blocks behind the stream", produced - number));
        end
        while (produced <= number) begin
            block = produce_next();
            if (!holding) begin
                segment_block = longint'(produced - segment_base[active_segment]);
                if (segment_block < 4096 && block_check_valid.exists({active_segment[11:0], segment_block[19:0]})) begin
                    if (block_check[{active_segment[11:0], segment_block[19:0]}] != block[65:0]) begin
                        fail($sformatf("segment %0d block %0d: bench encodes %h, the model has %h",
                                       active_segment, segment_block, block[65:0],
                                       block_check[{active_segment[11:0], segment_block[19:0]}]));
                    end
                end
            end
            block_ring[produced % 4096] = block;
            produced += 1;
        end
        return block_ring[number % 4096];
    endfunction

    // Lane data index of the first data block after marker number
    function automatic longint unsigned data_after_marker(int marker);
        return longint'(first_marker) + longint'(AM_INTERVAL - 1) * marker;
    endfunction

endpackage
