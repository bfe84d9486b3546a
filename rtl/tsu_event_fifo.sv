// Receive event FIFO

module tsu_event_fifo #(
    parameter int WIDTH = 9
) (
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_valid,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_ready,

    input  logic             read_clk,
    input  logic             read_rst_n,
    input  logic             read_clear,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data,
    output logic             read_empty
);

    localparam int DEPTH = 4;

    logic [WIDTH-1:0] memory [DEPTH];

    logic       write_req;
    logic       write_ack;
    logic       write_zero;
    logic       write_live;
    logic       write_serving;
    logic [2:0] write_pointer;
    logic [2:0] write_gray;
    logic [2:0] read_gray_sync;
    logic [2:0] read_seen;
    logic [2:0] read_kept;
    logic       write_full;

    logic       read_req;
    logic       read_ack;
    logic       read_zero;
    logic       read_live;
    logic       read_serving;
    logic [2:0] read_pointer;
    logic [2:0] read_gray;
    logic [2:0] write_gray_sync;
    logic [2:0] write_seen;
    logic [2:0] write_kept;
    logic       read_take;

    function automatic logic [2:0] to_gray(input logic [2:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [2:0] from_gray(input logic [2:0] value);
        return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
    endfunction

    // Write side
    // After a restart that the read side asked for, Starts are refused for two
    // rx cycles, until the read side can take a word as soon as it sees it.
    // Otherwise the first words wait for the read side, and their stamps,
    // sampled a fixed time after the read, come up to 3 ns late.
    tsu_restart #(
        .HOLD(2)
    ) u_write_restart (
        .clk     (write_clk),
        .rst_n   (write_rst_n),
        .clear   (1'b0),
        .drained (1'b1),
        .peer_req(read_req),
        .peer_ack(read_ack),
        .req     (write_req),
        .ack     (write_ack),
        .zero    (write_zero),
        .serving (write_serving),
        .live    (write_live)
    );

    tsu_sync #(
        .WIDTH(3)
    ) u_read_pointer_sync (
        .clk(write_clk),
        .d  (read_gray),
        .q  (read_gray_sync)
    );

    assign read_seen   = write_live ? from_gray(read_gray_sync) : read_kept;
    assign write_full  = write_pointer[2] != read_seen[2] && write_pointer[1:0] == read_seen[1:0];
    assign write_ready = write_serving && !write_full;

    // Advance the write pointer
    // The pointers are not reset by their own domain's reset. They stay frozen
    // until the handshake clears both, so the peer never sees them jump. The
    // peer's pointer is used only while both sides run, and the last copy
    // otherwise.
    always_ff @(posedge write_clk) begin
        if (write_zero) begin
            write_pointer <= 3'd0;
            write_gray    <= 3'd0;
            read_kept     <= 3'd0;
        end else begin
            read_kept <= read_seen;
            if (write_valid && write_ready) begin
                write_pointer <= write_pointer + 3'd1;
                write_gray    <= to_gray(write_pointer + 3'd1);
            end
        end
    end

    // Store the word
    always_ff @(posedge write_clk) begin
        if (write_valid && write_ready) begin
            memory[write_pointer[1:0]] <= write_data;
        end
    end

    // Read side
    tsu_restart u_read_restart (
        .clk     (read_clk),
        .rst_n   (read_rst_n),
        .clear   (read_clear),
        .drained (read_pointer == write_seen),
        .peer_req(write_req),
        .peer_ack(write_ack),
        .req     (read_req),
        .ack     (read_ack),
        .zero    (read_zero),
        .serving (read_serving),
        .live    (read_live)
    );

    tsu_sync #(
        .WIDTH(3)
    ) u_write_pointer_sync (
        .clk(read_clk),
        .d  (write_gray),
        .q  (write_gray_sync)
    );

    // Drain what was written before a write-side request
    // While the write side asks for a restart its pointer is frozen, so the
    // last copy taken while both sides ran still marks the end of the words.
    assign write_seen = read_live ? from_gray(write_gray_sync) : write_kept;
    assign read_take  = read_serving && read_pointer != write_seen;
    assign read_empty = !read_serving || read_pointer == write_seen;

    always_ff @(posedge read_clk) begin
        if (read_zero) begin
            read_pointer <= 3'd0;
            read_gray    <= 3'd0;
            write_kept   <= 3'd0;
        end else begin
            write_kept <= write_seen;
            if (read_take) begin
                read_pointer <= read_pointer + 3'd1;
                read_gray    <= to_gray(read_pointer + 3'd1);
            end
        end
    end

    // Register the word read
    always_ff @(posedge read_clk) begin
        if (!read_rst_n || read_clear) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= read_take;
        end
    end

    always_ff @(posedge read_clk) begin
        if (read_take) begin
            read_data <= memory[read_pointer[1:0]];
        end
    end

endmodule
