// Trakai-TSU top level

module tsu (
    input  logic         core_clk,
    input  logic         rx_clk0,
    input  logic         rx_clk1,
    input  logic         rx_clk2,
    input  logic         rx_clk3,
    input  logic         tx_clk,
    input  logic         scan_clk,
    input  logic         core_rst_n,
    input  logic         rx_rst_n0,
    input  logic         rx_rst_n1,
    input  logic         rx_rst_n2,
    input  logic         rx_rst_n3,
    input  logic         tx_rst_n,
    input  logic         tod_sync,
    input  logic         test_mode,
    input  logic         scan_en,
    // Chains 0 to 19 are stitched into the top by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [81:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [81:0]  scan_out,

    input  logic [127:0] eg0_data,
    input  logic [15:0]  eg0_ctrl,
    input  logic [95:0]  eg0_ts,
    input  logic         eg0_valid,
    output logic         eg0_ready,
    output logic [95:0]  its0_ts,
    output logic         its0_valid,
    input  logic [127:0] rx0_data,
    input  logic [15:0]  rx0_ctrl,
    input  logic         rx0_valid,
    input  logic         rx0_lane_wr,
    input  logic [4:0]   rx0_lane_sel,
    input  logic [5:0]   rx0_lane_depth,
    input  logic         rx0_am_sync,
    input  logic [4:0]   rx0_am_lane,
    input  logic         rx0_am_slip,
    output logic [127:0] tx0_data,
    output logic [15:0]  tx0_ctrl,

    input  logic [127:0] eg1_data,
    input  logic [15:0]  eg1_ctrl,
    input  logic [95:0]  eg1_ts,
    input  logic         eg1_valid,
    output logic         eg1_ready,
    output logic [95:0]  its1_ts,
    output logic         its1_valid,
    input  logic [127:0] rx1_data,
    input  logic [15:0]  rx1_ctrl,
    input  logic         rx1_valid,
    input  logic         rx1_lane_wr,
    input  logic [4:0]   rx1_lane_sel,
    input  logic [5:0]   rx1_lane_depth,
    input  logic         rx1_am_sync,
    input  logic [4:0]   rx1_am_lane,
    input  logic         rx1_am_slip,
    output logic [127:0] tx1_data,
    output logic [15:0]  tx1_ctrl,

    input  logic [127:0] eg2_data,
    input  logic [15:0]  eg2_ctrl,
    input  logic [95:0]  eg2_ts,
    input  logic         eg2_valid,
    output logic         eg2_ready,
    output logic [95:0]  its2_ts,
    output logic         its2_valid,
    input  logic [127:0] rx2_data,
    input  logic [15:0]  rx2_ctrl,
    input  logic         rx2_valid,
    input  logic         rx2_lane_wr,
    input  logic [4:0]   rx2_lane_sel,
    input  logic [5:0]   rx2_lane_depth,
    input  logic         rx2_am_sync,
    input  logic [4:0]   rx2_am_lane,
    input  logic         rx2_am_slip,
    output logic [127:0] tx2_data,
    output logic [15:0]  tx2_ctrl,

    input  logic [127:0] eg3_data,
    input  logic [15:0]  eg3_ctrl,
    input  logic [95:0]  eg3_ts,
    input  logic         eg3_valid,
    output logic         eg3_ready,
    output logic [95:0]  its3_ts,
    output logic         its3_valid,
    input  logic [127:0] rx3_data,
    input  logic [15:0]  rx3_ctrl,
    input  logic         rx3_valid,
    input  logic         rx3_lane_wr,
    input  logic [4:0]   rx3_lane_sel,
    input  logic [5:0]   rx3_lane_depth,
    input  logic         rx3_am_sync,
    input  logic [4:0]   rx3_am_lane,
    input  logic         rx3_am_slip,
    output logic [127:0] tx3_data,
    output logic [15:0]  tx3_ctrl
);

    // Pins of the four ports, indexed by port
    logic [3:0][127:0] pin_eg_data;
    logic [3:0][15:0] pin_eg_ctrl;
    logic [3:0][95:0] pin_eg_ts;
    logic [3:0] pin_eg_valid;
    logic [3:0] pin_rx_clk;
    logic [3:0] pin_rx_rst_n;
    logic [3:0][127:0] pin_rx_data;
    logic [3:0][15:0] pin_rx_ctrl;
    logic [3:0] pin_rx_valid;
    logic [3:0] pin_rx_lane_wr;
    logic [3:0][4:0] pin_rx_lane_sel;
    logic [3:0][5:0] pin_rx_lane_depth;
    logic [3:0] pin_rx_am_sync;
    logic [3:0][4:0] pin_rx_am_lane;
    logic [3:0] pin_rx_am_slip;
    logic [3:0] pin_eg_ready;
    logic [3:0][95:0] pin_its_ts;
    logic [3:0] pin_its_valid;
    logic [3:0][127:0] pin_tx_data;
    logic [3:0][15:0] pin_tx_ctrl;

    assign pin_eg_data = {eg3_data, eg2_data, eg1_data, eg0_data};
    assign pin_eg_ctrl = {eg3_ctrl, eg2_ctrl, eg1_ctrl, eg0_ctrl};
    assign pin_eg_ts = {eg3_ts, eg2_ts, eg1_ts, eg0_ts};
    assign pin_eg_valid = {eg3_valid, eg2_valid, eg1_valid, eg0_valid};
    assign pin_rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
    assign pin_rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
    assign pin_rx_data = {rx3_data, rx2_data, rx1_data, rx0_data};
    assign pin_rx_ctrl = {rx3_ctrl, rx2_ctrl, rx1_ctrl, rx0_ctrl};
    assign pin_rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
    assign pin_rx_lane_wr = {rx3_lane_wr, rx2_lane_wr, rx1_lane_wr, rx0_lane_wr};
    assign pin_rx_lane_sel = {rx3_lane_sel, rx2_lane_sel, rx1_lane_sel, rx0_lane_sel};
    assign pin_rx_lane_depth = {rx3_lane_depth, rx2_lane_depth, rx1_lane_depth, rx0_lane_depth};
    assign pin_rx_am_sync = {rx3_am_sync, rx2_am_sync, rx1_am_sync, rx0_am_sync};
    assign pin_rx_am_lane = {rx3_am_lane, rx2_am_lane, rx1_am_lane, rx0_am_lane};
    assign pin_rx_am_slip = {rx3_am_slip, rx2_am_slip, rx1_am_slip, rx0_am_slip};

    assign eg0_ready = pin_eg_ready[0];
    assign eg1_ready = pin_eg_ready[1];
    assign eg2_ready = pin_eg_ready[2];
    assign eg3_ready = pin_eg_ready[3];

    assign its0_ts = pin_its_ts[0];
    assign its1_ts = pin_its_ts[1];
    assign its2_ts = pin_its_ts[2];
    assign its3_ts = pin_its_ts[3];

    assign its0_valid = pin_its_valid[0];
    assign its1_valid = pin_its_valid[1];
    assign its2_valid = pin_its_valid[2];
    assign its3_valid = pin_its_valid[3];

    assign tx0_data = pin_tx_data[0];
    assign tx1_data = pin_tx_data[1];
    assign tx2_data = pin_tx_data[2];
    assign tx3_data = pin_tx_data[3];

    assign tx0_ctrl = pin_tx_ctrl[0];
    assign tx1_ctrl = pin_tx_ctrl[1];
    assign tx2_ctrl = pin_tx_ctrl[2];
    assign tx3_ctrl = pin_tx_ctrl[3];

    // Clocks, resets and port sequencing

    logic       clk_root;
    logic [4:0] clk_gated;
    logic       rst_n;
    logic       center_rst_n;
    logic [3:0] port_enable;
    logic [3:0] port_active;
    logic [3:0] egress_enabled;
    logic [3:0] events_enable;
    logic [3:0] port_clear;
    logic [3:0] frame_open;
    logic [3:0] pipe_empty;
    logic [3:0] core_idle;
    logic [3:0] rec_due;
    logic       correct_busy;

    tsu_clocks u_clocks (
        .core_clk      (core_clk),
        .scan_clk      (scan_clk),
        .test_mode     (test_mode),
        .core_rst_n    (core_rst_n),
        .clk_root      (clk_root),
        .clk_gated     (clk_gated),
        .rst_n         (rst_n),
        .port_enable   (port_enable),
        .frame_open    (frame_open),
        .pipe_empty    (pipe_empty),
        .core_idle     (core_idle),
        .rec_due       (rec_due),
        .correct_busy  (correct_busy),
        .port_active   (port_active),
        .egress_enabled(egress_enabled),
        .events_enable (events_enable),
        .port_clear    (port_clear)
    );

    // Register the core reset for the center units
    always_ff @(posedge clk_root) begin
        center_rst_n <= rst_n;
    end

    // Time of day

    logic        time_wr_valid;
    logic [3:0]  time_wr_addr;
    logic [31:0] time_wr_data;
    logic        time_reject;
    logic [2:0]  time_armed;
    logic        time_running;
    logic [95:0] tod;
    logic [47:0] last_step;
    logic        last_was_set;
    logic [95:0] center_tod;

    tsu_tod u_tod (
        .clk         (clk_root),
        .rst_n       (center_rst_n),
        .tod_sync    (tod_sync),
        .wr_valid    (time_wr_valid),
        .wr_addr     (time_wr_addr),
        .wr_data     (time_wr_data),
        .reject      (time_reject),
        .armed       (time_armed),
        .running     (time_running),
        .tod         (tod),
        .last_step   (last_step),
        .last_was_set(last_was_set)
    );

    // Copy the time at the center and again in each column, so every user sees T(c-2)
    always_ff @(posedge clk_root) begin
        center_tod <= tod;
    end

    // Configuration

    logic [31:0]  egress_latency;
    logic [127:0] rx_latency;
    logic [127:0] asymmetry;
    logic         verdict_valid;
    logic [1:0]   verdict_kind;
    logic [159:0] reply_data;
    logic [2:0]   reply_count;
    logic [3:0]   count_late;
    logic [3:0]   count_range;
    logic [3:0]   count_drop;
    logic [3:0]   count_rx_drop;

    // Only port 0's input register feeds the parser
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]        input_valid;
    logic [3:0][127:0] input_data;
    logic [3:0][15:0]  input_ctrl;
    /* verilator lint_on UNUSEDSIGNAL */

    tsu_cfg u_cfg (
        .clk           (clk_root),
        .rst_n         (center_rst_n),
        .in_valid      (input_valid[0]),
        .in_data       (input_data[0]),
        .in_ctrl       (input_ctrl[0]),
        .port0_enabled (egress_enabled[0]),
        .port_enable   (port_enable),
        .port_active   (port_active),
        .egress_latency(egress_latency),
        .rx_latency    (rx_latency),
        .asymmetry     (asymmetry),
        .time_wr_valid (time_wr_valid),
        .time_wr_addr  (time_wr_addr),
        .time_wr_data  (time_wr_data),
        .time_reject   (time_reject),
        .time_armed    (time_armed),
        .time_running  (time_running),
        .count_late    (count_late),
        .count_range   (count_range),
        .count_drop    (count_drop),
        .count_rx_drop (count_rx_drop),
        .verdict_valid (verdict_valid),
        .verdict_kind  (verdict_kind),
        .reply_data    (reply_data),
        .reply_count   (reply_count)
    );

    // Correction pipeline

    logic [3:0]       rec_valid;
    logic [3:0][2:0]  rec_slot;
    logic [3:0][45:0] rec_residence;
    logic [3:0][63:0] rec_cf;
    logic [3:0][15:0] rec_ck;
    logic [3:0][1:0]  rec_ck_mode;
    logic [3:0]       patch_valid;
    logic [2:0]       patch_slot;
    logic [63:0]      patch_cf;
    logic [15:0]      patch_ck;

    tsu_correct u_correct (
        .clk          (clk_gated[4]),
        .rst_n        (center_rst_n),
        .rec_valid    (rec_valid),
        .rec_slot     (rec_slot),
        .rec_residence(rec_residence),
        .rec_cf       (rec_cf),
        .rec_ck       (rec_ck),
        .rec_ck_mode  (rec_ck_mode),
        .asymmetry    (asymmetry),
        .busy         (correct_busy),
        .patch_valid  (patch_valid),
        .patch_slot   (patch_slot),
        .patch_cf     (patch_cf),
        .patch_ck     (patch_ck)
    );

    // Port columns

    for (genvar port = 0; port < 4; port++) begin : g_column
        // Select port 0 by a constant, which Icarus elaborates correctly
        localparam bit CONFIG_COLUMN = port == 0;

        logic         column_rst_n;
        logic [95:0]  column_tod;
        logic [31:0]  column_rx_latency;
        logic         column_events_enable;
        logic         column_port_clear;
        logic         column_core_idle;
        logic         column_rx_drop;
        logic         column_its_valid;
        logic [95:0]  column_its_ts;
        logic         out_write;
        logic [127:0] out_data;
        logic [15:0]  out_ctrl;
        logic         tx_fill_high;
        logic         tx_fill_low;
        logic         tx_up;
        logic         part_core_idle;
        logic         part_rx_drop;
        logic         part_its_valid;
        logic [95:0]  part_its_ts;
        logic         egress_eg_ready;
        logic         egress_frame_open;
        logic         egress_pipe_empty;
        logic         egress_rec_due;
        logic         egress_rec_valid;
        logic [2:0]   egress_rec_slot;
        logic [45:0]  egress_rec_residence;
        logic [63:0]  egress_rec_cf;
        logic [15:0]  egress_rec_ck;
        logic [1:0]   egress_rec_ck_mode;
        logic         egress_in_valid;
        logic [127:0] egress_in_data;
        logic [15:0]  egress_in_ctrl;
        logic         egress_count_late;
        logic         egress_count_range;
        logic         egress_count_drop;
        logic [9:0]   part_scan_out;
        logic [127:0] part_tx_data;
        logic [15:0]  part_tx_ctrl;
        logic         column_clk;
        logic         column_input_clk;
        logic [127:0] column_eg_data;
        logic [15:0]  column_eg_ctrl;
        logic [95:0]  column_eg_ts;
        logic         column_eg_valid;
        logic         column_enabled;
        logic         column_patch_valid;
        logic         column_rx_clk;
        logic         column_rx_rst_n;
        logic [9:0]   column_scan_in;
        logic [127:0] column_rx_data;
        logic [15:0]  column_rx_ctrl;
        logic         column_rx_valid;
        logic         column_rx_lane_wr;
        logic [4:0]   column_rx_lane_sel;
        logic [5:0]   column_rx_lane_depth;
        logic         column_rx_am_sync;
        logic [4:0]   column_rx_am_lane;
        logic         column_rx_am_slip;

        // Copy the reset and the time in the column
        // The copies of the four columns share their inputs, and keep stops
        // synthesis from merging them into one register.
        (* keep *)
        always_ff @(posedge clk_root) begin
            column_rst_n <= rst_n;
        end

        (* keep *)
        always_ff @(posedge clk_root) begin
            column_tod <= center_tod;
        end

        // Register the partition's inputs beside its pins
        always_ff @(posedge clk_root) begin
            if (!column_rst_n) begin
                column_events_enable <= 1'b0;
                column_port_clear    <= 1'b0;
            end else begin
                column_events_enable <= events_enable[port];
                column_port_clear    <= port_clear[port];
            end
        end

        always_ff @(posedge clk_root) begin
            column_rx_latency <= rx_latency[32*port +: 32];
        end

        // Register the partition's outputs, and stop stamps of an inactive port
        always_ff @(posedge clk_root) begin
            if (!column_rst_n) begin
                column_core_idle <= 1'b0;
                column_rx_drop   <= 1'b0;
                column_its_valid <= 1'b0;
            end else begin
                column_core_idle <= part_core_idle;
                column_rx_drop   <= part_rx_drop;
                column_its_valid <= part_its_valid && port_active[port];
            end
        end

        always_ff @(posedge clk_root) begin
            column_its_ts <= part_its_ts;
        end

        // Instance pins go through local nets, because Icarus does not connect a
        // pin to an array element picked by the loop index
        assign column_clk = clk_gated[port];
        assign column_input_clk = CONFIG_COLUMN ? clk_root : clk_gated[port];
        assign column_eg_data = pin_eg_data[port];
        assign column_eg_ctrl = pin_eg_ctrl[port];
        assign column_eg_ts = pin_eg_ts[port];
        assign column_eg_valid = pin_eg_valid[port];
        assign column_enabled = egress_enabled[port];
        assign column_patch_valid = patch_valid[port];
        assign column_rx_clk = pin_rx_clk[port];
        assign column_rx_rst_n = pin_rx_rst_n[port];
        assign column_scan_in = scan_in[42 + 10*port +: 10];
        assign column_rx_data = pin_rx_data[port];
        assign column_rx_ctrl = pin_rx_ctrl[port];
        assign column_rx_valid = pin_rx_valid[port];
        assign column_rx_lane_wr = pin_rx_lane_wr[port];
        assign column_rx_lane_sel = pin_rx_lane_sel[port];
        assign column_rx_lane_depth = pin_rx_lane_depth[port];
        assign column_rx_am_sync = pin_rx_am_sync[port];
        assign column_rx_am_lane = pin_rx_am_lane[port];
        assign column_rx_am_slip = pin_rx_am_slip[port];

        assign pin_eg_ready[port] = egress_eg_ready;
        assign frame_open[port] = egress_frame_open;
        assign pipe_empty[port] = egress_pipe_empty;
        assign rec_due[port] = egress_rec_due;
        assign rec_valid[port] = egress_rec_valid;
        assign rec_slot[port] = egress_rec_slot;
        assign rec_residence[port] = egress_rec_residence;
        assign rec_cf[port] = egress_rec_cf;
        assign rec_ck[port] = egress_rec_ck;
        assign rec_ck_mode[port] = egress_rec_ck_mode;
        assign input_valid[port] = egress_in_valid;
        assign input_data[port] = egress_in_data;
        assign input_ctrl[port] = egress_in_ctrl;
        assign count_late[port] = egress_count_late;
        assign count_range[port] = egress_count_range;
        assign count_drop[port] = egress_count_drop;
        assign scan_out[42 + 10*port +: 10] = part_scan_out;
        assign pin_tx_data[port] = part_tx_data;
        assign pin_tx_ctrl[port] = part_tx_ctrl;
        assign core_idle[port] = column_core_idle;
        assign count_rx_drop[port] = column_rx_drop;
        assign pin_its_valid[port] = column_its_valid;
        assign pin_its_ts[port]    = column_its_ts;

        tsu_egress #(
            .PORT(port)
        ) u_egress (
            .clk_free      (clk_root),
            .clk_port      (column_clk),
            .clk_input     (column_input_clk),
            .rst_n         (column_rst_n),
            .eg_data       (column_eg_data),
            .eg_ctrl       (column_eg_ctrl),
            .eg_ts         (column_eg_ts),
            .eg_valid      (column_eg_valid),
            .eg_ready      (egress_eg_ready),
            .tod           (column_tod),
            .egress_latency(egress_latency),
            .last_step     (last_step),
            .last_was_set  (last_was_set),
            .enabled       (column_enabled),
            .frame_open    (egress_frame_open),
            .pipe_empty    (egress_pipe_empty),
            .rec_due       (egress_rec_due),
            .rec_valid     (egress_rec_valid),
            .rec_slot      (egress_rec_slot),
            .rec_residence (egress_rec_residence),
            .rec_cf        (egress_rec_cf),
            .rec_ck        (egress_rec_ck),
            .rec_ck_mode   (egress_rec_ck_mode),
            .patch_valid   (column_patch_valid),
            .patch_slot    (patch_slot),
            .patch_cf      (patch_cf),
            .patch_ck      (patch_ck),
            .verdict_valid (CONFIG_COLUMN ? verdict_valid : 1'b0),
            .verdict_kind  (CONFIG_COLUMN ? verdict_kind : 2'd0),
            .reply_data    (CONFIG_COLUMN ? reply_data : 160'd0),
            .reply_count   (CONFIG_COLUMN ? reply_count : 3'd0),
            .in_valid      (egress_in_valid),
            .in_data       (egress_in_data),
            .in_ctrl       (egress_in_ctrl),
            .out_write     (out_write),
            .out_data      (out_data),
            .out_ctrl      (out_ctrl),
            .tx_fill_high  (tx_fill_high),
            .tx_fill_low   (tx_fill_low),
            .tx_up         (tx_up),
            .count_late    (egress_count_late),
            .count_range   (egress_count_range),
            .count_drop    (egress_count_drop)
        );

        tsu_port u_port (
            .core_clk     (column_clk),
            .rx_clk       (column_rx_clk),
            .tx_clk       (tx_clk),
            .scan_clk     (scan_clk),
            .core_rst_n   (column_rst_n),
            .rx_rst_n     (column_rx_rst_n),
            .tx_rst_n     (tx_rst_n),
            .test_mode    (test_mode),
            .scan_en      (scan_en),
            .scan_in      (column_scan_in),
            .scan_out     (part_scan_out),
            .tod          (column_tod),
            .rx_latency   (column_rx_latency),
            .events_enable(column_events_enable),
            .port_clear   (column_port_clear),
            .eg_data      (out_data),
            .eg_ctrl      (out_ctrl),
            .eg_write     (out_write),
            .tx_fill_high (tx_fill_high),
            .tx_fill_low  (tx_fill_low),
            .tx_up        (tx_up),
            .core_idle    (part_core_idle),
            .rx_drop      (part_rx_drop),
            .its_ts       (part_its_ts),
            .its_valid    (part_its_valid),
            .rx_data      (column_rx_data),
            .rx_ctrl      (column_rx_ctrl),
            .rx_valid     (column_rx_valid),
            .rx_lane_wr   (column_rx_lane_wr),
            .rx_lane_sel  (column_rx_lane_sel),
            .rx_lane_depth(column_rx_lane_depth),
            .rx_am_sync   (column_rx_am_sync),
            .rx_am_lane   (column_rx_am_lane),
            .rx_am_slip   (column_rx_am_slip),
            .tx_data      (part_tx_data),
            .tx_ctrl      (part_tx_ctrl)
        );
    end

    // The flow stitches the top's own chains and gates their outputs with test_mode
    assign scan_out[41:0] = '0;

endmodule
