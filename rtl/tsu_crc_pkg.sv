// CRC-32 matrices for the FCS update

package tsu_crc_pkg;

    // Polynomials are held with bit i as the coefficient of x^i
    localparam logic [32:0] CRC_POLY = 33'h1_04C1_1DB7;

    // Row j of a matrix is bits [width*j +: width]
    typedef logic [1023:0] power_rows_t;
    typedef logic [3071:0] half_rows_t;
    typedef logic [2047:0] lane_rows_t;

    // Return x^exponent mod P, exponent may be negative
    function automatic logic [31:0] x_power(input int exponent);
        logic [32:0] value;
        value = 33'd1;
        if (exponent >= 0) begin
            for (int step = 0; step < exponent; step++) begin
                value = value << 1;
                if (value[32]) begin
                    value = value ^ CRC_POLY;
                end
            end
        end else begin
            for (int step = 0; step < -exponent; step++) begin
                if (value[0]) begin
                    value = value ^ CRC_POLY;
                end
                value = value >> 1;
            end
        end
        return value[31:0];
    endfunction

    // Build the rows of multiplication by x^exponent
    function automatic power_rows_t power_rows(input int exponent);
        power_rows_t rows;
        logic [31:0] column;
        for (int i = 0; i < 32; i++) begin
            column = x_power(i + exponent);
            for (int j = 0; j < 32; j++) begin
                rows[32*j + i] = column[j];
            end
        end
        return rows;
    endfunction

    // Build the rows of {state, lanes 0-7} -> state * x^128 + lanes mod P
    // Beat bit n is wire bit n (lane n/8, LSB first), so it carries x^(127-n).
    function automatic half_rows_t lower_rows();
        half_rows_t rows;
        logic [31:0] column;
        for (int n = 0; n < 96; n++) begin
            column = (n < 64) ? x_power(127 - n) : x_power(n + 64);
            for (int j = 0; j < 32; j++) begin
                rows[96*j + n] = column[j];
            end
        end
        return rows;
    endfunction

    // Build the rows of lanes 8-15 -> lanes mod P
    function automatic lane_rows_t upper_rows();
        lane_rows_t rows;
        logic [31:0] column;
        for (int n = 0; n < 64; n++) begin
            column = x_power(63 - n);
            for (int j = 0; j < 32; j++) begin
                rows[64*j + n] = column[j];
            end
        end
        return rows;
    endfunction

    // Multiply a residue by a constant power of x
    function automatic logic [31:0] multiply(input logic [31:0] value, input power_rows_t rows);
        logic [31:0] result;
        for (int j = 0; j < 32; j++) begin
            result[j] = ^(value & rows[32*j +: 32]);
        end
        return result;
    endfunction

    // Advance a residue by one beat and add the beat's lanes 0-7
    function automatic logic [31:0] lower_step(input logic [31:0] state, input logic [63:0] lanes, input half_rows_t rows);
        logic [31:0] result;
        for (int j = 0; j < 32; j++) begin
            result[j] = ^({state, lanes} & rows[96*j +: 96]);
        end
        return result;
    endfunction

    // Reduce the beat's lanes 8-15
    function automatic logic [31:0] upper_part(input logic [63:0] lanes, input lane_rows_t rows);
        logic [31:0] result;
        for (int j = 0; j < 32; j++) begin
            result[j] = ^(lanes & rows[64*j +: 64]);
        end
        return result;
    endfunction

    // Order a remainder as the four FCS bytes on the wire
    function automatic logic [31:0] wire_order(input logic [31:0] remainder);
        logic [31:0] result;
        for (int p = 0; p < 32; p++) begin
            result[p] = remainder[31 - p];
        end
        return result;
    endfunction

endpackage
