// Bank MBIST control

module bank_mbist (
    input clk,
    input rst_n,
    input mbist_start,
    output engine_start,
    input [4:0] engine_done,
    input [4:0] engine_fail,
    output mbist_done,
    output [4:0] mbist_fail
);

    reg start_q;
    reg done_q;
    reg [4:0] fail_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_q <= 1'b0;
            done_q <= 1'b0;
            fail_q <= 5'd0;
        end else begin
            start_q <= mbist_start;
            done_q <= &engine_done;
            fail_q <= engine_fail;
        end
    end

    assign engine_start = start_q;
    assign mbist_done = done_q;
    assign mbist_fail = fail_q;

endmodule
