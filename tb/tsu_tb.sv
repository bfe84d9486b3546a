// Trakai-TSU top-level testbench

module tsu_tb;

    import tsu_model_pkg::*;

    // Characters as {control flag, byte}
    localparam logic [8:0] IDLE      = 9'h107;
    localparam logic [8:0] START     = 9'h1FB;
    localparam logic [8:0] TERMINATE = 9'h1FD;
    localparam logic [8:0] ERROR     = 9'h1FE;

    // Bench timing margins, in core cycles unless named otherwise
    localparam int COMMIT_MARGIN   = 48;
    localparam int VERDICT_MARGIN  = 16;
    localparam int APPLY_WINDOW    = 24;
    localparam int RESET_LATENCY   = 3;
    localparam int CORE_RESTART    = 10;
    localparam int TX_RESET_DELAY  = 10;
    localparam int RX_RESTART      = 40;
    localparam int RX_SWEEP_EDGES  = 24;
    localparam int DISABLE_SETTLE  = 160;
    localparam int ENABLE_SETTLE   = 100;
    localparam int AM_PERIOD       = 24;
    localparam int IN_FLIGHT       = 220;
    localparam int RESTART_SETTLE  = 40;
    localparam int WATCHDOG_NS     = 60000;
    localparam int ENABLE_ROUNDS   = 48;
    localparam int ENABLE_STARTS   = 60;
    localparam int EVENTS_ON_LIMIT = 40;
    localparam int DRAIN_ROUNDS    = 40;

    // Launch of a Start on tx{n} after its beat was taken, in ns: the reset value of EGRESS_LATENCYn,
    // with 3.5 ns early and 1.0 ns late allowed. The late side is 2.5 ns for a frame whose Start beat
    // is taken in the first 100 cycles after eg{n}_ready rises again after a restart of its TX FIFO.
    localparam real DEPARTURE_NOMINAL      = 36.52;
    localparam real DEPARTURE_EARLY        = 3.5;
    localparam real DEPARTURE_LATE         = 1.0;
    localparam real DEPARTURE_LATE_RESTART = 2.5;
    localparam int  RESTART_CYCLES         = 100;

    // Reset lengths, in cycles of the reset's own clock
    localparam int CORE_RESET_LENGTHS[4] = '{1, 2, 5, 40};
    localparam int TX_RESET_LENGTHS[4]   = '{1, 2, 7, 60};
    localparam int TX_SWEEP_LENGTHS[7]   = '{2, 5, 9, 14, 15, 16, 20};
    localparam int TX_SWEEP_STEPS        = 42;

    // Pairs of transmit resets: the first pulse's lengths, the second's, and how far the second fall is
    // swept before and after the cycle in which eg_ready rises again after the first, in core cycles
    localparam int TX_PAIR_FIRST[3]  = '{2, 3, 6};
    localparam int TX_PAIR_SECOND[3] = '{2, 4, 9};
    localparam int TX_PAIR_EARLY     = 8;
    localparam int TX_PAIR_LATE      = 5;

    // Receive resets around an enable or a core reset, in core cycles: the release after the enable took
    // effect, and the core reset's fall after rx_rst_n{n} fell, its length, and the release after the
    // counter runs again
    localparam int RX_ENABLE_HOLDS[3] = '{40, 64, 120};
    localparam int RX_CORE_LEADS[3]   = '{2, 10, 30};
    localparam int RX_CORE_LENGTHS[3] = '{5, 12, 40};
    localparam int RX_CORE_HOLDS[3]   = '{16, 40, 100};

    // Increments armed and then written against a tod_sync, and the spacing of the two frames whose
    // corrections measure the increment in use
    localparam logic [31:0] INCR_ARMED   = 32'h0001_000A;
    localparam logic [31:0] INCR_WRITTEN = 32'h0001_0021;
    localparam int          PROBE_GAP    = 200;

    // Fates of a received Start
    localparam int START_STAMPED  = 0;
    localparam int START_OPTIONAL = 1;
    localparam int START_DROPPED  = 2;
    localparam int START_UNSEEN   = 3;

    // Reset values of the latencies
    localparam logic [31:0] EGRESS_LATENCY_RESET = 32'h0024_851F;
    localparam logic [31:0] RX_LATENCY_RESET     = 32'h0008_0000;

    // Known register values written at start-up
    localparam logic [31:0] EGRESS_LATENCY = 32'h001E_0000;
    localparam logic [31:0] RX_LATENCY[4]  = '{32'h0008_0000, 32'h0006_8000, 32'h0010_0000, 32'h0000_0000};
    localparam logic [31:0] ASYMMETRY[4]   = '{32'h0000_0000, 32'h0001_2345, 32'hFFF8_0000, 32'h7FFF_0000};

    // Stamp tolerance for the rounding of 0.64 ns times a depth, in 2^-16 ns
    localparam longint STAMP_TOLERANCE = 8;
    localparam longint STAMP_WINDOW    = 2 * 65536;

    typedef struct {
        logic [127:0] data;
        logic [15:0]  ctrl;
    } beat_t;

    // Characters of a frame as {no compare, control flag, byte}
    typedef logic [9:0] chars_t[$];

    typedef enum int {TS_RESIDENCE, TS_FIXED} ts_mode_t;

    typedef struct {
        ts_mode_t           mode;
        logic signed [63:0] residence;
        logic [95:0]        stamp;
        int                 gap;
        bit                 align;
    } plan_t;

    typedef struct {
        logic [95:0] expected;
        longint      early;
        longint      late;
        bit          epoch;
        bit          loose;
        bit          optional;
        longint      cycle;
        real         tap_time;
        longint      reset_edge;
    } stamp_t;

    typedef struct {
        int  port;
        real tap_time;
        bit  lane8;
        int  depth;
        bit  optional;
        longint reset_edge;
    } tap_event_t;

    // Frames waiting to be sent on one egress port
    class egress_source;
        logic [8:0] lanes[$];
        plan_t      plans[$];
        bit         open;
        bit         hold;

        function new();
            open = 0;
            hold = 0;
        endfunction

        function void send(bytes_t frame, bit lane8, plan_t plan);
            int target;
            target = lane8 ? 8 : 0;
            if (plan.align)
                pad_to_beat();
            while (lanes.size() % 16 != target)
                lanes.push_back(IDLE);
            lanes.push_back(START);
            repeat (6)
                lanes.push_back(9'h055);
            lanes.push_back(9'h0D5);
            foreach (frame[i])
                lanes.push_back({1'b0, frame[i]});
            lanes.push_back(TERMINATE);
            plans.push_back(plan);
        endfunction

        function void pad_to_beat();
            while (lanes.size() % 16 != 0)
                lanes.push_back(IDLE);
        endfunction

        function bit idle();
            return lanes.size() == 0 && !open;
        endfunction

        function void clear();
            lanes = {};
            plans = {};
            open = 0;
        endfunction
    endclass

    // Frames waiting to be received on one port
    class receive_source;
        logic [8:0] lanes[$];

        function void send(bytes_t frame, int lane);
            while (lanes.size() % 16 != lane)
                lanes.push_back(IDLE);
            lanes.push_back(START);
            repeat (6)
                lanes.push_back(9'h055);
            lanes.push_back(9'h0D5);
            foreach (frame[i])
                lanes.push_back({1'b0, frame[i]});
            lanes.push_back(TERMINATE);
            repeat (4)
                lanes.push_back(IDLE);
        endfunction
    endclass

    // Design under test
    logic         core_clk;
    logic [3:0]   rx_clk;
    logic         tx_clk;
    logic         scan_clk;
    logic         core_rst_n;
    logic         rx_rst_n0;
    logic         rx_rst_n1;
    logic         rx_rst_n2;
    logic         rx_rst_n3;
    logic         tx_rst_n;
    logic         tod_sync;
    logic         test_mode;
    logic         scan_en;
    logic [81:0]  scan_in;
    logic [81:0]  scan_out;
    logic [127:0] eg_data[4];
    logic [15:0]  eg_ctrl[4];
    logic [95:0]  eg_ts[4];
    logic [3:0]   eg_valid;
    logic [3:0]   eg_ready;
    logic [95:0]  its_ts[4];
    logic [3:0]   its_valid;
    logic [127:0] rx_data[4];
    logic [15:0]  rx_ctrl[4];
    logic [3:0]   rx_valid;
    logic [3:0]   rx_lane_wr;
    logic [4:0]   rx_lane_sel[4];
    logic [5:0]   rx_lane_depth[4];
    logic [3:0]   rx_am_sync;
    logic [4:0]   rx_am_lane[4];
    logic [3:0]   rx_am_slip;
    logic [127:0] tx_data[4];
    logic [15:0]  tx_ctrl[4];

    tsu dut (
        .core_clk        (core_clk),
        .rx_clk0         (rx_clk[0]),
        .rx_clk1         (rx_clk[1]),
        .rx_clk2         (rx_clk[2]),
        .rx_clk3         (rx_clk[3]),
        .tx_clk          (tx_clk),
        .scan_clk        (scan_clk),
        .core_rst_n      (core_rst_n),
        .rx_rst_n0       (rx_rst_n0),
        .rx_rst_n1       (rx_rst_n1),
        .rx_rst_n2       (rx_rst_n2),
        .rx_rst_n3       (rx_rst_n3),
        .tx_rst_n        (tx_rst_n),
        .tod_sync        (tod_sync),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .eg0_data        (eg_data[0]),
        .eg0_ctrl        (eg_ctrl[0]),
        .eg0_ts          (eg_ts[0]),
        .eg0_valid       (eg_valid[0]),
        .eg0_ready       (eg_ready[0]),
        .eg1_data        (eg_data[1]),
        .eg1_ctrl        (eg_ctrl[1]),
        .eg1_ts          (eg_ts[1]),
        .eg1_valid       (eg_valid[1]),
        .eg1_ready       (eg_ready[1]),
        .eg2_data        (eg_data[2]),
        .eg2_ctrl        (eg_ctrl[2]),
        .eg2_ts          (eg_ts[2]),
        .eg2_valid       (eg_valid[2]),
        .eg2_ready       (eg_ready[2]),
        .eg3_data        (eg_data[3]),
        .eg3_ctrl        (eg_ctrl[3]),
        .eg3_ts          (eg_ts[3]),
        .eg3_valid       (eg_valid[3]),
        .eg3_ready       (eg_ready[3]),
        .its0_ts         (its_ts[0]),
        .its0_valid      (its_valid[0]),
        .its1_ts         (its_ts[1]),
        .its1_valid      (its_valid[1]),
        .its2_ts         (its_ts[2]),
        .its2_valid      (its_valid[2]),
        .its3_ts         (its_ts[3]),
        .its3_valid      (its_valid[3]),
        .rx0_data        (rx_data[0]),
        .rx0_ctrl        (rx_ctrl[0]),
        .rx0_valid       (rx_valid[0]),
        .rx0_lane_wr     (rx_lane_wr[0]),
        .rx0_lane_sel    (rx_lane_sel[0]),
        .rx0_lane_depth  (rx_lane_depth[0]),
        .rx0_am_sync     (rx_am_sync[0]),
        .rx0_am_lane     (rx_am_lane[0]),
        .rx0_am_slip     (rx_am_slip[0]),
        .rx1_data        (rx_data[1]),
        .rx1_ctrl        (rx_ctrl[1]),
        .rx1_valid       (rx_valid[1]),
        .rx1_lane_wr     (rx_lane_wr[1]),
        .rx1_lane_sel    (rx_lane_sel[1]),
        .rx1_lane_depth  (rx_lane_depth[1]),
        .rx1_am_sync     (rx_am_sync[1]),
        .rx1_am_lane     (rx_am_lane[1]),
        .rx1_am_slip     (rx_am_slip[1]),
        .rx2_data        (rx_data[2]),
        .rx2_ctrl        (rx_ctrl[2]),
        .rx2_valid       (rx_valid[2]),
        .rx2_lane_wr     (rx_lane_wr[2]),
        .rx2_lane_sel    (rx_lane_sel[2]),
        .rx2_lane_depth  (rx_lane_depth[2]),
        .rx2_am_sync     (rx_am_sync[2]),
        .rx2_am_lane     (rx_am_lane[2]),
        .rx2_am_slip     (rx_am_slip[2]),
        .rx3_data        (rx_data[3]),
        .rx3_ctrl        (rx_ctrl[3]),
        .rx3_valid       (rx_valid[3]),
        .rx3_lane_wr     (rx_lane_wr[3]),
        .rx3_lane_sel    (rx_lane_sel[3]),
        .rx3_lane_depth  (rx_lane_depth[3]),
        .rx3_am_sync     (rx_am_sync[3]),
        .rx3_am_lane     (rx_am_lane[3]),
        .rx3_am_slip     (rx_am_slip[3]),
        .tx0_data        (tx_data[0]),
        .tx0_ctrl        (tx_ctrl[0]),
        .tx1_data        (tx_data[1]),
        .tx1_ctrl        (tx_ctrl[1]),
        .tx2_data        (tx_data[2]),
        .tx2_ctrl        (tx_ctrl[2]),
        .tx3_data        (tx_data[3]),
        .tx3_ctrl        (tx_ctrl[3])
    );

    // Run control
    string   test_name;
    real     core_period;
    real     rx_period[4];
    real     tx_period;
    int      seed;
    int      errors;
    int      error_limit;
    bit      finished;
    longint  cycle;
    longint  posedges;
    realtime cycle_edge[8];
    logic [95:0] cycle_time[8];
    longint  last_apply_cycle;
    bit      checks_on;
    bit      tod_sync_request;
    bit      trace;
    tsu_state model;

    // Egress and receive sources, per port
    egress_source  source[4];
    receive_source receive[4];

    // Expected egress stream, per port
    chars_t      expected_frames[4][$];
    int          expected_lane[4][$];
    bit          expected_lenient[4][$];
    bit          expected_abandoned[4][$];
    longint      expected_cycle[4][$];
    chars_t      expected_plain[4][$];
    bit          exp_open[4];
    bit          exp_open_lenient[4];
    bit          exp_cut[4];
    int          exp_start_lane[4];
    int          exp_preamble[4];
    logic [9:0]  exp_preamble_chars[4][7];
    bytes_t      exp_bytes[4];
    logic [95:0] exp_departure[4];
    longint      exp_cycle[4];
    logic [95:0] exp_ingress[4];
    bit          exp_epoch[4];
    logic signed [47:0] exp_last_step[4];
    bit          exp_last_was_set[4];
    logic [31:0] exp_latency[4];
    bit          exp_capture;
    bit          cfg_deferred;
    int          probe_port;
    longint      last_cfg_write_cycle;
    longint      last_cfg_read_start;
    longint      rx_latency_write_cycle;
    longint      frames_taken[4];
    logic [15:0] frame_count;
    longint      events_patched[4];
    longint      lenient_until[4];
    logic [63:0] trace_cf[4][$];
    longint      trace_cycle[4][$];

    // Observed transmit stream, per port
    bit      obs_open[4];
    int      obs_lane[4];
    chars_t  obs_chars[4];
    bytes_t  captured[$];
    longint  captured_cycles[$];
    longint  frames_seen[4];
    longint  tx_beats_seen[4];
    longint  first_tx_cycle[4];
    int      tx_ignore[4];
    bit      tx_resetting;

    // Departure of each frame's Start from tx{n}, against the cycle its Start beat was taken
    bit      departure_check[4];
    realtime obs_start_time[4];
    real     departure_low[4];
    real     departure_high[4];
    longint  departures_checked[4];
    int      ready_low_run[4];
    longint  ready_rises[4][$];
    bit      tx_window[4];
    int      tx_window_starts[4];
    int      frames_cut[4];
    int      frames_lost[4];
    int      frames_unpatched[4];
    bit      load_running;
    bit      feed_paused[4];
    longint  tx_fall_cycle;
    longint  pair_starts[4][$];

    // Throughput measurement
    bit      measuring;
    int      measure_cycles;
    longint  measure_count[4];
    longint  measure_seen[4];

    // Ready pacing checks, per port (0 off, 1 waiting for ready, 2 on)
    int          pace_state[4];
    logic [31:0] pace_history[4];
    int          pace_fill[4];
    bit          pace_low[4];
    int          pace_steady[4];
    bit          ready_must_be_low[4];
    bit          its_must_be_low[4];
    logic [95:0] its_ts_held[4];
    bit          its_ts_holding[4];
    bit          rx_disabled[4];
    int          starts_while_disabled[4];
    longint      ready_low_from;
    longint      ready_low_until;
    int          open_low_run[4];
    bit          frame_ready_check;

    // Ingress generator and expected stamps, per port
    int         rx_auto[4];
    int         rx_beat_count[4];
    int         rx_lane_now[4];
    int         rx_depth[4][20];
    bit         rx_am_pending[4];
    bit         rx_slip_pending[4];
    bit         rx_gap_pending[4];
    bit         rx_depth_pending[4];
    int         rx_depth_sel[4];
    int         rx_depth_value[4];
    int         rx_hold[4];
    bit         rx_pause[4];
    int         rx_am_jump[4];
    bit         rx_illegal_next[4];
    bit         rx_start_next[4];
    longint     rx_reset_release[4];
    realtime    rx_fall_time[4];
    longint     rx_cycles[4];
    bit         rx_in_reset[4];
    bit         rx_reset_long[4];
    bit         rx_optional_all[4];
    bit         rx_drop_unknown[4];
    tap_event_t tap_events[$];
    stamp_t     stamps[4][$];
    longint     stamps_seen[4];
    bit         stamp_collect[4];
    logic [95:0] collected_stamps[4][$];
    longint     collected_cycles[4][$];

    // Frame templates from the case files
    logic [7:0] case_memory[65536];
    bytes_t     workload_frames[$];
    int         workload_flags[$];
    bytes_t     long_frame;

    // Report a failure and stop after a few
    function automatic void fail(string message);
        $display("BENCH FAIL [%0t] %s", $realtime, message);
        errors++;
        if (errors >= error_limit)
            finished = 1;
    endfunction

    function automatic string hex_bytes(bytes_t f);
        /*verilator no_inline_task*/
        string text;
        text = "";
        foreach (f[i])
            text = {text, $sformatf("%02x", f[i])};
        return text;
    endfunction

    // ------------------------------------------------------------------
    // Clocks

    initial begin : core_clock
        realtime next_edge;
        core_clk = 0;
        next_edge = 0;
        wait (core_period > 0.0);
        forever begin
            next_edge += core_period / 2.0;
            #(next_edge - $realtime);
            core_clk = ~core_clk;
        end
    end

    initial begin : tx_clock
        realtime next_edge;
        tx_clk = 0;
        next_edge = 0.17;
        wait (tx_period > 0.0);
        forever begin
            next_edge += tx_period / 2.0;
            #(next_edge - $realtime);
            tx_clk = ~tx_clk;
        end
    end

    for (genvar n = 0; n < 4; n++) begin : rx_clocks
        initial begin
            realtime next_edge;
            rx_clk[n] = 0;
            next_edge = 0.05 + 0.23 * n;
            wait (rx_period[n] > 0.0);
            forever begin
                next_edge += rx_period[n] / 2.0;
                #(next_edge - $realtime);
                rx_clk[n] = ~rx_clk[n];
            end
        end
    end

    wire rx_clock0 = rx_clk[0];
    wire rx_clock1 = rx_clk[1];
    wire rx_clock2 = rx_clk[2];
    wire rx_clock3 = rx_clk[3];

    always @(posedge core_clk) begin
        cycle_edge[(cycle + 1) % 8] <= $realtime;
        posedges <= posedges + 1;
    end

    // Drive the reset pins from processes of the module. Verilator can miss a reset edge written from
    // the sequence class where the design derives its reset net through logic, and the design then
    // takes the reset one clock edge late.
    logic reset_level[6];
    event core_reset_change;
    event tx_reset_change;
    event rx_reset_change0;
    event rx_reset_change1;
    event rx_reset_change2;
    event rx_reset_change3;

    initial forever begin
        @(core_reset_change);
        core_rst_n = reset_level[4];
    end

    initial forever begin
        @(tx_reset_change);
        tx_rst_n = reset_level[5];
    end

    initial forever begin
        @(rx_reset_change0);
        rx_rst_n0 = reset_level[0];
    end

    initial forever begin
        @(rx_reset_change1);
        rx_rst_n1 = reset_level[1];
    end

    initial forever begin
        @(rx_reset_change2);
        rx_rst_n2 = reset_level[2];
    end

    initial forever begin
        @(rx_reset_change3);
        rx_rst_n3 = reset_level[3];
    end

    // Judge the design's assertions only once the first core reset has been released. Its registered
    // reset copies keep their power-up values for the first two edges, so the assertions would fire on
    // unreset state.
    initial begin : assertion_start
        $assertoff;
        @(negedge core_rst_n);
        @(posedge core_rst_n);
        $asserton;
    end

    function automatic void set_rx_reset(int n, logic level);
        reset_level[n] = level;
        case (n)
            0: -> rx_reset_change0;
            1: -> rx_reset_change1;
            2: -> rx_reset_change2;
            default: -> rx_reset_change3;
        endcase
    endfunction

    function automatic void set_core_reset(logic level);
        reset_level[4] = level;
        -> core_reset_change;
    endfunction

    function automatic void set_tx_reset(logic level);
        reset_level[5] = level;
        -> tx_reset_change;
    endfunction

    function automatic void set_rx_resets(logic level);
        for (int n = 0; n < 4; n++)
            set_rx_reset(n, level);
    endfunction

    function automatic logic rx_reset_level(int n);
        return reset_level[n];
    endfunction

    // ------------------------------------------------------------------
    // Lanes and beats

    function automatic logic [8:0] lane_of(logic [127:0] data, logic [15:0] ctrl, int lane);
        /*verilator no_inline_task*/
        return {ctrl[lane], data[8*lane +: 8]};
    endfunction

    function automatic beat_t make_beat(logic [8:0] lanes[16]);
        /*verilator no_inline_task*/
        beat_t beat;
        for (int i = 0; i < 16; i++) begin
            beat.data[8*i +: 8] = lanes[i][7:0];
            beat.ctrl[i] = lanes[i][8];
        end
        return beat;
    endfunction

    function automatic beat_t idle_beat();
        /*verilator no_inline_task*/
        logic [8:0] lanes[16];
        foreach (lanes[i])
            lanes[i] = IDLE;
        return make_beat(lanes);
    endfunction

    function automatic bit is_idle_beat(logic [127:0] data, logic [15:0] ctrl);
        /*verilator no_inline_task*/
        for (int i = 0; i < 16; i++)
            if (lane_of(data, ctrl, i) != IDLE)
                return 0;
        return 1;
    endfunction

    function automatic string beat_text(beat_t beat);
        /*verilator no_inline_task*/
        return $sformatf("ctrl %04x data %032x", beat.ctrl, beat.data);
    endfunction

    // ------------------------------------------------------------------
    // Frame construction

    // Load a case file into frames, checking the model against its FCS and flags
    function automatic int load_cases(string path, ref bytes_t frames[$], ref int case_flags[$],
                                      input bit config_file);
        int         position;
        int         length;
        int         count;
        bytes_t     frame;
        ptp_info_t  info;
        cfg_frame_t cfg;
        logic [7:0] flags;

        foreach (case_memory[i])
            case_memory[i] = 8'h00;
        $readmemh(path, case_memory);
        position = 0;
        count = 0;
        forever begin
            length = {24'd0, case_memory[position]} * 256 + {24'd0, case_memory[position+1]};
            if (length == 0)
                break;
            flags = case_memory[position+2];
            frame = {};
            for (int i = 0; i < length; i++)
                frame.push_back(case_memory[position + 6 + i]);

            // Compare the model's CRC with the generator's FCS
            if (fcs_good(frame) == flags[1])
                fail($sformatf("%s case %0d: model CRC %08x, case FCS %08x, flags %02x", path, count,
                               crc32(frame, 0, length - 4), fcs_of(frame), flags));

            // Compare the model's classification with the case's own
            info = classify(frame);
            if (!config_file && (info.event_frame != flags[0] ||
                (info.event_frame && (info.cf_offset != int'(case_memory[position+3]) ||
                 info.ck_offset != int'(case_memory[position+4]) || info.ck_mode != int'(case_memory[position+5])))))
                fail($sformatf("%s case %0d: model gives event %0d at %0d/%0d mode %0d", path, count,
                               info.event_frame, info.cf_offset, info.ck_offset, info.ck_mode));
            if (config_file) begin
                cfg = parse_cfg(frame);
                if (cfg.accepted != flags[2])
                    fail($sformatf("%s case %0d: model accepts %0d", path, count, cfg.accepted));
            end

            frames.push_back(frame);
            case_flags.push_back(int'(flags));
            position += 6 + length;
            count++;
        end
        $display("bench: loaded %0d cases from %s", count, path);
        return count;
    endfunction

    // Build a configuration frame
    function automatic bytes_t cfg_frame(logic [7:0] opcode, logic [15:0] addr[$], logic [31:0] data[$],
                                         logic [7:0] sequence_number);
        /*verilator no_inline_task*/
        bytes_t frame;
        frame = {8'h01, 8'h1B, 8'h19, 8'h00, 8'h00, 8'hF0, 8'h02, 8'h00, 8'h00, 8'hC0, 8'hFF, 8'hEE,
                 8'h88, 8'hB5, opcode, 8'(addr.size()), 8'h00, sequence_number};
        foreach (addr[i]) begin
            frame.push_back(addr[i][15:8]);
            frame.push_back(addr[i][7:0]);
            frame.push_back(8'h00);
            frame.push_back(8'h00);
            for (int b = 3; b >= 0; b--)
                frame.push_back(data[i][8*b +: 8]);
        end
        while (frame.size() < 60)
            frame.push_back(8'h00);
        for (int i = 0; i < 4; i++)
            frame.push_back(8'h00);
        put_fcs(frame, crc32(frame, 0, frame.size() - 4));
        return frame;
    endfunction

    // Give a frame a new correctionField and a good FCS
    function automatic bytes_t with_correction(bytes_t frame, logic [63:0] correction);
        /*verilator no_inline_task*/
        ptp_info_t info;
        bytes_t    changed;
        logic [63:0] old_cf;
        info = classify(frame);
        changed = frame;
        if (!info.event_frame)
            return changed;
        old_cf = get64(frame, info.cf_offset);
        put64(changed, info.cf_offset, correction);
        if (info.ck_mode == CK_UPDATE) begin
            put16(changed, info.ck_offset, checksum_update(get16(frame, info.ck_offset), old_cf, correction));
        end
        put_fcs(changed, crc32(changed, 0, changed.size() - 4));
        return changed;
    endfunction

    function automatic plan_t residence_plan(logic signed [63:0] residence, int gap);
        /*verilator no_inline_task*/
        plan_t plan;
        plan.mode = TS_RESIDENCE;
        plan.residence = residence;
        plan.stamp = '0;
        plan.gap = gap;
        plan.align = 0;
        return plan;
    endfunction

    function automatic plan_t fixed_plan(logic [95:0] stamp, int gap);
        /*verilator no_inline_task*/
        plan_t plan;
        plan.mode = TS_FIXED;
        plan.residence = 0;
        plan.stamp = stamp;
        plan.gap = gap;
        plan.align = 0;
        return plan;
    endfunction

    // Queue a frame on an egress port, its Start in lane 0 or 8
    function automatic void send_frame(int n, bytes_t frame, bit lane8, plan_t plan);
        source[n].send(frame, lane8, plan);
    endfunction

    // Queue a frame with the usual residence of a few hundred ns
    function automatic void send_event(int n, bytes_t frame, bit lane8, int gap);
        send_frame(n, frame, lane8, residence_plan(64'(200 + $urandom_range(0, 600)) * 65536 +
                                                   64'($urandom_range(0, 65535) & 32'hFFFE), gap));
    endfunction

    function automatic bytes_t random_event_template();
        int index;
        do
            index = $urandom_range(0, workload_frames.size() - 1);
        while (!workload_flags[index][0]);
        return workload_frames[index];
    endfunction

    function automatic bytes_t random_template();
        return workload_frames[$urandom_range(0, workload_frames.size() - 1)];
    endfunction

    // ------------------------------------------------------------------
    // Expected egress stream

    function automatic chars_t frame_chars(bytes_t frame);
        /*verilator no_inline_task*/
        chars_t chars;
        chars.push_back({1'b0, START});
        repeat (6)
            chars.push_back(10'h055);
        chars.push_back(10'h0D5);
        foreach (frame[i])
            chars.push_back({2'b00, frame[i]});
        chars.push_back({1'b0, TERMINATE});
        return chars;
    endfunction

    // Work out what a completed frame leaves as, by the specification
    function automatic void finish_frame(int n);
        bytes_t             frame;
        bytes_t             changed;
        chars_t             chars;
        cfg_frame_t         cfg;
        ptp_info_t          info;
        bit                 valid;
        bit                 blank;
        bit                 wild_reply;
        logic signed [63:0] residence_value;
        logic [95:0]        departure;
        logic [31:0]        value;
        int                 index;
        chars_t             plain;

        frame = exp_bytes[n];
        changed = frame;
        blank = 0;
        wild_reply = 0;
        frames_taken[n]++;
        cfg.kind = CFG_NONE;
        if (n == 0)
            cfg = parse_cfg(frame);

        if (n == 0 && cfg.kind == CFG_WRITE) begin
            blank = 1;
            last_cfg_write_cycle = cycle;
            if (cfg.accepted && !cfg_deferred) begin
                for (int i = 0; i < cfg.count; i++) begin
                    model.write(cfg.addr[i], cfg.data[i]);

                    // The new latency reaches the stamps at a time the interface leaves open
                    if ({cfg.addr[i][15:4], 4'd0} == ADDR_RX_LATENCY)
                        rx_latency_write_cycle = cycle;
                end
            end else if (!cfg.accepted) begin
                model.count(COUNT_CFG_REJECT);
            end
        end else if (n == 0 && !model.port_enable[0]) begin
            blank = 1;
            model.count(COUNT_DROP);
        end else if (n == 0 && cfg.kind == CFG_READ && cfg.accepted) begin
            last_cfg_read_start = exp_cycle[n];
            changed[16] = 8'h80;
            for (int i = 0; i < cfg.count; i++) begin
                value = model.read(cfg.addr[i]);
                index = model.counter_at(cfg.addr[i]);
                if (exp_capture || (index >= 0 && model.counter_unknown[index]))
                    wild_reply = 1;
                put32(changed, 22 + 8 * i, value);
            end
            mend_fcs(changed, frame);
        end else if (n == 0 && cfg.kind != CFG_NONE) begin
            model.count(COUNT_CFG_REJECT);
        end else begin
            info = classify(frame);
            if (info.event_frame) begin
                departure = departure_time(exp_departure[n], exp_latency[n], exp_start_lane[n] == 8);
                residence_value = residence(departure, exp_ingress[n], exp_epoch[n], exp_last_step[n],
                                            exp_last_was_set[n], valid);
                if (trace)
                    $display("bench: eg%0d frame at cycle %0d, departure %h, ingress %h, residence %0d, %s", n,
                             exp_cycle[n], departure, exp_ingress[n], residence_value, valid ? "patched" : "rejected");
                if (valid) begin
                    changed = patch_event(frame, info, residence_value + 64'($signed(model.asymmetry[n])));
                    events_patched[n]++;
                end else begin
                    model.count(COUNT_ERR_RANGE + n);
                end
            end
        end

        // A consumed or dropped frame leaves nothing but Idle characters
        if (blank)
            return;
        if (exp_cut[n]) begin
            exp_cut[n] = 0;
            return;
        end
        if (trace)
            trace_frame("expected", n, changed);
        chars = frame_chars(changed);
        for (int i = 0; i < 7; i++)
            chars[1 + i] = exp_preamble_chars[n][i];

        // Mark the patch and FCS of an event frame whose correction a run measures itself
        if (n != 0 && n == probe_port && info.event_frame && valid) begin
            for (int i = 0; i < 8; i++)
                chars[8 + info.cf_offset + i][9] = 1;
            if (info.ck_mode != CK_NONE)
                for (int i = 0; i < 2; i++)
                    chars[8 + info.ck_offset + i][9] = 1;
            for (int b = 1; b <= 4; b++)
                chars[chars.size() - 1 - b][9] = 1;
        end

        // Mark the data fields and FCS of a reply whose values the bench cannot know
        if (wild_reply) begin
            for (int i = 0; i < cfg.count; i++)
                for (int b = 0; b < 4; b++)
                    chars[8 + 22 + 8 * i + b][9] = 1;
            for (int b = 1; b <= 4; b++)
                chars[chars.size() - 1 - b][9] = 1;
        end
        expected_frames[n].push_back(chars);
        expected_lane[n].push_back(exp_start_lane[n]);
        expected_lenient[n].push_back(exp_open_lenient[n]);
        expected_abandoned[n].push_back(0);
        expected_cycle[n].push_back(exp_cycle[n]);

        // Keep the frame as taken, since a patched frame caught in a restart may leave without its patch
        plain = {};
        if (changed != frame) begin
            plain = frame_chars(frame);
            for (int i = 0; i < 7; i++)
                plain[1 + i] = exp_preamble_chars[n][i];
        end
        expected_plain[n].push_back(plain);
        if (trace)
            $display("bench: eg%0d expects the frame taken at cycle %0d: %s", n, exp_cycle[n], chars_text(chars, 0, 60));
    endfunction

    // Record a beat taken on eg{n}
    function automatic void take_beat(int n, beat_t beat, logic [95:0] stamp);
        logic [8:0] value;
        if (trace && !is_idle_beat(beat.data, beat.ctrl))
            $display("bench: eg%0d beat taken at cycle %0d: %s", n, cycle, beat_text(beat));
        for (int lane = 0; lane < 16; lane++) begin
            value = lane_of(beat.data, beat.ctrl, lane);
            if (!exp_open[n]) begin
                if (value == START) begin
                    if (tx_window[n])
                        tx_window_starts[n]++;
                    exp_open[n] = 1;
                    exp_open_lenient[n] = cycle <= lenient_until[n];
                    exp_start_lane[n] = lane;
                    exp_preamble[n] = 0;
                    exp_bytes[n] = {};
                    exp_departure[n] = model.tod();
                    exp_cycle[n] = cycle;
                    exp_ingress[n] = stamp;
                    exp_epoch[n] = model.epoch;
                    exp_last_step[n] = model.last_step;
                    exp_last_was_set[n] = model.last_was_set;
                    exp_latency[n] = model.egress_latency;
                end
            end else if (value == TERMINATE) begin
                exp_open[n] = 0;
                finish_frame(n);
            end else if (exp_preamble[n] < 7) begin
                exp_preamble_chars[n][exp_preamble[n]] = {1'b0, value};
                exp_preamble[n]++;
            end else begin
                exp_bytes[n].push_back(value[7:0]);
            end
        end
        if (cycle <= lenient_until[n] && exp_open[n])
            exp_open_lenient[n] = 1;
    endfunction

    // Mark every frame in flight on a port as allowed to be cut or lost by a reset
    function automatic void mark_lenient(int n);
        foreach (expected_lenient[n][i])
            expected_lenient[n][i] = 1;
        if (exp_open[n])
            exp_open_lenient[n] = 1;
    endfunction

    // Close a frame that the switch gave up in a reset, of which only a cut copy may leave
    function automatic void abandon_frame(int n);
        chars_t chars;
        chars_t none;
        if (!exp_open[n])
            return;
        exp_open[n] = 0;
        if (exp_cut[n]) begin
            exp_cut[n] = 0;
            return;
        end
        chars = frame_chars(exp_bytes[n]);
        void'(chars.pop_back());
        for (int i = 8 + 12; i < chars.size(); i++)
            chars[i][9] = 1;
        expected_frames[n].push_back(chars);
        expected_lane[n].push_back(exp_start_lane[n]);
        expected_lenient[n].push_back(1);
        expected_abandoned[n].push_back(1);
        expected_cycle[n].push_back(exp_cycle[n]);
        expected_plain[n].push_back(none);
        if (trace)
            $display("bench: eg%0d gave up the frame taken at cycle %0d", n, exp_cycle[n]);
    endfunction

    // Compare a cut frame that left while the switch was still sending it with what is known of it
    function automatic bit cut_open_frame(int n);
        chars_t known;
        int     difference;
        if (!exp_open[n] || !exp_open_lenient[n] || exp_cut[n] || obs_lane[n] != exp_start_lane[n])
            return 0;
        known = frame_chars(exp_bytes[n]);
        void'(known.pop_back());
        for (int i = 8 + 12; i < known.size(); i++)
            known[i][9] = 1;
        for (int i = known.size(); i < obs_chars[n].size(); i++)
            known.push_back(10'h200);
        difference = first_difference(obs_chars[n], known, 1);
        if (difference >= 0)
            return 0;
        exp_cut[n] = 1;
        return 1;
    endfunction

    // ------------------------------------------------------------------
    // Observed transmit stream

    // Pair the correctionFields of event frames on both sides when tracing
    function automatic void trace_frame(string side, int n, bytes_t frame);
        ptp_info_t   info;
        logic [63:0] seen;
        info = classify(frame);
        if (!info.event_frame)
            return;
        if (side == "expected") begin
            trace_cf[n].push_back(get64(frame, info.cf_offset));
            trace_cycle[n].push_back(exp_cycle[n]);
            return;
        end
        seen = get64(frame, info.cf_offset);
        if (trace_cf[n].size() == 0) begin
            $display("bench: tx%0d event frame with correctionField %h not expected", n, seen);
            return;
        end
        if (seen != trace_cf[n][0])
            $display("bench: tx%0d frame taken at cycle %0d: correctionField %h, expected %h, off by %0d", n,
                     trace_cycle[n][0], seen, trace_cf[n][0], $signed(seen - trace_cf[n][0]));
        void'(trace_cf[n].pop_front());
        void'(trace_cycle[n].pop_front());
    endfunction

    function automatic bytes_t mac_bytes(chars_t chars);
        /*verilator no_inline_task*/
        bytes_t frame;
        for (int i = 8; i < chars.size() - 1; i++)
            frame.push_back(chars[i][7:0]);
        return frame;
    endfunction

    // First position at which an observed frame leaves the expected one, or -1
    function automatic int first_difference(chars_t seen, chars_t want, bit cut);
        /*verilator no_inline_task*/
        int length;
        length = cut ? seen.size() - 1 : seen.size();
        if (!cut && seen.size() != want.size())
            return seen.size() < want.size() ? seen.size() : want.size();
        if (cut && length > want.size())
            return want.size();
        for (int i = 0; i < length; i++)
            if (!want[i][9] && seen[i][8:0] != want[i][8:0])
                return i;
        return -1;
    endfunction

    function automatic string chars_text(chars_t chars, int from, int count);
        /*verilator no_inline_task*/
        string text;
        text = "";
        for (int i = from; i < from + count && i < chars.size(); i++)
            text = {text, chars[i][8] ? $sformatf("<%02x>", chars[i][7:0]) : $sformatf("%02x", chars[i][7:0])};
        return text;
    endfunction

    // Note the cycle in which eg{n}_ready rises after a restart. The pacer never holds ready low for two
    // cycles in a row, so a longer low run is a reset, a restart or a disable.
    function automatic void note_ready(int n);
        if (eg_ready[n] !== 1'b1) begin
            ready_low_run[n]++;
            if (ready_low_run[n] >= 2)
                tx_window[n] = 0;
            return;
        end
        if (ready_low_run[n] >= 2) begin
            ready_rises[n].push_back(cycle);
            if (ready_rises[n].size() > 8)
                void'(ready_rises[n].pop_front());
        end
        ready_low_run[n] = 0;
    endfunction

    function automatic bit after_restart(int n, longint taken_cycle);
        foreach (ready_rises[n][i])
            if (taken_cycle >= ready_rises[n][i] && taken_cycle < ready_rises[n][i] + RESTART_CYCLES)
                return 1;
        return 0;
    endfunction

    // Hold the Start's launch on tx{n} to the latency that EGRESS_LATENCYn's reset value stands for
    // The launching tx_clk edge is compared with the core edge that took the Start beat. Both lanes
    // are launched with their beat, and lane 8's 0.64 ns is added on both sides.
    function automatic void check_departure(int n, longint taken_cycle);
        real latency;
        real late;
        late = after_restart(n, taken_cycle) ? DEPARTURE_LATE_RESTART : DEPARTURE_LATE;
        latency = (obs_start_time[n] - (real'(taken_cycle) + 0.5) * core_period);
        departures_checked[n]++;
        if (latency < departure_low[n])
            departure_low[n] = latency;
        if (latency > departure_high[n])
            departure_high[n] = latency;
        if (trace)
            $display("bench: tx%0d Start of the frame taken at cycle %0d left %.2f ns after its beat", n, taken_cycle,
                     latency);
        if (latency < DEPARTURE_NOMINAL - DEPARTURE_EARLY || latency > DEPARTURE_NOMINAL + late)
            fail($sformatf("tx%0d: the frame taken at cycle %0d left whole with its Start %.2f ns after its beat, outside %.2f to %.2f ns",
                           n, taken_cycle, latency, DEPARTURE_NOMINAL - DEPARTURE_EARLY, DEPARTURE_NOMINAL + late));
    endfunction

    // Leave out the bytes of a cut frame that a restart leaves open
    // A restart can cut a frame before its Terminate beat was taken, so that its FCS was never mended, and
    // a frame whose patch was dropped goes out unchanged ahead of its Error character.
    function automatic chars_t cut_pattern(chars_t chars);
        /*verilator no_inline_task*/
        chars_t    pattern;
        ptp_info_t info;
        pattern = chars;
        if (chars.size() < 8 + 64 + 1)
            return pattern;
        for (int i = chars.size() - 5; i < chars.size() - 1; i++)
            pattern[i][9] = 1;
        info = classify(mac_bytes(chars));
        if (!info.event_frame)
            return pattern;
        for (int i = 0; i < 8; i++)
            pattern[8 + info.cf_offset + i][9] = 1;
        if (info.ck_mode != CK_NONE)
            for (int i = 0; i < 2; i++)
                pattern[8 + info.ck_offset + i][9] = 1;
        return pattern;
    endfunction

    // Match a frame that left on tx{n} with the next expected frame
    function automatic void match_frame(int n, bit cut);
        chars_t want;
        int     difference;
        bit     wild;
        frames_seen[n]++;
        while (expected_frames[n].size() > 0) begin
            want = expected_frames[n][0];
            if (cut)
                want = cut_pattern(want);
            difference = first_difference(obs_chars[n], want, cut);
            if (difference < 0 && obs_lane[n] == expected_lane[n][0] && (!cut || expected_lenient[n][0]) &&
                (cut || !expected_abandoned[n][0])) begin
                wild = 0;
                foreach (want[i])
                    if (want[i][9])
                        wild = 1;
                if (wild && !cut) begin
                    if (!fcs_good(mac_bytes(obs_chars[n])))
                        fail($sformatf("tx%0d: frame taken at cycle %0d leaves with a bad FCS: %s", n, expected_cycle[n][0],
                                       hex_bytes(mac_bytes(obs_chars[n]))));
                    captured.push_back(mac_bytes(obs_chars[n]));
                    captured_cycles.push_back(expected_cycle[n][0]);
                end
                if (trace && !cut)
                    trace_frame("tx", n, mac_bytes(obs_chars[n]));
                if (departure_check[n] && !cut)
                    check_departure(n, expected_cycle[n][0]);
                if (cut)
                    frames_cut[n]++;
                if (trace)
                    $display("bench: tx%0d frame of %0d characters matches the frame taken at cycle %0d%s", n,
                             obs_chars[n].size(), expected_cycle[n][0], cut ? ", cut by an Error character" : "");
                pop_expected(n);
                return;
            end

            // A patched frame caught in a restart may leave unchanged, its patch counted in ERR_LATEn
            if (expected_lenient[n][0] && !cut && expected_plain[n][0].size() > 0 && obs_lane[n] == expected_lane[n][0] &&
                first_difference(obs_chars[n], expected_plain[n][0], 0) < 0) begin
                model.count(COUNT_ERR_LATE + n);
                frames_unpatched[n]++;
                if (departure_check[n])
                    check_departure(n, expected_cycle[n][0]);
                if (trace)
                    $display("bench: tx%0d frame of %0d characters matches the frame taken at cycle %0d, without its patch", n,
                             obs_chars[n].size(), expected_cycle[n][0]);
                pop_expected(n);
                return;
            end

            // A frame caught in a reset may be dropped whole if its Start had not left
            if (expected_lenient[n][0]) begin
                if (trace)
                    $display("bench: tx%0d: frame taken at cycle %0d was lost in a reset", n, expected_cycle[n][0]);
                frames_lost[n]++;
                pop_expected(n);
                continue;
            end

            if (cut)
                fail($sformatf("tx%0d: frame taken at cycle %0d was cut with an Error character at byte %0d", n,
                               expected_cycle[n][0], obs_chars[n].size() - 1));
            else if (obs_lane[n] != expected_lane[n][0])
                fail($sformatf("tx%0d: frame taken at cycle %0d starts in lane %0d, expected lane %0d", n,
                               expected_cycle[n][0], obs_lane[n], expected_lane[n][0]));
            else
                fail($sformatf("tx%0d: frame taken at cycle %0d differs at wire byte %0d (%0d long, expected %0d): got %s, expected %s",
                               n, expected_cycle[n][0], difference, obs_chars[n].size(), want.size(),
                               chars_text(obs_chars[n], difference > 4 ? difference - 4 : 0, 16),
                               chars_text(want, difference > 4 ? difference - 4 : 0, 16)));
            pop_expected(n);
            return;
        end
        if (cut && cut_open_frame(n))
            return;
        fail($sformatf("tx%0d: unexpected frame %s", n, chars_text(obs_chars[n], 0, 32)));
    endfunction

    function automatic void pop_expected(int n);
        void'(expected_frames[n].pop_front());
        void'(expected_lane[n].pop_front());
        void'(expected_lenient[n].pop_front());
        void'(expected_abandoned[n].pop_front());
        void'(expected_cycle[n].pop_front());
        void'(expected_plain[n].pop_front());
    endfunction

    function automatic bit lenient_pending(int n);
        if (tx_resetting || exp_open_lenient[n])
            return 1;
        foreach (expected_lenient[n][i])
            if (expected_lenient[n][i])
                return 1;
        return 0;
    endfunction

    // Follow the frames of one transmit beat
    function automatic void observe_beat(int n, logic [127:0] data, logic [15:0] ctrl);
        logic [8:0] value;
        for (int lane = 0; lane < 16; lane++) begin
            value = lane_of(data, ctrl, lane);
            if (!obs_open[n]) begin
                if (value == START && (lane == 0 || lane == 8)) begin
                    obs_open[n] = 1;
                    obs_lane[n] = lane;
                    obs_chars[n] = {{1'b0, value}};
                    obs_start_time[n] = $realtime - tx_period / 2.0;
                end else if (value != IDLE && !(value == ERROR && lenient_pending(n))) begin
                    fail($sformatf("tx%0d: character %03x outside a frame in lane %0d", n, value, lane));
                end
            end else begin
                obs_chars[n].push_back({1'b0, value});
                if (value == TERMINATE || value == ERROR) begin
                    obs_open[n] = 0;
                    match_frame(n, value == ERROR);
                end
            end
        end
    endfunction

    always @(negedge tx_clk) begin
        logic [127:0] data;
        logic [15:0]  ctrl;
        if (checks_on && !finished) begin
            for (int n = 0; n < 4; n++) begin
                data = tx_data[n];
                ctrl = tx_ctrl[n];

                // Skip the transmit register's reset value while the reset is active, but never inside
                // a frame, where zero bytes are data
                if ((!tx_rst_n || tx_ignore[n] > 0) && !obs_open[n] && ctrl == 16'd0 && data == '0) begin
                    if (tx_ignore[n] > 0)
                        tx_ignore[n]--;
                    continue;
                end
                if (tx_ignore[n] > 0)
                    tx_ignore[n]--;
                if ($isunknown({data, ctrl})) begin
                    fail($sformatf("tx%0d: unknown value", n));
                    continue;
                end
                tx_beats_seen[n]++;
                if (!is_idle_beat(data, ctrl)) begin
                    if (first_tx_cycle[n] < 0)
                        first_tx_cycle[n] = cycle;
                    if (trace)
                        $display("bench: tx%0d beat %0d at cycle %0d: ctrl %04x data %032x", n, tx_beats_seen[n], cycle,
                                 ctrl, data);
                end
                observe_beat(n, data, ctrl);
            end
        end
    end

    // ------------------------------------------------------------------
    // Ingress

    // Core cycle during which a moment of the run falls, and whether it is close to either edge
    function automatic longint cycle_at(realtime moment, output bit near_start, output bit near_end);
        longint  k;
        realtime next_start;
        for (k = cycle; k > cycle - 7 && k > 0; k--)
            if (cycle_edge[k % 8] <= moment)
                break;
        next_start = cycle_edge[k % 8] + core_period;
        near_start = (moment - cycle_edge[k % 8]) < 0.003;
        near_end = (next_start - moment) < 0.003;
        return k;
    endfunction

    // Turn received Starts into expected stamps once their cycle is known
    function automatic void resolve_taps();
        tap_event_t  tap;
        stamp_t      entry;
        longint      at_cycle;
        bit          near_start;
        bit          near_end;
        logic signed [63:0] correction;
        while (tap_events.size() > 0 && tap_events[0].tap_time <= $realtime) begin
            tap = tap_events.pop_front();
            at_cycle = cycle_at(tap.tap_time, near_start, near_end);
            correction = 64'(RX_LATENCY_RESET) - 64'(model.rx_latency[tap.port]) -
                         64'(tap.depth) * 64'(LANE8_DELAY);
            if (tap.lane8)
                correction += 64'(LANE8_DELAY);
            entry.expected = time_add(cycle_time[at_cycle % 8], correction);
            entry.epoch = model.epoch;
            entry.loose = !model.running || (at_cycle - last_apply_cycle) < APPLY_WINDOW ||
                          (at_cycle - rx_latency_write_cycle) < COMMIT_MARGIN;

            // An rx edge within a few ps of a core edge may count in either cycle
            entry.early = near_start ? -longint'(model.incr) : 0;
            entry.late = near_end ? longint'(model.incr) : 0;
            entry.optional = tap.optional;
            entry.cycle = at_cycle;
            entry.tap_time = tap.tap_time;
            entry.reset_edge = tap.reset_edge;
            stamps[tap.port].push_back(entry);
            if (trace)
                $display("bench: its%0d expects %h for the Start sampled at %0t in cycle %0d (depth %0d)%s", tap.port,
                         entry.expected, tap.tap_time, at_cycle, tap.depth, entry.loose ? ", any value" : "");
        end
    endfunction

    function automatic bit stamp_fits(stamp_t entry, logic [95:0] stamp);
        longint difference;
        longint increment;
        longint offset;
        longint residue;
        if (entry.loose)
            return 1;
        difference = time_diff(without_epoch(stamp), without_epoch(entry.expected));
        if (difference < entry.early - STAMP_TOLERANCE || difference > entry.late + STAMP_WINDOW + STAMP_TOLERANCE ||
            stamp[0] != entry.epoch)
            return 0;

        // Hold the stamp to the counter's own values as well. The stamp is the time of one core cycle with
        // fixed corrections, so it lies a whole number of increments after the expected value, and a wrong
        // depth or lane correction shows even inside the 2 ns window.
        increment = longint'(model.incr);
        offset = difference + 4 * increment;
        residue = offset - increment * ((offset + increment / 2) / increment);
        return residue >= -STAMP_TOLERANCE && residue <= STAMP_TOLERANCE;
    endfunction

    // Name the rx_clk{n} edge that sampled a Start soon after a receive reset
    function automatic string reset_edge_text(int n, stamp_t entry);
        if (entry.reset_edge > RX_SWEEP_EDGES)
            return "";
        return $sformatf(", at the rx_clk%0d edge %0d after rx_rst_n%0d rose", n, entry.reset_edge, n);
    endfunction

    // Check one stamp against the expected ones, in order
    function automatic void check_stamp(int n, logic [95:0] stamp);
        stamp_t entry;
        stamps_seen[n]++;
        if (trace)
            $display("bench: its%0d stamp %h in cycle %0d", n, stamp, cycle);

        // Keep the stamp for a run that judges the whole sequence at its end
        if (stamp_collect[n]) begin
            collected_stamps[n].push_back(stamp);
            collected_cycles[n].push_back(cycle);
            return;
        end
        while (stamps[n].size() > 0) begin
            entry = stamps[n][0];
            if (stamp_fits(entry, stamp)) begin
                void'(stamps[n].pop_front());
                return;
            end
            if (!entry.optional)
                break;
            void'(stamps[n].pop_front());
            if (!rx_drop_unknown[n])
                model.count(COUNT_RX_DROP + n);
            if (trace)
                $display("bench: its%0d has no stamp for the Start sampled at %0t, which may be left out", n,
                         entry.tap_time);
        end
        if (stamps[n].size() == 0) begin
            fail($sformatf("its%0d: unexpected stamp %h", n, stamp));
            return;
        end

        // Report a missing stamp once, if this one belongs to a later Start
        for (int i = 1; i < stamps[n].size(); i++) begin
            if (stamp_fits(stamps[n][i], stamp)) begin
                fail($sformatf("its%0d: no stamp for the Start sampled at %0t (expected %h)%s", n, stamps[n][0].tap_time,
                               stamps[n][0].expected, reset_edge_text(n, stamps[n][0])));
                for (int j = 0; j <= i; j++)
                    void'(stamps[n].pop_front());
                return;
            end
        end
        fail($sformatf("its%0d: stamp %h (epoch %0d), expected %h plus whole cycles up to 2 ns (epoch %0d), off by %0d",
                       n, stamp, stamp[0], stamps[n][0].expected, stamps[n][0].epoch,
                       time_diff(without_epoch(stamp), without_epoch(stamps[n][0].expected))));
        void'(stamps[n].pop_front());
    endfunction

    function automatic int illegal_lane();
        /*verilator no_inline_task*/
        int lane;
        lane = $urandom_range(1, 14);
        return lane == 8 ? 15 : lane;
    endfunction

    // What happens to a Start around a receive reset, by the edge that samples it after the reset
    function automatic int start_verdict(int n, bit in_reset, longint edge_number);
        if (in_reset || edge_number <= 2)
            return START_UNSEEN;
        if (rx_reset_long[n]) begin
            if (edge_number <= 5)
                return START_DROPPED;
            if (edge_number <= 7)
                return START_OPTIONAL;
        end else if (edge_number <= RX_RESTART) begin
            return START_OPTIONAL;
        end
        return START_STAMPED;
    endfunction

    // Drive one receive beat and note its Starts
    function automatic void rx_step(int n);
        logic [8:0] lanes[16];
        logic [8:0] value;
        bit         valid;
        int         block_lane;
        tap_event_t tap;
        bit         in_reset;
        longint     edge_number;
        int         verdict;
        bit         illegal_counted;

        rx_cycles[n]++;
        in_reset = !rx_reset_level(n);
        if (in_reset) begin
            rx_in_reset[n] = 1;
        end else if (rx_in_reset[n]) begin
            rx_in_reset[n] = 0;
            rx_reset_release[n] = rx_cycles[n];
            for (int i = 0; i < 20; i++)
                rx_depth[n][i] = 0;
        end
        edge_number = rx_cycles[n] - rx_reset_release[n] + 1;

        // Mark the lanes again once the tracker sees beats after a reset
        if (edge_number == 3)
            rx_am_pending[n] = 1;

        // Keep a stream of received frames going
        if (rx_auto[n] > 0 && receive[n].lanes.size() < 32 && rx_hold[n] == 0 && !rx_pause[n]) begin
            if (rx_illegal_next[n]) begin
                receive[n].send(random_template(), illegal_lane());
                rx_illegal_next[n] = 0;
            end else begin
                receive[n].send(random_template(), ($urandom_range(0, 1) == 1) ? 8 : 0);
            end
        end
        if (rx_start_next[n] && !in_reset) begin
            while (receive[n].lanes.size() % 16 != 0)
                receive[n].lanes.push_back(IDLE);
            receive[n].send(random_template(), 0);
            rx_start_next[n] = 0;
        end

        valid = 1;
        if (rx_gap_pending[n] && (receive[n].lanes.size() == 0 || receive[n].lanes[0] == IDLE)) begin
            valid = 0;
            rx_gap_pending[n] = 0;
            rx_am_pending[n] = 1;
        end
        for (int i = 0; i < 16; i++)
            lanes[i] = (valid && receive[n].lanes.size() > 0) ? receive[n].lanes.pop_front() : IDLE;
        if (rx_hold[n] > 0)
            rx_hold[n]--;

        // Alignment markers and lane rotation
        rx_am_sync[n] = 0;
        rx_am_slip[n] = 0;
        rx_am_lane[n] = 5'($urandom_range(0, 19));
        if (valid) begin
            rx_beat_count[n]++;
            if (rx_am_pending[n] || rx_beat_count[n] % AM_PERIOD == 0) begin
                rx_lane_now[n] = rx_am_jump[n] >= 0 ? rx_am_jump[n] : (rx_lane_now[n] + 2) % 20;
                rx_am_sync[n] = 1;
                rx_am_lane[n] = 5'(rx_lane_now[n]);
                rx_am_pending[n] = 0;
                rx_am_jump[n] = -1;
            end else if (rx_slip_pending[n]) begin
                rx_am_slip[n] = 1;
                rx_lane_now[n] = (rx_lane_now[n] + 3) % 20;
                rx_slip_pending[n] = 0;
            end else begin
                rx_lane_now[n] = (rx_lane_now[n] + 2) % 20;
            end
        end

        // Deskew depth updates
        rx_lane_wr[n] = 0;
        rx_lane_sel[n] = 5'($urandom_range(0, 31));
        rx_lane_depth[n] = 6'($urandom_range(0, 63));
        if (rx_depth_pending[n]) begin
            rx_lane_wr[n] = 1;
            rx_lane_sel[n] = 5'(rx_depth_sel[n]);
            rx_lane_depth[n] = 6'(rx_depth_value[n]);
            rx_depth_pending[n] = 0;
            rx_hold[n] = 6;
        end

        // Drive the beat
        for (int i = 0; i < 16; i++) begin
            rx_data[n][8*i +: 8] = lanes[i][7:0];
            rx_ctrl[n][i] = lanes[i][8];
        end
        rx_valid[n] = valid;
        if (!valid) begin
            rx_data[n] = {$urandom, $urandom, $urandom, $urandom};
            rx_ctrl[n] = 16'($urandom);

            // Put Start characters in a beat without valid, which must be neither stamped nor counted
            rx_data[n][7:0] = START[7:0];
            rx_ctrl[n][0] = 1'b1;
            if ($urandom_range(0, 1) == 1) begin
                rx_data[n][71:64] = START[7:0];
                rx_ctrl[n][8] = 1'b1;
            end
        end

        // Note every Start that the tap will sample
        // Starts outside lanes 0 and 8 count once per beat, however many the beat holds.
        if (valid) begin
            illegal_counted = 0;
            for (int i = 0; i < 16; i++) begin
                value = lanes[i];
                if (value != START)
                    continue;
                verdict = start_verdict(n, in_reset, edge_number);
                if (trace && verdict >= START_DROPPED)
                    $display("bench: rx%0d Start at rx edge %0d (%0d after reset) %s", n, rx_cycles[n], edge_number,
                             verdict == START_DROPPED ? "dropped and counted" : "not seen");
                if (verdict == START_UNSEEN)
                    continue;
                if (i != 0 && i != 8) begin
                    if (!rx_drop_unknown[n] && !illegal_counted)
                        model.count(COUNT_RX_DROP + n);
                    illegal_counted = 1;
                    continue;
                end
                if (verdict == START_DROPPED) begin
                    if (!rx_drop_unknown[n])
                        model.count(COUNT_RX_DROP + n);
                    continue;
                end
                if (rx_disabled[n]) begin
                    starts_while_disabled[n]++;
                    continue;
                end
                block_lane = (i == 0) ? rx_lane_now[n] : (rx_lane_now[n] + 1) % 20;
                tap.port = n;
                tap.tap_time = $realtime + rx_period[n] / 2.0;
                tap.lane8 = (i == 8);
                tap.depth = rx_depth[n][block_lane];
                tap.optional = rx_optional_all[n] || verdict == START_OPTIONAL;
                tap.reset_edge = edge_number;
                tap_events.push_back(tap);
                if (trace)
                    $display("bench: rx%0d Start in lane %0d at rx edge %0d (%0d after reset), %s", n, i, rx_cycles[n],
                             edge_number, tap.optional ? "optional" : "must be stamped");
            end
        end
        if (rx_lane_wr[n])
            rx_depth[n][rx_lane_sel[n] % 20] = int'(rx_lane_depth[n]);
    endfunction

    for (genvar n = 0; n < 4; n++) begin : rx_drivers
        always @(negedge rx_clk[n])
            if (rx_period[n] > 0.0 && !finished && $realtime > 0.0)
                rx_step(n);
    end

    // ------------------------------------------------------------------
    // Core cycle

    function automatic logic [95:0] stamp_for(plan_t plan, bit lane8);
        logic [95:0] departure;
        logic [95:0] ingress;
        if (plan.mode == TS_FIXED)
            return plan.stamp;
        departure = departure_time(model.tod(), model.egress_latency, lane8);
        ingress = time_add(departure, -plan.residence);
        return {ingress[95:1], model.epoch};
    endfunction

    function automatic bit aligned_start_ready();
        for (int n = 0; n < 4; n++) begin
            if (!eg_ready[n] || source[n].open || source[n].lanes.size() == 0 || source[n].plans.size() == 0)
                return 0;
            if (!source[n].plans[0].align)
                return 0;
        end
        return 1;
    endfunction

    function automatic void drive_port(int n, bit release_aligned);
        logic [8:0] lanes[16];
        beat_t      beat;
        bit         has_start;
        bit         start_lane8;
        bit         taken;
        logic [8:0] value;

        for (int i = 0; i < 16; i++)
            lanes[i] = (i < source[n].lanes.size()) ? source[n].lanes[i] : IDLE;
        has_start = 0;
        start_lane8 = 0;
        for (int i = 0; i < 16; i++)
            if (lanes[i] == START && (source[n].open ? i > 0 : 1)) begin
                has_start = 1;
                start_lane8 = (i == 8);
            end

        // Hold back a Start for its gap, its alignment or a test
        eg_valid[n] = 0;
        if (source[n].lanes.size() > 0 && !source[n].open && has_start && source[n].plans.size() > 0) begin
            if (source[n].hold)
                has_start = 0;
            else if (source[n].plans[0].gap > 0) begin
                source[n].plans[0].gap--;
                has_start = 0;
            end else if (source[n].plans[0].align && !release_aligned) begin
                has_start = 0;
            end
            if (!has_start) begin
                eg_data[n] = {$urandom, $urandom, $urandom, $urandom};
                eg_ctrl[n] = 16'($urandom);
                eg_ts[n] = {$urandom, $urandom, $urandom};
                return;
            end
        end

        if (source[n].open || source[n].lanes.size() > 0) begin
            beat = make_beat(lanes);
            eg_data[n] = beat.data;
            eg_ctrl[n] = beat.ctrl;
            eg_valid[n] = 1;
            eg_ts[n] = has_start ? stamp_for(source[n].plans[0], start_lane8) : {$urandom, $urandom, $urandom};
        end else begin
            eg_data[n] = {$urandom, $urandom, $urandom, $urandom};
            eg_ctrl[n] = 16'($urandom);
            eg_ts[n] = {$urandom, $urandom, $urandom};
        end

        // Keep valid high in every ready cycle of a frame, and ready paced inside it
        assert (!(source[n].open && eg_ready[n] === 1'b1 && !eg_valid[n]))
        else fail($sformatf("bench: eg%0d_valid low in a ready cycle inside a frame", n));
        if (checks_on && frame_ready_check && source[n].open && eg_ready[n] !== 1'b1)
            open_low_run[n]++;
        else
            open_low_run[n] = 0;
        assert (open_low_run[n] < 2)
        else fail($sformatf("eg%0d_ready low for two cycles inside a frame", n));

        // Record what the port takes in this cycle
        taken = eg_ready[n] === 1'b1;
        if (!taken)
            return;
        if (eg_valid[n]) begin
            take_beat(n, make_beat(lanes), eg_ts[n]);
            for (int i = 0; i < 16 && source[n].lanes.size() > 0; i++) begin
                value = source[n].lanes.pop_front();
                if (value == START)
                    source[n].open = 1;
                else if (value == TERMINATE)
                    source[n].open = 0;
            end
            if (has_start)
                void'(source[n].plans.pop_front());
            if (measuring && first_tx_cycle[n] >= 0 && measure_seen[n] < measure_cycles)
                measure_count[n]++;
        end else begin
            take_beat(n, idle_beat(), '0);
        end
    endfunction

    // Check the ready pattern of one port
    function automatic void check_pacing(int n);
        bit ready;
        int count;
        ready = eg_ready[n];
        if (pace_state[n] == 1 && ready) begin
            pace_state[n] = 2;
            pace_fill[n] = 0;
            pace_low[n] = 0;
            pace_history[n] = '0;
            pace_steady[n] = 0;
        end
        if (pace_state[n] != 2)
            return;
        assert (ready || !pace_low[n])
        else fail($sformatf("eg%0d_ready low in two cycles in a row", n));
        pace_low[n] = !ready;
        pace_history[n] = {pace_history[n][30:0], ready};
        if (pace_fill[n] < 32)
            pace_fill[n]++;
        count = $countones(pace_history[n]);
        if (pace_fill[n] == 32)
            assert (count >= 24 && count <= 26)
            else fail($sformatf("eg%0d_ready high in %0d of the last 32 cycles", n, count));

        // Check the spread once no slot was taken or skipped for a whole window. The seven low
        // cycles are then four or five cycles apart, counted round the window.
        if (pace_fill[n] == 32 && count == 25)
            pace_steady[n]++;
        else
            pace_steady[n] = 0;
        if (pace_steady[n] >= 32 && !pace_spread(pace_history[n]))
            fail($sformatf("eg%0d_ready pattern %08x does not spread its low cycles evenly", n, pace_history[n]));
    endfunction

    function automatic bit pace_spread(logic [31:0] history);
        int first;
        int last;
        first = -1;
        last = -1;
        for (int i = 0; i < 32; i++) begin
            if (history[i])
                continue;
            if (last >= 0 && (i - last < 4 || i - last > 5))
                return 0;
            if (first < 0)
                first = i;
            last = i;
        end
        return first >= 0 && (first + 32 - last) >= 4 && (first + 32 - last) <= 5;
    endfunction

    // Count no falling edge at time 0, where a clock that powers up high is first driven low
    always @(negedge core_clk) begin
        bit release_aligned;
        bit was_running;
        if (!finished && core_period > 0.0 && $realtime > 0.0) begin
            cycle++;

            // Advance the model to this cycle
            was_running = model.running;
            model.tick(tod_sync);
            if (model.applied || (model.running && !was_running)) begin
                if (trace)
                    $display("bench: time applied for cycle %0d: %h", cycle, model.tod());
                last_apply_cycle = cycle;
                for (int n = 0; n < 4; n++)
                    foreach (stamps[n][i])
                        if (stamps[n][i].cycle > cycle - APPLY_WINDOW)
                            stamps[n][i].loose = 1;
            end
            cycle_time[cycle % 8] = model.now;

            // Interface rules while a reset is active
            if (checks_on) begin
                for (int n = 0; n < 4; n++) begin
                    if (cycle >= ready_low_from && cycle <= ready_low_until)
                        assert (eg_ready[n] == 1'b0)
                        else fail($sformatf("eg%0d_ready high while its path is in reset", n));
                    if (ready_must_be_low[n])
                        assert (eg_ready[n] == 1'b0)
                        else fail($sformatf("eg%0d_ready high while the port is disabled", n));
                    if (its_must_be_low[n])
                        assert (its_valid[n] == 1'b0)
                        else fail($sformatf("its%0d_valid high while the port is inactive", n));

                    // Check that an inactive port's stamp output holds, since its gate is closed
                    if (its_must_be_low[n]) begin
                        if (its_ts_holding[n] && its_ts[n] !== its_ts_held[n])
                            fail($sformatf("its%0d_ts changed while the port is inactive, so its clock runs", n));
                        its_ts_held[n] = its_ts[n];
                        its_ts_holding[n] = 1;
                    end else begin
                        its_ts_holding[n] = 0;
                    end
                    if ($isunknown(eg_ready[n]) || $isunknown(its_valid[n]))
                        fail($sformatf("port %0d: unknown ready or its_valid", n));
                end
                assert (scan_out == '0)
                else fail("scan_out not 0 with test_mode low");
            end

            // Ingress stamps
            resolve_taps();
            if (checks_on)
                for (int n = 0; n < 4; n++)
                    if (its_valid[n] === 1'b1)
                        check_stamp(n, its_ts[n]);

            // Egress
            release_aligned = aligned_start_ready();
            for (int n = 0; n < 4; n++) begin
                if (checks_on)
                    check_pacing(n);
                note_ready(n);
                drive_port(n, release_aligned);
                if (measuring && first_tx_cycle[n] >= 0 && measure_seen[n] < measure_cycles)
                    measure_seen[n]++;
            end

            // Time apply pulse for this cycle
            tod_sync = tod_sync_request;
            tod_sync_request = 0;
        end
    end

    // ------------------------------------------------------------------
    // Test sequences, kept in a class so that Verilator compiles each one once
    class sequences;

        // Common steps

        task automatic cycles(int count);
            repeat (count) @(posedge core_clk);
            #(core_period / 4.0);
        endtask

        // Wait for receive clock edges of one port. Verilator fails on a bit of a vector here, so each
        // port has its own scalar clock.
        task automatic rx_edges(int n, int count);
            repeat (count) begin
                case (n)
                    0: @(posedge rx_clock0);
                    1: @(posedge rx_clock1);
                    2: @(posedge rx_clock2);
                    default: @(posedge rx_clock3);
                endcase
            end
        endtask

        function automatic bit egress_idle(int n);
            return source[n].idle();
        endfunction

        task automatic wait_egress_idle(int n);
            while (!egress_idle(n) && !finished)
                cycles(1);
        endtask

        // Send a configuration write and wait until it has surely committed
        task automatic cfg_write(logic [15:0] addr[$], logic [31:0] data[$]);
            send_frame(0, cfg_frame(8'h01, addr, data, 8'($urandom)), 0, residence_plan(0, 0));
            wait_egress_idle(0);
            cycles(COMMIT_MARGIN);
        endtask

        task automatic cfg_write1(logic [15:0] addr, logic [31:0] data);
            logic [15:0] addrs[$];
            logic [31:0] values[$];
            addrs = {addr};
            values = {data};
            cfg_write(addrs, values);
        endtask

        // Send a configuration read, its reply checked against the model
        task automatic cfg_read(logic [15:0] addr[$]);
            logic [31:0] data[$];
            foreach (addr[i])
                data.push_back(32'($urandom));
            send_frame(0, cfg_frame(8'h02, addr, data, 8'($urandom)), $urandom_range(0, 1), residence_plan(0, 0));
        endtask

        // Read registers whose value the bench cannot know, and return what came back
        task automatic cfg_capture(logic [15:0] addr[$], output logic [31:0] values[$]);
            bytes_t reply;
            int     replies_before;
            int     waited;
            replies_before = captured.size();
            exp_capture = 1;
            cfg_read(addr);
            wait_egress_idle(0);
            exp_capture = 0;
            waited = 0;
            while (captured.size() == replies_before && waited < 400 && !finished) begin
                cycles(1);
                waited++;
            end
            values = {};
            if (captured.size() == replies_before) begin
                fail("no reply came back for a captured read");
                return;
            end
            reply = captured[$];
            foreach (addr[i])
                values.push_back(get32(reply, 22 + 8 * i));
        endtask

        // Ask for tod_sync in the next cycle, after time writes have committed and the last read has
        // taken its values, which it may do up to 12 cycles after its Start
        task automatic pulse_sync();
            while (cycle - last_cfg_write_cycle < COMMIT_MARGIN || cycle - last_cfg_read_start < VERDICT_MARGIN)
                cycles(1);
            tod_sync_request = 1;
            cycles(2);
        endtask

        task automatic configure();
            logic [15:0] addr[$];
            logic [31:0] data[$];
            addr = {ADDR_EGRESS_LATENCY, ADDR_RX_LATENCY, ADDR_RX_LATENCY + 16'd4, ADDR_RX_LATENCY + 16'd8,
                    ADDR_RX_LATENCY + 16'd12};
            data = {EGRESS_LATENCY, RX_LATENCY[0], RX_LATENCY[1], RX_LATENCY[2], RX_LATENCY[3]};
            cfg_write(addr, data);
            addr = {ADDR_ASYMMETRY, ADDR_ASYMMETRY + 16'd4, ADDR_ASYMMETRY + 16'd8, ADDR_ASYMMETRY + 16'd12};
            data = {ASYMMETRY[0], ASYMMETRY[1], ASYMMETRY[2], ASYMMETRY[3]};
            cfg_write(addr, data);
        endtask

        // Write deskew depths on a receive port while it sends nothing
        task automatic set_depths(int n, int depths[20]);
            rx_pause[n] = 1;
            while (receive[n].lanes.size() > 0)
                rx_edges(n, 1);
            for (int i = 0; i < 20; i++) begin
                rx_depth_sel[n] = i;
                rx_depth_value[n] = depths[i];
                rx_depth_pending[n] = 1;
                while (rx_depth_pending[n])
                    rx_edges(n, 1);
            end
            rx_edges(n, 8);
            rx_pause[n] = 0;
        endtask

        function automatic bit all_drained();
            for (int n = 0; n < 4; n++) begin
                if (!egress_idle(n) || exp_open[n] || expected_frames[n].size() > 0)
                    return 0;
                foreach (stamps[n][i])
                    if (!stamps[n][i].optional)
                        return 0;
            end
            return tap_events.size() == 0;
        endfunction

        // Stop the receive streams and wait until every beat and stamp is through
        task automatic drain(int limit);
            int waited;
            for (int n = 0; n < 4; n++)
                rx_auto[n] = 0;
            waited = 0;
            while (!all_drained() && waited < limit && !finished) begin
                cycles(1);
                waited++;
            end
            cycles(64);
            for (int n = 0; n < 4; n++) begin
                while (stamps[n].size() > 0) begin
                    if (!stamps[n][0].optional)
                        fail($sformatf("its%0d: stamp of the Start at %0t never came%s", n, stamps[n][0].tap_time,
                                       reset_edge_text(n, stamps[n][0])));
                    else if (!rx_drop_unknown[n])
                        model.count(COUNT_RX_DROP + n);
                    void'(stamps[n].pop_front());
                end
                while (expected_frames[n].size() > 0) begin
                    if (!expected_lenient[n][0])
                        fail($sformatf("tx%0d: frame taken at cycle %0d never left", n, expected_cycle[n][0]));
                    else
                        frames_lost[n]++;
                    pop_expected(n);
                end
            end
        endtask

        // Read every counter and the enables, and check them against the model
        task automatic check_counters();
            logic [15:0] addr[$];
            for (int group = 0; group < 4; group++) begin
                addr = {};
                for (int n = 0; n < 4; n++)
                    addr.push_back(16'h080 + 16'(16 * group) + 16'(4 * n));
                addr.push_back(group == 0 ? ADDR_CFG_REJECT : group == 1 ? ADDR_TIME_REJECT :
                               group == 2 ? ADDR_PORT_ENABLE : ADDR_STATUS);
                cfg_read(addr);
            end
            wait_egress_idle(0);
        endtask

        task automatic pace_off(int n);
            pace_state[n] = 0;
        endtask

        task automatic pace_on(int n);
            pace_state[n] = 1;
        endtask

        // Apply the resets at the start of a run
        // Hold every reset pin high at time 0 and lower it before the first clock edge. The reset
        // synchronizers clear on a falling edge, which a pin that is already low at power-up never gives.
        task automatic reset_all();
            #(core_period / 10.0);
            set_core_reset(1'b0);
            set_tx_reset(1'b0);
            set_rx_resets(1'b0);
            for (int n = 0; n < 4; n++)
                rx_in_reset[n] = 1;
            cycles(8);
            set_core_reset(1'b1);
            set_tx_reset(1'b1);
            set_rx_resets(1'b1);
            cycles(12);
            checks_on = 1;
            for (int n = 0; n < 4; n++)
                pace_on(n);
        endtask

        // Start a run with known latencies and asymmetries and the counter running
        // Start the counter with a set at the first tod_sync, as software starts all sixteen copies
        task automatic start_counter();
            cfg_write({ADDR_TIME_SET_FRAC, ADDR_TIME_SET_NS, ADDR_TIME_SET_SEC_LO, ADDR_TIME_SET_SEC_HI},
                      {32'h0000_4000, 32'd123_456_789, 32'd100, 32'd0});
            cfg_write1(ADDR_TIME_CTRL, 32'h4);
            pulse_sync();
        endtask

        task automatic bring_up();
            reset_all();
            configure();
            start_counter();
            cycles(8);
        endtask

        // End a run by reading back every counter
        task automatic finish_run();
            drain(4000);
            if (model.port_enable[0])
                check_counters();
            drain(2000);
        endtask

        // ------------------------------------------------------------------
        // Runs

        function automatic bytes_t pad_frame(bytes_t frame, int length);
            /*verilator no_inline_task*/
            bytes_t padded;
            padded = frame;
            for (int i = 0; i < 4; i++)
                void'(padded.pop_back());
            while (padded.size() < length - 4)
                padded.push_back(8'h00);
            for (int i = 0; i < 4; i++)
                padded.push_back(8'h00);
            put_fcs(padded, crc32(padded, 0, padded.size() - 4));
            return padded;
        endfunction

        // Give every frame its own count in the two bytes before the FCS, so that no two are alike
        // Pad a frame so that its Terminate falls in lanes 0 to 7, leaving lane 8 for the next Start
        function automatic bytes_t end_in_low_lanes(bytes_t frame, bit lane8);
            int length;
            length = frame.size();
            while (((lane8 ? 16 : 8) + length) % 16 > 7)
                length++;
            return pad_frame(frame, length + 16 * $urandom_range(0, 1));
        endfunction

        function automatic bytes_t random_egress_frame();
            bytes_t frame;
            frame = with_correction(random_template(), {$urandom, $urandom} >> $urandom_range(0, 40));
            frame = pad_frame(frame, frame.size() + $urandom_range(0, 15));
            frame_count++;
            put16(frame, frame.size() - 6, frame_count);
            put_fcs(frame, crc32(frame, 0, frame.size() - 4));
            return frame;
        endfunction

        // Keep an egress port fed so that valid is high in every ready cycle
        function automatic void top_up(int n, int lanes);
            while (source[n].lanes.size() < lanes)
                send_event(n, random_egress_frame(), $urandom_range(0, 1), 0);
        endfunction

        function automatic bit measure_done();
            for (int n = 0; n < 4; n++)
                if (measure_seen[n] < measure_cycles)
                    return 0;
            return 1;
        endfunction

        // Every port at line rate in both directions
        task automatic run_workload();
            real bits;
            real lowest;
            bring_up();
            for (int n = 0; n < 4; n++)
                rx_auto[n] = 1;

            // Measure from the first data beat on tx{n}. The transmit side starts reading only once the TX
            // FIFO has reached its set occupancy, so that beat marks the cycle.
            measure_cycles = 32 * 90;
            measuring = 1;
            while (!measure_done() && !finished) begin
                for (int n = 0; n < 4; n++)
                    top_up(n, 96);
                cycles(1);
            end
            measuring = 0;

            lowest = 1.0e9;
            for (int n = 0; n < 4; n++) begin
                bits = 128.0 * real'(measure_count[n]) / real'(measure_cycles);
                $display("bench: port %0d took %0d beats in %0d cycles from cycle %0d (%.2f bits per cycle)", n,
                         measure_count[n], measure_cycles, first_tx_cycle[n], bits);
                if (bits < lowest)
                    lowest = bits;
            end
            $display("FIGURE port_bits_per_cycle %.2f", lowest);
            finish_run();
        endtask

        // Every header case on every port and both Start lanes, then the residence limits
        task automatic run_headers();
            bytes_t frames[$];
            int     flags[$];
            int     count;
            bytes_t sync_frame;
            bring_up();
            for (int n = 0; n < 4; n++)
                rx_auto[n] = 1;
            count = load_cases("tests/cases/headers.hex", frames, flags, 0);

            for (int round = 0; round < 2; round++) begin
                $display("bench: header cases, round %0d", round);
                for (int i = 0; i < count; i++) begin
                    for (int n = 0; n < 4; n++) begin
                        if (flags[i][3]) begin
                            if (n == 0)
                                send_frame(0, frames[i], 0, residence_plan(64'd40 * 65536, 2));
                        end else begin
                            send_event(n, frames[i], ((i + n + round) % 2) == 1, $urandom_range(0, 2));
                        end
                    end
                    while (source[0].lanes.size() > 160 || source[3].lanes.size() > 160)
                        cycles(1);
                end
            end

            // Event frames that share their first and last beats with their neighbours
            $display("bench: event frames sharing beats");
            for (int n = 0; n < 4; n++) begin
                for (int i = 0; i < 8; i++)
                    send_event(n, end_in_low_lanes(random_event_template(), i > 0), i > 0, 0);
            end

            // Residence at and beyond its limits
            $display("bench: residence limits");
            sync_frame = workload_frames[0];
            for (int n = 0; n < 4; n++) begin
                send_frame(n, sync_frame, 0, residence_plan(-64'sd65536, 1));
                send_frame(n, sync_frame, 1, residence_plan(0, 1));
                send_frame(n, sync_frame, 0, residence_plan($signed({16'd0, SECOND}) - 2, 1));
                send_frame(n, workload_frames[1], 0, residence_plan($signed({16'd0, SECOND}), 1));
                send_frame(n, workload_frames[2], 1, residence_plan($signed({16'd0, SECOND}) + 64'd65536000, 1));
                send_frame(n, workload_frames[2], 1, residence_plan(-64'sd655360000, 1));
            end
            finish_run();
        endtask

        // Records of all four ports in the same cycle, again and again
        task automatic run_collide();
            bytes_t template_frame;
            plan_t  plan;
            bit     lane8;
            bring_up();
            for (int round = 0; round < 72; round++) begin
                template_frame = random_event_template();
                lane8 = $urandom_range(0, 1);
                for (int n = 0; n < 4; n++) begin
                    if (round % 4 == 3)
                        template_frame = random_event_template();
                    plan = residence_plan(64'($urandom_range(100, 900)) * 65536 + 64'($urandom_range(0, 32767) * 2),
                                          0);
                    plan.align = 1;
                    send_frame(n, with_correction(template_frame, {$urandom, $urandom}), lane8, plan);
                end
            end
            finish_run();
            for (int n = 0; n < 4; n++)
                if (events_patched[n] < 72)
                    fail($sformatf("collide: only %0d event frames patched on port %0d", events_patched[n], n));
        endtask

        // Every register, rejected frames, shared beats and the port 0 disable
        task automatic run_config();
            logic [15:0] addr[$];
            logic [31:0] data[$];
            bytes_t      frames[$];
            int          flags[$];
            int          count;
            bytes_t      neighbour;
            bytes_t      sync_frame;

            reset_all();

            // Reset values
            $display("bench: reset values");
            cfg_read({ADDR_ID, ADDR_PORT_ENABLE, ADDR_ASYMMETRY, ADDR_ASYMMETRY + 16'd4, ADDR_ASYMMETRY + 16'd12});
            cfg_read({ADDR_TIME_INCR_SUB, ADDR_TIME_INCR_LO, ADDR_TIME_INCR_HI, ADDR_TIME_STEP_LO, ADDR_TIME_STEP_HI});
            cfg_read({ADDR_TIME_SET_FRAC, ADDR_TIME_SET_NS, ADDR_TIME_SET_SEC_LO, ADDR_TIME_SET_SEC_HI, ADDR_TIME_CTRL});
            cfg_read({ADDR_ERR_LATE, ADDR_ERR_RANGE + 16'd8, ADDR_DROP + 16'd4, ADDR_RX_DROP + 16'd12, ADDR_CFG_REJECT});
            cfg_read({ADDR_EGRESS_LATENCY, ADDR_RX_LATENCY, ADDR_RX_LATENCY + 16'd4, ADDR_RX_LATENCY + 16'd8,
                      ADDR_RX_LATENCY + 16'd12});
            cfg_read({ADDR_STATUS, ADDR_TIME_REJECT, ADDR_ASYMMETRY + 16'd8});
            wait_egress_idle(0);
            configure();
            start_counter();

            // Write every writable register and read all of them back
            $display("bench: register writes and reads");
            cfg_write({ADDR_EGRESS_LATENCY, ADDR_RX_LATENCY, ADDR_RX_LATENCY + 16'd4, ADDR_RX_LATENCY + 16'd8,
                       ADDR_RX_LATENCY + 16'd12},
                      {32'h8765_4321, 32'hFEDC_BA98, 32'h0000_0001, 32'h8000_0000, 32'h7FFF_FFFF});
            cfg_write({ADDR_ASYMMETRY, ADDR_ASYMMETRY + 16'd4, ADDR_ASYMMETRY + 16'd8, ADDR_ASYMMETRY + 16'd12,
                       ADDR_PORT_ENABLE},
                      {32'hFFFF_FFFF, 32'h1234_5678, 32'h8000_0001, 32'h0F0F_F0F0, 32'hFFFF_FFFF});
            cfg_write({ADDR_TIME_INCR_SUB, ADDR_TIME_INCR_LO, ADDR_TIME_INCR_HI, ADDR_TIME_STEP_LO, ADDR_TIME_STEP_HI},
                      {32'h89AB_CDEF, 32'h0001_0001, 32'hFFFF_1234, 32'h5A5A_A5A5, 32'hABCD_8000});
            cfg_write({ADDR_TIME_SET_FRAC, ADDR_TIME_SET_NS, ADDR_TIME_SET_SEC_LO, ADDR_TIME_SET_SEC_HI, ADDR_ID},
                      {32'h1234_5678, 32'h3B9A_C9FF, 32'hCAFE_F00D, 32'h5555_AAAA, 32'h0000_0000});
            cfg_write({ADDR_STATUS, ADDR_TIME_CTRL, 16'h0058, 16'h0100, 16'hFFFC},
                      {32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFF});
            for (int base = 16'h000; base <= 16'h0C4; base += 20) begin
                addr = {};
                for (int i = 0; i < 5; i++)
                    if (base + 4 * i <= 16'h0C4)
                        addr.push_back(16'(base + 4 * i));
                cfg_read(addr);
            end
            cfg_read({16'h0100, 16'h0104, 16'h8004, 16'hFFFC, 16'h0006});
            cfg_read({16'h0058, 16'h007C, 16'h00C8, 16'h00FC, 16'h0011});
            wait_egress_idle(0);
            configure();
            cfg_write({ADDR_TIME_INCR_SUB, ADDR_TIME_INCR_LO, ADDR_TIME_INCR_HI, ADDR_TIME_STEP_LO, ADDR_TIME_STEP_HI},
                      {32'h0, 32'h0001_0000, 32'h0, 32'h0, 32'h0});

            // Write and read frames between neighbours that share their first and last beats
            $display("bench: shared beats");
            neighbour = pad_frame(workload_frames[5], 72);
            sync_frame = workload_frames[0];
            send_frame(0, neighbour, 0, residence_plan(0, 0));
            send_frame(0, cfg_frame(8'h01, {ADDR_ASYMMETRY + 16'd4, ADDR_ASYMMETRY + 16'd8, ADDR_ASYMMETRY + 16'd8},
                                    {32'h0000_7777, 32'h0000_1111, 32'hFFFF_2222}, 8'h31), 1, residence_plan(0, 0));
            send_frame(0, cfg_frame(8'h02, {ADDR_ASYMMETRY + 16'd4, ADDR_ASYMMETRY + 16'd8, ADDR_EGRESS_LATENCY},
                                    {32'h0, 32'h0, 32'h0}, 8'h32), 1, residence_plan(0, 0));
            send_event(0, sync_frame, 1, 0);
            send_event(0, pad_frame(workload_frames[1], 88), 1, 0);
            send_frame(0, cfg_frame(8'h02, {ADDR_ID}, {32'h0}, 8'h33), 1, residence_plan(0, 0));
            send_frame(0, cfg_frame(8'h01, {ADDR_ASYMMETRY + 16'd12}, {32'h0000_0042}, 8'h34), 1, residence_plan(0, 0));
            send_event(0, sync_frame, 1, 0);
            wait_egress_idle(0);
            cycles(COMMIT_MARGIN);

            // Configuration frames on other ports pass unchanged
            send_frame(2, cfg_frame(8'h01, {ADDR_ASYMMETRY + 16'd12}, {32'h0000_5555}, 8'h35), 0, residence_plan(0, 0));
            send_frame(1, cfg_frame(8'h02, {ADDR_ID}, {32'h0}, 8'h36), 1, residence_plan(0, 0));
            wait_egress_idle(2);
            cycles(COMMIT_MARGIN);
            cfg_read({ADDR_ASYMMETRY + 16'd4, ADDR_ASYMMETRY + 16'd8, ADDR_ASYMMETRY + 16'd12});

            // Rejected frames
            $display("bench: rejected configuration frames");
            count = load_cases("tests/cases/config.hex", frames, flags, 1);
            for (int i = 0; i < count; i++) begin
                send_frame(0, frames[i], i % 2, residence_plan(0, 2));
                wait_egress_idle(0);
                cycles(COMMIT_MARGIN);
            end
            cfg_read({ADDR_CFG_REJECT, ADDR_ASYMMETRY + 16'd4, ADDR_PORT_ENABLE, ADDR_ASYMMETRY + 16'd8});
            cfg_write1(ADDR_CFG_REJECT, 32'h0);
            cfg_read({ADDR_CFG_REJECT});

            // Port 0 disabled: writes still commit, everything else is dropped and counted
            $display("bench: port 0 disabled");
            cfg_write1(ADDR_PORT_ENABLE, 32'h0000_000E);
            cycles(DISABLE_SETTLE);
            model.port_active[0] = 0;
            cfg_read({ADDR_ID, ADDR_STATUS});
            send_event(0, sync_frame, 0, 4);
            send_event(0, workload_frames[5], 1, 4);
            send_frame(0, neighbour, 0, residence_plan(0, 4));
            send_frame(0, cfg_frame(8'h01, {ADDR_ASYMMETRY + 16'd12}, {32'h0000_3333}, 8'h41), 1, residence_plan(0, 0));
            send_event(0, sync_frame, 1, 0);
            wait_egress_idle(0);
            cycles(COMMIT_MARGIN);
            pace_off(0);
            cfg_write1(ADDR_PORT_ENABLE, 32'h0000_000F);
            cycles(ENABLE_SETTLE);
            pace_on(0);
            model.port_active[0] = 1;
            cfg_read({ADDR_ASYMMETRY + 16'd12, ADDR_DROP, ADDR_PORT_ENABLE, ADDR_STATUS});
            send_event(0, sync_frame, 0, 0);
            wait_egress_idle(0);
            cycles(COMMIT_MARGIN);
            finish_run();
        endtask

        // Send event frames on every port for a while, each with the usual residence
        task automatic event_traffic(int count, int gap);
            for (int i = 0; i < count; i++) begin
                for (int n = 0; n < 4; n++)
                    send_event(n, random_egress_frame(), $urandom_range(0, 1), gap);
                while (source[0].lanes.size() > 64)
                    cycles(1);
            end
        endtask

        // Queue frames whose ingress stamp is taken now, to leave after a time change
        task automatic frames_in_flight(int n, int count, int later);
            logic [95:0] ingress;
            for (int i = 0; i < count; i++) begin
                ingress = time_add(model.tod(), -64'sd65536 * 300);
                ingress[0] = model.epoch;
                send_frame(n, random_egress_frame(), i % 2, fixed_plan(ingress, later + 3 * i));
            end
        endtask

        // Arm time operations, check the armed flags, and apply them
        task automatic time_apply(logic [2:0] operations);
            cfg_write1(ADDR_TIME_CTRL, {29'd0, operations});
            cfg_read({ADDR_STATUS, ADDR_TIME_CTRL});
            wait_egress_idle(0);
            cycles(COMMIT_MARGIN);
            pulse_sync();
        endtask

        // Apply time operations with Starts taken one, two and three cycles after tod_sync, on
        // either side of the cycle in which the counter changes
        task automatic time_apply_edge(logic [2:0] operations);
            for (int n = 1; n < 4; n++) begin
                wait_egress_idle(n);
                source[n].hold = 1;
                send_event(n, random_egress_frame(), 0, 0);
            end
            cfg_write1(ADDR_TIME_CTRL, {29'd0, operations});
            while (cycle - last_cfg_write_cycle < COMMIT_MARGIN)
                cycles(1);
            tod_sync_request = 1;
            for (int n = 1; n < 4; n++) begin
                cycles(1);
                source[n].hold = 0;
            end
            cycles(40);
        endtask

        // Measure the counter's increment from the corrections of two event frames with the same ingress time,
        // which differ by the time between the cycles that took their Start beats
        task automatic measure_increment(output logic [47:0] increment, output bit exact);
            logic [95:0]        ingress;
            int                 first;
            int                 waited;
            ptp_info_t          info;
            logic signed [63:0] difference;
            longint             span;
            increment = '0;
            exact = 0;
            cycles(APPLY_WINDOW);
            wait_egress_idle(1);
            probe_port = 1;
            first = captured.size();
            ingress = time_add(model.tod(), -64'sd65536 * 300);
            ingress[0] = model.epoch;
            send_frame(1, workload_frames[0], 0, fixed_plan(ingress, 0));
            send_frame(1, workload_frames[0], 0, fixed_plan(ingress, PROBE_GAP));
            waited = 0;
            while (captured.size() < first + 2 && waited < PROBE_GAP + 400 && !finished) begin
                cycles(1);
                waited++;
            end
            probe_port = -1;
            if (captured.size() < first + 2) begin
                fail("tx1: the two frames that measure the increment did not both leave patched");
                return;
            end
            info = classify(captured[first]);
            difference = $signed(get64(captured[first + 1], info.cf_offset) - get64(captured[first], info.cf_offset));
            span = captured_cycles[first + 1] - captured_cycles[first];
            // Round to the nearest unit, because each correction drops the counter's sub-unit fraction
            increment = 48'((difference + span / 2) / span);
            exact = difference - $signed(64'(increment) * span) <= 2 && $signed(64'(increment) * span) - difference <= 2;
        endtask

        // Arm an increment, then write TIME_INCR_LO in the last entry of a frame so that the entry takes
        // effect the given number of cycles after the tod_sync that applies the armed increment. The
        // read-back, the TIME_REJECT count and the increment that the next apply uses must agree.
        task automatic shadow_write_at_sync(int offset, int position);
            logic [15:0] addr[$];
            logic [31:0] data[$];
            logic [31:0] values[$];
            logic [47:0] used;
            bit          exact;
            longint      sent;
            longint      terminate;
            longint      sync_cycle;
            bit          read_taken;
            bit          count_taken;
            bit          use_taken;
            string       when;

            // Arm the first increment, with TIME_REJECT cleared
            if (model.armed != 3'd0)
                pulse_sync();
            cfg_write({ADDR_TIME_INCR_SUB, ADDR_TIME_INCR_LO, ADDR_TIME_INCR_HI, ADDR_TIME_REJECT},
                      {32'h0, INCR_ARMED, 32'h0, 32'h0});
            cfg_write1(ADDR_TIME_CTRL, 32'h1);
            cfg_read({ADDR_STATUS, ADDR_TIME_CTRL});
            wait_egress_idle(0);
            cycles(VERDICT_MARGIN);

            // Send the write, whose outcome the run takes from the design, and place tod_sync in cycle s
            for (int i = 0; i < position; i++) begin
                addr.push_back(ADDR_ASYMMETRY);
                data.push_back(ASYMMETRY[0]);
            end
            addr.push_back(ADDR_TIME_INCR_LO);
            data.push_back(INCR_WRITTEN);
            cfg_deferred = 1;
            sent = last_cfg_write_cycle;
            send_frame(0, cfg_frame(8'h01, addr, data, 8'(position)), 0, residence_plan(0, 0));
            while (last_cfg_write_cycle == sent && !finished)
                cycles(1);
            cfg_deferred = 0;
            terminate = last_cfg_write_cycle;
            sync_cycle = terminate + 5 + position - offset;
            cycles(int'(sync_cycle - terminate) - 1);
            tod_sync_request = 1;
            for (int i = 0; i < position; i++)
                model.write(addr[i], data[i]);
            cycles(4);

            // Read the register and the count back, and let the model follow them
            cfg_capture({ADDR_TIME_INCR_LO, ADDR_TIME_REJECT}, values);
            if (values.size() < 2)
                return;
            read_taken = values[0] == INCR_WRITTEN;
            count_taken = values[1] == 32'd0;
            model.incr_shadow[31:0] = values[0];
            model.counter[COUNT_TIME_REJECT] = values[1][15:0];

            // Apply again and measure the increment used
            cfg_write1(ADDR_TIME_CTRL, 32'h1);
            pulse_sync();
            measure_increment(used, exact);
            use_taken = used == {16'd0, INCR_WRITTEN};
            when = $sformatf("s%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
            $display("bench: entry %0d taking effect in cycle %s: TIME_INCR_LO reads %08x, TIME_REJECT %0d, the next apply used %08x",
                     position, when, values[0], values[1], used);

            // Judge the three against each other and against the cycle of the write
            if (!exact || (used != {16'd0, INCR_WRITTEN} && used != {16'd0, INCR_ARMED}))
                fail($sformatf("the apply after a TIME_INCR_LO write in cycle %s used an increment of %h, neither %08x nor %08x",
                               when, used, INCR_ARMED, INCR_WRITTEN));
            else if (read_taken != count_taken || read_taken != use_taken)
                fail($sformatf("TIME_INCR_LO written in cycle %s of a tod_sync reads %08x and TIME_REJECT counted %0d, but the next apply used %08x",
                               when, values[0], values[1], used));
            else if (offset <= 1 && read_taken)
                fail($sformatf("TIME_INCR_LO written in cycle %s of a tod_sync was taken while the increment was armed", when));
            else if (offset >= 3 && !read_taken)
                fail($sformatf("TIME_INCR_LO written in cycle %s of a tod_sync was refused after the armed increment was applied",
                               when));

            // Let the model follow the increment that the design used since the last apply
            if (used != model.incr) begin
                model.now = time_add(model.now, (64'(used) - 64'(model.incr)) * (cycle - last_apply_cycle));
                model.incr = used;
            end
        endtask

        // Rate, set, steps, refusals and the rollover on every adder
        task automatic run_time();
            logic [31:0] values[$];
            bit          armed_before;
            bit          armed_now;
            longint      sent;
            bring_up();
            for (int n = 0; n < 4; n++)
                rx_auto[n] = 1;

            // Steps with frames in flight, one negative and longer than their residence
            $display("bench: steps");
            cfg_write({ADDR_TIME_STEP_LO, ADDR_TIME_STEP_HI}, {32'h1234_5678, 32'h0000_0002});
            frames_in_flight(1, 3, IN_FLIGHT);
            frames_in_flight(3, 3, IN_FLIGHT);
            time_apply(3'b010);
            event_traffic(30, 0);
            cfg_write({ADDR_TIME_STEP_LO, ADDR_TIME_STEP_HI}, {32'hF85E_A000, 32'h0000_FFFF});
            frames_in_flight(2, 3, IN_FLIGHT);
            frames_in_flight(3, 3, IN_FLIGHT);
            time_apply(3'b010);
            event_traffic(30, 0);

            // A step of one second is refused when armed
            $display("bench: refused step");
            cfg_write({ADDR_TIME_STEP_LO, ADDR_TIME_STEP_HI}, {32'hCA00_0000, 32'h0000_3B9A});
            cfg_write1(ADDR_TIME_CTRL, 32'h2);
            cfg_read({ADDR_TIME_REJECT, ADDR_STATUS});

            // Steps and a set with Starts next to the cycle that applies them
            $display("bench: Starts next to an applied step and set");
            cfg_write({ADDR_TIME_STEP_LO, ADDR_TIME_STEP_HI}, {32'h0123_4567, 32'h0000_0000});
            time_apply_edge(3'b010);
            cfg_write({ADDR_TIME_STEP_LO, ADDR_TIME_STEP_HI}, {32'hFEDC_BA98, 32'h0000_FFFF});
            time_apply_edge(3'b010);
            cfg_write({ADDR_TIME_SET_NS, ADDR_TIME_SET_FRAC}, {32'd500_000_000, 32'h0});
            time_apply_edge(3'b100);

            // Set, with frames in flight across it
            $display("bench: set");
            cfg_write({ADDR_TIME_SET_FRAC, ADDR_TIME_SET_NS, ADDR_TIME_SET_SEC_LO, ADDR_TIME_SET_SEC_HI},
                      {32'h0000_8000, 32'd999_999_700, 32'h0000_1234, 32'h0000_0056});
            frames_in_flight(1, 3, IN_FLIGHT);
            frames_in_flight(2, 2, IN_FLIGHT);
            time_apply(3'b100);

            // Run frames and stamps across the second boundary
            event_traffic(80, 0);

            // Set and step armed together: only the set applies
            $display("bench: set with step, then steps across the second");
            cfg_write({ADDR_TIME_STEP_LO, ADDR_TIME_STEP_HI, ADDR_TIME_SET_NS, ADDR_TIME_SET_FRAC},
                      {32'h0100_0000, 32'h0000_0000, 32'd999_999_500, 32'h0});
            time_apply(3'b110);

            // Step back across the second boundary just after the counter passed it
            while (model.now[47:16] > 32'd500_000_000 && !finished)
                cycles(1);
            cfg_write({ADDR_TIME_STEP_LO, ADDR_TIME_STEP_HI}, {32'hFC18_0000, 32'h0000_FFFF});
            frames_in_flight(1, 2, IN_FLIGHT);
            time_apply(3'b010);
            event_traffic(20, 0);

            // Step forward across the second boundary
            cfg_write({ADDR_TIME_SET_NS, ADDR_TIME_SET_FRAC}, {32'd999_999_300, 32'h0});
            time_apply(3'b100);
            cfg_write({ADDR_TIME_STEP_LO, ADDR_TIME_STEP_HI}, {32'h0258_0000, 32'h0000_0000});
            frames_in_flight(2, 2, IN_FLIGHT);
            time_apply(3'b010);
            event_traffic(20, 0);

            // Step by just under one second from the last nanosecond of a second, so that the counter
            // carries two seconds at once into a seconds value with bit 46 set
            $display("bench: step carrying two seconds");
            cfg_write({ADDR_TIME_SET_FRAC, ADDR_TIME_SET_NS, ADDR_TIME_SET_SEC_LO, ADDR_TIME_SET_SEC_HI},
                      {32'h0000_8000, 32'd999_998_000, 32'h0000_0005, 32'h0000_4000});
            time_apply(3'b100);
            cfg_write({ADDR_TIME_STEP_LO, ADDR_TIME_STEP_HI}, {32'hC9FF_FFFF, 32'h0000_3B9A});
            cfg_write1(ADDR_TIME_CTRL, 32'h2);
            if (model.now[47:16] >= 32'd999_999_997)
                fail($sformatf("the counter passed the step's cycle before the step was armed (%h)", model.now));
            while (model.now[47:0] != {32'd999_999_997, 16'h8000} && !finished)
                cycles(1);
            tod_sync_request = 1;
            cycles(4);
            if (model.now[95:48] != 48'h4000_0000_0007)
                fail($sformatf("the step left the time at %h, not in second 0x400000000007", model.now));
            event_traffic(30, 0);

            // Seconds wrap at 2^48, with stamps that carry upward into the next second on every port
            $display("bench: seconds wrap");
            cfg_write({ADDR_RX_LATENCY, ADDR_RX_LATENCY + 16'd4, ADDR_RX_LATENCY + 16'd8, ADDR_RX_LATENCY + 16'd12},
                      {32'h0, 32'h0, 32'h0, 32'h0});
            cfg_write({ADDR_TIME_SET_NS, ADDR_TIME_SET_FRAC, ADDR_TIME_SET_SEC_LO, ADDR_TIME_SET_SEC_HI},
                      {32'd999_999_600, 32'h0, 32'hFFFF_FFFF, 32'h0000_FFFF});
            time_apply(3'b100);
            event_traffic(60, 0);

            // Rate of +3.0 ppm through the sub-fraction, with refused writes while armed. It comes after
            // the sets and steps, which then need no rule for the sub-fraction sum at a set
            $display("bench: rate +3.0 ppm");
            cfg_write({ADDR_TIME_INCR_SUB, ADDR_TIME_INCR_LO, ADDR_TIME_INCR_HI},
                      {32'd844424930, 32'h0001_0000, 32'h0});
            cfg_write1(ADDR_TIME_CTRL, 32'h1);
            cfg_read({ADDR_STATUS, ADDR_TIME_CTRL, ADDR_TIME_INCR_SUB});
            cfg_write1(ADDR_TIME_INCR_LO, 32'h0002_0000);
            cfg_write1(ADDR_TIME_CTRL, 32'h4);
            cfg_read({ADDR_TIME_REJECT, ADDR_TIME_INCR_LO, ADDR_STATUS});
            wait_egress_idle(0);
            pulse_sync();
            cfg_read({ADDR_STATUS, ADDR_TIME_CTRL});
            event_traffic(120, 1);

            // A write reaching the counter in the same cycle as tod_sync, swept over the commit time
            $display("bench: write against tod_sync");
            armed_before = 1;
            for (int delay = 0; delay < 16; delay++) begin
                sent = last_cfg_write_cycle;
                send_frame(0, cfg_frame(8'h01, {ADDR_TIME_CTRL}, {32'h1}, 8'(delay)), 0, residence_plan(0, 0));
                while (last_cfg_write_cycle == sent && !finished)
                    cycles(1);
                cycles(delay);
                tod_sync_request = 1;
                cycles(4);

                // The model cannot know which side of the pulse the write fell on, so ask the design
                cfg_capture({ADDR_STATUS}, values);
                armed_now = values.size() > 0 && values[0][8];
                $display("bench: tod_sync %0d cycles after the Terminate: write %s", delay,
                         armed_now ? "armed after it" : "applied by it");
                if (armed_now && !armed_before)
                    fail("a write applied by an earlier tod_sync was left armed by a later one");
                armed_before = armed_now;
                model.armed = armed_now ? 3'b001 : 3'b000;
                if (armed_now)
                    pulse_sync();
                cfg_read({ADDR_STATUS, ADDR_TIME_REJECT});
                wait_egress_idle(0);
            end
            if (armed_before)
                fail("a write 15 cycles before tod_sync was still not applied by it");

            // A shadow write that takes effect from one cycle before to four cycles after the tod_sync that
            // applies an armed increment
            $display("bench: TIME_INCR_LO written against the tod_sync that applies an armed increment");
            for (int n = 0; n < 4; n++)
                rx_quiet(n);
            for (int pass = 0; pass < 2; pass++)
                for (int offset = -1; offset <= 4; offset++)
                    shadow_write_at_sync(offset, (offset + 1 + 2 * pass) % 5);
            cfg_write({ADDR_TIME_INCR_SUB, ADDR_TIME_INCR_LO, ADDR_TIME_INCR_HI}, {32'h0, 32'h0001_0000, 32'h0});
            time_apply(3'b001);
            for (int n = 0; n < 4; n++) begin
                rx_pause[n] = 0;
                rx_auto[n] = 1;
            end
            event_traffic(20, 0);

            // Start without a set after a core reset: the first increment shows in T(s+2)
            $display("bench: start without a set");
            drain(4000);
            core_reset_pulse(8, 1);
            event_traffic(20, 0);
            drain(4000);
            cfg_write({ADDR_RX_DROP, ADDR_RX_DROP + 16'd4, ADDR_RX_DROP + 16'd8, ADDR_RX_DROP + 16'd12},
                      {32'h0, 32'h0, 32'h0, 32'h0});
            for (int n = 0; n < 4; n++)
                rx_drop_unknown[n] = 0;
            finish_run();
        endtask

        // Core reset in mid-traffic, short and long, with a beat offered in the first cycle after it. A
        // second pulse of the same length follows the first after the given gap, when the gap is not 0.
        // The receive reset of held_port, if any, outlasts the core reset, so its Starts keep the fates
        // that the receive reset gives them.
        task automatic core_reset_pulse(int length, bit plain_start, int again = 0, int held_port = -1);
            for (int n = 0; n < 4; n++) begin
                pace_off(n);
                mark_lenient(n);
                rx_drop_unknown[n] = 1;
                rx_optional_all[n] = n != held_port;
                foreach (stamps[n][i])
                    stamps[n][i].optional = 1;
            end
            frame_ready_check = 0;
            tx_resetting = 1;
            // Every TX FIFO restarts after a core reset. The block leaves reset four cycles after
            // core_rst_n rises, and the handshake then needs two more crossings and two quiet
            // cycles, so ready stays low for at least ten cycles after the rise.
            ready_low_from = posedges + RESET_LATENCY;
            ready_low_until = posedges + length + CORE_RESTART;
            set_core_reset(1'b0);
            if (trace)
                $display("bench: core_rst_n low in cycle %0d", posedges);
            model.reset(EGRESS_LATENCY_RESET, RX_LATENCY_RESET);
            for (int n = 0; n < 4; n++)
                lenient_until[n] = posedges + length + 3;

            // Keep an open frame going until the reset has reached the input stage, then drop the rest
            if (length >= RESET_LATENCY) begin
                cycles(RESET_LATENCY);
                for (int n = 0; n < 4; n++) begin
                    source[n].clear();
                    abandon_frame(n);
                end
                cycles(length - RESET_LATENCY);
                set_core_reset(1'b1);

                // Lower the reset again while the crossing FIFOs restart from the first pulse. Ready must
                // stay low until the second restart is complete.
                if (again > 0) begin
                    cycles(again);
                    set_core_reset(1'b0);
                    if (trace)
                        $display("bench: core_rst_n low again in cycle %0d", posedges);
                    cycles(length);
                    set_core_reset(1'b1);
                    ready_low_until = posedges + CORE_RESTART;
                    for (int n = 0; n < 4; n++)
                        lenient_until[n] = posedges + 3;
                end
            end else begin
                cycles(length);
                set_core_reset(1'b1);
                cycles(RESET_LATENCY - length);
                for (int n = 0; n < 4; n++) begin
                    source[n].clear();
                    abandon_frame(n);
                end
            end

            // Offer a frame in the first cycle after the reset
            for (int n = 1; n < 4; n++)
                send_frame(n, workload_frames[5], 0, residence_plan(0, 0));
            cycles(1);
            configure();
            if (plain_start)
                pulse_sync();
            else
                start_counter();
            for (int n = 0; n < 4; n++)
                pace_on(n);
            frame_ready_check = 1;
            cycles(200);
            for (int n = 0; n < 4; n++)
                rx_optional_all[n] = 0;
            tx_resetting = 0;
        endtask

        task automatic run_core_reset();
            bring_up();
            for (int n = 0; n < 4; n++)
                rx_auto[n] = 1;
            event_traffic(20, 0);
            foreach (CORE_RESET_LENGTHS[i]) begin
                $display("bench: core reset for %0d cycles", CORE_RESET_LENGTHS[i]);
                core_reset_pulse(CORE_RESET_LENGTHS[i], 0);
                event_traffic(16, 0);
            end

            // Reset the core side again a few cycles after a reset ends, while the event and TX FIFOs are
            // still finishing their restart handshakes
            for (int again = 1; again <= 8; again++) begin
                $display("bench: core reset again %0d cycles after the last one ended", again);
                core_reset_pulse(12, 0, again);
                event_traffic(8, 0);
            end

            // Reset the core side while a long frame is leaving on every port, so that every TX FIFO
            // restarts with a frame cut in mid-stream
            $display("bench: core reset during long frames");
            for (int n = 0; n < 4; n++)
                wait_egress_idle(n);
            for (int n = 0; n < 4; n++)
                send_event(n, long_frame, n % 2, 0);
            cycles(60);
            core_reset_pulse(5, 0);
            event_traffic(16, 0);
            drain(4000);

            // Counts made around the reset are not specified, so clear them before the final check
            cfg_write({ADDR_RX_DROP, ADDR_RX_DROP + 16'd4, ADDR_RX_DROP + 16'd8, ADDR_RX_DROP + 16'd12},
                      {32'h0, 32'h0, 32'h0, 32'h0});
            for (int n = 0; n < 4; n++)
                rx_drop_unknown[n] = 0;
            finish_run();
        endtask

        // Receive reset of one port in mid-traffic, with a Start in the first cycle after it
        task automatic rx_reset_pulse(int n, int length);
            rx_edges(n, 2);
            #(rx_period[n] / 4.0);
            set_rx_reset(n, 1'b0);
            if (trace)
                $display("bench: rx_rst_n%0d low in cycle %0d, rx edge %0d", n, posedges, rx_cycles[n]);
            receive[n].lanes = {};
            rx_reset_long[n] = real'(length) * rx_period[n] >= 10.0 * core_period;
            rx_edges(n, length);
            #(rx_period[n] / 4.0);
            rx_start_next[n] = 1;
            set_rx_reset(n, 1'b1);
            if (trace)
                $display("bench: rx_rst_n%0d high in cycle %0d, rx edge %0d", n, posedges, rx_cycles[n]);
            rx_edges(n, RX_RESTART + 8);
        endtask

        // Hold a receive reset while frames keep arriving, then send a Start in lane 0 in every other beat
        // from the first edge after the release, on odd edges or on even ones
        task automatic rx_reset_sweep(int n, int length, int phase);
            rx_reset_fall(n);
            rx_reset_long[n] = real'(length) * rx_period[n] >= 10.0 * core_period;
            rx_edges(n, length);
            #(rx_period[n] / 4.0);
            rx_reset_rise(n, phase);
        endtask

        // Lower rx_rst_n{n} a quarter period after an rx_clk{n} edge
        task automatic rx_reset_fall(int n);
            rx_edges(n, 2);
            #(rx_period[n] / 4.0);
            set_rx_reset(n, 1'b0);
            rx_fall_time[n] = $realtime;
            if (trace)
                $display("bench: rx_rst_n%0d low in cycle %0d, rx edge %0d", n, posedges, rx_cycles[n]);
        endtask

        // Raise rx_rst_n{n}, a quarter period after an rx_clk{n} edge, with a Start in lane 0 of every other
        // beat from the first edge after it, on odd edges or on even ones
        task automatic rx_reset_rise(int n, int phase);
            bytes_t short_frame;

            // Queue one beat for each edge after the release
            // A frame of seven bytes fills one beat, and the idle beat after
            // it begins with the four Idles that send() appends.
            rx_pause[n] = 1;
            receive[n].lanes = {};
            for (int edge_number = 1; edge_number <= RX_SWEEP_EDGES; edge_number++) begin
                if (edge_number % 2 != phase) begin
                    do
                        receive[n].lanes.push_back(IDLE);
                    while (receive[n].lanes.size() % 16 != 0);
                    continue;
                end
                short_frame = {};
                repeat (7)
                    short_frame.push_back(8'($urandom));
                receive[n].send(short_frame, 0);
            end
            set_rx_reset(n, 1'b1);
            if (trace)
                $display("bench: rx_rst_n%0d high in cycle %0d, rx edge %0d", n, posedges, rx_cycles[n]);
            rx_edges(n, RX_SWEEP_EDGES);
            rx_pause[n] = 0;
            rx_edges(n, RX_RESTART);
        endtask

        // Disable port n, then enable it while its receive reset is low, and release the reset the given
        // number of cycles after the enable took effect. The enable takes effect just after the fall, or
        // the reset falls before the enabling frame is sent.
        task automatic rx_reset_enable(int n, bit enable_first, int hold, int phase);
            logic [31:0] enables;
            longint      sent;
            longint      effect;
            longint      fallen;

            // Disable the port and wait until it is inactive
            wait_egress_idle(n);
            pace_off(n);
            rx_drop_unknown[n] = 1;
            cfg_write1(ADDR_PORT_ENABLE, {28'd0, model.port_enable & ~(4'd1 << n)});
            ready_must_be_low[n] = 1;
            wait_inactive(n);
            model.port_active[n] = 0;
            its_must_be_low[n] = 1;
            cycles($urandom_range(0, 20));

            // Enable the port while rx_rst_n{n} is low
            if (!enable_first) begin
                rx_reset_fall(n);
                fallen = cycle;
            end
            enables = {28'd0, model.port_enable | (4'd1 << n)};
            sent = last_cfg_write_cycle;
            send_frame(0, cfg_frame(8'h01, {ADDR_PORT_ENABLE}, {enables}, 8'(hold)), 0, residence_plan(0, 0));
            while (last_cfg_write_cycle == sent && !finished)
                cycles(1);
            effect = last_cfg_write_cycle + 5;
            ready_must_be_low[n] = 0;
            its_must_be_low[n] = 0;
            if (enable_first) begin
                rx_reset_fall(n);
                fallen = cycle;
            end
            if (fallen >= effect)
                fail($sformatf("rx_rst_n%0d fell in cycle %0d, after the enable took effect in cycle %0d", n, fallen, effect));
            $display("bench: port %0d enabled %0d cycles after rx_rst_n%0d fell, released %0d cycles later, Starts from edge %0d",
                     n, effect - fallen, n, hold, 2 - phase);

            // Release the reset with Starts after it
            while (cycle < effect + hold && !finished)
                cycles(1);
            rx_edges(n, 1);
            #(rx_period[n] / 4.0);
            rx_reset_long[n] = $realtime - rx_fall_time[n] >= 10.0 * core_period;
            rx_reset_rise(n, phase);
            pace_on(n);
            model.port_active[n] = 1;
            cfg_read({ADDR_STATUS});
        endtask

        // Pulse the core reset while rx_rst_n{n} is low, and release the receive reset the given number of
        // cycles after the counter runs again, so that every stamp after the release has a known time
        task automatic rx_reset_core(int n, int lead, int length, int hold, bit plain_start, int phase);
            longint applied;
            rx_reset_fall(n);
            cycles(lead);
            $display("bench: core reset for %0d cycles, %0d cycles after rx_rst_n%0d fell, released %0d cycles after the counter started, Starts from edge %0d",
                     length, lead, n, hold, 2 - phase);
            applied = last_apply_cycle;
            fork
                core_reset_pulse(length, plain_start, 0, n);
            join_none
            while (last_apply_cycle == applied && !finished)
                cycles(1);
            cycles(hold);
            rx_edges(n, 1);
            #(rx_period[n] / 4.0);
            rx_reset_long[n] = $realtime - rx_fall_time[n] >= 10.0 * core_period;
            rx_reset_rise(n, phase);
            wait fork;
        endtask

        task automatic run_rx_reset();
            int depths[20];
            bring_up();
            for (int n = 0; n < 4; n++) begin
                foreach (depths[i])
                    depths[i] = (3 * i + 7 * n) % 40;
                set_depths(n, depths);
                rx_auto[n] = 1;
            end
            event_traffic(10, 0);
            $display("bench: rx reset of port 1 for one cycle");
            rx_reset_pulse(1, 1);
            event_traffic(10, 0);
            $display("bench: rx reset of port 2 for 50 cycles");
            rx_reset_pulse(2, 50);
            event_traffic(10, 0);
            $display("bench: rx reset of port 0 for 3 cycles");
            rx_reset_pulse(0, 3);
            event_traffic(4, 0);
            for (int phase = 0; phase < 2; phase++) begin
                $display("bench: rx resets of 12 to 27 cycles, then a Start in lane 0 from edge %0d in every other beat",
                         2 - phase);
                for (int n = 0; n < 4; n++) begin
                    fork
                        automatic int port = n;
                        rx_reset_sweep(port, 12 + 5 * port, phase);
                    join_none
                end
                wait fork;
                event_traffic(4, 0);
            end
            foreach (depths[i])
                depths[i] = 20 - i;
            set_depths(2, depths);
            event_traffic(10, 0);

            // The first stamp after a receive reset comes no later when the port was enabled during it
            $display("bench: rx resets with an enable while they are low");
            for (int i = 0; i < 24; i++) begin
                rx_quiet(1 + i % 3);
                rx_reset_enable(1 + i % 3, i % 2, RX_ENABLE_HOLDS[i / 8], (i / 2) % 2);
                rx_auto[1 + i % 3] = 1;
                event_traffic(2, 0);
            end

            // Likewise when the core side was reset during it
            $display("bench: rx resets with a core reset while they are low");
            for (int i = 0; i < 12; i++) begin
                rx_quiet(i % 4);
                rx_reset_core(i % 4, RX_CORE_LEADS[i % 3], RX_CORE_LENGTHS[i % 3], RX_CORE_HOLDS[i / 4], (i / 2) % 2, i % 2);
                rx_auto[i % 4] = 1;
                event_traffic(4, 0);
            end

            // Counts made around the enables and core resets are not specified, so clear them
            drain(4000);
            cfg_write({ADDR_RX_DROP, ADDR_RX_DROP + 16'd4, ADDR_RX_DROP + 16'd8, ADDR_RX_DROP + 16'd12},
                      {32'h0, 32'h0, 32'h0, 32'h0});
            for (int n = 0; n < 4; n++)
                rx_drop_unknown[n] = 0;
            finish_run();
        endtask

        // Transmit reset in mid-traffic, short and long
        task automatic tx_reset_pulse(int length, int settle);
            @(posedge tx_clk);
            #(tx_period / 4.0);
            for (int n = 0; n < 4; n++) begin
                pace_off(n);
                mark_lenient(n);
            end
            tx_resetting = 1;
            frame_ready_check = 0;
            ready_low_from = posedges + TX_RESET_DELAY;
            ready_low_until = posedges + longint'($ceil(real'(length) * tx_period / core_period)) + 1;
            // Ready may stay high until TX_RESET_DELAY after the fall, and a Start taken by then can
            // still be cut or dropped by the restart
            for (int n = 0; n < 4; n++) begin
                lenient_until[n] = ready_low_until > ready_low_from ? ready_low_until : ready_low_from;
                tx_window[n] = eg_ready[n] === 1'b1 || ready_low_run[n] < 2;
            end
            set_tx_reset(1'b0);
            tx_fall_cycle = cycle;
            if (trace)
                $display("bench: tx_rst_n low in cycle %0d", posedges);
            repeat (length)
                @(posedge tx_clk);
            #(tx_period / 4.0);
            set_tx_reset(1'b1);
            if (trace)
                $display("bench: tx_rst_n high in cycle %0d", posedges);
            for (int n = 0; n < 4; n++)
                tx_ignore[n] = 3;
            cycles(settle);
            if (settle < RESTART_SETTLE)
                return;
            for (int n = 0; n < 4; n++)
                pace_on(n);
            cycles(300);
            frame_ready_check = 1;
            tx_resetting = 0;
        endtask

        // Keep every port offered event frames of 64 to 103 bytes in every ready cycle
        task automatic feed_events();
            bytes_t frame;
            while (load_running && !finished) begin
                for (int n = 0; n < 4; n++) begin
                    while (source[n].lanes.size() < 64) begin
                        do
                            frame = random_event_template();
                        while (frame.size() > 103);
                        frame = with_correction(frame, {$urandom, $urandom} >> $urandom_range(0, 40));
                        frame = pad_frame(frame, $urandom_range(frame.size(), 103));
                        send_event(n, frame, $urandom_range(0, 1), 0);
                    end
                end
                cycles(1);
            end
        endtask

        // Lower tx_rst_n one core cycle later at each step, at full load, so that on some ports a Start beat
        // is taken after the fall and before eg{n}_ready falls, and the rest of its frame after the restart
        task automatic tx_reset_sweep();
            load_running = 1;
            fork
                feed_events();
            join_none
            cycles(200);
            for (int n = 0; n < 4; n++) begin
                report_departures(n, "before the sweep");
                tx_window_starts[n] = 0;
            end
            for (int step = 0; step < TX_SWEEP_STEPS && !finished; step++) begin
                cycles(step);
                tx_reset_pulse(TX_SWEEP_LENGTHS[step % 7], RESTART_SETTLE);
            end
            load_running = 0;
            cycles(1);
            for (int n = 0; n < 4; n++)
                report_departures(n, "in the sweep");
            $display("bench: Start beats taken after tx_rst_n fell and before eg_ready fell: %0d/%0d/%0d/%0d",
                     tx_window_starts[0], tx_window_starts[1], tx_window_starts[2], tx_window_starts[3]);
            drain(4000);
            check_late_patches("in the sweep");
        endtask

        // Hold ERR_LATEn to the frames caught in transmit resets since the last check, and clear it. Every
        // frame that left whole without its patch counts there, and a frame cut or dropped may count too.
        task automatic check_late_patches(string part);
            logic [15:0] addr[$];
            logic [31:0] values[$];
            addr = {ADDR_ERR_LATE, ADDR_ERR_LATE + 16'd4, ADDR_ERR_LATE + 16'd8, ADDR_ERR_LATE + 16'd12};
            cfg_capture(addr, values);
            for (int n = 0; n < 4 && values.size() == 4; n++) begin
                $display("bench: tx%0d: %0d frames cut, %0d dropped and %0d unpatched %s, ERR_LATE%0d reads %0d", n,
                         frames_cut[n], frames_lost[n], frames_unpatched[n], part, n, values[n]);
                if (values[n] < 32'(model.counter[COUNT_ERR_LATE + n]) ||
                    values[n] > 32'(model.counter[COUNT_ERR_LATE + n]) + 32'(frames_cut[n] + frames_lost[n]))
                    fail($sformatf("ERR_LATE%0d reads %0d, against %0d frames left unpatched and %0d cut or dropped", n,
                                   values[n], model.counter[COUNT_ERR_LATE + n], frames_cut[n] + frames_lost[n]));
                frames_cut[n] = 0;
                frames_lost[n] = 0;
                frames_unpatched[n] = 0;
            end
            cfg_write(addr, {32'h0, 32'h0, 32'h0, 32'h0});
        endtask

        // Every frame that leaves whole is held to its departure band, those caught in a restart too
        task automatic run_tx_reset();
            bring_up();
            for (int n = 0; n < 4; n++)
                rx_auto[n] = 1;
            foreach (TX_RESET_LENGTHS[i]) begin
                // A pulse shorter than two tx_clk periods is outside the interface, so the frames around it
                // are not held to their departure band
                for (int n = 0; n < 4; n++)
                    departure_check[n] = TX_RESET_LENGTHS[i] >= 2;
                send_event(i % 4, long_frame, i % 2, 0);
                event_traffic(6 + 2 * i, 0);
                cycles(20 + 10 * i);
                $display("bench: tx reset for %0d cycles", TX_RESET_LENGTHS[i]);
                tx_reset_pulse(TX_RESET_LENGTHS[i], RESTART_SETTLE);
            end

            // Reset the transmit side again while its restart is still under way
            $display("bench: tx reset during the restart of the last one");
            event_traffic(8, 0);
            tx_reset_pulse(2, 6);
            tx_reset_pulse(3, RESTART_SETTLE);
            event_traffic(12, 0);
            drain(4000);
            for (int n = 0; n < 4; n++)
                report_departures(n, "around the first resets");
            check_late_patches("around the first resets");

            $display("bench: tx resets at full load, the fall swept over %0d cycles", TX_SWEEP_STEPS);
            tx_reset_sweep();
            finish_run();

            $display("bench: pairs of tx resets at full load, the second falling as ready rises again after the first");
            tx_reset_pairs();
            for (int n = 0; n < 4; n++)
                departure_check[n] = 0;
        endtask

        // Note the cycle of every Start beat taken while the load runs
        task automatic watch_starts();
            longint last[4];
            for (int n = 0; n < 4; n++) begin
                last[n] = -1;
                pair_starts[n] = {};
            end
            while (load_running && !finished) begin
                @(posedge core_clk);
                for (int n = 0; n < 4; n++)
                    if (exp_open[n] && exp_cycle[n] != last[n]) begin
                        pair_starts[n].push_back(exp_cycle[n]);
                        last[n] = exp_cycle[n];
                    end
            end
        endtask

        // First cycle after a given one in which eg{n}_ready rose again after a restart, or -1
        function automatic longint ready_rise_after(int n, longint from);
            foreach (ready_rises[n][i])
                if (ready_rises[n][i] > from)
                    return ready_rises[n][i];
            return -1;
        endfunction

        // Measure how many cycles after the fall of a lone pulse eg_ready rises again, on the earliest port
        task automatic restart_length(int length, output int rise);
            longint fall;
            longint port_rise;
            tx_reset_pulse(length, RESTART_SETTLE);
            fall = tx_fall_cycle;
            rise = -1;
            for (int n = 0; n < 4; n++) begin
                port_rise = ready_rise_after(n, fall);
                if (port_rise < 0)
                    fail($sformatf("eg%0d_ready did not rise again after a tx_rst_n pulse of %0d tx_clk periods", n, length));
                else if (rise < 0 || port_rise - fall < rise)
                    rise = int'(port_rise - fall);
            end
        endtask

        // Two transmit resets whose falls lie a given number of core cycles apart, and the Start beats that
        // each port took after eg{n}_ready rose again after the first restart and before the second one
        task automatic tx_reset_pair(int first, int second, int spacing, output int between[4]);
            longint fall;
            longint rise[4];
            longint again[4];
            string  rises;

            // Lower tx_rst_n again while the first restart completes
            tx_reset_pulse(first, 0);
            fall = tx_fall_cycle;
            $display("bench: tx_rst_n low in cycle %0d for %0d tx_clk periods, and again %0d cycles later for %0d", fall, first,
                     spacing, second);
            while (cycle < fall + spacing - 1 && !finished)
                cycles(1);
            tx_reset_pulse(second, RESTART_SETTLE);

            // Count the Starts taken while ready was up between the restarts
            rises = "";
            for (int n = 0; n < 4; n++) begin
                rise[n] = ready_rise_after(n, fall);
                again[n] = rise[n] < 0 ? -1 : ready_rise_after(n, rise[n]);
                between[n] = 0;
                if (again[n] >= 0)
                    foreach (pair_starts[n][i])
                        if (pair_starts[n][i] >= rise[n] && pair_starts[n][i] < again[n])
                            between[n]++;
                rises = {rises, n > 0 ? "/" : "", again[n] >= 0 ? $sformatf("+%0d", rise[n] - fall) : "no"};
                while (pair_starts[n].size() > 0 && pair_starts[n][0] < fall)
                    void'(pair_starts[n].pop_front());
            end
            $display("bench: falls %0d cycles apart, ready up between them at %s, Starts taken then %0d/%0d/%0d/%0d",
                     tx_fall_cycle - fall, rises, between[0], between[1], between[2], between[3]);
        endtask

        // Pairs of short transmit resets at full load, the second fall swept across the cycles in which
        // eg_ready rises again after the first. Every frame that leaves whole is held to its departure band.
        task automatic tx_reset_pairs();
            int rise;
            int between[4];
            int reached[4];
            for (int n = 0; n < 4; n++) begin
                rx_auto[n] = 1;
                departure_check[n] = 1;
                reached[n] = 0;
            end
            load_running = 1;
            fork
                feed_events();
                watch_starts();
            join_none
            cycles(200);
            for (int n = 0; n < 4; n++)
                report_departures(n, "before the first reset");

            foreach (TX_PAIR_FIRST[i]) begin
                restart_length(TX_PAIR_FIRST[i], rise);
                if (rise < 0)
                    continue;
                $display("bench: eg_ready up again %0d cycles after the fall of a tx_rst_n pulse of %0d tx_clk periods", rise,
                         TX_PAIR_FIRST[i]);
                for (int offset = -TX_PAIR_EARLY; offset <= TX_PAIR_LATE && !finished; offset++) begin
                    tx_reset_pair(TX_PAIR_FIRST[i], TX_PAIR_SECOND[(offset + TX_PAIR_EARLY) % 3], rise + offset, between);
                    for (int n = 0; n < 4; n++)
                        reached[n] += between[n];
                end
            end
            load_running = 0;
            cycles(1);
            for (int n = 0; n < 4; n++)
                report_departures(n, "around the pairs");
            $display("bench: Start beats taken between the two restarts of a pair: %0d/%0d/%0d/%0d", reached[0], reached[1],
                     reached[2], reached[3]);

            // A port that never took a Start between the restarts has not been tested
            for (int n = 0; n < 4; n++)
                if (reached[n] == 0 && !finished)
                    fail($sformatf("eg%0d took no Start beat between the two restarts of any pair", n));
            drain(4000);
            check_late_patches("around the pairs");
            finish_run();
            for (int n = 0; n < 4; n++)
                departure_check[n] = 0;
        endtask

        // Disable a port in mid-traffic, wait until it is inactive, and enable it again
        task automatic disable_port(int n, int delay);
            logic [3:0]  enables;
            logic [31:0] drops_before[$];
            logic [31:0] drops_after[$];
            enables = model.port_enable & ~(4'd1 << n);
            cycles(delay);
            if (n != 0)
                pace_off(n);
            rx_optional_all[n] = 1;
            rx_drop_unknown[n] = 1;
            cfg_write1(ADDR_PORT_ENABLE, {28'd0, enables});

            // An idle port must drop ready at once, a busy one after its open frame
            if (n != 0 && egress_idle(n))
                ready_must_be_low[n] = 1;
            cycles(DISABLE_SETTLE);
            model.port_active[n] = 0;
            if (n != 0)
                ready_must_be_low[n] = 1;
            its_must_be_low[n] = 1;
            rx_optional_all[n] = 0;
            rx_disabled[n] = 1;

            // Read STATUS, whose bit n must have fallen once the port drained behind its open frame, while
            // received frames keep arriving. Then hold RX_DROPn through more of them, with one Start in an
            // illegal lane among them. A read on port 0 while port 0 is disabled is dropped, so that port
            // is left out.
            if (n != 0) begin
                starts_while_disabled[n] = 0;
                while (source[n].open && !finished)
                    cycles(1);
                cycles(DISABLE_SETTLE);
                if (starts_while_disabled[n] < 4)
                    fail($sformatf("rx%0d: only %0d Starts arrived while port %0d drained", n,
                                   starts_while_disabled[n], n));
                cfg_read({ADDR_STATUS});

                // Let the STATUS read pass first, since a read taken during a capture is not checked
                wait_egress_idle(0);
                cycles(4);
                cfg_capture({ADDR_RX_DROP + 16'(4 * n)}, drops_before);
                starts_while_disabled[n] = 0;
                rx_illegal_next[n] = 1;
                cycles(300);
                cfg_capture({ADDR_RX_DROP + 16'(4 * n)}, drops_after);
                if (drops_before.size() > 0 && drops_after.size() > 0 && drops_after[0] != drops_before[0])
                    fail($sformatf("RX_DROP%0d went from %0d to %0d while port %0d was inactive", n,
                                   drops_before[0], drops_after[0], n));
                if (starts_while_disabled[n] < 4 || rx_illegal_next[n])
                    fail($sformatf("rx%0d: only %0d Starts arrived while RX_DROP%0d was held, illegal lane %s", n,
                                   starts_while_disabled[n], n, rx_illegal_next[n] ? "not sent" : "sent"));
                $display("bench: port %0d inactive, RX_DROP%0d held at %0d through %0d received Starts", n, n,
                         drops_after.size() > 0 ? drops_after[0] : 0, starts_while_disabled[n]);
            end
        endtask

        task automatic enable_port(int n);
            rx_disabled[n] = 0;
            rx_optional_all[n] = 1;
            ready_must_be_low[n] = 0;
            its_must_be_low[n] = 0;

            // An enable restarts the port's FIFOs, so even port 0's ready may pause
            pace_off(n);
            cfg_write1(ADDR_PORT_ENABLE, {28'd0, model.port_enable | (4'd1 << n)});
            cycles(ENABLE_SETTLE);
            pace_on(n);
            model.port_active[n] = 1;
            rx_optional_all[n] = 0;
            cfg_read({ADDR_STATUS});
        endtask

        task automatic run_enable();
            // Run the transmit clock 0.3% slow, so the pacers skip slots to keep the TX FIFOs level
            tx_period = 1.28384;
            bring_up();
            for (int n = 0; n < 4; n++)
                rx_auto[n] = 1;

            // Long frames disabled at several beat positions
            for (int n = 1; n < 4; n++) begin
                $display("bench: disable port %0d during a long frame", n);
                send_event(n, long_frame, n % 2, 0);
                top_up(n, 400);
                disable_port(n, 8 + 30 * n);
                cycles(40);
                enable_port(n);
                event_traffic(6, 0);
            end

            // Terminate in lane 0 and Start in lane 8 of one beat, at the disable
            $display("bench: disable during frames that share beats");
            for (int i = 0; i < 8; i++)
                send_event(2, pad_frame(workload_frames[0], 72 + 16 * (i % 3)), i > 0, 0);
            disable_port(2, 12);
            enable_port(2);

            // Idle port: ready drops at once
            $display("bench: disable of an idle port");
            wait_egress_idle(3);
            cycles(40);
            disable_port(3, 0);
            send_event(3, workload_frames[1], 0, 0);
            if (source[3].open)
                fail("eg3 took a frame offered after it was disabled");
            cycles(60);
            enable_port(3);

            // Port 0 keeps its pacing and its configuration path
            $display("bench: disable port 0");
            disable_port(0, 0);
            send_event(0, workload_frames[0], 0, 2);
            send_frame(0, cfg_frame(8'h02, {ADDR_STATUS}, {32'h0}, 8'h51), 0, residence_plan(0, 2));
            wait_egress_idle(0);
            enable_port(0);
            event_traffic(10, 0);

            // Clear the counts that the disabled windows left open
            drain(4000);
            cfg_write({ADDR_RX_DROP, ADDR_RX_DROP + 16'd4, ADDR_RX_DROP + 16'd8, ADDR_RX_DROP + 16'd12},
                      {32'h0, 32'h0, 32'h0, 32'h0});
            for (int n = 0; n < 4; n++) begin
                rx_drop_unknown[n] = 0;
            end
            finish_run();
        endtask

        // Lanes, deskew, markers, slips, gaps, illegal lanes, and rx clocks 100 ppm apart
        // Send Starts in lanes 0 and 8 of every beat for a while, faster than the event FIFO drains. Which
        // of them find the FIFO full is not known, but every one left out must be counted in RX_DROPn.
        task automatic start_burst(int n, int beats);
            rx_pause[n] = 1;
            while (receive[n].lanes.size() > 0)
                rx_edges(n, 1);
            rx_optional_all[n] = 1;
            repeat (beats) begin
                receive[n].lanes.push_back(START);
                repeat (6)
                    receive[n].lanes.push_back(9'h055);
                receive[n].lanes.push_back(TERMINATE);
            end
            repeat (4)
                receive[n].lanes.push_back(IDLE);
            while (receive[n].lanes.size() > 0)
                rx_edges(n, 1);
            rx_edges(n, 24);
            rx_optional_all[n] = 0;
            rx_pause[n] = 0;
        endtask

        // Send groups of one to three Starts two beats apart, each group after 16 quiet rx cycles. The
        // event FIFO then has room for every one of them, so each must be stamped. Groups of two and
        // three alternate with single Starts, so that every group meets the FIFO pointers at each
        // value. Every fourth group follows a beat with a Start in an illegal lane, whose count must
        // not delay the first stamp. In every other group of three, the beats between the Starts also
        // hold a Start in an illegal lane, whose count must not take the room of a stamp.
        task automatic close_starts(int n);
            int lane;
            int size;
            rx_pause[n] = 1;
            while (receive[n].lanes.size() > 0)
                rx_edges(n, 1);
            for (int round = 0; round < 24; round++) begin
                size = (round % 2 == 1) ? 1 : (round < 12 ? 2 : 3);
                rx_edges(n, 16);
                if (round % 4 == 3) begin
                    lane = $urandom_range(1, 7);
                    repeat (lane)
                        receive[n].lanes.push_back(IDLE);
                    receive[n].lanes.push_back(START);
                    repeat (14 - lane)
                        receive[n].lanes.push_back(9'h055);
                    receive[n].lanes.push_back(TERMINATE);
                end
                for (int member = 0; member < size; member++) begin
                    receive[n].lanes.push_back(START);
                    repeat (6)
                        receive[n].lanes.push_back(9'h055);
                    receive[n].lanes.push_back(9'h0D5);
                    repeat (8)
                        receive[n].lanes.push_back({1'b0, 8'($urandom)});
                    receive[n].lanes.push_back(TERMINATE);
                    if (round % 4 == 0 && size == 3 && member < size - 1) begin
                        lane = $urandom_range(2, 14);
                        lane = lane == 8 ? 15 : lane;
                        repeat (lane - 1)
                            receive[n].lanes.push_back(IDLE);
                        receive[n].lanes.push_back(START);
                        repeat (15 - lane)
                            receive[n].lanes.push_back(9'h055);
                    end else begin
                        repeat (15)
                            receive[n].lanes.push_back(IDLE);
                    end
                end
                while (receive[n].lanes.size() > 0)
                    rx_edges(n, 1);
            end
            rx_edges(n, 16);
            rx_pause[n] = 0;
        endtask

        task automatic run_ingress();
            int depths[20];
            rx_period[0] = 1.279872;
            rx_period[1] = 1.280128;
            rx_period[2] = 1.279872;
            rx_period[3] = 1.280128;

            // Run the transmit clock 0.3% fast, so the pacers take extra slots to keep the TX FIFOs level
            tx_period = 1.27616;
            bring_up();
            for (int n = 0; n < 4; n++) begin
                foreach (depths[i])
                    depths[i] = (5 * i + 11 * n) % 64;
                set_depths(n, depths);
                rx_auto[n] = 1;
            end
            for (int step = 0; step < 40; step++) begin
                for (int n = 0; n < 4; n++) begin
                    case ($urandom_range(0, 5))
                        0: rx_illegal_next[n] = 1;
                        1: rx_slip_pending[n] = 1;
                        2: rx_gap_pending[n] = 1;
                        3: rx_am_jump[n] = $urandom_range(0, 19);
                        default: ;
                    endcase
                end
                if (step % 8 == 0)
                    event_traffic(2, 0);
                if (step % 10 == 5)
                    start_burst(step / 10, 12 + step);
                cycles(40);
            end
            foreach (depths[i])
                depths[i] = 63 - 3 * i;
            set_depths(1, depths);
            cycles(300);

            $display("bench: Starts two beats apart");
            for (int n = 0; n < 4; n++)
                close_starts(n);

            // Offer every beat at line rate while the transmit clock runs fast, so that the TX FIFOs run
            // dry inside frames unless the pacers take extra slots
            $display("bench: egress at line rate with tx_clk fast");
            repeat (3000) begin
                for (int n = 0; n < 4; n++)
                    top_up(n, 96);
                cycles(1);
            end
            finish_run();
        endtask

        // Read STATUS until port n's bit has cleared
        task automatic wait_inactive(int n);
            logic [31:0] values[$];
            for (int poll = 0; poll < 40 && !finished; poll++) begin
                cfg_capture({ADDR_STATUS}, values);
                if (values.size() > 0 && !values[0][n])
                    return;
                cycles(20);
            end
            fail($sformatf("STATUS bit %0d still set 40 reads after port %0d was disabled", n, n));
        endtask

        // Match the stamps taken after an enable with the Starts sent
        // Starts that arrive before the events are enabled at the receive side are neither stamped nor
        // counted, and every later one is stamped or counted, so the count read back fixes how many
        // of the first Starts went unseen. The counted ones among the rest are those that leave the
        // fewest stamps outside their windows.
        function automatic void judge_enable_stamps(int n, int round, longint terminate, int drops);
            int     starts;
            int     taken;
            int     unseen;
            int     allowed;
            int     span;
            int     width;
            int     best[$];
            int     i;
            int     j;
            longint difference;
            longint late_cycles;
            starts = stamps[n].size();
            taken = collected_stamps[n].size();
            unseen = starts - taken - drops;
            allowed = 0;
            foreach (stamps[n][k])
                if (stamps[n][k].cycle < terminate + EVENTS_ON_LIMIT)
                    allowed++;
            $display("bench: enable %0d: %0d Starts from cycle %0d, %0d stamped, %0d counted, %0d unseen", round, starts,
                     terminate, taken, drops, unseen);
            if (unseen < 0) begin
                fail($sformatf("its%0d: enable %0d gave %0d stamps and RX_DROP%0d %0d for only %0d Starts", n, round,
                               taken, n, drops, starts));
                return;
            end
            if (unseen > allowed)
                fail($sformatf("rx%0d: enable %0d left %0d Starts neither stamped nor counted, but only %0d were sampled before cycle %0d",
                               n, round, unseen, allowed, terminate + EVENTS_ON_LIMIT));

            // Fewest misses for the first i stamps among the first j Starts after the unseen ones
            span = starts - unseen;
            width = span + 1;
            best = {};
            for (int k = 0; k < (taken + 1) * width; k++)
                best.push_back(1 << 20);
            for (j = 0; j <= span; j++)
                best[j] = 0;
            for (i = 1; i <= taken; i++) begin
                for (j = i; j <= span; j++) begin
                    best[i * width + j] = best[(i - 1) * width + j - 1] +
                                          (stamp_fits(stamps[n][unseen + j - 1], collected_stamps[n][i - 1]) ? 0 : 1);
                    if (j - i <= drops && best[i * width + j - 1] < best[i * width + j])
                        best[i * width + j] = best[i * width + j - 1];
                end
            end

            // Walk back and report every stamp outside its Start's window
            i = taken;
            j = span;
            while (i > 0) begin
                if (j > i && best[i * width + j - 1] == best[i * width + j]) begin
                    j--;
                    continue;
                end
                if (!stamp_fits(stamps[n][unseen + j - 1], collected_stamps[n][i - 1])) begin
                    difference = time_diff(without_epoch(collected_stamps[n][i - 1]),
                                           without_epoch(stamps[n][unseen + j - 1].expected));
                    late_cycles = collected_cycles[n][i - 1] - stamps[n][unseen + j - 1].cycle;
                    fail($sformatf("its%0d: enable %0d, the Start sampled in cycle %0d (%0d after the Terminate) is stamped %.3f ns after T(c0) + corrections, outside 0 to 2 ns, and its%0d_valid rose %0d cycles after c0",
                                   n, round, stamps[n][unseen + j - 1].cycle, stamps[n][unseen + j - 1].cycle - terminate,
                                   real'(difference) / 65536.0, n, late_cycles));
                end
                i--;
                j--;
            end
        endfunction

        // Disable port n and enable it again, with Starts in lane 0 of every other receive beat from the
        // cycle in which the enabling frame's Terminate is taken on eg0
        task automatic enable_with_starts(int n, int round);
            logic [31:0] values[$];
            logic [31:0] enables;
            longint      last_write;
            longint      terminate;

            // Disable an idle port, and hold its receive side quiet
            wait_egress_idle(n);
            pace_off(n);
            rx_drop_unknown[n] = 1;
            enables = {28'd0, model.port_enable & ~(4'd1 << n)};
            cfg_write1(ADDR_PORT_ENABLE, enables);
            ready_must_be_low[n] = 1;
            wait_inactive(n);
            model.port_active[n] = 0;
            its_must_be_low[n] = 1;

            // Vary the enable against the receive and core clocks
            event_traffic(1, 0);
            wait_egress_idle(0);
            cycles($urandom_range(0, 40));

            // Enable with RX_DROPn cleared in the same frame, while no event is counted
            ready_must_be_low[n] = 0;
            its_must_be_low[n] = 0;
            stamps[n] = {};
            collected_stamps[n] = {};
            collected_cycles[n] = {};
            stamp_collect[n] = 1;
            enables = {28'd0, model.port_enable | (4'd1 << n)};
            last_write = last_cfg_write_cycle;
            send_frame(0, cfg_frame(8'h01, {ADDR_RX_DROP + 16'(4 * n), ADDR_PORT_ENABLE}, {32'h0, enables}, 8'(round)), 0,
                       residence_plan(0, 0));
            while (last_cfg_write_cycle == last_write && !finished)
                cycles(1);
            terminate = last_cfg_write_cycle;
            repeat (ENABLE_STARTS) begin
                push_start_beat(n, 16'h0001);
                push_start_beat(n, 16'h0000);
            end
            while (receive[n].lanes.size() > 0 && !finished)
                rx_edges(n, 1);
            rx_edges(n, 24);
            cycles(64);
            stamp_collect[n] = 0;
            pace_on(n);
            model.port_active[n] = 1;

            // Judge the Starts against the stamps and the count
            cfg_capture({ADDR_RX_DROP + 16'(4 * n)}, values);
            if (values.size() > 0)
                judge_enable_stamps(n, round, terminate, int'(values[0]));
            stamps[n] = {};
        endtask

        // Stamps of Starts received while an enabled port restarts its event FIFO
        task automatic enable_stamps(int n);
            for (int port = 0; port < 4; port++)
                rx_auto[port] = 1;
            event_traffic(8, 0);
            rx_quiet(n);
            for (int round = 0; round < ENABLE_ROUNDS && !finished; round++)
                enable_with_starts(n, round);
            rx_pause[n] = 0;
            rx_auto[n] = 1;
            event_traffic(4, 0);
            drain(4000);
        endtask

        // Clear the counts that the enables left open, and end the run
        task automatic finish_enables();
            cfg_write({ADDR_RX_DROP + 16'd4, ADDR_RX_DROP + 16'd8, ADDR_RX_DROP + 16'd12}, {32'h0, 32'h0, 32'h0});
            for (int n = 1; n < 4; n++)
                rx_drop_unknown[n] = 0;
            finish_run();
        endtask

        // Enables of ports 1 to 3 while they drain, then of port 3 with Starts on rx3 during its restart
        // Port 3's receive clock runs 100 ppm slow, so the Starts meet the restart at many phases.
        task automatic run_enables(bit drain_part, bit stamp_part);
            rx_period[3] = 1.280128;
            bring_up();
            if (drain_part) begin
                $display("bench: enables while the ports drain");
                enable_drain();
            end
            if (stamp_part) begin
                $display("bench: enables with Starts on rx3 during the restart");
                enable_stamps(3);
            end
            finish_enables();
        endtask

        // Keep ports 1 to 3 fed with event frames at about 60% of the line rate
        task automatic feed_load();
            bytes_t frame;
            int     gap;
            while (load_running && !finished) begin
                for (int n = 1; n < 4; n++) begin
                    if (source[n].lanes.size() < 48 && !feed_paused[n]) begin
                        frame = with_correction(random_event_template(), {$urandom, $urandom} >> $urandom_range(0, 40));
                        frame = pad_frame(frame, frame.size() + $urandom_range(0, 40));
                        gap = (frame.size() + 24) / 16 * 27 / 32;
                        send_event(n, frame, $urandom_range(0, 1), gap);
                    end
                end
                cycles(1);
            end
        endtask

        // Disable port n and enable it again with a second write frame the given number of cycles after
        // the first, so that the enable can reach the port while it still drains
        task automatic enable_while_draining(int n, int spacing, int round);
            logic [15:0] addr[$];
            logic [31:0] data_off[$];
            logic [31:0] data_on[$];
            longint      last_write;
            int          waited;
            int          length;
            bytes_t      frame;

            // Hold port n's stream, with one frame ready to open just before the disable and close a
            // few cycles before the enable takes effect, so that the TX FIFO runs low without running dry
            feed_paused[n] = 1;
            wait_egress_idle(n);
            wait_egress_idle(0);
            length = 16 * ((12 + spacing + $urandom_range(0, 10)) * 25 / 32) - 9;
            frame = with_correction(random_event_template(), {$urandom, $urandom} >> $urandom_range(0, 40));
            frame = pad_frame(frame, length > frame.size() ? length : frame.size());
            source[n].hold = 1;
            send_event(n, frame, 0, 0);
            pace_off(n);
            rx_optional_all[n] = 1;
            rx_drop_unknown[n] = 1;
            foreach (stamps[n][i])
                stamps[n][i].optional = 1;
            addr = {ADDR_PORT_ENABLE};
            data_off = {{28'd0, model.port_enable & ~(4'd1 << n)}};
            data_on = {{28'd0, model.port_enable | (4'd1 << n)}};
            last_write = last_cfg_write_cycle;
            send_frame(0, cfg_frame(8'h01, addr, data_off, 8'(2 * round)), 0, residence_plan(0, 0));
            send_frame(0, cfg_frame(8'h01, addr, data_on, 8'(2 * round + 1)), 0, residence_plan(0, spacing));
            while (!source[0].open && !finished)
                cycles(1);
            source[n].hold = 0;

            // Frames in flight at the enable may be lost or cut by a restart of the TX FIFO
            while (last_cfg_write_cycle == last_write && !finished)
                cycles(1);
            last_write = last_cfg_write_cycle;
            while (last_cfg_write_cycle == last_write && !finished)
                cycles(1);
            mark_lenient(n);
            feed_paused[n] = 0;
            departure_low[n] = 1.0e9;
            departure_high[n] = -1.0e9;
            departures_checked[n] = 0;
            if (trace)
                $display("bench: port %0d enabled again by the frame ending in cycle %0d, %0d cycles after the disable",
                         n, last_cfg_write_cycle, last_cfg_write_cycle - last_write);

            // Wait for the port to run again, however long its restart takes, before its Starts count
            waited = 0;
            while (eg_ready[n] !== 1'b1 && waited < 1000 && !finished) begin
                cycles(1);
                waited++;
            end
            if (eg_ready[n] !== 1'b1)
                fail($sformatf("eg%0d_ready still low 1000 cycles after port %0d was enabled", n, n));
            cycles(ENABLE_SETTLE);
            pace_on(n);
            rx_optional_all[n] = 0;
        endtask

        // Report the departures of port n's frames since the last report
        function automatic void report_departures(int n, string what);
            if (departures_checked[n] > 0)
                $display("bench: tx%0d: %0d Starts %s left %.2f to %.2f ns after their beats", n, departures_checked[n],
                         what, departure_low[n], departure_high[n]);
            departure_low[n] = 1.0e9;
            departure_high[n] = -1.0e9;
            departures_checked[n] = 0;
        endfunction

        // Enables that reach a port while it drains, with every frame's departure held to the set latency
        task automatic enable_drain();
            int port;
            int spacing;
            for (int n = 0; n < 4; n++) begin
                rx_auto[n] = 1;
                departure_check[n] = 1;
            end
            load_running = 1;
            fork
                feed_load();
            join_none
            cycles(400);
            for (int n = 0; n < 4; n++)
                report_departures(n, "before the first disable");
            for (int round = 0; round < DRAIN_ROUNDS && !finished; round++) begin
                port = 1 + round % 3;
                spacing = round < 36 ? 2 * round : $urandom_range(0, 70);
                $display("bench: port %0d disabled and enabled %0d cycles apart", port, spacing);
                enable_while_draining(port, spacing, round);
                for (int i = 0; i < 2; i++)
                    send_event(0, random_egress_frame(), $urandom_range(0, 1), 0);
                cycles($urandom_range(100, 200));
                report_departures(port, "after the enable");
            end
            load_running = 0;
            for (int n = 0; n < 4; n++)
                report_departures(n, "since the last report");
            drain(4000);
            for (int n = 0; n < 4; n++)
                departure_check[n] = 0;
        endtask

        // Stop the random stream on a receive port and wait until its last beat has gone
        task automatic rx_quiet(int n);
            rx_auto[n] = 0;
            rx_pause[n] = 1;
            while (receive[n].lanes.size() > 0 && !finished)
                rx_edges(n, 1);
            rx_edges(n, 8);
        endtask

        // Queue one receive beat with a Start in each lane whose bit is set, data elsewhere
        function automatic void push_start_beat(int n, logic [15:0] starts);
            for (int lane = 0; lane < 16; lane++)
                receive[n].lanes.push_back(starts[lane] ? START : {1'b0, 8'($urandom_range(0, 255))});
        endfunction

        // Read RX_DROPn once every queued beat has been counted, and hold it to the beats sent
        task automatic check_rx_drops(int n, longint beats, string pattern);
            logic [31:0] values[$];
            longint      expected;
            while (receive[n].lanes.size() > 0 && !finished)
                rx_edges(n, 1);
            rx_edges(n, 24);
            cycles(64);
            cfg_capture({ADDR_RX_DROP + 16'(4 * n)}, values);
            expected = beats > 65535 ? 65535 : beats;
            if (values.size() == 0)
                return;
            $display("bench: rx%0d %s: RX_DROP%0d reads %0d after %0d such beats", n, pattern, n, values[0], beats);
            if (longint'(values[0]) != expected)
                fail($sformatf("RX_DROP%0d reads %0d after %0d beats with %s, expected %0d (%.1f%% counted)", n, values[0],
                               beats, pattern, expected, 100.0 * real'(values[0]) / real'(beats)));
        endtask

        // Starts outside lanes 0 and 8 in nearly every receive beat, with rx_valid high throughout
        task automatic run_rx_drops();
            int          n;
            longint      beats;
            logic [15:0] starts;
            n = 0;
            bring_up();
            for (int port = 0; port < 4; port++)
                rx_auto[port] = 1;
            event_traffic(4, 0);
            rx_quiet(n);
            cfg_write1(ADDR_RX_DROP + 16'(4 * n), 32'h0);

            // One Start in lane 3 of every beat
            $display("bench: rx%0d carries a Start in lane 3 of every beat", n);
            beats = 0;
            repeat (3200) begin
                push_start_beat(n, 16'h0008);
                beats++;
            end
            check_rx_drops(n, beats, "a Start in lane 3 of every beat");
            cfg_write1(ADDR_RX_DROP + 16'(4 * n), 32'h0);

            // Five beats in six with a Start in lane 3. Every other group of six opens with a beat that
            // also holds a Start in lane 0 or 8, which must be stamped, and one or two other Starts.
            $display("bench: rx%0d carries Starts in five beats of six, some beside a Start in lane 0 or 8", n);
            beats = 0;
            for (int group = 0; group < 480; group++) begin
                for (int position = 0; position < 6; position++) begin
                    starts = position < 5 ? 16'h0008 : 16'h0000;
                    if (group % 2 == 1 && position == 0) begin
                        case (group % 8)
                            1: starts = 16'h0009;
                            3: starts = 16'h2009;
                            5: starts = 16'h0108;
                            default: starts = 16'h0089;
                        endcase
                    end
                    push_start_beat(n, starts);
                    if (starts & 16'hFEFE)
                        beats++;
                end
            end
            check_rx_drops(n, beats, "Starts in five beats of six");
            cfg_write1(ADDR_RX_DROP + 16'(4 * n), 32'h0);
            rx_pause[n] = 0;
            rx_auto[n] = 1;
            event_traffic(4, 0);
            finish_run();
        endtask

        task automatic run_test(string name);
            case (name)
                "workload":   run_workload();
                "headers":    run_headers();
                "collide":    run_collide();
                "config":     run_config();
                "time":       run_time();
                "core_reset": run_core_reset();
                "rx_reset":   run_rx_reset();
                "tx_reset":   run_tx_reset();
                "enable":     run_enable();
                "ingress":    run_ingress();
                "rx_drops":   run_rx_drops();
                "reenable":      run_enables(1, 1);
                "enable_drain":  run_enables(1, 0);
                "enable_stamps": run_enables(0, 1);
                default:      fail($sformatf("no run named %s", name));
            endcase
        endtask
    endclass

    sequences runs;


    // ------------------------------------------------------------------
    // Start-up and verdict

    initial begin
        errors = 0;
        finished = 0;
        cycle = 0;
        posedges = 0;
        frame_count = 0;
        checks_on = 0;
        tod_sync_request = 0;
        last_apply_cycle = -1000;
        last_cfg_write_cycle = -1000;
        last_cfg_read_start = -1000;
        rx_latency_write_cycle = -1000;
        exp_capture = 0;
        cfg_deferred = 0;
        probe_port = -1;
        frame_ready_check = 1;
        measuring = 0;
        load_running = 0;
        measure_cycles = 0;
        tx_resetting = 0;
        tx_fall_cycle = -1;
        ready_low_from = -1;
        ready_low_until = -2;
        core_period = 0.0;
        tx_period = 0.0;
        test_mode = 0;
        scan_en = 0;
        scan_in = '0;
        scan_clk = 0;
        tod_sync = 0;
        core_rst_n = 1;
        tx_rst_n = 1;
        rx_rst_n0 = 1;
        rx_rst_n1 = 1;
        rx_rst_n2 = 1;
        rx_rst_n3 = 1;
        foreach (reset_level[i])
            reset_level[i] = 1;
        eg_valid = '0;
        rx_valid = '0;
        rx_lane_wr = '0;
        rx_am_sync = '0;
        rx_am_slip = '0;
        foreach (cycle_edge[i]) begin
            cycle_edge[i] = 0;
            cycle_time[i] = '0;
        end
        for (int n = 0; n < 4; n++) begin
            rx_period[n] = 0.0;
            eg_data[n] = '0;
            eg_ctrl[n] = '0;
            eg_ts[n] = '0;
            rx_data[n] = '0;
            rx_ctrl[n] = '0;
            rx_lane_sel[n] = '0;
            rx_lane_depth[n] = '0;
            rx_am_lane[n] = '0;
            source[n] = new;
            receive[n] = new;
            exp_open[n] = 0;
            exp_open_lenient[n] = 0;
            exp_cut[n] = 0;
            frames_taken[n] = 0;
            events_patched[n] = 0;
            obs_open[n] = 0;
            obs_lane[n] = 0;
            frames_seen[n] = 0;
            tx_beats_seen[n] = 0;
            first_tx_cycle[n] = -1;
            tx_ignore[n] = 0;
            measure_count[n] = 0;
            measure_seen[n] = 0;
            pace_state[n] = 0;
            pace_history[n] = '0;
            pace_fill[n] = 0;
            pace_low[n] = 0;
            pace_steady[n] = 0;
            ready_must_be_low[n] = 0;
            its_must_be_low[n] = 0;
            rx_disabled[n] = 0;
            starts_while_disabled[n] = 0;
            rx_auto[n] = 0;
            rx_beat_count[n] = 0;
            rx_lane_now[n] = 0;
            rx_am_pending[n] = 1;
            rx_am_jump[n] = 5 * n;
            rx_pause[n] = 0;
            lenient_until[n] = -1;
            open_low_run[n] = 0;
            rx_slip_pending[n] = 0;
            rx_gap_pending[n] = 0;
            rx_depth_pending[n] = 0;
            rx_depth_sel[n] = 0;
            rx_depth_value[n] = 0;
            rx_hold[n] = 0;
            rx_illegal_next[n] = 0;
            rx_start_next[n] = 0;
            rx_reset_release[n] = -1000;
            rx_cycles[n] = 0;
            rx_in_reset[n] = 1;
            rx_reset_long[n] = 0;
            rx_optional_all[n] = 0;
            rx_drop_unknown[n] = 0;
            stamps_seen[n] = 0;
            stamp_collect[n] = 0;
            departure_check[n] = 0;
            feed_paused[n] = 0;
            departure_low[n] = 1.0e9;
            departure_high[n] = -1.0e9;
            departures_checked[n] = 0;
            ready_low_run[n] = 0;
            tx_window[n] = 0;
            tx_window_starts[n] = 0;
            frames_cut[n] = 0;
            frames_lost[n] = 0;
            frames_unpatched[n] = 0;
            for (int i = 0; i < 20; i++)
                rx_depth[n][i] = 0;
        end

        // Read the run's arguments
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 1.0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        trace = $test$plusargs("trace");
        if ($test$plusargs("departures"))
            for (int n = 0; n < 4; n++)
                departure_check[n] = 1;
        if (!$value$plusargs("errors=%d", error_limit))
            error_limit = 8;
        void'($urandom(seed));
        model = new(EGRESS_LATENCY_RESET, RX_LATENCY_RESET);

        // Load the frame templates
        void'(load_cases("tests/cases/workload.hex", workload_frames, workload_flags, 0));
        long_frame = workload_frames.pop_back();

        for (int n = 0; n < 4; n++)
            rx_period[n] = 1.2798;
        tx_period = 1.280;
        $display("bench: run %s, core %.4f ns, rx %.4f ns, tx %.4f ns", test_name, core_period, rx_period[0],
                 tx_period);

        runs = new;
        runs.run_test(test_name);
        finished = 1;
    end

    // Stop a run that hangs
    initial begin : watchdog
        wait (core_period > 0.0);
        #(WATCHDOG_NS * 1.0);
        if (!finished)
            fail($sformatf("watchdog: run %s still going after %0d ns", test_name, WATCHDOG_NS));
        finished = 1;
    end

    // Verdict
    initial begin : verdict
        wait (finished);
        $display("bench: %0d cycles, frames taken %0d/%0d/%0d/%0d, patched %0d/%0d/%0d/%0d, stamps %0d/%0d/%0d/%0d",
                 cycle, frames_taken[0], frames_taken[1], frames_taken[2], frames_taken[3],
                 events_patched[0], events_patched[1], events_patched[2], events_patched[3],
                 stamps_seen[0], stamps_seen[1], stamps_seen[2], stamps_seen[3]);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
