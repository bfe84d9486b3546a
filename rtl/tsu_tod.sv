// Time-of-day counter

module tsu_tod (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tod_sync,
    input  logic        wr_valid,
    input  logic [3:0]  wr_addr,
    input  logic [31:0] wr_data,
    output logic        reject,
    output logic [2:0]  armed,
    output logic        running,
    output logic [95:0] tod,
    output logic [47:0] last_step,
    output logic        last_was_set
);

    localparam logic [3:0] ADDR_INCR_SUB   = 4'd0;
    localparam logic [3:0] ADDR_INCR_LO    = 4'd1;
    localparam logic [3:0] ADDR_INCR_HI    = 4'd2;
    localparam logic [3:0] ADDR_STEP_LO    = 4'd3;
    localparam logic [3:0] ADDR_STEP_HI    = 4'd4;
    localparam logic [3:0] ADDR_SET_FRAC   = 4'd5;
    localparam logic [3:0] ADDR_SET_NS     = 4'd6;
    localparam logic [3:0] ADDR_SET_SEC_LO = 4'd7;
    localparam logic [3:0] ADDR_SET_SEC_HI = 4'd8;
    localparam logic [3:0] ADDR_TIME_CTRL  = 4'd9;

    localparam int ARM_INCR = 0;
    localparam int ARM_STEP = 1;
    localparam int ARM_SET  = 2;

    // One second in units of 2^-16 ns
    // Sums are 49 bits wide with one wrap per cycle, which holds for any increment below
    // one second and a set value below 10^9 ns.
    localparam logic [48:0] SECOND       = 49'd65_536_000_000_000;
    localparam logic [48:0] TWO_SECONDS  = 49'd131_072_000_000_000;
    localparam logic [47:0] STEP_CEILING = 48'd65_536_000_000_000;
    localparam logic [47:0] STEP_FLOOR   = ~STEP_CEILING + 48'd1;

    localparam logic [47:0] INCR_RESET = 48'h0000_0001_0000;

    // Counter state
    logic [47:0] seconds;
    logic [47:0] nanoseconds;
    logic        epoch;
    logic [31:0] sub_accumulator;
    logic        sub_carry;

    // Active increment, and the increment in force with one second folded in
    logic [47:0] incr;
    logic [31:0] incr_sub;
    logic [48:0] force_incr;
    logic [48:0] force_less_second;
    logic [48:0] force_less_two;
    logic [48:0] force_plus_second;

    // Shadow registers
    logic [47:0] incr_shadow;
    logic [31:0] incr_sub_shadow;
    logic [47:0] step_shadow;
    logic [95:0] set_shadow;

    // Apply control
    logic       sync_q;
    logic [2:0] applied;
    logic       apply_incr;
    logic       apply_step;
    logic       apply_set;

    // Register the sync pin
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sync_q <= 1'b0;
        end else begin
            sync_q <= tod_sync;
        end
    end

    // Apply everything armed when the registered pulse arrives
    assign applied    = sync_q ? armed : 3'b000;
    assign apply_incr = applied[ARM_INCR];
    assign apply_step = applied[ARM_STEP] & ~applied[ARM_SET];
    assign apply_set  = applied[ARM_SET];

    // Decode the write
    logic time_write;
    logic ctrl_write;
    logic step_too_large;
    logic refuse;
    logic shadow_accept;
    logic ctrl_accept;

    assign time_write = wr_valid && (wr_addr <= ADDR_TIME_CTRL);
    assign ctrl_write = wr_valid && (wr_addr == ADDR_TIME_CTRL);

    // Refuse arming a step of one second or more
    assign step_too_large = step_shadow[47] ? (step_shadow <= STEP_FLOOR) : (step_shadow >= STEP_CEILING);

    assign refuse        = time_write && ((|armed) || (ctrl_write && wr_data[ARM_STEP] && step_too_large));
    assign shadow_accept = time_write && !ctrl_write && !refuse;
    assign ctrl_accept   = ctrl_write && !refuse;

    // Arm and refuse
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed  <= 3'b000;
            reject <= 1'b0;
        end else begin
            armed  <= (armed & ~applied) | (ctrl_accept ? wr_data[2:0] : 3'b000);
            reject <= refuse;
        end
    end

    // Write the shadows
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            incr_sub_shadow <= 32'd0;
            incr_shadow     <= INCR_RESET;
            step_shadow     <= 48'd0;
            set_shadow      <= 96'd0;
        end else if (shadow_accept) begin
            case (wr_addr)
                ADDR_INCR_SUB:   incr_sub_shadow     <= wr_data;
                ADDR_INCR_LO:    incr_shadow[31:0]   <= wr_data;
                ADDR_INCR_HI:    incr_shadow[47:32]  <= wr_data[15:0];
                ADDR_STEP_LO:    step_shadow[31:0]   <= wr_data;
                ADDR_STEP_HI:    step_shadow[47:32]  <= wr_data[15:0];
                ADDR_SET_FRAC:   set_shadow[15:0]    <= wr_data[15:0];
                ADDR_SET_NS:     set_shadow[47:16]   <= wr_data;
                ADDR_SET_SEC_LO: set_shadow[79:48]   <= wr_data;
                ADDR_SET_SEC_HI: set_shadow[95:80]   <= wr_data[15:0];
                default: ;
            endcase
        end
    end

    // Load the increment at the apply
    logic [47:0] incr_next;

    assign incr_next = apply_incr ? incr_shadow : incr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            incr     <= INCR_RESET;
            incr_sub <= 32'd0;
        end else begin
            incr <= incr_next;
            if (apply_incr) begin
                incr_sub <= incr_sub_shadow;
            end
        end
    end

    // Register the increment in force (0 until the counter runs) with its folds
    // The register is loaded from the tod_sync pin, so that it holds in every cycle
    // what running and incr give in that cycle, and no select precedes the adders.
    logic        running_next;
    logic [48:0] incr_wide_next;

    assign running_next   = running || tod_sync;
    assign incr_wide_next = {1'b0, incr_next};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            force_incr        <= 49'd0;
            force_less_second <= -SECOND;
            force_less_two    <= -TWO_SECONDS;
            force_plus_second <= SECOND;
        end else if (running_next) begin
            force_incr        <= incr_wide_next;
            force_less_second <= incr_wide_next - SECOND;
            force_less_two    <= incr_wide_next - TWO_SECONDS;
            force_plus_second <= incr_wide_next + SECOND;
        end
    end

    // Prepare the step operand
    // A step can be armed one cycle after its last shadow write and applied one cycle after
    // that, so the operand and its wrap candidates are formed in one stage from the shadow.
    logic [48:0] step_wide;
    logic [48:0] step_sum;
    logic [48:0] step_less_second;
    logic [48:0] step_less_two;
    logic [48:0] step_plus_second;
    logic [48:0] step_addend;
    logic [48:0] step_wrap_addend;
    logic        step_down;
    logic        step_raise;

    assign step_wide = {step_shadow[47], step_shadow};

    assign step_sum         = force_incr + step_wide;
    assign step_less_second = force_less_second + step_wide;
    assign step_less_two    = force_less_two + step_wide;
    assign step_plus_second = force_plus_second + step_wide;

    // Fold a sum of one second or more into the seconds so that one wrap still suffices
    always_ff @(posedge clk) begin
        if (step_sum[48]) begin
            step_addend      <= step_sum;
            step_wrap_addend <= step_plus_second;
            step_down        <= 1'b1;
            step_raise       <= 1'b0;
        end else if (!step_less_second[48]) begin
            step_addend      <= step_less_second;
            step_wrap_addend <= step_less_two;
            step_down        <= 1'b0;
            step_raise       <= 1'b1;
        end else begin
            step_addend      <= step_sum;
            step_wrap_addend <= step_less_second;
            step_down        <= 1'b0;
            step_raise       <= 1'b0;
        end
    end

    // Form the sums of the increment and of the step in parallel
    // Before the start the increment in force is zero and its wrap sum is negative, so T holds.
    logic        use_step;
    logic [47:0] incr_stay;
    logic [48:0] incr_wrap;
    logic [48:0] step_stay;
    logic [48:0] step_wrap;
    logic        incr_take_wrap;
    logic        step_take_wrap;

    assign use_step = sync_q & armed[ARM_STEP];

    assign incr_stay = nanoseconds + force_incr[47:0] + {47'd0, sub_carry};
    assign incr_wrap = {1'b0, nanoseconds} + force_less_second + {48'd0, sub_carry};
    assign step_stay = {1'b0, nanoseconds} + step_addend + {48'd0, sub_carry};
    assign step_wrap = {1'b0, nanoseconds} + step_wrap_addend + {48'd0, sub_carry};

    // Wrap up when the sum less one second is not negative, down when the sum is negative
    assign incr_take_wrap = ~incr_wrap[48];
    assign step_take_wrap = step_down ? step_stay[48] : ~step_wrap[48];

    // Form the seconds candidates
    // The seconds are formed beside the sums and only selected by the wrap, so that no
    // incrementer follows the late wrap decision.
    logic [47:0] seconds_up;
    logic [47:0] seconds_up_two;
    logic [47:0] seconds_down;
    logic [47:0] step_seconds_stay;
    logic [47:0] step_seconds_wrap;

    assign seconds_up     = seconds + 48'd1;
    assign seconds_up_two = seconds + 48'd2;
    assign seconds_down   = seconds - 48'd1;

    always_comb begin
        step_seconds_stay = step_raise ? seconds_up : seconds;
        if (step_down) begin
            step_seconds_wrap = seconds_down;
        end else if (step_raise) begin
            step_seconds_wrap = seconds_up_two;
        end else begin
            step_seconds_wrap = seconds_up;
        end
    end

    // Advance the counter
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seconds     <= 48'd0;
            nanoseconds <= 48'd0;
        end else if (apply_set) begin
            seconds     <= set_shadow[95:48];
            nanoseconds <= set_shadow[47:0];
        end else if (use_step && step_take_wrap) begin
            seconds     <= step_seconds_wrap;
            nanoseconds <= step_wrap[47:0];
        end else if (use_step) begin
            seconds     <= step_seconds_stay;
            nanoseconds <= step_stay[47:0];
        end else if (incr_take_wrap) begin
            seconds     <= seconds_up;
            nanoseconds <= incr_wrap[47:0];
        end else begin
            nanoseconds <= incr_stay;
        end
    end

    // Sum the sub-fraction
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sub_accumulator   <= 32'd0;
            sub_carry <= 1'b0;
        end else if (running) begin
            {sub_carry, sub_accumulator} <= {1'b0, sub_accumulator} + {1'b0, incr_sub};
        end
    end

    // Start, toggle the epoch, keep the step
    // Running is taken from the pin, beside sync_q, so that the first count falls
    // in the same step as the operations applied by that tod_sync.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running      <= 1'b0;
            epoch        <= 1'b0;
            last_step    <= 48'd0;
            last_was_set <= 1'b0;
        end else begin
            if (tod_sync) begin
                running <= 1'b1;
            end
            if (apply_step || apply_set) begin
                epoch        <= ~epoch;
                last_was_set <= apply_set;
            end
            if (apply_step) begin
                last_step <= step_shadow;
            end
        end
    end

    assign tod = {seconds, nanoseconds[47:1], epoch};

endmodule
