// Clock root and regional gates

module tsu_clocks (
    input  logic       core_clk,
    input  logic       scan_clk,
    input  logic       test_mode,
    input  logic       core_rst_n,
    output logic       clk_root,
    output logic [4:0] clk_gated,
    output logic       rst_n,
    input  logic [3:0] port_enable,
    input  logic [3:0] frame_open,
    input  logic [3:0] pipe_empty,
    input  logic [3:0] core_idle,
    input  logic [3:0] rec_due,
    input  logic       correct_busy,
    output logic [3:0] port_active,
    output logic [3:0] egress_enabled,
    output logic [3:0] events_enable,
    output logic [3:0] port_clear
);

    // The status flags lag the enables through the partition's synchronizers and
    // registers by up to about 20 cycles, so a port closes only after 32 quiet
    // cycles in a row.
    localparam logic [4:0] QUIET_LAST = 5'd31;

    // Hold the enables back after port_clear until tx_up has fallen, so that the
    // ready pacer waits for the restarted TX FIFO.
    localparam logic [4:0] WAKE_CLEAR = 5'd1;
    localparam logic [4:0] WAKE_ACTIVE = 5'd2;
    localparam logic [4:0] WAKE_LAST = 5'd7;

    typedef enum logic [1:0] {
        PORT_RUN,
        PORT_DRAIN,
        PORT_OFF,
        PORT_WAKE
    } port_state_t;

    logic       root_rst_n;
    logic [4:0] gate_enable;
    logic [3:0] gate_next;

    // Root clock
    tsu_clock_mux u_mux (
        .clk_func(core_clk),
        .clk_test(scan_clk),
        .select  (test_mode),
        .clk_out (clk_root)
    );

    // Core reset
    tsu_reset_sync u_reset (
        .clk      (clk_root),
        .rst_n_in (core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(root_rst_n)
    );

    always_ff @(posedge clk_root) begin
        rst_n <= root_rst_n;
    end

    // Port sequencers
    for (genvar port = 0; port < 4; port++) begin : g_port
        port_state_t state;
        port_state_t state_next;
        logic [4:0]  timer;
        logic        quiet;
        logic        active;
        logic        enabled;
        logic        clear;

        assign quiet = !frame_open[port] && pipe_empty[port] && core_idle[port];

        always_comb begin
            state_next = state;
            case (state)
                PORT_RUN: begin
                    if (!port_enable[port]) begin
                        state_next = PORT_DRAIN;
                    end
                end
                // An enable while draining waits for the port to go quiet and
                // then restarts it through PORT_WAKE, because the TX FIFO has
                // lost its set occupancy and only a restart centres it again.
                PORT_DRAIN: begin
                    if (quiet && timer == QUIET_LAST && port_enable[port]) begin
                        state_next = PORT_WAKE;
                    end else if (quiet && timer == QUIET_LAST) begin
                        state_next = PORT_OFF;
                    end
                end
                PORT_OFF: begin
                    if (port_enable[port]) begin
                        state_next = PORT_WAKE;
                    end
                end
                default: begin
                    if (timer == WAKE_LAST) begin
                        state_next = PORT_RUN;
                    end
                end
            endcase
        end

        always_ff @(posedge clk_root) begin
            if (!rst_n) begin
                state   <= PORT_RUN;
                timer   <= '0;
                active  <= 1'b1;
                enabled <= 1'b1;
                clear   <= 1'b0;
            end else begin
                state <= state_next;
                clear <= state == PORT_WAKE && timer == WAKE_CLEAR;

                // Count quiet cycles while draining, and steps while waking
                if (state_next != state || (state == PORT_DRAIN && !quiet)) begin
                    timer <= '0;
                end else if (state == PORT_DRAIN || state == PORT_WAKE) begin
                    timer <= timer + 5'd1;
                end

                // Stop new frames and events at once
                if (state_next == PORT_DRAIN) begin
                    enabled <= 1'b0;
                end else if (state_next == PORT_RUN) begin
                    enabled <= 1'b1;
                end

                // Drop active with the gate, raise it after the clear
                if (state_next == PORT_OFF) begin
                    active <= 1'b0;
                end else if (state == PORT_WAKE && timer == WAKE_ACTIVE) begin
                    active <= 1'b1;
                end
            end
        end

        assign gate_next[port]      = state_next != PORT_OFF;
        assign port_active[port]    = active;
        assign egress_enabled[port] = enabled;
        assign events_enable[port]  = enabled;
        assign port_clear[port]     = clear;
    end

    // Gate enable registers
    // Each register is placed beside its gate and drives only the enable pin,
    // because the gate sits at the root and leaves about 390 ps for this path.
    // Keep them out of any merge with look-alike registers.
    (* keep *)
    always_ff @(posedge clk_root) begin
        if (!rst_n) begin
            gate_enable <= '1;
        end else begin
            gate_enable <= {(|rec_due) | correct_busy, gate_next};
        end
    end

    // Regional gates
    tsu_clock_gate u_gate0 (
        .clk        (clk_root),
        .enable     (gate_enable[0]),
        .test_enable(test_mode),
        .gated_clk  (clk_gated[0])
    );

    tsu_clock_gate u_gate1 (
        .clk        (clk_root),
        .enable     (gate_enable[1]),
        .test_enable(test_mode),
        .gated_clk  (clk_gated[1])
    );

    tsu_clock_gate u_gate2 (
        .clk        (clk_root),
        .enable     (gate_enable[2]),
        .test_enable(test_mode),
        .gated_clk  (clk_gated[2])
    );

    tsu_clock_gate u_gate3 (
        .clk        (clk_root),
        .enable     (gate_enable[3]),
        .test_enable(test_mode),
        .gated_clk  (clk_gated[3])
    );

    tsu_clock_gate u_gate4 (
        .clk        (clk_root),
        .enable     (gate_enable[4]),
        .test_enable(test_mode),
        .gated_clk  (clk_gated[4])
    );

endmodule
