// Egress FCS update

module tsu_fcs
    import tsu_crc_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic [127:0] in_data,
    input  logic [15:0]  in_ctrl,
    input  logic [127:0] in_diff,
    output logic         out_valid,
    output logic [127:0] out_data,
    output logic [15:0]  out_ctrl
);

    localparam half_rows_t  LOWER_ROWS = lower_rows();
    localparam lane_rows_t  UPPER_ROWS = upper_rows();
    localparam power_rows_t AHEAD_8    = power_rows(8);
    localparam power_rows_t AHEAD_16   = power_rows(16);
    localparam power_rows_t BACK_8     = power_rows(-8);
    localparam power_rows_t BACK_16    = power_rows(-16);
    localparam power_rows_t BACK_32    = power_rows(-32);
    localparam power_rows_t BACK_64    = power_rows(-64);

    // Decode the control characters

    logic [15:0] in_term;
    logic        in_start0;
    logic        in_start8;
    logic        in_has_term;
    logic [3:0]  in_term_lane;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            in_term[lane] = in_ctrl[lane] && in_data[8*lane +: 8] == 8'hFD;
        end
    end

    assign in_start0   = in_ctrl[0] && in_data[7:0] == 8'hFB;
    assign in_start8   = in_ctrl[8] && in_data[71:64] == 8'hFB;
    assign in_has_term = |in_term;

    // Find the first Terminate of the beat
    always_comb begin
        in_term_lane = '0;
        for (int lane = 15; lane >= 0; lane--) begin
            if (in_term[lane]) begin
                in_term_lane = 4'(lane);
            end
        end
    end

    // Update the residue

    // The residue is the difference reduced mod P beat by beat. A frame's FCS
    // correction is its residue after the Terminate beat times x^(8t-128), where t
    // is the Terminate lane, or the residue before that beat times x^(8t) for t < 4.
    logic [31:0]  residue;
    logic         lower_term;
    logic         fresh;
    logic [31:0]  upper;
    logic [31:0]  step;
    logic [31:0]  ahead_once;
    logic [31:0]  ahead;

    assign lower_term = |in_term[7:0];

    // Drop lanes 8-15 after an early Terminate, so that a consumed frame starting
    // in lane 8 cannot add its Idle lanes to the ending frame's residue.
    assign upper = lower_term ? 32'd0 : upper_part(in_diff[127:64], UPPER_ROWS);

    // Start from zero for a frame whose Terminate lies in its own Start beat
    assign fresh = in_start0 || (in_start8 && !lower_term);
    assign step  = lower_step(fresh ? 32'd0 : residue, in_diff[63:0], LOWER_ROWS) ^ upper;

    // Advance the previous residue over the FCS bytes of a split FCS
    assign ahead_once = in_term_lane[0] ? multiply(residue, AHEAD_8) : residue;
    assign ahead      = in_term_lane[1] ? multiply(ahead_once, AHEAD_16) : ahead_once;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            residue <= '0;
        end else if (in_valid) begin
            residue <= in_start8 ? 32'd0 : step;
        end
    end

    // Register stage 1

    logic         valid1;
    logic [127:0] data1;
    logic [15:0]  ctrl1;
    logic         has_term1;
    logic [3:0]   term_lane1;
    logic [31:0]  final1;
    logic [3:0]   back1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
        end else begin
            valid1 <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        data1      <= in_data;
        ctrl1      <= in_ctrl;
        has_term1  <= in_has_term;
        term_lane1 <= in_term_lane;
        final1     <= in_term_lane < 4'd4 ? ahead : step;
    end

    // Back up over the bytes that follow the FCS in the Terminate beat
    assign back1 = term_lane1 < 4'd4 ? 4'd0 : 4'd0 - term_lane1;

    logic [31:0] back_64;
    logic [31:0] back_96;

    assign back_64 = back1[3] ? multiply(final1, BACK_64) : final1;
    assign back_96 = back1[2] ? multiply(back_64, BACK_32) : back_64;

    // Register stage 2

    logic         valid2;
    logic [127:0] data2;
    logic [15:0]  ctrl2;
    logic         has_term2;
    logic [3:0]   term_lane2;
    logic [31:0]  partial2;
    logic [1:0]   back2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
        end else begin
            valid2 <= valid1;
        end
    end

    always_ff @(posedge clk) begin
        data2      <= data1;
        ctrl2      <= ctrl1;
        has_term2  <= valid1 && has_term1;
        term_lane2 <= term_lane1;
        partial2   <= back_96;
        back2      <= back1[1:0];
    end

    // Finish the back-up
    logic [31:0] back_112;
    logic [31:0] own_crc;

    assign back_112 = back2[1] ? multiply(partial2, BACK_16) : partial2;
    assign own_crc  = back2[0] ? multiply(back_112, BACK_8) : back_112;

    // Look ahead for an FCS split across two beats

    logic        next_valid;
    logic        next_split;
    logic [3:0]  next_lane;
    logic [31:0] next_crc;

    // Take the next beat from the input when an empty slot separates the two
    assign next_valid = valid1 || in_valid;
    assign next_split = valid1 ? has_term1 && term_lane1 < 4'd4 : in_has_term && in_term_lane < 4'd4;
    assign next_lane  = valid1 ? term_lane1 : in_term_lane;
    assign next_crc   = valid1 ? final1 : ahead;

    // Place the correction on the FCS lanes

    logic [31:0]  source_crc;
    logic [1:0]   source_rotate;
    logic [31:0]  rotated;
    logic [15:0]  lane_enable;
    logic [127:0] correction;

    // Skip the look-ahead after a Terminate, since a frame that starts and ends
    // that close has a zero residue
    assign source_crc    = wire_order(has_term2 ? own_crc : next_crc);
    assign source_rotate = has_term2 ? term_lane2[1:0] : next_lane[1:0];

    always_comb begin
        logic [1:0] crc_byte;
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
            crc_byte = 2'(byte_index) - source_rotate;
            rotated[8*byte_index +: 8] = source_crc[8*crc_byte +: 8];
        end
    end

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            if (has_term2) begin
                lane_enable[lane] = 5'(lane) < 5'(term_lane2) && 5'(lane) + 5'd4 >= 5'(term_lane2);
            end else begin
                lane_enable[lane] = next_valid && next_split && 5'(lane) >= 5'd12 + 5'(next_lane);
            end
            lane_enable[lane] = lane_enable[lane] && valid2 && !ctrl2[lane];
        end
    end

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            correction[8*lane +: 8] = lane_enable[lane] ? rotated[8*(lane % 4) +: 8] : 8'h00;
        end
    end

    // Register the output

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= valid2;
        end
    end

    always_ff @(posedge clk) begin
        out_data <= data2 ^ correction;
        out_ctrl <= ctrl2;
    end

endmodule
