// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    logic scan_clk = 1'b0;
    logic test_mode = 1'b1;
    logic scan_en = 1'b1;

    `include "scan_chains.svh"

    localparam int STEPS = 2 * MAX_LENGTH;
    localparam int NONE = -1;

    logic [CHAIN_COUNT-1:0] scan_in;
    wire [CHAIN_COUNT-1:0] scan_out;

    `include "scan_dut.svh"

    bit stream [CHAIN_COUNT][STEPS];
    int first_step [CHAIN_COUNT];
    logic first_value [CHAIN_COUNT];
    bit first_expected [CHAIN_COUNT];
    int first_position [CHAIN_COUNT];
    logic peek_value [CHAIN_COUNT];
    bit peek_expected [CHAIN_COUNT];
    int failed;
    int step;
    int chain;
    int position;
    logic value;
    bit expected;
    bit [31:0] seed;

    initial begin
        scan_in = '0;

        // Wait for the chain tables
        #1;

        // Draw one random stream per chain
        // A fixed xorshift keeps every run and every simulator on the same patterns.
        seed = 32'h2545f491;
        for (chain = 0; chain < CHAIN_COUNT; chain++) begin
            first_step[chain] = NONE;
            first_position[chain] = NONE;
            for (step = 0; step < STEPS; step++) begin
                seed = seed ^ (seed << 13);
                seed = seed ^ (seed >> 17);
                seed = seed ^ (seed << 5);
                stream[chain][step] = seed[0];
            end
        end
        $display("shift: loading %0d chains for %0d cycles, then unloading for %0d", CHAIN_COUNT, MAX_LENGTH,
                 MAX_LENGTH);

        for (step = 0; step < STEPS; step++) begin
            // Drive the next bit and clock it in
            for (chain = 0; chain < CHAIN_COUNT; chain++) begin
                scan_in[chain] = stream[chain][step];
            end
            #4 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;

            // Compare every scan_out bit that the stream already decides
            // Bit s of the stream leaves the last flop after edge s + length - 1, inverted once per stage.
            for (chain = 0; chain < CHAIN_COUNT; chain++) begin
                if (step >= chain_length[chain] - 1 && first_step[chain] == NONE) begin
                    expected = stream[chain][step - chain_length[chain] + 1] ^ chain_parity[chain];
                    if (scan_out[chain] !== expected) begin
                        first_step[chain] = step;
                        first_value[chain] = scan_out[chain];
                        first_expected[chain] = expected;
                    end
                end
            end

            // Look inside every chain once it is full
            if (step == MAX_LENGTH - 1) begin
                read_peeks();
                for (chain = 0; chain < CHAIN_COUNT; chain++) begin
                    for (position = 0; position < peek_count[chain] && position <= step; position++) begin
                        value = peek_state[peek_offset[chain] + position];
                        expected = stream[chain][step - position] ^ peek_parity[peek_offset[chain] + position];
                        if (value !== expected && first_position[chain] == NONE) begin
                            first_position[chain] = position;
                            peek_value[chain] = value;
                            peek_expected[chain] = expected;
                        end
                    end
                end
                $display("shift: loaded, flop states checked");
            end
            #1;
        end

        // Report each chain
        failed = 0;
        for (chain = 0; chain < CHAIN_COUNT; chain++) begin
            if (first_position[chain] != NONE) begin
                failed++;
                $display("chain %0d (%s, %0d flops): FAIL, flop %0d holds %b after the load, expected %b", chain,
                         chain_domain[chain], chain_length[chain], first_position[chain], peek_value[chain],
                         peek_expected[chain]);
            end else if (first_step[chain] != NONE) begin
                failed++;
                $display("chain %0d (%s, %0d flops): FAIL, scan_out[%0d] is %b after shift %0d, expected %b", chain,
                         chain_domain[chain], chain_length[chain], chain, first_value[chain], first_step[chain] + 1,
                         first_expected[chain]);
            end else begin
                $display("chain %0d (%s, %0d flops): pass", chain, chain_domain[chain], chain_length[chain]);
            end
        end
        if (failed == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
        end
        $finish;
    end

endmodule
