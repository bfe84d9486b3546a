// Transmit FIFO

module tsu_tx_fifo #(
    parameter int DEPTH = 8,
    parameter int DRAIN = 26
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         core_clear,
    input  logic         write_valid,
    input  logic [143:0] write_word,
    output logic         tx_up,
    output logic         fill_high,
    output logic         fill_low,
    output logic         core_empty,

    input  logic         tx_clk,
    input  logic         tx_rst_n,
    output logic [127:0] tx_data,
    output logic [15:0]  tx_ctrl
);

    localparam int SPAN   = 2 * DEPTH;
    localparam int BITS   = $clog2(SPAN);
    localparam int OFFSET = ((1 << BITS) - SPAN) / 2;
    localparam int SET    = DEPTH / 2 < 4 ? 4 : DEPTH / 2;
    localparam int SLOT_BITS = BITS - 1;

    // Pointer round trip
    // At line rate each side sees the other's pointer about two entries late,
    // so the transmit side's level runs two below the true one and the core
    // side's two above it.
    localparam int WRITE_LAG = 2;
    localparam int READ_LAG  = 2;

    // Hold the true level between SET - 2 and SET
    // The band is two entries wide, wider than the swing of the 25 in 32 pattern,
    // so the pacer adjusts only for the clock offset. SET is at least 4, because
    // the transmit side stops at an empty view and its view runs two late.
    localparam int HIGH_LEVEL = SET + READ_LAG;
    localparam int LOW_LEVEL  = HIGH_LEVEL - 2;

    // Refuse a beat only where even the read pointer in flight would not free an entry
    // While the transmit side reads, the core side's view of the level runs
    // READ_LAG above the true one, and it stops reading only when empty.
    localparam int FULL_VIEW = DEPTH + READ_LAG;

    // Start reading when the true level reaches SET, or earlier where the start
    // burst would otherwise fill the FIFO
    // The core side keeps writing for WRITE_LAG + READ_LAG + 2 entries after
    // the transmit side sees the start level, and only then sees the first read.
    localparam int START_BURST = WRITE_LAG + READ_LAG + 2;
    localparam int START_ROOM  = DEPTH - 1 - START_BURST;
    localparam int START_SET   = SET - WRITE_LAG;
    localparam int START_LEVEL = START_ROOM < START_SET ? (START_ROOM > 1 ? START_ROOM : 1) : START_SET;

    localparam logic [143:0] IDLE_BEAT  = {16'hFFFF, {16{8'h07}}};
    localparam logic [143:0] ERROR_BEAT = {16'hFFFF, {16{8'hFE}}};
    localparam logic [7:0]   START      = 8'hFB;
    localparam logic [7:0]   TERMINATE  = 8'hFD;

    logic [143:0] memory [DEPTH];

    logic            core_req;
    logic            core_ack;
    logic            core_zero;
    logic            core_serving;
    logic            core_live;
    logic [BITS-1:0] write_pointer;
    logic [BITS-1:0] write_gray;
    logic [BITS-1:0] read_gray_sync;
    logic [BITS-1:0] read_seen;
    logic [BITS-1:0] read_kept;
    logic [BITS-1:0] core_level;
    logic            write_take;
    logic            tx_running;
    logic [$clog2(DRAIN)-1:0] drain_count;

    logic            tx_req;
    logic            tx_ack;
    logic            tx_zero;
    logic            tx_live;
    logic            tx_serving;
    logic [BITS-1:0] read_pointer;
    logic [BITS-1:0] read_gray;
    logic [BITS-1:0] write_gray_sync;
    logic [BITS-1:0] write_seen;
    logic [BITS-1:0] write_kept;
    logic [BITS-1:0] tx_level;
    logic            reading;
    logic            discard;
    logic            frame_open;
    logic            read_take;
    logic            word_valid;
    logic [143:0]    word;
    logic            word_start0;
    logic            word_start8;
    logic [15:0]     word_terminate;
    logic            open_after;
    logic [143:0]    beat_next;
    logic            discard_next;
    logic            frame_open_next;
    logic [143:0]    beat;

    function automatic logic [BITS-1:0] step(input logic [BITS-1:0] value);
        return value == BITS'(SPAN - 1) ? '0 : value + 1'b1;
    endfunction

    function automatic logic [SLOT_BITS-1:0] slot(input logic [BITS-1:0] value);
        return value >= BITS'(DEPTH) ? SLOT_BITS'(value - BITS'(DEPTH)) : SLOT_BITS'(value);
    endfunction

    function automatic logic [BITS-1:0] distance(input logic [BITS-1:0] ahead, input logic [BITS-1:0] behind);
        return ahead >= behind ? ahead - behind : ahead + BITS'(SPAN) - behind;
    endfunction

    // The count runs over 2 * DEPTH codes taken from the middle of the
    // reflected Gray sequence, so the wrap also changes a single bit.
    function automatic logic [BITS-1:0] to_gray(input logic [BITS-1:0] value);
        logic [BITS-1:0] shifted;
        shifted = value + BITS'(OFFSET);
        return shifted ^ (shifted >> 1);
    endfunction

    function automatic logic [BITS-1:0] from_gray(input logic [BITS-1:0] value);
        logic [BITS-1:0] binary;
        binary[BITS-1] = value[BITS-1];
        for (int bit_index = BITS - 2; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index+1] ^ value[bit_index];
        end
        return binary - BITS'(OFFSET);
    endfunction

    // Core side
    tsu_restart u_core_restart (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .clear   (core_clear),
        .drained (1'b1),
        .peer_req(tx_req),
        .peer_ack(tx_ack),
        .req     (core_req),
        .ack     (core_ack),
        .zero    (core_zero),
        .serving (core_serving),
        .live    (core_live)
    );

    tsu_sync #(
        .WIDTH(BITS)
    ) u_read_pointer_sync (
        .clk(core_clk),
        .d  (read_gray),
        .q  (read_gray_sync)
    );

    // Use the peer's pointer only while both sides run, and the last copy otherwise
    assign read_seen  = core_live ? from_gray(read_gray_sync) : read_kept;
    assign core_level = distance(write_pointer, read_seen);
    assign write_take = write_valid && core_serving && tx_up && core_level < BITS'(FULL_VIEW);
    assign core_empty = !core_serving || core_level == '0;

    always_ff @(posedge core_clk) begin
        if (core_zero) begin
            write_pointer <= '0;
            write_gray    <= to_gray('0);
            read_kept     <= '0;
        end else begin
            read_kept <= read_seen;
            if (write_take) begin
                write_pointer <= step(write_pointer);
                write_gray    <= to_gray(step(write_pointer));
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (write_take) begin
            memory[slot(write_pointer)] <= write_word;
        end
    end

    // See the transmit reset at once
    // The handshake request leaves the transmit side only after its pointer has
    // settled, which is too late for tx_up, so the reset level crosses on its own.
    tsu_sync #(
        .WIDTH(1)
    ) u_tx_reset_sync (
        .clk(core_clk),
        .d  (tx_rst_n),
        .q  (tx_running)
    );

    // Count down the beats still in flight after tx_up falls
    // eg{n}_ready is low only from the second cycle after the fall, and a beat
    // is written 24 cycles after it is taken, so the last beat taken before
    // the fall arrives DRAIN - 1 cycles after it. Count from the fall whatever
    // came before, because a beat can follow an idle spell, such as the end
    // of an earlier restart.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            drain_count <= '0;
        end else if (tx_up) begin
            drain_count <= $bits(drain_count)'(DRAIN - 1);
        end else if (drain_count != '0) begin
            drain_count <= drain_count - 1'b1;
        end
    end

    // Report the level to the egress pacer
    // tx_up rises only after the drain, so write_take, which requires tx_up,
    // drops every beat taken before it fell. A frame whose Start was among
    // them is dropped whole, and the transmit side discards the rest of it
    // up to the next Start.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            tx_up     <= 1'b0;
            fill_high <= 1'b0;
            fill_low  <= 1'b0;
        end else begin
            tx_up     <= core_live && tx_running && (tx_up || drain_count == '0);
            fill_high <= core_live && core_level > BITS'(HIGH_LEVEL);
            fill_low  <= core_live && core_level < BITS'(LOW_LEVEL);
        end
    end

    // Transmit side
    tsu_restart u_tx_restart (
        .clk     (tx_clk),
        .rst_n   (tx_rst_n),
        .clear   (1'b0),
        .drained (1'b1),
        .peer_req(core_req),
        .peer_ack(core_ack),
        .req     (tx_req),
        .ack     (tx_ack),
        .zero    (tx_zero),
        .serving (tx_serving),
        .live    (tx_live)
    );

    tsu_sync #(
        .WIDTH(BITS)
    ) u_write_pointer_sync (
        .clk(tx_clk),
        .d  (write_gray),
        .q  (write_gray_sync)
    );

    assign write_seen = tx_live ? from_gray(write_gray_sync) : write_kept;
    assign tx_level   = distance(write_seen, read_pointer);
    assign read_take = tx_serving && reading && tx_level != '0;

    always_ff @(posedge tx_clk) begin
        if (tx_zero) begin
            read_pointer <= '0;
            read_gray    <= to_gray('0);
            write_kept   <= '0;
        end else begin
            write_kept <= write_seen;
            if (read_take) begin
                read_pointer <= step(read_pointer);
                read_gray    <= to_gray(step(read_pointer));
            end
        end
    end

    // Centre the level before reading
    // Reading starts at the start level and stops at an underflow or a
    // restart, so every gap begins a new centring.
    always_ff @(posedge tx_clk) begin
        if (!tx_rst_n || tx_zero) begin
            reading <= 1'b0;
        end else if (!reading) begin
            reading <= tx_live && tx_level >= BITS'(START_LEVEL);
        end else begin
            reading <= read_take;
        end
    end

    // Register the word read
    always_ff @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= read_take;
        end
    end

    always_ff @(posedge tx_clk) begin
        if (read_take) begin
            word <= memory[slot(read_pointer)];
        end
    end

    // Decode the word

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            word_terminate[lane] = word[128+lane] && word[8*lane +: 8] == TERMINATE;
        end
    end

    assign word_start0 = word[128] && word[7:0] == START;
    assign word_start8 = word[136] && word[71:64] == START;

    always_comb begin
        if (word_start8) begin
            open_after = 1'b1;
        end else if (|word_terminate[15:8]) begin
            open_after = 1'b0;
        end else if (word_start0) begin
            open_after = 1'b1;
        end else if (|word_terminate[7:0]) begin
            open_after = 1'b0;
        end else begin
            open_after = frame_open;
        end
    end

    // Choose the beat
    // After a restart or a cut frame, words are dropped up to the next Start,
    // and lanes ahead of a lane-8 Start leave as Idle.
    always_comb begin
        if (!word_valid) begin
            beat_next       = frame_open ? ERROR_BEAT : IDLE_BEAT;
            discard_next    = discard || frame_open;
            frame_open_next = 1'b0;
        end else if (!discard || word_start0) begin
            beat_next       = word;
            discard_next    = 1'b0;
            frame_open_next = open_after;
        end else if (word_start8) begin
            beat_next       = {word[143:136], IDLE_BEAT[135:128], word[127:64], IDLE_BEAT[63:0]};
            discard_next    = 1'b0;
            frame_open_next = 1'b1;
        end else begin
            beat_next       = IDLE_BEAT;
            discard_next    = 1'b1;
            frame_open_next = 1'b0;
        end
    end

    always_ff @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            beat       <= frame_open ? ERROR_BEAT : IDLE_BEAT;
            discard    <= 1'b1;
            frame_open <= 1'b0;
        end else if (tx_zero) begin
            beat       <= beat_next;
            discard    <= 1'b1;
            frame_open <= frame_open_next;
        end else begin
            beat       <= beat_next;
            discard    <= discard_next;
            frame_open <= frame_open_next;
        end
    end

    // Register the transmit pins
    always_ff @(posedge tx_clk) begin
        tx_data <= beat[127:0];
        tx_ctrl <= beat[143:128];
    end

endmodule
