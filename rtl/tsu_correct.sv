// Shared correction pipeline

module tsu_correct (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   rec_valid,
    input  logic [11:0]  rec_slot,
    input  logic [183:0] rec_residence,
    input  logic [255:0] rec_cf,
    input  logic [63:0]  rec_ck,
    input  logic [7:0]   rec_ck_mode,
    input  logic [127:0] asymmetry,
    output logic         busy,
    output logic [3:0]   patch_valid,
    output logic [2:0]   patch_slot,
    output logic [63:0]  patch_cf,
    output logic [15:0]  patch_ck
);

    localparam logic [1:0] MODE_KEEP_ZERO = 2'd2;

    // Hold one record per port
    logic [3:0]  held_valid;
    logic [2:0]  held_slot [4];
    logic [45:0] held_residence [4];
    logic [63:0] held_cf [4];
    logic [15:0] held_ck [4];
    logic        held_keep_zero [4];

    logic [3:0]  grant;

    always_ff @(posedge clk) begin
        for (int port = 0; port < 4; port++) begin
            if (!rst_n) begin
                held_valid[port] <= 1'b0;
            end else begin
                held_valid[port] <= rec_valid[port] | (held_valid[port] & ~grant[port]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int port = 0; port < 4; port++) begin
            if (rec_valid[port]) begin
                held_slot[port]      <= rec_slot[3*port +: 3];
                held_residence[port] <= rec_residence[46*port +: 46];
                held_cf[port]        <= rec_cf[64*port +: 64];
                held_ck[port]        <= rec_ck[16*port +: 16];
                held_keep_zero[port] <= rec_ck_mode[2*port +: 2] == MODE_KEEP_ZERO;
            end
        end
    end

    // Check that no waiting record is overwritten
    // A port sends at most one record every five cycles and each is granted within three
    // cycles of arriving here, so this holds by contract. The check sits in a plain always
    // block because Icarus warns about an assertion inside always_ff.
    always @(posedge clk) begin
        for (int port = 0; port < 4; port++) begin
            if (rst_n) begin
                assert (!(rec_valid[port] && held_valid[port] && !grant[port]));
            end
        end
    end

    // Pick the next port round robin
    logic [1:0] turn;
    logic [1:0] pick;
    logic       pick_valid;

    always_comb begin
        pick       = turn;
        pick_valid = 1'b0;
        for (int offset = 3; offset >= 0; offset--) begin
            if (held_valid[turn + 2'(offset)]) begin
                pick       = turn + 2'(offset);
                pick_valid = 1'b1;
            end
        end
    end

    always_comb begin
        grant = 4'b0000;
        grant[pick] = pick_valid;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turn <= 2'd0;
        end else if (pick_valid) begin
            turn <= pick + 2'd1;
        end
    end

    // Take the granted record
    logic        s1_valid;
    logic [1:0]  s1_port;
    logic [2:0]  s1_slot;
    logic [45:0] s1_residence;
    logic [63:0] s1_cf;
    logic [15:0] s1_ck;
    logic        s1_keep_zero;
    logic [31:0] s1_asymmetry;

    always_ff @(posedge clk) begin
        s1_port      <= pick;
        s1_slot      <= held_slot[pick];
        s1_residence <= held_residence[pick];
        s1_cf        <= held_cf[pick];
        s1_ck        <= held_ck[pick];
        s1_keep_zero <= held_keep_zero[pick];
        s1_asymmetry <= asymmetry[32*pick +: 32];
    end

    // Add residence and asymmetry, sum the old checksum words
    logic        s2_valid;
    logic [1:0]  s2_port;
    logic [2:0]  s2_slot;
    logic        s2_keep_zero;
    logic [63:0] s2_cf;
    logic [63:0] s2_delta;
    logic [18:0] s2_ck_partial;

    always_ff @(posedge clk) begin
        s2_port       <= s1_port;
        s2_slot       <= s1_slot;
        s2_keep_zero  <= s1_keep_zero;
        s2_cf         <= s1_cf;
        s2_delta      <= {18'd0, s1_residence} + {{32{s1_asymmetry[31]}}, s1_asymmetry};
        s2_ck_partial <= {3'd0, ~s1_ck}
                       + {3'd0, ~s1_cf[63:48]}
                       + {3'd0, ~s1_cf[47:32]}
                       + {3'd0, ~s1_cf[31:16]}
                       + {3'd0, ~s1_cf[15:0]};
    end

    // Add the old correctionField
    logic        s3_valid;
    logic [1:0]  s3_port;
    logic [2:0]  s3_slot;
    logic        s3_keep_zero;
    logic [63:0] s3_cf;
    logic [18:0] s3_ck_partial;

    always_ff @(posedge clk) begin
        s3_port       <= s2_port;
        s3_slot       <= s2_slot;
        s3_keep_zero  <= s2_keep_zero;
        s3_cf         <= s2_cf + s2_delta;
        s3_ck_partial <= s2_ck_partial;
    end

    // Add the new words to the checksum sum
    logic        s4_valid;
    logic [1:0]  s4_port;
    logic [2:0]  s4_slot;
    logic        s4_keep_zero;
    logic [63:0] s4_cf;
    logic [19:0] s4_ck_total;

    always_ff @(posedge clk) begin
        s4_port      <= s3_port;
        s4_slot      <= s3_slot;
        s4_keep_zero <= s3_keep_zero;
        s4_cf        <= s3_cf;
        s4_ck_total  <= {1'b0, s3_ck_partial}
                      + {4'd0, s3_cf[63:48]}
                      + {4'd0, s3_cf[47:32]}
                      + {4'd0, s3_cf[31:16]}
                      + {4'd0, s3_cf[15:0]};
    end

    // Fold the end-around carry
    logic        s5_valid;
    logic [1:0]  s5_port;
    logic [2:0]  s5_slot;
    logic        s5_keep_zero;
    logic [63:0] s5_cf;
    logic [15:0] s5_ck_sum;
    logic [16:0] fold_plain;
    logic [15:0] fold_carried;

    // Form both folds at once and pick by the carry out, which adds at most one
    assign fold_plain   = {1'b0, s4_ck_total[15:0]} + {13'd0, s4_ck_total[19:16]};
    assign fold_carried = s4_ck_total[15:0] + {12'd0, s4_ck_total[19:16]} + 16'd1;

    always_ff @(posedge clk) begin
        s5_port      <= s4_port;
        s5_slot      <= s4_slot;
        s5_keep_zero <= s4_keep_zero;
        s5_cf        <= s4_cf;
        s5_ck_sum    <= fold_plain[16] ? fold_carried : fold_plain[15:0];
    end

    // Advance the valid bits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end else begin
            s1_valid <= pick_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
        end
    end

    // Drive the patch
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            patch_valid <= 4'b0000;
        end else begin
            patch_valid          <= 4'b0000;
            patch_valid[s5_port] <= s5_valid;
        end
    end

    // A zero IPv4 checksum stays zero, and a computed zero is sent as 0xFFFF
    always_ff @(posedge clk) begin
        patch_slot <= s5_slot;
        patch_cf   <= s5_cf;
        if (s5_keep_zero) begin
            patch_ck <= 16'h0000;
        end else if (&s5_ck_sum) begin
            patch_ck <= 16'hFFFF;
        end else begin
            patch_ck <= ~s5_ck_sum;
        end
    end

    // The gate enable register samples busy one cycle before the edge it controls, so a
    // record presented at the input counts as held. The output register is not counted
    // because the stage 5 valid bit has already opened the edge that clears it.
    assign busy = (|rec_valid)
                | (|held_valid)
                | s1_valid
                | s2_valid
                | s3_valid
                | s4_valid
                | s5_valid;

endmodule
