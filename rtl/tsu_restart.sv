// Crossing restart handshake

module tsu_restart #(
    parameter int HOLD = 0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic clear,
    input  logic drained,
    input  logic peer_req,
    input  logic peer_ack,
    output logic req,
    output logic ack,
    output logic zero,
    output logic serving,
    output logic live
);

    typedef enum logic [1:0] {
        IDLE,
        OWED,
        REQUEST,
        RELEASE
    } state_t;

    state_t state;
    logic   peer_req_sync;
    logic   peer_ack_sync;
    logic   settled;
    logic   quiet;
    logic   quiet_last;
    logic   running;
    logic   take_ack;
    logic   give_ack;
    logic   held;

    tsu_sync #(
        .WIDTH(2)
    ) u_peer_sync (
        .clk(clk),
        .d  ({peer_req, peer_ack}),
        .q  ({peer_req_sync, peer_ack_sync})
    );

    // Decode the handshake events
    assign take_ack = rst_n && state == REQUEST && peer_ack_sync;
    assign give_ack = peer_req_sync && !ack && (drained || state != IDLE);
    assign zero     = take_ack || give_ack;
    assign quiet    = rst_n && !clear && state == IDLE && !ack && !peer_req_sync && !peer_ack_sync;
    assign serving  = rst_n && !clear && state == IDLE && !ack && !give_ack && !held;
    assign live     = running && quiet;

    // Request a restart
    // A request is raised only once the previous acknowledge has gone, and
    // two cycles after the pointer stops, so that the peer sees the last
    // pointer value before it sees the request.
    always_ff @(posedge clk) begin
        settled <= state == OWED;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            if (req || (state == OWED && settled && !peer_ack_sync)) begin
                state <= REQUEST;
                req   <= 1'b1;
            end else begin
                state <= OWED;
                req   <= 1'b0;
            end
        end else begin
            case (state)
                IDLE: begin
                    if (clear) begin
                        state <= OWED;
                    end
                end
                OWED: begin
                    if (settled && !peer_ack_sync) begin
                        state <= REQUEST;
                        req   <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (peer_ack_sync) begin
                        state <= RELEASE;
                        req   <= 1'b0;
                    end
                end
                default: begin
                    if (!peer_ack_sync) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Acknowledge the peer, in reset too
    // A side in reset has nothing to drain, and answering there lets a
    // request of the peer that arrives during a long reset complete within
    // it. Otherwise it is answered only after the release, and the peer runs
    // a full round trip later than after the reset alone.
    always_ff @(posedge clk) begin
        if (give_ack) begin
            ack <= 1'b1;
        end else if (!peer_req_sync) begin
            ack <= 1'b0;
        end
    end

    // Hold back after a restart that the peer asked for
    // The peer uses the pointers only two quiet cycles after it sees ack fall,
    // so words taken at once would wait there longer than words taken later.
    if (HOLD > 0) begin : g_hold
        localparam int HOLD_BITS = $clog2(HOLD + 1);

        logic [HOLD_BITS-1:0] hold_count;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                hold_count <= '0;
            end else if (ack && !peer_req_sync) begin
                hold_count <= HOLD_BITS'(HOLD);
            end else if (hold_count != '0) begin
                hold_count <= hold_count - 1'b1;
            end
        end

        assign held = hold_count != '0;
    end else begin : g_no_hold
        assign held = 1'b0;
    end

    // Run after two quiet cycles
    // The second cycle covers a pointer bit that leaves its synchronizer one
    // cycle after the handshake flag that was launched with it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quiet_last <= 1'b0;
            running    <= 1'b0;
        end else begin
            quiet_last <= quiet;
            running    <= quiet && quiet_last;
        end
    end

endmodule
