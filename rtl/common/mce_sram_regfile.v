// Register file wrapper 128x64

module mce_sram_regfile (
    input clk,
    input rst_n,
    input bist_start,
    output bist_done,
    output bist_fail,
    input rd_en,
    input [6:0] rd_addr,
    output [63:0] rd_data,
    input wr_en,
    input [6:0] wr_addr,
    input [63:0] wr_data,
    input [63:0] wr_mask
);

    wire bist_active;
    wire bist_rd_en;
    wire bist_wr_en;
    wire [6:0] bist_addr;
    wire [63:0] bist_wr_data;

    mce_march #(
        .ADDR_BITS(7),
        .DATA_BITS(64)
    ) u_march (
        .clk(clk),
        .rst_n(rst_n),
        .start(bist_start),
        .active(bist_active),
        .rd_en(bist_rd_en),
        .wr_en(bist_wr_en),
        .addr(bist_addr),
        .wr_data(bist_wr_data),
        .rd_data(rd_data),
        .done(bist_done),
        .fail(bist_fail)
    );

    // Hand the macro to the engine while active
    wire macro_ren = bist_active ? bist_rd_en : rd_en;
    wire [6:0] macro_raddr = bist_active ? bist_addr : rd_addr;
    wire macro_wen = bist_active ? bist_wr_en : wr_en;
    wire [6:0] macro_waddr = bist_active ? bist_addr : wr_addr;
    wire [63:0] macro_wdata = bist_active ? bist_wr_data : wr_data;
    wire [63:0] macro_wmask = wr_mask | {64{bist_active}};

    fakeregfile_128x64 u_macro (
        .rclk(clk),
        .wclk(clk),
        .ren_in(macro_ren),
        .raddr_in(macro_raddr),
        .rdata_out(rd_data),
        .wen_in(macro_wen),
        .waddr_in(macro_waddr),
        .wdata_in(macro_wdata),
        .wmask_in(macro_wmask)
    );

endmodule
