// Session table wrapper 64x28

module mce_sram_session (
    input clk,
    input rst_n,
    input bist_start,
    output bist_done,
    output bist_fail,
    input rd_en,
    input wr_en,
    input [5:0] addr,
    input [27:0] wr_data,
    output [27:0] rd_data
);

    wire bist_active;
    wire bist_rd_en;
    wire bist_wr_en;
    wire [5:0] bist_addr;
    wire [27:0] bist_wr_data;

    mce_march #(
        .ADDR_BITS(6),
        .DATA_BITS(28)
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
    wire [5:0] macro_addr = bist_active ? bist_addr : addr;
    wire [27:0] macro_wdata = bist_active ? bist_wr_data : wr_data;

    fakeram7_64x28 u_macro (
        .clk(clk),
        .ce_in(macro_ce),
        .we_in(macro_we),
        .addr_in(macro_addr),
        .wd_in(macro_wdata),
        .rd_out(rd_data)
    );

endmodule
