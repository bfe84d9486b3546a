// Egress port unit

module tsu_egress #(
    parameter int PORT = 0
) (
    input  logic         clk_free,
    input  logic         clk_port,
    input  logic         clk_input,
    input  logic         rst_n,

    input  logic [127:0] eg_data,
    input  logic [15:0]  eg_ctrl,
    input  logic [95:0]  eg_ts,
    input  logic         eg_valid,
    output logic         eg_ready,

    input  logic [95:0]  tod,
    input  logic [31:0]  egress_latency,
    input  logic [47:0]  last_step,
    input  logic         last_was_set,
    input  logic         enabled,
    output logic         frame_open,
    output logic         pipe_empty,

    output logic         rec_due,
    output logic         rec_valid,
    output logic [2:0]   rec_slot,
    output logic [45:0]  rec_residence,
    output logic [63:0]  rec_cf,
    output logic [15:0]  rec_ck,
    output logic [1:0]   rec_ck_mode,

    input  logic         patch_valid,
    input  logic [2:0]   patch_slot,
    input  logic [63:0]  patch_cf,
    input  logic [15:0]  patch_ck,

    input  logic         verdict_valid,
    input  logic [1:0]   verdict_kind,
    input  logic [159:0] reply_data,
    input  logic [2:0]   reply_count,

    output logic         in_valid,
    output logic [127:0] in_data,
    output logic [15:0]  in_ctrl,

    output logic         out_write,
    output logic [127:0] out_data,
    output logic [15:0]  out_ctrl,

    input  logic         tx_fill_high,
    input  logic         tx_fill_low,
    input  logic         tx_up,

    output logic         count_late,
    output logic         count_range,
    output logic         count_drop
);

    localparam bit CONFIG_PORT = PORT == 0;

    localparam logic [7:0] IDLE      = 8'h07;
    localparam logic [7:0] START     = 8'hFB;
    localparam logic [7:0] TERMINATE = 8'hFD;

    localparam logic [127:0] IDLE_BEAT = {16{IDLE}};

    // 0.64 ns in units of 2^-16 ns
    localparam logic [31:0] LANE8_DELAY = 32'd41943;

    // One second in units of 2^-16 ns
    localparam logic signed [49:0] SECOND = 50'sd65_536_000_000_000;

    localparam logic [1:0] KIND_CONSUME = 2'd1;
    localparam logic [1:0] KIND_REPLY   = 2'd2;
    localparam logic [1:0] KIND_DROP    = 2'd3;

    localparam logic [1:0] MODE_UPDATE = 2'd1;

    // Ready pattern: seven low cycles in 32, never two in a row
    function automatic logic pacer_low(logic [4:0] phase);
        case (phase)
            5'd0, 5'd5, 5'd9, 5'd14, 5'd18, 5'd23, 5'd27: return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    // Places for an extra low cycle, each between two ready cycles
    function automatic logic pacer_middle(logic [4:0] phase);
        case (phase)
            5'd2, 5'd7, 5'd11, 5'd16, 5'd20, 5'd25, 5'd29: return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    // Frame offset of a lane in beats 1 to 4 of a reply (option bit 2: Start in lane 8)
    function automatic int reply_offset(int lane, int option);
        return 16 * (option % 4 + 1) + lane - (option >= 4 ? 16 : 8);
    endfunction

    // Terminate characters of a beat, one flag per lane
    function automatic logic [15:0] terminate_lanes(logic [127:0] data, logic [15:0] ctrl);
        logic [15:0] lanes;
        for (int lane = 0; lane < 16; lane++) begin
            lanes[lane] = ctrl[lane] && data[8*lane +: 8] == TERMINATE;
        end
        return lanes;
    endfunction

    // Beat decode at the pins
    // Only frame tracking decodes the beat at the pins, because ready must
    // fall in the cycle after the Terminate that ends a frame after a
    // disable. The input register decodes its own copy of the beat a cycle
    // later, which keeps the pins' 500 ps budget for the tracking alone.

    logic        start_low;
    logic        start_high;
    logic        start_any;
    logic        beat_terminate;

    assign start_low      = eg_valid && eg_ctrl[0] && eg_data[7:0] == START;
    assign start_high     = eg_valid && eg_ctrl[8] && eg_data[71:64] == START;
    assign start_any      = start_low || start_high;
    assign beat_terminate = eg_valid && |terminate_lanes(eg_data, eg_ctrl);

    // Frame tracking, enable and ready

    logic       accepted;
    logic       open_after;
    logic       run;
    logic       run_next;
    logic       discard;
    logic       ready_next;

    logic [4:0] pacer_phase;
    logic [4:0] pacer_holdoff;
    logic       pacer_add;
    logic       pacer_skip;
    logic       pacer_slot;

    logic       fill_high;
    logic       fill_low;
    logic       transmit_up;

    assign accepted   = eg_valid && eg_ready;
    assign open_after = accepted ? (start_any || (frame_open && !beat_terminate)) : frame_open;

    // Keep the input running until the open frame ends after a disable
    assign run_next = enabled || (run && open_after);

    // Space adjustments 32 cycles apart, so any 32 consecutive cycles hold at most one
    assign pacer_add  = fill_low && pacer_holdoff == 5'd0 && pacer_low(pacer_phase);
    assign pacer_skip = fill_high && !fill_low && pacer_holdoff == 5'd0 && pacer_middle(pacer_phase);
    assign pacer_slot = pacer_low(pacer_phase) ? pacer_add : !pacer_skip;

    // Port 0 stays paced while disabled so that configuration frames still reach tsu_cfg
    generate
        if (CONFIG_PORT) begin : g_config_ready
            assign ready_next = pacer_slot && (transmit_up || !run_next);
        end else begin : g_port_ready
            assign ready_next = pacer_slot && transmit_up && run_next;
        end
    endgenerate

    always_ff @(posedge clk_free) begin
        if (!rst_n) begin
            fill_high   <= 1'b0;
            fill_low    <= 1'b0;
            transmit_up <= 1'b0;
        end else begin
            fill_high   <= tx_fill_high;
            fill_low    <= tx_fill_low;
            transmit_up <= tx_up;
        end
    end

    always_ff @(posedge clk_free) begin
        if (!rst_n) begin
            pacer_phase   <= 5'd0;
            pacer_holdoff <= 5'd0;
        end else begin
            pacer_phase <= pacer_phase + 5'd1;
            if (pacer_add || pacer_skip) begin
                pacer_holdoff <= 5'd31;
            end else if (pacer_holdoff != 5'd0) begin
                pacer_holdoff <= pacer_holdoff - 5'd1;
            end
        end
    end

    always_ff @(posedge clk_free) begin
        if (!rst_n) begin
            eg_ready   <= 1'b0;
            frame_open <= 1'b0;
            run        <= 1'b0;
            discard    <= 1'b1;
        end else begin
            eg_ready   <= ready_next;
            frame_open <= open_after;
            run        <= run_next;
            discard    <= !run_next || (discard && !(accepted && run && start_any));
        end
    end

    // Count a fragment discarded after an enable (port 0 is counted by tsu_cfg)
    always_ff @(posedge clk_free) begin
        if (!rst_n) begin
            count_drop <= 1'b0;
        end else begin
            count_drop <= !CONFIG_PORT && accepted && run && discard && beat_terminate && !start_low;
        end
    end

    // Require valid in every ready cycle of an open frame
    always_ff @(posedge clk_free) begin
        if (rst_n) begin
            assert (!(eg_ready && !eg_valid && frame_open));
        end
    end

    // Input register (cycle b+1)

    logic [127:0] input_data;
    logic [15:0]  input_ctrl;
    logic [95:0]  input_ts;
    logic         input_slot;
    logic         input_taken;
    logic         input_discard_low;
    logic         input_discard_high;

    always_ff @(posedge clk_input) begin
        input_data         <= eg_valid ? eg_data : IDLE_BEAT;
        input_ctrl         <= eg_valid ? eg_ctrl : 16'hFFFF;
        input_ts           <= eg_ts;
        input_discard_low  <= discard && !start_low;
        input_discard_high <= discard && !start_any;
    end

    always_ff @(posedge clk_input) begin
        if (!rst_n) begin
            input_slot  <= 1'b0;
            input_taken <= 1'b0;
        end else begin
            input_slot  <= eg_ready && run;
            input_taken <= accepted;
        end
    end

    // Decode the registered beat
    // An invalid beat is registered as idle characters, so it decodes as
    // neither Start nor Terminate.
    logic [15:0] input_lane_terminate;
    logic        input_start_low;
    logic        input_start_high;
    logic        input_terminate;
    logic [3:0]  input_terminate_lane;

    assign input_lane_terminate = terminate_lanes(input_data, input_ctrl);
    assign input_start_low      = input_ctrl[0] && input_data[7:0] == START;
    assign input_start_high     = input_ctrl[8] && input_data[71:64] == START;
    assign input_terminate      = |input_lane_terminate;

    // Find the first Terminate
    always_comb begin
        input_terminate_lane = 4'd0;
        for (int lane = 15; lane >= 0; lane--) begin
            if (input_lane_terminate[lane]) begin
                input_terminate_lane = 4'(lane);
            end
        end
    end

    assign in_valid = input_taken;
    assign in_data  = input_data;
    assign in_ctrl  = input_ctrl;

    // Idle the lanes ahead of the first Start after an enable
    logic [127:0] beat_data;
    logic [15:0]  beat_ctrl;
    logic         beat_start;
    logic         beat_end;

    assign beat_data[63:0]   = input_discard_low ? IDLE_BEAT[63:0] : input_data[63:0];
    assign beat_data[127:64] = input_discard_high ? IDLE_BEAT[127:64] : input_data[127:64];
    assign beat_ctrl[7:0]    = input_discard_low ? 8'hFF : input_ctrl[7:0];
    assign beat_ctrl[15:8]   = input_discard_high ? 8'hFF : input_ctrl[15:8];
    assign beat_start        = input_slot && (input_start_low || input_start_high);
    assign beat_end          = input_terminate && !input_discard_low;

    // Delay buffer and side line (cycles b+1 to b+19)

    localparam int SIDE_WIDTH = 23;

    logic [SIDE_WIDTH-1:0] beat_side;
    logic [SIDE_WIDTH-1:0] side_line [2:19];
    logic [19:2]           slot_line;
    logic [6:0]            write_address;
    logic [6:0]            read_address;
    logic [127:0]          read_data;

    assign beat_side = {beat_ctrl, input_terminate_lane, beat_end, input_start_high, input_start_low};

    always_ff @(posedge clk_port) begin
        side_line[2] <= beat_side;
        for (int stage = 3; stage <= 19; stage++) begin
            side_line[stage] <= side_line[stage-1];
        end
    end

    always_ff @(posedge clk_port) begin
        if (!rst_n) begin
            slot_line     <= '0;
            write_address <= 7'd0;
            read_address  <= 7'd0;
        end else begin
            slot_line <= {slot_line[18:2], input_slot};
            if (input_slot) begin
                write_address <= write_address + 7'd1;
            end
            if (slot_line[18]) begin
                read_address <= read_address + 7'd1;
            end
        end
    end

    tsu_delay_ram u_ram (
        .clk    (clk_port),
        .wr_en  (input_slot),
        .wr_addr(write_address),
        .wr_data(beat_data),
        .rd_en  (slot_line[18]),
        .rd_addr(read_address),
        .rd_data(read_data)
    );

    // Header extractor

    logic        hdr_valid;
    logic        hdr_event;
    logic [7:0]  hdr_cf_offset;
    logic [7:0]  hdr_ck_offset;
    logic [1:0]  hdr_ck_mode;
    logic [63:0] hdr_cf;
    logic [15:0] hdr_ck;

    tsu_extract u_extract (
        .clk          (clk_port),
        .rst_n        (rst_n),
        .in_valid     (input_slot),
        .in_data      (beat_data),
        .in_ctrl      (beat_ctrl),
        .hdr_valid    (hdr_valid),
        .hdr_event    (hdr_event),
        .hdr_cf_offset(hdr_cf_offset),
        .hdr_ck_offset(hdr_ck_offset),
        .hdr_ck_mode  (hdr_ck_mode),
        .hdr_cf       (hdr_cf),
        .hdr_ck       (hdr_ck)
    );

    // Residence (cycles 2 to 5)

    // The sum is kept unwrapped past 10^9 ns and the seconds difference absorbs the carry,
    // so the departure time needs no select of its own.

    logic [31:0]        latency_lane0;
    logic [31:0]        latency_lane8;
    logic               stamp_valid;
    logic               stamp_lane8;
    logic [95:0]        stamp_ts;

    logic               epoch_differs;
    logic [47:0]        departure_sum;
    logic [31:0]        departure_offset;
    logic [24:0]        seconds_low_diff;
    logic [23:0]        seconds_high_diff;
    logic [23:0]        seconds_high_borrow;
    logic signed [49:0] stamp_plain;
    logic signed [49:0] stamp_stepped;
    logic               step_removed;

    logic               sum_valid;
    logic [47:0]        sum_departure;
    logic [24:0]        sum_seconds_low;
    logic [23:0]        sum_seconds_high;
    logic [23:0]        sum_seconds_high_borrow;
    logic [47:0]        sum_seconds;
    logic signed [49:0] sum_stamp;
    logic               sum_set_crossed;

    logic               diff_valid;
    logic signed [49:0] diff_value;
    logic [4:0]         diff_seconds;
    logic               diff_set_crossed;
    logic signed [49:0] diff_offset;

    logic signed [49:0] second_offset;

    logic               residence_valid;
    logic signed [49:0] residence_value;
    logic               residence_seconds;
    logic               residence_ok;

    // Copy the latency into the column, so that the departure sum starts from local flops
    always_ff @(posedge clk_port) begin
        latency_lane0 <= egress_latency;
        latency_lane8 <= egress_latency + LANE8_DELAY;
    end

    // Take the stamp with the Start beat
    always_ff @(posedge clk_port) begin
        if (!rst_n) begin
            stamp_valid <= 1'b0;
        end else begin
            stamp_valid <= beat_start;
        end
    end

    always_ff @(posedge clk_port) begin
        stamp_lane8 <= input_start_high;
        stamp_ts    <= input_ts;
    end

    // Form the departure sum from T(0) and the step-corrected stamp
    // Bit 0 of T(0) and of the stamp is the epoch and counts as 0, while the
    // latency keeps its full precision.
    assign epoch_differs    = tod[0] != stamp_ts[0];
    assign step_removed     = epoch_differs && !last_was_set;
    assign departure_offset = stamp_lane8 ? latency_lane8 : latency_lane0;
    assign departure_sum    = {tod[47:1], 1'b0} + {16'd0, departure_offset};

    // Form the stamp with and without the last step, and select by the epoch after the add
    assign stamp_plain   = $signed({2'b00, stamp_ts[47:1], 1'b0});
    assign stamp_stepped = stamp_plain + $signed({{2{last_step[47]}}, last_step});

    // Subtract the seconds in two halves, the upper half for both borrows
    assign seconds_low_diff    = {1'b0, tod[71:48]} - {1'b0, stamp_ts[71:48]};
    assign seconds_high_diff   = tod[95:72] - stamp_ts[95:72];
    assign seconds_high_borrow = tod[95:72] + ~stamp_ts[95:72];

    always_ff @(posedge clk_port) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= stamp_valid;
        end
    end

    always_ff @(posedge clk_port) begin
        sum_departure           <= departure_sum;
        sum_seconds_low         <= seconds_low_diff;
        sum_seconds_high        <= seconds_high_diff;
        sum_seconds_high_borrow <= seconds_high_borrow;
        sum_stamp               <= step_removed ? stamp_stepped : stamp_plain;
        sum_set_crossed         <= epoch_differs && last_was_set;
    end

    // Subtract the stamp and classify the seconds difference (-2 to 2)
    assign sum_seconds = {sum_seconds_low[24] ? sum_seconds_high_borrow : sum_seconds_high, sum_seconds_low[23:0]};

    always_ff @(posedge clk_port) begin
        if (!rst_n) begin
            diff_valid <= 1'b0;
        end else begin
            diff_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk_port) begin
        diff_value       <= $signed({2'b00, sum_departure}) - sum_stamp;
        diff_seconds[0]  <= sum_seconds == 48'hFFFF_FFFF_FFFE;
        diff_seconds[1]  <= sum_seconds == 48'hFFFF_FFFF_FFFF;
        diff_seconds[2]  <= sum_seconds == 48'd0;
        diff_seconds[3]  <= sum_seconds == 48'd1;
        diff_seconds[4]  <= sum_seconds == 48'd2;
        diff_set_crossed <= sum_set_crossed;
        diff_offset      <= second_offset;
    end

    // Select the whole seconds to add
    always_comb begin
        second_offset = 50'sd0;
        if (sum_seconds == 48'hFFFF_FFFF_FFFE) second_offset = -(SECOND + SECOND);
        if (sum_seconds == 48'hFFFF_FFFF_FFFF) second_offset = -SECOND;
        if (sum_seconds == 48'd1) second_offset = SECOND;
        if (sum_seconds == 48'd2) second_offset = SECOND + SECOND;
    end

    always_ff @(posedge clk_port) begin
        if (!rst_n) begin
            residence_valid <= 1'b0;
        end else begin
            residence_valid <= diff_valid;
        end
    end

    always_ff @(posedge clk_port) begin
        residence_value   <= diff_value + diff_offset;
        residence_seconds <= |diff_seconds && !diff_set_crossed;
    end

    // Check the range
    assign residence_ok = residence_seconds && residence_value >= 50'sd0 && residence_value < SECOND;

    // Record (join of header and residence)

    logic        held_valid;
    logic        held_event;
    logic [7:0]  held_cf_offset;
    logic [7:0]  held_ck_offset;
    logic [1:0]  held_ck_mode;
    logic [63:0] held_cf;
    logic [15:0] held_ck;

    logic [45:0] queued_value [2];
    logic        queued_ok [2];
    logic        queue_write;
    logic        queue_read;
    logic [1:0]  queue_count;

    logic        join_fire;
    logic        join_event;
    logic [7:0]  join_cf_offset;
    logic [7:0]  join_ck_offset;
    logic [1:0]  join_ck_mode;
    logic [63:0] join_cf;
    logic [15:0] join_ck;
    logic        join_ok;
    logic [2:0]  join_slot;

    assign join_fire      = (hdr_valid || held_valid) && queue_count != 2'd0;
    assign join_event     = held_valid ? held_event : hdr_event;
    assign join_cf_offset = held_valid ? held_cf_offset : hdr_cf_offset;
    assign join_ck_offset = held_valid ? held_ck_offset : hdr_ck_offset;
    assign join_ck_mode   = held_valid ? held_ck_mode : hdr_ck_mode;
    assign join_cf        = held_valid ? held_cf : hdr_cf;
    assign join_ck        = held_valid ? held_ck : hdr_ck;
    assign join_ok        = queued_ok[queue_read];

    assign rec_due = join_fire && join_event && join_ok;

    // Hold a header that arrives before its residence
    always_ff @(posedge clk_port) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (held_valid) begin
            held_valid <= !join_fire || hdr_valid;
        end else begin
            held_valid <= hdr_valid && !join_fire;
        end
    end

    always_ff @(posedge clk_port) begin
        if (hdr_valid && (held_valid || !join_fire)) begin
            held_event     <= hdr_event;
            held_cf_offset <= hdr_cf_offset;
            held_ck_offset <= hdr_ck_offset;
            held_ck_mode   <= hdr_ck_mode;
            held_cf        <= hdr_cf;
            held_ck        <= hdr_ck;
        end
    end

    // Queue residences in frame order
    always_ff @(posedge clk_port) begin
        if (!rst_n) begin
            queue_write <= 1'b0;
            queue_read  <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (residence_valid) begin
                queue_write <= !queue_write;
            end
            if (join_fire) begin
                queue_read <= !queue_read;
            end
            queue_count <= queue_count + {1'b0, residence_valid} - {1'b0, join_fire};
        end
    end

    always_ff @(posedge clk_port) begin
        if (residence_valid) begin
            queued_value[queue_write] <= residence_value[45:0];
            queued_ok[queue_write]    <= residence_ok;
        end
    end

    always_ff @(posedge clk_port) begin
        if (rst_n) begin
            assert (!(hdr_valid && held_valid && !join_fire));
            assert (!(residence_valid && queue_count == 2'd2 && !join_fire));
        end
    end

    // Send the record
    always_ff @(posedge clk_port) begin
        if (!rst_n) begin
            rec_valid   <= 1'b0;
            count_range <= 1'b0;
            join_slot   <= 3'd0;
        end else begin
            rec_valid   <= rec_due;
            count_range <= join_fire && join_event && !join_ok;
            if (join_fire) begin
                join_slot <= join_slot + 3'd1;
            end
        end
    end

    always_ff @(posedge clk_port) begin
        if (rec_due) begin
            rec_slot      <= join_slot;
            rec_residence <= queued_value[queue_read];
            rec_cf        <= join_cf;
            rec_ck        <= join_ck;
            rec_ck_mode   <= join_ck_mode;
        end
    end

    // Descriptors

    // Patches and replies share four entries chosen by the low slot bits. A frame reads its
    // entry until its last changed byte passes the merge, and the frame four slots later
    // starts at least 20 cycles after it and cannot fill the entry before that.

    logic [2:0]   alloc_slot;
    logic [7:0]   desc_expected;
    logic [7:0]   desc_patched;
    logic [7:0]   desc_ck_update;
    logic [7:0]   desc_cf_offset [8];
    logic [7:0]   desc_ck_offset [8];
    logic [1:0]   desc_kind [8];
    logic [159:0] store_data [4];
    logic [2:0]   store_count [4];

    logic         patch_held;
    logic [2:0]   patch_held_slot;
    logic [63:0]  patch_held_cf;
    logic [15:0]  patch_held_ck;

    logic [3:0]   entered;
    logic [1:0]   entered_write;
    logic [1:0]   entered_read;
    logic         verdict_taken;
    logic [2:0]   verdict_slot;

    // Register the patch input
    always_ff @(posedge clk_port) begin
        if (!rst_n) begin
            patch_held <= 1'b0;
        end else begin
            patch_held <= patch_valid;
        end
    end

    always_ff @(posedge clk_port) begin
        patch_held_slot <= patch_slot;
        patch_held_cf   <= patch_cf;
        patch_held_ck   <= patch_ck;
    end

    // Match verdicts to the frames that entered the pipeline
    always_ff @(posedge clk_input) begin
        if (!rst_n) begin
            entered_write <= 2'd0;
            entered_read  <= 2'd0;
        end else begin
            if (input_taken && (input_start_low || input_start_high)) begin
                entered_write <= entered_write + 2'd1;
            end
            if (verdict_valid) begin
                entered_read <= entered_read + 2'd1;
            end
        end
    end

    always_ff @(posedge clk_input) begin
        if (input_taken && (input_start_low || input_start_high)) begin
            entered[entered_write] <= input_slot;
        end
    end

    assign verdict_taken = CONFIG_PORT && verdict_valid && entered[entered_read];

    always_ff @(posedge clk_port) begin
        if (!rst_n) begin
            alloc_slot   <= 3'd0;
            verdict_slot <= 3'd0;
        end else begin
            if (beat_start) begin
                alloc_slot <= alloc_slot + 3'd1;
            end
            if (verdict_taken) begin
                verdict_slot <= verdict_slot + 3'd1;
            end
        end
    end

    always_ff @(posedge clk_port) begin
        for (int slot = 0; slot < 8; slot++) begin
            if (!rst_n) begin
                desc_expected[slot] <= 1'b0;
                desc_patched[slot]  <= 1'b0;
                desc_kind[slot]     <= 2'd0;
            end else begin
                if (beat_start && alloc_slot == 3'(slot)) begin
                    desc_expected[slot] <= 1'b0;
                    desc_patched[slot]  <= 1'b0;
                    desc_kind[slot]     <= 2'd0;
                end
                if (join_fire && join_slot == 3'(slot)) begin
                    desc_expected[slot] <= rec_due;
                end
                if (patch_held && patch_held_slot == 3'(slot)) begin
                    desc_patched[slot] <= 1'b1;
                end
                if (verdict_taken && verdict_slot == 3'(slot)) begin
                    desc_kind[slot] <= verdict_kind;
                end
            end
        end
    end

    always_ff @(posedge clk_port) begin
        for (int slot = 0; slot < 8; slot++) begin
            if (join_fire && join_slot == 3'(slot)) begin
                desc_ck_update[slot] <= join_ck_mode == MODE_UPDATE;
                desc_cf_offset[slot] <= join_cf_offset;
                desc_ck_offset[slot] <= join_ck_offset;
            end
        end
    end

    always_ff @(posedge clk_port) begin
        for (int entry = 0; entry < 4; entry++) begin
            if (patch_held && patch_held_slot[1:0] == 2'(entry)) begin
                store_data[entry][79:0] <= {patch_held_cf, patch_held_ck};
            end
            if (verdict_taken && verdict_kind == KIND_REPLY && verdict_slot[1:0] == 2'(entry)) begin
                store_data[entry]  <= reply_data;
                store_count[entry] <= reply_count;
            end
        end
    end

    always_ff @(posedge clk_input) begin
        if (rst_n) begin
            assert (!(CONFIG_PORT && input_taken && (input_start_low || input_start_high)
                      && entered_write + 2'd1 == entered_read));
        end
    end

    // Merge selection (cycle b+19)

    logic        merge_open;
    logic [2:0]  merge_slot;
    logic [3:0]  merge_beat;
    logic        merge_lane8;
    logic        merge_decided;
    logic        merge_apply;

    logic        side_slot;
    logic [15:0] side_ctrl;
    logic [3:0]  side_terminate_lane;
    logic        side_terminate;
    logic        side_start_high;
    logic        side_start_low;

    assign side_slot = slot_line[19];
    assign {side_ctrl, side_terminate_lane, side_terminate, side_start_high, side_start_low} = side_line[19];

    logic [2:0]   next_slot;
    logic         frame_here;
    logic         next_here;
    logic [1:0]   frame_kind;
    logic [1:0]   next_kind;
    logic         frame_expected;
    logic         frame_patched;
    logic         patch_arriving;
    logic         frame_ck_update;
    logic [3:0]   cf_beat;
    logic [3:0]   cf_lane;
    logic [3:0]   ck_beat;
    logic [3:0]   ck_lane;
    logic [3:0]   first_beat;
    logic         decide_now;
    logic         patch_on;
    logic         reply_on;
    logic [2:0]   reply_option;
    logic [159:0] frame_store;
    logic [2:0]   frame_count;

    assign next_slot       = merge_slot + 3'd1;
    assign frame_here      = merge_open;
    assign next_here       = side_start_low || side_start_high;
    assign frame_kind      = desc_kind[merge_slot];
    assign next_kind       = desc_kind[next_slot];
    assign frame_expected  = desc_expected[merge_slot];
    assign patch_arriving  = patch_held && patch_held_slot == merge_slot;
    assign frame_patched   = desc_patched[merge_slot] || patch_arriving;
    assign frame_ck_update = desc_ck_update[merge_slot];
    assign cf_beat         = desc_cf_offset[merge_slot][7:4];
    assign cf_lane         = desc_cf_offset[merge_slot][3:0];
    assign ck_beat         = desc_ck_offset[merge_slot][7:4];
    assign ck_lane         = desc_ck_offset[merge_slot][3:0];
    assign first_beat      = frame_ck_update ? ck_beat : cf_beat;
    assign frame_store     = patch_arriving ? {80'd0, patch_held_cf, patch_held_ck} : store_data[merge_slot[1:0]];
    assign frame_count     = store_count[merge_slot[1:0]];

    // Decide once per frame, at the beat with its first changed byte
    // A patch still in its input register is used at once, which gains a cycle of margin.
    assign decide_now = side_slot && frame_here && frame_expected && !merge_decided && merge_beat == first_beat;
    assign patch_on   = frame_here && frame_expected && (merge_decided ? merge_apply : frame_patched);
    assign reply_on   = frame_here && frame_kind == KIND_REPLY && merge_beat >= 4'd1 && merge_beat <= 4'd4;
    assign reply_option = {merge_lane8, 2'(merge_beat - 4'd1)};

    // Rotate the correctionField to its lanes
    logic [127:0] cf_field;
    logic [255:0] cf_doubled;
    logic [7:0]   cf_shift;
    logic [127:0] cf_rotated;

    always_comb begin
        cf_field = '0;
        for (int index = 0; index < 8; index++) begin
            cf_field[8*index +: 8] = frame_store[79 - 8*index -: 8];
        end
    end

    assign cf_doubled = {cf_field, cf_field};
    assign cf_shift   = 8'd128 - {1'b0, cf_lane, 3'b000};
    assign cf_rotated = cf_doubled[cf_shift +: 128];

    logic [15:0]  lane_replace;
    logic [127:0] lane_byte;
    logic [15:0]  frame_lanes;
    logic [15:0]  next_lanes;
    logic [15:0]  lane_idle;
    logic [15:0]  terminate_mask;

    assign terminate_mask = ~(16'hFFFE << side_terminate_lane);

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
        localparam bit UPPER = lane >= 8;

        logic       cf_wrap;
        logic       ck_wrap;
        logic [3:0] cf_index;
        logic [3:0] ck_index;
        logic       cf_hit;
        logic       ck_hit;
        logic [7:0] reply_option_byte [8];
        logic [7:0] reply_option_hit;

        // Find the field byte of this lane, which lies in the next beat when the lane wraps
        assign {cf_wrap, cf_index} = {1'b0, 4'(lane)} - {1'b0, cf_lane};
        assign {ck_wrap, ck_index} = {1'b0, 4'(lane)} - {1'b0, ck_lane};
        assign cf_hit = patch_on && cf_index < 4'd8 && merge_beat == (cf_wrap ? cf_beat + 4'd1 : cf_beat);
        assign ck_hit = patch_on && frame_ck_update && ck_index < 4'd2
                        && merge_beat == (ck_wrap ? ck_beat + 4'd1 : ck_beat);

        for (genvar option = 0; option < 8; option++) begin : g_option
            localparam int OFFSET    = reply_offset(lane, option);
            localparam int FIELD     = OFFSET - 18;
            localparam bit IS_STATUS = OFFSET == 16;
            localparam bit IS_DATA   = FIELD >= 0 && FIELD < 40 && FIELD % 8 >= 4;
            localparam int ENTRY     = IS_DATA ? FIELD / 8 : 0;
            localparam int INDEX     = IS_DATA ? 32 * ENTRY + 24 - 8 * (FIELD % 8 - 4) : 0;

            assign reply_option_byte[option] = IS_STATUS ? 8'h80 : IS_DATA ? frame_store[INDEX +: 8] : 8'h00;
            assign reply_option_hit[option]  = IS_STATUS || (IS_DATA && frame_count > 3'(ENTRY));
        end

        assign lane_replace[lane]    = cf_hit || ck_hit || (reply_on && reply_option_hit[reply_option]);
        assign lane_byte[8*lane +: 8] = cf_hit ? cf_rotated[8*lane +: 8]
                                      : ck_hit ? (ck_index[0] ? frame_store[7:0] : frame_store[15:8])
                                      : CONFIG_PORT || reply_on ? reply_option_byte[reply_option] : 8'h00;

        assign frame_lanes[lane] = frame_here && (!side_terminate || terminate_mask[lane]);
        assign next_lanes[lane]  = side_start_low || (side_start_high && UPPER);
    end

    // Idle the lanes of consumed and dropped frames
    logic frame_idles;
    logic next_idles;
    logic drop_beat;
    logic keep_beat;
    logic merge_write_next;

    assign frame_idles = frame_kind == KIND_CONSUME || frame_kind == KIND_DROP;
    assign next_idles  = next_kind == KIND_CONSUME || next_kind == KIND_DROP;
    assign lane_idle   = (frame_idles ? frame_lanes : 16'd0) | (next_idles ? next_lanes : 16'd0);

    // Write no beat that holds only lanes of dropped frames
    assign drop_beat = (frame_here && frame_kind == KIND_DROP) || (next_here && next_kind == KIND_DROP);
    assign keep_beat = (frame_here && frame_kind != KIND_DROP) || (next_here && next_kind != KIND_DROP);
    assign merge_write_next = side_slot && !(drop_beat && !keep_beat);

    always_ff @(posedge clk_port) begin
        if (!rst_n) begin
            merge_open    <= 1'b0;
            merge_slot    <= 3'd7;
            merge_beat    <= 4'd0;
            merge_lane8   <= 1'b0;
            merge_decided <= 1'b0;
            merge_apply   <= 1'b0;
            count_late    <= 1'b0;
        end else begin
            count_late <= decide_now && !frame_patched;
            if (decide_now) begin
                merge_decided <= 1'b1;
                merge_apply   <= frame_patched;
            end
            if (side_slot) begin
                if (next_here) begin
                    merge_open    <= 1'b1;
                    merge_slot    <= next_slot;
                    merge_beat    <= 4'd1;
                    merge_lane8   <= !side_start_low;
                    merge_decided <= 1'b0;
                    merge_apply   <= 1'b0;
                end else begin
                    if (side_terminate) begin
                        merge_open <= 1'b0;
                    end
                    if (merge_beat != 4'd15) begin
                        merge_beat <= merge_beat + 4'd1;
                    end
                end
            end
        end
    end

    // Merge register (cycle b+20)

    logic         merge_write;
    logic [127:0] merge_data;
    logic [15:0]  merge_ctrl;
    logic [127:0] merge_diff;

    always_ff @(posedge clk_port) begin
        if (!rst_n) begin
            merge_write <= 1'b0;
        end else begin
            merge_write <= merge_write_next;
        end
    end

    always_ff @(posedge clk_port) begin
        for (int lane = 0; lane < 16; lane++) begin
            if (lane_idle[lane]) begin
                merge_data[8*lane +: 8] <= IDLE;
                merge_ctrl[lane]        <= 1'b1;
                merge_diff[8*lane +: 8] <= 8'h00;
            end else if (lane_replace[lane]) begin
                merge_data[8*lane +: 8] <= lane_byte[8*lane +: 8];
                merge_ctrl[lane]        <= 1'b0;
                merge_diff[8*lane +: 8] <= lane_byte[8*lane +: 8] ^ read_data[8*lane +: 8];
            end else begin
                merge_data[8*lane +: 8] <= read_data[8*lane +: 8];
                merge_ctrl[lane]        <= side_ctrl[lane];
                merge_diff[8*lane +: 8] <= 8'h00;
            end
        end
    end

    // FCS update and output (cycles b+20 to b+23)

    tsu_fcs u_fcs (
        .clk      (clk_port),
        .rst_n    (rst_n),
        .in_valid (merge_write),
        .in_data  (merge_data),
        .in_ctrl  (merge_ctrl),
        .in_diff  (merge_diff),
        .out_valid(out_write),
        .out_data (out_data),
        .out_ctrl (out_ctrl)
    );

    // Track beats inside the FCS update for pipe_empty
    logic [2:0] fcs_line;

    always_ff @(posedge clk_port) begin
        if (!rst_n) begin
            fcs_line <= 3'd0;
        end else begin
            fcs_line <= {fcs_line[1:0], merge_write};
        end
    end

    assign pipe_empty = !(input_slot || |slot_line || merge_write || |fcs_line);

endmodule
