// Trakai-TSU reference model

package tsu_model_pkg;

    typedef logic [7:0] bytes_t[$];

    // Sub-second part of a time in 2^-16 ns wraps at this value
    localparam logic [47:0] SECOND = 48'd65536000000000;

    // 0.64 ns has no exact value in 2^-16 ns, so the model takes the nearest unit
    localparam logic [47:0] LANE8_DELAY = 48'd41943;

    localparam logic [31:0] BLOCK_ID = 32'h54530001;

    // Register addresses
    localparam logic [15:0] ADDR_ID              = 16'h000;
    localparam logic [15:0] ADDR_PORT_ENABLE     = 16'h004;
    localparam logic [15:0] ADDR_STATUS          = 16'h008;
    localparam logic [15:0] ADDR_EGRESS_LATENCY  = 16'h00C;
    localparam logic [15:0] ADDR_RX_LATENCY      = 16'h010;
    localparam logic [15:0] ADDR_ASYMMETRY       = 16'h020;
    localparam logic [15:0] ADDR_TIME_INCR_SUB   = 16'h030;
    localparam logic [15:0] ADDR_TIME_INCR_LO    = 16'h034;
    localparam logic [15:0] ADDR_TIME_INCR_HI    = 16'h038;
    localparam logic [15:0] ADDR_TIME_STEP_LO    = 16'h03C;
    localparam logic [15:0] ADDR_TIME_STEP_HI    = 16'h040;
    localparam logic [15:0] ADDR_TIME_SET_FRAC   = 16'h044;
    localparam logic [15:0] ADDR_TIME_SET_NS     = 16'h048;
    localparam logic [15:0] ADDR_TIME_SET_SEC_LO = 16'h04C;
    localparam logic [15:0] ADDR_TIME_SET_SEC_HI = 16'h050;
    localparam logic [15:0] ADDR_TIME_CTRL       = 16'h054;
    localparam logic [15:0] ADDR_ERR_LATE        = 16'h080;
    localparam logic [15:0] ADDR_ERR_RANGE       = 16'h090;
    localparam logic [15:0] ADDR_DROP            = 16'h0A0;
    localparam logic [15:0] ADDR_RX_DROP         = 16'h0B0;
    localparam logic [15:0] ADDR_CFG_REJECT      = 16'h0C0;
    localparam logic [15:0] ADDR_TIME_REJECT     = 16'h0C4;

    // Counter indices
    localparam int COUNT_ERR_LATE    = 0;
    localparam int COUNT_ERR_RANGE   = 4;
    localparam int COUNT_DROP        = 8;
    localparam int COUNT_RX_DROP     = 12;
    localparam int COUNT_CFG_REJECT  = 16;
    localparam int COUNT_TIME_REJECT = 17;
    localparam int COUNTERS          = 18;

    // Checksum modes of an event frame
    localparam int CK_NONE   = 0;
    localparam int CK_UPDATE = 1;
    localparam int CK_ZERO   = 2;

    // Configuration frame kinds
    localparam int CFG_NONE  = 0;
    localparam int CFG_WRITE = 1;
    localparam int CFG_READ  = 2;
    localparam int CFG_OTHER = 3;

    typedef struct {
        bit event_frame;
        int cf_offset;
        int ck_offset;
        int ck_mode;
    } ptp_info_t;

    typedef struct {
        int          kind;
        bit          accepted;
        int          count;
        logic [15:0] addr[5];
        logic [31:0] data[5];
    } cfg_frame_t;

    // Keep every function out of line, because Verilator would otherwise copy it into each caller
    // in the testbench and the build would take many minutes

    // CRC-32 of IEEE 802.3
    function automatic logic [31:0] crc32(bytes_t data, int first, int count);
        /*verilator no_inline_task*/
        logic [31:0] crc;
        crc = 32'hFFFFFFFF;
        for (int i = first; i < first + count; i++) begin
            crc ^= {24'd0, data[i]};
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
        end
        return ~crc;
    endfunction

    // Read the FCS, sent least significant byte first
    function automatic logic [31:0] fcs_of(bytes_t frame);
        /*verilator no_inline_task*/
        int n;
        n = frame.size();
        return {frame[n-1], frame[n-2], frame[n-3], frame[n-4]};
    endfunction

    function automatic bit fcs_good(bytes_t frame);
        /*verilator no_inline_task*/
        if (frame.size() < 4)
            return 0;
        return crc32(frame, 0, frame.size() - 4) == fcs_of(frame);
    endfunction

    function automatic void put_fcs(ref bytes_t frame, input logic [31:0] fcs);
        /*verilator no_inline_task*/
        int n;
        n = frame.size();
        frame[n-4] = fcs[7:0];
        frame[n-3] = fcs[15:8];
        frame[n-2] = fcs[23:16];
        frame[n-1] = fcs[31:24];
    endfunction

    // Replace the FCS of a frame whose bytes changed, keeping any error it had
    function automatic void mend_fcs(ref bytes_t frame, input bytes_t old_frame);
        /*verilator no_inline_task*/
        logic [31:0] error;
        int          n;
        n = frame.size();
        error = fcs_of(old_frame) ^ crc32(old_frame, 0, n - 4);
        put_fcs(frame, crc32(frame, 0, n - 4) ^ error);
    endfunction

    // Add a signed duration to a time, wrapping at one second
    function automatic logic [95:0] time_add(logic [95:0] t, logic signed [63:0] duration);
        /*verilator no_inline_task*/
        logic signed [65:0] sub;
        logic [47:0]        seconds;
        seconds = t[95:48];
        sub = $signed({18'd0, t[47:0]}) + 66'(duration);
        while (sub >= $signed({18'd0, SECOND})) begin
            sub -= $signed({18'd0, SECOND});
            seconds += 48'd1;
        end
        while (sub < 0) begin
            sub += $signed({18'd0, SECOND});
            seconds -= 48'd1;
        end
        return {seconds, sub[47:0]};
    endfunction

    // Difference a - b in 2^-16 ns, saturated far outside one second
    function automatic logic signed [63:0] time_diff(logic [95:0] a, logic [95:0] b);
        /*verilator no_inline_task*/
        logic signed [47:0] seconds;
        logic signed [63:0] sub;
        seconds = $signed(a[95:48] - b[95:48]);
        sub = $signed({16'd0, a[47:0]}) - $signed({16'd0, b[47:0]});
        if (seconds > 48'sd4)
            return 64'sh3FFF_FFFF_FFFF_FFFF;
        if (seconds < -48'sd4)
            return -64'sh3FFF_FFFF_FFFF_FFFF;
        return 64'(seconds) * $signed({16'd0, SECOND}) + sub;
    endfunction

    function automatic logic [95:0] without_epoch(logic [95:0] t);
        /*verilator no_inline_task*/
        return {t[95:1], 1'b0};
    endfunction

    // Ones' complement sum of two words
    function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
        /*verilator no_inline_task*/
        logic [16:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        return sum[15:0] + {15'd0, sum[16]};
    endfunction

    // Update a UDP checksum for a new correctionField by RFC 1624 equation 3
    function automatic logic [15:0] checksum_update(logic [15:0] old_ck, logic [63:0] old_cf, logic [63:0] new_cf);
        /*verilator no_inline_task*/
        logic [15:0] sum;
        sum = ~old_ck;
        for (int w = 0; w < 4; w++) begin
            sum = ones_add(sum, ~old_cf[16*w +: 16]);
            sum = ones_add(sum, new_cf[16*w +: 16]);
        end
        return ~sum;
    endfunction

    function automatic logic [15:0] get16(bytes_t f, int offset);
        /*verilator no_inline_task*/
        return {f[offset], f[offset+1]};
    endfunction

    function automatic logic [31:0] get32(bytes_t f, int offset);
        /*verilator no_inline_task*/
        return {f[offset], f[offset+1], f[offset+2], f[offset+3]};
    endfunction

    function automatic logic [63:0] get64(bytes_t f, int offset);
        /*verilator no_inline_task*/
        return {get32(f, offset), get32(f, offset + 4)};
    endfunction

    function automatic void put16(ref bytes_t f, input int offset, input logic [15:0] value);
        /*verilator no_inline_task*/
        f[offset]   = value[15:8];
        f[offset+1] = value[7:0];
    endfunction

    function automatic void put32(ref bytes_t f, input int offset, input logic [31:0] value);
        /*verilator no_inline_task*/
        for (int i = 0; i < 4; i++)
            f[offset+i] = value[31-8*i -: 8];
    endfunction

    function automatic void put64(ref bytes_t f, input int offset, input logic [63:0] value);
        /*verilator no_inline_task*/
        for (int i = 0; i < 8; i++)
            f[offset+i] = value[63-8*i -: 8];
    endfunction

    // Classify a MAC frame (FCS included) by the PTP event rules
    function automatic ptp_info_t classify(bytes_t f);
        /*verilator no_inline_task*/
        ptp_info_t   info;
        int          data_end;
        int          p;
        int          tags;
        int          udp;
        int          ptp;
        int          header_length;
        logic [15:0] ethertype;

        info.event_frame = 0;
        info.cf_offset = 0;
        info.ck_offset = 0;
        info.ck_mode = CK_NONE;
        data_end = f.size() - 4;
        udp = -1;

        // Skip up to two VLAN tags
        p = 12;
        tags = 0;
        if (data_end < p + 2)
            return info;
        ethertype = get16(f, p);
        while ((ethertype == 16'h8100 || ethertype == 16'h88A8) && tags < 2) begin
            p += 4;
            tags++;
            if (data_end < p + 2)
                return info;
            ethertype = get16(f, p);
        end
        p += 2;

        // Find the PTP header
        if (ethertype == 16'h88F7) begin
            ptp = p;
        end else if (ethertype == 16'h0800) begin
            if (data_end < p + 20)
                return info;
            header_length = 4 * int'(f[p][3:0]);
            if (header_length < 20)
                return info;
            if (f[p+9] != 8'd17)
                return info;
            if (f[p+6][5] || f[p+6][4:0] != 5'd0 || f[p+7] != 8'd0)
                return info;
            udp = p + header_length;
        end else if (ethertype == 16'h86DD) begin
            if (data_end < p + 40)
                return info;
            if (f[p+6] != 8'd17)
                return info;
            udp = p + 40;
        end else begin
            return info;
        end

        // Check the UDP port and find the checksum
        if (udp >= 0) begin
            if (data_end < udp + 8)
                return info;
            if (get16(f, udp + 2) != 16'd319)
                return info;
            ptp = udp + 8;
        end

        // Check the message and that the correctionField fits
        if (data_end < ptp + 16)
            return info;
        if (f[ptp][3:0] > 4'd3 || f[ptp+1][3:0] != 4'd2)
            return info;

        info.event_frame = 1;
        info.cf_offset = ptp + 8;
        if (udp >= 0) begin
            info.ck_offset = udp + 6;
            info.ck_mode = (ethertype == 16'h0800 && get16(f, udp + 6) == 16'h0000) ? CK_ZERO : CK_UPDATE;
        end
        return info;
    endfunction

    // Add to the correctionField of an event frame, mend its checksum and FCS
    function automatic bytes_t patch_event(bytes_t f, ptp_info_t info, logic signed [63:0] addend);
        /*verilator no_inline_task*/
        bytes_t      patched;
        logic [63:0] old_cf;
        logic [63:0] new_cf;
        logic [15:0] new_ck;

        patched = f;
        old_cf = get64(f, info.cf_offset);
        new_cf = old_cf + addend;
        put64(patched, info.cf_offset, new_cf);
        if (info.ck_mode == CK_UPDATE) begin
            new_ck = checksum_update(get16(f, info.ck_offset), old_cf, new_cf);
            if (new_ck == 16'h0000)
                new_ck = 16'hFFFF;
            put16(patched, info.ck_offset, new_ck);
        end
        mend_fcs(patched, f);
        return patched;
    endfunction

    // Departure time: the counter with bit 0 taken as 0, plus the latencies
    function automatic logic [95:0] departure_time(logic [95:0] counter, logic [31:0] egress_latency, bit lane8);
        /*verilator no_inline_task*/
        return time_add(without_epoch(counter), 64'(egress_latency) + (lane8 ? 64'(LANE8_DELAY) : 64'd0));
    endfunction

    // Residence time with the step removed, and whether it is accepted
    function automatic logic signed [63:0] residence(logic [95:0] departure, logic [95:0] ingress,
                                                     bit epoch_now, logic signed [47:0] last_step,
                                                     bit last_was_set, output bit valid);
        /*verilator no_inline_task*/
        logic signed [63:0] value;
        value = time_diff(departure, without_epoch(ingress));
        valid = 1;
        if (ingress[0] != epoch_now) begin
            if (last_was_set)
                valid = 0;
            value -= 64'(last_step);
        end
        if (value < 0 || value >= $signed({16'd0, SECOND}))
            valid = 0;
        return value;
    endfunction

    // Parse a configuration frame of port 0
    function automatic cfg_frame_t parse_cfg(bytes_t f);
        /*verilator no_inline_task*/
        cfg_frame_t cfg;
        int         data_end;
        cfg.kind = CFG_NONE;
        cfg.accepted = 0;
        cfg.count = 0;
        for (int i = 0; i < 5; i++) begin
            cfg.addr[i] = '0;
            cfg.data[i] = '0;
        end
        data_end = f.size() - 4;
        if (f.size() < 14 || get16(f, 12) != 16'h88B5)
            return cfg;
        cfg.kind = CFG_OTHER;
        if (f.size() < 16)
            return cfg;
        if (f[14] == 8'h01)
            cfg.kind = CFG_WRITE;
        else if (f[14] == 8'h02)
            cfg.kind = CFG_READ;
        else
            return cfg;
        cfg.count = int'(f[15]);
        if (cfg.count < 1 || cfg.count > 5)
            return cfg;
        if (18 + 8 * cfg.count > data_end)
            return cfg;
        if (cfg.kind == CFG_WRITE && !fcs_good(f))
            return cfg;
        for (int i = 0; i < cfg.count; i++) begin
            cfg.addr[i] = get16(f, 18 + 8 * i);
            cfg.data[i] = get32(f, 22 + 8 * i);
        end
        cfg.accepted = 1;
        return cfg;
    endfunction

    // Registers, counters and time of day
    class tsu_state;

        // Register file
        logic [3:0]  port_enable;
        logic [31:0] egress_latency;
        logic [31:0] rx_latency[4];
        logic [31:0] asymmetry[4];
        logic [31:0] incr_sub_shadow;
        logic [47:0] incr_shadow;
        logic [47:0] step_shadow;
        logic [95:0] set_shadow;
        logic [2:0]  armed;
        logic [15:0] counter[COUNTERS];
        bit          counter_unknown[COUNTERS];
        logic [3:0]  port_active;

        // Time of day
        logic [95:0]        now;
        bit                 epoch;
        bit                 running;
        logic [47:0]        incr;
        logic [31:0]        incr_sub;
        logic [31:0]        accumulator;
        bit                 carry;
        logic signed [47:0] last_step;
        bit                 last_was_set;
        bit                 sync_delay;
        bit                 applied;

        function new(logic [31:0] egress_latency_reset, logic [31:0] rx_latency_reset);
            reset(egress_latency_reset, rx_latency_reset);
        endfunction

        function void reset(logic [31:0] egress_latency_reset, logic [31:0] rx_latency_reset);
            port_enable = 4'hF;
            egress_latency = egress_latency_reset;
            for (int n = 0; n < 4; n++) begin
                rx_latency[n] = rx_latency_reset;
                asymmetry[n] = '0;
            end
            incr_sub_shadow = '0;
            incr_shadow = 48'h10000;
            step_shadow = '0;
            set_shadow = '0;
            armed = '0;
            for (int i = 0; i < COUNTERS; i++) begin
                counter[i] = '0;
                counter_unknown[i] = 0;
            end
            port_active = 4'hF;
            now = '0;
            epoch = 0;
            running = 0;
            incr = 48'h10000;
            incr_sub = '0;
            accumulator = '0;
            carry = 0;
            last_step = '0;
            last_was_set = 0;
            sync_delay = 0;
            applied = 0;
        endfunction

        // Time as exported, with the epoch in bit 0
        function logic [95:0] tod();
            return {now[95:1], epoch};
        endfunction

        function void count(int index);
            if (counter[index] != 16'hFFFF)
                counter[index] += 16'd1;
        endfunction

        // Advance to the next core cycle, given tod_sync in the cycle just ended
        function void tick(bit sync_in);
            bit                 apply;
            logic [32:0]        sum;
            logic signed [63:0] advance;

            apply = sync_delay;
            sync_delay = sync_in;
            applied = 0;
            if (!running && !apply)
                return;
            running = 1;

            // Step the counter
            advance = $signed({16'd0, incr}) + 64'(carry);
            if (apply && armed[2]) begin
                now = set_shadow;
                epoch = !epoch;
                last_was_set = 1;
                applied = 1;
            end else if (apply && armed[1]) begin
                now = time_add(now, advance + 64'($signed(step_shadow)));
                epoch = !epoch;
                last_step = $signed(step_shadow);
                last_was_set = 0;
                applied = 1;
            end else begin
                now = time_add(now, advance);
            end

            // Sum the sub-fraction
            sum = {1'b0, accumulator} + {1'b0, incr_sub};
            accumulator = sum[31:0];
            carry = sum[32];

            // Take a new increment for the next step
            if (apply && armed[0]) begin
                incr = incr_shadow;
                incr_sub = incr_sub_shadow;
                applied = 1;
            end
            if (apply)
                armed = '0;
        endfunction

        function logic [31:0] read(logic [15:0] addr);
            int n;
            n = int'(addr[3:2]);
            case (addr)
                ADDR_ID:              return BLOCK_ID;
                ADDR_PORT_ENABLE:     return {28'd0, port_enable};
                ADDR_STATUS:          return {19'd0, running, 1'b0, armed, 4'd0, port_active};
                ADDR_EGRESS_LATENCY:  return egress_latency;
                ADDR_TIME_INCR_SUB:   return incr_sub_shadow;
                ADDR_TIME_INCR_LO:    return incr_shadow[31:0];
                ADDR_TIME_INCR_HI:    return {16'd0, incr_shadow[47:32]};
                ADDR_TIME_STEP_LO:    return step_shadow[31:0];
                ADDR_TIME_STEP_HI:    return {16'd0, step_shadow[47:32]};
                ADDR_TIME_SET_FRAC:   return {16'd0, set_shadow[15:0]};
                ADDR_TIME_SET_NS:     return set_shadow[47:16];
                ADDR_TIME_SET_SEC_LO: return set_shadow[79:48];
                ADDR_TIME_SET_SEC_HI: return {16'd0, set_shadow[95:80]};
                ADDR_TIME_CTRL:       return {29'd0, armed};
                ADDR_CFG_REJECT:      return {16'd0, counter[COUNT_CFG_REJECT]};
                ADDR_TIME_REJECT:     return {16'd0, counter[COUNT_TIME_REJECT]};
                default: ;
            endcase
            if (addr[1:0] != 2'd0)
                return '0;
            case ({addr[15:4], 4'd0})
                ADDR_RX_LATENCY: return rx_latency[n];
                ADDR_ASYMMETRY:  return asymmetry[n];
                ADDR_ERR_LATE:   return {16'd0, counter[COUNT_ERR_LATE + n]};
                ADDR_ERR_RANGE:  return {16'd0, counter[COUNT_ERR_RANGE + n]};
                ADDR_DROP:       return {16'd0, counter[COUNT_DROP + n]};
                ADDR_RX_DROP:    return {16'd0, counter[COUNT_RX_DROP + n]};
                default:         return '0;
            endcase
        endfunction

        // Index of the counter at an address, or -1
        function int counter_at(logic [15:0] addr);
            int n;
            n = int'(addr[3:2]);
            if (addr[1:0] != 2'd0)
                return -1;
            case (addr)
                ADDR_CFG_REJECT:  return COUNT_CFG_REJECT;
                ADDR_TIME_REJECT: return COUNT_TIME_REJECT;
                default: ;
            endcase
            case ({addr[15:4], 4'd0})
                ADDR_ERR_LATE:  return COUNT_ERR_LATE + n;
                ADDR_ERR_RANGE: return COUNT_ERR_RANGE + n;
                ADDR_DROP:      return COUNT_DROP + n;
                ADDR_RX_DROP:   return COUNT_RX_DROP + n;
                default:        return -1;
            endcase
        endfunction

        function bit time_register(logic [15:0] addr);
            return addr >= ADDR_TIME_INCR_SUB && addr <= ADDR_TIME_CTRL && addr[1:0] == 2'd0;
        endfunction

        // Commit one write entry
        function void write(logic [15:0] addr, logic [31:0] data);
            int                 n;
            int                 index;
            logic signed [47:0] step;
            n = int'(addr[3:2]);

            // Time registers are shadowed and locked while armed
            if (time_register(addr)) begin
                if (armed != 3'd0) begin
                    count(COUNT_TIME_REJECT);
                    return;
                end
                case (addr)
                    ADDR_TIME_INCR_SUB:   incr_sub_shadow = data;
                    ADDR_TIME_INCR_LO:    incr_shadow[31:0] = data;
                    ADDR_TIME_INCR_HI:    incr_shadow[47:32] = data[15:0];
                    ADDR_TIME_STEP_LO:    step_shadow[31:0] = data;
                    ADDR_TIME_STEP_HI:    step_shadow[47:32] = data[15:0];
                    ADDR_TIME_SET_FRAC:   set_shadow[15:0] = data[15:0];
                    ADDR_TIME_SET_NS:     set_shadow[47:16] = data;
                    ADDR_TIME_SET_SEC_LO: set_shadow[79:48] = data;
                    ADDR_TIME_SET_SEC_HI: set_shadow[95:80] = data[15:0];
                    default: begin
                        step = $signed(step_shadow);
                        if (data[1] && (step >= $signed(SECOND) || step <= -$signed(SECOND)))
                            count(COUNT_TIME_REJECT);
                        else
                            armed = data[2:0];
                    end
                endcase
                return;
            end

            // Counters clear on any write
            index = counter_at(addr);
            if (index >= 0) begin
                counter[index] = '0;
                counter_unknown[index] = 0;
                return;
            end

            case (addr)
                ADDR_PORT_ENABLE:    port_enable = data[3:0];
                ADDR_EGRESS_LATENCY: egress_latency = data;
                default: ;
            endcase
            if (addr[1:0] == 2'd0) begin
                case ({addr[15:4], 4'd0})
                    ADDR_RX_LATENCY: rx_latency[n] = data;
                    ADDR_ASYMMETRY:  asymmetry[n] = data;
                    default: ;
                endcase
            end
        endfunction

    endclass

endpackage
