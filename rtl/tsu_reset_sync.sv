// Reset synchronizer

module tsu_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic sync_meta;
    logic sync_out;

    // Assert at once, release two edges after the input rises
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            sync_meta <= 1'b0;
            sync_out  <= 1'b0;
        end else begin
            sync_meta <= 1'b1;
            sync_out  <= sync_meta;
        end
    end

    // Hold the domain out of reset while scan shifts
    assign rst_n_out = sync_out | test_mode;

endmodule
