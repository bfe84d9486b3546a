// Start of frame detection

module tsu_sof (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [127:0] tap_data,
    input  logic [15:0]  tap_ctrl,
    input  logic         tap_valid,

    input  logic         events_enable,
    input  logic         write_ready,

    output logic         start_lane8,
    output logic         write_valid,
    output logic         write_stamp,
    output logic [1:0]   write_drops
);

    localparam logic [7:0] START = 8'hFB;

    logic [15:0] start_any;
    logic        next_lane0;
    logic        next_lane8;
    logic        next_legal;
    logic        next_illegal;
    logic        start_legal;
    logic        start_illegal;
    logic [3:0]  owed;
    logic        stamp_wanted;
    logic        refused;
    logic [1:0]  new_drops;
    logic [4:0]  drops_due;
    logic        send_drop;
    logic [1:0]  drops_sent;
    logic [4:0]  owed_next;

    // Find Start characters in the tapped beat
    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            start_any[lane] = tap_valid && tap_ctrl[lane] && tap_data[8*lane +: 8] == START;
        end
    end

    // Keep lane 0 when a beat holds two Starts and count the other
    assign next_lane0   = start_any[0];
    assign next_lane8   = start_any[8] && !start_any[0];
    assign next_legal   = next_lane0 || next_lane8;
    assign next_illegal = |start_any[7:1] || |start_any[15:9] || (start_any[0] && start_any[8]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_legal   <= 1'b0;
            start_illegal <= 1'b0;
        end else begin
            start_legal   <= next_legal;
            start_illegal <= next_illegal;
        end
    end

    always_ff @(posedge clk) begin
        start_lane8 <= next_lane8;
    end

    // Decide stamp or drop
    // A disabled port writes no events at all, so that its event FIFO drains
    // and the port can go inactive while frames keep arriving.
    assign stamp_wanted = start_legal && events_enable;
    assign refused      = start_legal && events_enable && !write_ready;
    assign new_drops    = events_enable ? {1'b0, start_illegal} + {1'b0, refused} : 2'd0;

    // Send drops as a count of up to three in each word
    // The event FIFO moves fewer words than beats arrive, so one word for each
    // drop would fall behind. A drop without a stamp is not written just
    // before a stamp, so that two words never reach the core side in one
    // cycle and delay the stamp.
    assign drops_due   = {1'b0, owed} + {3'b000, new_drops};
    assign send_drop   = write_ready && drops_due != 5'd0 && (stamp_wanted || !next_legal);
    assign drops_sent  = !send_drop ? 2'd0 : drops_due > 5'd3 ? 2'd3 : drops_due[1:0];
    assign write_stamp = stamp_wanted && write_ready;
    assign write_drops = drops_sent;
    assign write_valid = write_stamp || send_drop;

    // Count drops that could not be written yet
    assign owed_next = drops_due - {3'b000, drops_sent};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed <= 4'd0;
        end else if (owed_next > 5'd15) begin
            owed <= 4'd15;
        end else begin
            owed <= owed_next[3:0];
        end
    end

endmodule
