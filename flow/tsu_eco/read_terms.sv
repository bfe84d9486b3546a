// Read terms of the per-port egress latency words

// The read path of the routed design ORs every mapped word into each reply
// bit. The words at 0x0D0 to 0x0DC read 0 there, so the patched reply bit is
// the routed one ORed with these terms. Inputs are the registers' QN outputs,
// and each term comes in two halves, ports 0 and 1 and ports 2 and 3, so
// that one three-input gate adds both to the routed bit. The halves are
// instantiated as OA22 cells, which ABC would spread over NOR gates.
module tsu_eco_read_terms (
    input  logic [139:0] queue_code_n,
    input  logic [1:0]   queue_read_pointer_n,
    input  logic [127:0] egress_latency_n,
    output logic [159:0] read_low,
    output logic [159:0] read_high,
    output logic [159:0] read_low_n,
    output logic [159:0] read_high_n
);

    localparam int ENTRIES = 5;
    localparam int WORD_EGRESS_LATENCY_PORT = 52;

    logic [1:0] read_pointer;
    logic [6:0] read_code [ENTRIES];

    assign read_pointer = ~queue_read_pointer_n;

    // Select the head entry's codes
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            read_code[entry] = ~queue_code_n[35 * read_pointer + 7 * entry +: 7];
        end
    end

    // Decode the four words
    (* keep *) logic [3:0] word_select_n [ENTRIES];

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            for (int port = 0; port < 4; port++) begin
                word_select_n[entry][port] = read_code[entry] != {1'b1, 6'(WORD_EGRESS_LATENCY_PORT + port)};
            end
        end
    end

    // Gate each port's latency, one OA22 for each pair of ports
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
            OA22x2_ASAP7_75t_L u_low (
                .A1(egress_latency_n[bit_index]),
                .A2(word_select_n[entry][0]),
                .B1(egress_latency_n[32 + bit_index]),
                .B2(word_select_n[entry][1]),
                .Y (read_low_n[32*entry + bit_index])
            );
            OA22x2_ASAP7_75t_L u_high (
                .A1(egress_latency_n[64 + bit_index]),
                .A2(word_select_n[entry][2]),
                .B1(egress_latency_n[96 + bit_index]),
                .B2(word_select_n[entry][3]),
                .Y (read_high_n[32*entry + bit_index])
            );
        end
    end

    assign read_low = ~read_low_n;
    assign read_high = ~read_high_n;

endmodule
