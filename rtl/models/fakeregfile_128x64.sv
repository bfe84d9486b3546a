// Register file macro model

module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [128];

    // Write the masked bits
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read and hold
    // A read of the word being written in the same edge returns X, because the design never does
    // this and the macro does not define it. Both clocks are assumed to be the same net.
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && raddr_in == waddr_in) begin
                rdata_out <= 'x;
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

    // Flag a read of the word being written
    always_ff @(posedge rclk) begin
        assert (!(ren_in && wen_in && raddr_in == waddr_in));
    end

endmodule
