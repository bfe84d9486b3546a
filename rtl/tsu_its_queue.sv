// Ingress timestamp output

module tsu_its_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    input  logic        stamp_valid,
    input  logic [95:0] stamp,

    output logic        its_valid,
    output logic [95:0] its_ts,
    output logic        empty
);

    // Hold one stamp
    // Stamps arrive at most once per cycle and leave in the next cycle with
    // no backpressure, so one entry is the whole queue.
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            its_valid <= 1'b0;
        end else begin
            its_valid <= stamp_valid;
        end
    end

    always_ff @(posedge clk) begin
        its_ts <= stamp;
    end

    assign empty = !its_valid;

endmodule
