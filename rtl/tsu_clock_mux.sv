// Scan clock multiplexer

module tsu_clock_mux (
    input  logic clk_func,
    input  logic clk_test,
    input  logic select,
    output logic clk_out
);

    logic select_n;

    INVx2_ASAP7_75t_L u_select_inv (
        .A (select),
        .Y (select_n)
    );

    // The select is static in each mode, so the mux needs no glitch protection
    AO22x2_ASAP7_75t_L u_mux (
        .A1(clk_func),
        .A2(select_n),
        .B1(clk_test),
        .B2(select),
        .Y (clk_out)
    );

endmodule
