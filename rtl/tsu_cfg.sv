// Configuration frames and registers

module tsu_cfg (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic [127:0] in_data,
    input  logic [15:0]  in_ctrl,
    input  logic         port0_enabled,
    output logic [3:0]   port_enable,
    input  logic [3:0]   port_active,
    output logic [31:0]  egress_latency,
    output logic [127:0] rx_latency,
    output logic [127:0] asymmetry,
    output logic         time_wr_valid,
    output logic [3:0]   time_wr_addr,
    output logic [31:0]  time_wr_data,
    input  logic         time_reject,
    input  logic [2:0]   time_armed,
    input  logic         time_running,
    input  logic [3:0]   count_late,
    input  logic [3:0]   count_range,
    input  logic [3:0]   count_drop,
    input  logic [3:0]   count_rx_drop,
    output logic         verdict_valid,
    output logic [1:0]   verdict_kind,
    output logic [159:0] reply_data,
    output logic [2:0]   reply_count
);

    // Design values in 2^-16 ns. Egress: 24 cycles to the partition, one to write
    // the TX FIFO, six entries at 1.28 ns and three transmit stages (36.52 ns).
    // Receive: the tap to stamp path (8 ns).
    localparam logic [31:0] EGRESS_LATENCY_RESET = 32'h0024_851F;
    localparam logic [31:0] RX_LATENCY_RESET = 32'h0008_0000;

    localparam logic [31:0] BLOCK_ID = 32'h5453_0001;
    localparam logic [31:0] TIME_INCR_LO_RESET = 32'h0001_0000;
    localparam logic [15:0] ETHERTYPE_CONFIG = 16'h88B5;
    localparam logic [7:0] OPCODE_WRITE = 8'h01;
    localparam logic [7:0] OPCODE_READ = 8'h02;
    localparam logic [7:0] CHAR_START = 8'hFB;
    localparam logic [7:0] CHAR_TERMINATE = 8'hFD;

    localparam logic [1:0] KIND_PASS = 2'd0;
    localparam logic [1:0] KIND_CONSUME = 2'd1;
    localparam logic [1:0] KIND_REPLY = 2'd2;
    localparam logic [1:0] KIND_DROP = 2'd3;

    // Register words (address / 4)
    localparam int WORD_ID = 0;
    localparam int WORD_PORT_ENABLE = 1;
    localparam int WORD_STATUS = 2;
    localparam int WORD_EGRESS_LATENCY = 3;
    localparam int WORD_RX_LATENCY = 4;
    localparam int WORD_ASYMMETRY = 8;
    localparam int WORD_TIME = 12;
    localparam int WORD_TIME_CTRL = 21;
    localparam int WORD_COUNTER = 32;

    localparam int ENTRIES = 5;
    localparam int SHADOWS = 9;
    localparam int COUNTERS = 18;
    localparam int QUEUE_DEPTH = 4;
    localparam int WORDS = 64;

    // Width of each time shadow register, TIME_INCR_SUB first
    localparam logic [SHADOWS*32-1:0] SHADOW_MASK = {
        32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF,
        32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF
    };

    // CRC-32 of IEEE 802.3 in its reflected form, lane 0 and bit 0 first
    localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

    // Row j selects the bits of {data, crc} whose sum is bit j of the next crc
    function automatic logic [32*160-1:0] crc_matrix();
        logic [32*160-1:0] state;
        logic [159:0] feedback;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            state[160*bit_index +: 160] = 160'd1 << bit_index;
        end
        for (int data_index = 0; data_index < 128; data_index++) begin
            feedback = state[159:0] ^ (160'd1 << (32 + data_index));
            for (int bit_index = 0; bit_index < 31; bit_index++) begin
                state[160*bit_index +: 160] = state[160*(bit_index + 1) +: 160] ^ (CRC_POLY[bit_index] ? feedback : 160'd0);
            end
            state[160*31 +: 160] = feedback;
        end
        return state;
    endfunction

    function automatic logic [31:0] crc_zero_forward(input logic [31:0] value, input int bits);
        logic [31:0] result;
        result = value;
        for (int step = 0; step < bits; step++) begin
            result = result[0] ? (result >> 1) ^ CRC_POLY : result >> 1;
        end
        return result;
    endfunction

    function automatic logic [31:0] crc_zero_backward(input logic [31:0] value, input int bits);
        logic [31:0] result;
        result = value;
        for (int step = 0; step < bits; step++) begin
            result = result[31] ? {result[30:0] ^ CRC_POLY[30:0], 1'b1} : {result[30:0], 1'b0};
        end
        return result;
    endfunction

    // Good-frame residue after the zero lanes from the Terminate lane to the end of the beat
    function automatic logic [16*32-1:0] crc_residue_table();
        logic [16*32-1:0] table_value;
        for (int lane = 0; lane < 16; lane++) begin
            table_value[32*lane +: 32] = crc_zero_forward(CRC_RESIDUE, 8 * (16 - lane));
        end
        return table_value;
    endfunction

    localparam logic [32*160-1:0] CRC_MATRIX = crc_matrix();
    localparam logic [16*32-1:0] CRC_RESIDUE_BY_LANE = crc_residue_table();

    // The preamble lanes of a lane 0 Start are zeroed, so start from the all-ones
    // value taken back over eight zero bytes
    localparam logic [31:0] CRC_INIT_LANE0 = crc_zero_backward(32'hFFFF_FFFF, 64);

    // An entry address is kept as {in map range, word}. Every register lies in
    // words 0 to 63 of a word-aligned address, and a word with no register reads 0.
    function automatic logic [6:0] register_code(input logic [15:0] address);
        return {address[15:8] == 8'd0 && address[1:0] == 2'd0, address[7:2]};
    endfunction

    function automatic logic [6:0] word_code(input logic [5:0] word);
        return {1'b1, word};
    endfunction

    // Beat register

    logic [15:0]  lane_terminate;
    logic [15:0]  lane_after_terminate;
    logic [127:0] lane_masked;
    logic [3:0]   terminate_lane;
    logic         start_lane0;
    logic         start_lane8;

    logic         beat_valid;
    logic [127:0] beat_data;
    logic         beat_start0;
    logic         beat_start8;
    logic         beat_terminate;
    logic [3:0]   beat_terminate_lane;

    // Find control characters
    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            lane_terminate[lane] = in_ctrl[lane] && in_data[8*lane +: 8] == CHAR_TERMINATE;
        end
        start_lane0 = in_ctrl[0] && in_data[7:0] == CHAR_START;
        start_lane8 = in_ctrl[8] && in_data[71:64] == CHAR_START;

        for (int lane = 0; lane < 16; lane++) begin
            lane_after_terminate[lane] = |(lane_terminate & 16'((17'd1 << (lane + 1)) - 17'd1));
        end

        terminate_lane = '0;
        for (int lane = 15; lane >= 0; lane--) begin
            if (lane_terminate[lane]) begin
                terminate_lane = 4'(lane);
            end
        end
    end

    // Zero the preamble and every lane from the Terminate on
    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            if (lane_after_terminate[lane] || (start_lane0 && lane < 8)) begin
                lane_masked[8*lane +: 8] = 8'd0;
            end else begin
                lane_masked[8*lane +: 8] = in_data[8*lane +: 8];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        beat_data           <= lane_masked;
        beat_start0         <= start_lane0;
        beat_start8         <= start_lane8;
        beat_terminate      <= |lane_terminate;
        beat_terminate_lane <= terminate_lane;
    end

    // Frame check sequence

    logic [31:0] crc;
    logic [31:0] crc_base;
    logic [127:0] crc_folded;
    logic [31:0] crc_next;
    logic        crc_restart;

    // A lane 8 Start has no frame bytes in its own beat, so restart on the next beat
    always_comb begin
        if (beat_start0) begin
            crc_base = CRC_INIT_LANE0;
        end else if (crc_restart) begin
            crc_base = 32'hFFFF_FFFF;
        end else begin
            crc_base = crc;
        end

        // Fold the state into the first 32 data bits, whose matrix columns are the
        // same as the state's, so each shared pair is summed once
        crc_folded = {beat_data[127:32], beat_data[31:0] ^ crc_base};
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            crc_next[bit_index] = ^(CRC_MATRIX[160*bit_index + 32 +: 128] & crc_folded);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            crc_restart <= 1'b0;
        end else if (beat_valid) begin
            crc_restart <= beat_start8;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            crc <= crc_next;
        end
    end

    // Frame parser

    logic        frame_open;
    logic        frame_lane8;
    logic        frame_disabled;
    logic        frame_decided;
    logic [2:0]  frame_beat;
    logic [6:0]  frame_bytes;
    logic        header_seen;
    logic [15:0] header_ethertype;
    logic [7:0]  header_opcode;
    logic [7:0]  header_count;

    logic [6:0]  entry_code [ENTRIES];
    logic [15:0] entry_data_high [ENTRIES];
    logic [15:0] entry_data_low [ENTRIES];

    logic [2:0]  port0_enabled_delay;
    logic        beat_new_start;
    logic        beat_ends_frame;
    logic        beat_terminates_frame;
    logic        beat_header;
    logic [6:0]  beat_frame_bytes;
    logic [7:0]  beat_frame_total;
    logic [63:0] beat_word_low;
    logic [63:0] beat_word_high;
    logic [15:0] now_ethertype;
    logic [7:0]  now_opcode;
    logic [7:0]  now_count;
    logic        now_config;
    logic        now_write;
    logic        now_read;
    logic        now_count_ok;
    logic [8:0]  now_length_needed;
    logic        now_length_ok;
    logic        decide;
    logic        decide_reject;
    logic [1:0]  decide_kind;

    // The egress unit admits a frame by its enable in the cycle before it takes
    // the Start beat, three cycles before the parser sees that beat
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port0_enabled_delay <= '1;
        end else begin
            port0_enabled_delay <= {port0_enabled_delay[1:0], port0_enabled};
        end
    end

    // Place the frame in this beat
    always_comb begin
        beat_new_start = beat_valid && (beat_start0 || beat_start8);
        beat_ends_frame = beat_valid && frame_open && (beat_terminate || beat_new_start);
        beat_terminates_frame = beat_valid && frame_open && beat_terminate && !beat_start0;
        beat_header = beat_valid && frame_open && frame_beat == 3'd1;

        if (beat_terminates_frame) begin
            beat_frame_bytes = {3'd0, beat_terminate_lane};
        end else if (beat_start0) begin
            beat_frame_bytes = 7'd0;
        end else begin
            beat_frame_bytes = 7'd16;
        end
        beat_frame_total = {1'b0, frame_bytes} + {1'b0, beat_frame_bytes};

        beat_word_low = beat_data[63:0];
        beat_word_high = beat_data[127:64];
    end

    // Read the header, from this beat when it holds it
    always_comb begin
        if (beat_header) begin
            if (frame_lane8) begin
                now_ethertype = {beat_word_high[39:32], beat_word_high[47:40]};
                now_opcode = beat_word_high[55:48];
                now_count = beat_word_high[63:56];
            end else begin
                now_ethertype = {beat_word_low[39:32], beat_word_low[47:40]};
                now_opcode = beat_word_low[55:48];
                now_count = beat_word_low[63:56];
            end
        end else begin
            now_ethertype = header_ethertype;
            now_opcode = header_opcode;
            now_count = header_count;
        end

        now_config = (header_seen || beat_header) && now_ethertype == ETHERTYPE_CONFIG;
        now_write = now_config && now_opcode == OPCODE_WRITE;
        now_read = now_config && now_opcode == OPCODE_READ;
        now_count_ok = now_count >= 8'd1 && now_count <= 8'(ENTRIES);
        now_length_needed = 9'd22 + {now_count[5:0], 3'd0};
        now_length_ok = now_count_ok && {1'b0, beat_frame_total} >= now_length_needed;
    end

    // Decide each frame once: writes and other frames at the header, reads
    // once their entries are known to end before the FCS, and any frame at its end
    always_comb begin
        decide = 1'b0;
        decide_reject = 1'b0;
        decide_kind = KIND_PASS;
        if (beat_valid && frame_open && !frame_decided) begin
            if (now_read) begin
                decide = !now_count_ok || now_length_ok || beat_ends_frame;
                decide_reject = !now_length_ok;
                decide_kind = now_length_ok ? KIND_REPLY : KIND_PASS;
            end else if (now_write) begin
                decide = 1'b1;
                decide_kind = KIND_CONSUME;
            end else begin
                decide = beat_header || beat_ends_frame;
                decide_reject = now_config;
            end
        end
        if (frame_disabled && decide_kind != KIND_CONSUME) begin
            decide_kind = KIND_DROP;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            frame_decided <= 1'b0;
            header_seen <= 1'b0;
        end else if (beat_new_start) begin
            frame_open <= 1'b1;
            frame_decided <= 1'b0;
            header_seen <= 1'b0;
        end else if (beat_valid && frame_open) begin
            frame_open <= !beat_terminates_frame;
            frame_decided <= frame_decided || decide;
            header_seen <= header_seen || beat_header;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_new_start) begin
            frame_lane8 <= beat_start8;
            frame_disabled <= !port0_enabled_delay[2];
            frame_beat <= 3'd1;
            frame_bytes <= beat_start0 ? 7'd8 : 7'd0;
        end else if (beat_valid && frame_open) begin
            if (frame_beat != 3'd7) begin
                frame_beat <= frame_beat + 3'd1;
            end
            frame_bytes <= beat_frame_total[7] ? 7'h7F : beat_frame_total[6:0];
        end
    end

    always_ff @(posedge clk) begin
        if (beat_header) begin
            header_ethertype <= now_ethertype;
            header_opcode <= now_opcode;
            header_count <= now_count;
        end
    end

    // Capture entries by MAC frame word (8 bytes). Word w lies in beat
    // (w + 1 + lane8) / 2, in its upper half when w + 1 + lane8 is odd.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        localparam logic [3:0] WORD_HIGH = 4'(entry + 2);
        localparam logic [3:0] WORD_LOW = 4'(entry + 3);

        logic [3:0]  high_position;
        logic [3:0]  low_position;
        logic [31:0] high_word;
        logic [15:0] low_word;

        assign high_position = WORD_HIGH + 4'd1 + {3'd0, frame_lane8};
        assign low_position = WORD_LOW + 4'd1 + {3'd0, frame_lane8};
        assign high_word = high_position[0] ? {beat_word_high[63:48], beat_word_high[31:16]}
                                            : {beat_word_low[63:48], beat_word_low[31:16]};
        assign low_word = low_position[0] ? beat_word_high[15:0] : beat_word_low[15:0];

        // Bytes 2-3 hold the address and bytes 6-7 the upper data, both big-endian
        always_ff @(posedge clk) begin
            if (beat_valid && frame_open && frame_beat == high_position[3:1]) begin
                entry_code[entry] <= register_code({high_word[7:0], high_word[15:8]});
                entry_data_high[entry] <= {high_word[23:16], high_word[31:24]};
            end
            if (beat_valid && frame_open && frame_beat == low_position[3:1]) begin
                entry_data_low[entry] <= {low_word[7:0], low_word[15:8]};
            end
        end
    end

    // Frame results

    logic        result_decided;
    logic        result_reject;
    logic [1:0]  result_kind;
    logic [2:0]  result_count;
    logic        result_write_end;
    logic        result_write_ok;
    logic [3:0]  result_write_lane;

    logic        write_fcs_ok;
    logic        write_accept;
    logic        write_reject;
    logic        cfg_reject;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_decided <= 1'b0;
            result_write_end <= 1'b0;
        end else begin
            result_decided <= decide;
            result_write_end <= beat_ends_frame && now_write;
        end
    end

    always_ff @(posedge clk) begin
        result_reject <= decide_reject;
        result_kind <= decide_kind;
        result_count <= now_count[2:0];
        result_write_ok <= beat_terminates_frame && now_length_ok;
        result_write_lane <= beat_terminate_lane;
    end

    // Check the FCS of a write frame that has just ended
    assign write_fcs_ok = crc == CRC_RESIDUE_BY_LANE[32*result_write_lane +: 32];
    assign write_accept = result_write_end && result_write_ok && write_fcs_ok;
    assign write_reject = result_write_end && !(result_write_ok && write_fcs_ok);

    // Verdict queue

    logic [1:0]  queue_kind [QUEUE_DEPTH];
    logic [2:0]  queue_count [QUEUE_DEPTH];
    logic [6:0]  queue_code [QUEUE_DEPTH][ENTRIES];
    logic [1:0]  queue_write_pointer;
    logic [1:0]  queue_read_pointer;
    logic [2:0]  queue_used;
    logic [2:0]  reads_pending;

    logic        head_valid;
    logic        head_read;
    logic        head_issue;
    logic        read_ready;

    always_ff @(posedge clk) begin
        if (result_decided) begin
            queue_kind[queue_write_pointer] <= result_kind;
            queue_count[queue_write_pointer] <= result_count;
            for (int entry = 0; entry < ENTRIES; entry++) begin
                queue_code[queue_write_pointer][entry] <= entry_code[entry];
            end
        end
    end

    assign head_valid = queue_used != 3'd0;
    assign head_read = head_valid && queue_kind[queue_read_pointer] == KIND_REPLY;
    assign head_issue = head_valid && (!head_read || read_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_write_pointer <= '0;
            queue_read_pointer <= '0;
            queue_used <= '0;
            reads_pending <= '0;
        end else begin
            if (result_decided) begin
                queue_write_pointer <= queue_write_pointer + 2'd1;
            end
            if (head_issue) begin
                queue_read_pointer <= queue_read_pointer + 2'd1;
            end
            queue_used <= queue_used + {2'd0, result_decided} - {2'd0, head_issue};
            reads_pending <= reads_pending
                           + {2'd0, result_decided && result_kind == KIND_REPLY}
                           - {2'd0, head_issue && head_read};
        end
    end

    // Never push into a full queue
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(result_decided && !head_issue && queue_used == 3'(QUEUE_DEPTH)));
        end
    end

    // Commit of accepted writes

    logic        commit_valid;
    logic [2:0]  commit_reads_ahead;
    logic [2:0]  commit_index;
    logic [2:0]  commit_last;
    logic [6:0]  commit_code [ENTRIES];
    logic [31:0] commit_data [ENTRIES];
    logic        commit_step;
    logic        commit_final;
    logic        commit_overrun;
    logic [6:0]  write_code;
    logic [5:0]  write_word;
    logic [31:0] write_data;
    logic        write_time;
    logic        shadow_accept;
    logic [1:0]  time_settle;

    // Writes behind a pending read wait until that read has been answered
    assign commit_step = commit_valid && commit_reads_ahead == 3'd0;
    assign commit_final = commit_step && commit_index == commit_last;

    // A write frame that ends while the previous one is still committing is
    // refused and counted. Frames of 64 bytes or more end at least five cycles
    // apart, which is enough for five entries.
    assign commit_overrun = write_accept && commit_valid && !commit_final;

    // Count a rejected frame one cycle later, off the FCS compare path
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_reject <= 1'b0;
        end else begin
            cfg_reject <= (result_decided && result_reject) || write_reject || commit_overrun;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit_valid <= 1'b0;
            commit_reads_ahead <= '0;
            commit_index <= '0;
        end else if (write_accept && !commit_overrun) begin
            commit_valid <= 1'b1;
            commit_reads_ahead <= reads_pending - {2'd0, head_issue && head_read};
            commit_index <= '0;
        end else begin
            if (commit_final) begin
                commit_valid <= 1'b0;
            end
            if (commit_step) begin
                commit_index <= commit_index + 3'd1;
            end
            if (commit_valid && commit_reads_ahead != 3'd0 && head_issue && head_read) begin
                commit_reads_ahead <= commit_reads_ahead - 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_accept && !commit_overrun) begin
            commit_last <= result_count - 3'd1;
            for (int entry = 0; entry < ENTRIES; entry++) begin
                commit_code[entry] <= entry_code[entry];
                commit_data[entry] <= {entry_data_high[entry], entry_data_low[entry]};
            end
        end
    end

    assign write_code = commit_code[commit_index];
    assign write_word = write_code[5:0];
    assign write_data = commit_data[commit_index];
    assign write_time = commit_step && write_code[6] && write_word >= 6'(WORD_TIME) && write_word <= 6'(WORD_TIME_CTRL);

    // Take the time counter's verdict on a shadow write
    // The counter sees the write a cycle after the commit and refuses it while
    // any of its armed bits is set in that cycle, so the mirror decides in the
    // same cycle, on the same bits.
    assign shadow_accept = time_wr_valid && time_wr_addr != 4'(WORD_TIME_CTRL - WORD_TIME) && time_armed == 3'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            time_wr_valid <= 1'b0;
            time_settle <= '0;
        end else begin
            time_wr_valid <= write_time;

            // Let a time write reach the armed bits and the reject counter before a read
            if (write_time) begin
                time_settle <= 2'd2;
            end else if (time_settle != 2'd0) begin
                time_settle <= time_settle - 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_time) begin
            time_wr_addr <= 4'(write_word - 6'(WORD_TIME));
            time_wr_data <= write_data;
        end
    end

    // A read waits for every write of earlier frames
    assign read_ready = time_settle == 2'd0 && !commit_step;

    // Registers

    logic [31:0] shadow [SHADOWS];
    logic [15:0] counter [COUNTERS];
    logic [COUNTERS-1:0] counter_event;
    logic [COUNTERS-1:0] counter_clear;
    logic [3:0]          drop_event;

    // Writable registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_enable <= 4'hF;
            egress_latency <= EGRESS_LATENCY_RESET;
            rx_latency <= {4{RX_LATENCY_RESET}};
            asymmetry <= '0;
        end else if (commit_step) begin
            if (write_code == word_code(6'(WORD_PORT_ENABLE))) begin
                port_enable <= write_data[3:0];
            end
            if (write_code == word_code(6'(WORD_EGRESS_LATENCY))) begin
                egress_latency <= write_data;
            end
            for (int port = 0; port < 4; port++) begin
                if (write_code == word_code(6'(WORD_RX_LATENCY + port))) begin
                    rx_latency[32*port +: 32] <= write_data;
                end
                if (write_code == word_code(6'(WORD_ASYMMETRY + port))) begin
                    asymmetry[32*port +: 32] <= write_data;
                end
            end
        end
    end

    // Mirror of the time shadow registers for reads
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int index = 0; index < SHADOWS; index++) begin
                shadow[index] <= '0;
            end
            shadow[1] <= TIME_INCR_LO_RESET;
        end else if (shadow_accept) begin
            for (int index = 0; index < SHADOWS; index++) begin
                if (time_wr_addr == 4'(index)) begin
                    shadow[index] <= time_wr_data & SHADOW_MASK[32*index +: 32];
                end
            end
        end
    end

    // Event counters, with port 0's drops counted here at their verdicts
    assign drop_event = count_drop | {3'd0, head_issue && queue_kind[queue_read_pointer] == KIND_DROP};
    assign counter_event = {time_reject, cfg_reject, count_rx_drop, drop_event, count_range, count_late};

    always_comb begin
        for (int index = 0; index < COUNTERS; index++) begin
            counter_clear[index] = commit_step && write_code == word_code(6'(WORD_COUNTER + index));
        end
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < COUNTERS; index++) begin
            if (!rst_n || counter_clear[index]) begin
                counter[index] <= '0;
            end else if (counter_event[index] && counter[index] != 16'hFFFF) begin
                counter[index] <= counter[index] + 16'd1;
            end
        end
    end

    // Verdicts and replies

    logic [31:0] readable [WORDS];
    logic [31:0] read_value [ENTRIES];
    logic [6:0]  read_code [ENTRIES];
    logic [2:0]  head_count;

    assign head_count = queue_count[queue_read_pointer];
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            read_code[entry] = queue_code[queue_read_pointer][entry];
        end
    end

    // Lay out the register map by word
    always_comb begin
        for (int word = 0; word < WORDS; word++) begin
            readable[word] = '0;
        end
        readable[WORD_ID] = BLOCK_ID;
        readable[WORD_PORT_ENABLE] = {28'd0, port_enable};
        readable[WORD_STATUS] = {19'd0, time_running, 1'b0, time_armed, 4'd0, port_active};
        readable[WORD_EGRESS_LATENCY] = egress_latency;
        for (int port = 0; port < 4; port++) begin
            readable[WORD_RX_LATENCY + port] = rx_latency[32*port +: 32];
            readable[WORD_ASYMMETRY + port] = asymmetry[32*port +: 32];
        end
        for (int index = 0; index < SHADOWS; index++) begin
            readable[WORD_TIME + index] = shadow[index];
        end
        readable[WORD_TIME_CTRL] = {29'd0, time_armed};
        for (int index = 0; index < COUNTERS; index++) begin
            readable[WORD_COUNTER + index] = {16'd0, counter[index]};
        end
    end

    // Read all entries of the head frame in one cycle, because a read that
    // follows a write frame has only a cycle or two of its verdict budget left.
    // Each entry decodes its word one-hot into a balanced AND-OR tree.
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            read_value[entry] = '0;
            for (int word = 0; word < WORDS; word++) begin
                read_value[entry] = read_value[entry] | (readable[word] & {32{read_code[entry] == word_code(6'(word))}});
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            verdict_valid <= 1'b0;
        end else begin
            verdict_valid <= head_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (head_issue) begin
            verdict_kind <= queue_kind[queue_read_pointer];
            reply_count <= head_read ? head_count : 3'd0;
            for (int entry = 0; entry < ENTRIES; entry++) begin
                reply_data[32*entry +: 32] <= read_value[entry];
            end
        end
    end

endmodule
