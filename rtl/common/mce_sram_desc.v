// Descriptor store wrapper 256x64

module mce_sram_desc (
    input clk,
    input rst_n,
    input bist_start,
    output bist_done,
    output bist_fail,
    input rd_en,
    input wr_en,
    input [7:0] addr,
    input [63:0] wr_data,
    output [63:0] rd_data
);

    wire bist_active;
    wire bist_rd_en;
    wire bist_wr_en;
    wire [7:0] bist_addr;
    wire [63:0] bist_wr_data;

    mce_march #(
        .ADDR_BITS(8),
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

    // Macro pins, engine first
    wire macro_ce = bist_active ? (bist_rd_en | bist_wr_en) : (rd_en | wr_en);
    wire macro_we = bist_active ? bist_wr_en : wr_en;
    wire [7:0] macro_addr = bist_active ? bist_addr : addr;
    wire [63:0] macro_wdata = bist_active ? bist_wr_data : wr_data;

    fakeram_256x64 u_macro (
        .clk(clk),
        .ce_in(macro_ce),
        .we_in(macro_we),
        .addr_in(macro_addr),
        .wd_in(macro_wdata),
        .rd_out(rd_data)
    );

endmodule
