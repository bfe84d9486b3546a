// Egress PTP header extractor

module tsu_extract (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic [127:0] in_data,
    input  logic [15:0]  in_ctrl,
    output logic         hdr_valid,
    output logic         hdr_event,
    output logic [7:0]   hdr_cf_offset,
    output logic [7:0]   hdr_ck_offset,
    output logic [1:0]   hdr_ck_mode,
    output logic [63:0]  hdr_cf,
    output logic [15:0]  hdr_ck
);

    // Every field starts at a wire offset of 2 mod 4 or in the second half of such
    // a word, because the Start lane, the preamble and every header length are
    // multiples of 4 and the MAC header is 14 bytes. The stream is therefore cut
    // into words u covering offsets 4u-2 to 4u+1 (beat u/4, position u%4), and a
    // field needs only a 4:1 word multiplexer.

    localparam logic [1:0] CLASS_NONE = 2'd0;
    localparam logic [1:0] CLASS_L2   = 2'd1;
    localparam logic [1:0] CLASS_IPV4 = 2'd2;
    localparam logic [1:0] CLASS_IPV6 = 2'd3;

    function automatic logic is_vlan_tag(input logic [15:0] tag);
        return tag == 16'h8100 || tag == 16'h88A8;
    endfunction

    function automatic logic [1:0] classify(input logic [15:0] ether_type);
        case (ether_type)
            16'h88F7: return CLASS_L2;
            16'h0800: return CLASS_IPV4;
            16'h86DD: return CLASS_IPV6;
            default:  return CLASS_NONE;
        endcase
    endfunction

    // Check messageType 0-3 and versionPTP 2 (low nibbles of bytes 0 and 1)
    function automatic logic ptp_header_ok(input logic [3:0] message_type, input logic [3:0] version);
        return message_type <= 4'd3 && version == 4'd2;
    endfunction

    // Decode the control characters

    logic [15:0] term;
    logic        start0;
    logic        start8;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            term[lane] = in_ctrl[lane] && in_data[8*lane +: 8] == 8'hFD;
        end
    end

    assign start0 = in_ctrl[0] && in_data[7:0] == 8'hFB;
    assign start8 = in_ctrl[8] && in_data[71:64] == 8'hFB;

    // Cut the beat into words

    logic [15:0]  tail;
    logic [127:0] words;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            tail <= in_data[127:112];
        end
    end

    // Keep byte 0 of each word in its top bits so fields read big-endian
    always_comb begin
        words[31:0] = {tail[7:0], tail[15:8], in_data[7:0], in_data[15:8]};
        for (int position = 1; position < 4; position++) begin
            for (int index = 0; index < 4; index++) begin
                words[32*position + 24 - 8*index +: 8] = in_data[8*(4*position - 2 + index) +: 8];
            end
        end
    end

    function automatic logic [31:0] word_at(input logic [127:0] all, input logic [1:0] position);
        return all[32*position +: 32];
    endfunction

    // Return bytes 2 and 3 of a word
    function automatic logic [15:0] half_at(input logic [127:0] all, input logic [1:0] position);
        return all[32*position +: 16];
    endfunction

    // Return byte 1 of a word
    function automatic logic [7:0] byte1_at(input logic [127:0] all, input logic [1:0] position);
        return all[32*position + 16 +: 8];
    endfunction

    // Return the low nibbles of bytes 0 and 1 of a word
    function automatic logic [7:0] nibbles_at(input logic [127:0] all, input logic [1:0] position);
        return {all[32*position + 24 +: 4], all[32*position + 16 +: 4]};
    endfunction

    // Track the frame

    logic       open;
    logic       pending;
    logic       failed;
    logic       lane8;
    logic [3:0] beat_index;

    function automatic logic in_beat(input logic [2:0] word_beat, input logic [3:0] beat);
        return !beat[3] && word_beat == beat[2:0];
    endfunction

    // Count the VLAN tags

    logic       tag0;
    logic       tag1;
    logic [4:0] tag0_word;
    logic [4:0] tag1_word;
    logic       tag0_now;
    logic       tag1_now;
    logic [1:0] vlans_now;

    assign tag0_word = lane8 ? 5'd7 : 5'd5;
    assign tag1_word = lane8 ? 5'd8 : 5'd6;
    assign tag0_now  = in_beat(tag0_word[4:2], beat_index) ? is_vlan_tag(half_at(words, tag0_word[1:0])) : tag0;
    assign tag1_now  = in_beat(tag1_word[4:2], beat_index) ? is_vlan_tag(half_at(words, tag1_word[1:0])) : tag1;
    assign vlans_now = tag0_now ? (tag1_now ? 2'd2 : 2'd1) : 2'd0;

    // Check layer 2 and 3 for each tag count

    // The tag count is settled late in the beat that holds the tags, so every
    // count is checked in parallel and the live count only selects a result.
    logic [1:0]      kind;
    logic [5:0]      kind_option;
    logic [14:0]     l3_option;
    logic [2:0]      l3_here_option;
    logic [11:0]     ihl_option;
    logic [2:0]      fail_option;
    logic [2:0]      high_option;
    logic [2:0]      low_option;

    always_comb begin
        for (int count = 0; count < 3; count++) begin
            logic [4:0]  type_word;
            logic [4:0]  first;
            logic [4:0]  second;
            logic [4:0]  third;
            logic [7:0]  first_nibbles;
            logic [15:0] second_half;
            logic [7:0]  protocol;
            logic        type_here;

            type_word     = (lane8 ? 5'd7 : 5'd5) + 5'(count);
            first         = type_word + 5'd1;
            second        = type_word + 5'd2;
            third         = type_word + 5'd3;
            first_nibbles = nibbles_at(words, first[1:0]);
            second_half   = half_at(words, second[1:0]);
            protocol      = byte1_at(words, third[1:0]);
            type_here     = in_beat(type_word[4:2], beat_index);

            kind_option[2*count +: 2]    = type_here ? classify(half_at(words, type_word[1:0])) : kind;
            l3_option[5*count +: 5]      = first;
            l3_here_option[count] = in_beat(first[4:2], beat_index);
            ihl_option[4*count +: 4]     = first_nibbles[7:4];

            fail_option[count] = type_here && kind_option[2*count +: 2] == CLASS_NONE;
            if (in_beat(first[4:2], beat_index)) begin
                if (kind_option[2*count +: 2] == CLASS_L2 && !ptp_header_ok(first_nibbles[7:4], first_nibbles[3:0])) begin
                    fail_option[count] = 1'b1;
                end
                if (kind_option[2*count +: 2] == CLASS_IPV4 && first_nibbles[7:4] < 4'd5) begin
                    fail_option[count] = 1'b1;
                end
            end
            if (in_beat(second[4:2], beat_index)) begin
                if (kind_option[2*count +: 2] == CLASS_IPV4 && (second_half[13] || second_half[12:0] != 13'd0)) begin
                    fail_option[count] = 1'b1;
                end
                if (kind_option[2*count +: 2] == CLASS_IPV6 && second_half[15:8] != 8'd17) begin
                    fail_option[count] = 1'b1;
                end
            end
            if (in_beat(third[4:2], beat_index) && kind_option[2*count +: 2] == CLASS_IPV4 && protocol != 8'd17) begin
                fail_option[count] = 1'b1;
            end

            // A layer 2 correctionField can share the beat of the tags
            high_option[count] = kind_option[2*count +: 2] == CLASS_L2 && in_beat(3'((first + 5'd2) >> 2), beat_index);
            low_option[count]  = kind_option[2*count +: 2] == CLASS_L2 && in_beat(3'((first + 5'd3) >> 2), beat_index);
        end
    end

    logic [1:0] kind_now;
    logic [4:0] l3_now;
    logic       l3_here;
    logic       l3_fail;
    logic [1:0] l2_high;
    logic [1:0] l2_low;

    assign kind_now = kind_option[2*vlans_now +: 2];
    assign l3_now   = l3_option[5*vlans_now +: 5];
    assign l3_here  = l3_here_option[vlans_now];
    assign l3_fail  = fail_option[vlans_now];
    assign l2_high  = l3_now[1:0] + 2'd2;
    assign l2_low   = l3_now[1:0] + 2'd3;

    // Check UDP and PTP from registered layer 3 state

    // Hold these back until the frame's own IHL and EtherType are registered,
    // because stale values from the previous frame can point into this beat.
    logic        l3_known;
    logic [4:0]  l3_word;
    logic [3:0]  ihl;
    logic [4:0]  udp_word;
    logic [4:0]  check_word;
    logic [4:0]  ptp_word;
    logic [4:0]  decision_word;
    logic [4:0]  udp_high;
    logic [4:0]  udp_low;
    logic [15:0] udp_port;
    logic [7:0]  ptp_nibbles;
    logic        udp_fail;

    assign udp_word      = l3_word + (kind == CLASS_IPV6 ? 5'd10 : 5'(ihl));
    assign check_word    = udp_word + 5'd1;
    assign ptp_word      = kind == CLASS_L2 ? l3_word : udp_word + 5'd2;
    assign decision_word = ptp_word + 5'd4;
    assign udp_high      = udp_word + 5'd4;
    assign udp_low       = udp_word + 5'd5;
    assign udp_port      = half_at(words, udp_word[1:0]);
    assign ptp_nibbles   = nibbles_at(words, ptp_word[1:0]);

    always_comb begin
        udp_fail = 1'b0;
        if (l3_known && (kind == CLASS_IPV4 || kind == CLASS_IPV6)) begin
            if (in_beat(udp_word[4:2], beat_index) && udp_port != 16'd319) begin
                udp_fail = 1'b1;
            end
            if (in_beat(ptp_word[4:2], beat_index) && !ptp_header_ok(ptp_nibbles[7:4], ptp_nibbles[3:0])) begin
                udp_fail = 1'b1;
            end
        end
    end

    // Locate the correctionField words

    logic       high_here;
    logic       low_here;
    logic [1:0] high_position;
    logic [1:0] low_position;

    assign high_here     = high_option[vlans_now] || (l3_known && kind != CLASS_L2 && in_beat(udp_high[4:2], beat_index));
    assign low_here      = low_option[vlans_now] || (l3_known && kind != CLASS_L2 && in_beat(udp_low[4:2], beat_index));
    assign high_position = kind_now == CLASS_L2 ? l2_high : udp_high[1:0];
    assign low_position  = kind_now == CLASS_L2 ? l2_low : udp_low[1:0];

    // Decide the verdict

    logic       active;
    logic [15:0] own_term;
    logic       at_decision;
    logic [3:0] term_limit;
    logic       term_early;
    logic       closes;
    logic       issue;
    logic       event_ok;
    logic       runt;

    assign active = in_valid && open && pending;

    // Give lanes 0-7 to the open frame when a Start is in lane 8
    always_comb begin
        own_term = '0;
        if (!start0) begin
            own_term = start8 ? {8'd0, term[7:0]} : term;
        end
    end

    assign at_decision = l3_known && in_beat(decision_word[4:2], beat_index);
    assign term_limit  = at_decision ? {decision_word[1:0], 2'b01} : 4'd15;

    always_comb begin
        term_early = 1'b0;
        for (int lane = 0; lane < 16; lane++) begin
            if (own_term[lane] && 4'(lane) <= term_limit) begin
                term_early = 1'b1;
            end
        end
    end

    assign closes   = |own_term || start0 || start8;
    assign issue    = pending && (failed || (active && (at_decision || closes)));
    assign event_ok = !failed && active && at_decision && !term_early && !start0;

    // Reject a frame that ends in its own Start beat at once
    assign runt = in_valid && ((start8 && |term[15:9]) || (start0 && (start8 || |term[15:1])));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open       <= 1'b0;
            pending    <= 1'b0;
            failed     <= 1'b0;
            l3_known   <= 1'b0;
            beat_index <= 4'd0;
        end else if (in_valid && (start0 || start8)) begin
            open       <= !(start8 ? |term[15:9] : |term[15:1]);
            pending    <= !(start8 ? |term[15:9] : |term[15:1]);
            failed     <= 1'b0;
            l3_known   <= 1'b0;
            beat_index <= 4'd1;
        end else begin
            if (active && l3_here) begin
                l3_known <= 1'b1;
            end
            if (issue) begin
                pending <= 1'b0;
            end
            if (in_valid && open && |own_term) begin
                open <= 1'b0;
            end
            if (active) begin
                failed <= failed || l3_fail || udp_fail;
            end
            if (in_valid && open && !beat_index[3]) begin
                beat_index <= beat_index + 4'd1;
            end
        end
    end

    // Capture the fields

    always_ff @(posedge clk) begin
        if (in_valid && (start0 || start8)) begin
            lane8 <= start8;
        end
        if (active) begin
            tag0 <= tag0_now;
            tag1 <= tag1_now;
            kind <= kind_now;
            if (l3_here) begin
                l3_word <= l3_now;
                ihl     <= ihl_option[4*vlans_now +: 4];
            end
            if (l3_known && in_beat(check_word[4:2], beat_index)) begin
                hdr_ck <= half_at(words, check_word[1:0]);
            end
            if (high_here) begin
                hdr_cf[63:32] <= word_at(words, high_position);
            end
            if (low_here) begin
                hdr_cf[31:0] <= word_at(words, low_position);
            end
        end
    end

    // Register the verdict

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hdr_valid <= 1'b0;
        end else begin
            hdr_valid <= issue || runt;
        end
    end

    always_ff @(posedge clk) begin
        if (issue || runt) begin
            hdr_event     <= issue && event_ok;
            hdr_cf_offset <= {1'b0, ptp_word + 5'd1, 2'b10};
            hdr_ck_offset <= kind == CLASS_L2 ? 8'd0 : {1'b0, check_word, 2'b00};
            if (kind == CLASS_L2) begin
                hdr_ck_mode <= 2'd0;
            end else if (kind == CLASS_IPV4 && hdr_ck == 16'd0) begin
                hdr_ck_mode <= 2'd2;
            end else begin
                hdr_ck_mode <= 2'd1;
            end
        end
    end

endmodule
