// Four-state reset check of tsu

`timescale 1ns / 1fs

// Compile this file ahead of the RTL so that the next line applies to it.
// Icarus 13 otherwise declares an implicit net named after a genvar that
// appears in a conditional port expression, and the net hides the genvar.
`default_nettype none

module tsu_xcheck_tb;

    localparam real CORE_HALF = 0.5;
    localparam real RX_HALF   = 0.6399;
    localparam real TX_HALF   = 0.64;

    localparam int RESET_CYCLES   = 20;
    localparam int SPREAD_CYCLES  = 10;
    localparam int SETTLE_CYCLES  = 40;
    localparam int FIRST_CYCLES   = 200;
    localparam int IDLE_CYCLES    = 500;
    localparam int PULSE_CYCLES   = 5;
    localparam int RESTART_CYCLES = 200;
    localparam int REPORT_LIMIT   = 10;

    logic        core_clk = 1'b0;
    logic [3:0]  rx_clk   = 4'b0;
    logic        tx_clk   = 1'b0;
    logic        scan_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic [3:0]  rx_rst_n   = 4'b0;
    logic        tx_rst_n   = 1'b0;

    logic [81:0] scan_out;
    logic [3:0]  eg_ready;
    logic [3:0]  its_valid;
    logic [3:0][95:0]  its_ts;
    logic [3:0][127:0] tx_data;
    logic [3:0][15:0]  tx_ctrl;

    // Clocks
    // The receive clocks start at spread phases so that no two domains share an edge.
    always #(CORE_HALF) core_clk = !core_clk;

    for (genvar port = 0; port < 4; port++) begin : g_rx_clock
        initial begin
            #(0.13 + 0.29 * port);
            forever #(RX_HALF) rx_clk[port] = !rx_clk[port];
        end
    end

    initial begin
        #0.21;
        forever #(TX_HALF) tx_clk = !tx_clk;
    end

    tsu dut (
        .core_clk      (core_clk),
        .rx_clk0       (rx_clk[0]),
        .rx_clk1       (rx_clk[1]),
        .rx_clk2       (rx_clk[2]),
        .rx_clk3       (rx_clk[3]),
        .tx_clk        (tx_clk),
        .scan_clk      (scan_clk),
        .core_rst_n    (core_rst_n),
        .rx_rst_n0     (rx_rst_n[0]),
        .rx_rst_n1     (rx_rst_n[1]),
        .rx_rst_n2     (rx_rst_n[2]),
        .rx_rst_n3     (rx_rst_n[3]),
        .tx_rst_n      (tx_rst_n),
        .tod_sync      (1'b0),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (82'd0),
        .scan_out      (scan_out),

        .eg0_data      (128'd0),
        .eg0_ctrl      (16'd0),
        .eg0_ts        (96'd0),
        .eg0_valid     (1'b0),
        .eg0_ready     (eg_ready[0]),
        .its0_ts       (its_ts[0]),
        .its0_valid    (its_valid[0]),
        .rx0_data      (128'd0),
        .rx0_ctrl      (16'd0),
        .rx0_valid     (1'b0),
        .rx0_lane_wr   (1'b0),
        .rx0_lane_sel  (5'd0),
        .rx0_lane_depth(6'd0),
        .rx0_am_sync   (1'b0),
        .rx0_am_lane   (5'd0),
        .rx0_am_slip   (1'b0),
        .tx0_data      (tx_data[0]),
        .tx0_ctrl      (tx_ctrl[0]),

        .eg1_data      (128'd0),
        .eg1_ctrl      (16'd0),
        .eg1_ts        (96'd0),
        .eg1_valid     (1'b0),
        .eg1_ready     (eg_ready[1]),
        .its1_ts       (its_ts[1]),
        .its1_valid    (its_valid[1]),
        .rx1_data      (128'd0),
        .rx1_ctrl      (16'd0),
        .rx1_valid     (1'b0),
        .rx1_lane_wr   (1'b0),
        .rx1_lane_sel  (5'd0),
        .rx1_lane_depth(6'd0),
        .rx1_am_sync   (1'b0),
        .rx1_am_lane   (5'd0),
        .rx1_am_slip   (1'b0),
        .tx1_data      (tx_data[1]),
        .tx1_ctrl      (tx_ctrl[1]),

        .eg2_data      (128'd0),
        .eg2_ctrl      (16'd0),
        .eg2_ts        (96'd0),
        .eg2_valid     (1'b0),
        .eg2_ready     (eg_ready[2]),
        .its2_ts       (its_ts[2]),
        .its2_valid    (its_valid[2]),
        .rx2_data      (128'd0),
        .rx2_ctrl      (16'd0),
        .rx2_valid     (1'b0),
        .rx2_lane_wr   (1'b0),
        .rx2_lane_sel  (5'd0),
        .rx2_lane_depth(6'd0),
        .rx2_am_sync   (1'b0),
        .rx2_am_lane   (5'd0),
        .rx2_am_slip   (1'b0),
        .tx2_data      (tx_data[2]),
        .tx2_ctrl      (tx_ctrl[2]),

        .eg3_data      (128'd0),
        .eg3_ctrl      (16'd0),
        .eg3_ts        (96'd0),
        .eg3_valid     (1'b0),
        .eg3_ready     (eg_ready[3]),
        .its3_ts       (its_ts[3]),
        .its3_valid    (its_valid[3]),
        .rx3_data      (128'd0),
        .rx3_ctrl      (16'd0),
        .rx3_valid     (1'b0),
        .rx3_lane_wr   (1'b0),
        .rx3_lane_sel  (5'd0),
        .rx3_lane_depth(6'd0),
        .rx3_am_sync   (1'b0),
        .rx3_am_lane   (5'd0),
        .rx3_am_slip   (1'b0),
        .tx3_data      (tx_data[3]),
        .tx3_ctrl      (tx_ctrl[3])
    );

    // Failure record
    bit    checking = 1'b0;
    bit    require_low = 1'b0;
    int    phase_failures = 0;
    int    total_failures = 0;
    int    core_samples = 0;
    int    tx_samples = 0;
    string first_signal = "";
    realtime first_time = 0.0;

    task automatic fail(input string name, input logic value);
        if (total_failures == 0) begin
            first_signal = name;
            first_time = $realtime;
        end
        if (total_failures < REPORT_LIMIT) begin
            $display("  %s is %b at %t", name, value, $realtime);
        end
        phase_failures++;
        total_failures++;
    endtask

    function automatic bit known(input logic value);
        return value === 1'b0 || value === 1'b1;
    endfunction

    // Sample the core_clk outputs in the middle of each cycle
    always @(negedge core_clk) begin
        if (checking) begin
            core_samples++;
            for (int port = 0; port < 4; port++) begin
                if (!known(eg_ready[port]) || (require_low && eg_ready[port])) begin
                    fail($sformatf("eg%0d_ready", port), eg_ready[port]);
                end
                if (!known(its_valid[port]) || (require_low && its_valid[port])) begin
                    fail($sformatf("its%0d_valid", port), its_valid[port]);
                end
            end

            // Require scan_out at 0, since test_mode is 0
            for (int chain = 0; chain < 82; chain++) begin
                if (scan_out[chain] !== 1'b0) begin
                    fail($sformatf("scan_out[%0d]", chain), scan_out[chain]);
                end
            end
        end
    end

    // Sample every control flag of each transmit beat
    always @(negedge tx_clk) begin
        logic [15:0] flags;

        if (checking) begin
            tx_samples++;
            for (int port = 0; port < 4; port++) begin
                flags = tx_ctrl[port];
                for (int lane = 0; lane < 16; lane++) begin
                    if (!known(flags[lane])) begin
                        fail($sformatf("tx%0d_ctrl[%0d]", port, lane), flags[lane]);
                    end
                end
            end
        end
    end

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic check_cycles(input string phase, input int count, input bit in_reset);
        phase_failures = 0;
        core_samples = 0;
        tx_samples = 0;
        require_low = in_reset;
        checking = 1'b1;
        core_cycles(count);
        checking = 1'b0;
        $display("%s: %0d core and %0d tx cycles checked, %0d unknown or wrong samples, at %t",
                 phase, core_samples, tx_samples, phase_failures, $realtime);
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 0);

        // Hold every reset for 20 core cycles, then release them together
        // Ready and stamp valid must be low once the reset has passed its
        // synchronizer and the registered copies, which the first 10 cycles allow.
        $display("reset: holding core_rst_n, rx_rst_n0-3 and tx_rst_n low for %0d core cycles",
                 RESET_CYCLES);
        core_cycles(SPREAD_CYCLES);
        check_cycles("reset (ready and valid low)", RESET_CYCLES - SPREAD_CYCLES, 1'b1);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        rx_rst_n   = 4'hF;
        tx_rst_n   = 1'b1;
        $display("reset: released at %t", $realtime);

        // Phase 1: after reset, all ports enabled and idle
        core_cycles(SETTLE_CYCLES);
        check_cycles("phase 1 (after reset)", FIRST_CYCLES - SETTLE_CYCLES, 1'b0);

        // Phase 2: no writes and no frames, so no record is due and the shared gate stays closed
        check_cycles("phase 2 (idle, no records due)", IDLE_CYCLES, 1'b0);

        // Phase 3: pulse the core reset alone
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_cycles(PULSE_CYCLES);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("phase 3: core_rst_n low for %0d core cycles, released at %t", PULSE_CYCLES, $realtime);
        core_cycles(SETTLE_CYCLES);
        check_cycles("phase 3 (after core reset pulse)", RESTART_CYCLES, 1'b0);

        if (total_failures == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("%0d unknown or wrong samples in all", total_failures);
            $display("XCHECK FAIL: %s at %t", first_signal, first_time);
        end
        $finish;
    end

endmodule
