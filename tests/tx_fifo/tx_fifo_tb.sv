// TX FIFO depth check of tsu_port

`timescale 1ns / 1ps

module tx_fifo_tb;

    parameter int DEPTH = 12;

    // Beats as {control flags, data}
    typedef logic [143:0] word_t;

    localparam logic [8:0] IDLE      = 9'h107;
    localparam logic [8:0] START     = 9'h1FB;
    localparam logic [8:0] TERMINATE = 9'h1FD;
    localparam logic [8:0] ERROR     = 9'h1FE;

    localparam word_t IDLE_WORD = {16'hFFFF, {16{8'h07}}};

    localparam real CORE_PERIOD = 1.0;
    localparam real RX_PERIOD   = 1.28;
    localparam real TX_NOMINAL  = 1.28;
    localparam real TX_FAST     = 1.279872;
    localparam real TX_SLOW     = 1.280128;

    // Cycles from a slot to the write of its beat, as at the top
    localparam int PIPE_CYCLES = 24;

    // Cycles from port_clear to the enable, as in the top's port sequencer
    localparam int WAKE_CYCLES = 6;

    localparam int ERROR_LIMIT   = 10;
    localparam int DRAIN_LIMIT   = 2000;
    localparam int WATCHDOG_NS   = 200000;

    // Width that the Start latency may span once the pacer has settled, in ns (three tx_clk cycles)
    localparam real LATENCY_BAND = 3.84;
    localparam int  SETTLE_NS    = 4000;

    // Start latency band
    // At the top the Start must leave from 3.5 ns before to 1.0 ns after a departure time that is
    // fixed after the slot, and the 24-cycle pipe shifts every frame alike. The steady frames of a
    // run, from latency L_low to L_high, must fit that 4.5 ns window, so the departure time lies
    // between L_high - 1.0 ns and L_low + 3.5 ns. No such departure time lets a whole frame leave
    // before L_high - 4.5 ns or after L_low + 4.5 ns. A frame whose Start slot is in the first 100
    // cycles after ready rises again after a restart may leave up to 2.5 ns after the departure
    // time, which moves its late edge to L_low + 6.0 ns.
    localparam real WINDOW_BEFORE  = 3.5;
    localparam real WINDOW_AFTER   = 1.0;
    localparam real RESTART_AFTER  = 2.5;
    localparam int  RESTART_CYCLES = 100;

    // Frames in order of their writes into the partition
    class frame_t;
        word_t   beats[$];
        int      number;
        longint  first_cycle;
        realtime written;
        bit      lenient;
        longint  start_slot;
        int      since_rise;
        bit      in_gap;
        bit      split;
        string   restart;
        real     latency;
        realtime launch;
    endclass

    // Beats in the pipe, with the slot that took them
    typedef struct {
        word_t  word;
        longint due;
        longint slot;
        bit     lenient;
        int     since_rise;
        bit     in_gap;
        int     restart;
    } pipe_entry_t;

    // Design under test
    logic         core_clk;
    logic         rx_clk;
    logic         tx_clk;
    logic         core_rst_n;
    logic         rx_rst_n;
    logic         tx_rst_n;
    logic         port_clear;
    logic [127:0] eg_data;
    logic [15:0]  eg_ctrl;
    logic         eg_write;
    logic         tx_fill_high;
    logic         tx_fill_low;
    logic         tx_up;
    logic         core_idle;
    logic         rx_drop;
    logic [95:0]  its_ts;
    logic         its_valid;
    logic [127:0] tx_data;
    logic [15:0]  tx_ctrl;
    logic [9:0]   scan_out;

    tsu_port #(
        .TX_FIFO_DEPTH(DEPTH)
    ) dut (
        .core_clk     (core_clk),
        .rx_clk       (rx_clk),
        .tx_clk       (tx_clk),
        .scan_clk     (1'b0),
        .core_rst_n   (core_rst_n),
        .rx_rst_n     (rx_rst_n),
        .tx_rst_n     (tx_rst_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (10'd0),
        .scan_out     (scan_out),
        .tod          (96'd0),
        .rx_latency   (32'd0),
        .events_enable(1'b0),
        .port_clear   (port_clear),
        .eg_data      (eg_data),
        .eg_ctrl      (eg_ctrl),
        .eg_write     (eg_write),
        .tx_fill_high (tx_fill_high),
        .tx_fill_low  (tx_fill_low),
        .tx_up        (tx_up),
        .core_idle    (core_idle),
        .rx_drop      (rx_drop),
        .its_ts       (its_ts),
        .its_valid    (its_valid),
        .rx_data      (128'd0),
        .rx_ctrl      (16'd0),
        .rx_valid     (1'b0),
        .rx_lane_wr   (1'b0),
        .rx_lane_sel  (5'd0),
        .rx_lane_depth(6'd0),
        .rx_am_sync   (1'b0),
        .rx_am_lane   (5'd0),
        .rx_am_slip   (1'b0),
        .tx_data      (tx_data),
        .tx_ctrl      (tx_ctrl)
    );

    // Run state
    string   input_name;
    real     tx_period;
    int      seed;
    int      errors;
    bit      finished;
    longint  cycle;
    longint  frames_written;
    longint  frames_left;
    longint  frames_lost;
    longint  frames_cut;
    longint  beats_written;
    longint  slots_added;
    longint  slots_skipped;
    longint  frames_split;
    longint  frames_split_whole;

    // Pacer, after tsu_egress
    logic [4:0] pacer_phase;
    logic [4:0] pacer_holdoff;
    logic       fill_high_seen;
    logic       fill_low_seen;
    logic       up_seen;
    bit         pacing;
    bit         in_reset;

    // Stream and the pipe to the partition
    logic [8:0] lanes[$];
    int         frame_number;
    bit         stopping;
    pipe_entry_t pipe[$];
    bit         restarting;
    bit         restart_seen;

    // Restarts of the TX FIFO and the slot at which ready rose again
    string      restart_names[$];
    bit         rise_pending;
    bit         rise_down;
    longint     rise_cycle;

    // Expected and observed frames
    frame_t     expected[$];
    frame_t     building;
    bit         building_left;
    bit         obs_open;
    word_t      obs_beats[$];
    realtime    obs_launch;
    bit         checking;
    bit         latency_on;
    real        latency_low;
    real        latency_high;
    frame_t     departed[$];

    function automatic void fail(string message);
        $display("TXFIFO FAIL [%0t] depth %0d, input %s: %s", $realtime, DEPTH, input_name, message);
        errors++;
        if (errors >= ERROR_LIMIT)
            finished = 1;
    endfunction

    function automatic logic [8:0] lane_of(word_t word, int lane);
        return {word[128 + lane], word[8*lane +: 8]};
    endfunction

    // ------------------------------------------------------------------
    // Clocks

    initial begin : core_clock
        core_clk = 0;
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end

    initial begin : rx_clock
        rx_clk = 0;
        forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
    end

    realtime tx_edge_next;

    initial begin : tx_clock
        tx_clk = 0;
        tx_edge_next = 0.37;
        wait (tx_period > 0.0);
        forever begin
            tx_edge_next += tx_period / 2.0;
            #(tx_edge_next - $realtime);
            tx_clk = ~tx_clk;
        end
    end

    // Move a tx_rst_n change off a tx_clk edge
    // The simulator (Verilator) loses the tx_clk edge that falls in the same picosecond as a
    // tx_rst_n change made here, and the sampler below then misses a beat.
    task automatic clear_of_tx_edge();
        if (tx_edge_next - $realtime < 0.005 || $realtime - (tx_edge_next - tx_period / 2.0) < 0.005)
            #0.02;
    endtask

    // ------------------------------------------------------------------
    // Stream of frames, Start in lane 0, unique bytes in every beat

    function automatic void add_frame();
        int length;
        while (lanes.size() % 16 != 0)
            lanes.push_back(IDLE);
        repeat ($urandom_range(0, 1) * 16)
            lanes.push_back(IDLE);
        length = $urandom_range(60, 300);
        lanes.push_back(START);
        repeat (6)
            lanes.push_back(9'h055);
        lanes.push_back(9'h0D5);
        lanes.push_back({1'b0, 8'(frame_number >> 8)});
        lanes.push_back({1'b0, 8'(frame_number)});
        for (int i = 2; i < length; i++)
            lanes.push_back({1'b0, 8'(frame_number * 37 + i * 11 + i / 16)});
        lanes.push_back(TERMINATE);
        while (lanes.size() % 16 != 0)
            lanes.push_back(IDLE);
        frame_number++;
    endfunction

    function automatic word_t next_word();
        word_t word;
        if (lanes.size() < 32 && !stopping)
            add_frame();
        if (lanes.size() == 0)
            return IDLE_WORD;
        for (int lane = 0; lane < 16; lane++) begin
            word[8*lane +: 8] = lanes[0][7:0];
            word[128 + lane] = lanes[0][8];
            void'(lanes.pop_front());
        end
        return word;
    endfunction

    // ------------------------------------------------------------------
    // Core side: the top's pacer, its pipe and the writes

    function automatic bit pacer_low(logic [4:0] phase);
        case (phase)
            5'd0, 5'd5, 5'd9, 5'd14, 5'd18, 5'd23, 5'd27: return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    function automatic bit pacer_middle(logic [4:0] phase);
        case (phase)
            5'd2, 5'd7, 5'd11, 5'd16, 5'd20, 5'd25, 5'd29: return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    // Note a beat written into the partition and build the expected frames from it
    function automatic void note_write(pipe_entry_t entry, bit lenient);
        word_t word;
        bit    terminate;
        word = entry.word;
        beats_written++;
        if (lane_of(word, 0) == START) begin
            if (building != null)
                fail($sformatf("frame %0d written without its Terminate", building.number));
            building = new;
            building.number = int'({word[71:64], word[79:72]});
            building.first_cycle = cycle;
            building.written = $realtime;
            building.lenient = 0;
            building.start_slot = entry.slot;
            building.since_rise = entry.since_rise;
            building.in_gap = entry.in_gap;
            building.split = 0;
            building.restart = entry.restart >= 0 ? restart_names[entry.restart] : "no restart";
            building.latency = 0.0;
        end
        if (building == null)
            return;
        building.beats.push_back(word);
        if (lenient && !building.lenient) begin
            building.lenient = 1;
            building.restart = restart_names[$];
        end
        terminate = 0;
        for (int lane = 0; lane < 16; lane++)
            if (lane_of(word, lane) == TERMINATE)
                terminate = 1;
        if (terminate) begin
            // Count a frame whose Start slot came before ready fell and whose end came after it rose
            if (building.in_gap && entry.since_rise >= 0) begin
                building.split = 1;
                frames_split++;
                $display("txfifo: frame %0d has its Start slot in cycle %0d between tx_rst_n falling and ready falling (%s) and its last beat's slot in cycle %0d after ready rose again",
                         building.number, building.start_slot, building.restart, entry.slot);
            end
            if (!building_left)
                expected.push_back(building);
            building = null;
            building_left = 0;
            frames_written++;
        end
    endfunction

    function automatic void core_step();
        bit          slot;
        bit          add;
        bit          skip;
        bit          ready;
        pipe_entry_t entry;
        cycle++;

        // Write the beat whose slot was 24 cycles ago
        eg_write = 0;
        if (pipe.size() > 0 && pipe[0].due == cycle) begin
            entry = pipe.pop_front();
            eg_write = 1;
            eg_data = entry.word[127:0];
            eg_ctrl = entry.word[143:128];
            note_write(entry, entry.lenient || restarting);
        end else begin
            eg_data = {$urandom, $urandom, $urandom, $urandom};
            eg_ctrl = 16'($urandom);
        end

        // Take a slot
        // A slot decided here is the beat that tsu_egress takes at the second rising edge from now, and
        // up_seen stands for its transmit_up register. The last slot is taken at the second rising edge
        // after tx_up falls and the first at the third after it rises, as in tsu_egress.
        add = fill_low_seen && pacer_holdoff == 0 && pacer_low(pacer_phase);
        skip = fill_high_seen && !fill_low_seen && pacer_holdoff == 0 && pacer_middle(pacer_phase);
        slot = pacer_low(pacer_phase) ? add : !skip;
        ready = slot && up_seen && pacing && !in_reset;
        if (restarting && !up_seen)
            restart_seen = 1;
        if (rise_pending && !up_seen)
            rise_down = 1;
        if (ready) begin
            if (restarting && restart_seen)
                restarting = 0;
            if (rise_pending && rise_down) begin
                rise_pending = 0;
                rise_cycle = cycle;
            end
            entry.word = next_word();
            entry.due = cycle + PIPE_CYCLES;
            entry.slot = cycle;
            entry.lenient = restarting;
            entry.since_rise = rise_cycle >= 0 ? int'(cycle - rise_cycle) : -1;
            entry.in_gap = rise_pending && !rise_down;
            entry.restart = restart_names.size() - 1;
            pipe.push_back(entry);
        end
        if (!in_reset) begin
            if (add)
                slots_added++;
            if (skip)
                slots_skipped++;
            pacer_phase = pacer_phase + 5'd1;
            if (add || skip)
                pacer_holdoff = 5'd31;
            else if (pacer_holdoff != 0)
                pacer_holdoff = pacer_holdoff - 5'd1;
        end

        // Register the flags as the egress unit does
        fill_high_seen = !in_reset && tx_fill_high === 1'b1;
        fill_low_seen = !in_reset && tx_fill_low === 1'b1;
        up_seen = !in_reset && tx_up === 1'b1;
    endfunction

    always @(negedge core_clk)
        if (!finished)
            core_step();

    // ------------------------------------------------------------------
    // Transmit side

    // Compare a cut frame with the frame being written
    // Check for null first, because this simulator evaluates both operands of &&.
    function automatic bit cut_matches_building(word_t beats[$]);
        if (building == null)
            return 0;
        return first_difference(beats, building.beats, 1) < 0;
    endfunction

    function automatic int first_difference(word_t seen[$], word_t want[$], bit cut);
        int length;
        length = cut ? seen.size() - 1 : seen.size();
        for (int i = 0; i < length; i++)
            if (i >= want.size() || seen[i] != want[i])
                return i;
        if (!cut && seen.size() != want.size())
            return seen.size();
        return -1;
    endfunction

    // Say what became of a frame that left changed
    function automatic string frame_story(frame_t want, word_t seen[$], bit cut, int difference);
        string story;
        string ending;
        if (cut)
            ending = "cut by an Error character";
        else
            ending = "ended by a Terminate";
        story = $sformatf("frame %0d (%0d beats, first written in cycle %0d) left with %0d beats, %s", want.number,
                          want.beats.size(), want.first_cycle, seen.size(), ending);
        if (difference < want.beats.size() && difference + 1 < want.beats.size() && difference < seen.size() &&
            seen[difference] == want.beats[difference + 1])
            story = {story, $sformatf(": beat %0d of the frame never left", difference)};
        else
            story = {story, $sformatf(": beat %0d differs", difference)};
        if (!cut && seen.size() < want.beats.size())
            story = {story, $sformatf(", %0d bytes short", 16 * (want.beats.size() - seen.size()))};
        return story;
    endfunction

    function automatic void match_frame(bit cut);
        frame_t want;
        int     difference;
        real    latency;
        while (expected.size() > 0) begin
            want = expected[0];
            difference = first_difference(obs_beats, want.beats, cut);
            if (difference < 0 && (!cut || want.lenient)) begin
                void'(expected.pop_front());
                frames_left++;
                if (cut)
                    frames_cut++;

                // Keep the Start latency of every whole frame for the band check
                if (!cut) begin
                    latency = obs_launch - want.written;
                    want.latency = latency;
                    want.launch = obs_launch;
                    departed.push_back(want);
                    if (want.split)
                        frames_split_whole++;
                end
                if (!cut && steady(want) && latency_on) begin
                    if (latency < latency_low)
                        latency_low = latency;
                    if (latency > latency_high)
                        latency_high = latency;
                end
                return;
            end
            if (want.lenient) begin
                void'(expected.pop_front());
                frames_lost++;
                continue;
            end
            fail(frame_story(want, obs_beats, cut, difference));

            // Pick up the order again at a later frame that this one matches
            for (int ahead = 1; ahead < expected.size() && ahead < 8; ahead++) begin
                if (first_difference(obs_beats, expected[ahead].beats, cut) < 0) begin
                    repeat (ahead + 1)
                        void'(expected.pop_front());
                    return;
                end
            end
            void'(expected.pop_front());
            return;
        end

        // A restart can cut a frame that is still being written, and nothing else may
        if (cut && building != null && !building_left && cut_matches_building(obs_beats)) begin
            building_left = 1;
            frames_left++;
            frames_cut++;
            if (!building.lenient)
                fail($sformatf("frame %0d (first written in cycle %0d) was cut by an Error character after %0d beats with no restart",
                               building.number, building.first_cycle, obs_beats.size() - 1));
            return;
        end
        fail($sformatf("a frame of %0d beats left that was never written", obs_beats.size()));
    endfunction

    function automatic bit steady(frame_t frame);
        return !frame.lenient && !(frame.since_rise >= 0 && frame.since_rise < RESTART_CYCLES);
    endfunction

    // Say where a frame's Start slot lay against the last restart
    function automatic string slot_story(frame_t frame);
        if (frame.split)
            return $sformatf("Start slot in cycle %0d between tx_rst_n falling and ready falling at %s, the rest after ready rose again",
                             frame.start_slot, frame.restart);
        if (frame.in_gap)
            return $sformatf("Start slot in cycle %0d between tx_rst_n falling and ready falling at %s", frame.start_slot,
                             frame.restart);
        if (frame.since_rise >= 0 && frame.since_rise < RESTART_CYCLES)
            return $sformatf("Start slot in cycle %0d, %0d cycles after ready rose again at %s", frame.start_slot,
                             frame.since_rise, frame.restart);
        if (frame.lenient)
            return $sformatf("Start slot in cycle %0d, in flight at %s", frame.start_slot, frame.restart);
        return $sformatf("Start slot in cycle %0d, after %s", frame.start_slot, frame.restart);
    endfunction

    // Hold every whole frame to the band around the run's steady latency
    function automatic void check_latency();
        real    steady_low;
        real    steady_high;
        real    band_low;
        real    band_high;
        real    restart_high;
        real    high;
        int     steady_count;
        int     outside;
        frame_t frame;
        steady_low = 1.0e9;
        steady_high = -1.0e9;
        steady_count = 0;
        foreach (departed[i]) begin
            frame = departed[i];
            if (steady(frame)) begin
                steady_count++;
                if (frame.latency < steady_low)
                    steady_low = frame.latency;
                if (frame.latency > steady_high)
                    steady_high = frame.latency;
            end
        end
        if (steady_count == 0) begin
            fail("no steady frame left whole, so the Start latency band cannot be set");
            return;
        end
        band_low = steady_high - WINDOW_BEFORE - WINDOW_AFTER;
        band_high = steady_low + WINDOW_BEFORE + WINDOW_AFTER;
        restart_high = steady_low + WINDOW_BEFORE + RESTART_AFTER;
        $display("txfifo: depth %0d, input %s: steady Start latency %.2f to %.2f ns over %0d frames, band %.2f to %.2f ns (%.2f ns in the first %0d cycles after a restart)",
                 DEPTH, input_name, steady_low, steady_high, steady_count, band_low, band_high, restart_high,
                 RESTART_CYCLES);
        if (steady_high - steady_low > WINDOW_BEFORE + WINDOW_AFTER)
            fail($sformatf("the steady Start latency spans %.2f to %.2f ns, wider than the %.2f ns window", steady_low,
                           steady_high, WINDOW_BEFORE + WINDOW_AFTER));

        outside = 0;
        foreach (departed[i]) begin
            frame = departed[i];
            high = frame.since_rise >= 0 && frame.since_rise < RESTART_CYCLES ? restart_high : band_high;
            if (frame.latency >= band_low && frame.latency <= high)
                continue;
            outside++;
            if (outside <= ERROR_LIMIT)
                fail($sformatf("frame %0d (%s) left whole at %.2f ns with its Start %.2f ns after the write of its Start beat, outside the band of %.2f to %.2f ns",
                               frame.number, slot_story(frame), frame.launch, frame.latency, band_low, high));
        end
        if (outside > ERROR_LIMIT)
            fail($sformatf("%0d frames in all left whole outside the Start latency band", outside));
    endfunction

    function automatic bit lenient_now();
        return restarting || in_reset || (expected.size() > 0 && expected[0].lenient) ||
               (building != null && building.lenient);
    endfunction

    always @(negedge tx_clk) begin
        word_t      word;
        logic [8:0] value;
        bit         closed;
        bit         cut;
        if (checking && !finished) begin
            word = {tx_ctrl, tx_data};
            if ($isunknown(word)) begin
                if (!lenient_now())
                    fail("unknown value on tx");
            end else if (!obs_open) begin
                value = lane_of(word, 0);
                if (value == START) begin
                    obs_open = 1;
                    obs_beats = {};
                    obs_launch = $realtime - tx_period / 2.0;
                end else begin
                    for (int lane = 0; lane < 16; lane++) begin
                        value = lane_of(word, lane);
                        if (value != IDLE && !(value == ERROR && lenient_now())) begin
                            fail($sformatf("character %03x outside a frame in lane %0d", value, lane));
                            break;
                        end
                    end
                end
            end
            if (obs_open && !$isunknown(word)) begin
                obs_beats.push_back(word);
                closed = 0;
                cut = 0;
                for (int lane = 0; lane < 16; lane++) begin
                    value = lane_of(word, lane);
                    if (value == TERMINATE)
                        closed = 1;
                    if (value == ERROR)
                        cut = 1;
                end
                if (closed || cut) begin
                    obs_open = 0;
                    match_frame(cut);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Steps

    task automatic cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    // Finish the open frame and stop taking slots
    task automatic stop_stream();
        stopping = 1;
        while (lanes.size() > 0 && !finished)
            cycles(1);
        pacing = 0;
    endtask

    // Start the stream again
    task automatic run_stream();
        stopping = 0;
        pacing = 1;
    endtask

    // Note a restart of the TX FIFO and wait for ready to rise again
    function automatic void begin_restart(string name);
        restart_names.push_back(name);
        rise_pending = 1;
        rise_down = 0;
        rise_cycle = -1;
    endfunction

    // Let frames in flight be lost or cut while a restart is under way
    function automatic void mark_lenient();
        foreach (expected[i]) begin
            if (!expected[i].lenient)
                expected[i].restart = restart_names[$];
            expected[i].lenient = 1;
        end
        if (building != null && !building.lenient) begin
            building.lenient = 1;
            building.restart = restart_names[$];
        end
        restarting = 1;
        restart_seen = 0;
    endfunction

    // Reset both sides and start again, with the pacer at a new phase
    task automatic full_start(int number);
        $display("txfifo: start %0d", number);
        begin_restart($sformatf("start %0d", number));
        mark_lenient();
        in_reset = 1;
        pacing = 0;
        core_rst_n = 0;
        clear_of_tx_edge();
        tx_rst_n = 0;

        // The switch gives up the frame it was sending, and the beats in the pipe are lost
        lanes = {};
        if (building != null) begin
            if (!building_left)
                expected.push_back(building);
            building = null;
            building_left = 0;
        end
        pipe = {};
        eg_write = 0;
        cycles($urandom_range(4, 12));
        #($urandom_range(0, 999) / 1000.0);
        clear_of_tx_edge();
        tx_rst_n = 1;
        cycles($urandom_range(0, 6));
        @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1;
        pacer_phase = 5'($urandom_range(0, 31));
        pacer_holdoff = 0;
        cycles(2);
        in_reset = 0;
        run_stream();
    endtask

    // Stop at a frame boundary, wait until the partition is empty, and restart its FIFOs with port_clear
    task automatic clear_restart(int number);
        int waited;
        $display("txfifo: port_clear restart %0d", number);
        stop_stream();
        waited = 0;
        while ((pipe.size() > 0 || core_idle !== 1'b1) && waited < DRAIN_LIMIT && !finished) begin
            cycles(1);
            waited++;
        end
        if (core_idle !== 1'b1)
            fail($sformatf("core_idle still low %0d cycles after the last write", DRAIN_LIMIT));
        cycles($urandom_range(8, 40));
        @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        port_clear = 1;
        begin_restart($sformatf("port_clear restart %0d", number));
        @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        port_clear = 0;
        cycles(WAKE_CYCLES);
        run_stream();
    endtask

    // Reset the transmit side in mid-stream for the given number of tx_clk cycles
    // An aligned restart lowers tx_rst_n just before the slot of a Start beat, so the pacer takes that
    // Start and a few more beats before it sees tx_up fall and the rest of the frame after it rises.
    task automatic tx_restart(int number, int length, bit aligned);
        int waited;
        if (aligned) begin
            $display("txfifo: tx_rst_n restart %0d, %0d tx_clk cycles, just before a Start slot", number, length);
            waited = 0;
            do begin
                @(negedge core_clk);
                #(CORE_PERIOD / 10.0);
                waited++;
            end while (!(lanes.size() > 0 && lanes[0] == START) && waited < DRAIN_LIMIT && !finished);
            if (waited >= DRAIN_LIMIT)
                fail($sformatf("no Start beat came up for %0d cycles before tx_rst_n restart %0d", DRAIN_LIMIT, number));
            #($urandom_range(0, 800) / 1000.0);
        end else begin
            $display("txfifo: tx_rst_n restart %0d, %0d tx_clk cycles", number, length);
            #($urandom_range(0, 999) / 1000.0);
        end
        begin_restart($sformatf("tx_rst_n restart %0d", number));
        mark_lenient();
        clear_of_tx_edge();
        tx_rst_n = 0;
        repeat (length)
            @(posedge tx_clk);
        #(tx_period / 3.0);
        clear_of_tx_edge();
        tx_rst_n = 1;
    endtask

    // Carry frames for a while and report the Start latency since the last report
    task automatic carry(int count, string what);
        latency_low = 1.0e9;
        latency_high = -1.0e9;
        cycles(count);
        if (rise_pending && !finished)
            fail($sformatf("ready did not rise again within %0d cycles of %s", count, restart_names[$]));
        if (latency_high > 0.0)
            $display("txfifo: %s: %0d frames left so far, Start latency %.2f to %.2f ns", what, frames_left, latency_low,
                     latency_high);
    endtask

    // Wait until every frame written has left
    task automatic drain();
        int waited;
        stop_stream();
        waited = 0;
        while ((expected.size() > 0 || pipe.size() > 0 || building != null) && waited < DRAIN_LIMIT && !finished) begin
            cycles(1);
            waited++;
        end
        cycles(64);
        foreach (expected[i])
            if (!expected[i].lenient)
                fail($sformatf("frame %0d (first written in cycle %0d) never left", expected[i].number,
                               expected[i].first_cycle));
    endtask

    // Starts and restarts at the line rate
    task automatic input_a();
        latency_on = 1;
        for (int i = 0; i < 4; i++) begin
            full_start(i);
            carry(2000, "after the start");
        end
        for (int i = 0; i < 12; i++) begin
            clear_restart(i);
            carry(1000, "after port_clear");
        end
        // Hold tx_rst_n low for at least two tx_clk periods, the shortest reset that the interface allows
        for (int i = 0; i < 12; i++) begin
            tx_restart(i, i < 3 ? 3 + 2 * i : $urandom_range(4, 60), 0);
            carry(1000, "after tx_rst_n");
        end

        // Split frames across transmit restarts
        // With tx_rst_n low for about 14 to 16 tx_clk cycles, the TX FIFO's core side serves again about
        // when the Start beat reaches the partition, so the Start can be written long before the rest of
        // its frame. Two sweeps of 10 to 19 cycles cover that point at several clock phases.
        for (int i = 12; i < 32; i++) begin
            tx_restart(i, 10 + (i - 12) % 10, 1);
            carry(1000, "after tx_rst_n");
        end
        drain();
        if (frames_split == 0)
            fail("no tx_rst_n restart split a frame between a Start slot before ready fell and the rest after it rose");
    endtask

    // Steady frames with tx_clk off its nominal rate, the Start latency held to one band
    task automatic input_b();
        full_start(0);
        cycles(SETTLE_NS);
        latency_on = 1;
        carry(20000 - SETTLE_NS, $sformatf("steady frames, tx_clk %.6f ns", tx_period));
        if (latency_high > 0.0 && latency_high - latency_low > LATENCY_BAND)
            fail($sformatf("the Start latency spans %.2f to %.2f ns, wider than %.2f ns, so the flags do not hold the occupancy",
                           latency_low, latency_high, LATENCY_BAND));
        drain();
    endtask

    // ------------------------------------------------------------------
    // Start-up and verdict

    initial begin
        errors = 0;
        finished = 0;
        cycle = 0;
        frames_written = 0;
        frames_left = 0;
        frames_lost = 0;
        frames_cut = 0;
        beats_written = 0;
        slots_added = 0;
        slots_skipped = 0;
        frames_split = 0;
        frames_split_whole = 0;
        rise_pending = 0;
        rise_down = 0;
        rise_cycle = -1;
        pacer_phase = 0;
        pacer_holdoff = 0;
        fill_high_seen = 0;
        fill_low_seen = 0;
        up_seen = 0;
        pacing = 0;
        in_reset = 1;
        frame_number = 0;
        stopping = 0;
        restarting = 0;
        restart_seen = 0;
        building = null;
        building_left = 0;
        obs_open = 0;
        checking = 0;
        latency_on = 0;
        latency_low = 1.0e9;
        latency_high = -1.0e9;
        core_rst_n = 1;
        rx_rst_n = 1;
        tx_rst_n = 1;
        port_clear = 0;
        eg_write = 0;
        eg_data = '0;
        eg_ctrl = '0;
        tx_period = 0.0;

        if (!$value$plusargs("input=%s", input_name))
            input_name = "A";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        case (input_name)
            "A":    tx_period = TX_NOMINAL;
            "fast": tx_period = TX_FAST;
            "slow": tx_period = TX_SLOW;
            default: begin
                tx_period = TX_NOMINAL;
                fail($sformatf("no input named %s", input_name));
            end
        endcase
        $display("txfifo: depth %0d, input %s, tx_clk %.6f ns", DEPTH, input_name, tx_period);

        // Lower every reset after time 0 so that the reset synchronizers see a falling edge
        #0.1;
        core_rst_n = 0;
        rx_rst_n = 0;
        tx_rst_n = 0;
        cycles(8);
        rx_rst_n = 1;
        checking = 1;
        if (!finished) begin
            if (input_name == "A")
                input_a();
            else
                input_b();
        end
        finished = 1;
    end

    initial begin : watchdog
        #(WATCHDOG_NS * 1.0);
        if (!finished)
            fail($sformatf("watchdog: still running after %0d ns", WATCHDOG_NS));
        finished = 1;
    end

    initial begin : verdict
        wait (finished);
        $display("txfifo: depth %0d, input %s: %0d frames written, %0d left (%0d cut), %0d lost in restarts, %0d beats, %0d slots added, %0d skipped",
                 DEPTH, input_name, frames_written, frames_left, frames_cut, frames_lost, beats_written, slots_added,
                 slots_skipped);
        if (frames_split > 0)
            $display("txfifo: depth %0d, input %s: %0d frames split by a tx_rst_n restart, %0d of them left whole", DEPTH,
                     input_name, frames_split, frames_split_whole);
        check_latency();
        if (errors == 0)
            $display("TXFIFO PASS depth %0d input %s", DEPTH, input_name);
        else
            $display("TXFIFO FAIL depth %0d input %s (%0d errors)", DEPTH, input_name, errors);
        $finish;
    end

endmodule
