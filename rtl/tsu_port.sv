// Port partition

module tsu_port #(
    parameter int TX_FIFO_DEPTH = 12
) (
    input  logic         core_clk,
    input  logic         rx_clk,
    input  logic         tx_clk,
    input  logic         scan_clk,
    input  logic         core_rst_n,
    input  logic         rx_rst_n,
    input  logic         tx_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [9:0]   scan_in,
    output logic [9:0]   scan_out,

    input  logic [95:0]  tod,
    input  logic [31:0]  rx_latency,
    input  logic         events_enable,
    input  logic         port_clear,
    input  logic [127:0] eg_data,
    input  logic [15:0]  eg_ctrl,
    input  logic         eg_write,
    output logic         tx_fill_high,
    output logic         tx_fill_low,
    output logic         tx_up,
    output logic         core_idle,
    output logic         rx_drop,
    output logic [95:0]  its_ts,
    output logic         its_valid,

    input  logic [127:0] rx_data,
    input  logic [15:0]  rx_ctrl,
    input  logic         rx_valid,
    input  logic         rx_lane_wr,
    input  logic [4:0]   rx_lane_sel,
    input  logic [5:0]   rx_lane_depth,
    input  logic         rx_am_sync,
    input  logic [4:0]   rx_am_lane,
    input  logic         rx_am_slip,

    output logic [127:0] tx_data,
    output logic [15:0]  tx_ctrl
);

    logic         rx_clock;
    logic         tx_clock;
    logic         rx_reset_n;
    logic         rx_reset_last;
    logic         rx_reset_prior;
    logic         rx_reset_third;
    logic         rx_reset_short;
    logic         rx_start_reset_n;
    logic         tx_reset_n;

    logic         core_reset_n;
    logic [95:0]  tod_copy;
    logic [31:1]  rx_latency_copy;
    logic         events_enable_copy;
    logic         port_clear_copy;
    logic [127:0] eg_data_copy;
    logic [15:0]  eg_ctrl_copy;
    logic         eg_write_copy;

    logic [127:0] tap_data;
    logic [15:0]  tap_ctrl;
    logic         tap_valid;
    logic         tap_lane_wr;
    logic [4:0]   tap_lane_sel;
    logic [5:0]   tap_lane_depth;
    logic         tap_am_sync;
    logic [4:0]   tap_am_lane;
    logic         tap_am_slip;
    logic         rx_events_enable;
    logic         start_lane8;
    logic [5:0]   start_depth;
    logic         event_write;
    logic         event_stamp;
    logic [1:0]   event_drops;
    logic         event_ready;

    logic         event_valid;
    logic [9:0]   event_word;
    logic         event_empty;
    logic         stamp_valid;
    logic [95:0]  stamp;
    logic         stamp_busy;
    logic         its_empty;
    logic         tx_empty;
    logic [4:0]   drops_owed;
    logic [5:0]   drops_owed_next;

    // Scan chains are stitched by the flow
    // Bit 0 of RX_LATENCY sits at the epoch position and is not part of the
    // time, so it is left unread as well.
    // verilator lint_off UNUSEDSIGNAL
    logic         unread;
    assign unread = scan_en || |scan_in || rx_latency[0];
    // verilator lint_on UNUSEDSIGNAL
    assign scan_out = 10'd0;

    // Clocks and resets
    tsu_clock_mux u_rx_clock_mux (
        .clk_func(rx_clk),
        .clk_test(scan_clk),
        .select  (test_mode),
        .clk_out (rx_clock)
    );

    tsu_clock_mux u_tx_clock_mux (
        .clk_func(tx_clk),
        .clk_test(scan_clk),
        .select  (test_mode),
        .clk_out (tx_clock)
    );

    tsu_reset_sync u_rx_reset_sync (
        .clk      (rx_clock),
        .rst_n_in (rx_rst_n),
        .test_mode(test_mode),
        .rst_n_out(rx_reset_n)
    );

    // Hold the reset off the start path for two edges
    // A Start already in the tap or the detector when rx_rst_n falls was received
    // before the reset, so it must still reach the event FIFO. The tap itself
    // takes the reset at once. The start path is released with the tap, except
    // after a reset of only two edges, which it then takes in the first edge
    // after the release so that the event FIFO still restarts.
    always_ff @(posedge rx_clock) begin
        rx_reset_last  <= rx_reset_n;
        rx_reset_prior <= rx_reset_last;
        rx_reset_third <= rx_reset_prior;
    end

    assign rx_reset_short   = rx_reset_n && !rx_reset_last && !rx_reset_prior && rx_reset_third;
    assign rx_start_reset_n = (rx_reset_n || rx_reset_last || rx_reset_prior) && !rx_reset_short;

    tsu_reset_sync u_tx_reset_sync (
        .clk      (tx_clock),
        .rst_n_in (tx_rst_n),
        .test_mode(test_mode),
        .rst_n_out(tx_reset_n)
    );

    // Core input registers
    always_ff @(posedge core_clk) begin
        core_reset_n <= core_rst_n;
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            events_enable_copy <= 1'b0;
            port_clear_copy    <= 1'b0;
            eg_write_copy      <= 1'b0;
        end else begin
            events_enable_copy <= events_enable;
            port_clear_copy    <= port_clear;
            eg_write_copy      <= eg_write;
        end
    end

    always_ff @(posedge core_clk) begin
        tod_copy        <= tod;
        rx_latency_copy <= rx_latency[31:1];
        eg_data_copy    <= eg_data;
        eg_ctrl_copy    <= eg_ctrl;
    end

    // Receive side
    tsu_rx_tap u_rx_tap (
        .clk           (rx_clock),
        .rst_n         (rx_reset_n),
        .rx_data       (rx_data),
        .rx_ctrl       (rx_ctrl),
        .rx_valid      (rx_valid),
        .rx_lane_wr    (rx_lane_wr),
        .rx_lane_sel   (rx_lane_sel),
        .rx_lane_depth (rx_lane_depth),
        .rx_am_sync    (rx_am_sync),
        .rx_am_lane    (rx_am_lane),
        .rx_am_slip    (rx_am_slip),
        .tap_data      (tap_data),
        .tap_ctrl      (tap_ctrl),
        .tap_valid     (tap_valid),
        .tap_lane_wr   (tap_lane_wr),
        .tap_lane_sel  (tap_lane_sel),
        .tap_lane_depth(tap_lane_depth),
        .tap_am_sync   (tap_am_sync),
        .tap_am_lane   (tap_am_lane),
        .tap_am_slip   (tap_am_slip)
    );

    tsu_sync #(
        .WIDTH(1)
    ) u_events_enable_sync (
        .clk(rx_clock),
        .d  (events_enable_copy),
        .q  (rx_events_enable)
    );

    tsu_sof u_sof (
        .clk          (rx_clock),
        .rst_n        (rx_start_reset_n),
        .tap_data     (tap_data),
        .tap_ctrl     (tap_ctrl),
        .tap_valid    (tap_valid),
        .events_enable(rx_events_enable),
        .write_ready  (event_ready),
        .start_lane8  (start_lane8),
        .write_valid  (event_write),
        .write_stamp  (event_stamp),
        .write_drops  (event_drops)
    );

    tsu_lanes u_lanes (
        .clk           (rx_clock),
        .rst_n         (rx_start_reset_n),
        .tap_valid     (tap_valid),
        .tap_lane_wr   (tap_lane_wr),
        .tap_lane_sel  (tap_lane_sel),
        .tap_lane_depth(tap_lane_depth),
        .tap_am_sync   (tap_am_sync),
        .tap_am_lane   (tap_am_lane),
        .tap_am_slip   (tap_am_slip),
        .start_lane8   (start_lane8),
        .start_depth   (start_depth)
    );

    // Receive events into the core domain
    tsu_event_fifo #(
        .WIDTH(10)
    ) u_event_fifo (
        .write_clk  (rx_clock),
        .write_rst_n(rx_start_reset_n),
        .write_valid(event_write),
        .write_data ({event_stamp, start_lane8, start_depth, event_drops}),
        .write_ready(event_ready),
        .read_clk   (core_clk),
        .read_rst_n (core_reset_n),
        .read_clear (port_clear_copy),
        .read_valid (event_valid),
        .read_data  (event_word),
        .read_empty (event_empty)
    );

    // Stamp the events
    tsu_stamp u_stamp (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .clear      (port_clear_copy),
        .event_valid(event_valid && event_word[9]),
        .event_lane8(event_word[8]),
        .event_depth(event_word[7:2]),
        .rx_latency (rx_latency_copy),
        .tod        (tod_copy),
        .stamp_valid(stamp_valid),
        .stamp      (stamp),
        .busy       (stamp_busy)
    );

    tsu_its_queue u_its_queue (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .clear      (port_clear_copy),
        .stamp_valid(stamp_valid),
        .stamp      (stamp),
        .its_valid  (its_valid),
        .its_ts     (its_ts),
        .empty      (its_empty)
    );

    // Transmit path
    tsu_tx_fifo #(
        .DEPTH(TX_FIFO_DEPTH)
    ) u_tx_fifo (
        .core_clk   (core_clk),
        .core_rst_n (core_reset_n),
        .core_clear (port_clear_copy),
        .write_valid(eg_write_copy),
        .write_word ({eg_ctrl_copy, eg_data_copy}),
        .tx_up      (tx_up),
        .fill_high  (tx_fill_high),
        .fill_low   (tx_fill_low),
        .core_empty (tx_empty),
        .tx_clk     (tx_clock),
        .tx_rst_n   (tx_reset_n),
        .tx_data    (tx_data),
        .tx_ctrl    (tx_ctrl)
    );

    // Pace the drop counts out one a cycle
    // A word carries up to three drops. The receive side sends at most about
    // one drop a core cycle on average, so the count stays small.
    assign drops_owed_next = {1'b0, drops_owed} + {4'd0, event_valid ? event_word[1:0] : 2'd0}
                           - {5'd0, drops_owed != 5'd0};

    always_ff @(posedge core_clk) begin
        if (!core_reset_n || port_clear_copy) begin
            drops_owed <= 5'd0;
        end else if (drops_owed_next > 6'd31) begin
            drops_owed <= 5'd31;
        end else begin
            drops_owed <= drops_owed_next[4:0];
        end
    end

    // Register the core status outputs
    always_ff @(posedge core_clk) begin
        if (!core_reset_n || port_clear_copy) begin
            rx_drop   <= 1'b0;
            core_idle <= 1'b0;
        end else begin
            rx_drop   <= drops_owed != 5'd0;
            core_idle <= event_empty && !stamp_busy && its_empty && tx_empty && drops_owed == 5'd0;
        end
    end

endmodule
