// Ingress stamp arithmetic

module tsu_stamp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    input  logic        event_valid,
    input  logic        event_lane8,
    input  logic [5:0]  event_depth,
    input  logic [31:1] rx_latency,
    input  logic [95:0] tod,

    output logic        stamp_valid,
    output logic [95:0] stamp,
    output logic        busy
);

    // Bit 0 of every time carries the epoch, so the sums run on bits 47:1 in
    // units of 2^-15 ns. The copy delay is 3 ns and the wrap is 10^9 ns.
    localparam logic signed [33:0] COPY_DELAY = 34'sd98304;
    localparam logic signed [47:0] WRAP       = 48'sd32768000000000;

    logic signed [33:0] latency_base;
    logic signed [6:0]  lane_steps;
    logic signed [12:0] scaled_steps;
    logic signed [33:0] offset;
    logic signed [47:0] offset_main;
    logic signed [47:0] offset_alt;
    logic               offset_negative;
    logic [47:0]        time_half;
    logic [24:0]        low_main;
    logic [24:0]        low_alt;
    logic [23:0]        main_zero;
    logic [23:0]        main_one;
    logic [23:0]        alt_zero;
    logic [23:0]        alt_one;
    logic               carry_seconds;
    logic [47:0]        seconds;
    logic [47:0]        seconds_up;
    logic [47:0]        seconds_down;
    logic               epoch;
    logic [23:0]        high_main;
    logic [23:0]        high_alt;
    logic               use_alt;
    logic [47:0]        seconds_next;
    logic [46:0]        half_next;
    logic               valid_scaled;
    logic               valid_offset;
    logic               valid_wrap;
    logic               valid_low;

    // Fold the copy delay into the static latency
    always_ff @(posedge clk) begin
        latency_base <= COPY_DELAY - $signed({3'b000, rx_latency});
    end

    // Scale the lane correction
    // One step is 0.64 ns, 41943 units, which is 41 * 1023. The lane-8 offset
    // cancels one deskew step, so both go through one multiply.
    assign lane_steps = $signed({1'b0, event_depth}) - $signed({6'd0, event_lane8});

    always_ff @(posedge clk) begin
        scaled_steps <= (13'(lane_steps) <<< 5) + (13'(lane_steps) <<< 3) + 13'(lane_steps);
    end

    // Form the offset
    // Halving 1023 * steps rounds half a unit up through the carry input.
    always_ff @(posedge clk) begin
        offset <= latency_base - (34'(scaled_steps) <<< 9) + 34'(scaled_steps >>> 1) + 34'(scaled_steps[0]);
    end

    // Prepare the wrapped offset
    always_ff @(posedge clk) begin
        offset_main     <= 48'(offset);
        offset_negative <= offset[33];
        if (offset[33]) begin
            offset_alt <= 48'(offset) + WRAP;
        end else begin
            offset_alt <= 48'(offset) - WRAP;
        end
    end

    // Add both halves of both sums
    // The 47-bit sums are cut at bit 24, and the high half is formed for both
    // carries, so each cycle holds one 24-bit carry chain. The time is
    // sampled once, here. A minus the complement of B is A + B + 1.
    assign time_half = {1'b0, tod[47:1]};

    always_ff @(posedge clk) begin
        low_main      <= {1'b0, time_half[23:0]} + {1'b0, offset_main[23:0]};
        low_alt       <= {1'b0, time_half[23:0]} + {1'b0, offset_alt[23:0]};
        main_zero     <= time_half[47:24] + offset_main[47:24];
        main_one      <= time_half[47:24] - ~offset_main[47:24];
        alt_zero      <= time_half[47:24] + offset_alt[47:24];
        alt_one       <= time_half[47:24] - ~offset_alt[47:24];
        carry_seconds <= offset_negative;
        seconds       <= tod[95:48];
        seconds_up    <= tod[95:48] + 48'd1;
        seconds_down  <= tod[95:48] - 48'd1;
        epoch         <= tod[0];
    end

    // Choose the sum in range
    assign high_main = low_main[24] ? main_one : main_zero;
    assign high_alt  = low_alt[24] ? alt_one : alt_zero;
    assign use_alt   = carry_seconds ? high_main[23] : !high_alt[23];

    always_comb begin
        if (!use_alt) begin
            seconds_next = seconds;
            half_next    = {high_main[22:0], low_main[23:0]};
        end else if (carry_seconds) begin
            seconds_next = seconds_down;
            half_next    = {high_alt[22:0], low_alt[23:0]};
        end else begin
            seconds_next = seconds_up;
            half_next    = {high_alt[22:0], low_alt[23:0]};
        end
    end

    always_ff @(posedge clk) begin
        stamp <= {seconds_next, half_next, epoch};
    end

    // Track the valid bits
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            valid_scaled <= 1'b0;
            valid_offset <= 1'b0;
            valid_wrap   <= 1'b0;
            valid_low    <= 1'b0;
            stamp_valid  <= 1'b0;
        end else begin
            valid_scaled <= event_valid;
            valid_offset <= valid_scaled;
            valid_wrap   <= valid_offset;
            valid_low    <= valid_wrap;
            stamp_valid  <= valid_low;
        end
    end

    assign busy = valid_scaled || valid_offset || valid_wrap || valid_low || stamp_valid;

endmodule
