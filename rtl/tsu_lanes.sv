// PCS lane tracker

module tsu_lanes (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       tap_valid,
    input  logic       tap_lane_wr,
    input  logic [4:0] tap_lane_sel,
    input  logic [5:0] tap_lane_depth,
    input  logic       tap_am_sync,
    input  logic [4:0] tap_am_lane,
    input  logic       tap_am_slip,

    input  logic       start_lane8,
    output logic [5:0] start_depth
);

    localparam int LANES = 20;

    logic [5:0] depth_table [LANES];
    logic [4:0] lane_expected;
    logic [4:0] lane_current;
    logic [4:0] block_lane0;
    logic [4:0] block_lane8;
    logic [4:0] start_lane;

    function automatic logic [4:0] step_one(input logic [4:0] lane);
        return lane >= 5'd19 ? 5'd0 : lane + 5'd1;
    endfunction

    function automatic logic [4:0] step_two(input logic [4:0] lane);
        return lane >= 5'd18 ? lane - 5'd18 : lane + 5'd2;
    endfunction

    // Store deskew depths
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int lane = 0; lane < LANES; lane++) begin
                depth_table[lane] <= 6'd0;
            end
        end else if (tap_lane_wr && tap_lane_sel < 5'(LANES)) begin
            depth_table[tap_lane_sel] <= tap_lane_depth;
        end
    end

    // Follow the block rotation
    // Each valid beat carries two blocks from consecutive PCS lanes, so the
    // rotation moves two lanes per beat, one more on a slip.
    always_comb begin
        if (tap_am_sync) begin
            lane_current = tap_am_lane;
        end else if (tap_am_slip) begin
            lane_current = step_one(lane_expected);
        end else begin
            lane_current = lane_expected;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_expected <= 5'd0;
        end else if (tap_valid) begin
            lane_expected <= step_two(lane_current);
        end
    end

    always_ff @(posedge clk) begin
        block_lane0 <= lane_current;
        block_lane8 <= step_one(lane_current);
    end

    // Look up the depth of the Start block
    assign start_lane  = start_lane8 ? block_lane8 : block_lane0;
    assign start_depth = start_lane < 5'(LANES) ? depth_table[start_lane] : 6'd0;

endmodule
