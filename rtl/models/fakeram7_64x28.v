// Session table macro model

module fakeram7_64x28 (
    output reg [27:0] rd_out,
    input [27:0] wd_in,
    input [5:0] addr_in,
    input we_in,
    input ce_in,
    input clk
);

    reg [27:0] mem [0:63];

    // Read the stored word, then write
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule
