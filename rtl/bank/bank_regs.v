// Bank event counters

module bank_regs (
    input clk,
    input rst_n,
    input scan_en,
    input cfg_valid,
    input cfg_write,
    input [2:0] cfg_addr,
    output cfg_ack,
    output [31:0] cfg_rdata,
    input count_decrement,
    input count_copy_queued,
    input count_copy_read,
    input count_return,
    input [2:0] count_underflow,
    input count_enqueue
);

    genvar k;

    // Register the access
    reg cfg_valid_q;
    reg cfg_write_q;
    reg [2:0] cfg_addr_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_valid_q <= 1'b0;
        end else begin
            cfg_valid_q <= cfg_valid;
        end
    end

    always @(posedge clk) begin
        cfg_write_q <= cfg_write;
        cfg_addr_q <= cfg_addr;
    end

    // Gather events in register order
    wire [17:0] steps = {2'd0, count_enqueue, count_underflow, 2'd0, count_return, 2'd0, count_copy_read, 2'd0, count_copy_queued, 2'd0, count_decrement};
    wire [255:0] counter_values;

    // Count and saturate, clear on a write
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_counter
            localparam [2:0] INDEX = k;
            reg [31:0] value;
            wire [2:0] step = steps[3*k +: 3];
            wire clear = cfg_valid_q & cfg_write_q & (cfg_addr_q == INDEX);
            wire [32:0] sum = {1'b0, value} + {30'd0, step};
            wire counter_clk;

            mce_clock_gate u_gate (
                .clk(clk),
                .enable(clear | (step != 3'd0) | ~rst_n),
                .test_enable(scan_en),
                .gated_clk(counter_clk)
            );

            always @(posedge counter_clk) begin
                if (!rst_n | clear) begin
                    value <= 32'd0;
                end else begin
                    value <= sum[31:0] | {32{sum[32]}};
                end
            end

            assign counter_values[32*k +: 32] = value;
        end
    endgenerate

    // Read registers 6 and 7 as zero
    assign counter_values[255:192] = 64'd0;

    // Answer two cycles after the request
    wire read_hit = cfg_valid_q & ~cfg_write_q;
    reg cfg_ack_q;
    reg [31:0] cfg_rdata_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_ack_q <= 1'b0;
            cfg_rdata_q <= 32'd0;
        end else begin
            cfg_ack_q <= cfg_valid_q;
            cfg_rdata_q <= read_hit ? counter_values[32*cfg_addr_q +: 32] : 32'd0;
        end
    end

    assign cfg_ack = cfg_ack_q;
    assign cfg_rdata = cfg_rdata_q;

endmodule
