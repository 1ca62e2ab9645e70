// Reset synchronizer

module mce_reset_sync (
    input clk,
    input rst_n_in,
    input test_mode,
    output rst_n_out
);

    reg first_stage;
    reg second_stage;

    // Assertion is synchronous too, so clk must run while rst_n_in is low
    always @(posedge clk) begin
        first_stage <= rst_n_in;
        second_stage <= first_stage;
    end

    // Bypass in test mode
    assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
