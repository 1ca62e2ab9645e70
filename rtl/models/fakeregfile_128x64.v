// Register file model 128x64

module fakeregfile_128x64 (
    output reg [63:0] rdata_out,
    input [63:0] wdata_in,
    input [6:0] raddr_in,
    input [6:0] waddr_in,
    input [63:0] wmask_in,
    input wen_in,
    input ren_in,
    input wclk,
    input rclk
);

    reg [63:0] memory [0:127];

    // Stick one read bit at 0 in every instance for MBIST fault runs
    integer stuck_bit;
    reg [63:0] stuck_mask;

    initial begin
        stuck_mask = 64'd0;
        if ($value$plusargs("mem_stuck_bit=%d", stuck_bit)) begin
            stuck_mask[stuck_bit] = 1'b1;
        end
    end

    // Read the old word on a collision
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in] & ~stuck_mask;
        end
    end

    // Write through the bit mask
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
