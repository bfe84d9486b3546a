Release 1.2: per-port egress latency, EGRESS_LATENCYn at 0x0D0 + 4n, in the RTL, the reference model and the testbench (+test=latency)

diff --git a/model/tsu_model_pkg.sv b/model/tsu_model_pkg.sv
index 20a28f4..2627086 100644
--- a/model/tsu_model_pkg.sv
+++ b/model/tsu_model_pkg.sv
@@ -35,6 +35,7 @@ package tsu_model_pkg;
     localparam logic [15:0] ADDR_RX_DROP         = 16'h0B0;
     localparam logic [15:0] ADDR_CFG_REJECT      = 16'h0C0;
     localparam logic [15:0] ADDR_TIME_REJECT     = 16'h0C4;
+    localparam logic [15:0] ADDR_EGRESS_LATENCY_PORT = 16'h0D0;
 
     // Counter indices
     localparam int COUNT_ERR_LATE    = 0;
@@ -384,7 +385,7 @@ package tsu_model_pkg;
 
         // Register file
         logic [3:0]  port_enable;
-        logic [31:0] egress_latency;
+        logic [31:0] egress_latency[4];
         logic [31:0] rx_latency[4];
         logic [31:0] asymmetry[4];
         logic [31:0] incr_sub_shadow;
@@ -415,8 +416,8 @@ package tsu_model_pkg;
 
         function void reset(logic [31:0] egress_latency_reset, logic [31:0] rx_latency_reset);
             port_enable = 4'hF;
-            egress_latency = egress_latency_reset;
             for (int n = 0; n < 4; n++) begin
+                egress_latency[n] = egress_latency_reset;
                 rx_latency[n] = rx_latency_reset;
                 asymmetry[n] = '0;
             end
@@ -505,7 +506,7 @@ package tsu_model_pkg;
                 ADDR_ID:              return BLOCK_ID;
                 ADDR_PORT_ENABLE:     return {28'd0, port_enable};
                 ADDR_STATUS:          return {19'd0, running, 1'b0, armed, 4'd0, port_active};
-                ADDR_EGRESS_LATENCY:  return egress_latency;
+                ADDR_EGRESS_LATENCY:  return egress_latency[0];
                 ADDR_TIME_INCR_SUB:   return incr_sub_shadow;
                 ADDR_TIME_INCR_LO:    return incr_shadow[31:0];
                 ADDR_TIME_INCR_HI:    return {16'd0, incr_shadow[47:32]};
@@ -525,6 +526,7 @@ package tsu_model_pkg;
             case ({addr[15:4], 4'd0})
                 ADDR_RX_LATENCY: return rx_latency[n];
                 ADDR_ASYMMETRY:  return asymmetry[n];
+                ADDR_EGRESS_LATENCY_PORT: return egress_latency[n];
                 ADDR_ERR_LATE:   return {16'd0, counter[COUNT_ERR_LATE + n]};
                 ADDR_ERR_RANGE:  return {16'd0, counter[COUNT_ERR_RANGE + n]};
                 ADDR_DROP:       return {16'd0, counter[COUNT_DROP + n]};
@@ -601,13 +603,17 @@ package tsu_model_pkg;
 
             case (addr)
                 ADDR_PORT_ENABLE:    port_enable = data[3:0];
-                ADDR_EGRESS_LATENCY: egress_latency = data;
+                ADDR_EGRESS_LATENCY: begin
+                    for (int port = 0; port < 4; port++)
+                        egress_latency[port] = data;
+                end
                 default: ;
             endcase
             if (addr[1:0] == 2'd0) begin
                 case ({addr[15:4], 4'd0})
                     ADDR_RX_LATENCY: rx_latency[n] = data;
                     ADDR_ASYMMETRY:  asymmetry[n] = data;
+                    ADDR_EGRESS_LATENCY_PORT: egress_latency[n] = data;
                     default: ;
                 endcase
             end
diff --git a/rtl/tsu.sv b/rtl/tsu.sv
index e3ff102..de682dc 100644
--- a/rtl/tsu.sv
+++ b/rtl/tsu.sv
@@ -240,7 +240,7 @@ module tsu (
 
     // Configuration
 
-    logic [31:0]  egress_latency;
+    logic [127:0] egress_latency;
     logic [127:0] rx_latency;
     logic [127:0] asymmetry;
     logic         verdict_valid;
@@ -487,7 +487,7 @@ module tsu (
             .eg_valid      (column_eg_valid),
             .eg_ready      (egress_eg_ready),
             .tod           (column_tod),
-            .egress_latency(egress_latency),
+            .egress_latency(egress_latency[32*port +: 32]),
             .last_step     (last_step),
             .last_was_set  (last_was_set),
             .enabled       (column_enabled),
diff --git a/rtl/tsu_cfg.sv b/rtl/tsu_cfg.sv
index 321b2a6..d6f7e99 100644
--- a/rtl/tsu_cfg.sv
+++ b/rtl/tsu_cfg.sv
@@ -9,7 +9,7 @@ module tsu_cfg (
     input  logic         port0_enabled,
     output logic [3:0]   port_enable,
     input  logic [3:0]   port_active,
-    output logic [31:0]  egress_latency,
+    output logic [127:0] egress_latency,
     output logic [127:0] rx_latency,
     output logic [127:0] asymmetry,
     output logic         time_wr_valid,
@@ -57,6 +57,7 @@ module tsu_cfg (
     localparam int WORD_TIME = 12;
     localparam int WORD_TIME_CTRL = 21;
     localparam int WORD_COUNTER = 32;
+    localparam int WORD_EGRESS_LATENCY_PORT = 52;
 
     localparam int ENTRIES = 5;
     localparam int SHADOWS = 9;
@@ -645,7 +646,7 @@ module tsu_cfg (
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             port_enable <= 4'hF;
-            egress_latency <= EGRESS_LATENCY_RESET;
+            egress_latency <= {4{EGRESS_LATENCY_RESET}};
             rx_latency <= {4{RX_LATENCY_RESET}};
             asymmetry <= '0;
         end else if (commit_step) begin
@@ -653,9 +654,12 @@ module tsu_cfg (
                 port_enable <= write_data[3:0];
             end
             if (write_code == word_code(6'(WORD_EGRESS_LATENCY))) begin
-                egress_latency <= write_data;
+                egress_latency <= {4{write_data}};
             end
             for (int port = 0; port < 4; port++) begin
+                if (write_code == word_code(6'(WORD_EGRESS_LATENCY_PORT + port))) begin
+                    egress_latency[32*port +: 32] <= write_data;
+                end
                 if (write_code == word_code(6'(WORD_RX_LATENCY + port))) begin
                     rx_latency[32*port +: 32] <= write_data;
                 end
@@ -724,8 +728,9 @@ module tsu_cfg (
         readable[WORD_ID] = BLOCK_ID;
         readable[WORD_PORT_ENABLE] = {28'd0, port_enable};
         readable[WORD_STATUS] = {19'd0, time_running, 1'b0, time_armed, 4'd0, port_active};
-        readable[WORD_EGRESS_LATENCY] = egress_latency;
+        readable[WORD_EGRESS_LATENCY] = egress_latency[31:0];
         for (int port = 0; port < 4; port++) begin
+            readable[WORD_EGRESS_LATENCY_PORT + port] = egress_latency[32*port +: 32];
             readable[WORD_RX_LATENCY + port] = rx_latency[32*port +: 32];
             readable[WORD_ASYMMETRY + port] = asymmetry[32*port +: 32];
         end
diff --git a/tb/tsu_tb.sv b/tb/tsu_tb.sv
index 539a3a0..7fd5d3d 100644
--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -25,6 +25,11 @@ module tsu_tb;
     localparam int RESTART_SETTLE  = 40;
     localparam int WATCHDOG_NS     = 60000;
 
+    // Cycles from the Terminate of a write frame to the first Start that uses its first entry's egress
+    // latency. Entry i takes effect i cycles later. This holds for write frames of 64 bytes or more, which
+    // is the size that cfg_frame pads to.
+    localparam int LATENCY_TAKE    = 4;
+
     // Reset lengths, in cycles of the reset's own clock
     localparam int CORE_RESET_LENGTHS[4] = '{1, 2, 5, 40};
     localparam int TX_RESET_LENGTHS[4]   = '{1, 2, 7, 60};
@@ -319,6 +324,9 @@ module tsu_tb;
     logic signed [47:0] exp_last_step[4];
     bit          exp_last_was_set[4];
     logic [31:0] exp_latency[4];
+    logic [31:0] latency_in_use[4];
+    logic [31:0] latency_due_value[4][$];
+    longint      latency_due_cycle[4][$];
     bit          exp_capture;
     longint      last_cfg_write_cycle;
     longint      last_cfg_read_start;
@@ -739,6 +747,35 @@ module tsu_tb;
         return chars;
     endfunction
 
+    // Queue each port's new egress latency for the first cycle whose Start uses it
+    function automatic void schedule_latency(int entry);
+        logic [31:0] latest;
+        for (int n = 0; n < 4; n++) begin
+            latest = latency_due_value[n].size() > 0 ? latency_due_value[n][$] : latency_in_use[n];
+            if (model.egress_latency[n] != latest) begin
+                latency_due_value[n].push_back(model.egress_latency[n]);
+                latency_due_cycle[n].push_back(cycle + LATENCY_TAKE + entry);
+            end
+        end
+    endfunction
+
+    function automatic void use_due_latencies();
+        for (int n = 0; n < 4; n++) begin
+            while (latency_due_cycle[n].size() > 0 && latency_due_cycle[n][0] <= cycle) begin
+                latency_in_use[n] = latency_due_value[n].pop_front();
+                void'(latency_due_cycle[n].pop_front());
+            end
+        end
+    endfunction
+
+    function automatic void reset_latencies();
+        for (int n = 0; n < 4; n++) begin
+            latency_in_use[n] = EGRESS_LATENCY_RESET;
+            latency_due_value[n] = {};
+            latency_due_cycle[n] = {};
+        end
+    endfunction
+
     // Work out what a completed frame leaves as, by the specification
     function automatic void finish_frame(int n);
         bytes_t             frame;
@@ -769,6 +806,7 @@ module tsu_tb;
             if (cfg.accepted) begin
                 for (int i = 0; i < cfg.count; i++) begin
                     model.write(cfg.addr[i], cfg.data[i]);
+                    schedule_latency(i);
 
                     // The new latency reaches the stamps at a time the interface leaves open
                     if ({cfg.addr[i][15:4], 4'd0} == ADDR_RX_LATENCY)
@@ -860,7 +898,7 @@ module tsu_tb;
                     exp_epoch[n] = model.epoch;
                     exp_last_step[n] = model.last_step;
                     exp_last_was_set[n] = model.last_was_set;
-                    exp_latency[n] = model.egress_latency;
+                    exp_latency[n] = latency_in_use[n];
                 end
             end else if (value == TERMINATE) begin
                 exp_open[n] = 0;
@@ -1398,12 +1436,12 @@ module tsu_tb;
     // ------------------------------------------------------------------
     // Core cycle
 
-    function automatic logic [95:0] stamp_for(plan_t plan, bit lane8);
+    function automatic logic [95:0] stamp_for(int n, plan_t plan, bit lane8);
         logic [95:0] departure;
         logic [95:0] ingress;
         if (plan.mode == TS_FIXED)
             return plan.stamp;
-        departure = departure_time(model.tod(), model.egress_latency, lane8);
+        departure = departure_time(model.tod(), latency_in_use[n], lane8);
         ingress = time_add(departure, -plan.residence);
         return {ingress[95:1], model.epoch};
     endfunction
@@ -1460,7 +1498,7 @@ module tsu_tb;
             eg_data[n] = beat.data;
             eg_ctrl[n] = beat.ctrl;
             eg_valid[n] = 1;
-            eg_ts[n] = has_start ? stamp_for(source[n].plans[0], start_lane8) : {$urandom, $urandom, $urandom};
+            eg_ts[n] = has_start ? stamp_for(n, source[n].plans[0], start_lane8) : {$urandom, $urandom, $urandom};
         end else begin
             eg_data[n] = {$urandom, $urandom, $urandom, $urandom};
             eg_ctrl[n] = 16'($urandom);
@@ -1599,6 +1637,7 @@ module tsu_tb;
                         check_stamp(n, its_ts[n]);
 
             // Egress
+            use_due_latencies();
             release_aligned = aligned_start_ready();
             for (int n = 0; n < 4; n++) begin
                 if (checks_on)
@@ -2328,6 +2367,7 @@ module tsu_tb;
             if (trace)
                 $display("bench: core_rst_n low in cycle %0d", posedges);
             model.reset(EGRESS_LATENCY_RESET, RX_LATENCY_RESET);
+            reset_latencies();
             for (int n = 0; n < 4; n++)
                 lenient_until[n] = posedges + length + 3;
 
@@ -2775,6 +2815,252 @@ module tsu_tb;
             finish_run();
         endtask
 
+        // Event frames with room before the FCS for the frame count
+        function automatic bytes_t event_egress_frame();
+            bytes_t frame;
+            frame = with_correction(random_event_template(), {$urandom, $urandom} >> $urandom_range(0, 40));
+            frame = pad_frame(frame, frame.size() + $urandom_range(2, 15));
+            frame_count++;
+            put16(frame, frame.size() - 6, frame_count);
+            put_fcs(frame, crc32(frame, 0, frame.size() - 4));
+            return frame;
+        endfunction
+
+        function automatic bit frames_out();
+            for (int n = 0; n < 4; n++)
+                if (!egress_idle(n) || exp_open[n] || expected_frames[n].size() > 0)
+                    return 0;
+            return 1;
+        endfunction
+
+        task automatic wait_frames_out();
+            int waited;
+            waited = 0;
+            while (!frames_out() && waited < 2000 && !finished) begin
+                cycles(1);
+                waited++;
+            end
+            if (!frames_out())
+                fail("egress frames still in flight after 2000 cycles");
+        endtask
+
+        // Read back the shared and the per-port egress latencies
+        task automatic read_latencies();
+            cfg_read({ADDR_EGRESS_LATENCY, ADDR_EGRESS_LATENCY_PORT, ADDR_EGRESS_LATENCY_PORT + 16'd4,
+                      ADDR_EGRESS_LATENCY_PORT + 16'd8, ADDR_EGRESS_LATENCY_PORT + 16'd12});
+            wait_egress_idle(0);
+            cycles(VERDICT_MARGIN);
+        endtask
+
+        // Send event frames on every port, in both Start lanes, and check that each one was patched
+        task automatic latency_events(string label, int count);
+            longint patched[4];
+            for (int n = 0; n < 4; n++)
+                patched[n] = events_patched[n];
+            for (int i = 0; i < count; i++)
+                for (int n = 0; n < 4; n++)
+                    send_event(n, event_egress_frame(), (i + n) % 2 == 1, 0);
+            wait_frames_out();
+            for (int n = 0; n < 4; n++)
+                if (events_patched[n] - patched[n] != longint'(count))
+                    fail($sformatf("%s: %0d of %0d event frames patched on port %0d", label,
+                                   events_patched[n] - patched[n], count, n));
+            $display("bench: %s: %0d event frames out on every port, latencies %h %h %h %h", label, count,
+                     latency_in_use[0], latency_in_use[1], latency_in_use[2], latency_in_use[3]);
+        endtask
+
+        // Send a write frame and release a held Start on every port the given number of cycles after its
+        // Terminate. Return the cycles after the Terminate at which each port took its Start.
+        task automatic latency_edge(logic [15:0] addr[$], logic [31:0] data[$], int offset, output int taken[4]);
+            longint terminate;
+            wait_frames_out();
+
+            // Move the Terminate to another phase of the ready pattern
+            cycles($urandom_range(0, 31));
+            terminate = last_cfg_write_cycle;
+            send_frame(0, cfg_frame(8'h01, addr, data, 8'($urandom)), 0, residence_plan(0, 0));
+            while (!source[0].open && !finished)
+                cycles(1);
+            for (int n = 0; n < 4; n++) begin
+                source[n].hold = 1;
+                send_event(n, event_egress_frame(), 0, 0);
+            end
+            while (last_cfg_write_cycle == terminate && !finished)
+                cycles(1);
+
+            // Release the Starts
+            terminate = last_cfg_write_cycle;
+            while (cycle < terminate + longint'(offset) - 1 && !finished)
+                cycles(1);
+            for (int n = 0; n < 4; n++)
+                source[n].hold = 0;
+            for (int n = 0; n < 4; n++) begin
+                while (source[n].plans.size() > 0 && !finished)
+                    cycles(1);
+                taken[n] = int'(exp_cycle[n] - terminate);
+            end
+            $display("bench: Starts taken %0d/%0d/%0d/%0d cycles after the Terminate, latencies %h %h %h %h",
+                     taken[0], taken[1], taken[2], taken[3], exp_latency[0], exp_latency[1], exp_latency[2],
+                     exp_latency[3]);
+            wait_frames_out();
+        endtask
+
+        // Per-port egress latency: reset values, shared and per-port writes, order within a frame, writes
+        // next to a Start and writes to a disabled port
+        task automatic run_latency();
+            logic [31:0] values[4];
+            logic [15:0] addrs[$];
+            logic [31:0] data[$];
+            logic [31:0] value;
+            int          order[4];
+            int          taken[4];
+            int          attempt;
+            int          offset;
+            bit [3:0]    old_seen;
+            bit [3:0]    new_seen;
+
+            reset_all();
+            $display("bench: egress latency reset values");
+            read_latencies();
+            start_counter();
+            for (int n = 0; n < 4; n++)
+                rx_auto[n] = 1;
+            latency_events("reset values", 2);
+
+            $display("bench: EGRESS_LATENCY sets every port");
+            configure();
+            read_latencies();
+            latency_events("EGRESS_LATENCY written", 2);
+
+            $display("bench: EGRESS_LATENCYn written one port at a time");
+            values = '{32'h0021_3A5B, 32'h0029_C4E7, 32'h0032_0F19, 32'h003A_7D83};
+            for (int n = 0; n < 4; n++) begin
+                cfg_write1(ADDR_EGRESS_LATENCY_PORT + 16'(4 * n), values[n]);
+                read_latencies();
+                latency_events($sformatf("EGRESS_LATENCY%0d written", n), 2);
+            end
+
+            $display("bench: EGRESS_LATENCY over four different values");
+            cfg_write1(ADDR_EGRESS_LATENCY, 32'h0026_B5D1);
+            read_latencies();
+            latency_events("EGRESS_LATENCY written again", 2);
+
+            $display("bench: EGRESS_LATENCY3 to EGRESS_LATENCY0 in one frame");
+            cfg_write({ADDR_EGRESS_LATENCY_PORT + 16'd12, ADDR_EGRESS_LATENCY_PORT + 16'd8,
+                       ADDR_EGRESS_LATENCY_PORT + 16'd4, ADDR_EGRESS_LATENCY_PORT},
+                      {32'h002D_BDF3, 32'h0035_ACE1, 32'h0019_2468, 32'h0040_1357});
+            read_latencies();
+            latency_events("four ports in one frame", 2);
+
+            // Both orders of a shared and a per-port write in one frame, the later entry winning
+            $display("bench: EGRESS_LATENCY before EGRESS_LATENCYn in one frame");
+            cfg_write({ADDR_EGRESS_LATENCY, ADDR_EGRESS_LATENCY_PORT + 16'd4, ADDR_EGRESS_LATENCY_PORT + 16'd12},
+                      {32'h0023_4567, 32'h0031_89AB, 32'h0038_CDEF});
+            read_latencies();
+            latency_events("shared then per-port", 2);
+            $display("bench: EGRESS_LATENCYn before EGRESS_LATENCY in one frame");
+            cfg_write({ADDR_EGRESS_LATENCY_PORT, ADDR_EGRESS_LATENCY_PORT + 16'd8, ADDR_EGRESS_LATENCY},
+                      {32'h0027_1111, 32'h002B_3333, 32'h0030_5A5A});
+            read_latencies();
+            latency_events("per-port then shared", 2);
+            cfg_write({ADDR_EGRESS_LATENCY_PORT + 16'd4, ADDR_EGRESS_LATENCY, ADDR_EGRESS_LATENCY_PORT + 16'd8},
+                      {32'h0033_0C0C, 32'h001D_9E37, 32'h0036_4B1D});
+            read_latencies();
+            latency_events("per-port, shared, per-port", 2);
+
+            // Sweep the Starts across the cycle from which a write of their port's latency applies. A low
+            // ready cycle moves a Start one cycle later, so aim again at a side not yet met.
+            $display("bench: EGRESS_LATENCYn written next to a Start");
+            for (int n = 0; n < 4; n++) begin
+                old_seen[n] = 0;
+                new_seen[n] = 0;
+                attempt = 0;
+                while ((attempt < 4 || !old_seen[n] || !new_seen[n]) && attempt < 24 && !finished) begin
+                    if (attempt < 4)
+                        offset = LATENCY_TAKE - 2 + attempt;
+                    else
+                        offset = old_seen[n] ? LATENCY_TAKE : LATENCY_TAKE - 1;
+                    value = 32'h0020_0000 + 32'(n) * 32'h0004_0000 + 32'(attempt + 1) * 32'h0001_2345;
+                    latency_edge({ADDR_EGRESS_LATENCY_PORT + 16'(4 * n)}, {value}, offset, taken);
+                    $display("bench: port %0d takes the %s latency %0d cycles after the Terminate", n,
+                             exp_latency[n] == value ? "new" : "old", taken[n]);
+                    if (taken[n] == LATENCY_TAKE - 1)
+                        old_seen[n] = 1;
+                    if (taken[n] == LATENCY_TAKE)
+                        new_seen[n] = 1;
+                    attempt++;
+                end
+                if (!old_seen[n] || !new_seen[n])
+                    fail($sformatf("port %0d: no Start taken %0d or %0d cycles after the Terminate", n,
+                                   LATENCY_TAKE - 1, LATENCY_TAKE));
+            end
+
+            // Entry i of a frame applies i cycles after the first. Write the four ports in a mixed order and
+            // then EGRESS_LATENCY, and meet each port's own entry from both sides.
+            $display("bench: EGRESS_LATENCYn and EGRESS_LATENCY in one frame next to the Starts");
+            order = '{2, 0, 3, 1};
+            old_seen = '0;
+            new_seen = '0;
+            attempt = 0;
+            while ((attempt < 6 || old_seen != 4'hF || new_seen != 4'hF) && attempt < 32 && !finished) begin
+                offset = LATENCY_TAKE - 1 + attempt;
+                if (attempt >= 6)
+                    foreach (order[j])
+                        if (!old_seen[j] || !new_seen[j]) begin
+                            offset = LATENCY_TAKE + j - (old_seen[j] ? 0 : 1);
+                            break;
+                        end
+                addrs = {};
+                data = {};
+                foreach (order[j]) begin
+                    addrs.push_back(ADDR_EGRESS_LATENCY_PORT + 16'(4 * order[j]));
+                    data.push_back(32'h0028_0000 + 32'(j) * 32'h0003_0000 + 32'(attempt) * 32'h0000_9A5B);
+                end
+                addrs.push_back(ADDR_EGRESS_LATENCY);
+                data.push_back(32'h0022_0000 + 32'(attempt) * 32'h0000_7E11);
+                latency_edge(addrs, data, offset, taken);
+                foreach (order[j]) begin
+                    if (taken[order[j]] == LATENCY_TAKE - 1 + j)
+                        old_seen[j] = 1;
+                    if (taken[order[j]] == LATENCY_TAKE + j)
+                        new_seen[j] = 1;
+                end
+                attempt++;
+            end
+            foreach (order[j])
+                if (!old_seen[j] || !new_seen[j])
+                    fail($sformatf("port %0d: no Start taken %0d or %0d cycles after the Terminate", order[j],
+                                   LATENCY_TAKE - 1 + j, LATENCY_TAKE + j));
+            read_latencies();
+
+            // Latencies written while a port is disabled apply from its first Start after the enable, which
+            // is offered before the enable so that it is taken at the first ready cycle
+            $display("bench: EGRESS_LATENCY2 written while port 2 is disabled");
+            disable_port(2, 0);
+            cfg_write({ADDR_EGRESS_LATENCY, ADDR_EGRESS_LATENCY_PORT + 16'd8}, {32'h001C_7777, 32'h0044_2222});
+            read_latencies();
+            send_event(2, event_egress_frame(), 0, 0);
+            enable_port(2);
+            latency_events("port 2 enabled", 2);
+
+            // Port 0 drops its event frames while disabled
+            $display("bench: EGRESS_LATENCY0 written while port 0 is disabled");
+            disable_port(0, 0);
+            send_event(0, event_egress_frame(), 1, 0);
+            cfg_write1(ADDR_EGRESS_LATENCY_PORT, 32'h003F_0F0F);
+            enable_port(0);
+            read_latencies();
+            latency_events("port 0 enabled", 2);
+
+            // Clear the receive drops that the disabled windows left open
+            drain(4000);
+            cfg_write({ADDR_RX_DROP, ADDR_RX_DROP + 16'd4, ADDR_RX_DROP + 16'd8, ADDR_RX_DROP + 16'd12},
+                      {32'h0, 32'h0, 32'h0, 32'h0});
+            for (int n = 0; n < 4; n++)
+                rx_drop_unknown[n] = 0;
+            finish_run();
+        endtask
+
         task automatic run_test(string name);
             case (name)
                 "workload":   run_workload();
@@ -2787,6 +3073,7 @@ module tsu_tb;
                 "tx_reset":   run_tx_reset();
                 "enable":     run_enable();
                 "ingress":    run_ingress();
+                "latency":    run_latency();
                 default:      fail($sformatf("no run named %s", name));
             endcase
         endtask
@@ -2914,6 +3201,7 @@ module tsu_tb;
             error_limit = 8;
         void'($urandom(seed));
         model = new(EGRESS_LATENCY_RESET, RX_LATENCY_RESET);
+        reset_latencies();
 
         // Load the frame templates
         void'(load_cases("tests/cases/workload.hex", workload_frames, workload_flags, 0));
