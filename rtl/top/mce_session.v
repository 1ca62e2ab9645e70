// Session table copy

module mce_session (
    input clk,
    input rst_n,
    input bist_start,
    output bist_done,
    output bist_fail,
    input lookup,
    input [5:0] lookup_session,
    output [27:0] entry,
    input session_write,
    input session_read,
    input [5:0] session_addr,
    input [27:0] session_wdata
);

    // Register access takes the address
    wire access = session_write | session_read;
    wire [5:0] addr = access ? session_addr : lookup_session;

    mce_sram_session u_table (
        .clk(clk),
        .rst_n(rst_n),
        .bist_start(bist_start),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .rd_en(lookup | session_read),
        .wr_en(session_write),
        .addr(addr),
        .wr_data(session_wdata),
        .rd_data(entry)
    );

endmodule
