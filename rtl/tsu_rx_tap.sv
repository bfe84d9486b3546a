// Receive tap registers

module tsu_rx_tap (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [127:0] rx_data,
    input  logic [15:0]  rx_ctrl,
    input  logic         rx_valid,
    input  logic         rx_lane_wr,
    input  logic [4:0]   rx_lane_sel,
    input  logic [5:0]   rx_lane_depth,
    input  logic         rx_am_sync,
    input  logic [4:0]   rx_am_lane,
    input  logic         rx_am_slip,

    output logic [127:0] tap_data,
    output logic [15:0]  tap_ctrl,
    output logic         tap_valid,
    output logic         tap_lane_wr,
    output logic [4:0]   tap_lane_sel,
    output logic [5:0]   tap_lane_depth,
    output logic         tap_am_sync,
    output logic [4:0]   tap_am_lane,
    output logic         tap_am_slip
);

    // Register the qualifiers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tap_valid   <= 1'b0;
            tap_lane_wr <= 1'b0;
            tap_am_sync <= 1'b0;
            tap_am_slip <= 1'b0;
        end else begin
            tap_valid   <= rx_valid;
            tap_lane_wr <= rx_lane_wr;
            tap_am_sync <= rx_am_sync;
            tap_am_slip <= rx_am_slip;
        end
    end

    // Register the data
    always_ff @(posedge clk) begin
        tap_data       <= rx_data;
        tap_ctrl       <= rx_ctrl;
        tap_lane_sel   <= rx_lane_sel;
        tap_lane_depth <= rx_lane_depth;
        tap_am_lane    <= rx_am_lane;
    end

endmodule
