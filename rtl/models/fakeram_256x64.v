// Descriptor store macro model

module fakeram_256x64 (
    output reg [63:0] rd_out,
    input [63:0] wd_in,
    input [7:0] addr_in,
    input we_in,
    input ce_in,
    input clk
);

    reg [63:0] mem [0:255];

    // Stick one read bit at 0 in every instance for MBIST fault runs
    integer stuck_bit;
    reg [63:0] stuck_mask;

    initial begin
        stuck_mask = 64'd0;
        if ($value$plusargs("mem_stuck_bit=%d", stuck_bit)) begin
            stuck_mask[stuck_bit] = 1'b1;
        end
    end

    // Read the stored word, then write
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in] & ~stuck_mask;
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule
