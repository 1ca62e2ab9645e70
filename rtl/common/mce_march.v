// March C- engine

module mce_march #(
    parameter ADDR_BITS = 7,
    parameter DATA_BITS = 64
) (
    input clk,
    input rst_n,
    input start,
    output active,
    output rd_en,
    output wr_en,
    output [ADDR_BITS-1:0] addr,
    output [DATA_BITS-1:0] wr_data,
    input [DATA_BITS-1:0] rd_data,
    output done,
    output fail
);

    // Number the march elements
    localparam [2:0] W0_UP = 3'd0;
    localparam [2:0] R0W1_UP = 3'd1;
    localparam [2:0] R1W0_UP = 3'd2;
    localparam [2:0] R0W1_DOWN = 3'd3;
    localparam [2:0] R1W0_DOWN = 3'd4;
    localparam [2:0] R0_UP = 3'd5;

    reg started;
    reg finished;
    reg [2:0] element;
    reg [ADDR_BITS-1:0] address;
    reg write_phase;
    reg check;
    reg expect_ones;
    reg done_flag;
    reg fail_flag;

    // Decode the element
    wire single_op = (element == W0_UP) | (element == R0_UP);
    wire descending = (element == R0W1_DOWN) | (element == R1W0_DOWN);
    wire read_ones = (element == R1W0_UP) | (element == R1W0_DOWN);
    wire write_ones = (element == R0W1_UP) | (element == R0W1_DOWN);
    wire op_write = (element == W0_UP) | (~single_op & write_phase);
    wire op_read = (element == R0_UP) | (~single_op & ~write_phase);

    // Find the end of each element
    wire running = (start | started) & ~finished;
    wire address_done = single_op | write_phase;
    wire last_address = descending ? (address == {ADDR_BITS{1'b0}}) : (address == {ADDR_BITS{1'b1}});
    wire element_done = address_done & last_address;

    // Keep the address where the direction turns, since the next element starts there
    wire turn = (element == R1W0_UP) | (element == R1W0_DOWN);
    wire hold_address = element_done & turn;
    wire [ADDR_BITS-1:0] address_step = descending ? address - 1'b1 : address + 1'b1;

    always @(posedge clk) begin
        if (!rst_n) begin
            started <= 1'b0;
            finished <= 1'b0;
            element <= W0_UP;
            address <= {ADDR_BITS{1'b0}};
            write_phase <= 1'b0;
        end else begin
            started <= started | start;
            if (running) begin
                write_phase <= ~address_done;
                if (address_done & ~hold_address) begin
                    address <= address_step;
                end
                if (element_done) begin
                    element <= element + 3'd1;
                    finished <= (element == R0_UP);
                end
            end
        end
    end

    // Compare the word read in the previous cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            check <= 1'b0;
            expect_ones <= 1'b0;
            done_flag <= 1'b0;
            fail_flag <= 1'b0;
        end else begin
            check <= rd_en;
            expect_ones <= read_ones;
            done_flag <= finished;
            fail_flag <= fail_flag | (check & (rd_data != {DATA_BITS{expect_ones}}));
        end
    end

    assign active = start | started;
    assign rd_en = running & op_read;
    assign wr_en = running & op_write;
    assign addr = address;
    assign wr_data = {DATA_BITS{write_ones}};
    assign done = done_flag;
    assign fail = fail_flag;

endmodule
